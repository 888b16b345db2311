# Kalyke-IFS sign-off of the port ECO's database, which is the one handed off
include = ["signoff/kalyke_ifs.limits.toml", "signoff/kalyke_ifs_common.toml"]

# The ECO reads the release database and writes its own folder; each can be moved with -D.
[vars]
start = "build/final"
eco = "build/eco"
views = "build/views"

[files]
synth = "build/synth/kalyke_ifs.v"
odb = "$eco/kalyke_ifs.odb"
gds = "$eco/kalyke_ifs.gds"

[frozen]
start = "$start/kalyke_ifs.odb"
keep = ["logic", "pins", "pin_order", "outline", "placement"]
reason = "the port ECO adds a buffer or a tie cell at each shared output and a buffer at the scan_en pin; every other cell stays where it is and the pins keep their shapes"

# The ECO's own targets: no more than the ports need. 31 shared outputs (20 constants on one tie cell, 7 bits
# of apb_prdata on one inverter, 4 bits of res_data on another) and scan_en take 32 cells. The nets that lose
# their wires are the 32 new ones at the pins, the old tie net, the two shared nets and the net behind scan_en.
[[goal]]
figure = "cells_added"
max = 32

[[goal]]
figure = "nets_rerouted"
max = 36

# Generated hand-off files, committed in views/ by make views-update
[[rebuilt]]
committed = "views/kalyke_ifs_func.sdc"
built = "$views/kalyke_ifs_func.sdc"

[[rebuilt]]
committed = "views/kalyke_ifs_shift.sdc"
built = "$views/kalyke_ifs_shift.sdc"

[[rebuilt]]
committed = "views/scan_chains.rst"
built = "$views/scan_chains.rst"

# Own checks of the handed-off database and views, each shown to catch a planted fault
[[fault]]
name = "port_shared"
build = "openroad -python -exit tests/faults/port_shared.py $eco/kalyke_ifs.odb"
command = "openroad -python -exit checks/port_isolation.py --db $eco/kalyke_ifs.odb"
says = "FAIL output"
needs = ["$eco/kalyke_ifs.odb"]

[[fault]]
name = "scan_link_broken"
build = "python3 tests/faults/scan_link_broken.py $eco/kalyke_ifs.v build/stitch/chains.tsv"
command = "env NETLIST=$eco/kalyke_ifs.v bash checks/scan_shift.sh"
says = "FAIL chain 0"
needs = ["$eco/kalyke_ifs.v", "build/stitch/chains.tsv"]

[[fault]]
name = "slice_moved"
build = "openroad -python -exit tests/faults/slice_moved.py $eco/kalyke_ifs.odb build/slices/sites.csv"
command = "openroad -python -exit checks/slice_check.py --db $eco/kalyke_ifs.odb --sites build/slices/sites.csv"
says = "FAIL displacement"
needs = ["$eco/kalyke_ifs.odb", "build/slices/sites.csv"]

[[fault]]
name = "slvt_everywhere"
build = "openroad -python -exit tests/faults/slvt_everywhere.py $eco/kalyke_ifs.odb"
command = "openroad -python -exit checks/slvt_share.py --db $eco/kalyke_ifs.odb"
says = "FAIL slvt share"
needs = ["$eco/kalyke_ifs.odb"]

[[fault]]
name = "handoff_delay_wrong"
build = "python3 tests/faults/handoff_delay_wrong.py $views/kalyke_ifs_func.sdc"
command = "python3 checks/views_sdc.py --reference runs/signoff.csv --out build/checks/views_sdc"
says = "FAIL func SS setup"
needs = ["$views/kalyke_ifs.v", "$views/kalyke_ifs.spef", "$views/kalyke_ifs_func.sdc", "$views/kalyke_ifs_shift.sdc"]

[[fault]]
name = "lef_pin_layer"
build = "python3 tests/faults/lef_pin_layer.py $views/kalyke_ifs.lef"
command = "openroad -python -exit checks/lef_check.py --lef $views/kalyke_ifs.lef --db $eco/kalyke_ifs.odb"
says = "FAIL signal pins"
needs = ["$views/kalyke_ifs.lef", "$eco/kalyke_ifs.odb"]

[[fault]]
name = "liberty_arc_dropped"
build = "python3 tests/faults/liberty_arc_dropped.py $views/kalyke_ifs_slow.lib"
command = "python3 checks/liberty_ports.py --corners slow --out build/checks/liberty_ports"
says = "FAIL slow ref_valid"
needs = ["$views/kalyke_ifs.v", "$views/kalyke_ifs.spef", "$views/kalyke_ifs_func.sdc", "$views/kalyke_ifs_slow.lib"]
