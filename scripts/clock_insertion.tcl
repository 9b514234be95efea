# Clock insertion delay of a routed database at one corner, from each clock port to the
# register and macro clock pins. Usage: make clock-insertion (the flow's environment,
# CORNERS naming one corner, ITD_DB and ITD_SPEF of the routed block).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set started [clock seconds]

proc fail {message} {
  utl::error FLW 992 "clock insertion: $message"
}

# With several corners loaded OpenSTA mixes their clock latencies.
if {[llength $::env(CORNERS)] != 1} {
  fail "load one corner, not $::env(CORNERS)"
}

# functional mode, with the port drivers of the constraints
read_db $::env(ITD_DB)
set ::env(ITD_SCAN_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(ITD_SDC)
read_spef $::env(ITD_SPEF)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
if {[sta::multi_scene]} {
  fail "more than one corner is loaded"
}
set block [ord::get_db_block]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
  }
}
set first_clock [lindex [all_clocks] 0]
set unit_ps [expr {[$first_clock period] * 1e12 / [get_property $first_clock period]}]

# Every register and macro is clocked on the rising edge, so each arrival is the
# rising one, midway between early and late to leave the derates out.
set arrivals {}
proc arrival_ps {name} {
  global arrivals
  if {![dict exists $arrivals $name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "no pin $name"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($early) > 1e9 || abs($late) > 1e9} {
      fail "no clock arrival at $name"
    }
    dict set arrivals $name [expr {($early + $late) / 2.0 * $::unit_ps}]
  }
  return [dict get $arrivals $name]
}

# stages from the clock port to a net: {port {{instance kind input output} ...}}
set traced {}
proc net_stages {net} {
  global traced
  set key [$net getName]
  if {[dict exists $traced $key]} {
    return [dict get $traced $key]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set result [list [$bterm getName] {}]
        dict set traced $key $result
        return $result
      }
    }
    fail "net $key has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set kind gate
    set input [$inst findITerm CLK]
  } elseif {[string match BUF* $master]} {
    set kind [expr {[string match clkbuf_macro_* [$inst getName]] ? "macro" : "buffer"}]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
  } else {
    fail "[$inst getName] ($master) on the clock path is neither a buffer nor a clock gate"
  }
  if {$input eq "" || $input eq "NULL" || [$input getNet] eq "NULL"} {
    fail "[$inst getName] has no clock input"
  }
  lassign [net_stages [$input getNet]] port upstream
  lappend upstream [list [$inst getName] $kind [$input getName] [$driver getName]]
  set result [list $port $upstream]
  dict set traced $key $result
  return $result
}

# sinks
set sinks {}
set gates {}
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match ICG* $master_name]} {
    continue
  }
  if {[$master isBlock]} {
    set class macro
  } elseif {[$master isSequential]} {
    set class register
    if {[regexp {^(DFFL|SDFL|DLL|DHL)} $master_name]} {
      fail "[$inst getName] ($master_name) is not a rising-edge register"
    }
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if {![sta::is_clock $pin]} {
      continue
    }
    lassign [net_stages [$iterm getNet]] port stages
    if {![dict exists $clock_ports $port]} {
      fail "[$iterm getName] is clocked from $port, which is no clock port"
    }
    set clock [dict get $clock_ports $port]
    set total [expr {[arrival_ps [$iterm getName]] - [arrival_ps $port]}]
    set levels 0
    set gate_count 0
    set buffer_delay 0.0
    set gate_delay 0.0
    set macro_delay 0.0
    set hang 0.0
    set previous $port
    foreach stage $stages {
      lassign $stage name kind input output
      set delay [expr {[arrival_ps $output] - [arrival_ps $input]}]
      switch $kind {
        gate {
          incr gate_count
          set gate_delay [expr {$gate_delay + $delay}]
          dict set gates $clock $name 1
        }
        buffer {
          incr levels
          set buffer_delay [expr {$buffer_delay + $delay}]
          dict set buffers $clock $name 1
        }
        macro {
          incr levels
          set macro_delay $delay
          set hang [expr {[arrival_ps [$iterm getName]] - [arrival_ps $previous]}]
          dict set buffers $clock $name 1
        }
      }
      set previous $output
    }
    set wire [expr {$total - $buffer_delay - $gate_delay - $macro_delay}]
    lappend sinks [list [$iterm getName] $clock $class $total $levels $gate_count $buffer_delay $gate_delay $macro_delay $hang $wire]
  }
}
if {![llength $sinks]} {
  fail "no register or macro clock pin found"
}

# report
proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set report [open $::env(ITD_REPORT) w]
puts $report "clock insertion delay of $::env(ITD_DB) at the $::env(CORNERS) corner, ps from the clock port"
puts $report "arrivals midway between early and late, levels count every buffer from the port buffer on"
puts $report ""
puts $report [format "%-6s %-9s %6s %7s %7s %7s %13s %6s %11s %8s %7s" \
  clock sinks count mean min max levels gated "gate cells" buffers wires]
set means {}
foreach clock [dict values $clock_ports] {
  foreach class {register macro} {
    set group [lsearch -all -inline -index 1 [lsearch -all -inline -index 2 $sinks $class] $clock]
    if {![llength $group]} {
      puts $report [format "%-6s %-9s %6d" $clock $class 0]
      continue
    }
    lassign [stats [lmap sink $group { lindex $sink 3 }]] mean low high
    dict set means $clock,$class $mean
    lassign [stats [lmap sink $group { lindex $sink 4 }]] level_mean level_low level_high
    set gated [lsearch -all -inline -regexp -index 5 $group {^[1-9]}]
    set gate_text -
    if {[llength $gated]} {
      set gate_text [format %.1f [lindex [stats [lmap sink $gated { lindex $sink 7 }]] 0]]
    }
    set buffer_mean [lindex [stats [lmap sink $group { lindex $sink 6 }]] 0]
    set wire_mean [lindex [stats [lmap sink $group { lindex $sink 10 }]] 0]
    puts $report [format "%-6s %-9s %6d %7.1f %7.1f %7.1f %13s %6d %11s %8.1f %7.1f" $clock $class [llength $group] \
      $mean $low $high [format "%d-%d (%.1f)" [expr {int($level_low)}] [expr {int($level_high)}] $level_mean] \
      [llength $gated] $gate_text $buffer_mean $wire_mean]
  }
}
puts $report ""
puts $report "gate cells is the mean delay of the clock gates over the gated sinks, buffers and wires the mean delays over all"
foreach clock [dict values $clock_ports] {
  set buffer_count [expr {[dict exists $buffers $clock] ? [dict size [dict get $buffers $clock]] : 0}]
  set gate_count [expr {[dict exists $gates $clock] ? [dict size [dict get $gates $clock]] : 0}]
  puts $report "$clock tree: $buffer_count buffers and $gate_count clock gates on the paths to these sinks"
}
puts $report ""
puts $report "macro clock pins (the macro models are typical only, so these are estimates)"
puts $report [format "%-40s %-5s %9s %10s %6s %12s %13s" pin clock insertion "from mean" levels "buffer cell" "hang from tree"]
foreach sink [lsort -index 0 [lsearch -all -inline -index 2 $sinks macro]] {
  lassign $sink iterm_name clock class total levels gate_count buffer_delay gate_delay macro_delay hang
  set offset [expr {$total - [dict get $means $clock,register]}]
  set name [get_full_name [sta::find_pin $iterm_name]]
  puts $report [format "%-40s %-5s %9.1f %+10.1f %6d %12.1f %13.1f" $name $clock $total $offset $levels $macro_delay $hang]
}
close $report

set table [open $::env(ITD_TABLE) w]
puts $table [join {pin clock class insertion_ps levels gates buffer_cells_ps gate_cells_ps macro_buffer_ps macro_hang_ps wires_ps} \t]
foreach sink $sinks {
  set fields [list [get_full_name [sta::find_pin [lindex $sink 0]]] {*}[lrange $sink 1 2] [format %.2f [lindex $sink 3]] {*}[lrange $sink 4 5]]
  foreach value [lrange $sink 6 end] {
    lappend fields [format %.2f $value]
  }
  puts $table [join $fields \t]
}
close $table

utl::info FLW 993 "clock insertion: [llength $sinks] clock pins at $::env(CORNERS) in [expr {[clock seconds] - $started}] s, report in $::env(ITD_REPORT)"
