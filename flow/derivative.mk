# Kalyke-IFS8, the eight-lane derivative: its source, a copy of rtl/, tb/ and the test cases with the
# revision B patches of eco/ applied, built at eight lanes
#
# Included after flow/eco.mk, whose patch list and copied folders it shares.

IFS8_DIR := $(BUILD)/ifs8
IFS8_SRC := $(IFS8_DIR)/src
IFS8_DESIGN := $(IFS8_DIR)/design.json
IFS8_TOP := kalyke_ifs8
IFS8_LANES := 8
IFS8_DEFINES := IFS_LANES=$(IFS8_LANES) KALYKE_IFS8
IFS8_BENCH_DEFINES := IFS_DUT=$(IFS8_TOP) IFS_LANES=$(IFS8_LANES)
# the wrappers of the eight-lane macro set in place of the four-lane ones
IFS8_WRAPPERS := rtl/ifs_sram_ref.sv=rtl/wide/ifs_sram_ref.sv rtl/ifs_sram_src.sv=rtl/wide/ifs_sram_src.sv \
                 sim/checks/ifs_sram_gate_check.sv=sim/checks/wide/ifs_sram_gate_check.sv
IFS8_MACROS := fakeram7_128x64 fakeregfile_64x64
IFS8_FLOW_CONFIG := flow/ifs8.mk
IFS8_SDC := constraints/kalyke_ifs8_impl.sdc constraints/kalyke_ifs8_flow.sdc
IFS8_SETTINGS := $(IFS8_TOP) $(IFS8_DEFINES) $(IFS8_BENCH_DEFINES) $(IFS8_WRAPPERS) $(IFS8_MACROS) $(IFS8_FLOW_CONFIG) $(IFS8_SDC)

.PHONY: ifs8-src

ifs8-src: $(IFS8_DESIGN)

# The stamp lives in the copy's folder, which is emptied around it.
$(IFS8_SRC)/inputs.sha: FORCE
	$(call stamp,ifs8-src,$(ECO_PATCHES) flow/derivative_design.py $(shell find $(ECO_COPIED) -type f | sort),$(IFS8_SETTINGS))

$(IFS8_DESIGN): $(IFS8_SRC)/inputs.sha
	rm -f $@
	find $(IFS8_SRC) -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec rm -rf {} +
	mkdir -p $(IFS8_SRC)/tests
	cp -r design.json rtl tb sim $(IFS8_SRC)/
	cp -r tests/cases $(IFS8_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(IFS8_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch < $$patch || { echo "FAIL $$patch does not apply" >&2; exit 1; }; \
	done
	$(PYTHON_EXE) flow/derivative_design.py --design $(IFS8_SRC)/design.json --prefix $(IFS8_SRC) --output $@ \
	  --top $(IFS8_TOP) $(addprefix --define ,$(IFS8_DEFINES)) $(addprefix --bench-define ,$(IFS8_BENCH_DEFINES)) \
	  $(addprefix --replace ,$(IFS8_WRAPPERS)) --macros $(IFS8_MACROS) --flow-config $(IFS8_FLOW_CONFIG) --sdc $(IFS8_SDC)
