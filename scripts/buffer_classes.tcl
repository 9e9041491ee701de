# Counts the top's added buffers by the nets that they serve, with how far those nets reach
# Run in a layout session from the repository root, with DB naming a database of the top.
foreach {name value} {TOP_SDC constraints/bpr_top.sdc TOP_FLOW_SDC constraints/bpr_top.flow.sdc} {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}
source flow/top/common.tcl
read_views
read_db $::env(DB)
set block [ord::get_db_block]

# Cells of the synthesized netlist
set original [dict create]
set file [open $build_dir/synth/bpr_top.v]
foreach line [split [read $file] \n] {
  if {[regexp {^\s+\w+\s+\\?(\S+)\s*\(} $line -> name]} { dict set original $name 1 }
}
close $file

proc single_input {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc added {inst} {
  global original
  set name [$inst getName]
  return [expr {[single_input $inst] && ![regexp {^(clock_|clkbuf)} $name] && ![dict exists $original $name]}]
}

proc driver {net} {
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return $bterm } }
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
}

# The tree's driver, through added buffers and the netlist's own inverters
proc root {inst} {
  while 1 {
    set source [driver [[$inst findITerm A] getNet]]
    if {[string match *ITerm* $source] && [single_input [$source getInst]]} {
      set inst [$source getInst]
    } else {
      return $source
    }
  }
}

proc sinks {inst} {
  set found {}
  set net [[$inst findITerm Y] getNet]
  foreach bterm [$net getBTerms] { lappend found $bterm }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[added [$iterm getInst]]} { lappend found {*}[sinks [$iterm getInst]] } else { lappend found $iterm }
  }
  return $found
}

proc label {object} {
  if {[string match *BTerm* $object]} { return [$object getName] }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

proc center {object} {
  set box [$object getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Class of a buffer from the driver of its tree and the sinks below it
proc classify {inst source sinks} {
  set from [label $source]
  set to [lmap sink $sinks { label $sink }]
  set functional [lsearch -all -inline -not -regexp $to {/SI$|/scan_in|^scan_out}]
  if {[string match hold* [$inst getName]]} { return hold }
  if {[regexp {^scan_in|/scan_out} $from] || ([llength $to] && ![llength $functional])} { return "scan chains" }
  if {$from in {scan_en test_mode}} { return "test controls" }
  if {[regexp {^rst_|reset_sync} $from]} { return resets }
  if {[regexp {^(adm|rel|d2d|reg)_} $from] || [llength [lsearch -all -regexp $to {^(adm|rel|d2d|reg)_}]]} { return ports }
  if {[string match *slot_out* $from]} { return "ring hops" }
  if {[regexp {u_station_|/ring_} "$from $to"]} { return "ring links and station logic" }
  if {[regexp {gen_cfg|u_reg_port|/cfg_|/die_id} "$from $to"]} { return "register broadcast and return" }
  return other
}

set buffers [dict create]
set trees [dict create]
foreach inst [$block getInsts] {
  if {![added $inst]} continue
  set source [root $inst]
  set sinks [sinks $inst]
  set class [classify $inst $source $sinks]
  dict incr buffers $class
  lassign [center $source] x0 y0
  foreach sink $sinks {
    lassign [center $sink] x y
    set reach [expr {abs($x - $x0) + abs($y - $y0)}]
    if {![dict exists $trees $class $source] || $reach > [dict get $trees $class $source]} {
      dict set trees $class $source $reach
    }
  }
}

puts [format "%-32s %8s %6s %12s %12s" class buffers nets "mean reach" "max reach"]
dict for {class count} $buffers {
  set reaches [dict values [dict get $trees $class]]
  puts [format "%-32s %8d %6d %9.0f um %9.0f um" $class $count [llength $reaches] \
    [expr {[tcl::mathop::+ {*}$reaches] / [llength $reaches]}] [tcl::mathfunc::max {*}$reaches]]
}
