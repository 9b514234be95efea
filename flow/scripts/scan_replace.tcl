# every flop becomes its scan twin, with the scan enable on scan_en
# ASAP7's scan flops have only QN, like the DFFHQN and DFFLQN cells that synthesis
# maps to, so D, CLK and QN keep their nets. SI is stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

set twins {DFFHQN SDFH DFFLQN SDFL}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[HL]QN)x([0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> kind size vt]} {
    set sequential [expr {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}]
    if {$sequential && ![string match SDF* $master] && ![string match ICG* $master]} {
      utl::error FLW 910 "[$inst getName] ($master) has no scan twin"
    }
    continue
  }
  set twin [$db findMaster "[dict get $twins $kind]x${size}_ASAP7_75t_$vt"]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "no scan twin for $master"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}
utl::info FLW 912 "scan: $swapped flops replaced by scan flops"
