# Constraints of one mode, grade and corner, written out so that they stand alone
source flow/handoff/views.tcl
set mode $::env(MODE)
set grade $::env(GRADE)

# The stepping-B slice times its A3 compare against the plain period, so its functional
# mode has files of its own. Shift is the same at both grades.
set sdc_level $level
if {$::env(REVISION) eq "stepping_b" && $level eq "bpr_slice" && $mode eq "func"} {
  set sdc_level bpr_slice_b
}
if {$mode eq "func"} {
  set sdc_file constraints/${sdc_level}${grade}.func.sdc
} else {
  set sdc_file constraints/$level.$mode.sdc
}

# The port budgets count from the registers' mean clock arrival on this layout and
# corner, which the committed constraints find with a helper of the sign-off command.
# Written out, each budget names its reference register and needs no helper.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
write_sdc $::env(OUT_DIR)/${level}_${mode}${grade}_$corner.sdc
