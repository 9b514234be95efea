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

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 and
# above, so it is built and timed with the M5 figures.
set_wire_rc -clock -layer M5
