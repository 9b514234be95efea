# Hold buffers of a routed database by stage, endpoint class, clock skew and master.
# Usage: make hold-buffers (the flow's environment, fast corner only, ITD_DB and
# ITD_SPEF of the routed block, ITD_CTS_DB and ITD_GRT_DB with their logs).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set started [clock seconds]

proc fail {message} {
  utl::error FLW 990 "hold buffers: $message"
}

# With several corners loaded OpenSTA mixes their clock latencies.
if {[llength $::env(CORNERS)] != 1} {
  fail "load one corner, not $::env(CORNERS)"
}

# Resizer names each hold buffer hold<N>, under the module of the net it repairs.
proc is_hold_buffer {name} {
  return [regexp {(^|/)hold[0-9]+$} $name]
}

proc hold_names {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set names {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[is_hold_buffer [$inst getName]]} {
      dict set names [$inst getName] 1
    }
  }
  odb::dbDatabase_destroy $db
  return $names
}

proc logged_count {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set channel [open $file]
  set total 0
  set found 0
  while {[gets $channel line] >= 0} {
    if {[regexp {RSZ-0032\] Inserted ([0-9]+) hold buffers} $line -> count]} {
      incr total $count
      incr found
    }
  }
  close $channel
  if {!$found} {
    fail "$file reports no hold repair (RSZ-0032)"
  }
  return $total
}

# stage of every hold buffer, from the databases after the tree and after global
# routing, held against the counts that repair printed there
set tree_names [hold_names $::env(ITD_CTS_DB)]
set route_names [hold_names $::env(ITD_GRT_DB)]
set tree_logged [logged_count $::env(ITD_CTS_LOG)]
set route_logged [logged_count $::env(ITD_GRT_LOG)]
set route_new [dict filter $route_names script {name value} { expr {![dict exists $tree_names $name]} }]
set tree_removed [dict size [dict filter $tree_names script {name value} { expr {![dict exists $route_names $name]} }]]
if {[dict size $tree_names] != $tree_logged} {
  fail "[file tail $::env(ITD_CTS_DB)] holds [dict size $tree_names] buffers named hold<N>, repair reported $tree_logged"
}
if {[dict size $route_new] != $route_logged} {
  fail "[file tail $::env(ITD_GRT_DB)] adds [dict size $route_new] buffers named hold<N>, repair reported $route_logged"
}

# the mode in which the flow repaired hold, with scan_en and test_mode free so that
# the shift paths into the scan inputs are timed
read_db $::env(ITD_DB)
set ::env(ITD_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(ITD_SDC)
read_spef $::env(ITD_SPEF)
set_propagated_clock [all_clocks]
# Each path search warns again that clk and pclk share no period. Their crossings
# are bounded by set_max_delay, so the warning is shown once.
report_worst_slack -min
suppress_message STA 1010
set block [ord::get_db_block]
if {[sta::multi_scene]} {
  fail "more than one corner is loaded"
}

set first_clock [lindex [all_clocks] 0]
set unit_ps [expr {[$first_clock period] * 1e12 / [get_property $first_clock period]}]

# A port's input and output delays count from a register that the constraints chose
# as the reference of the clock's mean arrival. The constraints in force are written
# out and each port's reference for hold is read back.
set references {input {} output {}}
set written [file join [file dirname $::env(ITD_REPORT)] hold_buffers.sdc]
write_sdc -no_timestamp $written
set channel [open $written]
while {[gets $channel line] >= 0} {
  if {![regexp {^set_(input|output)_delay } $line -> direction] || [string first " -min " $line] < 0} {
    continue
  }
  if {[string first -reference_pin $line] < 0} {
    continue
  }
  if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} $line -> reference_pin port]} {
    fail "cannot read the reference of: $line"
  }
  dict set references $direction $port $reference_pin
}
close $channel

# early and late rising arrival in ps; every register and macro takes the rising edge
proc arrival_ps {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($early) > 1e9 || abs($late) > 1e9} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [list [expr {$early * $::unit_ps}] [expr {$late * $::unit_ps}]]
}

proc is_port {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return [expr {$iterm eq "" || $iterm eq "NULL"}]
}

# the path starts at the launching register's output, so its clock pin is looked up
proc register_clock_pin {pin} {
  if {[sta::is_clock $pin]} {
    return $pin
  }
  set found {}
  foreach iterm [[[sta::sta_to_db_pin $pin] getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set candidate [sta::find_pin [$iterm getName]]
      if {[sta::is_clock $candidate]} {
        lappend found $candidate
      }
    }
  }
  if {[llength $found] != 1} {
    fail "[get_full_name $pin] has [llength $found] clock pins on its instance"
  }
  return [lindex $found 0]
}

# clock pin, early and late arrival at a register or macro, or at a port's reference;
# an input or output delay without a reference counts from the ideal clock edge
proc clock_side {pin direction} {
  global references
  if {![is_port $pin]} {
    set clock_pin [register_clock_pin $pin]
    return [list $clock_pin {*}[arrival_ps $clock_pin]]
  }
  set port [get_full_name $pin]
  if {![dict exists $references $direction $port]} {
    return [list "" 0.0 0.0]
  }
  set reference [sta::find_pin [dict get $references $direction $port]]
  return [list $reference {*}[arrival_ps $reference]]
}

# driver pins from the clock port down to a net of the tree
set trunks {}
proc trunk {net} {
  global trunks
  set key [$net getName]
  if {[dict exists $trunks $key]} {
    return [dict get $trunks $key]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    if {![llength $bterms]} {
      fail "clock net $key has no driver"
    }
    set result [list [[lindex $bterms 0] getName]]
  } else {
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        fail "[$inst getName] on the clock path has [llength $inputs] inputs"
      }
      set input [lindex $inputs 0]
    }
    set result [concat [trunk [$input getNet]] [list [$driver getName]]]
  }
  dict set trunks $key $result
  return $result
}

# reconvergence credit: late minus early arrival at the last pin that the launching
# and capturing clock paths share
proc credit {launch capture} {
  set launch_trunk [trunk [[sta::sta_to_db_pin $launch] getNet]]
  set capture_trunk [trunk [[sta::sta_to_db_pin $capture] getNet]]
  set common ""
  foreach a $launch_trunk b $capture_trunk {
    if {$a ne $b} {
      break
    }
    set common $a
  }
  if {$common eq ""} {
    return 0.0
  }
  lassign [arrival_ps [sta::find_pin $common]] early late
  return [expr {$late - $early}]
}

# clock gates on the way from the port to a clock pin
proc gates {pin} {
  return [lsearch -all -inline [trunk [[sta::sta_to_db_pin $pin] getNet]] */GCLK]
}

proc pin_label {pin} {
  return [expr {$pin eq "" ? "ideal edge" : [get_full_name $pin]}]
}

proc endpoint_class {pin} {
  if {[is_port $pin]} {
    return other
  }
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  set name [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isSequential] && $name eq "SI"} {
    return SI
  }
  if {[$master isSequential] && $name eq "D"} {
    return D
  }
  return other
}

# each buffer on the worst hold path through its output
set bins {{<0 -1e9 0} {0-10 0 10} {10-25 10 25} {25-50 25 50} {50-75 50 75} {>75 75 1e9}}
set classes {SI D macro other}
set stages {tree route later}
set rows {}
set counts {}
set endpoints {}
set masters {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {![is_hold_buffer $name]} {
    continue
  }
  if {[dict exists $tree_names $name]} {
    set stage tree
  } elseif {[dict exists $route_new $name]} {
    set stage route
  } else {
    set stage later
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set masters [$master getName] area $area
  dict update masters [$master getName] entry { dict incr entry $stage }

  set output [sta::find_pin [[$inst getFirstOutput] getName]]
  set path_end [lindex [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq "" || [$path_end is_unconstrained]} {
    dict incr counts $stage,class,none
    lappend rows [list $name $stage [$master getName] $area - - - none - - - - - - -]
    continue
  }
  set endpoint [get_property $path_end endpoint]
  set capture_pin [get_property $path_end endpoint_clock_pin]
  set start [get_property $path_end startpoint]
  set slack [expr {[$path_end slack] * 1e12}]
  set required [expr {[$path_end data_required_time] * 1e12}]
  set target [expr {[$path_end target_clk_delay] * 1e12}]
  set margin [expr {[$path_end margin] * 1e12}]
  set class [endpoint_class $endpoint]
  if {$capture_pin eq ""} {
    if {![is_port $endpoint]} {
      fail "the hold path to [get_full_name $endpoint] has no capturing clock"
    }
    set capture_pin $endpoint
  }
  lassign [clock_side $capture_pin output] capture capture_early capture_late
  lassign [clock_side $start input] launch launch_early launch_late
  set skew [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2.0}]

  # The timer credits reconvergence between two registers only, not against a
  # port's reference. What is left of the required time beside the capture clock,
  # the hold time and the credit is the hold uncertainty, the same on every path.
  set crpr 0.0
  set branch port
  if {![is_port $start] && ![is_port $endpoint]} {
    set crpr [credit $launch $capture]
    set branch [expr {[gates $launch] eq [gates $capture] ? "same gates" : "other gates"}]
  }
  set timed [expr {$target - $launch_early - $crpr}]
  set rest [expr {$required - $target - $margin + $crpr}]
  if {![info exists uncertainty] && ![is_port $endpoint]} {
    set uncertainty $rest
  }
  if {![is_port $endpoint] && (abs($rest - $uncertainty) > 0.05 || abs($target - $capture_late) > 0.05)} {
    fail [format "the clock times of the path through %s do not add up (%.2f ps left beside the capture clock, %.2f ps on the first path)" \
      [get_full_name $output] $rest $uncertainty]
  }
  dict incr counts $stage,class,$class
  set start_kind [expr {[is_port $start] ? "port" : "register"}]
  dict set endpoints $stage,$class [get_full_name $endpoint] 1
  lappend rows [list $name $stage [$master getName] $area [get_full_name $start] $start_kind [get_full_name $endpoint] $class \
    [pin_label $launch] [pin_label $capture] [format %.1f $skew] [format %.1f $timed] [format %.1f $crpr] [format %.1f $slack] $branch]
}
if {![llength $rows]} {
  fail "no buffer named hold<N> in $::env(ITD_DB)"
}

# report
proc count {key} {
  global counts
  return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}
set stage_names {tree "after the tree" route "global route" later "later stages"}
set report [open $::env(ITD_REPORT) w]
set total [llength $rows]
puts $report "hold buffers of $::env(ITD_DB) at the $::env(CORNERS) corner"
puts $report "stage from [file tail $::env(ITD_CTS_DB)] and [file tail $::env(ITD_GRT_DB)], repair printed $tree_logged and $route_logged inserted"
if {$tree_removed} {
  puts $report "$tree_removed buffers from after the tree were removed by global routing's repair"
}
puts $report ""
puts $report "by endpoint class of the worst hold path through each buffer (buffers / endpoints)"
puts $report [format "%-16s %13s %13s %13s %13s %8s %7s" stage SI D macro other "no path" total]
foreach stage $stages {
  set line [format "%-16s" [dict get $stage_names $stage]]
  set sum 0
  foreach class $classes {
    set buffers [count $stage,class,$class]
    set ends [expr {[dict exists $endpoints $stage,$class] ? [dict size [dict get $endpoints $stage,$class]] : 0}]
    append line [format " %13s" "$buffers / $ends"]
    incr sum $buffers
  }
  incr sum [count $stage,class,none]
  append line [format " %8d %7d" [count $stage,class,none] $sum]
  if {$stage ne "later" || $sum} {
    puts $report $line
  }
}
puts $report ""

# one line per value of a column: buffers in each skew bin, without a path, in all
proc skew_rows {report rows column values labels skew_column} {
  global bins
  foreach value $values label $labels {
    set numbers [lrepeat [llength $bins] 0]
    set none 0
    foreach row $rows {
      if {[lindex $row $column] ne $value} {
        continue
      }
      set skew [lindex $row $skew_column]
      if {$skew eq "-"} {
        incr none
        continue
      }
      set index 0
      foreach bin $bins {
        lassign $bin name low high
        if {$skew >= $low && $skew < $high} {
          lset numbers $index [expr {[lindex $numbers $index] + 1}]
        }
        incr index
      }
    }
    set total [expr {[tcl::mathop::+ {*}$numbers] + $none}]
    if {$total || $value ne "later"} {
      puts $report [format "%-16s%s %8d %7d" $label [join [lmap number $numbers { format " %7d" $number }] ""] $none $total]
    }
  }
}
set header [format "%-16s" stage]
foreach bin $bins {
  append header [format " %7s" [lindex $bin 0]]
}
append header [format " %8s %7s" "no path" total]
set stage_labels [lmap stage $stages { dict get $stage_names $stage }]

puts $report "by clock skew, capture minus launch clock arrival in ps (each arrival midway between early and late)"
puts $report $header
skew_rows $report $rows 1 $stages $stage_labels 10
skew_rows $report $rows 7 $classes $classes 10
skew_rows $report $rows 14 {port "same gates" "other gates"} {"port path" "same gates" "other gates"} 10
puts $report ""
puts $report "by clock skew as the hold check times it in ps (late capture minus early launch arrival, less the reconvergence credit)"
puts $report $header
skew_rows $report $rows 1 $stages $stage_labels 11
skew_rows $report $rows 7 $classes $classes 11
skew_rows $report $rows 14 {port "same gates" "other gates"} {"port path" "same gates" "other gates"} 11
set skews {}
set timed_skews {}
foreach row $rows {
  if {[lindex $row 10] ne "-"} {
    lappend skews [lindex $row 10]
    lappend timed_skews [lindex $row 11]
  }
}
puts $report [format "skew from %.1f to %.1f ps, as timed from %.1f to %.1f ps, hold uncertainty %.1f ps" \
  [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] \
  [tcl::mathfunc::min {*}$timed_skews] [tcl::mathfunc::max {*}$timed_skews] $uncertainty]
puts $report ""
puts $report "port paths by port group"
puts $report [format "%-24s %14s %12s %8s" port "after the tree" "global route" total]
set port_groups {}
foreach row $rows {
  if {[lindex $row 14] ne "port"} {
    continue
  }
  set port [expr {[lindex $row 5] eq "port" ? [lindex $row 4] : [lindex $row 6]}]
  regsub {\[[0-9]+\]$} $port {} port
  dict update port_groups $port entry {
    dict incr entry [lindex $row 1]
  }
}
foreach port [lsort [dict keys $port_groups]] {
  set entry [dict get $port_groups $port]
  set tree [expr {[dict exists $entry tree] ? [dict get $entry tree] : 0}]
  set route [expr {[dict exists $entry route] ? [dict get $entry route] : 0}]
  puts $report [format "%-24s %14d %12d %8d" $port $tree $route [expr {$tree + $route}]]
}
puts $report ""
puts $report "by master (area in um2)"
puts $report [format "%-24s %14s %12s %8s %10s" master "after the tree" "global route" total area]
set total_area 0.0
foreach master [lsort [dict keys $masters]] {
  set entry [dict get $masters $master]
  set number 0
  foreach stage $stages {
    if {[dict exists $entry $stage]} {
      incr number [dict get $entry $stage]
    }
  }
  set area [expr {$number * [dict get $entry area]}]
  set total_area [expr {$total_area + $area}]
  puts $report [format "%-24s %14d %12d %8d %10.2f" $master \
    [expr {[dict exists $entry tree] ? [dict get $entry tree] : 0}] \
    [expr {[dict exists $entry route] ? [dict get $entry route] : 0}] $number $area]
}
set stage_total {}
foreach row $rows {
  dict incr stage_total [lindex $row 1]
}
puts $report [format "%-24s %14d %12d %8d %10.2f" total \
  [expr {[dict exists $stage_total tree] ? [dict get $stage_total tree] : 0}] \
  [expr {[dict exists $stage_total route] ? [dict get $stage_total route] : 0}] $total $total_area]
close $report

set table [open $::env(ITD_TABLE) w]
puts $table [join {buffer stage master area_um2 startpoint start endpoint class launch_clock_pin capture_clock_pin skew_ps timed_skew_ps credit_ps slack_ps clock_branch} \t]
foreach row $rows {
  puts $table [join $row \t]
}
close $table

utl::info FLW 991 [format "hold buffers: %d in %d s, %.2f um2, report in %s" $total \
  [expr {[clock seconds] - $started}] $total_area $::env(ITD_REPORT)]
