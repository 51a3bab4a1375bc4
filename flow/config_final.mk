# Samoa-RCE settings for the stages after detailed routing, on top of the routing settings

include flow/config_route.mk

# The threshold-voltage ECO (flow/eco_vt.tcl) gives hold paths the kit's RVT cells, which the flow's repairs do not
# use (FLOW_DONT_USE): the finishing stages read their LEF and timing (the flop library mended as in mk/flow.mk) and
# merge their GDS. The filler placer matches each gap's neighbours' threshold-voltage implant (DPL-0050 "No fillers found
# for RVTN" without RVT fillers), so the fill cells are LVT's and RVT's here, and the platform adds SLVT's
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
samoa_rvt_logic = $(foreach part,AO_RVT_$(1)_nldm_211120.lib.gz OA_RVT_$(1)_nldm_211120.lib.gz SIMPLE_RVT_$(1)_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(part))
export SLOW_LIB_FILES += $(call samoa_rvt_logic,SS) $(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export FAST_LIB_FILES += $(call samoa_rvt_logic,FF) $(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
export FILL_CELLS = $(addsuffix L,$(FILL_CELLS_T)) $(addsuffix R,$(FILL_CELLS_T))
