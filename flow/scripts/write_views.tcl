# hand-off views of the routed block at one corner (ITD_VIEW_CORNER), in a session of
# its own: with several corners loaded, the fast model takes the slow clock-to-output.
# The timing model is finished by write_models.tcl from the figures written here.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ITD_DB)
read_spef $::env(ITD_SPEF)
suppress_message STA 1010

set corner $::env(ITD_VIEW_CORNER)
set views $::env(ITD_VIEWS)
set reports $::env(ITD_VIEW_REPORTS)

# The model is written from the hand-off SDC of the functional mode without its port
# drivers, because write_timing_model counts the clock driver into every arc. The
# drivers' slews stand in for them (ITD_VIEW_SLEWS), and the drivers are put back
# before the ports are timed again below.
source $::env(ITD_VIEW_SLEWS)
set held_drivers {}
rename set_driving_cell itd_set_driving_cell
proc set_driving_cell {args} {
  lappend ::held_drivers $args
}
read_sdc $::env(ITD_VIEW_SDC)
rename set_driving_cell {}
rename itd_set_driving_cell set_driving_cell

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name itd_$corner $reports/itd_${corner}_written.lib
foreach driver $held_drivers {
  set_driving_cell {*}$driver
}

# write_timing_model takes the output loads away and puts them back, and the timer
# does not see loads or drivers changed after the parasitics until they are read again
read_spef $::env(ITD_SPEF)

# Port figures
# write_timing_model sets the derates aside and keeps one clock-to-output delay, the
# late one. The figures below are taken again from the flat block with the port
# drivers: each input check with the derates, from the input delay and the clock
# edge, and the late and early clock-to-output delay without the derates, since the
# user's timer derates a model's delays but not its checks.
proc vertex_arrival {pin rf side {clock ""}} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $rf $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {$clock eq "" || ([regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> name] && $name eq $clock)} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "no $side $rf arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$found]
}

proc ps {seconds} {
  return [format %.5f [sta::time_sta_ui $seconds]]
}

# input checks, with the derates
set checks {}
set kinds {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    foreach {check side} {setup max hold min} {
      foreach clock [all_clocks] {
        foreach end [find_timing_paths -${rf}_from $port -to $clock -path_delay $side \
                       -group_path_count 1 -endpoint_path_count 1] {
          set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          # A bound set by set_max_delay -ignore_clock_latency (resets, crossings)
          # leaves the clock latency out.
          if {[$end is_path_delay]} {
            set value [expr {$data + [$end margin]}]
          } elseif {$side eq "max"} {
            set value [expr {$data + [$end margin] - [$end target_clk_delay]}]
          } else {
            set value [expr {[$end margin] + [$end target_clk_delay] - $data}]
          }
          set key [list $name [get_name $clock] $check $rf]
          if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
            dict set checks $key $value
          }
          dict set kinds $key [expr {[$end is_path_delay] ? "bound" : "clocked"}]
        }
      }
    }
  }
}

# clock-to-output delays, without the derates
unset_timing_derate
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set outputs {}
set loads {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  foreach clock [all_clocks] {
    foreach rf {rise fall} {
      foreach side {max min} {
        if {![catch {vertex_arrival $pin $rf $side [get_name $clock]} arrival]} {
          dict set outputs [list $name [get_name $clock] $rf $side] [ps $arrival]
        }
      }
    }
  }
  dict set loads $name [format %.5f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
}

set out [open $reports/itd_${corner}_figures.tcl w]
puts $out "set checks {"
dict for {key value} $checks {
  puts $out "  {$key} {[dict get $kinds $key] [ps $value]}"
}
puts $out "}"
puts $out "set outputs {"
dict for {key value} $outputs {
  puts $out "  {$key} $value"
}
puts $out "}"
puts $out "set loads {"
dict for {key value} $loads {
  puts $out "  {$key} $value"
}
puts $out "}"
close $out
utl::info FLW 987 "views: [dict size $checks] input checks and [dict size $outputs] output delays timed at $corner"

# the abstract and netlist are the same at every corner
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/itd.lef
  write_verilog $views/itd.v -remove_cells [find_physical_only_masters]
}
utl::info FLW 981 "views: model figures of $corner written to $reports"
