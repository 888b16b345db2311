# Kalyke-IFS revision B: a metal-only ECO on the routed base with spare cells
#
# Included after flow/backend.mk, whose stamp, OPENROAD, database names and stream rule it uses. rtl/ and tb/
# stay as frozen; the patches in eco/ are applied to a copy under build/eco/src.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/revision_b_rtl.patch eco/revision_b_bench.patch
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_NETLIST := $(ECO_DIR)/synth/$(DESIGN).v
ECO_DB := $(ECO_DIR)/$(DESIGN).odb
ECO_GDS := $(ECO_DIR)/$(DESIGN).gds
ECO_INPUT := $(FINAL_DB)
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
# everything that the patches may touch, copied whole
ECO_COPIED := design.json rtl tb sim tests/cases

# The patch is mapped onto these kinds only, as the spare groups hold them. BUFx4 stays out of the mapping
# and drives a changed output port, and HB2xp67 is kept for hold.
ECO_SPARE_CELLS := INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L \
                   AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
ECO_PORT_BUFFER := BUFx4_ASAP7_75t_L
# the LVT slow-corner Liberty of the combinational cells, for the mapping
ECO_MAP_LIBS := $(filter-out %_SEQ_LVT_SS_nldm_220123.lib,$(call cell_libs,LVT,SS))
ECO_REACH := 40
# Hold on a new register input is held to the register class's margin of the flow (HOLD_MARGIN), on
# placement estimates for the new nets.
export ECO_HOLD_MARGIN := $(HOLD_MARGIN)
ECO_SETTINGS := $(ECO_SPARE_CELLS) $(ECO_PORT_BUFFER) $(ECO_REACH) $(ECO_HOLD_MARGIN) $(FILL_CELLS) $(ROUTE_THREADS)

.PHONY: eco-src eco-synth eco eco-paths eco-clean

eco-src: $(ECO_DESIGN)
eco-synth: $(ECO_NETLIST)
eco: $(ECO_DB) $(ECO_GDS)

eco-clean:
	rm -rf $(ECO_DIR)

# patched copy of the sources, and its design file
$(ECO_DIR)/src.sha: FORCE
	$(call stamp,eco-src,$(ECO_PATCHES) design.json $(shell find $(ECO_COPIED) -type f | sort),)

$(ECO_DESIGN): $(ECO_DIR)/src.sha flow/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r design.json rtl tb sim $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch < $$patch || { echo "FAIL $$patch does not apply" >&2; exit 1; }; \
	done
	$(PYTHON_EXE) flow/eco_design.py --design $(ECO_SRC)/design.json --prefix $(ECO_SRC) --output $@

# synthesis of the patched RTL, by the base's own script
$(ECO_DIR)/synth/inputs.sha: $(ECO_DESIGN) FORCE
	$(call stamp,eco-synth,$(COMMON_INPUTS) flow/synth.tcl flow/abc.script $(ECO_DESIGN) $(ECO_RTL_FILES),)

$(ECO_NETLIST): $(ECO_DIR)/synth/inputs.sha
	STAGE_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)" $(YOSYS) -c flow/synth.tcl > $(ECO_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }
	@grep -E "Number of cells|Chip area" $(ECO_DIR)/synth/stat.txt | head -3

# changed logic against the base by register name, mapped onto spare kinds and placed on free spares,
# then reconnected and routed on the base's routed database
$(ECO_DIR)/inputs.sha: $(ECO_NETLIST) $(ECO_INPUT) FORCE
	$(call stamp,eco,$(BACKEND_INPUTS) flow/eco_diff.py flow/eco_map.tcl flow/eco_assign.py flow/eco.tcl flow/net_diff.py \
	  $(FLOW_SDC_FILES) $(ECO_NETLIST) $(ECO_INPUT) $(FINAL_DIR_NETLIST),$(ECO_SETTINGS))

FINAL_DIR_NETLIST := $(BUILD)/final/$(DESIGN).v
$(ECO_DB): $(ECO_DIR)/inputs.sha
	@mkdir -p $(ECO_DIR)/patch
	@date +%s > $(ECO_DIR)/start_seconds
	$(PYTHON_EXE) flow/eco_diff.py --new $(ECO_NETLIST) --base $(FINAL_DIR_NETLIST) --liberty $(SLOW_LIBS) \
	  --spare-cells $(ECO_SPARE_CELLS) --dont-use $(ECO_DIR)/patch/dont_use.txt \
	  --logic $(ECO_DIR)/patch/logic.v --report $(ECO_DIR)/patch/changed.tsv 2>&1 | tee $(ECO_DIR)/patch/diff.log
	ECO_STAGE=$(ECO_DIR)/patch ECO_LOGIC=$(ECO_DIR)/patch/logic.v ECO_LIBS="$(ECO_MAP_LIBS)" \
	  ECO_DONT_USE=$(ECO_DIR)/patch/dont_use.txt ECO_MAPPED=$(ECO_DIR)/patch/mapped.v \
	  $(YOSYS) -c flow/eco_map.tcl > $(ECO_DIR)/patch/map.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/patch/map.log; exit 1; }
	@grep -A20 "Number of cells" $(ECO_DIR)/patch/patch_stat.txt | grep -E "cells|_ASAP7" || true
	$(OPENROAD_PY) -exit flow/eco_assign.py --db $(ECO_INPUT) --report $(ECO_DIR)/patch/changed.tsv \
	  --mapped $(ECO_DIR)/patch/mapped.v --port-buffer $(ECO_PORT_BUFFER) --reach $(ECO_REACH) \
	  --edits $(ECO_DIR)/patch/edits.tsv --used $(ECO_DIR)/patch/spares_used.tsv \
	  --endpoints $(ECO_DIR)/patch/endpoints.txt 2>&1 | tee $(ECO_DIR)/patch/assign.log
	@! grep -q "ERROR ECO" $(ECO_DIR)/patch/assign.log
	@rm -f $(ECO_DIR)/access_pins.txt $(ECO_DIR)/eco_attempt*.log
	@for attempt in 1 2 3; do \
	  STAGE_DIR=$(ECO_DIR) STAGE_INPUT=$(ECO_INPUT) ECO_EDITS=$(ECO_DIR)/patch/edits.tsv ECO_ENDPOINTS=$(ECO_DIR)/patch/endpoints.txt \
	    ECO_ACCESS_PINS=$(ECO_DIR)/access_pins.txt ECO_START_DEF=$(dir $(ECO_INPUT))$(DESIGN).def \
	    $(OPENROAD) -exit flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 && exit 0; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_DIR)/eco.log); \
	  if [ -z "$$pins" ]; then tail -20 $(ECO_DIR)/eco.log; rm -f $@; exit 1; fi; \
	  echo "ECO attempt $$attempt: no access point at $$pins, whose net is rerouted in the next attempt"; \
	  echo "$$pins" >> $(ECO_DIR)/access_pins.txt; mv $(ECO_DIR)/eco.log $(ECO_DIR)/eco_attempt$$attempt.log; \
	done; rm -f $@; exit 1
	@echo "stage_seconds $$(( $$(date +%s) - $$(cat $(ECO_DIR)/start_seconds) ))" >> $(ECO_DIR)/eco_summary.txt
	@cat $(ECO_DIR)/eco_summary.txt

# GDS from the ECO's DEF, by the back end's stream script
$(ECO_GDS): $(ECO_DB) flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(ECO_DIR)/$(DESIGN).def --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(GDS_FILES) --allow-empty "fake.*" \
	  --output $@ > $(ECO_DIR)/stream_gds.log 2>&1 || { cat $(ECO_DIR)/stream_gds.log; exit 1; }
	@grep INFO $(ECO_DIR)/stream_gds.log

# The new paths at both grades: setup at SS and hold at FF on the ECO's extraction, the port-register skew
# and the driver of each changed output
ECO_PATH_PORTS := res_data[46] apb_prdata[8] apb_prdata[9]
eco-paths: $(ECO_DB)
	@for grade in 1g125 1g25; do \
	  STAGE_INPUT=$(ECO_DB) ECO_SPEF=$(ECO_DIR)/$(DESIGN).spef ECO_GRADE=$$grade ECO_USED=$(ECO_DIR)/patch/spares_used.tsv \
	    ECO_PORTS="$(ECO_PATH_PORTS)" ECO_OUT=$(ECO_DIR)/paths_$$grade.txt \
	    $(OPENROAD) -exit flow/eco_paths.tcl > $(ECO_DIR)/paths_$$grade.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/paths_$$grade.log; exit 1; }; \
	  cat $(ECO_DIR)/paths_$$grade.txt; done
