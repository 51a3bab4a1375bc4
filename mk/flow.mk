# Samoa-RCE flow through ORFS

# Thread count of every flow stage. A stage is not known to give the same layout at another count, so the count goes
# into every stage's key, and a stage built at another count is built again.
NUM_CORES ?= 12
PYTHON_EXE ?= python3
export TMPDIR := /tmp

# Build the RTL that design.json lists
FLOW_WORK ?= build/flow
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/samoa_rce/base
FLOW_STAMPS = $(FLOW_WORK)/stamps

# Bar DFFHQx4, which has no scan twin, and the RVT cells that only the port drivers use; the platform sets this list, so it goes on the command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
export FLOW_SETTINGS = $(FLOW_RTL) | $(FLOW_DONT_USE) | threads $(NUM_CORES)

orfs_with = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) \
  WORK_HOME=$(FLOW_WORK) FLOW_RTL="$(FLOW_RTL)" FLOW_LIB_DIR=$(FLOW_LIB_DIR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS = $(call orfs_with,flow/config.mk)
# The route and final stages read the routing settings on top
ORFS_ROUTE = $(call orfs_with,flow/config_route.mk)
# The ECO and the finishing stages read the RVT cells' views on top (flow/config_final.mk)
ORFS_FINAL = $(call orfs_with,flow/config_final.mk)
STAGE = scripts/flow_stage.sh

# Mend the kit's flop libraries as sign-off does: the clock gate's falling-only arc carries a condition that, with the enable tied high,
# disables the rising arc too, and every register behind an always-enabled gate would go untimed in the flow
FLOW_LIB_DIR = $(FLOW_WORK)/lib
FLOW_SEQ_LIBS = $(foreach flavour,LVT SLVT,$(foreach corner,SS FF,$(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))
# The RVT flop libraries, for the registers that the threshold-voltage ECO's hold rounds slow, mended alike
FLOW_RVT_SEQ_LIBS = $(foreach corner,SS TT FF,$(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(corner)_nldm_220123.lib)

$(FLOW_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@
	grep -q combinational_fall $@

FLOW_SDC = flow/samoa_rce_flow.sdc constraints/samoa_rce_func.sdc
FLOW_FLOORPLAN = flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/floorplan_macros.tcl flow/floorplan_pdn.tcl
FLOW_PLACE = flow/scan_stitch.tcl flow/floorplan_pins.tcl flow/place_post.tcl
FLOW_CLOCK = flow/clock.tcl flow/clock_post.tcl flow/clock_trunk.tcl flow/scan_reorder.tcl flow/config_late.mk

.PHONY: flow-trunk-pitch flow-synth flow-floorplan flow-gp flow-place flow-cts flow-grt flow-route flow-eco flow-final flow-count flow-check flow-picture flow-picture-final flow-timing flow-bumps

flow-synth: $(FLOW_SEQ_LIBS)
	$(STAGE) synth $(FLOW_STAMPS) - $(FLOW_RESULTS)/1_synth.odb $(FLOW_RTL) flow/config.mk flow/synth_names.tcl $(FLOW_SDC) $(FLOW_SEQ_LIBS) -- \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

flow-floorplan: flow-synth
	$(STAGE) floorplan $(FLOW_STAMPS) synth $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_FLOORPLAN) -- \
	  $(ORFS) do-floorplan

flow-gp: flow-floorplan
	$(STAGE) gp $(FLOW_STAMPS) floorplan $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_PLACE) -- \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

flow-place: flow-gp
	$(STAGE) place $(FLOW_STAMPS) gp $(FLOW_RESULTS)/3_place.odb flow/config.mk -- \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

flow-cts: flow-place
	$(STAGE) cts $(FLOW_STAMPS) place $(FLOW_RESULTS)/4_cts.odb $(FLOW_CLOCK) -- \
	  $(ORFS) do-4_1_cts do-4_cts

flow-grt: flow-cts
	$(STAGE) grt $(FLOW_STAMPS) cts $(FLOW_RESULTS)/5_1_grt.odb flow/config_late.mk flow/route_layers.tcl flow/route_post.tcl -- \
	  $(ORFS) do-5_1_grt

flow-route: flow-grt
	$(STAGE) route $(FLOW_STAMPS) grt $(FLOW_RESULTS)/5_2_route_drt.odb flow/config_route.mk flow/route_steps.tcl -- \
	  sh -c '$(ORFS_ROUTE) do-5_2_route && cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_drt.odb'

# Mend the last timing misses on the routed database. FLOW_ECO=vt, the default, swaps cells among the LVT, SLVT and RVT
# flavours, which share footprints and pins, so that no cell or wire moves (flow/eco_vt.tcl); endpoints still short of
# hold at FF then get RVT buffers beside their pins (flow/eco_hold.tcl), whose nets alone the router routes again
# (flow/eco_route.tcl); then the stage fills and finishes. The hold buffers also take the endpoints that the modes' own
# constraints put under the target at FF, each corner timed in a session of its own as sign-off does
# (flow/eco_timing.tcl), and the routed result is extracted and timed so again at SS and FF in both modes.
# FLOW_ECO=route repairs slew, setup and hold with new and resized cells (flow/eco.tcl), legalises them and routes the
# changed nets with the stepped schedule (flow/eco_route.tcl): on the database of commit a8fd78f its detailed route
# counted 2.2 million violations at 30% of its first pass, with or without the other nets' route guides, and grew to
# 37.5 GB, so it was stopped. FLOW_ECO=0 fills and finishes the routed database as it is.
ROUTE_STEPS_ENV = $(shell sed -n 's/^export \(ROUTE_[A-Z_]*\) ?= \(.*\)/\1=\2/p' flow/config_route.mk)
ECO_ENV = ECO_SDC=$(FLOW_RESULTS)/5_1_grt.sdc ECO_SLOW_LIBS="$(call flow_corner_libs,SS)" ECO_FAST_LIBS="$(call flow_corner_libs,FF)" \
  ECO_REPORTS=$(FLOW_WORK)/eco
# Time one mode at one corner a session with the modes' own constraints, as sign-off does
eco_timing = ECO_IN=$(1) ECO_SPEF=$(2) ECO_MODE=$(3) ECO_CORNER=$(4) ECO_LIBS="$(call flow_corner_libs,$(4))" \
  ECO_TIMING_OUT=$(FLOW_WORK)/eco/timing_$(5)_$(3)_$(4).txt openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/eco_timing.tcl
FLOW_ECO ?= vt
ifeq ($(FLOW_ECO),vt)
flow-eco: flow-route $(FLOW_RVT_SEQ_LIBS)
	$(STAGE) eco $(FLOW_STAMPS) route $(FLOW_RESULTS)/5_route.odb flow/eco_extract.tcl flow/eco_vt.tcl flow/eco_hold.tcl \
	  flow/eco_route.tcl flow/eco_route.sh flow/eco_timing.tcl constraints/samoa_rce_func.sdc constraints/samoa_rce_shift.sdc \
	  flow/route_steps.tcl flow/route_layers.tcl flow/setup.tcl flow/config_final.mk flow/config_route.mk -- \
	  sh -c 'mkdir -p $(FLOW_WORK)/eco && ECO_IN=$(FLOW_RESULTS)/5_2_route_drt.odb ECO_SPEF=$(FLOW_WORK)/eco/eco_vt.spef \
	    openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/eco_extract.tcl && \
	    ECO_IN=$(FLOW_RESULTS)/5_2_route_drt.odb ECO_OUT=$(FLOW_WORK)/eco/5_2_route_vt.odb ECO_SPEF=$(FLOW_WORK)/eco/eco_vt.spef $(ECO_ENV) \
	    openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/eco_vt.tcl && \
	    $(foreach mode,func shift,$(call eco_timing,$(FLOW_WORK)/eco/5_2_route_vt.odb,$(FLOW_WORK)/eco/eco_vt.spef,$(mode),FF,vt) && ) \
	    ECO_IN=$(FLOW_WORK)/eco/5_2_route_vt.odb ECO_OUT=$(FLOW_WORK)/eco/5_2_route_hold.odb ECO_SPEF=$(FLOW_WORK)/eco/eco_vt.spef $(ECO_ENV) \
	    ECO_HOLD_LISTS="$(FLOW_WORK)/eco/timing_vt_func_FF.txt $(FLOW_WORK)/eco/timing_vt_shift_FF.txt" \
	    openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/eco_hold.tcl && \
	    buffers=$$(sed -n "s/^buffers: //p" $(FLOW_WORK)/eco/eco_hold.txt) && test -n "$$buffers" && \
	    if [ "$$buffers" = 0 ]; then cp $(FLOW_WORK)/eco/5_2_route_hold.odb $(FLOW_RESULTS)/5_2_route.odb; else \
	      ECO_IN=$(FLOW_WORK)/eco/5_2_route_hold.odb ECO_OUT=$(FLOW_RESULTS)/5_2_route.odb ECO_REPORTS=$(FLOW_WORK)/eco $(ROUTE_STEPS_ENV) \
	      NUM_CORES=$(NUM_CORES) bash flow/eco_route.sh; fi && \
	    ECO_IN=$(FLOW_RESULTS)/5_2_route.odb ECO_SPEF=$(FLOW_WORK)/eco/eco_routed.spef \
	    openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/eco_extract.tcl && \
	    $(foreach mode,func shift,$(foreach corner,SS FF,$(call eco_timing,$(FLOW_RESULTS)/5_2_route.odb,$(FLOW_WORK)/eco/eco_routed.spef,$(mode),$(corner),routed) && )) \
	    $(ORFS_FINAL) do-5_3_fillcell do-5_route do-5_route.sdc'
else ifeq ($(FLOW_ECO),route)
flow-eco: flow-route
	$(STAGE) eco $(FLOW_STAMPS) route $(FLOW_RESULTS)/5_route.odb flow/eco.tcl flow/eco_route.tcl flow/route_steps.tcl flow/config_route.mk -- \
	  sh -c 'ECO_IN=$(FLOW_RESULTS)/5_2_route_drt.odb ECO_OUT=$(FLOW_WORK)/eco/5_2_route_eco.odb $(ECO_ENV) \
	    openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/eco.tcl && \
	    ECO_IN=$(FLOW_WORK)/eco/5_2_route_eco.odb ECO_OUT=$(FLOW_RESULTS)/5_2_route.odb ECO_REPORTS=$(FLOW_WORK)/eco \
	    $(ROUTE_STEPS_ENV) \
	    openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/eco_route.tcl && \
	    $(ORFS_ROUTE) do-5_3_fillcell do-5_route do-5_route.sdc'
else
# Without the ECO (FLOW_ECO=0), fill and finish the routed database as it is; the stage's other inputs give it a key of its own
flow-eco: flow-route
	$(STAGE) eco $(FLOW_STAMPS) route $(FLOW_RESULTS)/5_route.odb flow/config_route.mk -- \
	  sh -c 'cp $(FLOW_RESULTS)/5_2_route_drt.odb $(FLOW_RESULTS)/5_2_route.odb && $(ORFS_ROUTE) do-5_3_fillcell do-5_route do-5_route.sdc'
endif

flow-final: flow-eco $(FLOW_RVT_SEQ_LIBS)
	$(STAGE) final $(FLOW_STAMPS) eco $(FLOW_RESULTS)/6_final.gds flow/config_final.mk -- \
	  $(ORFS_FINAL) do-finish do-gds

# Count synthesized cells in total and per unit
flow-count: flow-synth
	COUNT_DB=$(FLOW_RESULTS)/1_synth.odb openroad -no_init -no_splash -exit -threads 1 scripts/cell_count.tcl

# Hold the placed design to the floorplan and scan targets
flow-check: flow-place
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

# Write the bump pads' footprints as sign-off power sources, for signoff/samoa_rce.toml
flow-bumps: flow-floorplan
	BUMP_DB=$(FLOW_RESULTS)/2_floorplan.odb BUMP_TOML=$(FLOW_WORK)/bump_sources.toml \
	  openroad -no_init -no_splash -exit -threads 1 scripts/bump_sources.tcl

# Take a picture of the placed design
flow-picture: flow-place
	PICTURE_DB=$(FLOW_RESULTS)/3_place.odb PICTURE_SHAPES=$(FLOW_WORK)/placed.shapes \
	  openroad -no_init -no_splash -exit -threads 1 scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_WORK)/placed.shapes runs/samoa_rce_placed.png

# Take a picture of the final design
flow-picture-final: flow-final
	PICTURE_DB=$(FLOW_RESULTS)/6_final.odb PICTURE_SHAPES=$(FLOW_WORK)/final.shapes \
	  openroad -no_init -no_splash -exit -threads 1 scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_WORK)/final.shapes runs/samoa_rce_final.png

# A corner's cell libraries, LVT, SLVT and RVT with the mended flop libraries: the SDC's port driver and the
# threshold-voltage ECO's hold rounds use RVT cells
FLOW_KIT_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
flow_logic_libs = $(foreach part,AO_$(1)_$(2)_nldm_211120.lib.gz INVBUF_$(1)_$(2)_nldm_220122.lib.gz OA_$(1)_$(2)_nldm_211120.lib.gz SIMPLE_$(1)_$(2)_nldm_211120.lib.gz,$(FLOW_KIT_LIBS)/asap7sc7p5t_$(part))
flow_corner_libs = $(foreach flavour,LVT SLVT RVT,$(call flow_logic_libs,$(flavour),$(1)) $(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib) \
  $(FLOW_KIT_LIBS)/fakeram_256x128.lib

# Report placed timing at both corners
flow-timing: flow-place
	TIMING_DB=$(FLOW_RESULTS)/3_place.odb TIMING_SDC=constraints/samoa_rce_func.sdc \
	  SLOW_LIBS="$(call flow_corner_libs,SS)" FAST_LIBS="$(call flow_corner_libs,FF)" \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/timing_report.tcl | tee $(FLOW_WORK)/timing_place.txt

# Measure the clock trunk's stage delay against the repeater pitch at SS on PITCH_LAYER (M5 by default), for the derivation in the specification
flow-trunk-pitch: flow-floorplan
	PITCH_DB=$(FLOW_RESULTS)/2_floorplan.odb PITCH_LIBS="$(call flow_corner_libs,SS)" PITCH_LAYER=$(PITCH_LAYER) \
	  openroad -no_init -no_splash -exit -threads 1 scripts/trunk_pitch.tcl | grep '^trunk_pitch'
