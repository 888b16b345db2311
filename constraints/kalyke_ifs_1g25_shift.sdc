# Kalyke-IFS scan shift mode at the 1.25 GHz speed grade (ps, fF)

# Scan shift runs every clock at the tester's 100 MHz whatever the grade of the core clock, so this mode is the
# one of constraints/kalyke_ifs_shift.sdc.
source [file join [file dirname [file normalize [info script]]] kalyke_ifs_shift.sdc]
