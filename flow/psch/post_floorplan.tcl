# after the core is made: scan flops, then the port register strips
source $::env(PSCH_FLOW)/scan_flops.tcl
source $::env(PSCH_FLOW)/port_registers.tcl
