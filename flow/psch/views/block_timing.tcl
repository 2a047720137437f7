# psch's own port timing at one corner, from its netlist, its SPEF and the functional SDC, as
# figures to set beside the Liberty view's arcs
set corner $::env(VIEWS_CORNER)
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_DIR)/psch.v
link_design psch
read_spef $::env(VIEWS_DIR)/psch_$corner.spef

# The SDC is read as sign-off reads it, with its port clocks and loads noted on the way. Driving
# cells stay out, as for the views. Without clock_tree_built the budgets are plain clock delays,
# which are replaced by zero delays below. OpenSTA reduces a net's parasitics at the port load of
# its first search and keeps them when set_load changes that load, so the SPEF is read again after
# every change of load (on r5-eco, scan_out[7] timed at 2 fF and then at 46.08 fF arrived 7.7 ps
# early).
set port_clocks {}
set loads {}
set drivers 0
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
rename set_driving_cell sdc_set_driving_cell
rename set_load sdc_set_load
proc note_clock {direction arguments} {
  set index [lsearch -exact $arguments -clock]
  if {$index < 0} { error "a port delay without -clock: $arguments" }
  set clock [lindex $arguments [expr {$index + 1}]]
  foreach port [get_ports [lindex $arguments end]] {
    dict set ::port_clocks [get_full_name $port] $clock $direction
  }
}
proc set_input_delay {args} { note_clock input $args; sdc_set_input_delay {*}$args }
proc set_output_delay {args} { note_clock output $args; sdc_set_output_delay {*}$args }
proc set_driving_cell {args} { incr ::drivers }
proc set_load {args} {
  foreach port [get_ports [lindex $args end]] { dict set ::loads [get_full_name $port] [lindex $args end-1] }
}

# A bound from a port that ignores clock latency is checked at the top without the latency too, so
# the port's setup is counted from the clock pin's edge, not from the register's. The SDC's text
# names these ports, since OpenSTA's set_max_delay can't be wrapped like the commands above.
set unlatched {}
set in [open $::env(VIEWS_FUNC_SDC)]
foreach {line ports} [regexp -all -inline -line {^\s*set_max_delay\s.*-ignore_clock_latency.*-from \[get_ports \{?([^\]\}]+)\}?\]} [read $in]] {
  foreach port [get_ports $ports] { dict set unlatched [get_full_name $port] 1 }
}
close $in
read_sdc $::env(VIEWS_FUNC_SDC)
set_propagated_clock [all_clocks]
if {!$drivers} { error "$::env(VIEWS_FUNC_SDC) sets no driving cell" }
if {![dict size $port_clocks]} { error "$::env(VIEWS_FUNC_SDC) gives no port a clock" }
puts "bounds without clock latency from [lsort [dict keys $unlatched]]"

# The SDC's loads must be points of the tables, so that a top reads the block's arrival there exactly.
dict for {port load} $loads {
  if {[lsearch -exact -real $::env(VIEWS_LOADS) $load] < 0} {
    error "$port has a load of $load fF in the SDC, which is not among the table loads $::env(VIEWS_LOADS)"
  }
}

# The model leaves uncertainty to the top, so it is zero here, and every port delay is zero.
set_clock_uncertainty 0 [all_clocks]
dict for {port clocks} $port_clocks {
  set first 1
  dict for {clock direction} $clocks {
    set add [expr {$first ? {} : {-add_delay}}]
    if {$direction eq "input"} {
      sdc_set_input_delay 0 -clock $clock {*}$add [get_ports $port]
    } else {
      sdc_set_output_delay 0 -clock $clock {*}$add [get_ports $port]
    }
    set first 0
  }
}

proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }

# Input arcs as the timing model defines them: over every register the port reaches, the largest
# of data arrival less clock latency plus setup (setup), or latency less arrival plus hold (hold).
proc input_figures {out pass port} {
  foreach side {max min} {
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    foreach rf {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side \
                     -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end is_output_delay]} {
          lappend ::combinational "$port [get_full_name [get_property $end endpoint]]"
          continue
        }
        if {![$end is_check] && ![$end is_path_delay]} continue
        set clock [get_name [get_property $end endpoint_clock]]
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        if {[$end is_path_delay] && [dict exists $::unlatched $port]} { set latency 0 }
        set margin [$end margin]
        set value [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
        if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} { dict set worst $clock $value }
      }
      dict for {clock value} $worst { puts $out "$pass $port $kind $clock $rf [ps $value]" }
    }
  }
}

# Output arcs: the arrival at the pin from the clock's rising edge, the latest and the earliest, at
# the SDC's load.
proc output_figures {out pass port} {
  foreach side {max min} {
    set kind [expr {$side eq "max" ? "clock_to_output" : "clock_to_output_min"}]
    foreach rf {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${rf}_to [get_ports $port] -path_delay $side \
                     -group_path_count 100 -endpoint_path_count 100] {
        if {[get_property [get_property $end startpoint] is_port]} continue
        set clock [get_name [get_property $end startpoint_clock]]
        set arrival [$end data_arrival_time]
        if {![dict exists $worst $clock] || ($side eq "max" ? $arrival > [dict get $worst $clock] : $arrival < [dict get $worst $clock])} {
          dict set worst $clock $arrival
        }
      }
      dict for {clock value} $worst { puts $out "$pass $port $kind $clock $rf [ps $value]" }
    }
  }
}

# The latest and the earliest arrival at every output at each load of the view's tables, for the
# clock of its output delay. A path from an input could only lower the earliest; any are listed.
proc output_tables {out port_clocks} {
  set outputs {}
  dict for {port clocks} $port_clocks {
    if {[get_property [get_ports $port] direction] eq "output"} {
      if {[dict size $clocks] != 1} { error "$port has output delays on [dict keys $clocks]" }
      dict set outputs $port [lindex [dict keys $clocks] 0]
    }
  }
  foreach load $::env(VIEWS_LOADS) {
    sdc_set_load $load [get_ports [dict keys $outputs]]
    read_spef $::env(VIEWS_DIR)/psch_$::corner.spef
    sta::worst_slack_cmd max
    dict for {port clock} $outputs {
      set pin [sta::get_port_pin [get_ports $port]]
      foreach rf {rise fall} {
        set late [get_property $pin arrival_max_$rf]
        set early [get_property $pin arrival_min_$rf]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
          error "no arrival at $port at $load fF"
        }
        puts $out "table $port clock_to_output@$load $clock $rf [format %.3f $late]"
        puts $out "table $port clock_to_output_min@$load $clock $rf [format %.3f $early]"
      }
    }
  }
}

# Clock tree paths: the earliest and the latest arrival at the clock's register pins, from its edge.
proc clock_figures {out pass clock} {
  set pins [all_registers -clock $clock -clock_pins]
  foreach rf {rise fall} {
    set edge [sta::time_sta_ui [[sta::find_clock $clock] time $rf]]
    set low {}
    set high {}
    foreach pin $pins {
      set early [get_property $pin arrival_min_$rf]
      set late [get_property $pin arrival_max_$rf]
      if {![string is double -strict $early] || ![string is double -strict $late]} continue
      if {$low eq "" || $early < $low} { set low $early }
      if {$high eq "" || $late > $high} { set high $late }
    }
    if {$low eq ""} { error "no arrival at the register clock pins of $clock" }
    puts $out "$pass $clock min_clock_tree_path - $rf [format %.3f [expr {$low - $edge}]]"
    puts $out "$pass $clock max_clock_tree_path - $rf [format %.3f [expr {$high - $edge}]]"
  }
}

set out [open $::env(VIEWS_FIGURES) w]
puts $out "pass port kind clock transition ps"
set ::combinational {}

# Port constraints first with the sign-off derates, which flat timing of the chip applies inside the
# block too, then every arc without them, as the model is written, at the SDC's loads. The output
# tables come last, since they move the loads.
sta::worst_slack_cmd max
foreach pass {derated model} {
  if {$pass eq "model"} {
    unset_timing_derate
    dict for {port load} $loads { sdc_set_load $load [get_ports $port] }
    read_spef $::env(VIEWS_DIR)/psch_$corner.spef
  }
  dict for {port clocks} $port_clocks {
    if {[get_property [get_ports $port] direction] eq "input"} {
      if {[sta::is_clock_src [sta::get_port_pin [get_ports $port]]]} continue
      input_figures $out $pass $port
    } elseif {$pass eq "model"} {
      output_figures $out $pass $port
    }
  }
}
foreach clock [all_clocks] { clock_figures $out model [get_name $clock] }
output_tables $out $port_clocks
dict for {port load} $loads { puts $out "load $port load - - $load" }
close $out
if {[llength $::combinational]} { puts "paths from inputs to outputs: [lrange $::combinational 0 9]" }
puts "figures of [dict size $port_clocks] ports written to $::env(VIEWS_FIGURES)"
