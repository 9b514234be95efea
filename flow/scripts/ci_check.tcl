# CI gate on a placed database: constraints, macros and supplies
# Usage: openroad -exit ci_check.tcl, with ITD_DB and the flow's environment.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ITD_DB)
set block [ord::get_db_block]
set failures {}

# constraints that match nothing
# Each pattern given to a get_* command must match something on its own.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::itd_checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::itd_checked_COMMAND {*}$args]
    set patterns [lindex $args end]
    set options [lrange $args 0 end-1]
    if {"-quiet" in $args} {
      return $found
    }
    if {[string match -* $patterns] || "-of_objects" in $options || "-filter" in $options} {
      if {![llength $found]} {
        lappend ::unmatched "COMMAND $args"
      }
      return $found
    }
    foreach pattern $patterns {
      if {![llength [::itd_checked_COMMAND -quiet {*}$options $pattern]]} {
        lappend ::unmatched "COMMAND $pattern"
      }
    }
    return $found
  }]
}
read_sdc $::env(ITD_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::itd_checked_$command ::$command
}
foreach query $::unmatched {
  lappend failures "constraint matches nothing: $query"
}

# unconstrained endpoints and the other setup checks
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {![check_setup -verbose]} {
  lappend failures "check_setup reports unconstrained or unclocked logic"
}

# macros: placed and fixed, inside the core, on the grid, R0 or MY, apart by their halo
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is turned [$inst getOrient]; its pins need R0 or MY"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] + $halo && [$near xMin] < [$box xMax] + $halo &&
        [$box yMin] < [$near yMax] + $halo && [$near yMin] < [$box yMax] + $halo} {
      lappend failures "macro $name lies within the halo of [$other getName]"
    }
  }
}
foreach row [$block getRows] {
  set rbox [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$rbox xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$rbox xMax] &&
        [$rbox yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$rbox yMax]} {
      lappend failures "row [$row getName] reaches into the halo of [$inst getName]"
    }
  }
}

# supplies: every supply pin on a net of its kind, and the grid in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
# Before legalization the cells do not sit on the rails yet, so only the grid and the
# macros are checked for connection.
source $::env(PRE_FINAL_REPORT_TCL)
set grid_args {}
if {[info exists ::env(ITD_LEGAL)] && !$::env(ITD_LEGAL)} {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
    lappend failures "grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 940 "ci check: [llength $failures] failures on $::env(ITD_DB)"
}
utl::info FLW 941 "ci check: constraints, macros and supplies pass on $::env(ITD_DB)"
