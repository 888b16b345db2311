# Kalyke-IFS functional mode at the 1.25 GHz speed grade (ps, fF)

# The same mode as constraints/kalyke_ifs_func.sdc, with the core clock at 800 ps and the core ports' budgets at the
# same shares of it (the speed grades in constraints/kalyke_ifs_flow.sdc).
set ifs_grade 1g25
source [file join [file dirname [file normalize [info script]]] kalyke_ifs_func.sdc]
