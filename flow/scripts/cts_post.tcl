# port budgets now count from the built tree
set ::clock_tree_built 1
source $::env(ITD_SDC)

# Every macro input needs 50 ps of hold, so the macro clock pins go on the register
# tree about 60 ps ahead of the register mean at the slow corner. Each takes the tree
# net, reached through buffers only, whose driver arrives nearest that time, with a
# charge for the distance so that a near driver wins among similar ones.
set block [ord::get_db_block]
set advance [expr {$::env(ITD_MACRO_CLOCK_ADVANCE_PS) * 1e-12}]
set distance_charge [expr {0.3e-12}]

proc tree_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set outputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          lappend outputs $pin
        }
      }
      if {[llength $outputs] == 1 && [[$inst getMaster] isSequential] == 0 && [llength [$inst getITerms]] <= 4} {
        set next [[lindex $outputs 0] getNet]
        if {$next ne "NULL" && $next ni $found} {
          lappend nets $next
        }
      }
    }
  }
  return $found
}

proc net_arrival {net corner} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin [$iterm getName]]
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      foreach {clock times} $arrival {
        if {[dict exists $times $corner]} {
          return [list [dict get $times $corner] [$iterm getBBox]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    return [list 0.0 [$bterm getBBox]]
  }
  return {}
}

foreach entry $::itd_macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [::clock_arrival::measure $root_name] clock pins means
  set target [expr {[dict get $means slow] - $advance}]
  set pin_box [$iterm getBBox]
  set best ""
  foreach net [tree_nets [$block findNet $root_name]] {
    set arrival [net_arrival $net slow]
    if {![llength $arrival]} {
      continue
    }
    lassign $arrival time box
    set distance [ord::dbu_to_microns [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]]
    set cost [expr {abs($time - $target) + $distance * $distance_charge}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_time $time
    }
  }
  $iterm connect $best
  utl::info FLW 931 [format "cts: %s/%s on %s, driver at %.0f ps against a target of %.0f ps" \
    $inst_name $pin_name [$best getName] [expr {$best_time * 1e12}] [expr {$target * 1e12}]]
}
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
