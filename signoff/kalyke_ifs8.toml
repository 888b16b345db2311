# Kalyke-IFS8 sign-off: the eight-lane derivative at revision B, 1.125 GHz
include = ["signoff/kalyke_ifs8.limits.toml"]

# The RTL and bench with the revision B patches applied, at eight lanes, copied to build/ifs8/src by make ifs8-src
design = "build/ifs8/design.json"

# SRAM macros with our own simulation models
[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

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

# Unused bits of the port formats in revision B
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
         "ref_data[60]", "ref_data[61]", "ref_data[62]", "ref_data[63]"]
reason = "no register is wider than 16 bits, and a window beat carries its six samples in bits 59:0"

[[allow]]
what = "constant_output"
names = ["apb_prdata[17]", "apb_prdata[18]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[26]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]",
         "res_data[36]", "res_data[37]", "res_data[38]", "res_data[39]", "res_data[40]", "res_data[41]", "res_data[42]", "res_data[43]", "res_data[44]", "res_data[45]"]
reason = "no readable register sets these read data bits (ID is 0x4B49_0208, the rest are 16 bits wide), and bits 45:36 of a revision B result are zero by its format"

# Bit 46 inverted in the RTL patch: the derivative's bench must fail
[[fault]]
patch = "tests/faults/eco_bit46_inverted.patch"
build = "make ifs8-src"
fails = "bench"

# The intermediate macros' clock gate opens only on writes: the bench misses no result, and the gate check names
# the macro
[[fault]]
patch = "tests/faults/inter_gate_on_write.patch"
build = "make ifs8-src"
fails = "bench"

# layout: modes, files, power and layout checks follow
