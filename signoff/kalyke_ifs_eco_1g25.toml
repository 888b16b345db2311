# Kalyke-IFS sign-off of revision B at the 1.25 GHz speed grade: the ECO's database, with the core clock at 800 ps
include = ["signoff/kalyke_ifs_1g25.limits.toml", "signoff/kalyke_ifs_common.toml", "signoff/kalyke_ifs_eco_common.toml"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kalyke_ifs_1g25_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kalyke_ifs_1g25_shift.sdc"]

# Power at the same workload, with the bench's clock at 800 ps
[power]
workload = "+test=workload +seed=1 +period_ns=0.8"

# Goals of the 1.25 GHz grade, as on the base
[[goal]]
figure = "power_mw"
max = 57.0

[[goal]]
figure = "cell_area_um2"
max = 6400.0

# Generated hand-off files of this grade, committed in views/ by make views-update
[[rebuilt]]
committed = "views/kalyke_ifs_1g25_func.sdc"
built = "build/views/kalyke_ifs_1g25_func.sdc"

[[rebuilt]]
committed = "views/kalyke_ifs_1g25_shift.sdc"
built = "build/views/kalyke_ifs_1g25_shift.sdc"

# Own checks of this grade's views, each shown to catch a planted fault
[[fault]]
name = "handoff_delay_wrong"
build = "python3 tests/faults/handoff_delay_wrong.py build/views/kalyke_ifs_1g25_func.sdc"
command = "python3 checks/views_sdc.py --grade 1g25 --name kalyke_ifs_eco_1g25 --reference runs/signoff.csv --out build/checks/views_sdc_1g25"
says = "FAIL func SS setup"
needs = ["build/views/kalyke_ifs.v", "build/views/kalyke_ifs.spef", "build/views/kalyke_ifs_1g25_func.sdc", "build/views/kalyke_ifs_1g25_shift.sdc"]

[[fault]]
name = "liberty_arc_dropped"
build = "python3 tests/faults/liberty_arc_dropped.py build/views/kalyke_ifs_1g25_slow.lib"
command = "python3 checks/liberty_ports.py --grade 1g25 --corners slow --out build/checks/liberty_ports_1g25"
says = "FAIL slow ref_valid"
needs = ["build/views/kalyke_ifs.v", "build/views/kalyke_ifs.spef", "build/views/kalyke_ifs_1g25_func.sdc", "build/views/kalyke_ifs_1g25_slow.lib"]
