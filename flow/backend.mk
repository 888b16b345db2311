# Kalyke-IFS back end: scan stitching, clock tree, routing, finishing and hand-off views
#
# Included at the end of the Makefile, whose stamp, OPENROAD and database names it uses. Each stamp also
# depends on its upstream database, so that the upstream stage is built before its content is hashed. A stage's
# stamp holds its scripts and the values of the settings below that it reads, not this file, so that editing
# a later rule or another stage's setting leaves a routed database alone.

PYTHON_EXE ?= python3
SIGNOFF ?= signoff

STITCH_DB := $(BUILD)/stitch/$(DESIGN).odb
CTS_DB := $(BUILD)/cts/$(DESIGN).odb
GRT_DB := $(BUILD)/route/$(DESIGN)_grt.odb
ROUTE_DB := $(BUILD)/route/$(DESIGN).odb
FINAL_DB := $(BUILD)/final/$(DESIGN).odb
FINAL_GDS := $(BUILD)/final/$(DESIGN).gds

# settings, by stage

# scan: the stitch follows global placement, and placement legalises and repairs what it adds
SCAN_CHAINS := 8
SCAN_LOCKUP := DLLx1_ASAP7_75t_L
STITCH_INPUT ?= $(SPARES_DB)
CTS_INPUT ?= $(PLACE_DB)

# port buffers, placed ahead of the tree
export PORT_BUFFER := BUFx4_ASAP7_75t_L

# SRAM clock gates, which stand in for leaf buffers of the register tree: one for each clock pin of the
# eight single-port macros, and two for the register file. They take the leaf gate cell, as does a gate
# that drives two leaf buffers after a wide leaf is split.
export LEAF_GATE_CELL := ICGx5_ASAP7_75t_L
export SRAM_CLOCK_PINS ?= 10

# clock tree: LVT buffers, strong enough for 60 ps at the register pins at the typical corner
export CTS_ROOT_BUFFER := BUFx24_ASAP7_75t_L
export CTS_BUFFERS := BUFx12_ASAP7_75t_L
export CTS_LIBRARY := asap7sc7p5t_INVBUF_LVT_SS_nldm_211120
# Sink clusters no wider than 30 um took the gated branches' spread at SS from 71 to 54 ps. A leaf whose
# registers span more than 60 um (width plus height) is split in two at its own level.
export CTS_CLUSTER_DIAMETER := 30
export CTS_MAX_LEAF_SPAN := 60
# Latency balance after the tree (flow/clock_balance.tcl): a group of registers below a gate or delay buffer whose
# mean arrival at SS lies more than 60% of a buffer's delay from the clock's mean gets a delay buffer fewer or
# more, and then each leaf more than 10 ps early gets a buffer in front of it. A leaf that captures data inputs
# gets a BUFx2 (17 ps) only when it is more than 18 ps early and stays before the mean, which keeps the
# port-register skew under 20 ps without the input hold cells that a leaf at the mean needs. On the first
# 800 ps tree the groups took the spread at SS from 82 to 42 ps, and the leaves to 32 ps.
export CLOCK_BALANCE_BUFFER := BUFx12_ASAP7_75t_L
export CLOCK_BALANCE_ROUNDS := 40
export CLOCK_LEAF_LIMIT := 10
export CLOCK_INPUT_BUFFER := BUFx2_ASAP7_75t_L
export CLOCK_INPUT_LIMIT := 18
# Setup is repaired 30 ps past the SDC at the tree and at global route. In the first 800 ps trial, repair at
# global route reached its 15 ps margin and the hold cells, legalisation and rerouting after it took 11.8 ps
# of that back (+3.3 ps), which is about what the 889 ps flow lost from the tree to extraction.
export SETUP_MARGIN := 30
# Hold margins by class are the largest loss from global route to extraction that release 1.2 measured
# among paths within 35 ps of the uncertainty (build/hold/hold_classes.md), plus 4 ps: register and scan-hop
# paths lost at most 10.2 ps (14 ps), port inputs 13.8 (18), SRAM inputs 14.6 (19). The first flop of each
# chain keeps 30 ps, since scan_in[0] lies 112 um from its pin and lost 24 ps in backend run 7. The margin
# also covers the few picoseconds by which a top's flat timing reads a block's hold worse than the block alone.
export HOLD_MARGIN := 14
export HOLD_EXTRA := port 4 scan_port 16 sram 5
export HOLD_UNCERTAINTY := 8
# Hold is repaired with the kit's hold buffers, which the platform's xp rule bars from every other use. At the
# fast corner and a light load an HB4xp67 gives about two and a half times the delay of a BUFx2 for 1.4 times
# its area, so the clock-tree stage of backend run 10 placed 829 of them where BUFx2 alone had taken 2,146.
# Hold repair keeps 15 ps of setup slack, because without it the delay cells landed on setup-critical paths and
# took setup at SS from +14.2 to +1.4 ps. Repair takes the HB4xp67 alone, so the cells are sized down afterwards on
# paths with less than SETUP_MARGIN of setup slack (flow/hold_trim.tcl), smallest first: HOLD_CELLS keeps that order.
export HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export HOLD_SETUP_MARGIN := 15

# routing
export ROUTE_THREADS ?= 8

# finishing
export FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export TYPICAL_LIBS := $(call cell_libs,LVT,TT) $(call cell_libs,SLVT,TT)
GDS_FILES := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH := $(KIT_DIR)/KLayout/asap7.lyt

# the settings that each stage's stamp holds
STITCH_SETTINGS := $(SCAN_CHAINS) $(SCAN_LOCKUP)
REPAIR_SETTINGS := $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_EXTRA) $(HOLD_UNCERTAINTY) $(HOLD_CELLS) $(HOLD_SETUP_MARGIN)
CTS_SETTINGS := $(SPARE_FLOPS_PER_CHAIN) $(PORT_BUFFER) $(LEAF_GATE_CELL) $(SRAM_CLOCK_PINS) $(STITCH_SETTINGS) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_LIBRARY) $(CTS_CLUSTER_DIAMETER) $(CTS_MAX_LEAF_SPAN) $(CLOCK_BALANCE_BUFFER) $(CLOCK_BALANCE_ROUNDS) $(CLOCK_LEAF_LIMIT) $(CLOCK_INPUT_BUFFER) $(CLOCK_INPUT_LIMIT) $(REPAIR_SETTINGS)
ROUTE_SETTINGS := $(ROUTE_THREADS) $(ROUTE_END_ITERATION)
FINAL_SETTINGS := $(FILL_CELLS) $(TYPICAL_LIBS)

# sign-off
SIGNOFF_JOBS := 8
SIGNOFF_PAIR_JOBS := 7

# views
VIEW_CORNERS := slow typical fast
VIEWS_DIR := $(BUILD)/views
VIEW_MODES := func shift
# The 1.125 GHz grade's views keep the plain names; the 1.25 GHz grade's carry 1g25_.
VIEW_GRADES := _ _1g25_
# generated hand-off files that are also kept, committed, in views/
VIEWS_COMMITTED := $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(DESIGN)$(grade)$(mode).sdc)) scan_chains.rst \
                   spare_cells.rst
VIEW_FILES := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef \
              $(foreach grade,$(VIEW_GRADES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)$(grade)$(corner).lib)) \
              $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED))

BACKEND_INPUTS := $(COMMON_INPUTS) flow/load.tcl

.PHONY: stitch cts grt route final gds views views-update check-views signoff backend-clean

stitch: $(STITCH_DB)
cts: $(CTS_DB)
grt: $(GRT_DB)
route: $(ROUTE_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)
views: $(VIEW_FILES)

# scan chains by location
$(BUILD)/stitch/inputs.sha: $(STITCH_INPUT) FORCE
	$(call stamp,stitch,$(BACKEND_INPUTS) flow/scan_stitch.py $(STITCH_INPUT),$(STITCH_SETTINGS))

$(STITCH_DB): $(BUILD)/stitch/inputs.sha
	$(OPENROAD_PY) -exit flow/scan_stitch.py \
	  --input $(STITCH_INPUT) --output $@ --chains-file $(BUILD)/stitch/chains.tsv \
	  --chains $(SCAN_CHAINS) --lockup $(SCAN_LOCKUP) > $(BUILD)/stitch/stitch.log 2>&1 \
	  || { tail -20 $(BUILD)/stitch/stitch.log; exit 1; }
	@grep "SCAN" $(BUILD)/stitch/stitch.log

# clock trees, the scan chains ordered again by clock leaf, and repair at both corners
CHAINS_FILE := $(BUILD)/cts/chains.tsv
$(BUILD)/cts/inputs.sha: $(CTS_INPUT) FORCE
	$(call stamp,cts,$(BACKEND_INPUTS) flow/cts.tcl flow/clock_balance.tcl flow/ports.tcl flow/scan_stitch.py flow/cts_repair.tcl flow/hold_margin.tcl flow/hold_trim.tcl flow/slice_hold.tcl flow/backend_report.tcl $(FLOW_SDC_FILES) $(SLICE_SITES) $(CTS_INPUT),$(CTS_SETTINGS))

$(CTS_DB): $(BUILD)/cts/inputs.sha
	STAGE_DIR=$(BUILD)/cts STAGE_INPUT=$(CTS_INPUT) $(OPENROAD) -exit flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 \
	  || { tail -20 $(BUILD)/cts/cts.log; exit 1; }
	$(OPENROAD_PY) -exit flow/scan_stitch.py --order leaf \
	  --input $(BUILD)/cts/tree.odb --output $(BUILD)/cts/ordered.odb --chains-file $(CHAINS_FILE) \
	  --chains $(SCAN_CHAINS) --lockup $(SCAN_LOCKUP) --spares-per-chain $(SPARE_FLOPS_PER_CHAIN) > $(BUILD)/cts/order.log 2>&1 \
	  || { tail -20 $(BUILD)/cts/order.log; exit 1; }
	@grep "SCAN" $(BUILD)/cts/order.log
	STAGE_DIR=$(BUILD)/cts STAGE_INPUT=$(BUILD)/cts/ordered.odb $(OPENROAD) -exit flow/cts_repair.tcl > $(BUILD)/cts/repair.log 2>&1 \
	  || { tail -20 $(BUILD)/cts/repair.log; exit 1; }
	@cat $(BUILD)/cts/summary.rpt

# global routing and repair on its parasitics
$(BUILD)/route/grt.sha: $(CTS_DB) FORCE
	$(call stamp,grt,$(BACKEND_INPUTS) flow/global_route.tcl flow/hold_margin.tcl flow/hold_trim.tcl flow/slice_hold.tcl flow/backend_report.tcl $(FLOW_SDC_FILES) $(SLICE_SITES) $(CTS_DB),$(REPAIR_SETTINGS))

$(GRT_DB): $(BUILD)/route/grt.sha
	STAGE_DIR=$(BUILD)/route STAGE_INPUT=$(CTS_DB) $(OPENROAD) -exit flow/global_route.tcl > $(BUILD)/route/global_route.log 2>&1 \
	  || { tail -20 $(BUILD)/route/global_route.log; exit 1; }
	@cat $(BUILD)/route/grt_summary.rpt

# detailed routing
$(BUILD)/route/route.sha: $(GRT_DB) FORCE
	$(call stamp,route,$(BACKEND_INPUTS) flow/route.tcl $(GRT_DB),$(ROUTE_SETTINGS))

$(ROUTE_DB): $(BUILD)/route/route.sha
	STAGE_DIR=$(BUILD)/route $(OPENROAD) -exit flow/route.tcl > $(BUILD)/route/route.log 2>&1 \
	  || { tail -20 $(BUILD)/route/route.log; exit 1; }
	@cat $(BUILD)/route/route_summary.txt

# fill, final database, netlist, parasitics and figures
$(BUILD)/final/inputs.sha: $(ROUTE_DB) FORCE
	$(call stamp,final,$(BACKEND_INPUTS) flow/finish.tcl flow/clock_slew.tcl flow/backend_report.tcl $(FLOW_SDC_FILES) $(SLICE_SITES) $(ROUTE_DB),$(FINAL_SETTINGS))

$(FINAL_DB): $(BUILD)/final/inputs.sha
	QT_QPA_PLATFORM=offscreen STAGE_DIR=$(BUILD)/final STAGE_INPUT=$(ROUTE_DB) $(OPENROAD) -exit flow/finish.tcl > $(BUILD)/final/finish.log 2>&1 \
	  || { tail -20 $(BUILD)/final/finish.log; exit 1; }
	STAGE_DIR=$(BUILD)/final $(OPENROAD) -exit flow/clock_slew.tcl > $(BUILD)/final/clock_slew.log 2>&1 \
	  || { tail -20 $(BUILD)/final/clock_slew.log; exit 1; }
	@cat $(BUILD)/final/summary.txt $(BUILD)/final/clock_slew.txt

# GDS from the final DEF
$(FINAL_GDS): $(FINAL_DB) flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(BUILD)/final/$(DESIGN).def --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(GDS_FILES) --allow-empty "fake.*" \
	  --output $@ > $(BUILD)/final/stream_gds.log 2>&1 || { cat $(BUILD)/final/stream_gds.log; exit 1; }
	@grep INFO $(BUILD)/final/stream_gds.log

# Hand-off views, from the ECO's database: revision B is what ships.
HANDOFF_DIR := $(BUILD)/eco
HANDOFF_DB := $(HANDOFF_DIR)/$(DESIGN).odb
export VIEW_DB := $(HANDOFF_DB)
export VIEW_SPEF := $(HANDOFF_DIR)/$(DESIGN).spef

$(VIEWS_DIR)/$(DESIGN).lef: $(HANDOFF_DB) flow/abstract.tcl
	@mkdir -p $(VIEWS_DIR)
	STAGE_DIR=$(VIEWS_DIR) $(OPENROAD) -exit flow/abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }

# Timing views come from the func mode's SDC without its input driver, which write_timing_model would
# otherwise count into every arc. Each grade has its own, since the reset bounds follow the period.
$(VIEWS_DIR)/$(DESIGN)_views.sdc: constraints/kalyke_ifs_func.sdc constraints/kalyke_ifs_flow.sdc
	@mkdir -p $(VIEWS_DIR)
	{ echo "# generated by flow/backend.mk from the func and flow SDCs, without set_driving_cell"; \
	  grep -v '^\s*set_driving_cell' constraints/kalyke_ifs_flow.sdc; \
	  grep -v -e '^\s*source .*kalyke_ifs_flow.sdc' constraints/kalyke_ifs_func.sdc; } > $@

$(VIEWS_DIR)/$(DESIGN)_1g25_views.sdc: constraints/kalyke_ifs_func.sdc constraints/kalyke_ifs_flow.sdc
	@mkdir -p $(VIEWS_DIR)
	{ echo "# generated by flow/backend.mk from the func and flow SDCs at the 1.25 GHz grade, without set_driving_cell"; \
	  echo "set ifs_grade 1g25"; \
	  grep -v '^\s*set_driving_cell' constraints/kalyke_ifs_flow.sdc; \
	  grep -v -e '^\s*source .*kalyke_ifs_flow.sdc' constraints/kalyke_ifs_func.sdc; } > $@

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DB) $(VIEWS_DIR)/$(DESIGN)_views.sdc flow/views.tcl
	STAGE_DIR=$(VIEWS_DIR) VIEW_CORNER=$* VIEW_GRADE=1g125 $(OPENROAD) -exit flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN)_1g25_%.lib: $(HANDOFF_DB) $(VIEWS_DIR)/$(DESIGN)_1g25_views.sdc flow/views.tcl
	STAGE_DIR=$(VIEWS_DIR) VIEW_CORNER=$* VIEW_GRADE=1g25 $(OPENROAD) -exit flow/views.tcl > $(VIEWS_DIR)/views_1g25_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/views_1g25_$*.log; exit 1; }

# One extraction serves every corner, because the kit has a single set of extraction rules, so it is handed over
# once under the design's name, with a comment line that says so.
$(VIEWS_DIR)/$(DESIGN).spef: $(HANDOFF_DB)
	@mkdir -p $(VIEWS_DIR)
	{ echo "// $(DESIGN): one extraction with the kit's only rule set (rcx_patterns.rules), for the SS, TT and FF corners alike"; \
	  cat $(VIEW_SPEF); } > $@

$(VIEWS_DIR)/$(DESIGN).gds: $(HANDOFF_DIR)/$(DESIGN).gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).v: $(HANDOFF_DB)
	@mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_DIR)/$(DESIGN).v $@

# Hand-off SDC of each mode, written out flat from the committed constraints on the routed block
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_DB) constraints/$(DESIGN)_%.sdc $(FLOW_SDC) flow/handoff_sdc.tcl
	@mkdir -p $(VIEWS_DIR)
	HANDOFF_MODE=$* HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(VIEW_SPEF) HANDOFF_OUTPUT=$@ \
	  $(OPENROAD) -exit flow/handoff_sdc.tcl > $(VIEWS_DIR)/handoff_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/handoff_$*.log; exit 1; }
	@tail -1 $(VIEWS_DIR)/handoff_$*.log

# scan chain table for the test team, traced in the hand-off netlist
$(VIEWS_DIR)/scan_chains.rst: $(VIEWS_DIR)/$(DESIGN).v $(CHAINS_FILE) flow/scan_table.py
	$(PYTHON_EXE) flow/scan_table.py --chains $(CHAINS_FILE) --netlist $(VIEWS_DIR)/$(DESIGN).v --output $@

# spare cells by kind and region, and those in use
$(VIEWS_DIR)/spare_cells.rst: $(HANDOFF_DB) $(BUILD)/spares/spares.tsv flow/spare_table.py
	@mkdir -p $(VIEWS_DIR)
	$(OPENROAD_PY) -exit flow/spare_table.py --db $(HANDOFF_DB) --spares $(BUILD)/spares/spares.tsv --bins $(SPARE_BINS) \
	  --output $@ > $(VIEWS_DIR)/spare_table.log 2>&1 || { tail -20 $(VIEWS_DIR)/spare_table.log; exit 1; }
	@grep "spare table" $(VIEWS_DIR)/spare_table.log

# Copies the generated hand-off files into views/ to be committed; the sign-off run compares the two.
views-update: $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED))
	cp $^ views/

# The views against the routed block and its sign-off run, which must have run first
check-views: views
	@status=0; \
	$(PYTHON_EXE) checks/views_sdc.py --views $(VIEWS_DIR) --name kalyke_ifs_eco --reference $(BUILD)/signoff_eco/report.json || status=1; \
	$(PYTHON_EXE) checks/views_sdc.py --views $(VIEWS_DIR) --grade 1g25 --name kalyke_ifs_eco_1g25 --reference $(BUILD)/signoff_eco_1g25/report.json \
	  --out $(BUILD)/checks/views_sdc_1g25 || status=1; \
	$(OPENROAD_PY) -exit checks/lef_check.py --lef $(VIEWS_DIR)/$(DESIGN).lef --db $(HANDOFF_DB) || status=1; \
	$(PYTHON_EXE) checks/liberty_ports.py --views $(VIEWS_DIR) --out $(BUILD)/checks/liberty_ports || status=1; \
	$(PYTHON_EXE) checks/liberty_ports.py --views $(VIEWS_DIR) --grade 1g25 --out $(BUILD)/checks/liberty_ports_1g25 || status=1; \
	exit $$status

# The Liberty models' output arcs against flat timing of the block, and each output's own share of its net,
# for the Timing model section of the integration notes
.PHONY: model-figures
model-figures: views
	$(PYTHON_EXE) flow/model_figures.py --views $(VIEWS_DIR) --out $(BUILD)/model_figures --inputs
	$(PYTHON_EXE) flow/model_figures.py --views $(VIEWS_DIR) --grade 1g25 --out $(BUILD)/model_figures_1g25 --inputs

# The base and the ECO to GDS and the views, then the sign-off runs of both databases at both grades and the
# project's own checks. The checks that read the netlist or the layout run on both databases; the views come
# from the ECO's. Every check runs even when an earlier one fails, and the target fails if any of them did.
# The two grades of one database are signed off side by side, each with half of the jobs.
SIGNOFF_PAIRS := kalyke_ifs,kalyke_ifs_1g25 kalyke_ifs_eco,kalyke_ifs_eco_1g25
signoff: views $(FINAL_GDS) $(ECO_GDS) $(ECO_DESIGN)
	@status=0; \
	for pair in $(SIGNOFF_PAIRS); do \
	  for config in $${pair/,/ }; do \
	    out=$(BUILD)/signoff$${config#kalyke_ifs}; \
	    $(SIGNOFF) run -j $(SIGNOFF_PAIR_JOBS) signoff/$$config.toml --out $$out > $$out.log 2>&1 & \
	  done; \
	  for config in $${pair/,/ }; do wait -n || status=1; done; \
	  for config in $${pair/,/ }; do cat $(BUILD)/signoff$${config#kalyke_ifs}.log; done; \
	done; \
	for db in $(FINAL_DB) $(ECO_DB); do \
	  echo "== own checks of $$db"; \
	  $(OPENROAD_PY) -exit checks/floorplan_check.py --db $$db --floorplan-db $(FLOORPLAN_DB) \
	    --settings flow/settings.mk || status=1; \
	  NETLIST=$${db%.odb}.v CHAINS=$(CHAINS_FILE) CHECK_OUT=$(BUILD)/checks/scan_shift_$$(basename $$(dirname $$db)) \
	    bash checks/scan_shift.sh || status=1; \
	  $(OPENROAD_PY) -exit checks/slice_check.py --db $$db --sites $(SLICE_SITES) || status=1; \
	  $(OPENROAD_PY) -exit checks/slvt_share.py --db $$db || status=1; \
	  $(OPENROAD_PY) -exit checks/port_isolation.py --db $$db || status=1; \
	done; \
	echo "== own checks of the RTL, revision A and B"; \
	CHECK_DB=$(STITCH_DB) $(OPENROAD) -exit checks/shift_clocks.tcl || status=1; \
	bash checks/four_state.sh || status=1; \
	DESIGN_JSON=$(ECO_DESIGN) CHECK_OUT=$(BUILD)/checks/four_state_eco bash checks/four_state.sh || status=1; \
	echo "== own checks of the views, from the ECO's database"; \
	$(PYTHON_EXE) checks/views_sdc.py --views $(VIEWS_DIR) --name kalyke_ifs_eco --reference $(BUILD)/signoff_eco/report.json || status=1; \
	$(PYTHON_EXE) checks/views_sdc.py --views $(VIEWS_DIR) --grade 1g25 --name kalyke_ifs_eco_1g25 \
	  --reference $(BUILD)/signoff_eco_1g25/report.json --out $(BUILD)/checks/views_sdc_1g25 || status=1; \
	$(OPENROAD_PY) -exit checks/lef_check.py --lef $(VIEWS_DIR)/$(DESIGN).lef --db $(HANDOFF_DB) || status=1; \
	$(PYTHON_EXE) checks/liberty_ports.py --views $(VIEWS_DIR) --out $(BUILD)/checks/liberty_ports || status=1; \
	$(PYTHON_EXE) checks/liberty_ports.py --views $(VIEWS_DIR) --grade 1g25 --out $(BUILD)/checks/liberty_ports_1g25 || status=1; \
	$(PYTHON_EXE) flow/model_figures.py --views $(VIEWS_DIR) --out $(BUILD)/model_figures --inputs || status=1; \
	$(PYTHON_EXE) flow/model_figures.py --views $(VIEWS_DIR) --grade 1g25 --out $(BUILD)/model_figures_1g25 --inputs || status=1; \
	$(MAKE) --no-print-directory eco-paths || status=1; \
	exit $$status

# Hold slack lost between the global-route estimate and sign-off's extraction, by path class
HOLD_SIGNOFF ?= $(BUILD)/signoff
.PHONY: hold-classes
hold-classes: $(FINAL_DB)
	@mkdir -p $(BUILD)/hold
	STAGE_DIR=$(BUILD)/hold STAGE_INPUT=$(FINAL_DB) HOLD_SPEF_SLOW=$(HOLD_SIGNOFF)/parasitics/SS.spef \
	  HOLD_SPEF_FAST=$(HOLD_SIGNOFF)/parasitics/FF.spef $(OPENROAD) -exit flow/hold_report.tcl > $(BUILD)/hold/hold_report.log 2>&1 \
	  || { tail -20 $(BUILD)/hold/hold_report.log; exit 1; }
	$(PYTHON_EXE) flow/hold_loss.py --grt $(BUILD)/route/grt_hold_paths.tsv --final $(BUILD)/hold/hold_paths.tsv \
	  --buffers $(BUILD)/hold/hold_buffers.tsv | tee $(BUILD)/hold/hold_classes.md

# Hold cells by the register that launches into them and the pins that they delay, with the clock arrival of
# those registers, at the fast corner: by default on the final database and sign-off's extraction; any database
# before detailed routing with HOLD_SOURCES_SPEF empty, on placement estimates.
HOLD_SOURCES_DB ?= $(FINAL_DB)
HOLD_SOURCES_SPEF ?= $(HOLD_SIGNOFF)/parasitics/FF.spef
HOLD_SOURCES_OUT ?= $(BUILD)/hold/hold_sources.txt
.PHONY: hold-sources
hold-sources: $(HOLD_SOURCES_DB)
	@mkdir -p $(dir $(HOLD_SOURCES_OUT))
	STAGE_INPUT=$(HOLD_SOURCES_DB) SPEF=$(HOLD_SOURCES_SPEF) CHECK_SDC=constraints/$(DESIGN)_func.sdc \
	  OUT=$(HOLD_SOURCES_OUT) $(OPENROAD) -exit flow/hold_sources.tcl > $(HOLD_SOURCES_OUT:.txt=.log) 2>&1 \
	  || { tail -20 $(HOLD_SOURCES_OUT:.txt=.log); exit 1; }
	cat $(HOLD_SOURCES_OUT)

backend-clean:
	rm -rf $(BUILD)/stitch $(BUILD)/cts $(BUILD)/route $(BUILD)/final $(BUILD)/views $(BUILD)/signoff $(BUILD)/signoff_1g25 \
	  $(BUILD)/signoff_eco $(BUILD)/signoff_eco_1g25 $(BUILD)/eco
