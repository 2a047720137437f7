# parasitics of psch, one SPEF for each corner
set corners $::env(VIEWS_CORNERS)
set first $::env(VIEWS_DIR)/psch_[lindex $corners 0].spef

if {$::env(VIEWS_STAGE) eq "routed"} {
  read_db $::env(VIEWS_DB)
  set routed 0
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      incr routed
    } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
      lappend open [$net getName]
    }
  }
  puts "$routed routed signal nets, [llength $open] with two or more pins and no wire"
  if {!$routed || [llength $open]} { error "$::env(VIEWS_DB) is not routed: [lrange $open 0 9]" }

  # The kit's rules hold a single model, so every corner gets the same extraction.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $first
} else {
  source $::env(PLATFORM_TCL)
  foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
  read_db $::env(VIEWS_DB)

  # The clocks must be known here, as in the flow, or the ideal clock nets get wire estimates.
  read_sdc $::env(VIEWS_SDC)
  source $::env(LAYER_PARASITICS_FILE)
  puts "VIEWS_STAGE is placed: the SPEF files are estimated from placement, not extracted"
  estimate_parasitics -placement -spef_file $first
}

if {![file exists $first]} { error "no SPEF written to $first" }
foreach corner [lrange $corners 1 end] {
  file copy -force $first $::env(VIEWS_DIR)/psch_$corner.spef
}
