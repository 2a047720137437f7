# Approved cell check on a database or a netlist

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail_to_run {message} {
  puts "CHECK CELLS FAIL: $message"
  exit 2
}

# approved list
set list_file $root/flow/approved_cells.txt
if {[info exists ::env(CHECK_LIST)]} {
  set list_file $::env(CHECK_LIST)
}
if {![file readable $list_file]} {
  fail_to_run "cannot read $list_file"
}
set approved [dict create]
set stream [open $list_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*#} $line] || [llength $line] != 2} {
    continue
  }
  dict set approved [lindex $line 0] [lindex $line 1]
}
close $stream
if {[dict size $approved] == 0} {
  fail_to_run "$list_file holds no cells"
}

# design
if {[info exists ::env(CHECK_DB)]} {
  if {![file readable $::env(CHECK_DB)]} {
    fail_to_run "cannot read $::env(CHECK_DB)"
  }
  read_db $::env(CHECK_DB)
  set source $::env(CHECK_DB)
} elseif {[info exists ::env(CHECK_NETLIST)] && [info exists ::env(CHECK_TOP)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  if {[catch {read_verilog $::env(CHECK_NETLIST)} message]} {
    fail_to_run $message
  }
  if {[catch {link_design $::env(CHECK_TOP)} message]} {
    fail_to_run $message
  }
  set source $::env(CHECK_NETLIST)
} else {
  fail_to_run "set CHECK_DB, or CHECK_NETLIST and CHECK_TOP"
}
set block [[[ord::get_db] getChip] getBlock]
puts "checking [$block getName] from $source against $list_file"

# instances by class
set count [dict create macro 0 physical 0 logic 0 clock 0 slvt 0 outside 0]
set outside [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set type [[$inst getMaster] getType]
  if {$type == "BLOCK"} {
    dict incr count macro
    continue
  }
  if {[dict exists $approved $master]} {
    set class [dict get $approved $master]
  } elseif {[regexp {^CORE_(WELLTAP|SPACER|TIEHIGH|TIELOW)} $type]} {
    set class physical
    dict incr count outside
    dict incr outside $master
  } else {
    set class logic
    dict incr count outside
    dict incr outside $master
  }
  dict incr count $class
  if {$class != "physical" && [string match *_SL $master]} {
    dict incr count slvt
  }
}

# Walk each clock from its port through buffers, inverters and clock gates.
# Every other pin that a clock net reaches is a sink.
set clock_ports {}
foreach name {clk token_clk} {
  if {[$block findBTerm $name] != "NULL"} {
    lappend clock_ports $name
  }
}
if {[llength $clock_ports] == 0} {
  fail_to_run "the design has neither clk nor token_clk"
}
set tree_cells 0
set clock_gates 0
set sinks 0
set wrong_tree [dict create]
foreach port $clock_ports {
  set pending [list [[$block findBTerm $port] getNet]]
  set visited [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net == "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        incr tree_cells
        if {![dict exists $approved $master] || [dict get $approved $master] != "clock"} {
          dict lappend wrong_tree $master [$inst getName]
        }
      } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] == "CLK"} {
        incr clock_gates
      } else {
        incr sinks
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# results
set logic [dict get $count logic]
set clock [dict get $count clock]
set slvt [dict get $count slvt]
set logic_total [expr {$logic + $clock}]
set share [expr {$logic_total > 0 ? 100.0 * $slvt / $logic_total : 0.0}]
puts [format "instances: %d logic, %d of them of clock class, %d physical, %d macros" \
  $logic_total $clock [dict get $count physical] [dict get $count macro]]
puts [format "SLVT: %d of %d logic instances (%.1f%%, limit 32%%)" $slvt $logic_total $share]
puts [format "clock trees from %s: %d buffers and inverters, %d clock gates, %d sinks" \
  [join $clock_ports ", "] $tree_cells $clock_gates $sinks]

set failures 0
if {[dict size $outside] > 0} {
  incr failures
  puts "FAIL: [dict get $count outside] instances of [dict size $outside] cells outside the approved list"
  dict for {master number} $outside {
    puts "  $master $number"
  }
}
if {[dict size $wrong_tree] > 0} {
  incr failures
  puts "FAIL: clock-tree buffers and inverters outside the clock class"
  dict for {master instances} $wrong_tree {
    puts "  $master [llength $instances]: [lrange $instances 0 4]"
  }
}
if {$slvt * 100 > 32 * $logic_total} {
  incr failures
  puts [format "FAIL: SLVT share %.1f%% is above 32%%" $share]
}

if {$failures > 0} {
  puts "CHECK CELLS FAIL"
  exit 1
}
puts "CHECK CELLS PASS"
