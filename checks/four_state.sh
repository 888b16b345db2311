#!/usr/bin/env bash
# Icarus run of the RTL in four states: every valid, ready and APB response output is known after reset.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${CHECK_OUT:-${BUILD:-build}/checks/four_state}
mkdir -p "$out"
# Icarus reads no bind statement, so the bound SRAM gate check stays out of this run.
# DESIGN_JSON names another design file, such as the patched copy of revision B.
design=${DESIGN_JSON:-design.json}
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if "sim/checks/" not in f))' "$design")
# The design's top module, include folders and defines, such as the derivative's lane count
options=$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1]))
print(" ".join(["-DIFS_DUT=" + design["top"]] + ["-I" + folder for folder in design.get("inc", [])]
               + ["-D" + define for define in design.get("defines", [])]))' "$design")

iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb $options \
  checks/models/ICGx1_ASAP7_75t_L.v sim/macros/*.sv "${rtl[@]}" checks/four_state_tb.sv
timeout 600 vvp -n "$out/four_state.vvp" | tee "$out/four_state.log"
grep -q "^FOUR_STATE PASS" "$out/four_state.log"
