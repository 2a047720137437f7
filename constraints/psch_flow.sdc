# psch constraints for the layout flow (ps, fF): the functional mode's, with scan_en left free.
# The functional mode holds scan_en at 0 by case analysis, which keeps the repair off the scan
# enable's net: on run r3 it drove all 8,382 SE pins unbuffered (207 ns of slew). Left free here,
# the net gets its buffer tree from repair_design and its paths get setup and hold repair. Sign-off
# times the modes from their own SDCs and never reads this file.
source [file join $::env(PSCH_ROOT) constraints psch_func.sdc]
unset_case_analysis [get_ports scan_en]

# The scan enable's input delay counts from clk, so with scan_en free its paths to the token_clk
# scan flops became clk to token_clk paths that no repair can meet (-547 ps on the first run with
# this file). Every mode holds scan_en constant, and the flow needs it free only for its buffer tree
# and for the clk registers' setup and hold, so its paths into token_clk registers are false here.
set_false_path -from [get_ports scan_en] -to [get_clocks token_clk]
