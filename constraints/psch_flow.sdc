# psch constraints for the layout flow (ps, fF): the functional mode's, with scan_en left free.
# The functional mode holds scan_en at 0 by case analysis, which keeps the repair off the scan
# enable's net: on run r3 it drove all 8,382 SE pins unbuffered (207 ns of slew). Left free here,
# the net gets its buffer tree from repair_design and its paths get setup and hold repair. Sign-off
# times the modes from their own SDCs and never reads this file.
source [file join $::env(PSCH_ROOT) constraints psch_func.sdc]
unset_case_analysis [get_ports scan_en]

# scan_en against token_clk
# The shift mode times scan_en from clk into the token_clk scan flops, both clocks at 10 ns. At 1250
# and 2560 ps the nearest clk and token_clk edges lie 10 ps apart, which no repair can meet (-547 ps
# on the first run with this file), so here those paths are timed from token_clk instead.
# The maximum is scan_in[8]'s 30% of the token_clk period. It leaves 2560 - 75 - 768 = 1717 ps for the
# path against 10000 - 30 - 3000 = 6970 ps in shift, so setup met here is met there unless clk's mean
# arrival lags token_clk's by more than 5253 ps.
# Shift hold counts from clk's mean arrival with -min 0 and 8 ps of uncertainty, as here from
# token_clk's, so the minimum is clk's mean arrival less token_clk's, the least over the corners
# (0 before the tree).
set gaps [lmap corner [sta::scenes] {
  expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival token_clk $corner]}
}]
set_input_delay {*}$token -add_delay -max 768 [get_ports scan_en]
set_input_delay {*}$token -add_delay -min [tcl::mathfunc::min {*}$gaps] [get_ports scan_en]

# The clk launch of scan_en into token_clk registers is false here, since the token_clk launch above
# stands for it.
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks token_clk]

# The token_clk launch into clk registers would fall under the bound on the Gray counter's crossing.
# It is false, since clk's own budget already times those paths more tightly than the shift mode does.
set_false_path -from [get_clocks token_clk] -through [get_ports scan_en] -to [get_clocks clk]
