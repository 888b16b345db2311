# Kalyke-IFS sign-off of the base with spare cells at the 1.25 GHz speed grade: the same database as
# signoff/kalyke_ifs.toml, with the core clock at 800 ps
include = ["signoff/kalyke_ifs_1g25.limits.toml", "signoff/kalyke_ifs_common.toml", "signoff/kalyke_ifs_base.toml"]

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

# Goals of the 1.25 GHz grade, power at 800 ps at the same workload, each SRAM counted at 3 mW on top of its
# own Liberty power
[[goal]]
figure = "power_mw"
max = 57.0

[[goal]]
figure = "cell_area_um2"
max = 6400.0
