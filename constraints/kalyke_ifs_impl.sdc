# Kalyke-IFS implementation constraints, synthesis to routing (ps, fF)

# The flow works to the faster of the two speed grades, 1.25 GHz, so that one database closes both.
set ifs_grade 1g25
# The flow times the test controls as the shift mode does (see the flow SDC's test controls).
set test_controls_as_shift 1
source [file join [file dirname [file normalize [info script]]] kalyke_ifs_flow.sdc]
unset test_controls_as_shift
