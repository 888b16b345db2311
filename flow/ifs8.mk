# Kalyke-IFS8 flow settings, by stage, read after flow/settings.mk where they differ from the four-lane block

# design
export DESIGN := kalyke_ifs8
export FLOW_THREADS := 8

# kit
export MACRO_LEFS := $(KIT_LEF)/fakeram7_128x64.lef \
                     $(KIT_LEF)/fakeregfile_64x64.lef
export MACRO_LIBS := $(KIT_LIB)/fakeram7_128x64.lib \
                     $(KIT_LIB)/fakeregfile_64x64.lib

# synthesis, on the patched copy of the sources at eight lanes
DESIGN_FILE := $(BUILD)/design.json
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE) 2>/dev/null)
export RTL_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["defines"]))' $(DESIGN_FILE) 2>/dev/null)

# floorplan
# The 1.6:1 die that holds the trial netlist at 54% starting utilization: 9,357.6 um2 of cells and
# 6,246.6 um2 of macros in a 215.568 x 133.920 um core.
export DIE_WIDTH := 217.728
export DIE_HEIGHT := 136.080
MACRO_SCRIPT := flow/ifs8/macros.py
PIN_SCRIPT := flow/ifs8/pins.py

# power grid
PDN_SCRIPT := flow/ifs8/pdn.tcl

# placement
SLICE_SCRIPT := flow/ifs8/slices.py
export SLICE_SITES := $(BUILD)/slices/sites.csv
# spare regions about 27 um on a side, as at four lanes
export SPARE_BINS := 8x5
export FLOW_SDC := constraints/kalyke_ifs8_impl.sdc

# clock tree
# One SRAM clock gate for each clock pin: the sixteen single-port macros have one each, the two register
# files two each.
export SRAM_CLOCK_PINS := 20
