# placed timing in functional mode at the slow corner, worst paths by unit
# The unit of a path is the top-level instance that holds its endpoint.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ITD_DB)
set ::env(ITD_SCAN_FREE) 0
read_sdc $::env(ITD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "placed: %d cells, %.0f um2, taps and macros left out" $cells $area]

# path objects do not outlive the next search, so each is read at once
proc worst_slack {delay corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc unit_of {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return ports
  }
  set inst [string range $name 0 [expr {$slash - 1}]]
  if {[string first / $inst] < 0} {
    return itd
  }
  return [lindex [split $inst /] 0]
}

set units {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set unit [unit_of $endpoint]
  if {![dict exists $units $unit]} {
    dict set units $unit [list $slack 0.0 0 $endpoint]
  }
  lassign [dict get $units $unit] worst total count worst_endpoint
  if {$slack < $worst} {
    set worst $slack
    set worst_endpoint $endpoint
  }
  if {$slack < 0} {
    set total [expr {$total + $slack}]
    incr count
  }
  dict set units $unit [list $worst $total $count $worst_endpoint]
}

set tns 0.0
set failing 0
dict for {unit figures} $units {
  set tns [expr {$tns + [lindex $figures 1]}]
  incr failing [lindex $figures 2]
}
puts [format "setup at slow: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" [worst_slack max slow] $tns $failing]
puts [format "hold at fast: WNS %.1f ps (ideal clocks, before hold repair)" [worst_slack min fast]]
set ranked [lsort -real -index 1 [lmap {unit figures} $units {list $unit [lindex $figures 0]}]]
puts "\nunit                       worst ps      tns ps    failing"
foreach entry $ranked {
  set unit [lindex $entry 0]
  lassign [dict get $units $unit] worst total count
  puts [format "%-24s %10.1f %11.1f %10d" $unit $worst $total $count]
}
foreach entry $ranked {
  set unit [lindex $entry 0]
  set endpoint [lindex [dict get $units $unit] 3]
  puts "\nworst path ending in $unit"
  if {[llength [get_pins -quiet $endpoint]]} {
    report_checks -path_delay max -corner slow -to [get_pins $endpoint] -format full -digits 1
  } else {
    report_checks -path_delay max -corner slow -to [get_ports $endpoint] -format full -digits 1
  }
}
utl::info FLW 961 "placed timing reported for $::env(ITD_DB)"
