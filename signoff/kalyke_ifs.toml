# Kalyke-IFS sign-off of the base with spare cells at the 1.125 GHz speed grade
include = ["signoff/kalyke_ifs.limits.toml", "signoff/kalyke_ifs_common.toml", "signoff/kalyke_ifs_base.toml"]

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

# Own checks of the flow, each shown to catch a planted fault
[[fault]]
name = "macro_rotated"
build = "openroad -python -exit tests/faults/macro_rotated.py build/stitch/kalyke_ifs.odb"
command = "openroad -python -exit checks/floorplan_check.py --db build/stitch/kalyke_ifs.odb --floorplan-db build/floorplan/kalyke_ifs.odb --settings flow/settings.mk"
says = "FAIL macro orientation"
needs = ["build/stitch/kalyke_ifs.odb", "build/floorplan/kalyke_ifs.odb"]

[[fault]]
patch = "tests/faults/shift_enable_at_port.patch"
command = "env CHECK_DB=build/stitch/kalyke_ifs.odb openroad -no_init -exit checks/shift_clocks.tcl"
says = "FAIL shift clocks"
needs = ["build/stitch/kalyke_ifs.odb"]

[[fault]]
patch = "tests/faults/pready_unknown.patch"
command = "bash checks/four_state.sh"
says = "FOUR_STATE FAIL"

# SRAM clock gates: the bench misses no result, and the gate check names the macro
[[fault]]
patch = "tests/faults/inter_gate_on_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ref_gate_stuck_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/source_read_gate_on_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/source_write_gate_late.patch"
fails = "bench"

# Goals of the 1.125 GHz grade on the database that also closes 1.25 GHz, at the same workload. Power counts
# each SRAM at 3 mW on top of its own Liberty power, as the specification's limits do.
[[goal]]
figure = "power_mw"
max = 54.0

[[goal]]
figure = "cell_area_um2"
max = 6400.0

# Own checks of the base database, each shown to catch a planted fault
[[fault]]
name = "port_shared"
build = "openroad -python -exit tests/faults/port_shared.py build/final/kalyke_ifs.odb"
command = "openroad -python -exit checks/port_isolation.py --db build/final/kalyke_ifs.odb"
says = "FAIL output"
needs = ["build/final/kalyke_ifs.odb"]

[[fault]]
name = "scan_link_broken"
build = "python3 tests/faults/scan_link_broken.py build/final/kalyke_ifs.v build/cts/chains.tsv"
command = "env NETLIST=build/final/kalyke_ifs.v bash checks/scan_shift.sh"
says = "FAIL chain 0"
needs = ["build/final/kalyke_ifs.v", "build/cts/chains.tsv"]

[[fault]]
name = "slice_moved"
build = "openroad -python -exit tests/faults/slice_moved.py build/final/kalyke_ifs.odb build/slices/sites.csv"
command = "openroad -python -exit checks/slice_check.py --db build/final/kalyke_ifs.odb --sites build/slices/sites.csv"
says = "FAIL displacement"
needs = ["build/final/kalyke_ifs.odb", "build/slices/sites.csv"]

[[fault]]
name = "slvt_everywhere"
build = "openroad -python -exit tests/faults/slvt_everywhere.py build/final/kalyke_ifs.odb"
command = "openroad -python -exit checks/slvt_share.py --db build/final/kalyke_ifs.odb"
says = "FAIL slvt share"
needs = ["build/final/kalyke_ifs.odb"]
