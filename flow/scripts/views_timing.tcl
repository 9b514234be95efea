# worst setup and hold of every port group and between registers, in one OpenSTA
# session of one mode and corner: the flat block (ITD_NETLIST or ITD_DB, with ITD_SPEF)
# or its timing model (ITD_MODEL, early delays in ITD_MODEL_MIN) under the SDC named by
# ITD_SDC, written to ITD_TABLE
suppress_msg 1010 1212
foreach file $::env(ITD_LIBS) {
  read_liberty $file
}

if {[info exists ::env(ITD_MODEL)]} {
  source [file dirname [info script]]/views_top.tcl
  read_liberty -max $::env(ITD_MODEL)
  read_liberty -min $::env(ITD_MODEL_MIN)
  read_model_top $::env(ITD_NETLIST) [file rootname $::env(ITD_TABLE)].v
} elseif {[info exists ::env(ITD_DB)]} {
  # The flow's SDC takes its mean register arrival without the SRAM clock pins, which it
  # finds in the database, so it is read in openroad from the database as the flow reads it.
  # In OpenSTA alone the SRAM pins join the mean, and at FF in run S of 2026-12-25-closure
  # that moved the reference register by 1.1 ps.
  read_db $::env(ITD_DB)
  read_spef $::env(ITD_SPEF)
} else {
  read_verilog $::env(ITD_NETLIST)
  link_design itd
  read_spef $::env(ITD_SPEF)
}

# The flow's SDC is read as sign-off reads it: scan held by case analysis, drivers in
# place, budgets against the built tree and clocks propagated.
if {$::env(ITD_SDC_KIND) eq "flow"} {
  unset -nocomplain ::env(ITD_SCAN_FREE) ::env(ITD_VIEW)
  set ::clock_tree_built 1
  read_sdc $::env(ITD_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(ITD_SDC)
}

set groups {
  smp_in {from {smp_valid smp_data[*]}}
  smp_out {to {smp_ready}}
  pri_in {from {pri_valid pri_data[*]}}
  pri_out {to {pri_ready}}
  ext_in {from {ext_ready}}
  ext_out {to {ext_valid ext_data[*]}}
  wdb_in {from {wdb_in_valid wdb_in_data[*]}}
  wdb_out {to {wdb_out_valid wdb_out_data[*]}}
  apb_in {from {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}}
  apb_out {to {apb_prdata[*] apb_pready apb_pslverr apb_irq}}
  scan_in {from {scan_in[*]}}
  scan_out {to {scan_out[*]}}
  reset_in {from {rst_n presetn}}
}

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

proc pin_name {pin} {
  return [get_full_name $pin]
}

# In shift mode OpenSTA passes no rising edge through a clock gate whose SE is held
# at 1, so registers behind the gates are not timed. An input group that reaches only
# such registers is given its worst input arrival instead, which holds its delays.
proc port_arrival {ports side} {
  set found {}
  foreach port $ports {
    set pin [sta::find_pin [get_full_name $port]]
    foreach rf {rise fall} {
      set paths [[lindex [$pin vertices] 0] path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        lappend found [list [$path arrival] [get_full_name $port]]
      }
      $paths finish
    }
  }
  if {![llength $found]} {
    return {}
  }
  set order [expr {$side eq "max" ? "-decreasing" : "-increasing"}]
  lassign [lindex [lsort -real -index 0 $order $found] 0] arrival name
  return [list untimed [ps $arrival] $name {}]
}

# Inputs are given the requirement at the clock port that the path implies, so that
# the flat block and the model compare without their uncertainty: the data path from
# the port plus the check, less the capturing clock's latency (setup), or the reverse
# (hold). A bound set by set_max_delay -ignore_clock_latency has no latency in it.
# Outputs are given the clock-to-output delay.
proc worst {direction ports side} {
  set ends [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1 \
              -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends] && $direction eq "from"} {
    return [port_arrival $ports $side]
  }
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set path [$end path]
  set start [$path start_path]
  if {$direction eq "from"} {
    set data [expr {[$end data_arrival_time] - [$start arrival]}]
    if {[$end is_path_delay]} {
      set figure [expr {$data + [$end margin]}]
    } elseif {$side eq "max"} {
      set figure [expr {$data + [$end margin] - [$end target_clk_delay]}]
    } else {
      set figure [expr {[$end margin] + [$end target_clk_delay] - $data}]
    }
  } else {
    set figure [$end data_arrival_time]
  }
  return [list [ps [$end slack]] [ps $figure] [pin_name [$start pin]] [pin_name [$path pin]]]
}

set table [open $::env(ITD_TABLE) w]
puts $table "group\tcheck\tslack_ps\tfigure_ps\tstart\tend"
dict for {group spec} $groups {
  lassign $spec direction patterns
  set ports [get_ports $patterns]
  foreach {check side} {setup max hold min} {
    set found [worst $direction $ports $side]
    if {[llength $found]} {
      puts $table [join [list $group $check {*}$found] \t]
    } else {
      puts $table [join [list $group $check none] \t]
    }
  }
}

# between registers and macros, clock gates included
if {[info exists ::env(ITD_MODEL)]} {
  puts $table "reg2reg\tsetup\tmodel"
  puts $table "reg2reg\thold\tmodel"
} else {
  set launch [all_registers -clock_pins]
  set capture [concat [all_registers -data_pins] \
                 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "direction == input && is_clock == 0"]]
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -from $launch -to $capture -path_delay $side -group_path_count 1 \
                -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
      set end [lindex $ends 0]
      set path [$end path]
      puts $table [join [list reg2reg $check [ps [$end slack]] {} \
                           [pin_name [[$path start_path] pin]] [pin_name [$path pin]]] \t]
    } else {
      puts $table "reg2reg\t$check\tnone"
    }
  }
}
close $table
puts "views timing: $::env(ITD_TABLE) written"
