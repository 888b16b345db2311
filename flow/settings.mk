# Kalyke-IFS flow settings, by stage

# design
export DESIGN := kalyke_ifs
export FLOW_THREADS ?= 4

# kit
export KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEF := $(KIT_DIR)/lef
KIT_LIB := $(KIT_DIR)/lib/NLDM

export TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS := $(KIT_LEF)/fakeram_256x64.lef \
                     $(KIT_LEF)/fakeram7_128x64.lef \
                     $(KIT_LEF)/fakeregfile_128x64.lef

# The macros have one Liberty view each, so both corners read the same file.
export MACRO_LIBS := $(KIT_LIB)/fakeram_256x64.lib \
                     $(KIT_LIB)/fakeram7_128x64.lib \
                     $(KIT_LIB)/fakeregfile_128x64.lib

# Cell views by corner: LVT is the base flavour, SLVT is left to timing repair.
cell_libs = $(KIT_LIB)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(KIT_LIB)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(KIT_LIB)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
            $(KIT_LIB)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
export SLOW_LIBS := $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS)
export FAST_LIBS := $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF)
export SYNTH_LIBS := $(call cell_libs,LVT,SS)

export TECH_RC := $(KIT_DIR)/setRC.tcl

# The platform's weak xp cells stay out for routability. Scan flops and clock
# gates are never inferred: gates come from the RTL wrappers and scan flops from
# the swap. DFFHQx4 has no scan twin, so plain flops must map to DFFHQN.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# synthesis, on the RTL in design.json's compile order
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export RTL_FILES
export SYNTH_PERIOD_PS := 800
export TIE_LO := TIELOx1_ASAP7_75t_L L
export TIE_HI := TIEHIx1_ASAP7_75t_L H

# floorplan
# The outline, fixed at RTL freeze, is the 1.6:1 die that held the frozen netlist at 54% starting
# utilization (5,318.9 um2 of cells and 3,852.3 um2 of macros in a 165.456 x 102.600 um core).
export DIE_WIDTH := 167.616
export DIE_HEIGHT := 104.760
export CORE_MARGIN := 1.08
export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE := 25
export MACRO_HALO := 2.0
export PIN_LAYER_H := M4
export PIN_LAYER_V := M5

# power grid
export PDN_M8_RES := 8.4e-3
export PDN_M9_RES := 8.9e-3

# placement
export PLACE_DENSITY := 0.62
export SLICE_SITES := build/slices/sites.csv
# ready flops beside their pins, held at their sites like the slices
export PORT_FLOPS := ref_ready src_ready
export CLOCK_WIRE_LAYER := M5
export MAX_FANOUT := 24

# Spare cells: 1% of the logic cells in gate groups, by region and beside the result path, the APB
# registers and the search control, and scan flops on the clocks of those units plus five on each chain
export SPARE_SHARE := 0.01
export SPARE_BINS := 6x4
export SPARE_FLOPS_PER_CHAIN := 5

# The scan enable reaches every flop once the chains are stitched. It gets a
# buffer tree by location before repair, since repair alone chains its buffers.
export TREE_NETS := scan_en
export TREE_LEAF_FANOUT := 24
export TREE_BRANCH_FANOUT := 12
export TREE_ROOT_FANOUT := 4
export TREE_LEAF_BUFFER := BUFx4f_ASAP7_75t_L
export TREE_BRANCH_BUFFER := BUFx6f_ASAP7_75t_L
export PLACE_SETUP_MARGIN := 10

# routing
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
