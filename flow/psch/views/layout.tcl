# abstract, netlists and Vt counts of psch
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set views $::env(VIEWS_DIR)
set header $::env(VIEWS_HEADER)

# Abstract: M1 to M7 carry the block's signals and are obstructed over the whole block, as in the
# flow's own abstract, so the top routes nothing across it there. M8 holds only the supply mesh and
# keeps its straps as obstructions, and M9 is left to the VDD and VSS pins that the top lands on.
set abstract $views/work/abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
set in [open $abstract]
set text [read $in]
close $in

set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
    }
  }
}
if {![llength $straps]} { error "no M8 supply straps in $::env(VIEWS_DB)" }
set straps [lsort -unique $straps]

set lines {}
set layer ""
set in_obstruction 0
foreach line [split $text \n] {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
  if {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    lappend lines "    LAYER M8 ;" {*}$straps
    set in_obstruction 0
    set layer ""
  }
  if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$layer in {M8 M9}} continue
  }
  if {$in_obstruction && $layer in {M8 M9}} continue
  lappend lines $line
}
set out [open $views/psch.lef w]
puts $out "# $header"
puts -nonewline $out [join $lines \n]
close $out
puts "psch.lef: M1 to M7 obstructed over the block, [llength $straps] M8 straps, M9 pins only"

# Netlists: one with every instance and the supply connections, one without fill, tap and decap
# cells and without supply ports, as the flow's own final netlist.
set physical {}
set vt_count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
  }
  if {!$signal} {
    dict incr physical [$master getName]
    continue
  }
  if {[$master isBlock]} {
    dict incr vt_count macro
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
    dict incr vt_count [dict get {R RVT L LVT SL SLVT} $tag]
  } else {
    error "[$inst getName]: no Vt in the cell name [$master getName]"
  }
}
dict for {name count} $physical { puts "psch.v leaves out $count $name" }
write_verilog -include_pwr_gnd $views/psch_physical.v
write_verilog -remove_cells [dict keys $physical] $views/psch.v

# instances of each Vt in psch.v
set total [tcl::mathop::+ {*}[dict values $vt_count]]
set out [open $views/psch_vt.txt w]
puts $out "# $header"
puts $out [format "%-6s %9s %7s" vt instances share]
foreach vt {LVT RVT SLVT macro} {
  set count [expr {[dict exists $vt_count $vt] ? [dict get $vt_count $vt] : 0}]
  puts $out [format "%-6s %9d %6.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $out [format "%-6s %9d" total $total]
close $out
puts "psch.v: $total instances, [dict get $vt_count LVT] LVT, [dict get $vt_count RVT] RVT, [dict get $vt_count SLVT] SLVT"
