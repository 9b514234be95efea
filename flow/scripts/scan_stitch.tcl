# eight scan chains, stitched by location after global placement
# Chain 0 holds the pclk flops and chains 1 to 7 the clk flops. Each chain takes a
# band of rows and runs through it in an even number of stripes, alternately east and
# west, so that it starts and ends at the west edge where the scan pins are.
source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]
set flops [scan_flops $block]
set receivers [scan_receivers $flops {rst_n presetn}]

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine order of {inst x y} items in a band
proc scan_serpentine {items stripe_height} {
  set items [lsort -integer -index 2 $items]
  set height [ord::dbu_to_microns [expr {[lindex $items end 2] - [lindex $items 0 2]}]]
  set stripes [expr {max(2, 2 * round($height / (2.0 * $stripe_height)))}]
  set order {}
  set east 1
  foreach stripe [scan_split $items $stripes] {
    if {$east} {
      set stripe [lsort -integer -index 1 $stripe]
    } else {
      set stripe [lsort -integer -decreasing -index 1 $stripe]
    }
    lappend order {*}$stripe
    set east [expr {!$east}]
  }
  return $order
}

set by_clock {}
dict for {flop clock} $flops {
  dict lappend by_clock $clock [list $flop {*}[scan_center $flop]]
}
foreach clock [dict keys $by_clock] {
  if {$clock ni {clk pclk}} {
    utl::error FLW 921 "scan: flops on an unexpected clock $clock"
  }
}

# bands: one for pclk, seven for clk, bottom to top
set chains {}
lappend chains [list pclk [scan_serpentine [dict get $by_clock pclk] 3.5]]
foreach band [scan_split [lsort -integer -index 2 [dict get $by_clock clk]] 7] {
  lappend chains [list clk [scan_serpentine $band 3.5]]
}

set stitched {}
set index 0
foreach chain $chains {
  lassign $chain clock items
  set order {}
  foreach item $items {
    lappend order [lindex $item 0]
  }
  set order [scan_connect_chain $block $index $order $receivers]
  lappend stitched [list $clock $order]
  utl::info FLW 923 "scan: chain $index on $clock, [llength $order] flops, ends on [[lindex $order end] getName]"
  incr index
}
scan_write_chains $::env(RESULTS_DIR)/scan_chains.tsv $stitched
utl::info FLW 924 "scan: [dict size $flops] flops in $index chains, [dict size $receivers] crossing receivers kept off the chain ends"
