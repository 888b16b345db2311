# Kalyke-IFS sign-off of the release database at the 1.125 GHz speed grade
include = ["signoff/kalyke_ifs.limits.toml", "signoff/kalyke_ifs_common.toml"]

design = "design.json"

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

# Goals of the 1.125 GHz grade on the database that also closes 1.25 GHz, at the same workload (release 1.2:
# 24.5 mW and 6,106.0 um2 of cells)
[[goal]]
figure = "power_mw"
max = 27.0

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

[[fault]]
name = "handoff_delay_wrong"
build = "python3 tests/faults/handoff_delay_wrong.py build/views/kalyke_ifs_func.sdc"
command = "python3 checks/views_sdc.py --reference runs/signoff.csv --out build/checks/views_sdc"
says = "FAIL func SS setup"
needs = ["build/views/kalyke_ifs.v", "build/views/kalyke_ifs.spef", "build/views/kalyke_ifs_func.sdc", "build/views/kalyke_ifs_shift.sdc"]

[[fault]]
name = "lef_pin_layer"
build = "python3 tests/faults/lef_pin_layer.py build/views/kalyke_ifs.lef"
command = "openroad -python -exit checks/lef_check.py --lef build/views/kalyke_ifs.lef --db build/final/kalyke_ifs.odb"
says = "FAIL signal pins"
needs = ["build/views/kalyke_ifs.lef", "build/final/kalyke_ifs.odb"]

[[fault]]
name = "liberty_arc_dropped"
build = "python3 tests/faults/liberty_arc_dropped.py build/views/kalyke_ifs_slow.lib"
command = "python3 checks/liberty_ports.py --corners slow --out build/checks/liberty_ports"
says = "FAIL slow ref_valid"
needs = ["build/views/kalyke_ifs.v", "build/views/kalyke_ifs.spef", "build/views/kalyke_ifs_func.sdc", "build/views/kalyke_ifs_slow.lib"]
