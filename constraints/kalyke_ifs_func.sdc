# Kalyke-IFS functional mode (ps, fF)

# Test controls
# The block runs with scan and test mode off: scan_en = 0 selects every flop's functional input and opens the
# clock gates to their enables only, and test_mode = 0 hands the reset back to its synchronizers.
set_case_analysis 0 [get_ports scan_en]
# test_mode = 0 keeps the reset bypass closed, so rst_n and presetn reach only their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Clocks, ports and crossings as in implementation
source [file join [file dirname [file normalize [info script]]] kalyke_ifs_flow.sdc]
