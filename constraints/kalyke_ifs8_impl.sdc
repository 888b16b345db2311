# Kalyke-IFS8 implementation constraints, synthesis to routing (ps, fF)

# The flow times the test controls as the shift mode does (see the flow SDC's test controls).
set test_controls_as_shift 1
source [file join [file dirname [file normalize [info script]]] kalyke_ifs8_flow.sdc]
unset test_controls_as_shift
