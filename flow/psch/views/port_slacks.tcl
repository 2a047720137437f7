# Port slacks of psch at one corner, either of the routed block (VIEWS_SIDE block) or of its
# Liberty views placed in an empty top: the late and early views as a pair, as the chip reads them
# (model), or either one alone for every analysis (late, early)
set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_SIDE)

if {$side eq "block"} {
  foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
  read_verilog $::env(VIEWS_DIR)/psch.v
  link_design psch
  read_spef $::env(VIEWS_DIR)/psch_$corner.spef
  set sdc $::env(VIEWS_FUNC_SDC)
} elseif {$side in {model late early}} {
  if {$side eq "model"} {
    read_liberty -max $::env(VIEWS_DIR)/psch_$corner.lib
    read_liberty -min $::env(VIEWS_DIR)/psch_${corner}_min.lib
  } elseif {$side eq "late"} {
    read_liberty $::env(VIEWS_DIR)/psch_$corner.lib
  } else {
    read_liberty $::env(VIEWS_DIR)/psch_${corner}_min.lib
  }

  # top with the ports of psch.v and one instance of the Liberty cell
  set in [open $::env(VIEWS_DIR)/psch.v]
  set names {}
  set declarations {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend names $name
      lappend declarations " $direction $range$name;"
    } elseif {[llength $names] && [regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $in
  if {![llength $names]} { error "no port declarations in $::env(VIEWS_DIR)/psch.v" }
  set top $::env(VIEWS_PORTS).v
  set out [open $top w]
  puts $out "module psch_top ([join $names {, }]);"
  puts $out [join $declarations \n]
  puts $out " psch u_psch ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $top
  link_design psch_top
  set sdc $::env(VIEWS_DIR)/psch.sdc
} else {
  error "VIEWS_SIDE must be block, model, late or early"
}

# The SDC is read as the side's own, except that driving cells are left out and port budgets are
# only noted. Every port is then timed from zero delay on its own clock with no uncertainty, so its
# slack is the room the block leaves to the top, and the two sides must agree on it.
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
rename set_driving_cell sdc_set_driving_cell
rename set_case_analysis sdc_set_case_analysis
set port_clocks {}
set drivers 0
set constants {}
proc note_budget {direction arguments} {
  set index [lsearch -exact $arguments -clock]
  if {$index < 0} { error "a port budget without -clock: $arguments" }
  foreach port [get_ports [lindex $arguments end]] {
    dict set ::port_clocks [get_full_name $port] [lindex $arguments [expr {$index + 1}]] $direction
  }
}
proc set_input_delay {args} { note_budget input $args }
proc set_output_delay {args} { note_budget output $args }
proc set_driving_cell {args} { incr ::drivers }
proc set_case_analysis {args} {
  foreach object [lindex $args end] {
    if {[string match *_p_Port $object]} { dict set ::constants [get_full_name $object] 1 }
  }
  sdc_set_case_analysis {*}$args
}
read_sdc $sdc
if {!$drivers} { error "$sdc sets no driving cell" }
if {![dict size $port_clocks]} { error "$sdc gives no port a budget" }

# Both sides propagate their clocks. With ideal clocks OpenSTA moves the model's clock pins earlier
# by their clock tree path arcs, which its constraints and delays already count from the pin.
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
dict for {port clocks} $port_clocks {
  set add {}
  dict for {clock direction} $clocks {
    if {$direction eq "input"} {
      sdc_set_input_delay 0 -clock $clock {*}$add [get_ports $port]
    } else {
      sdc_set_output_delay 0 -clock $clock {*}$add [get_ports $port]
    }
    set add -add_delay
  }
}

set out [open $::env(VIEWS_PORTS) w]
puts $out "port kind transition ps"
foreach clock [all_clocks] {
  puts $out "[get_name $clock] period - [format %.3f [get_property $clock period]]"
}
dict for {port clocks} $port_clocks {
  if {[dict size $clocks] != 1} { error "$port has budgets on [dict keys $clocks]" }
  puts $out "$port clock - [lindex [dict keys $clocks] 0]"
}

# OpenSTA gives a slack of 0 to a port that is held constant or drives nothing, where the views
# have no arc, so both are written as unconstrained.
proc port_slacks {out direction label} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach port [lsort [dict keys $::port_clocks]] {
    set object [get_ports $port]
    if {[get_property $object direction] ne $direction} continue
    set pin [sta::get_port_pin $object]
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set idle [expr {[dict exists $::constants $port] || ($direction eq "input" && ![$edges has_next])}]
    $edges finish
    foreach {path kind} {max setup min hold} {
      foreach rf {rise fall} {
        set slack [if {$idle} { string cat INF } else { get_property $pin slack_${path}_$rf }]
        if {$slack ne "INF"} {
          if {![string is double -strict $slack]} { error "slack of $port reads $slack" }
          set slack [format %.3f $slack]
        }
        puts $out "$port $kind$label $rf $slack"
      }
    }
  }
}

# earliest and latest clock arrival at the sinks; the model reads them from its clock tree path arcs
proc clock_latency {out option} {
  sta::redirect_string_begin
  report_clock_latency -digits 3 {*}$option
  set text [sta::redirect_string_end]
  set clock ""
  set rf ""
  set found 0
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> rf to]} continue
    if {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+latency$} $line -> early late]} {
      if {$clock eq "" || $rf eq ""} { error "clock latency report out of order: $line" }
      puts $out "$clock min_clock_tree_path $rf $early"
      puts $out "$clock max_clock_tree_path $rf $late"
      incr found
    }
  }
  if {$found != 2 * [llength [all_clocks]]} { error "report_clock_latency gives $found figures:\n$text" }
}

# Inputs with the sign-off derates, which the Liberty's constraints carry because a top applies
# none to a macro's check arcs. Outputs and clock latency without them, because a top derates a
# macro's delay arcs as its own. The second load is a point of the views' own tables.
port_slacks $out input ""
if {$side eq "block"} { unset_timing_derate }
port_slacks $out output "@sdc"
clock_latency $out [expr {$side eq "block" ? "" : "-include_internal_latency"}]
set outputs {}
dict for {port clocks} $port_clocks {
  if {[get_property [get_ports $port] direction] eq "output"} { lappend outputs $port }
}
set_load $::env(VIEWS_SECOND_LOAD) [get_ports $outputs]

# OpenSTA keeps the parasitics it reduced at the first load, so the block's are read again.
if {$side eq "block"} { read_spef $::env(VIEWS_DIR)/psch_$corner.spef }
port_slacks $out output "@$::env(VIEWS_SECOND_LOAD)"
close $out
puts "$side: slacks of [dict size $port_clocks] ports written to $::env(VIEWS_PORTS)"
