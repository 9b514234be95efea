# pins, supply pins, grid layers and scan chains of a routed database, for the integration notes
# usage: openroad -exit -no_splash scripts/integration_figures.tcl, with ITD_DB and ITD_CHAINS
foreach name {ITD_DB ITD_CHAINS} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "integration: $name does not name a file"
    exit 1
  }
}
read_db $::env(ITD_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "integration: no block in $::env(ITD_DB)"
  exit 1
}

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
puts "outline: die [um [$die dx]] x [um [$die dy]] um, core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"

# signal pins by edge and layer
set groups {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    lappend unplaced $name
    continue
  }
  set box [lindex $boxes 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set low [$box yMin]
    set high [$box yMax]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set low [$box yMin]
    set high [$box yMax]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set low [$box xMin]
    set high [$box xMax]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set low [$box xMin]
    set high [$box xMax]
  } else {
    set edge inside
    set low [$box xMin]
    set high [$box xMax]
  }
  set key [list $edge [[$box getTechLayer] getName]]
  set size "[um [$box getDX]] x [um [$box getDY]]"
  dict lappend groups $key [list $name $low $high $size]
}
if {[llength $unplaced]} {
  puts "integration: [llength $unplaced] pins have no shape: [lrange $unplaced 0 9]"
  exit 1
}

puts "pins: edge, layer, count, span along the edge (um), pin size (um), ports"
foreach key [lsort [dict keys $groups]] {
  set pins [dict get $groups $key]
  set low [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
  set high [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]
  set sizes [lsort -unique [lmap pin $pins {lindex $pin 3}]]
  # buses as NAME[first:last] with their bit count
  set buses {}
  foreach pin $pins {
    set name [lindex $pin 0]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
    } else {
      dict set buses $name {}
    }
  }
  set ports {}
  foreach bus [lsort [dict keys $buses]] {
    set bits [dict get $buses $bus]
    if {[llength $bits]} {
      lappend ports "$bus\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] ([llength $bits])"
    } else {
      lappend ports $bus
    }
  }
  set centres [lsort -integer [lmap pin $pins {expr {([lindex $pin 1] + [lindex $pin 2]) / 2}}]]
  set pitch {}
  for {set index 1} {$index < [llength $centres]} {incr index} {
    lappend pitch [expr {[lindex $centres $index] - [lindex $centres [expr {$index - 1}]]}]
  }
  set pitch [expr {[llength $pitch] ? [um [tcl::mathfunc::min {*}$pitch]] : "-"}]
  puts "pins: [lindex $key 0]\t[lindex $key 1]\t[llength $pins]\t[um $low] to [um $high]\t[join $sizes {, }]\tpitch $pitch\t[join $ports {, }]"

  # span of each interface on the edge; clocks and resets stand alone
  set families {}
  foreach pin $pins {
    set family [lindex $pin 0]
    regexp {^(apb|smp|pri|ext|wdb|scan)_} $family -> family
    if {$family eq "test_mode"} {
      set family scan
    }
    dict lappend families $family $pin
  }
  foreach family [lsort [dict keys $families]] {
    set members [dict get $families $family]
    set low [tcl::mathfunc::min {*}[lmap pin $members {lindex $pin 1}]]
    set high [tcl::mathfunc::max {*}[lmap pin $members {lindex $pin 2}]]
    puts "pins:   $family\t[llength $members]\t[um $low] to [um $high]"
  }
}

# pin centres against the tracks of their layer, across the edge
set tech [ord::get_db_tech]
foreach {layer axis} {M4 Y M5 X} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  lassign [$grid getGridPattern$axis 0] origin count step
  set off 0
  set total 0
  foreach key [dict keys $groups] {
    if {[lindex $key 1] ne $layer} continue
    foreach pin [dict get $groups $key] {
      set centre [expr {([lindex $pin 1] + [lindex $pin 2]) / 2}]
      if {($centre - $origin) % $step} {
        incr off
      }
      incr total
    }
  }
  puts "tracks: $layer [string tolower $axis] [um $origin] + n x [um $step] um, $off of $total pins off the tracks"
}

# pass-through band on each edge
foreach edge {west east} {
  set low {}
  set high {}
  foreach key [dict keys $groups] {
    if {[lindex $key 0] ne $edge} continue
    foreach pin [dict get $groups $key] {
      if {![string match wdb_* [lindex $pin 0]]} continue
      lappend low [lindex $pin 1]
      lappend high [lindex $pin 2]
    }
  }
  if {![llength $low]} {
    puts "integration: no pass-through pin on the $edge edge"
    exit 1
  }
  set bottom [tcl::mathfunc::min {*}$low]
  set top [tcl::mathfunc::max {*}$high]
  puts "band: $edge [llength $low] pins, y [um $bottom] to [um $top] ([um [expr {$top - $bottom}]] um)"
}
foreach name {wdb_in_valid wdb_in_data[0] wdb_in_data[255] wdb_out_valid wdb_out_data[0] wdb_out_data[255]} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  puts "band: $name at y [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
}

# supply pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $shapes]} {
    puts "integration: supply pin [$bterm getName] has no shape"
    exit 1
  }
  set shapes [lsort -integer -index 1 $shapes]
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  set widths [lsort -unique [lmap shape $shapes {um [expr {[lindex $shape 3] - [lindex $shape 1]}]}]]
  set spans [lsort -unique [lmap shape $shapes {format "y %s to %s" [um [lindex $shape 2]] [um [lindex $shape 4]]}]]
  set starts [lmap shape $shapes {um [lindex $shape 1]}]
  set pitches {}
  for {set index 1} {$index < [llength $shapes]} {incr index} {
    lappend pitches [um [expr {[lindex $shapes $index 1] - [lindex $shapes [expr {$index - 1}] 1]}]]
  }
  puts "supply: [$bterm getName] ([$bterm getSigType]) [llength $shapes] shapes on [join $layers {, }], width [join $widths {, }] um, [join $spans {, }], pitch [join [lsort -unique $pitches] {, }] um, x from [lindex $starts 0] to [lindex $starts end] um"
}

# grid layers, from the special wires of the supply nets
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set layers {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      set width [expr {min([$sbox getDX], [$sbox getDY])}]
      dict lappend layers $layer [um $width]
    }
  }
  set summary {}
  foreach layer [lsort -dictionary [dict keys $layers]] {
    set widths [lsort -unique -real [dict get $layers $layer]]
    lappend summary "$layer [llength [dict get $layers $layer]] shapes (width [join $widths {, }])"
  }
  puts "grid: [$net getName] [join $summary {; }]"
}

# scan chains, in the order the flow wrote them
set file [open $::env(ITD_CHAINS)]
set header [gets $file]
if {$header ne "chain\tposition\tinstance\tclock\tinverted"} {
  puts "integration: $::env(ITD_CHAINS) has an unknown header"
  exit 1
}
set chains {}
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain position instance clock inverted
  dict lappend chains $chain [list $position $instance $clock $inverted]
}
close $file
if {![dict size $chains]} {
  puts "integration: no scan chain in $::env(ITD_CHAINS)"
  exit 1
}
set total 0
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [lsort -integer -index 0 [dict get $chains $chain]]
  set length [llength $flops]
  if {[lindex $flops end 0] != $length - 1} {
    puts "integration: chain $chain has gaps in its positions"
    exit 1
  }
  set clocks [lsort -unique [lmap flop $flops {lindex $flop 2}]]
  # scan_out is the QN of the last flop
  set polarity [expr {[lindex $flops end 3] ? "true" : "inverted"}]
  puts "scan: chain $chain\t[join $clocks {, }]\t$length flops\tscan_out $polarity\tfirst [lindex $flops 0 1]\tlast [lindex $flops end 1]"
  incr total $length
}
puts "scan: $total flops in [dict size $chains] chains"
