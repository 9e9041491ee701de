# Abstract views of the stepping-B slice
# The base's abstract script reads and writes build/$design, so it runs here on a copy of
# its text that names the stepping-B folder instead.
set script_file [open flow/abstract.tcl]
set script [string map [list {build/$design} {build/${design}_b}] [read $script_file]]
close $script_file
eval $script
