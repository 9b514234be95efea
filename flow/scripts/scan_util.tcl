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
