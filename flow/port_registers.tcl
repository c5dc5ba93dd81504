# port registers by interface, the budgets' reference: the flops that a port
# reaches through up to 16 cells, so also behind strings of hold buffers
proc port_registers {bterm} {
  set found {}
  set frontier [list [$bterm getNet]]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          dict set found [$inst getName] 1
        } elseif {![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
          foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL" && ($input ? [$pin isOutputSignal] : [$pin isInputSignal])} {
              lappend next [$pin getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $found]
}
