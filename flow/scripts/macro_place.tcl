# macros from the floorplan table, x from the west edge of the core
# Sample macros sit flush north and prior macros flush south, each pair with its pins
# facing the channel between them. The metric register file sits in the detector.
set macro_table {
  fakeram7_256x256   *smp_mem_a*  12.0 north MY
  fakeram7_256x256   *smp_mem_b*  75.0 north R0
  fakeram_256x128    *pri_mem_0* 120.0 south MY
  fakeram_256x128    *pri_mem_1* 157.0 south R0
  fakeregfile_128x64 *sm_mem*    196.0 middle R0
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
    north  { set y [expr {$core_top - $height}] }
    south  { set y $core_y }
    middle { set y [expr {($core_y + $core_top - $height) / 2}] }
  }
  set location [list [on_grid [expr {$core_x + $x}] $grid] [on_grid $y $grid]]
  place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] ($master) at $location $orient"
}
