# Liberty view of psch at one corner, with only that corner's libraries loaded
set corner $::env(VIEWS_CORNER)
if {![llength $::env(VIEWS_LIBS)]} { error "no libraries for corner $corner" }
source $::env(PLATFORM_TCL)
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_DIR)/psch_$corner.spef

# The SDC measures the port budgets from the mean register clock arrival, once the tree is built.
if {$::env(VIEWS_STAGE) eq "routed"} { set ::clock_tree_built 1 }
read_sdc $::env(VIEWS_SDC)
if {$::env(VIEWS_STAGE) eq "routed"} { set_propagated_clock [all_clocks] }

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name psch_$corner -cell_name psch $::env(VIEWS_DIR)/psch_$corner.lib

# ports whose worst path starts or ends at an SRAM, so that their arcs rest on its typical-only view
set macros {}
foreach port [get_ports *] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
  foreach side {max min} {
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $side]
    } else {
      set paths [find_timing_paths -to $port -path_delay $side]
    }
    foreach path $paths {
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { dict set macros [get_full_name $port] [get_full_name $pin] }
      }
    }
  }
}
set estimates [open $::env(VIEWS_DIR)/logs/sram_ports_$corner.txt w]
dict for {port pin} $macros { puts $estimates "$port $pin" }
close $estimates
puts "[dict size $macros] ports have arcs through the SRAMs"

# The library's comment names the make target and the arcs that rest on the SRAMs' typical-only
# views, which are estimates at every corner.
if {[dict size $macros]} {
  set note "Arcs of [join [dict keys $macros] {, }] rest on the SRAMs' typical-only views and are estimates."
} else {
  set note "No port's worst path starts or ends at an SRAM, so no arc rests on their typical-only views."
}
set file $::env(VIEWS_DIR)/psch_$corner.lib
set in [open $file]
set text [read $in]
close $in
set comment "  comment : \"$::env(VIEWS_HEADER). $note\" ;"
if {![regsub -line {^\s*comment\s*:\s*"";\s*$} $text $comment text]} {
  error "no empty comment in $file to take the note"
}
set out [open $file w]
puts -nonewline $out $text
close $out
