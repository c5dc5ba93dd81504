set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# pin order file
set groups {}
set handle [open $::env(IECC_PIN_ORDER)]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set pins {}
  foreach word [lrange $line 2 end] {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $word -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend pins "$bus\[$bit\]"
      }
    } else {
      lappend pins $word
    }
  }
  lappend groups [list [lindex $line 0] [lindex $line 1] $pins]
}
close $handle

set listed {}
foreach group $groups {
  foreach pin [lindex $group 2] {
    if {[dict exists $listed $pin]} {
      error "pin order: $pin is listed twice"
    }
    if {[$block findBTerm $pin] eq "NULL"} {
      error "pin order: $pin is not a port of [$block getName]"
    }
    dict set listed $pin [lindex $group 0]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $listed [$bterm getName]]} {
    error "pin order: port [$bterm getName] has no place"
  }
}

# tracks as in the platform's make_tracks.tcl; a pin sits centred on a track
# of its layer so that the router reaches it straight
namespace eval iecc_pins {
  variable offset {M4 0.012 M5 0.012 M6 0.016}
  variable pitch {M4 0.048 M5 0.048 M6 0.064}
  variable wire {M4 0.024 M5 0.024 M6 0.032}
  variable depth 0.2

  proc place {pin edge layer along width height} {
    variable offset
    variable pitch
    variable wire
    variable depth
    set first [dict get $offset $layer]
    set step [dict get $pitch $layer]
    set along [expr {$first + round(($along - $first) / $step) * $step}]
    set half [expr {$depth / 2.0}]
    set across [dict get $wire $layer]
    switch $edge {
      west { set location [list $half $along]; set size [list $depth $across] }
      east { set location [list [expr {$width - $half}] $along]; set size [list $depth $across] }
      north { set location [list $along [expr {$height - $half}]]; set size [list $across $depth] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
  }
}

# west edge: byte lanes south to north on M4 and M6 in turn, spread evenly
set west {}
foreach group $groups {
  if {[lindex $group 0] eq "west"} {
    lappend west {*}[lindex $group 2]
  }
}
set margin 2.0
set pitch [expr {($die_height - 2 * $margin) / [llength $west]}]
set index 0
foreach pin $west {
  set layer [lindex {M4 M6} [expr {$index % 2}]]
  iecc_pins::place $pin west $layer [expr {$margin + ($index + 0.5) * $pitch}] $die_width $die_height
  incr index
}
utl::info FLW 901 "placed [llength $west] west pins at a pitch of [format %.3f $pitch] um"

# east edge: test group centred on the middle, 0.5 um apart
set east {}
foreach group $groups {
  if {[lindex $group 0] eq "east"} {
    lappend east {*}[lindex $group 2]
  }
}
set pitch 0.5
set start [expr {$die_height / 2.0 - ([llength $east] - 1) * $pitch / 2.0}]
set index 0
foreach pin $east {
  set layer [lindex {M4 M6} [expr {$index % 2}]]
  iecc_pins::place $pin east $layer [expr {$start + $index * $pitch}] $die_width $die_height
  incr index
}

# north edge: register port centred on M5
set north {}
foreach group $groups {
  if {[lindex $group 0] eq "north"} {
    lappend north {*}[lindex $group 2]
  }
}
set pitch [expr {min(1.0, ($die_width - 10.0) / [llength $north])}]
set start [expr {$die_width / 2.0 - ([llength $north] - 1) * $pitch / 2.0}]
set index 0
foreach pin $north {
  iecc_pins::place $pin north M5 [expr {$start + $index * $pitch}] $die_width $die_height
  incr index
}
