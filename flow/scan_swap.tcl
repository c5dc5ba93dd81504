# every plain flop becomes the scan flop of the same drive and Vt, SE on
# scan_en; SI is tied to the flop's own QN until the chains are stitched
# after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: scan_en drives nothing"
}

set twins {DFFHQN SDFH DFFLQN SDFL}
set swapped {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[HL]QN)(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> family drive suffix]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      dict incr kept $master
    }
    continue
  }
  set scan_master [$db findMaster "[dict get $twins $family]$drive$suffix"]
  if {$scan_master eq "NULL"} {
    error "scan swap: $master has no scan twin"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_QN"]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  dict incr swapped [$scan_master getName]
}

dict for {master count} $swapped {
  utl::info FLW 902 "scan swap: $count x $master"
}
dict for {master count} $kept {
  utl::info FLW 903 "scan swap: $count x $master kept"
}
foreach master [dict keys $kept] {
  if {![string match SDF* $master] && ![string match DFFASRHQN* $master]} {
    error "scan swap: $master has no scan twin and is not a reset synchronizer flop"
  }
}
