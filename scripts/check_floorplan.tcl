# Holds a placed database and the flow settings to the floorplan and scan targets.
# Usage: openroad -exit scripts/check_floorplan.tcl, with ITD_DB and the flow's
# environment (flow/flow.mk: make check-floorplan).
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] .. flow scripts scan_util.tcl]
read_db $::env(ITD_DB)
set block [ord::get_db_block]
set failures {}
proc fail {message} {
  upvar failures failures
  lappend failures $message
  puts "FAIL $message"
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]

# outline: a 2:1 die sized from the cell estimate at 54%
set die_ratio [expr {double([$die dx]) / [$die dy]}]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] $core_width $core_height]
if {abs($die_ratio - 2.0) > 0.01} {
  fail [format "die is %.3f:1, not 2:1" $die_ratio]
}
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set start_util [expr {($::env(ITD_CELL_AREA_UM2) + $macro_area) / $core_area}]
set placed_util [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization: start %.1f%% (%s um2 of cells), placed %.1f%% (%.0f um2 of cells, %.0f um2 of macros)" \
  [expr {100 * $start_util}] $::env(ITD_CELL_AREA_UM2) [expr {100 * $placed_util}] $cell_area $macro_area]
if {abs($start_util - $::env(ITD_START_UTIL)) > 0.01} {
  fail [format "start utilization %.1f%% is not %.0f%%" [expr {100 * $start_util}] [expr {100 * $::env(ITD_START_UTIL)}]]
}
if {$placed_util > 0.70} {
  fail [format "placed utilization %.1f%% is over 70%%" [expr {100 * $placed_util}]]
}

# macros: x from the core's west edge, flush with their edge, R0 or MY
# Flush means inside the core and less than one M4 track pitch from its edge, since
# the floorplan aligns each macro's M4 pin centres to the M4 tracks.
set flush_tolerance 0.048
set macro_targets {
  fakeram7_256x256   *smp_mem_a*  12.0 north MY
  fakeram7_256x256   *smp_mem_b*  75.0 north R0
  fakeram_256x128    *pri_mem_0* 120.0 south MY
  fakeram_256x128    *pri_mem_1* 157.0 south R0
  fakeregfile_128x64 *sm_mem*    175.0 detector R0
}
if {[llength $macros] != 5} {
  fail "[llength $macros] macros, not 5"
}
foreach {master pattern x edge orient} $macro_targets {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "$master $pattern matches [llength $found] macros"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set left [expr {[um [$box xMin]] - $core_x}]
  set top [um [$box yMax]]
  set bottom [um [$box yMin]]
  puts [format "macro %-20s %-18s x %7.2f y %7.2f %s" [$inst getName] $master $left [expr {$bottom - $core_y}] [$inst getOrient]]
  if {[$inst getOrient] ne $orient} {
    fail "macro [$inst getName] is [$inst getOrient], not $orient"
  }
  switch $edge {
    north {
      if {abs($left - $x) > 0.5} { fail "macro [$inst getName] at x $left, not $x" }
      if {$top > [um [$core yMax]] || [um [$core yMax]] - $top >= $flush_tolerance} { fail "macro [$inst getName] is not flush north" }
    }
    south {
      if {abs($left - $x) > 0.5} { fail "macro [$inst getName] at x $left, not $x" }
      if {$bottom < [um [$core yMin]] || $bottom - [um [$core yMin]] >= $flush_tolerance} { fail "macro [$inst getName] is not flush south" }
    }
    detector {
      if {$left < $x || $left + [um [$box getDX]] > $core_width - 7.0} { fail "macro [$inst getName] is outside the detector" }
    }
  }
}

# keep-outs: no row and no legalized cell within the 2 um halo of a macro
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
      fail "row [$row getName] reaches into the halo of [$inst getName]"
    }
  }
  # before legalization cells may still overlap anything
  if {[info exists ::env(ITD_LEGAL)] && !$::env(ITD_LEGAL)} {
    continue
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    set c [$other getBBox]
    if {[$c xMin] < $x1 && $x0 < [$c xMax] && [$c yMin] < $y1 && $y0 < [$c yMax]} {
      fail "cell [$other getName] sits in the halo of [$inst getName]"
    }
  }
}

# pins: edge and span of each interface
set band_low [expr {$core_y + $core_height / 2 - 9.5}]
set band_high [expr {$core_y + $core_height / 2 + 9.5}]
set pin_targets [list \
  {wdb_in_*}   west  band \
  {wdb_out_*}  east  band \
  {smp_*}      north [list 45 75] \
  {pri_*}      south [list 137 157] \
  {ext_*}      south [list 175 [expr {$core_width - 7}]] \
  {apb_*}      west  {} \
  {clk}        west  {} \
  {pclk}       west  {} \
  {rst_n}      west  {} \
  {presetn}    west  {} \
  {test_mode}  west  {} \
  {scan_*}     west  {} \
]
set layer_low [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set layer_high [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set level [[$box getTechLayer] getRoutingLevel]
  if {$level < $layer_low || $level > $layer_high} {
    fail "port $name is outside the signal layers"
  }
  set x [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  set y [expr {[um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  if {$x <= [um [$core xMin]]} {
    set side west
  } elseif {$x >= [um [$core xMax]]} {
    set side east
  } elseif {$y >= [um [$core yMax]]} {
    set side north
  } else {
    set side south
  }
  set matched 0
  foreach {pattern edge span} $pin_targets {
    if {![string match $pattern $name]} {
      continue
    }
    set matched 1
    if {$side ne $edge} {
      fail "port $name is on the $side edge, not $edge"
    } elseif {$span eq "band"} {
      if {$y < $band_low || $y > $band_high} { fail "port $name at y [format %.2f $y] is outside the mid-height band" }
    } elseif {[llength $span]} {
      set along [expr {$x - $core_x}]
      if {$along < [lindex $span 0] || $along > [lindex $span 1]} {
        fail "port $name at x [format %.2f $along] is outside [lindex $span 0] to [lindex $span 1]"
      }
    }
    break
  }
  if {!$matched} {
    fail "port $name has no pin target"
  }
}

# routing layers: signals on M2 to M7, supply pins on M9
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "routing layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no $name port"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach pinbox [$pin getBoxes] {
      if {[[$pinbox getTechLayer] getName] ne "M9"} {
        fail "$name has a pin on [[$pinbox getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  # A wire runs on a layer where two of its points on that layer are apart, or where
  # it has a patch. Every wire starts at its M1 pins with a point and a via up; that
  # point is the pin's access, not routing on M1.
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    set layer [$decoder getLayer]
    set outside [expr {$layer ne "NULL" && [$layer getRoutingLevel] > 0 &&
                       ([$layer getRoutingLevel] < $layer_low || [$layer getRoutingLevel] > $layer_high)}]
    set runs 0
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$previous ne {} && [lrange $point 0 1] ne [lrange $previous 0 1]} {
        set runs 1
      }
      set previous $point
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      set runs 1
    } elseif {$opcode != $::odb::dbWireDecoder_ITERM && $opcode != $::odb::dbWireDecoder_BTERM} {
      set previous {}
    }
    if {$outside && $runs} {
      fail "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}

# scan: eight chains from scan_in to scan_out, one clock each, chain 0 on pclk
set flops [scan_flops $block]
set receivers [scan_receivers $flops {rst_n presetn}]
set covered {}

# scan inputs that a net reaches through buffers and inverters, and the ports on it
proc scan_next {net} {
  set found {}
  set ports {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[scan_is_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        }
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      set inputs 0
      set output ""
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} { incr inputs }
        if {[$pin isOutputSignal]} { set output $pin }
      }
      if {$inputs == 1 && $output ne "" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return [list $found $ports]
}

for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  set last ""
  while {1} {
    lassign [scan_next $net] next ports
    if {"scan_out\[$chain\]" in $ports && ![llength $next]} {
      break
    }
    if {[llength $next] != 1} {
      fail "chain $chain forks or stops after [llength $next] scan inputs at position $length"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $covered $flop]} {
      fail "chain $chain runs through [$flop getName] a second time"
      break
    }
    dict set covered $flop $chain
    dict set clocks [dict get $flops $flop] 1
    set last $flop
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at [$flop getName]"
      break
    }
  }
  set domain [dict keys $clocks]
  puts [format "scan chain %d: %d flops on %s" $chain $length [join $domain ,]]
  if {[llength $domain] != 1} {
    fail "chain $chain mixes clocks $domain"
  } elseif {($chain == 0) != ($domain eq "pclk")} {
    fail "chain $chain is on $domain"
  }
  if {$last ne "" && [dict exists $receivers $last]} {
    fail "chain $chain ends on [$last getName], which takes a signal from another domain"
  }
}
if {[dict size $covered] != [dict size $flops]} {
  fail "[expr {[dict size $flops] - [dict size $covered]}] of [dict size $flops] flops are on no chain"
}

# placed density of each floorplan region, in core coordinates
set top [expr {$core_height}]
set regions [list \
  "west column"      [list [list 0 0 12 $top]] \
  "sample channel"   [list [list 45 [expr {$top - 84}] 75 $top]] \
  "front-end strip"  [list [list 12 0 118 32]] \
  "prior channel"    [list [list 137 0 157 84]] \
  "detector"         [list [list 175 0 [expr {$core_width - 7}] $top] [list 118 86 175 $top]] \
  "east column"      [list [list [expr {$core_width - 7}] 0 $core_width $top]] \
]
proc overlap {a0 a1 b0 b1} {
  return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}
foreach {name boxes} $regions {
  set free 0.0
  set used 0.0
  foreach region $boxes {
    lassign $region x0 y0 x1 y1
    set x0 [expr {$x0 + $core_x}]
    set x1 [expr {$x1 + $core_x}]
    set y0 [expr {$y0 + $core_y}]
    set y1 [expr {$y1 + $core_y}]
    foreach row [$block getRows] {
      set r [$row getBBox]
      set free [expr {$free + [overlap $x0 $x1 [um [$r xMin]] [um [$r xMax]]] * [overlap $y0 $y1 [um [$r yMin]] [um [$r yMax]]]}]
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set c [$inst getBBox]
      set used [expr {$used + [overlap $x0 $x1 [um [$c xMin]] [um [$c xMax]]] * [overlap $y0 $y1 [um [$c yMin]] [um [$c yMax]]]}]
    }
  }
  puts [format "region %-16s %8.0f um2 of rows, %5.1f%% placed" $name $free [expr {$free > 0 ? 100 * $used / $free : 0}]]
}

if {[llength $failures]} {
  utl::error FLW 950 "floorplan check: [llength $failures] failures on $::env(ITD_DB)"
}
utl::info FLW 951 "floorplan check: targets met on $::env(ITD_DB)"
