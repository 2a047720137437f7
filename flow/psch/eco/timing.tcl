# worst slack of each corner on a routed database, and its max slew, capacitance and fanout violations

source $::env(PSCH_FLOW)/eco/load.tcl

# Extraction drops the router's patches, so this session never writes the database.
if {$::env(ECO_EXTRACT)} {
  file mkdir $::env(ECO_SPEF_DIR)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set first [file join $::env(ECO_SPEF_DIR) [lindex $::env(CORNERS) 0].spef]
  write_spef $first
  foreach corner [lrange $::env(CORNERS) 1 end] {
    file delete [file join $::env(ECO_SPEF_DIR) $corner.spef]
    file link -hard [file join $::env(ECO_SPEF_DIR) $corner.spef] $first
  }
}

eco_constrain $::env(ECO_SPEF_DIR)
eco_report_slack $::env(ECO_FIGURES)
eco_report_electrical $::env(ECO_ELECTRICAL) $::env(ECO_SPEF_DIR)
