# Kalyke-IFS sign-off of revision B at the 1.125 GHz speed grade: the ECO's database, which is handed off
include = ["signoff/kalyke_ifs.limits.toml", "signoff/kalyke_ifs_common.toml", "signoff/kalyke_ifs_eco_common.toml"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kalyke_ifs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kalyke_ifs_shift.sdc"]

# Power at the workload, with the bench's clock at this grade's period (its default)
[power]
workload = "test=workload,seed=1"

# Goals of the 1.125 GHz grade, as on the base
[[goal]]
figure = "power_mw"
max = 54.0

[[goal]]
figure = "cell_area_um2"
max = 6400.0

# Generated hand-off files, committed in views/ by make views-update
[[rebuilt]]
committed = "views/kalyke_ifs_func.sdc"
built = "build/views/kalyke_ifs_func.sdc"

[[rebuilt]]
committed = "views/kalyke_ifs_shift.sdc"
built = "build/views/kalyke_ifs_shift.sdc"

[[rebuilt]]
committed = "views/scan_chains.rst"
built = "build/views/scan_chains.rst"

# Own checks of the release database and views, each shown to catch a planted fault
[[fault]]
name = "port_shared"
build = "openroad -python -exit tests/faults/port_shared.py build/eco/kalyke_ifs.odb"
command = "openroad -python -exit checks/port_isolation.py --db build/eco/kalyke_ifs.odb"
says = "FAIL output"
needs = ["build/eco/kalyke_ifs.odb"]

[[fault]]
name = "scan_link_broken"
build = "python3 tests/faults/scan_link_broken.py build/eco/kalyke_ifs.v build/cts/chains.tsv"
command = "env NETLIST=build/eco/kalyke_ifs.v bash checks/scan_shift.sh"
says = "FAIL chain 0"
needs = ["build/eco/kalyke_ifs.v", "build/cts/chains.tsv"]

[[fault]]
name = "slice_moved"
build = "openroad -python -exit tests/faults/slice_moved.py build/eco/kalyke_ifs.odb build/slices/sites.csv"
command = "openroad -python -exit checks/slice_check.py --db build/eco/kalyke_ifs.odb --sites build/slices/sites.csv"
says = "FAIL displacement"
needs = ["build/eco/kalyke_ifs.odb", "build/slices/sites.csv"]

[[fault]]
name = "slvt_everywhere"
build = "openroad -python -exit tests/faults/slvt_everywhere.py build/eco/kalyke_ifs.odb"
command = "openroad -python -exit checks/slvt_share.py --db build/eco/kalyke_ifs.odb"
says = "FAIL slvt share"
needs = ["build/eco/kalyke_ifs.odb"]

[[fault]]
name = "handoff_delay_wrong"
build = "python3 tests/faults/handoff_delay_wrong.py build/views/kalyke_ifs_func.sdc"
command = "python3 checks/views_sdc.py --name kalyke_ifs_eco --reference runs/signoff.csv --out build/checks/views_sdc"
says = "FAIL func SS setup"
needs = ["build/views/kalyke_ifs.v", "build/views/kalyke_ifs.spef", "build/views/kalyke_ifs_func.sdc", "build/views/kalyke_ifs_shift.sdc"]

[[fault]]
name = "lef_pin_layer"
build = "python3 tests/faults/lef_pin_layer.py build/views/kalyke_ifs.lef"
command = "openroad -python -exit checks/lef_check.py --lef build/views/kalyke_ifs.lef --db build/eco/kalyke_ifs.odb"
says = "FAIL signal pins"
needs = ["build/views/kalyke_ifs.lef", "build/eco/kalyke_ifs.odb"]

[[fault]]
name = "liberty_arc_dropped"
build = "python3 tests/faults/liberty_arc_dropped.py build/views/kalyke_ifs_slow.lib"
command = "python3 checks/liberty_ports.py --corners slow --out build/checks/liberty_ports"
says = "FAIL slow ref_valid"
needs = ["build/views/kalyke_ifs.v", "build/views/kalyke_ifs.spef", "build/views/kalyke_ifs_func.sdc", "build/views/kalyke_ifs_slow.lib"]

[[rebuilt]]
committed = "views/spare_cells.rst"
built = "build/views/spare_cells.rst"
