#!/usr/bin/env bash
# Shift simulation (Icarus) through all 8 chains of a netlist, cells modelled from the kit's Liberty.
# NETLIST is the final netlist and CHAINS the stitcher's chain table (chain, position, instance, cell, clock).
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
# DUT names the netlist's top module, such as the derivative's kalyke_ifs8.
dut=${DUT:-kalyke_ifs}
netlist=${NETLIST:-$build/final/$dut.v}
chains=${CHAINS:-$build/cts/chains.tsv}
out=${CHECK_OUT:-$build/checks/scan_shift}
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
for file in "$netlist" "$chains"; do
  test -f "$file" || { echo "FAIL setup: $file is missing"; exit 1; }
done
mkdir -p "$out"

# Cell models from Liberty. The clock gates have a state table that Yosys cannot read, so they get our model.
libs=""
for flavour in LVT SLVT; do
  libs+=" $lib/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib $lib/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz"
  libs+=" $lib/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz $lib/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz"
  libs+=" $lib/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz"
done
yosys -q -p "$(for file in $libs; do echo -n "read_liberty -ignore_miss_func $file; "; done) write_verilog -noattr $out/cells.v"
for cell in $(grep -o 'ICGx[0-9a-zA-Z]*_ASAP7_75t_S\?L' "$netlist" | sort -u); do
  sed "s/ICGx1_ASAP7_75t_L/$cell/" checks/models/ICGx1_ASAP7_75t_L.v
done > "$out/clock_gates.v"
# taps, fill and decap carry no logic
for cell in $(grep -o '\b\(TAPCELL\|FILLER\|DECAP\)[0-9a-zA-Z_]*_ASAP7_75t_[A-Z]*' "$netlist" | sort -u); do
  echo "module $cell (); endmodule"
done >> "$out/clock_gates.v"

# expected lengths: scan flops per chain, the lockup latch adds no cycle
lengths=$(awk -F'\t' '$1 ~ /^[0-9]+$/ && $4 ~ /^SDFH/ { count[$1]++ } END { for (k = 0; k < 8; k++) printf "+length%d=%d ", k, count[k] }' "$chains")
echo "expected $lengths"

iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -DIFS_DUT="$dut" \
  "$out/cells.v" "$out/clock_gates.v" sim/macros/*.sv "$netlist" checks/scan_shift_tb.sv
timeout 1800 vvp -n "$out/scan_shift.vvp" $lengths | tee "$out/scan_shift.log"
grep -q "^scan_shift: 0 failed" "$out/scan_shift.log"
