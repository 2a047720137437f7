# Procedures on an OpenDB netlist that the own layout checks share (check_floorplan.tcl and
# check_targets.tcl source this file).

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# Cells and macros over the core, as the floorplan is sized. Taps, fill and decaps are left out.
proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master isFiller]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $used / [[$block getCoreArea] area]}]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc is_register {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && ([$master findMTerm QN] ne "NULL" || [$master findMTerm Q] ne "NULL")}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the one connected signal input of an instance, or "" when it has none or several
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# The input port behind a pin, through buffers and inverters, and through clock gates (from their
# clock pin) when through_gates is 1; "" when the walk meets any other cell.
proc port_behind {iterm {through_gates 0}} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_repeater $master]} {
      set next [single_input $inst]
    } elseif {$through_gates && [string match ICG* [$master getName]]} {
      set next [$inst findITerm CLK]
    } else {
      return ""
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}
