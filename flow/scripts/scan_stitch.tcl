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

# split a list sorted by one key into count runs of near-equal length
proc scan_split {items count} {
  set runs {}
  set total [llength $items]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend runs [lrange $items $first $last]
  }
  return $runs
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

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {block flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

# the scan outputs are tied low in the RTL; take them off their tie cells
proc scan_free_output {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]]} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $net
  }
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tclock\tinverted"
set index 0
foreach chain $chains {
  lassign $chain clock items
  set order {}
  foreach item $items {
    lappend order [lindex $item 0]
  }

  # no chain ends on a synchronizer's first stage
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [dict exists $receivers [lindex $order $last]]} {
    incr last -1
  }
  if {$last < 0} {
    utl::error FLW 922 "scan: chain $index has no flop to end on"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set previous [scan_port_net $block "scan_in\[$index\]"]
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [scan_output_net $block $flop]
    # each flop shifts in the complement of the one before it
    puts $chain_file "$index\t$position\t[$flop getName]\t$clock\t[expr {$position % 2}]"
    incr position
  }
  scan_free_output $block "scan_out\[$index\]"
  [$block findBTerm "scan_out\[$index\]"] connect $previous

  utl::info FLW 923 "scan: chain $index on $clock, [llength $order] flops, ends on [[lindex $order end] getName]"
  incr index
}
close $chain_file
utl::info FLW 924 "scan: [dict size $flops] flops in $index chains, [dict size $receivers] crossing receivers kept off the chain ends"
