# global route of a placed database, for its congestion only; nothing is written back
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(PLACED)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(CONGESTION_REPORT) -allow_congestion -verbose
