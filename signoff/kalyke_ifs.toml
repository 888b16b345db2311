# Kalyke-IFS sign-off configuration
include = "signoff/kalyke_ifs.limits.toml"
design = "design.json"

[files]
synth = "build/synth/kalyke_ifs.v"
odb = "build/final/kalyke_ifs.odb"
gds = "build/final/kalyke_ifs.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kalyke_ifs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kalyke_ifs_shift.sdc"]

# SRAM macros with our own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after floorplan and stitched into 8 chains after global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each sampled by the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request"]
reason = "four-phase configuration request from pclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ack", "u_apb_regs.core_in_reset", "u_apb_regs.busy", "u_apb_regs.event_toggle"]
reason = "acknowledge, core reset status, busy level and event toggles from clk to pclk, each bit on its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.holding_lambda", "u_apb_regs.holding_rate"]
reason = "the holding register stands still while the synchronized request that enables the core copy is high"

# The stitcher puts one negative-level latch between the last core flop and the APB segment of a chain, so
# that skew between the clk and pclk trees cannot race the shift data.
[[allow]]
what = "latch"
names = ["scan_lockup_apb"]
reason = "lockup latch between the clk and pclk parts of one scan chain"

# Unused bits of the port formats
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
         "ref_data[60]", "ref_data[61]", "ref_data[62]", "ref_data[63]"]
reason = "no register is wider than 16 bits, and a window beat carries its six samples in bits 59:0"

[[allow]]
what = "constant_output"
names = ["apb_prdata[17]", "apb_prdata[18]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[26]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]",
         "res_data[36]", "res_data[37]", "res_data[38]", "res_data[39]", "res_data[40]", "res_data[41]", "res_data[42]", "res_data[43]", "res_data[44]", "res_data[45]", "res_data[46]"]
reason = "no readable register sets these read data bits (ID is 0x4B4901xx, the rest are 16 bits wide), and bits 46:36 of a result are zero by its format"

# Own checks, each shown to catch a planted fault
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

[[fault]]
name = "scan_link_broken"
build = "python3 tests/faults/scan_link_broken.py build/final/kalyke_ifs.v build/stitch/chains.tsv"
command = "bash checks/scan_shift.sh"
says = "FAIL chain 0"
needs = ["build/final/kalyke_ifs.v", "build/stitch/chains.tsv"]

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

# Supply feed points: one bump per rail on a 50 um grid, the VSS grid offset by half a pitch in both
# directions, each bump on the nearest M9 strap of its net (VDD straps at x = 8.28 + 20k um, VSS at 5.08 + 20k).
[power]
workload = "test=workload,seed=1"
sources.VDD = [["M9", 28.28, 25.0], ["M9", 68.28, 25.0], ["M9", 128.28, 25.0], ["M9", 28.28, 75.0], ["M9", 68.28, 75.0], ["M9", 128.28, 75.0]]
sources.VSS = [["M9", 5.08, 50.0], ["M9", 45.08, 50.0], ["M9", 105.08, 50.0], ["M9", 145.08, 50.0], ["M9", 5.08, 100.0], ["M9", 45.08, 100.0], ["M9", 105.08, 100.0], ["M9", 145.08, 100.0]]
