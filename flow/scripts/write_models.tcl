# timing models of one corner (ITD_VIEW_CORNER) in OpenSTA: the arcs that
# write_timing_model wrote, with the port figures of the flat block (write_views.tcl)
# taken to the model's pins. itd_CORNER.lib holds the late clock-to-output delays and
# itd_CORNER_min.lib the early ones, for read_liberty -min. The input checks are the
# same in both.
suppress_msg 1010 1212
set corner $::env(ITD_VIEW_CORNER)
set views $::env(ITD_VIEWS)
set reports $::env(ITD_VIEW_REPORTS)
set written $reports/itd_${corner}_written.lib

foreach file $::env(ITD_LIBS) {
  read_liberty $file
}
read_liberty $written
source [file dirname [info script]]/views_top.tcl
read_model_top $views/itd.v $reports/itd_${corner}_top.v
read_sdc $views/itd_func_$corner.sdc
source $reports/itd_${corner}_figures.tcl

proc vertex_arrival {pin rf side {clock ""}} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $rf $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {$clock eq "" || ([regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> name] && $name eq $clock)} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "no $side $rf arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
}

# delay of a port's driver up to the model's pin, as the user's timer sees it
proc driver_delay {port rf side {clock ""}} {
  return [expr {[vertex_arrival [sta::find_pin u_itd/$port] $rf $side $clock]
                - [vertex_arrival [sta::find_pin $port] $rf $side $clock]}]
}

proc clock_driver_delay {clock side} {
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  return [driver_delay $port rise $side $clock]
}

# Drivers to the model's pins
# The flat figures count from the input delay and the clock edge, with the drivers
# into the block's port nets. The model's arcs start at its pins, where the user's
# timer ends a driver's delay into the pin capacitance.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set clock_drivers {}
foreach clock [all_clocks] {
  foreach side {min max} {
    dict set clock_drivers [get_name $clock] $side [clock_driver_delay [get_name $clock] $side]
  }
}
set values {}
dict for {key figure} $checks {
  lassign $key port clock check rf
  lassign $figure kind value
  if {$check eq "setup"} {
    set value [expr {$value - [driver_delay $port $rf max]}]
    if {$kind eq "clocked"} {
      set value [expr {$value + [dict get $clock_drivers $clock min]}]
    }
  } else {
    set value [expr {$value + [driver_delay $port $rf min] - [dict get $clock_drivers $clock max]}]
  }
  dict set values $key $value
}

# the clock-to-output delays are taken without the derates, as the figures are
unset_timing_derate
sta::worst_slack_cmd max
sta::worst_slack_cmd min
dict for {key value} $outputs {
  lassign $key port clock rf side
  dict set values $key [expr {$value - [clock_driver_delay $clock $side]}]
}

# a table's value at a load, interpolated linearly as the timer does
proc table_value {axis values load} {
  set index 0
  while {$index < [llength $axis] - 2 && [lindex $axis $index+1] < $load} {
    incr index
  }
  lassign [lrange $axis $index $index+1] x0 x1
  lassign [lrange $values $index $index+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Each check takes its figure. Each clock-to-output table is moved so that it gives
# the figure at the hand-off load, to which the timer adds the model pin's own
# capacitance, and keeps write_timing_model's slope for other loads.
proc write_model {file lines side library} {
  global values loads
  set out [open $file w]
  set type ""
  set table ""
  set replaced 0
  foreach line $lines {
    if {[regexp {^library \(} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> capacitance]} {
    } elseif {[regexp {related_pin : "(\w+)"} $line -> clock]} {
    } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
      if {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
        error "$file: no figure for the $type arc of $pin"
      }
    } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> rf]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> rf]} {
      set table $type
      set axis ""
    } elseif {[regexp {^\s*(rise|fall)_transition} $line]} {
      set table ""
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> axis]} {
    } elseif {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head numbers tail]} {
      if {[regexp {^(setup|hold)_rising$} $type -> check]} {
        set key [list $pin $clock $check $rf]
        if {![dict exists $values $key]} {
          error "$file: no timed path for the $check of $pin at $rf ($clock)"
        }
        set line $head[format %.5f [dict get $values $key]]$tail
        incr replaced
      } elseif {$table eq "rising_edge"} {
        set key [list $pin $clock $rf $side]
        if {![dict exists $values $key] || $axis eq ""} {
          error "$file: no $side $rf delay for $pin ($clock)"
        }
        set numbers [split [string map {" " ""} $numbers] ,]
        set load [expr {[dict get $loads $pin] + $capacitance}]
        set shift [expr {[dict get $values $key] - [table_value [split [string map {" " ""} $axis] ,] $numbers $load]}]
        set moved {}
        foreach number $numbers {
          lappend moved [format %.5f [expr {$number + $shift}]]
        }
        set line $head[join $moved ,]$tail
        incr replaced
      }
    }
    puts $out $line
  }
  close $out
  return $replaced
}

set in [open $written]
set lines [split [read -nonewline $in] \n]
close $in
set replaced [write_model $views/itd_$corner.lib $lines max itd_$corner]
write_model $views/itd_${corner}_min.lib $lines min itd_${corner}_min
puts "views: itd_$corner.lib and itd_${corner}_min.lib written with $replaced figures"
