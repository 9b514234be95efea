# macros from the floorplan table, x from the west edge of the core
# Sample macros sit flush north and prior macros flush south, each pair with its pins
# facing the channel between them. The metric register file sits flush north in the
# detector, above the band of the pass-through bus, so that the bus does not have to
# cross it on M6, the only layer that crosses it east-west. The detailed router works
# in windows on a 3.99 um grid from the die origin, and u_smp_mem_b failed at x 75.0
# with its pin edge just inside a window, so it stands at 74.5.
set macro_table {
  fakeram7_256x256   *smp_mem_a*  12.0 north MY
  fakeram7_256x256   *smp_mem_b*  74.5 north R0
  fakeram_256x128    *pri_mem_0* 120.0 south MY
  fakeram_256x128    *pri_mem_1* 157.0 south R0
  fakeregfile_128x64 *sm_mem*    194.0 north R0
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set grid [[ord::get_db_tech] getManufacturingGrid]

proc on_grid {value grid} {
  set dbu [ord::microns_to_dbu $value]
  return [ord::dbu_to_microns [expr {$dbu - $dbu % $grid}]]
}

# M4 pin centres on the M4 tracks
# The macros bring their signal pins out on M4, 0.024 um squares at a 0.144 um pitch,
# three M4 tracks. Flush with the core's north edge at 117.99 um, the register file's
# pin centres stood 6 nm off the tracks (DRT-0419 on each pin), the pin-access step
# found no planar access to any macro pin, and the detailed router stopped on some of
# the pins in iteration 0 (DRT-0255). With the north macros aligned, the prior macros
# at the south edge, whose centres fell half a pitch off, were left with shorts
# between their M4 obstruction and the wires into their pins (run I). Each macro is
# therefore moved away from its edge to the nearest position at which its pin centres
# lie on M4 tracks, less than one track pitch (6 nm north and 24 nm south for the
# outline of the RTL freeze).
proc m4_track_align {inst y direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set pattern [$grid getGridPatternY 0]
  set origin [lindex $pattern 0]
  set step [lindex $pattern 2]
  set pin_y {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
          break
        }
      }
      if {$pin_y ne {}} { break }
    }
    if {$pin_y ne {}} { break }
  }
  if {$pin_y eq {}} {
    utl::error FLW 902 "[$inst getName]: no M4 signal pin to align"
  }
  set y_dbu [ord::microns_to_dbu $y]
  set offset [expr {($y_dbu + $pin_y - $origin) % $step}]
  if {$offset == 0} {
    return $y
  }
  if {$direction eq "down"} {
    return [ord::dbu_to_microns [expr {$y_dbu - $offset}]]
  }
  return [ord::dbu_to_microns [expr {$y_dbu + $step - $offset}]]
}

foreach {master pattern x edge orient} $macro_table {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "macro table: $master $pattern matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  switch $edge {
    north  { set y [m4_track_align $inst [expr {$core_top - $height}] down] }
    south  { set y [m4_track_align $inst $core_y up] }
    middle { set y [expr {($core_y + $core_top - $height) / 2}] }
  }
  set location [list [on_grid [expr {$core_x + $x}] $grid] [on_grid $y $grid]]
  place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] ($master) at $location $orient"
}

# register file keep-out
# The register file brings about 200 pins out of one 33.6 um edge into the densest
# region of the block, and the router could not reach some of them through the 2 um
# halo alone (DRT-0255). A 3 um placement blockage beyond the halo on its pin side
# leaves room for the escapes. It stops 0.2 um short of the halo, clear of the end caps.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *sm_mem* [$inst getName]]} {
    set box [$inst getBBox]
  }
}
set halo_dbu [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set keepout_right [expr {[$box xMin] - $halo_dbu - [ord::microns_to_dbu 0.2]}]
odb::dbBlockage_create $block [expr {$keepout_right - [ord::microns_to_dbu 3.0]}] [expr {[$box yMin] - $halo_dbu}] \
  $keepout_right [expr {[$box yMax] + $halo_dbu}]

# pass-through stages
# The two stages of the pass-through bus have no other logic, so the placer may put
# them anywhere along the bus. Fences hold the first stage in the west column and the
# second in the east column, both in the band at mid-height, so that the long wire is
# the stage-to-stage path and each gated clock stays local. Each fence also takes the
# port and hold buffers of its stage (fence_util.tcl), about 0.3 um2 a bit, so it is
# 36 um tall.
# Fence edges are held to rows and sites, or the legalizer can leave a cell astride one.
set row_height 0.27
set site_width 0.054
proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}
set band_low [snap [expr {($core_y + $core_top) / 2 - 18.0}] $core_y $row_height]
set band_high [snap [expr {($core_y + $core_top) / 2 + 18.0}] $core_y $row_height]
set core_right [ord::dbu_to_microns [$core xMax]]
set fence_width 12.0
set fence_table [list \
  west u_wdb_pipe/west_* u_wdb_pipe/u_west_gate/* [snap [expr {$core_x + 1.0}] $core_x $site_width] [snap [expr {$core_x + $fence_width - 2.0}] $core_x $site_width] \
  east u_wdb_pipe/east_* u_wdb_pipe/u_east_gate/* [snap [expr {$core_right - $fence_width}] $core_x $site_width] \
  [snap [expr {$core_right - 1.0}] $core_x $site_width]]
foreach {side stage_pattern gate_pattern x_low x_high} $fence_table {
  set region [odb::dbRegion_create $block wdb_$side]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $band_low] \
    [ord::microns_to_dbu $x_high] [ord::microns_to_dbu $band_high]
  set group [odb::dbGroup_create $region wdb_$side]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $stage_pattern [$inst getName]] || [string match $gate_pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "fence wdb_%s: %d cells in x %.1f to %.1f, y %.1f to %.1f" $side $members $x_low $x_high $band_low $band_high]
}

# timing loop
# The phase loop runs from the sample fetch in the sample channel through the interpolators
# and the equalizer in the front-end strip, and back through the search and the loop filter.
# Left free, the placer spread the search over 45 um east of the strip and the loop filter
# 50 um up the channel, so that the readout path crossed both and its launch clock came from
# a leaf 100 ps later than its capture clock. The region holds the whole loop in the strip
# under the channel mouth, from the west sample macro's halo to the east macro's east edge.
# Other cells may share it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    switch -glob [$inst getName] {
      *smp_mem_a* { set west_macro [$inst getBBox] }
      *smp_mem_b* { set east_macro [$inst getBBox] }
    }
  }
}
set loop_x_low [snap [expr {[ord::dbu_to_microns [$west_macro xMax]] + $::env(ITD_MACRO_HALO_UM)}] $core_x $site_width]
set loop_x_high [snap [ord::dbu_to_microns [$east_macro xMax]] $core_x $site_width]
set loop_y_high [snap [expr {[ord::dbu_to_microns [$east_macro yMin]] - $::env(ITD_MACRO_HALO_UM)}] $core_y $row_height]
set region [odb::dbRegion_create $block timing_loop]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $loop_x_low] [ord::microns_to_dbu $core_y] \
  [ord::microns_to_dbu $loop_x_high] [ord::microns_to_dbu $loop_y_high]
set group [odb::dbGroup_create $region timing_loop]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_frontend/u_loop/* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts [format "region timing_loop: %d cells in x %.1f to %.1f, y %.1f to %.1f" $members $loop_x_low $loop_x_high $core_y $loop_y_high]
