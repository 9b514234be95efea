# threshold-voltage mix of the placed standard cells
# usage: openroad -exit -no_splash scripts/vt_mix.tcl, with ITD_DB naming the database
# and ITD_VT_MIX, if set, the file that takes the table (the hand-off views' copy)
read_db $::env(ITD_DB)

set counts [dict create R 0 L 0 SL 0]
set other 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    incr other
  }
}

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + $other}]
if {$total == 0} {
  puts "vt mix: no standard cells in $::env(ITD_DB)"
  exit 1
}
set rvt [expr {100.0 * [dict get $counts R] / $total}]
set lvt [expr {100.0 * [dict get $counts L] / $total}]
set slvt [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "vt mix: %d cells, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%, other %d" $total $rvt $lvt $slvt $other]

if {[info exists ::env(ITD_VT_MIX)] && $::env(ITD_VT_MIX) ne ""} {
  file mkdir [file dirname $::env(ITD_VT_MIX)]
  set out [open $::env(ITD_VT_MIX) w]
  puts $out "flavour,cells,share_pct"
  foreach {label count} [list RVT [dict get $counts R] LVT [dict get $counts L] SLVT [dict get $counts SL] other $other] {
    puts $out [format "%s,%d,%.1f" $label $count [expr {100.0 * $count / $total}]]
  }
  puts $out [format "total,%d,100.0" $total]
  close $out
  puts "vt mix: table written to $::env(ITD_VT_MIX)"
}

# limits of the specification: SLVT at most 28%, RVT at least 35%
set failed 0
if {$slvt > 28.0} {
  puts [format "vt mix: SLVT %.1f%% is over 28%%" $slvt]
  set failed 1
}
if {$rvt < 35.0} {
  puts [format "vt mix: RVT %.1f%% is under 35%%" $rvt]
  set failed 1
}
if {$other > 0} {
  puts "vt mix: $other cells of no known flavour"
  set failed 1
}
exit $failed
