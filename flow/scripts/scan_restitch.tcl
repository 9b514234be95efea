# scan chains again after the tree, before hold repair
# The chains from global placement follow location only, so neighbours on different
# leaves of the tree, or behind different clock gates, were joined by scan paths that
# skew made short: 2,010 of the 4,173 hold buffers of release 1.0 sat at scan inputs.
# Here each chain runs leaf by leaf. The same eight chains are kept, chain 0 on pclk
# and 1 to 7 on clk, with the same ports and equal lengths. The leaves of each band of
# rows are taken eastward in its lower half and westward in its upper half, so that
# a chain starts and ends near the scan pins on the west edge, and the flops of a
# leaf in the direction of travel.
source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]
set flops [scan_flops $block]
set receivers [scan_receivers $flops {rst_n presetn}]

# OpenSTA passes no clock edge through a gate whose test enable is held, so in
# shift mode it times no path from a gated flop to scan_out. Each chain therefore
# ends on a flop behind no clock gate as well as on no synchronizer's first stage.
proc scan_behind_gate {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set chain_ends_avoided $receivers
dict for {flop clock} $flops {
  if {[scan_behind_gate $flop]} {
    dict set chain_ends_avoided $flop 1
  }
}

# leaves: {net x y {{flop x} ...}}
proc scan_leaves {flops clock} {
  set members {}
  dict for {flop flop_clock} $flops {
    if {$flop_clock ne $clock} {
      continue
    }
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend members [[$flop findITerm CLK] getNet] [list $flop $x $y]
  }
  set leaves {}
  dict for {net items} $members {
    set x 0
    set y 0
    foreach item $items {
      set x [expr {$x + [lindex $item 1]}]
      set y [expr {$y + [lindex $item 2]}]
    }
    lappend leaves [list $net [expr {$x / [llength $items]}] [expr {$y / [llength $items]}] $items]
  }
  return $leaves
}

# flops of a band of leaves: lower half eastward, upper half westward
proc scan_band_order {leaves} {
  set leaves [lsort -integer -index 2 $leaves]
  set half [expr {[llength $leaves] / 2}]
  set order {}
  foreach stripe [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]] direction {-increasing -decreasing} {
    foreach leaf [lsort -integer $direction -index 1 $stripe] {
      foreach item [lsort -integer $direction -index 1 [lindex $leaf 3]] {
        lappend order [lindex $item 0]
      }
    }
  }
  return $order
}

# leaves by height into bands of about equal flop count, then cut to equal lengths
proc scan_leaf_chains {leaves count} {
  set total 0
  foreach leaf $leaves {
    incr total [llength [lindex $leaf 3]]
  }
  set bands {}
  set band {}
  set counted 0
  foreach leaf [lsort -integer -index 2 $leaves] {
    set size [llength [lindex $leaf 3]]
    if {[llength $band] && ($counted + $size / 2) * $count >= $total * ([llength $bands] + 1)} {
      lappend bands $band
      set band {}
    }
    lappend band $leaf
    incr counted $size
  }
  lappend bands $band
  set sequence {}
  foreach band $bands {
    lappend sequence {*}[scan_band_order $band]
  }
  return [scan_split $sequence $count]
}

set chains [list [list pclk [lindex [scan_leaf_chains [scan_leaves $flops pclk] 1] 0]]]
foreach order [scan_leaf_chains [scan_leaves $flops clk] 7] {
  lappend chains [list clk $order]
}
if {[llength $chains] != 8} {
  utl::error FLW 925 "scan: [llength $chains] chains after the tree, not 8"
}

set stitched {}
set index 0
foreach chain $chains {
  lassign $chain clock order
  set order [scan_connect_chain $block $index $order $chain_ends_avoided]
  lappend stitched [list $clock $order]
  utl::info FLW 926 "scan: chain $index on $clock restitched by leaf, [llength $order] flops, ends on [[lindex $order end] getName]"
  incr index
}

# outputs that fed only the old chain order
set freed 0
dict for {flop clock} $flops {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    $pin disconnect
    odb::dbNet_destroy $net
    incr freed
  }
}
scan_write_chains $::env(RESULTS_DIR)/scan_chains.tsv $stitched
utl::info FLW 927 "scan: [dict size $flops] flops in $index chains after the tree, $freed unused scan outputs removed"
