# Kalyke-IFS8 functional mode (ps, fF)

# Test controls
# scan_en = 0 selects every flop's functional input and leaves each clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]
# test_mode = 0 keeps the reset bypass closed, so rst_n and presetn reach only their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Clocks, ports and crossings as in implementation
source [file join [file dirname [file normalize [info script]]] kalyke_ifs8_flow.sdc]
