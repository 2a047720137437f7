# block pins from the committed pin order file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDefUnits]

proc expand_pins {word} {
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
    set names {}
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend names "$bus\[$bit\]"
    }
    return $names
  }
  return [list $word]
}

# nearest track of a layer along the edge, in dbu
proc nearest_track {block layer along position} {
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$along eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $position) < abs($best - $position)} {
      set best $track
    }
  }
  return $best
}

set file [open $::env(PSCH_PINS)]
set placed 0
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set edge [lindex $line 0]
  set from [lindex $line 1]
  set to [lindex $line 2]
  set layers {}
  set names {}
  foreach word [lrange $line 3 end] {
    if {[regexp {^M\d$} $word]} {
      lappend layers $word
    } else {
      lappend names {*}[expand_pins $word]
    }
  }

  # west and east pins run along y, north and south pins along x
  if {$edge in {west east}} {
    set along y
    set low [$die yMin]
    set length [$die dy]
  } else {
    set along x
    set low [$die xMin]
    set length [$die dx]
  }
  set count [llength $names]
  set start [expr {$low + $from * $length}]
  set step [expr {($to - $from) * $length / $count}]

  set index 0
  foreach name $names {
    set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set position [nearest_track $block $layer $along [expr {round($start + ($index + 0.5) * $step)}]]
    set depth [expr {round(0.4 * $dbu)}]
    switch $edge {
      west  { set x [expr {[$die xMin] + $depth / 2}]; set y $position }
      east  { set x [expr {[$die xMax] - $depth / 2}]; set y $position }
      south { set x $position; set y [expr {[$die yMin] + $depth / 2}] }
      north { set x $position; set y [expr {[$die yMax] - $depth / 2}] }
    }
    if {$along eq "y"} {
      set size [list [expr {double($depth) / $dbu}] [expr {double([$layer getWidth]) / $dbu}]]
    } else {
      set size [list [expr {double([$layer getWidth]) / $dbu}] [expr {double($depth) / $dbu}]]
    }
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 901 "pin order file names $name, which the design lacks"
    }
    place_pin -pin_name $name -layer [$layer getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size $size -force_to_die_boundary
    incr index
    incr placed
  }
}
close $file

# every signal pin must be in the file
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 902 "pin [$bterm getName] is missing from the pin order file"
  }
}
utl::info FLW 903 "placed $placed pins from $::env(PSCH_PINS)"
