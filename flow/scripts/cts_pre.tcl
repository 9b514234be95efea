# The tree builder would put the SRAMs on a macro tree of their own, clocked well
# before the registers. Their clock pins are taken off the clock net here and hung on
# the register tree after it is built (cts_post.tcl).
source [file join [file dirname [info script]] scan_util.tcl]

set ::itd_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [scan_clock_root $iterm] in {clk pclk}} {
      lappend ::itd_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 930 "cts: [llength $::itd_macro_clock_pins] macro clock pins held off the tree"

# clock gate clones
# A clock gate drives one tree of its own, so a gate whose registers spread over the
# detector or the front end got five levels of buffers under it, after four above it,
# and the tree builder padded every smaller tree to match (release 1.0: 7 to 11
# levels, 100 ps of spread at the slow corner). Each large gate is cloned here, one
# clone for each compact group of its registers, so that the top tree reaches every
# group at the same depth. Groups are cut across the longer side into parts of
# about equal size until each holds at most ITD_GATE_GROUP_SINKS registers within
# ITD_GATE_GROUP_SPAN_UM of half-perimeter. A group under twice
# ITD_GATE_GROUP_MIN_SINKS may span twice as far before it is cut. Cut by count
# alone, a group of the front-end pipeline spread over 40 um and its gate took 113 ps
# at the slow corner on global-route wires, against about 50 ps for a compact one
# (trial 6 of 2026-12-25-tree). Small groups left whole at any span put 8 to 12
# registers over 50 to 101 um on one gate, and their clock pins read up to 64.4 ps of
# slew at TT against the limit of 60 (run U of 2026-12-25-tree). The gates of the pass-through stages stay whole, because
# cts_post.tcl hangs them by name.
proc gate_groups {sinks max_sinks max_span min_sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $sinks]
  set parts [expr {($count + $max_sinks - 1) / $max_sinks}]
  if {$parts < 2 && ($width + $height <= $max_span || ($count < 2 * $min_sinks && $width + $height <= 2 * $max_span))} {
    return [list $sinks]
  }
  set parts [expr {max(2, $parts)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set cut [expr {round($count * double($parts / 2) / $parts)}]
  return [concat [gate_groups [lrange $sorted 0 [expr {$cut - 1}]] $max_sinks $max_span $min_sinks] \
                 [gate_groups [lrange $sorted $cut end] $max_sinks $max_span $min_sinks]]
}

set block [ord::get_db_block]
set max_sinks $::env(ITD_GATE_GROUP_SINKS)
set max_span [ord::microns_to_dbu $::env(ITD_GATE_GROUP_SPAN_UM)]
set min_sinks $::env(ITD_GATE_GROUP_MIN_SINKS)
set gates_cloned 0
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string match u_wdb_pipe/* [$gate getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend sinks [list $iterm [$box xCenter] [$box yCenter]]
    }
  }
  set groups [gate_groups $sinks $max_sinks $max_span $min_sinks]
  if {[llength $groups] < 2} {
    continue
  }
  incr gates_cloned
  set base [string map {/ _ \\ {} [ {} ] {} . _} [$gate getName]]
  set index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach sink $group {
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] ${base}_clone_$index]
      set clone_net [odb::dbNet_create $block ${base}_clone_${index}_gclk]
      $clone_net setSigType [$gated_net getSigType]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $group {
        [lindex $sink 0] connect $clone_net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      $clone setSourceType TIMING
      incr clones
    }
    $gate setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 944 "cts: $gates_cloned clock gates cloned into $clones more, groups of at most $max_sinks registers"

# Every gate with no more registers than a group drives them itself, as the leaf of
# the tree, so the tree builder leaves its net alone and the gate is sized up for the
# load.
set leaf_master [[ord::get_db] findMaster $::env(ITD_LEAF_GATE)]
set leaf_nets {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string match u_wdb_pipe/* [$gate getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads 0
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads <= $max_sinks} {
    $gate swapMaster $leaf_master
    # the tree builder reads the list with its escapes removed
    if {[regexp {[][\\]} [$gated_net getName]]} {
      $gated_net rename [string map {/ _ \\ {} [ {} ] {} . _} [$gate getName]]_gclk
    }
    lappend leaf_nets [$gated_net getName]
  }
}
set_cts_config -skip_nets $leaf_nets
utl::info FLW 945 "cts: [llength $leaf_nets] clock gates drive their registers as leaves ($::env(ITD_LEAF_GATE))"

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 and
# above, so it is built and timed with the M5 figures.
set_wire_rc -clock -layer M5
