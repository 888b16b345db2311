# Kalyke-IFS implementation flow
#
# A stage reruns only when the content of its inputs changes: its inputs.sha is
# rewritten only when their hash moves, so file dates never trigger a rebuild.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export FLOW_DIR := flow
export BUILD := build

include flow/settings.mk

OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS)
OPENROAD_PY := openroad -python -no_splash -threads $(FLOW_THREADS)
YOSYS := yosys

export FLOW_SDC ?= constraints/kalyke_ifs_impl.sdc
# the flow's SDC and the shared one that it sources, for the stamps
FLOW_SDC_FILES := $(FLOW_SDC) constraints/kalyke_ifs_flow.sdc
PYTHON_EXE ?= python3

NETLIST := build/synth/$(DESIGN).v
FLOORPLAN_DB := build/floorplan/$(DESIGN).odb
PDN_DB := build/pdn/$(DESIGN).odb
SCAN_DB := build/scan/$(DESIGN).odb
SLICES_DB := build/slices/$(DESIGN).odb
GPL_DB := build/gpl/$(DESIGN).odb
STITCH_DB := build/stitch/$(DESIGN).odb
SPARES_DB := build/spares/$(DESIGN).odb
PLACE_DB := build/place/$(DESIGN).odb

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

# content stamp: $(call stamp,STAGE,FILES,TEXT)
define stamp
	@mkdir -p $(dir $@)
	@{ for f in $(2); do test -f $$f || { echo "missing input $$f" >&2; exit 1; }; done; \
	   sha256sum $(2); echo '$(3)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(1): inputs changed"; fi
endef

COMMON_INPUTS := flow/settings.mk

# synthesis
build/synth/inputs.sha: FORCE
	$(call stamp,synth,$(COMMON_INPUTS) flow/synth.tcl flow/abc.script $(RTL_FILES),$(RTL_FILES))

$(NETLIST): build/synth/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json lists none" >&2; exit 1; }
	STAGE_DIR=build/synth $(YOSYS) -c flow/synth.tcl > build/synth/synth.log 2>&1 \
	  || { tail -20 build/synth/synth.log; exit 1; }
	@grep -E "Number of cells|Chip area" build/synth/stat.txt | head -3

# floorplan: outline, macros, pins
build/floorplan/inputs.sha: $(NETLIST) FORCE
	$(call stamp,floorplan,$(COMMON_INPUTS) flow/floorplan.tcl flow/macros.py flow/pins.py $(NETLIST))

$(FLOORPLAN_DB): build/floorplan/inputs.sha $(NETLIST)
	STAGE_DIR=build/floorplan $(OPENROAD) -exit -log build/floorplan/outline.log flow/floorplan.tcl
	STAGE_DIR=build/floorplan $(OPENROAD_PY) -exit flow/macros.py 2>&1 | tee build/floorplan/macros.log
	STAGE_DIR=build/floorplan $(OPENROAD_PY) -exit flow/pins.py 2>&1 | tee build/floorplan/pins.log

# taps and power grid
build/pdn/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call stamp,pdn,$(COMMON_INPUTS) flow/pdn.tcl $(FLOORPLAN_DB))

$(PDN_DB): build/pdn/inputs.sha $(FLOORPLAN_DB)
	STAGE_DIR=build/pdn $(OPENROAD) -exit -log build/pdn/pdn.log flow/pdn.tcl

# scan flop swap
build/scan/inputs.sha: $(PDN_DB) FORCE
	$(call stamp,scan,$(COMMON_INPUTS) flow/scan_swap.py $(PDN_DB))

$(SCAN_DB): build/scan/inputs.sha $(PDN_DB)
	STAGE_DIR=build/scan $(OPENROAD_PY) -exit flow/scan_swap.py 2>&1 | tee build/scan/scan_swap.log

# lane register slices, and the ready flops beside their pins
build/slices/inputs.sha: $(SCAN_DB) FORCE
	$(call stamp,slices,$(COMMON_INPUTS) flow/slices.py flow/port_flops.py $(SCAN_DB))

$(SLICES_DB): build/slices/inputs.sha $(SCAN_DB)
	STAGE_DIR=build/slices $(OPENROAD_PY) -exit flow/slices.py 2>&1 | tee build/slices/slices.log
	STAGE_DIR=build/slices $(OPENROAD_PY) -exit flow/port_flops.py $(PORT_FLOPS) 2>&1 | tee build/slices/port_flops.log

# global placement
build/gpl/inputs.sha: $(SLICES_DB) FORCE
	$(call stamp,gpl,$(COMMON_INPUTS) flow/load.tcl flow/global_place.tcl $(FLOW_SDC_FILES) $(SLICES_DB))

$(GPL_DB): build/gpl/inputs.sha $(SLICES_DB)
	STAGE_DIR=build/gpl STAGE_INPUT=$(SLICES_DB) $(OPENROAD) -exit -log build/gpl/global_place.log flow/global_place.tcl

# Spare cells for metal-only changes, placed with the logic before the chains are stitched, so that the
# spare flops join the chains and the clock tree
SPARE_SETTINGS := $(SPARE_SHARE) $(SPARE_BINS) $(SPARE_FLOPS_PER_CHAIN) $(SCAN_CHAINS)
build/spares/inputs.sha: $(GPL_DB) FORCE
	$(call stamp,spares,$(COMMON_INPUTS) flow/spares.py $(GPL_DB),$(SPARE_SETTINGS))

$(SPARES_DB): build/spares/inputs.sha $(GPL_DB)
	$(OPENROAD_PY) -exit flow/spares.py --input $(GPL_DB) --output $@ --table build/spares/spares.tsv \
	  --share $(SPARE_SHARE) --bins $(SPARE_BINS) --chains $(SCAN_CHAINS) --flops-per-chain $(SPARE_FLOPS_PER_CHAIN) > build/spares/spares.log 2>&1 \
	  || { tail -20 build/spares/spares.log; exit 1; }
	@grep "SPARES" build/spares/spares.log

# Repair, detailed placement and placed timing. The scan chains are stitched
# after global placement (flow/backend.mk), so that repair buffers the scan
# enable and detailed placement legalises the lockup latch.
PLACE_INPUT ?= $(STITCH_DB)
build/place/inputs.sha: $(PLACE_INPUT) FORCE
	$(call stamp,place,$(COMMON_INPUTS) flow/load.tcl flow/fanout_tree.py flow/place.tcl flow/report.tcl flow/image.py $(FLOW_SDC_FILES) $(PLACE_INPUT))

$(PLACE_DB): build/place/inputs.sha $(PLACE_INPUT)
	STAGE_DIR=build/place STAGE_INPUT=$(PLACE_INPUT) $(OPENROAD_PY) -exit flow/fanout_tree.py 2>&1 | tee build/place/tree.log
	STAGE_DIR=build/place STAGE_INPUT=build/place/tree.odb $(OPENROAD) -exit -log build/place/place.log flow/place.tcl
	STAGE_DIR=build/place STAGE_INPUT=$(PLACE_DB) $(OPENROAD) -exit -log build/place/report.log flow/report.tcl
	$(PYTHON_EXE) flow/image.py build/place/instances.csv build/place/$(DESIGN).png
	@grep -E "^(setup|hold|cells|area|utilization)" build/place/summary.txt

# Supply feed points for the [power] table of signoff/kalyke_ifs.toml
bump-sources: $(PDN_DB)
	@$(OPENROAD_PY) -exit flow/bump_sources.py --db $(PDN_DB)

# CI: the flow through global placement with its own checks
CI_DB ?= $(GPL_DB)
ci-flow: $(GPL_DB)
	$(MAKE) ci-checks

ci-checks:
	@mkdir -p build/ci
	STAGE_DIR=build/ci STAGE_INPUT=$(CI_DB) $(OPENROAD) -exit -log build/ci/checks.log flow/checks.tcl
	@if grep -E "^\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matched nothing|no .* match)" build/ci/checks.log; then \
	  echo "FAIL: the SDC names objects that do not exist" >&2; exit 1; fi
	@echo "ci-flow: checks passed"

# CI: .ci/run installs the tools and runs this target. The design and bench checks run once for the base,
# at the 1.125 GHz configuration, and once for revision B on the patched copy, which fails where a patch no
# longer applies; the lock check of both grades runs with their early checks below, so that no run consists of
# the lock check alone, which judges nothing where the lock is not beside the checkout.
CI_OUT := build/ci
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

clean:
	rm -rf build/synth build/floorplan build/pdn build/scan build/slices build/gpl build/spares build/place build/ci

include flow/backend.mk
include flow/eco.mk

