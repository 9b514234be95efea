# clock domains and crossing receivers of the flops, from the netlist in odb

# the port that clocks a pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_is_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# scan flops of the block, each with its clock port
proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[scan_is_flop $inst]} {
      set clock [scan_clock_root [$inst findITerm CLK]]
      if {$clock eq ""} {
        utl::error FLW 920 "scan: no clock port found for [$inst getName]"
      }
      dict set flops $inst $clock
    }
  }
  return $flops
}

# Flops whose data input sees a flop of the other clock, or an asynchronous port, a
# few gates back. These are synchronizer first stages (and the registers that a
# synchronized handshake loads), so no chain may end on one.
proc scan_receivers {flops async_ports {depth_limit 6}} {
  set receivers {}
  dict for {flop clock} $flops {
    set frontier [list [$flop findITerm D]]
    set seen {}
    set foreign 0
    for {set depth 0} {$depth < $depth_limit && [llength $frontier] && !$foreign} {incr depth} {
      set next {}
      foreach sink $frontier {
        set net [$sink getNet]
        if {$net eq "NULL" || [dict exists $seen $net]} {
          continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
          if {[$bterm getName] in $async_ports} {
            set foreign 1
          }
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set inst [$driver getInst]
          if {[dict exists $flops $inst]} {
            if {[dict get $flops $inst] ne $clock} {
              set foreign 1
            }
          } elseif {![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]} {
            foreach pin [$inst getITerms] {
              if {[$pin isInputSignal]} {
                lappend next $pin
              }
            }
          }
        }
      }
      set frontier $next
    }
    if {$foreign} {
      dict set receivers $flop 1
    }
  }
  return $receivers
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

# Connects one chain from scan_in[index] to scan_out[index] through the flops in
# order, and returns the order. No chain ends on a synchronizer's first stage.
proc scan_connect_chain {block index order receivers} {
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [dict exists $receivers [lindex $order $last]]} {
    incr last -1
  }
  if {$last < 0} {
    utl::error FLW 922 "scan: chain $index has no flop to end on"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # once the ports are buffered, the chain starts after the input buffer and ends
  # on the output buffer's input
  set previous [scan_port_net $block "scan_in\[$index\]"]
  set input_buffer [scan_port_buffer $previous input]
  if {$input_buffer ne ""} {
    set previous [[$input_buffer getFirstOutput] getNet]
  }
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [scan_output_net $block $flop]
  }
  set output_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set output_buffer [expr {$output_net eq "NULL" ? "" : [scan_port_buffer $output_net output]}]
  if {$output_buffer ne ""} {
    [$output_buffer findITerm A] connect $previous
  } else {
    scan_free_output $block "scan_out\[$index\]"
    [$block findBTerm "scan_out\[$index\]"] connect $previous
  }
  return $order
}

# the buffer that a port net feeds (input) or that drives it (output), if any
proc scan_port_buffer {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    if {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] == 1 && [string match BUF* [[[lindex $found 0] getMaster] getName]]} {
    return [lindex $found 0]
  }
  return ""
}

# chain order file; each flop shifts in the complement of the one before it
proc scan_write_chains {path chains} {
  set chain_file [open $path w]
  puts $chain_file "chain\tposition\tinstance\tclock\tinverted"
  set index 0
  foreach chain $chains {
    lassign $chain clock order
    set position 0
    foreach flop $order {
      puts $chain_file "$index\t$position\t[$flop getName]\t$clock\t[expr {$position % 2}]"
      incr position
    }
    incr index
  }
  close $chain_file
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
