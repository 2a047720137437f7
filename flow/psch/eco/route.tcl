# ECO patch on the routed database, then incremental global and detailed routing

read_db $::env(ECO_DB)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental

# new nets, then cells, then removals
set touched {}
set file [open $::env(ECO_PATCH)]
while {[gets $file line] >= 0} {
  switch [lindex $line 0] {
    net {
      set net [odb::dbNet_create $block [lindex $line 1]]
      if {[llength $line] > 2} {
        $net setSigType [lindex $line 2]
      }
    }
    cell {
      lassign $line - name master location orient pins
      set inst [$block findInst $name]
      set new_inst 0
      if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set new_inst 1
      } elseif {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        set new_inst 1
      }
      # A cell that is only rewired keeps its place and status: on r8 a hold buffer at an SRAM
      # input rewired u_arbiter.u_def0.u_macro, which then lost its FIRM status.
      set moved [expr {[$inst getLocation] ne $location || [$inst getOrient] ne $orient}]
      if {$moved || $new_inst} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
      }
      # Only the nets whose connection changes are touched: a scan flop whose SE moved to a new
      # net keeps the wires of its other pins (on r3 every pin's net was rerouted at first, 18,732
      # nets for 8,499 rewired cells).
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set wanted ""
        if {[dict exists $pins $pin]} {
          set wanted [dict get $pins $pin]
        }
        set current ""
        if {$net ne "NULL"} {
          set current [$net getName]
        }
        if {$current eq $wanted} {
          if {$current ne "" && ($moved || $new_inst)} {
            lappend touched $current
          }
          continue
        }
        if {$net ne "NULL"} {
          lappend touched $current
          $iterm disconnect
        }
        if {$wanted ne ""} {
          $iterm connect [$block findNet $wanted]
          lappend touched $wanted
        }
      }
    }
    remove {
      set inst [$block findInst [lindex $line 1]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend touched [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
    }
  }
}
close $file
global_connect

# Nets left without pins go. The others lose their wires, since the router keeps a wire that no
# longer meets its pins.
set destroyed 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: $destroyed net wires destroyed"
global_route -end_incremental

# detailed routing with the flow's own settings
set route_args {}
foreach {variable option} {OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer REPAIR_PDN_VIA_LAYER -repair_pdn_vias
    DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $option $::env($variable)
  }
}
set drc_report $::env(ECO_DRC)

# An empty patch leaves the routing as it was: the router would otherwise sweep the whole block for
# nothing (about 30 minutes a pass on r3).
set patch_lines [exec wc -l < $::env(ECO_PATCH)]
if {$patch_lines == 0} {
  puts "ECO: empty patch, no detailed routing"
} else {
  # The tree's nets carry the tree builder's non-default rule (double spacing). Read back from a
  # routed database, their wires broke that rule for the router: of the 797 markers left after 64
  # passes in r4's ECO, 792 had a clock net on one side and 704 a supply rail on the other, all on
  # M1 or M2, though the flow's own routing of them had ended clean. Sign-off holds those nets to
  # the LEF's spacing, so the rule is dropped before the ECO's routing.
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "ECO: non-default rule cleared on $cleared nets"

  # A pin of an untouched cell can lose its access point once a neighbour moves (DRT-1231), and the
  # router then stops. The nets on the cells it names lose their wires and the router starts again.
  # Markers left at the end are handled alike: on l8 a rerouted net and an untouched neighbour held
  # four shorts through 60 passes, so both nets of each marker lose their wires. Each start sweeps the
  # whole block, so there are at most ECO_ROUTE_RETRIES restarts.
  set retries $::env(ECO_ROUTE_RETRIES)
  for {set attempt 0} {1} {incr attempt} {
    file delete $drc_report
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report {*}$route_args -verbose 1} message]
    set output [utl::teeStringEnd]

    set nets {}
    if {$failed} {
      set cells {}
      foreach {- name} [regexp -all -inline {DRT-1231\] Pin (\S+)/\S+ does not have} $output] {
        lappend cells $name
      }
      set cells [lsort -unique $cells]
      if {![llength $cells]} {
        error "ECO: detailed routing stopped: $message"
      }
      set reason "DRT-1231 at [join $cells {, }]"
      foreach name $cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "ECO: DRT-1231 names $name, which the database does not hold"
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
          }
        }
      }
    } else {
      set violations 0
      if {[file exists $drc_report]} {
        set markers [exec cat $drc_report]
        set violations [regexp -all -line {^\s*violation type} $markers]
        foreach {- name} [regexp -all -inline {net:(\S+)} $markers] {
          lappend nets $name
        }
      }
      if {$violations == 0} break
      set reason "$violations violations (see $drc_report)"
    }
    if {$attempt >= $retries} {
      error "ECO: detailed routing stopped on $reason with no restart left ($retries allowed)"
    }

    set cleared {}
    foreach name [lsort -unique $nets] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend cleared $name
      }
    }
    puts "ECO: restart [expr {$attempt + 1}] of $retries after $reason,\
      wires destroyed on [llength $cleared] nets: [join $cleared {, }]"
  }

  if {![design_is_routed]} {
    error "ECO: detailed routing left nets unrouted"
  }
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_OUTPUT)
