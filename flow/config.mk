# Samoa-RCE flow settings

export DESIGN_NAME = samoa_rce
export DESIGN_NICKNAME = samoa_rce
export PLATFORM = asap7

# Synthesis
export VERILOG_FILES = $(FLOW_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/samoa_rce_flow.sdc

# Keep the SDC's path under a name of the project's own, because the flow unsets SDC_FILE before the clock tree hooks run
export SAMOA_SDC = flow/samoa_rce_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = flow/synth_names.tcl
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corners, with the mended flop libraries from FLOW_LIB_DIR and the port driver's RVT buffers for the SDC
mended = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(FLOW_LIB_DIR)/$(notdir $(lib)),$(lib)))
export CORNERS = slow fast
export SLOW_LIB_FILES = $(call mended,$(WC_NLDM_LIB_FILES)) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(call mended,$(BC_NLDM_LIB_FILES)) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = flow/setup.tcl

# Floorplan
export SAMOA_UTILIZATION = 52
# Freeze the outline at RTL freeze: the first placement at 52% gave a core 330.48 x 220.32 um (51.93%)
export SAMOA_CORE_HEIGHT = 220.32
export PRE_FLOORPLAN_TCL = flow/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/floorplan_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/floorplan_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = flow/floorplan_pins.tcl
export POST_DETAIL_PLACE_TCL = flow/place_post.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_DENSITY_LB_ADDON = 0.25
export TNS_END_PERCENT = 100

# Clock tree, routing and finishing, kept apart so that a change there leaves synthesis and placement as they are
include flow/config_late.mk
