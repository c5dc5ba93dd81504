set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

namespace eval iecc_macros {
  proc of_master {block name} {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $name} {
        lappend found $inst
      }
    }
    return [lsort -command [list apply {{a b} {string compare [$a getName] [$b getName]}}] $found]
  }

  # byte lanes whose phy_rdata_data bits reach the macro's write data,
  # traced back through at most a few stages of cells and registers
  proc lanes_feeding {inst} {
    set lanes {}
    set frontier {}
    foreach iterm [$inst getITerms] {
      if {[string match wd_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
    set seen {}
    for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach net $frontier {
        if {[dict exists $seen $net]} {
          continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
          if {[regexp {^phy_rdata_data\[(\d+)\]$} [$bterm getName] -> bit]} {
            dict set lanes [expr {$bit / 64}] 1
          }
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            continue
          }
          set driver [$iterm getInst]
          if {[[$driver getMaster] isBlock]} {
            continue
          }
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
      set frontier $next
      if {[dict size $lanes] > 0} {
        break
      }
    }
    return [lsort -integer [dict keys $lanes]]
  }

  # centre of the west pins of the given lanes' read data
  proc lane_centre {block lanes} {
    set total 0.0
    set count 0
    foreach lane $lanes {
      for {set bit [expr {$lane * 64}]} {$bit < ($lane + 1) * 64} {incr bit} {
        set bterm [$block findBTerm "phy_rdata_data\[$bit\]"]
        foreach pin [$bterm getBPins] {
          set box [$pin getBBox]
          set total [expr {$total + ([$box yMin] + [$box yMax]) / 2.0}]
          incr count
        }
      }
    }
    if {$count == 0} {
      error "macros: lanes $lanes have no placed read data pins"
    }
    return [expr {$total / $count / [$block getDbUnitsPerMicron]}]
  }

  proc put {inst x y} {
    # y on the M4 pitch, so that the macro's pins sit on tracks
    set x [expr {round($x / 0.054) * 0.054}]
    set y [expr {round($y / 0.048) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  }
}

# read hold buffer right behind the 30 um lane band, each macro centred on
# the byte lanes that it stores and unflipped, so its pins face the lanes
set band 30.0
set hold [iecc_macros::of_master $block fakeram7_64x256]
if {[llength $hold] != 2} {
  error "macros: expected two fakeram7_64x256, found [llength $hold]"
}
set hold_right 0.0
foreach inst $hold {
  set lanes [iecc_macros::lanes_feeding $inst]
  if {[llength $lanes] == 0} {
    error "macros: no read data lane reaches [$inst getName]"
  }
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set centre [iecc_macros::lane_centre $block $lanes]
  iecc_macros::put $inst [expr {$core_left + $band}] [expr {$centre - $height / 2.0}]
  set hold_right [expr {max($hold_right, [[$inst getBBox] xMax] / double($dbu))}]
  utl::info FLW 904 "[$inst getName]: lanes $lanes, centred at [format %.1f $centre] um"
}

# check-byte cache stacked in the middle of the east half
set cache [iecc_macros::of_master $block fakeram_256x64]
if {[llength $cache] != 2} {
  error "macros: expected two fakeram_256x64, found [llength $cache]"
}
set cache_gap 4.0
set width [expr {[[[lindex $cache 0] getMaster] getWidth] / double($dbu)}]
set height [expr {[[[lindex $cache 0] getMaster] getHeight] / double($dbu)}]
set east_middle [expr {$core_left + 0.75 * ($core_right - $core_left)}]
set cache_x [expr {max($hold_right + 8.0, $east_middle - $width / 2.0)}]
set middle [expr {($core_bottom + $core_top) / 2.0}]
set y [expr {$middle - $height - $cache_gap / 2.0}]
foreach inst $cache {
  iecc_macros::put $inst $cache_x $y
  set y [expr {$y + $height + $cache_gap}]
}
set cache_bottom [expr {[[[lindex $cache 0] getBBox] yMin] / double($dbu)}]
set cache_top [expr {[[[lindex $cache end] getBBox] yMax] / double($dbu)}]

# indirection table and error counters in columns on the east edge, facing
# west, south and north of the cache, so that no pin faces a macro's back;
# the four indirection ways stay together for the 4-way compare
set small [iecc_macros::of_master $block fakeram7_64x28]
if {[llength $small] != 6} {
  error "macros: expected six fakeram7_64x28, found [llength $small]"
}
set counters {}
set ways {}
foreach inst $small {
  if {[string match *error_counter* [$inst getName]]} {
    lappend counters $inst
  } else {
    lappend ways $inst
  }
}
if {[llength $counters] != 2} {
  error "macros: expected two error counter macros, found [llength $counters]"
}
set width [expr {[[[lindex $small 0] getMaster] getWidth] / double($dbu)}]
set height [expr {[[[lindex $small 0] getMaster] getHeight] / double($dbu)}]
set pitch [expr {$height + 4.0}]
set x [expr {$core_right - $width}]
set y [expr {$cache_bottom - [llength $ways] * $pitch}]
foreach inst $ways {
  iecc_macros::put $inst $x $y
  set y [expr {$y + $pitch}]
}
set y [expr {$cache_top + 4.0}]
foreach inst $counters {
  iecc_macros::put $inst $x $y
  set y [expr {$y + $pitch}]
}

foreach inst [concat $hold $cache $small] {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  utl::info FLW 905 [format "%s %s at %.3f %.3f" [[$inst getMaster] getName] [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
