# Buffers, inverters and clock gates on the clock network, from the clock
# ports down to the registers, are kept as they are while setup is repaired.
# After the tree of run route-5 the setup repair swapped the clock buffers
# above the request pipeline's cycle-1 gate to SLVT, which moved its 62
# flops 37 ps earlier, and the port registers spread from 28 to 61 ps
# around their mean.
# ICG cells cannot be resized (they are dont_use), so marking them only
# keeps repair from buffering their enables; with gates 0 they stay free.
proc clock_network_dont_touch {value {gates 1}} {
  set block [ord::get_db_block]
  set seen {}
  set nets {}
  foreach port {clk reg_clk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getIoType] ne "INPUT" || [dict exists $seen [$inst getName]] \
          || ![regexp {^(BUF|CKINV|INV|ICG)} $master] \
          || ([string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK")} {
        continue
      }
      dict set seen [$inst getName] 1
      if {$gates || ![string match ICG* $master]} {
        $inst setDoNotTouch $value
      }
      foreach pin [$inst getITerms] {
        if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return [dict size $seen]
}
