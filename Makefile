# Kalyke-IFS implementation flow
#
# A stage reruns only when the content of its inputs changes: its inputs.sha is
# rewritten only when their hash moves, and its database depends on that stamp
# alone, so file dates never trigger a rebuild.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export FLOW_DIR := flow

# Build root and variant. The four-lane block builds in build/. A derivative builds in its own root, with its
# settings file read after flow/settings.mk and held in its stamps (make ifs8-place runs
# make BUILD=build/ifs8 VARIANT=ifs8 place).
export BUILD := build
VARIANT :=
VARIANT_SETTINGS := $(if $(VARIANT),flow/$(VARIANT).mk)

include flow/settings.mk
ifneq ($(VARIANT),)
include $(VARIANT_SETTINGS)
-include flow/$(VARIANT)_route.mk
endif

OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS)
OPENROAD_PY := openroad -python -no_splash -threads $(FLOW_THREADS)
YOSYS := yosys

export FLOW_SDC ?= constraints/$(DESIGN)_impl.sdc
# the flow's SDC and the shared one that it sources, for the stamps
FLOW_SDC_FILES := $(FLOW_SDC) constraints/$(DESIGN)_flow.sdc
PYTHON_EXE ?= python3

# floorplan scripts, which a variant may replace
MACRO_SCRIPT ?= flow/macros.py
PIN_SCRIPT ?= flow/pins.py
PDN_SCRIPT ?= flow/pdn.tcl
SLICE_SCRIPT ?= flow/slices.py

NETLIST := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN_DB := $(BUILD)/floorplan/$(DESIGN).odb
PDN_DB := $(BUILD)/pdn/$(DESIGN).odb
SCAN_DB := $(BUILD)/scan/$(DESIGN).odb
SLICES_DB := $(BUILD)/slices/$(DESIGN).odb
GPL_DB := $(BUILD)/gpl/$(DESIGN).odb
STITCH_DB := $(BUILD)/stitch/$(DESIGN).odb
SPARES_DB := $(BUILD)/spares/$(DESIGN).odb
PLACE_DB := $(BUILD)/place/$(DESIGN).odb

.PHONY: all synth floorplan pdn scan slices gpl spares place ci ci-flow ci-checks clean FORCE bump-sources

all: place
synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
scan: $(SCAN_DB)
slices: $(SLICES_DB)
gpl: $(GPL_DB)
spares: $(SPARES_DB)
place: $(PLACE_DB)

# Content stamp: $(call stamp,STAGE,FILES,TEXT). Its lines run under make -n as well, so that a dry run
# lists only the stages whose inputs have changed.
define stamp
	@+mkdir -p $(dir $@)
	@+{ for f in $(2); do test -f $$f || { echo "missing input $$f" >&2; exit 1; }; done; \
	   sha256sum $(2); echo '$(3)'; } | sha256sum > $@.new
	@+if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(1): inputs changed"; fi
endef

COMMON_INPUTS := $(strip flow/settings.mk $(VARIANT_SETTINGS))

# synthesis, whose stamp holds the defines of a variant
SYNTH_SETTINGS := $(RTL_FILES)$(if $(RTL_DEFINES), $(RTL_DEFINES))
$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,synth,$(COMMON_INPUTS) flow/synth.tcl flow/abc.script $(RTL_FILES),$(SYNTH_SETTINGS))

$(NETLIST): $(BUILD)/synth/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json lists none" >&2; exit 1; }
	STAGE_DIR=$(BUILD)/synth $(YOSYS) -c flow/synth.tcl > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -E "Number of cells|Chip area" $(BUILD)/synth/stat.txt | head -3

# floorplan: outline, macros, pins
$(BUILD)/floorplan/inputs.sha: $(NETLIST) FORCE
	$(call stamp,floorplan,$(COMMON_INPUTS) flow/floorplan.tcl $(MACRO_SCRIPT) $(PIN_SCRIPT) $(NETLIST))

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha
	STAGE_DIR=$(BUILD)/floorplan $(OPENROAD) -exit -log $(BUILD)/floorplan/outline.log flow/floorplan.tcl
	STAGE_DIR=$(BUILD)/floorplan $(OPENROAD_PY) -exit $(MACRO_SCRIPT) 2>&1 | tee $(BUILD)/floorplan/macros.log
	STAGE_DIR=$(BUILD)/floorplan $(OPENROAD_PY) -exit $(PIN_SCRIPT) 2>&1 | tee $(BUILD)/floorplan/pins.log

# taps and power grid
$(BUILD)/pdn/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call stamp,pdn,$(COMMON_INPUTS) $(PDN_SCRIPT) $(FLOORPLAN_DB))

$(PDN_DB): $(BUILD)/pdn/inputs.sha
	STAGE_DIR=$(BUILD)/pdn $(OPENROAD) -exit -log $(BUILD)/pdn/pdn.log $(PDN_SCRIPT)

# scan flop swap
$(BUILD)/scan/inputs.sha: $(PDN_DB) FORCE
	$(call stamp,scan,$(COMMON_INPUTS) flow/scan_swap.py $(PDN_DB))

$(SCAN_DB): $(BUILD)/scan/inputs.sha
	STAGE_DIR=$(BUILD)/scan $(OPENROAD_PY) -exit flow/scan_swap.py 2>&1 | tee $(BUILD)/scan/scan_swap.log

# lane register slices, and the ready flops beside their pins
$(BUILD)/slices/inputs.sha: $(SCAN_DB) FORCE
	$(call stamp,slices,$(COMMON_INPUTS) $(SLICE_SCRIPT) flow/port_flops.py $(SCAN_DB))

$(SLICES_DB): $(BUILD)/slices/inputs.sha
	STAGE_DIR=$(BUILD)/slices $(OPENROAD_PY) -exit $(SLICE_SCRIPT) 2>&1 | tee $(BUILD)/slices/slices.log
	STAGE_DIR=$(BUILD)/slices $(OPENROAD_PY) -exit flow/port_flops.py $(PORT_FLOPS) 2>&1 | tee $(BUILD)/slices/port_flops.log

# global placement
$(BUILD)/gpl/inputs.sha: $(SLICES_DB) FORCE
	$(call stamp,gpl,$(COMMON_INPUTS) flow/load.tcl flow/global_place.tcl $(FLOW_SDC_FILES) $(SLICES_DB))

$(GPL_DB): $(BUILD)/gpl/inputs.sha
	STAGE_DIR=$(BUILD)/gpl STAGE_INPUT=$(SLICES_DB) $(OPENROAD) -exit -log $(BUILD)/gpl/global_place.log flow/global_place.tcl

# Spare cells for metal-only changes, placed with the logic before the chains are stitched, so that the
# spare flops join the chains and the clock tree
SPARE_SETTINGS := $(SPARE_SHARE) $(SPARE_BINS) $(SPARE_FLOPS_PER_CHAIN) $(SCAN_CHAINS)
$(BUILD)/spares/inputs.sha: $(GPL_DB) FORCE
	$(call stamp,spares,$(COMMON_INPUTS) flow/spares.py $(GPL_DB),$(SPARE_SETTINGS))

$(SPARES_DB): $(BUILD)/spares/inputs.sha
	$(OPENROAD_PY) -exit flow/spares.py --input $(GPL_DB) --output $@ --table $(BUILD)/spares/spares.tsv \
	  --share $(SPARE_SHARE) --bins $(SPARE_BINS) --chains $(SCAN_CHAINS) --flops-per-chain $(SPARE_FLOPS_PER_CHAIN) > $(BUILD)/spares/spares.log 2>&1 \
	  || { tail -20 $(BUILD)/spares/spares.log; exit 1; }
	@grep "SPARES" $(BUILD)/spares/spares.log

# Repair, detailed placement and placed timing. The scan chains are stitched
# after global placement (flow/backend.mk), so that repair buffers the scan
# enable and detailed placement legalises the lockup latch.
PLACE_INPUT ?= $(STITCH_DB)
$(BUILD)/place/inputs.sha: $(PLACE_INPUT) FORCE
	$(call stamp,place,$(COMMON_INPUTS) flow/load.tcl flow/fanout_tree.py flow/place.tcl flow/report.tcl flow/image.py $(FLOW_SDC_FILES) $(PLACE_INPUT))

$(PLACE_DB): $(BUILD)/place/inputs.sha
	STAGE_DIR=$(BUILD)/place STAGE_INPUT=$(PLACE_INPUT) $(OPENROAD_PY) -exit flow/fanout_tree.py 2>&1 | tee $(BUILD)/place/tree.log
	STAGE_DIR=$(BUILD)/place STAGE_INPUT=$(BUILD)/place/tree.odb $(OPENROAD) -exit -log $(BUILD)/place/place.log flow/place.tcl
	STAGE_DIR=$(BUILD)/place STAGE_INPUT=$(PLACE_DB) $(OPENROAD) -exit -log $(BUILD)/place/report.log flow/report.tcl
	$(PYTHON_EXE) flow/image.py $(BUILD)/place/instances.csv $(BUILD)/place/$(DESIGN).png
	@grep -E "^(setup|hold|cells|area|utilization)" $(BUILD)/place/summary.txt

# Supply feed points for the [power] table of signoff/kalyke_ifs.toml
bump-sources: $(PDN_DB)
	@$(OPENROAD_PY) -exit flow/bump_sources.py --db $(PDN_DB)

# CI: the flow through global placement with its own checks
CI_DB ?= $(GPL_DB)
ci-flow: $(GPL_DB)
	$(MAKE) ci-checks

ci-checks:
	@mkdir -p $(BUILD)/ci
	STAGE_DIR=$(BUILD)/ci STAGE_INPUT=$(CI_DB) $(OPENROAD) -exit -log $(BUILD)/ci/checks.log flow/checks.tcl
	@if grep -E "^\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matched nothing|no .* match)" $(BUILD)/ci/checks.log; then \
	  echo "FAIL: the SDC names objects that do not exist" >&2; exit 1; fi
	@echo "ci-flow: checks passed"

# The eight-lane derivative, stage by stage in its own root from its patched source (make ifs8-place)
IFS8_STAGES := synth floorplan pdn scan slices gpl spares stitch place cts grt route final gds ci-flow
IFS8_TARGETS := $(addprefix ifs8-,$(IFS8_STAGES))
.PHONY: $(IFS8_TARGETS)
$(IFS8_TARGETS): ifs8-%: ifs8-src
	$(MAKE) BUILD=$(IFS8_DIR) VARIANT=ifs8 $*

# The derivative to GDS and its whole sign-off run. Its faults check also runs each own check on the clean build.
.PHONY: ifs8-signoff
ifs8-signoff: ifs8-gds
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/kalyke_ifs8.toml --out $(IFS8_DIR)/signoff

# CI: .ci/run installs the tools and runs this target. The design and bench checks run once for the base,
# at the 1.125 GHz configuration, once for revision B on the patched copy, which fails where a patch no
# longer applies, and once for the eight-lane derivative with its coverage and mutants; the lock check of both grades runs with their early
# checks below, so that no run consists of the lock check alone, which judges nothing where the lock is not
# beside the checkout. The derivative's flow runs to its stitched database, as the base's does.
CI_OUT := $(BUILD)/ci
ci:
	signoff run signoff/kalyke_ifs.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/signoff
	python3 -m pytest -q tests/
	$(MAKE) eco-src
	signoff run signoff/kalyke_ifs_eco.toml --only design,bench -j 4 --out $(CI_OUT)/signoff_eco
	$(MAKE) ci-flow
	$(MAKE) stitch
	signoff run signoff/kalyke_ifs.toml --early $(STITCH_DB) --out $(CI_OUT)/early
	signoff run signoff/kalyke_ifs_1g25.toml --early $(STITCH_DB) --out $(CI_OUT)/early_1g25
	$(OPENROAD_PY) -exit checks/floorplan_check.py --db $(STITCH_DB) --floorplan-db $(FLOORPLAN_DB) --settings flow/settings.mk
	CHECK_DB=$(STITCH_DB) $(OPENROAD) -exit checks/shift_clocks.tcl
	$(MAKE) ifs8-src
	signoff run signoff/kalyke_ifs8.toml --only lock,design,bench,coverage,mutants -j 4 --out $(IFS8_DIR)/ci/signoff
	$(MAKE) ifs8-ci-flow
	$(MAKE) ifs8-stitch
	signoff run signoff/kalyke_ifs8.toml --early $(IFS8_DIR)/stitch/$(IFS8_TOP).odb --out $(IFS8_DIR)/ci/early
	$(OPENROAD_PY) -exit checks/floorplan_check.py --db $(IFS8_DIR)/stitch/$(IFS8_TOP).odb \
	  --floorplan-db $(IFS8_DIR)/floorplan/$(IFS8_TOP).odb --settings flow/settings.mk flow/ifs8.mk
	CHECK_DB=$(IFS8_DIR)/stitch/$(IFS8_TOP).odb $(OPENROAD) -exit checks/shift_clocks.tcl

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan $(BUILD)/slices $(BUILD)/gpl $(BUILD)/spares $(BUILD)/place $(BUILD)/ci

include flow/backend.mk
include flow/eco.mk
include flow/derivative.mk

