# a top with the block's ports around one instance of its timing model (u_itd), from
# the port declarations of the hand-off netlist
proc read_model_top {netlist wrapper} {
  set in [open $netlist]
  set declarations {}
  set names {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[llength $declarations] && ![regexp {^\s*$} $line]} {
      break
    }
  }
  close $in
  if {![llength $names]} {
    error "$netlist: no port declarations"
  }
  set connections {}
  foreach name $names {
    lappend connections ".$name\($name\)"
  }
  set out [open $wrapper w]
  puts $out "module itd_top ([join $names {, }]);"
  puts $out [join $declarations \n]
  puts $out "  itd u_itd ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design itd_top
}
