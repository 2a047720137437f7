# scan chains of psch for test, from the flow's chain order and the final database
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc buffer_kind {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$cell eq "NULL" || $cell eq ""} { return "" }
  if {[$cell is_inverter]} { return inverter }
  if {[$cell is_buffer]} { return buffer }
  return ""
}

# Walk back from an input pin through buffers and inverters to the driving pin or port. The answer
# is the driver (an iterm or a bterm name) and the inverters passed, nearest the sink first.
proc trace_back {iterm} {
  set inverters {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} { return [list "" $inverters] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverters] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return [list "" $inverters] }
    set inst [$driver getInst]
    set kind [buffer_kind $inst]
    if {$kind eq ""} { return [list $driver $inverters] }
    if {$kind eq "inverter"} { lappend inverters [$inst getName] }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
  }
  error "no driver within 200 stages behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Search forward from a net through buffers and inverters for the output port that it reaches, since
# a flop's output also feeds its own logic.
proc trace_to_port {net} {
  set queue [list [list $net {}]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverters
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net] || [dict size $seen] > 1000} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { return [list [$bterm getName] $inverters] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [buffer_kind $inst]
      if {$kind eq ""} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set passed [expr {$kind eq "inverter" ? [concat $inverters [list [$inst getName]]] : $inverters}]
          lappend queue [list [$output getNet] $passed]
        }
      }
    }
  }
  return [list "" {}]
}

proc clock_port {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} { set pin $iterm }
  }
  set net [$pin getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set gate [$driver getInst]
    set next ""
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { set next $iterm }
    }
    if {$next eq ""} {
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} { set next $iterm }
      }
    }
    set net [$next getNet]
  }
  return ""
}

# chain order as stitched
set chains {}
set in [open $::env(VIEWS_CHAINS)]
gets $in
while {[gets $in line] >= 0} {
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\d+)\s+(\d+)\s+(\S+)\s*$} $line -> chain position name]} {
    error "unparsed line in $::env(VIEWS_CHAINS): $line"
  }
  if {$position != [llength [expr {[dict exists $chains $chain] ? [dict get $chains $chain] : {}}]]} {
    error "chain $chain lists position $position out of order"
  }
  dict lappend chains $chain $name
}
close $in
if {[lsort -integer [dict keys $chains]] ne {0 1 2 3 4 5 6 7 8}} {
  error "$::env(VIEWS_CHAINS) holds chains [dict keys $chains], not 0 to 8"
}

# each link traced in the database: scan_in to the first SI, each output to the next SI, the
# last output to scan_out
set errors {}
set summary {}
set flop_lines {}
foreach chain [lsort -integer [dict keys $chains]] {
  set expected "scan_in\[$chain\]"
  set inversions 0
  set position 0
  set clocks {}
  foreach name [dict get $chains $chain] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend errors "chain $chain position $position: no instance $name"
      break
    }
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL"} {
      lappend errors "chain $chain position $position: $name has no SI"
      break
    }
    lassign [trace_back $scan_input] driver inverters
    if {$driver eq ""} {
      set source ""
    } elseif {[string match scan_in* $driver]} {
      set source $driver
    } else {
      set source "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    if {$source ne $expected} {
      lappend errors "chain $chain position $position: SI of $name comes from '$source', not $expected"
    }
    set output [$inst findITerm QN]
    set output_name QN
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      set output [$inst findITerm Q]
      set output_name Q
    }
    set port [clock_port $inst]
    dict set clocks $port 1
    incr inversions [llength $inverters]
    lappend flop_lines [format "%d %d %s %s %s %d %s" $chain $position $name [[$inst getMaster] getName] \
      $output_name [llength $inverters] [expr {$inversions % 2 ? "inverted" : "true"}]]
    if {$output_name eq "QN"} { incr inversions }
    set expected "$name/$output_name"
    set last_net [$output getNet]
    incr position
  }
  lassign [trace_to_port $last_net] out_port inverters
  incr inversions [llength $inverters]
  if {$out_port ne "scan_out\[$chain\]"} {
    lappend errors "chain $chain: the last flop reaches '$out_port', not scan_out\[$chain\]"
  }
  if {[dict size $clocks] != 1} {
    lappend errors "chain $chain: flops on clocks [dict keys $clocks]"
  }
  lappend summary [format "%d scan_in\[%d\] scan_out\[%d\] %s %d %d %s" $chain $chain $chain \
    [join [dict keys $clocks] ,] $position $inversions [expr {$inversions % 2 ? "inverted" : "true"}]]
}
if {[llength $errors]} {
  puts [join [lrange $errors 0 19] \n]
  error "[llength $errors] scan chain links disagree with $::env(VIEWS_CHAINS)"
}

set out [open $::env(VIEWS_DIR)/psch_scan_chains.txt w]
puts $out "# $::env(VIEWS_HEADER)"
puts $out "# Chains shift on the rising edge of their clock with scan_en at 1. Each QN output and each"
puts $out "# inverter on a link inverts the data. 'data' is the polarity of a flop's state against the bit"
puts $out "# shifted in at scan_in, and 'at_scan_out' that of scan_out."
puts $out ""
puts $out "# chain scan_in scan_out clock length inversions at_scan_out"
foreach line $summary { puts $out $line }
puts $out ""
puts $out "# chain position instance cell output link_inverters data"
foreach line $flop_lines { puts $out $line }
close $out
puts "psch_scan_chains.txt: [llength $summary] chains, [llength $flop_lines] flops"
foreach line $summary { puts $line }
