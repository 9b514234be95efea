# hand-off SDC of one mode (ITD_VIEW_MODE) at one corner (ITD_VIEW_CORNER): the flow's
# SDC of that mode (ITD_VIEW_SDC) is read as sign-off reads it, and the clock arrivals
# that its port budgets refer to are written into the template (ITD_VIEW_TEMPLATE)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ITD_DB)
read_spef $::env(ITD_SPEF)

set mode $::env(ITD_VIEW_MODE)
set corner $::env(ITD_VIEW_CORNER)
unset -nocomplain ::env(ITD_SCAN_FREE) ::env(ITD_VIEW)
set ::clock_tree_built 1
read_sdc $::env(ITD_VIEW_SDC)
set_propagated_clock [all_clocks]

# early or late arrival of the clock's rising edge at a register clock pin, as an input
# delay with that -reference_pin counts from it
proc register_arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set edge [[sta::find_clock $clock] time rise]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      lappend found [expr {[$path arrival] - $edge}]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "no propagated $clock arrival at [get_full_name $pin]"
  }
  return [format %.2f [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]]
}

set values [list @CORNER@ [string toupper $corner]]
foreach clock {clk pclk} {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "$clock has no register arrival to refer to: $words"
  }
  set pin [lindex $words 3]
  set name [string toupper $clock]
  lappend values @${name}_REGISTER@ [get_full_name $pin]
  lappend values @${name}_MIN@ [register_arrival $pin $clock min]
  lappend values @${name}_MAX@ [register_arrival $pin $clock max]
  utl::info FLW 986 "views: $mode $corner, $clock from [get_full_name $pin],\
    [lindex $values end-2] to [lindex $values end] ps"
}

set template [open $::env(ITD_VIEW_TEMPLATE)]
set text [string map $values [read $template]]
close $template
if {[regexp {@[A-Z_]+@} $text token]} {
  error "$::env(ITD_VIEW_TEMPLATE): $token is not filled"
}

set views $::env(ITD_VIEWS)
file mkdir $views
set out [open $views/itd_${mode}_$corner.sdc w]
puts -nonewline $out $text
close $out
utl::info FLW 985 "views: itd_${mode}_$corner.sdc written to $views"

# the drivers' slews at the inputs, for the timing model that is written without them
if {[info exists ::env(ITD_VIEW_SLEWS)]} {
  set out [open $::env(ITD_VIEW_SLEWS) w]
  foreach port [all_inputs] {
    foreach rf {rise fall} {
      foreach side {min max} {
        puts $out [format "set_input_transition -%s -%s %.3f \[get_ports {%s}\]" $rf $side \
                     [get_property $port slew_${side}_$rf] [get_full_name $port]]
      }
    }
  }
  close $out
}
