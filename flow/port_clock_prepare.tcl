# The port registers get a clock of their own after the register tree is
# built, so their clock pins and those of their gates leave the clock net
# here and the tree builder neither buffers nor balances them.
source $::env(IECC_FLOW_DIR)/port_registers.tcl

# port registers by interface
set block [ord::get_db_block]
set registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pattern {sch_* phy_* scan_in* scan_out*} {
    if {[string match $pattern $name]} {
      foreach register [port_registers $bterm] {
        dict set registers $register $pattern
      }
    }
  }
}

# sinks and their clock ports
set sinks {}
foreach register [dict keys $registers] {
  set net [[[$block findInst $register] findITerm CLK] getNet]
  set sink $register
  if {[llength [$net getBTerms]] == 0} {
    set sink ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set sink [[$iterm getInst] getName]
        set net [[[$iterm getInst] findITerm CLK] getNet]
      }
    }
    if {$sink eq "" || [llength [$net getBTerms]] == 0} {
      utl::warn FLW 915 "$register is clocked through neither a clock port nor a clock gate on one"
      continue
    }
  }
  dict set sinks $register [list $sink [$net getName]]
}

# core clock of the west edge
# Scan registers on the register-port clock keep their tree.
set roots {}
dict for {register item} $sinks {
  if {[dict get $registers $register] in {sch_* phy_*}} {
    dict incr roots [lindex $item 1]
  }
}
set ::iecc_port_root [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]
set ::iecc_port_registers {}
set ::iecc_port_sinks {}
dict for {register item} $sinks {
  lassign $item sink root
  if {$root eq $::iecc_port_root} {
    dict set ::iecc_port_registers $register 1
    dict set ::iecc_port_sinks $sink 1
  }
}

# A gate drives its flops without a tree below it, so it is sized up to
# the strongest gate of the library.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
dict for {name unused} $::iecc_port_sinks {
  set inst [$block findInst $name]
  [$inst findITerm CLK] disconnect
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 916 "[dict size $::iecc_port_registers] port registers on $::iecc_port_root;\
  $gates clock gates and [expr {[dict size $::iecc_port_sinks] - $gates}] registers taken off the clock net"
