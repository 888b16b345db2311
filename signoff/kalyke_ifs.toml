# Kalyke-IFS sign-off of the release database, the last stage of the frozen flow
include = ["signoff/kalyke_ifs.limits.toml", "signoff/kalyke_ifs_common.toml"]

[files]
synth = "build/synth/kalyke_ifs.v"
odb = "build/final/kalyke_ifs.odb"
gds = "build/final/kalyke_ifs.gds"

# Own checks of the frozen flow, each shown to catch a planted fault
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
