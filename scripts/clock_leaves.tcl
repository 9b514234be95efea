# clk register arrival by leaf driver (clock gate or buffer) at one corner, on the
# parasitics of a routed SPEF (ITD_SPEF), the stored global routes (ITD_PAR=grt) or
# the placement estimate with the tree's M5 wires (otherwise). One row a driver,
# sorted by the mean offset of its registers from the clk register mean, written to
# ITD_OUT; the summary line starts with CLOCK-LEAVES. Usage: make clock-leaves.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ITD_DB)
set ::env(ITD_SCAN_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(ITD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ITD_SPEF)] && $::env(ITD_SPEF) ne ""} {
  read_spef $::env(ITD_SPEF)
} elseif {[info exists ::env(ITD_PAR)] && $::env(ITD_PAR) eq "grt"} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
report_worst_slack -max
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. flow scripts scan_util.tcl]
proc arr {name} {
  set pin [sta::find_pin $name]
  set e [get_property $pin arrival_min_rise]; set l [get_property $pin arrival_max_rise]
  return [expr {($e+$l)/2.0}]
}
proc slew {name} {
  set v [lindex [[sta::find_pin $name] vertices] 0]
  return [expr {max([$v slew rise max],[$v slew fall max])}]
}
proc driver {net} { foreach it [$net getITerms] { if {[$it isOutputSignal]} {return $it} }; return "" }
# all clk register clock pins
set all {}
set groups {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {![$m isSequential] || [$m isBlock] || [string match ICG* [$m getName]]} continue
  foreach it [$inst getITerms] {
    if {![$it isInputSignal] || [$it getNet] eq "NULL"} continue
    set p [sta::find_pin [$it getName]]
    if {![sta::is_clock $p]} continue
    set net [$it getNet]
    set d [driver $net]
    if {$d eq ""} continue
    set dinst [$d getInst]
    # clock root name
    set a [arr [$it getName]]
    if {[scan_clock_root $it] ne "clk"} continue
    lappend all $a
    dict lappend groups [$dinst getName] [list $a [slew [$it getName]] [$it getBBox]]
  }
}
set n [llength $all]
set mean [expr {[tcl::mathop::+ {*}$all]/$n}]
set min [tcl::mathfunc::min {*}$all]; set max [tcl::mathfunc::max {*}$all]
puts [format "CLOCK-LEAVES clk regs %d mean %.1f min %.1f max %.1f spread %.1f" $n $mean $min $max [expr {$max-$min}]]
set rows {}
dict for {drv list} $groups {
  set s 0.0; set mn 1e9; set mx -1e9; set sl 0.0
  set xs {}; set ys {}
  foreach e $list {
    lassign $e a w b
    set s [expr {$s+$a}]; set mn [expr {min($mn,$a)}]; set mx [expr {max($mx,$a)}]; set sl [expr {max($sl,$w)}]
    lappend xs [$b xCenter]; lappend ys [$b yCenter]
  }
  set c [llength $list]
  set hp [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs]+[tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys]}]]
  set inst [$block findInst $drv]
  lassign [$inst getLocation] x y
  set in [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
  set upd [driver [$in getNet]]
  set upn [expr {$upd eq "" ? "-" : [[$upd getInst] getName]}]
  set ux 0; set uy 0
  if {$upd ne ""} {lassign [[$upd getInst] getLocation] ux uy}
  set dist [ord::dbu_to_microns [expr {abs($ux-$x)+abs($uy-$y)}]]
  set inarr [arr [$in getName]]
  lappend rows [list [expr {$s/$c - $mean}] [expr {$mn-$mean}] [expr {$mx-$mean}] $c $hp $sl $drv [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $upn $dist [expr {$inarr-$mean}]]
}
set f [open $::env(ITD_OUT) w]
puts $f "meanoff\tminoff\tmaxoff\tcount\thpwl\tslew\tdriver\tmaster\tx\ty\tupstream\tdist\tinput_off"
foreach r [lsort -real -index 0 $rows] {
  puts $f [join [lmap v $r {expr {[string is double -strict $v] ? [format %.4g $v] : $v}}] \t]
}
close $f
puts "CLOCK-LEAVES written $::env(ITD_OUT)"
