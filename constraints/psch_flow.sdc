# psch constraints for the layout flow (ps, fF): the functional mode's, with scan_en left free.
# The functional mode holds scan_en at 0 by case analysis, which keeps the repair off the scan
# enable's net: on run r3 it drove all 8,382 SE pins unbuffered (207 ns of slew). Left free here,
# the net gets its buffer tree from repair_design and its paths get setup and hold repair. Sign-off
# times the modes from their own SDCs and never reads this file.
source [file join $::env(PSCH_ROOT) constraints psch_func.sdc]
unset_case_analysis [get_ports scan_en]
