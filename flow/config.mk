# Azurite-AME layout settings

# Design and platform
export DESIGN_NAME = azurite_ame
export PLATFORM = asap7
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export NUM_CORES ?= 8

# Libraries at the slow corner, LVT first
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
vt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
export LIB_FILES = $(foreach vt,$(ASAP7_USE_VT),$(call vt_libs,$(vt),SS)) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(foreach vt,$(ASAP7_USE_VT),$(call vt_libs,$(vt),FF)) $(ADDITIONAL_LIBS)
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Synthesis
# DFFHQx4 has no scan twin, and scan flops replace the plain ones after the floorplan. RVT is barred until
# leakage recovery, because synthesis prices leakage and would otherwise make RVT the base threshold.
export DONT_USE_CELLS = DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* \
                        *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_R
export SYNTH_HIERARCHICAL = 1

# Floorplan
# The core is 712 rows of 0.27 um (89 steps of the 2.16 um snap) high and 1.6 times that wide on the 0.432 um
# grid, inside a 2.16 um margin: die 311.904 x 196.560 um (61,308 um2).
export DIE_AREA = 0 0 311.904 196.560
export CORE_AREA = 2.16 2.16 309.744 194.400
# Starting utilization: cells of the synthesized netlist and macros over the core, which the floorplan check holds
# within one point
export CORE_UTILIZATION = 62.0
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 1.08
export PLACE_SITE = asap7sc7p5t
export MACRO_PLACE_HALO = 1.5 1.5
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export IO_CONSTRAINTS = flow/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export TAPCELL_TCL = flow/taps.tcl
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export PDN_TCL = flow/pdn.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl

# Placement
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export SETUP_SLACK_MARGIN = 10
