# pins by interface, positions in um from the core's west and south edges
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc span {edge from to} {
  return "$edge:[format %.3f $from]-[format %.3f $to]"
}

# pass-through bus, in bit order at the same heights on both edges, in a 19 um band at
# mid-height where it crosses the block on M6
set band_low [expr {$core_y + $core_height / 2 - 9.5}]
set band_high [expr {$core_y + $core_height / 2 + 9.5}]
set wdb_in {wdb_in_valid}
set wdb_out {wdb_out_valid}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend wdb_in "wdb_in_data\[$bit\]"
  lappend wdb_out "wdb_out_data\[$bit\]"
}
set_io_pin_constraint -pin_names $wdb_in -region [span left $band_low $band_high]
set_io_pin_constraint -pin_names $wdb_in -group -order
set_io_pin_constraint -pin_names $wdb_out -region [span right $band_low $band_high]
set_io_pin_constraint -pin_names $wdb_out -group -order

# clocks, resets and apb below the band, test and scan above it
set west_low [port_names {clk rst_n pclk presetn apb_*}]
set west_high [port_names {test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $west_low -region [span left $core_y [expr {$band_low - 1}]]
set_io_pin_constraint -pin_names $west_high -region [span left [expr {$band_high + 1}] [expr {$core_y + $core_height}]]

# raw samples over the sample channel
set_io_pin_constraint -pin_names [port_names {smp_*}] -region [span top [expr {$core_x + 45}] [expr {$core_x + 75}]]

# priors under the prior channel, extrinsics under the detector
set_io_pin_constraint -pin_names [port_names {pri_*}] -region [span bottom [expr {$core_x + 137}] [expr {$core_x + 157}]]
set_io_pin_constraint -pin_names [port_names {ext_*}] -region [span bottom [expr {$core_x + 175}] [expr {$core_x + $core_width - 7}]]
