# Kalyke-IFS ECO on the routed database: port isolation and timing repair
#
# Included after flow/backend.mk, whose stamp, OPENROAD, database names and stream rule it uses.

# settings
ECO_DIR ?= build/eco
ECO_INPUT ?= $(FINAL_DB)
ECO_DB := $(ECO_DIR)/$(DESIGN).odb
export ECO_START_DEF := $(dir $(ECO_INPUT))$(DESIGN).def
ECO_GDS := $(ECO_DIR)/$(DESIGN).gds

# Parasitics of the input by corner: sign-off's own (its --out folder's parasitics/SS.spef and FF.spef)
# when ECO_SIGNOFF is set, else the final stage's extraction.
ECO_SIGNOFF ?=
ECO_SPEF_SLOW ?= $(if $(ECO_SIGNOFF),$(ECO_SIGNOFF)/parasitics/SS.spef,$(dir $(ECO_INPUT))$(DESIGN).spef)
ECO_SPEF_FAST ?= $(if $(ECO_SIGNOFF),$(ECO_SIGNOFF)/parasitics/FF.spef,$(dir $(ECO_INPUT))$(DESIGN).spef)

# The sign-off modes, main mode first. Only the main mode is repaired by repair_timing; hold misses in the
# others get delay cells at their endpoints.
ECO_MODES := func=constraints/kalyke_ifs_func.sdc shift=constraints/kalyke_ifs_shift.sdc
ECO_MODE_NAMES := $(foreach mode,$(ECO_MODES),$(firstword $(subst =, ,$(mode))))
ECO_SDCS := $(foreach mode,$(ECO_MODES),$(lastword $(subst =, ,$(mode))))

# Hold is repaired 5 ps past the SDC's uncertainty, since the new nets are timed on placement estimates
# until the ECO database is extracted.
export ECO_HOLD_MARGIN := 5
export ECO_SETUP_MARGIN := 0
export ECO_DELAY_CELL := BUFx2_ASAP7_75t_L
# BUFx2's fast-corner delay at light load, with the early derate
export ECO_DELAY_PS := 10

# Port isolation. An output port that shares its net gets a buffer of its own, BUFx4 as the specification's
# port driver. Into the 5 fF port load at SS it takes 41 ps and gives a 24 ps edge, where BUFx2 gives 36 ps, and
# the res_ paths keep 382 ps of slack. A constant output gets a tie cell of its own. scan_en is buffered at its
# pin by the scan-enable tree's branch buffer, because it fans out to four branches over 205 um of wire and only
# switches in the shift mode, at 10 ns.
export ECO_PORT_BUFFER := BUFx4_ASAP7_75t_L
export ECO_INPUT_BUFFER := BUFx6f_ASAP7_75t_L
export ECO_INPUT_BUFFERS ?= scan_en

# Pins whose nets lose their wires before routing, for a pin that stopped an earlier round (DRT-1231)
export ECO_REROUTE_PINS ?=

ECO_SETTINGS := $(ECO_MODES) $(ECO_PORT_BUFFER) $(ECO_INPUT_BUFFER) $(ECO_INPUT_BUFFERS) $(ECO_REROUTE_PINS) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_DELAY_CELL) $(ECO_DELAY_PS) \
                $(FILL_CELLS) $(ROUTE_THREADS)

.PHONY: eco eco-clean

eco: $(ECO_DB) $(ECO_GDS)

eco-clean:
	rm -rf $(ECO_DIR)

$(ECO_DIR)/inputs.sha: $(ECO_INPUT) FORCE
	$(call stamp,eco,$(BACKEND_INPUTS) flow/eco.tcl flow/eco_timing.tcl flow/net_diff.py flow/port_report.py flow/backend_report.tcl $(FLOW_SDC_FILES) $(ECO_SDCS) \
	  $(ECO_INPUT) $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST),$(ECO_SETTINGS))

# timing of every mode before, the ECO on the main mode, then every mode again on the ECO's extraction
$(ECO_DB): $(ECO_DIR)/inputs.sha
	@rm -f $(ECO_DIR)/hold_*.tsv $(ECO_DIR)/timing_*.txt $(ECO_DIR)/route_drc.rpt
	@$(foreach mode,$(ECO_MODES),\
	  echo "eco: timing before, $(firstword $(subst =, ,$(mode)))"; \
	  STAGE_DIR=$(ECO_DIR) ECO_MODE=$(firstword $(subst =, ,$(mode))) ECO_SDC=$(lastword $(subst =, ,$(mode))) \
	  ECO_LABEL=before STAGE_INPUT=$(ECO_INPUT) ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) \
	  $(OPENROAD) -exit flow/eco_timing.tcl > $(ECO_DIR)/timing_before_$(firstword $(subst =, ,$(mode))).log 2>&1 \
	  || { tail -20 $(ECO_DIR)/timing_before_$(firstword $(subst =, ,$(mode))).log; exit 1; };)
	STAGE_DIR=$(ECO_DIR) STAGE_INPUT=$(ECO_INPUT) ECO_MODES="$(ECO_MODES)" \
	  ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco.log; rm -f $@; exit 1; }
	@$(foreach mode,$(ECO_MODES),\
	  echo "eco: timing after, $(firstword $(subst =, ,$(mode)))"; \
	  STAGE_DIR=$(ECO_DIR) ECO_MODE=$(firstword $(subst =, ,$(mode))) ECO_SDC=$(lastword $(subst =, ,$(mode))) \
	  ECO_LABEL=after STAGE_INPUT=$@ ECO_SPEF_SLOW=$(ECO_DIR)/$(DESIGN).spef ECO_SPEF_FAST=$(ECO_DIR)/$(DESIGN).spef \
	  $(OPENROAD) -exit flow/eco_timing.tcl > $(ECO_DIR)/timing_after_$(firstword $(subst =, ,$(mode))).log 2>&1 \
	  || { tail -20 $(ECO_DIR)/timing_after_$(firstword $(subst =, ,$(mode))).log; exit 1; };)
	@for label in before after; do \
	  db=$$([ $$label = before ] && echo $(ECO_INPUT) || echo $@); \
	  $(OPENROAD_PY) -exit flow/port_report.py --db $$db --output $(ECO_DIR)/ports_$$label.tsv \
	    > $(ECO_DIR)/ports_$$label.txt 2>&1 || { cat $(ECO_DIR)/ports_$$label.txt; exit 1; }; \
	  echo "== ports $$label"; grep -v -e '^\[' -e '^swig' $(ECO_DIR)/ports_$$label.txt; done
	@cat $(ECO_DIR)/eco_summary.txt
	@for mode in $(ECO_MODE_NAMES); do for label in before after; do \
	  echo "== $$label, $$mode"; cat $(ECO_DIR)/timing_$${label}_$$mode.txt; done; done

# GDS from the ECO's DEF, by the back end's stream script
$(ECO_GDS): $(ECO_DB) flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(ECO_DIR)/$(DESIGN).def --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(GDS_FILES) --allow-empty "fake.*" \
	  --output $@ > $(ECO_DIR)/stream_gds.log 2>&1 || { cat $(ECO_DIR)/stream_gds.log; exit 1; }
	@grep INFO $(ECO_DIR)/stream_gds.log
