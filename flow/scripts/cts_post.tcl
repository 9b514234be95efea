set ::clock_tree_built 1
estimate_parasitics -placement

set block [ord::get_db_block]

proc tree_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

proc pin_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock times} $arrival {
    if {[dict exists $times $corner]} {
      return [dict get $times $corner]
    }
  }
  return ""
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc nearest_pin_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return [ord::dbu_to_microns $best]
}

proc worst_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
      set worst [expr {max($worst, [$vertex slew rise max], [$vertex slew fall max])}]
    }
  }
  return $worst
}

# delay buffers
# The tree builder pads each sub-tree to the latency of the slowest one with chains
# of delay buffers, and with the clock gates cloned it inserted 108 on clk, up to
# five on one path, so that the mean followed the slowest branch (trial 2 of
# 2026-12-25-tree). They are taken out, and the latencies stay as the H-trees
# left them.
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)delaybuf_[0-9]+_} [$inst getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst getFirstOutput] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr removed
}
estimate_parasitics -placement
utl::info FLW 946 "cts: $removed delay buffers of the tree builder removed"

# buffers from the clock port to a pin
proc buffer_depth {iterm} {
  set depth 0
  set net [$iterm getNet]
  for {set guard 0} {$guard < 32} {incr guard} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    incr depth
    set net [[$inst findITerm A] getNet]
  }
  return $depth
}

# gate levels
# The tree builder can hang a gate straight on a branch net, one buffer short of
# the others, and its registers came about 50 ps early on global-route wires
# (trial 9 of 2026-12-25-tree). Each such gate gets the missing buffers in front
# of it.
set depths {}
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]] && ![string match u_wdb_pipe/* [$gate getName]] \
        && [scan_clock_root [$gate findITerm CLK]] eq "clk"} {
    dict set depths $gate [buffer_depth [$gate findITerm CLK]]
  }
}
set histogram {}
dict for {gate depth} $depths {
  dict incr histogram $depth
}
set usual [lindex [lsort -stride 2 -integer -index 1 -decreasing $histogram] 0]
set padded 0
dict for {gate depth} $depths {
  for {} {$depth < $usual} {incr depth} {
    set clock_iterm [$gate findITerm CLK]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_R] clkbuf_level_$padded]
    set pad_net [odb::dbNet_create $block clknet_level_$padded]
    $pad_net setSigType CLOCK
    $pad setLocation {*}[$gate getLocation]
    $pad setPlacementStatus PLACED
    $pad setSourceType TIMING
    [$pad findITerm A] connect [$clock_iterm getNet]
    [$pad getFirstOutput] connect $pad_net
    $clock_iterm connect $pad_net
    incr padded
  }
}
estimate_parasitics -placement
utl::info FLW 952 "cts: gates [join [lsort -stride 2 -integer -index 0 $histogram] { }] (buffers above, count), $padded buffers added to reach $usual"

# ungated registers
# The registers behind no gate hang on a tree of their own, whose leaves arrive
# about when the clock-gate inputs do, one gate delay ahead of the gated registers
# (50 ps at the slow corner in trial 3 of 2026-12-25-tree). A buffer in front of
# that tree takes up the gate's delay, and a second or third where one is not
# enough. Each candidate cell is timed in place and the one that brings the two
# means nearest stays. The gated registers do not move, so their mean is taken once.
source /opt/signoff/sdc.tcl

# register clock pins below a net, through buffers and clock gates
proc register_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential]} {
        lappend pins [$iterm getName]
      } elseif {![$master isBlock]} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc mean_slow_arrival {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach name $pins {
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set sum [expr {$sum + [dict get [::clock_arrival::at_vertex $vertex rise 1] clk slow]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set regs_net [$block findNet clk_regs]
if {$regs_net eq "NULL"} {
  utl::error FLW 947 "cts: no net clk_regs, the tree of the ungated registers"
}
set ungated_pins [register_pins $regs_net]
set gated_pins {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [scan_clock_root [$inst findITerm CLK]] eq "clk"} {
    lappend gated_pins {*}[register_pins [[$inst findITerm GCLK] getNet]]
  }
}
set regs_driver [[driver_iterm $regs_net] getInst]
set regs_input [$regs_driver findITerm A]
set gated [mean_slow_arrival $gated_pins]
set ungated [mean_slow_arrival $ungated_pins]
set report [format "%+.0f ps" [expr {($ungated - $gated) * 1e12}]]
set kept {}
set stage_tolerance 15e-12
for {set stage 0} {$stage < 3 && $gated - $ungated > $stage_tolerance} {incr stage} {
  set trunk_net [$regs_input getNet]
  set delay_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_R] clkbuf_regs_delay_$stage]
  set delay_net [odb::dbNet_create $block clknet_regs_delay_$stage]
  $delay_net setSigType CLOCK
  $delay_buffer setLocation {*}[$regs_driver getLocation]
  $delay_buffer setPlacementStatus PLACED
  $delay_buffer setSourceType TIMING
  [$delay_buffer findITerm A] connect $trunk_net
  [$delay_buffer getFirstOutput] connect $delay_net
  $regs_input connect $delay_net
  set best_gap ""
  foreach name {BUFx24_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R} {
    $delay_buffer swapMaster [[ord::get_db] findMaster $name]
    estimate_parasitics -placement
    set gap [expr {$gated - [mean_slow_arrival $ungated_pins]}]
    if {$best_gap eq "" || abs($gap) < abs($best_gap)} {
      set best_gap $gap
      set best_master $name
    }
  }
  if {abs($best_gap) >= abs($gated - $ungated)} {
    $regs_input connect $trunk_net
    odb::dbInst_destroy $delay_buffer
    odb::dbNet_destroy $delay_net
    estimate_parasitics -placement
    break
  }
  $delay_buffer swapMaster [[ord::get_db] findMaster $best_master]
  estimate_parasitics -placement
  set regs_input [$delay_buffer findITerm A]
  set ungated [mean_slow_arrival $ungated_pins]
  lappend kept $best_master
  append report [format ", %s %+.0f ps" $best_master [expr {($ungated - $gated) * 1e12}]]
}
utl::info FLW 948 "cts: [llength $ungated_pins] ungated registers from the gated mean at the slow corner: $report, with [llength $kept] buffers in front of their tree"

# clock slew
# The tree builder sizes its buffers for capacitance, not for the clock-pin slew
# limit. A tree net whose pins see more than the limit at the slow corner first gets a
# larger driver, and if that is not enough, its far half of sinks moves to a second
# driver placed among them. Nets that reach register, clock-gate or macro clock pins
# are held to a tighter target (ITD_CLOCK_SLEW_MARGIN below the limit), because the
# extracted wire of a pclk leaf with one sink 45 um from the rest was 17% slower at TT
# than the estimate here at the slow corner (run K: 62.2 ps against 53.3 ps).
set ::itd_slow_limit [expr {$::env(ITD_CLOCK_SLEW_PS) * 1e-12}]
set ::itd_sink_limit [expr {$::itd_slow_limit * (1.0 - $::env(ITD_CLOCK_SLEW_MARGIN) / 100.0)}]
set slow_limit $::itd_slow_limit

proc net_limit {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]])} {
      return $::itd_sink_limit
    }
  }
  return $::itd_slow_limit
}

# The sinks are halved along the longer side of their box, and the half whose centre
# lies farther from the driver moves. Taking the farther half by distance instead
# gave the second driver sinks on both sides of the first (clkbuf_split_1 of release
# 1.0 drove a leaf buffer 73 um away).
proc split_far_half {sinks driver_x driver_y} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 2]
    lappend ys [lindex $sink 3]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 2 : 3}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  set best ""
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set x 0
    set y 0
    foreach sink $part {
      set x [expr {$x + [lindex $sink 2]}]
      set y [expr {$y + [lindex $sink 3]}]
    }
    set distance [expr {abs($x / [llength $part] - $driver_x) + abs($y / [llength $part] - $driver_y)}]
    if {$best eq "" || $distance > $best_distance} {
      set best $part
      set best_distance $distance
    }
  }
  return $best
}

set largest [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set largest_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
set upsized 0
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver eq "" || [worst_sink_slew $net] <= [net_limit $net]} {
    continue
  }
  set inst [$driver getInst]
  if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_R$} [[$inst getMaster] getName]] && [$inst getMaster] ne $largest} {
    $inst swapMaster $largest
    incr upsized
  } elseif {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $largest_gate} {
    $inst swapMaster $largest_gate
    incr upsized
  }
}
estimate_parasitics -placement
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver eq "" || [worst_sink_slew $net] <= [net_limit $net]} {
    continue
  }
  set inst [$driver getInst]
  if {[$inst getMaster] ne $largest} {
    continue
  }
  lassign [$inst getLocation] driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend sinks [list {} $iterm [$box xCenter] [$box yCenter]]
    }
  }
  set far [split_far_half $sinks $driver_x $driver_y]
  set x 0
  set y 0
  foreach sink $far {
    set x [expr {$x + [lindex $sink 2]}]
    set y [expr {$y + [lindex $sink 3]}]
  }
  set second [odb::dbInst_create $block $largest clkbuf_split_$split]
  $second setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $second setPlacementStatus PLACED
  $second setSourceType TIMING
  set second_net [odb::dbNet_create $block clknet_split_$split]
  $second_net setSigType CLOCK
  [$second findITerm A] connect [[$inst findITerm A] getNet]
  [$second getFirstOutput] connect $second_net
  foreach sink $far {
    [lindex $sink 1] connect $second_net
  }
  incr split
}

# The clock ports are driven like a leaf of the SoC's tree, which cannot drive the
# wire to the root buffer at mid-block. A buffer at each port takes that wire over.
foreach port {clk pclk} {
  set net [[$block findBTerm $port] getNet]
  if {[worst_sink_slew $net] <= $slow_limit} {
    continue
  }
  set box [[$block findBTerm $port] getBBox]
  set root [odb::dbInst_create $block $largest clkbuf_port_$port]
  $root setLocation [expr {[$box xMax] + [ord::microns_to_dbu 2.0]}] [$box yCenter]
  $root setPlacementStatus PLACED
  $root setSourceType TIMING
  set root_net [odb::dbNet_create $block clknet_port_$port]
  $root_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm connect $root_net
  }
  [$root findITerm A] connect $net
  [$root getFirstOutput] connect $root_net
  incr split
}
# The tree builder gives each root net a double-spacing rule. The port nets reach
# pins that stand one M4 track from their neighbours on the west edge, where the
# detailed router could not keep the double spacing (M4 spacing between clk and
# apb_pslverr, pclk and apb_prdata[12], run I). The port nets are short once
# the port buffers stand beside the pins, so they route with the default rule.
foreach port {clk pclk} {
  [[$block findBTerm $port] getNet] setNonDefaultRule NULL
}
utl::info FLW 933 "cts: $upsized clock drivers sized up, $split clock wires split for the slew limit"
estimate_parasitics -placement

# pass-through stage clocks
# Both stages of the pass-through bus sit at the block's edges, beside their ports,
# and the tree builder clocked the west stage about 50 ps after the register mean at
# the fast corner. With an input hold budget of zero, hold repair then strung up to
# seven buffers on each of the 257 inputs, crowding the column beside the west sample
# macro until global routing overflowed there. The gate of each stage is hung on the
# tree net that brings its registers nearest a set offset from the mean at the slow
# corner: the west stage early, for input hold, and the east stage late, for output
# hold. The offsets at the fast corner, where hold is judged, come out about 0.6
# times as large. The west stage is the earliest group of registers, so its offset
# is bounded by the 60 ps that the tree may spread at the slow corner: at -28 ps
# after the tree it read -38 ps on global-route wires against +28 ps for the latest
# gates (trial 10 of 2026-12-25-tree). Candidate nets within reach are ranked by the
# predicted offset and their distance, and the best eight are timed in place. A stage
# that comes out early is padded with up to three buffers. Setup to and from the
# ports keeps more than half a period either way.

proc stage_offsets {pattern} {
  lassign [::clock_arrival::measure clk] clock pins means
  set sums {}
  set count 0
  dict for {pin corners} $pins {
    if {![string match $pattern [sta::get_full_name $pin]]} {
      continue
    }
    incr count
    dict for {corner time} $corners {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  if {!$count} {
    utl::error FLW 935 "cts: no register matches $pattern"
  }
  return [dict map {corner sum} $sums { expr {$sum / $count - [dict get $means $corner]} }]
}

# A late stage costs twice as much as an early one, which the pad can still move.
# With every stage more than 5 ps late ranked behind every early one, the west stage
# went onto the clock port's own net and its registers came 120 ps ahead of the mean
# at the slow corner (trial 11 of 2026-12-25-tree).
proc stage_cost {offsets target} {
  set offset [dict get $offsets slow]
  return [expr {$offset > $target ? 2.0 * ($offset - $target) : $target - $offset}]
}

set stage_reach 120.0
foreach {gate_name register_pattern target_ps} {
  u_wdb_pipe/u_west_gate/u_icg u_wdb_pipe/west_* -20
  u_wdb_pipe/u_east_gate/u_icg u_wdb_pipe/east_* 15
} {
  set target [expr {$target_ps * 1e-12}]
  set gate [$block findInst $gate_name]
  set clock_iterm [$gate findITerm CLK]
  lassign [$gate getLocation] x y
  set offsets [stage_offsets $register_pattern]
  set best [$clock_iterm getNet]
  set best_cost [stage_cost $offsets $target]
  set best_offsets $offsets

  # the gate's own delay to its registers, from the tree's choice
  set gate_delay {}
  dict for {corner offset} $offsets {
    set upstream [pin_arrival [$clock_iterm getName] $corner]
    dict set gate_delay $corner [expr {$offset - $upstream}]
  }

  set ranked {}
  foreach net [tree_nets [$block findNet clk]] {
    set driver [driver_iterm $net]
    if {$driver eq "" || $net eq $best || [regexp {^clkbuf_(macro|leaf_pad)_} [[$driver getInst] getName]]} {
      continue
    }
    set distance [nearest_pin_distance $net $x $y]
    if {$distance > $stage_reach} {
      continue
    }
    set predicted {}
    foreach corner [dict keys $gate_delay] {
      set arrival [pin_arrival [$driver getName] $corner]
      if {$arrival eq ""} {
        break
      }
      dict set predicted $corner [expr {$arrival + [dict get $gate_delay $corner]}]
    }
    if {[dict size $predicted] == [dict size $gate_delay]} {
      lappend ranked [list [expr {[stage_cost $predicted $target] + $distance * 0.5e-12}] $net]
    }
  }
  set tried_report [list [format "%s %+.0f" [$best getName] [expr {[dict get $offsets slow] * 1e12}]]]
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 7] {
    set net [lindex $candidate 1]
    $clock_iterm connect $net
    estimate_parasitics -placement
    set offsets [stage_offsets $register_pattern]
    lappend tried_report [format "%s %+.0f" [$net getName] [expr {[dict get $offsets slow] * 1e12}]]
    set cost [stage_cost $offsets $target]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_offsets $offsets
    }
  }
  $clock_iterm connect $best
  estimate_parasitics -placement

  # An early stage is padded in front of its gate, one buffer at a time and at most
  # three, each of the size that brings it nearest the target.
  set pad_masters {}
  set stage_name [string map {/ _} [file dirname [file dirname $gate_name]]]_[file tail [file dirname $gate_name]]
  for {set step 0} {$step < 3 && [dict get $best_offsets slow] < $target - 8e-12} {incr step} {
    set feed [$clock_iterm getNet]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_R] clkbuf_stage_${stage_name}_$step]
    set pad_net [odb::dbNet_create $block clknet_stage_[$pad getName]]
    $pad_net setSigType CLOCK
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    $pad setSourceType TIMING
    [$pad findITerm A] connect $feed
    [$pad getFirstOutput] connect $pad_net
    $clock_iterm connect $pad_net
    set pad_master ""
    foreach name {BUFx24_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
      $pad swapMaster [[ord::get_db] findMaster $name]
      estimate_parasitics -placement
      set offsets [stage_offsets $register_pattern]
      if {abs([dict get $offsets slow] - $target) < abs([dict get $best_offsets slow] - $target)} {
        set best_offsets $offsets
        set pad_master $name
      }
    }
    if {$pad_master eq ""} {
      $clock_iterm connect $feed
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      estimate_parasitics -placement
      break
    }
    $pad swapMaster [[ord::get_db] findMaster $pad_master]
    lappend pad_masters $pad_master
    estimate_parasitics -placement
  }
  set report {}
  dict for {corner offset} $best_offsets {
    lappend report [format "%s %+.0f ps" $corner [expr {$offset * 1e12}]]
  }
  utl::info FLW 934 "cts: $gate_name on [$best getName][expr {[llength $pad_masters] ? " through [join $pad_masters { and }]" : {}}], registers from the mean: [join $report {, }] against $target_ps ps; tried [join $tried_report {, }]"
}

# port budgets now count from the built tree
source $::env(ITD_SDC)
estimate_parasitics -placement

# macro clock buffers
# Every macro input needs 50 ps of hold, so each macro clock pin is clocked ahead of
# the register mean at the slow corner: the register file by
# ITD_MACRO_CLOCK_ADVANCE_PS and the fakerams by ITD_SRAM_CLOCK_ADVANCE_PS. The
# advance shrinks to about 0.6 times at the fast corner, where hold is judged. With
# the fakerams 60 ps ahead, hold repair put 711 buffers in front of their inputs
# once the registers that write them no longer arrived late, and none at 90 ps
# (trials 4 and 6 of 2026-12-25-tree).
# A buffer stands in the channel beside
# each pin, so that the pin sees a short wire, and its input joins the tree net whose
# arrival and distance bring the pin nearest that target. The delay from a tree net to
# the pin grows with the wire to the buffer, so each choice is timed in place: the
# first trial gives that delay, which ranks the other candidates, and the best of at
# most three trials stays.
set tolerance [expr {10e-12}]
set distance_charge [expr {0.5e-12}]
set reach 80.0
set halo [ord::microns_to_dbu $::env(ITD_MACRO_HALO_UM)]
set buffer_master [[ord::get_db] findMaster $::env(ITD_MACRO_CLOCK_BUFFER)]
set offset [expr {90e-12}]
set index 0
foreach entry $::itd_macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  lassign [::clock_arrival::measure $root_name] clock pins means
  set advance [expr {([string match fakeram* [[$macro getMaster] getName]] ? $::env(ITD_SRAM_CLOCK_ADVANCE_PS) : $::env(ITD_MACRO_CLOCK_ADVANCE_PS)) * 1e-12}]
  set target [expr {[dict get $means slow] - $advance}]

  set pin_box [$iterm getBBox]
  set macro_box [$macro getBBox]
  set y [$pin_box yCenter]
  if {abs([$pin_box xCenter] - [$macro_box xMin]) < abs([$pin_box xCenter] - [$macro_box xMax])} {
    set x [expr {[$macro_box xMin] - $halo - [ord::microns_to_dbu 1.0]}]
  } else {
    set x [expr {[$macro_box xMax] + $halo + [ord::microns_to_dbu 1.0]}]
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  set pin_net [odb::dbNet_create $block clknet_macro_$index]
  $pin_net setSigType CLOCK
  [$buffer getFirstOutput] connect $pin_net
  $iterm connect $pin_net
  set buffer_input [$buffer findITerm A]
  incr index

  set candidates {}
  foreach net [tree_nets [$block findNet $root_name]] {
    set driver [driver_iterm $net]
    if {$driver eq "" || [string match clkbuf_macro_* [[$driver getInst] getName]]} {
      continue
    }
    set distance [nearest_pin_distance $net $x $y]
    if {$distance > $reach} {
      continue
    }
    set arrival [pin_arrival [$driver getName] slow]
    if {$arrival ne ""} {
      lappend candidates [list $net $arrival $distance]
    }
  }
  if {![llength $candidates]} {
    utl::error FLW 932 "cts: no tree net within $reach um of $inst_name/$pin_name"
  }

  set tried {}
  set best ""
  for {set trial 0} {$trial < 3} {incr trial} {
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate net arrival distance
      if {$net ni $tried} {
        set early [expr {$target - $arrival - $offset}]
        lappend ranked [list [expr {($early < -$tolerance / 2 ? 1e-9 - $early : $early) + $distance * $distance_charge}] $net $arrival $distance]
      }
    }
    if {![llength $ranked]} {
      break
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] cost net arrival distance
    lappend tried $net
    $buffer_input connect $net
    estimate_parasitics -placement
    set measured [pin_arrival [$iterm getName] slow]
    set offset [expr {$measured - $arrival}]
    set early [expr {$target - $measured}]
    set cost [expr {($early < -$tolerance / 2 ? 1e-9 - $early : $early) + $distance * $distance_charge}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_time $measured
    }
    if {$early >= -$tolerance / 2 && $early < $tolerance} {
      break
    }
  }
  $buffer_input connect $best
  estimate_parasitics -placement

  # a pin that comes out early gets a weaker buffer
  if {$best_time < $target - $tolerance / 2} {
    set best_master [[$buffer getMaster] getName]
    foreach name {BUFx16f_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R} {
      $buffer swapMaster [[ord::get_db] findMaster $name]
      estimate_parasitics -placement
      set measured [pin_arrival [$iterm getName] slow]
      if {abs($measured - $target) < abs($best_time - $target)} {
        set best_time $measured
        set best_master $name
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best_master]
    estimate_parasitics -placement
  }
  utl::info FLW 931 [format "cts: %s/%s by %s (%s) on %s, pin at %.0f ps against a target of %.0f ps" \
    $inst_name $pin_name [$buffer getName] [[$buffer getMaster] getName] [$best getName] [expr {$best_time * 1e12}] [expr {$target * 1e12}]]
}
estimate_parasitics -placement

# leaf balance
# With the delay buffers gone the H-tree leaves its leaves as its wires left them,
# and the macro clock buffers hang on branch nets up to 80 um away: on one placement
# the gate inputs arrived 40 ps apart at the same depth, and the small gates of the
# front-end pipeline drove their registers about 60 ps before the detector's full
# groups (trial 11 of 2026-12-25-tree). Each leaf driver (a clock gate, or a buffer of
# the ungated tree) that drives only register clock pins is a unit. The pass-through
# stages and the macro clock pins keep the offsets that were set for them above. A unit whose registers come more than
# ITD_LEAF_BAND_PS before the late reference at the slow corner, the time that all
# but ITD_LEAF_LATE_PERCENT percent of the registers reach, gets an
# ITD_LEAF_PAD_BUFFER in front of its clock input in the first round, which measures
# a pad's delay, and in up to three more rounds as many as bring it nearest the band's
# middle.
proc leaf_units {} {
  sta::worst_slack_cmd max
  set units {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] \
          || [string match u_wdb_pipe/* [$inst getName]]} {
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
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $arrival clk slow]} {
        continue
      }
      set driver [driver_iterm [$iterm getNet]]
      if {$driver ne ""} {
        dict lappend units [$driver getInst] [dict get $arrival clk slow]
      }
    }
  }
  return $units
}

proc unit_input {inst} {
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  return $input
}

# a unit's net reaches register clock pins alone
proc unit_paddable {inst} {
  if {[unit_input $inst] eq "NULL"} {
    return 0
  }
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} {
        return 0
      }
    }
  }
  return 1
}

# the mean slow arrival of the registers that a unit drives
proc unit_mean {inst} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
      set arrival [::clock_arrival::at_vertex $vertex rise 1]
      if {[dict exists $arrival clk slow]} {
        set sum [expr {$sum + [dict get $arrival clk slow]}]
        incr count
      }
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

proc leaf_reference {units} {
  set ranked {}
  set total 0
  dict for {inst times} $units {
    lappend ranked [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times] $inst]
    incr total [llength $times]
  }
  set ranked [lsort -real -index 0 $ranked]
  set late_count [expr {$total * $::env(ITD_LEAF_LATE_PERCENT) / 100.0}]
  set seen 0
  for {set i [expr {[llength $ranked] - 1}]} {$i >= 0} {incr i -1} {
    incr seen [lindex $ranked $i 1]
    if {$seen > $late_count} {
      return [list [lindex $ranked $i 0] $ranked]
    }
  }
  return [list [lindex $ranked end 0] $ranked]
}

set band [expr {$::env(ITD_LEAF_BAND_PS) * 1e-12}]
set pad_master [[ord::get_db] findMaster $::env(ITD_LEAF_PAD_BUFFER)]

# Late units first: a unit more than ITD_LEAF_LATE_PS after the reference is hung on
# the nearer tree net, of up to three within ITD_LEAF_REACH_UM timed in place, that
# brings it nearest the band's middle without passing below the band. A gate of the
# sample loader stood 52 um from its tree buffer and drove its port registers 35 ps
# after the mean, and input hold repair put 629 buffers in front of them (trial 15 of
# 2026-12-25-tree).
set clk_tree [tree_nets [$block findNet clk]]
lassign [leaf_reference [leaf_units]] reference ranked
set middle [expr {$reference - $band / 2}]
set rehung {}
foreach entry [lreverse $ranked] {
  lassign $entry mean count inst
  if {$mean <= $reference + $::env(ITD_LEAF_LATE_PS) * 1e-12} {
    break
  }
  set input [unit_input $inst]
  if {$input eq "NULL"} {
    continue
  }
  set own [$input getNet]
  lassign [$inst getLocation] x y
  set candidates {}
  foreach net $clk_tree {
    set driver [driver_iterm $net]
    if {$driver eq "" || $net eq $own || [regexp {^clkbuf_(macro|leaf_pad|stage)_} [[$driver getInst] getName]]} {
      continue
    }
    set distance [nearest_pin_distance $net $x $y]
    if {$distance <= $::env(ITD_LEAF_REACH_UM)} {
      lappend candidates [list $distance $net]
    }
  }
  set best $own
  set best_mean $mean
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 2] {
    $input connect [lindex $candidate 1]
    estimate_parasitics -placement
    set trial [unit_mean $inst]
    if {$trial ne "" && $trial >= $reference - $band && abs($trial - $middle) < abs($best_mean - $middle)} {
      set best [lindex $candidate 1]
      set best_mean $trial
    }
  }
  $input connect $best
  estimate_parasitics -placement
  if {$best ne $own} {
    lappend rehung [format "%s %+.0f to %+.0f ps" [$inst getName] [expr {($mean - $reference) * 1e12}] [expr {($best_mean - $reference) * 1e12}]]
  }
}
utl::info FLW 954 "cts: [llength $rehung] late leaf units hung nearer[expr {[llength $rehung] ? ": [join $rehung {, }]" : ""}]"

set leaf_pads 0
set leaf_report {}
set pad_delay 0.0
set not_paddable {}
for {set round 0} {$round < 4} {incr round} {
  lassign [leaf_reference [leaf_units]] reference ranked
  set early {}
  set unpaddable 0
  foreach entry $ranked {
    lassign $entry mean count inst
    if {$mean >= $reference - $band || ($round > 0 && $reference - $band / 2 - $mean <= $pad_delay / 2)} {
      continue
    }
    if {[unit_paddable $inst]} {
      lappend early [list $inst $mean]
    } else {
      incr unpaddable
      dict set not_paddable [$inst getName] 1
    }
  }
  lappend leaf_report [format "round %d: reference %.0f ps, earliest unit %.0f ps before it, %d units padded, %d early units not paddable%s" \
    $round [expr {$reference * 1e12}] [expr {($reference - [lindex $ranked 0 0]) * 1e12}] [llength $early] $unpaddable \
    [expr {$round == 1 ? [format ", %.1f ps a pad" [expr {$pad_delay * 1e12}]] : ""}]]
  if {![llength $early]} {
    break
  }
  foreach entry $early {
    lassign $entry inst mean
    set input [unit_input $inst]
    # one pad in the first round, which measures a pad's delay, and after it as many
    # as bring the unit nearest the band's middle
    set count 1
    if {$round > 0} {
      set count [expr {max(1, int(($reference - $band / 2 - $mean) / $pad_delay + 0.5))}]
    }
    for {set i 0} {$i < $count} {incr i} {
      set pad [odb::dbInst_create $block $pad_master clkbuf_leaf_pad_$leaf_pads]
      set pad_net [odb::dbNet_create $block clknet_leaf_pad_$leaf_pads]
      $pad_net setSigType CLOCK
      $pad setLocation {*}[$inst getLocation]
      $pad setPlacementStatus PLACED
      $pad setSourceType TIMING
      [$pad findITerm A] connect [$input getNet]
      [$pad getFirstOutput] connect $pad_net
      $input connect $pad_net
      incr leaf_pads
    }
  }
  estimate_parasitics -placement
  # the delay that one pad added, the median over the units padded in the first round
  if {$round == 0} {
    set after [leaf_units]
    set added {}
    foreach entry $early {
      lassign $entry inst mean
      set times [dict get $after $inst]
      lappend added [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    }
    set added [lsort -real $added]
    set pad_delay [expr {max(5e-12, [lindex $added [expr {[llength $added] / 2}]])}]
  }
}
utl::info FLW 953 "cts: leaf units balanced within $::env(ITD_LEAF_BAND_PS) ps of the late reference at the slow corner by $leaf_pads $::env(ITD_LEAF_PAD_BUFFER) pads; [join $leaf_report {; }][expr {[dict size $not_paddable] ? "; not paddable: [join [dict keys $not_paddable] {, }]" : ""}]"

# port budgets count from the balanced tree
source $::env(ITD_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement

repair_timing_helper
source [file join [file dirname [info script]] fence_util.tcl]
join_stage_buffers
detailed_placement
check_placement -verbose
global_connect
