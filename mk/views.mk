# Samoa-RCE hand-off views

VIEWS_DESIGN ?= samoa_rce
VIEWS_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS_CORNERS ?= SS TT FF
VIEWS_MODES ?= func shift
VIEWS_CONSTRAINTS ?= constraints
VIEWS_OPENROAD = openroad -no_init -no_splash -exit
VIEWS_STA = sta -no_init -no_splash -exit
VIEWS_KIT = $(FLOW_HOME)/platforms/asap7
VIEWS_TECH_LEF ?= $(VIEWS_KIT)/lef/asap7_tech_1x_201209.lef

# Write the timing models from this mode's constraints
VIEWS_MODEL_MODE ?= func

# Supply pins of the abstract
VIEWS_SUPPLY_LAYERS ?= M8 M9

# Largest difference between a model's port slack and the block's own, in ps
VIEWS_TOLERANCE ?= 1.0

# Cell libraries of each corner, with the mended flop libraries for TT as well
VIEWS_LIBS_SS ?= $(call flow_corner_libs,SS)
VIEWS_LIBS_TT ?= $(call flow_corner_libs,TT)
VIEWS_LIBS_FF ?= $(call flow_corner_libs,FF)
VIEWS_SEQ_LIBS ?= $(foreach flavour,LVT SLVT RVT,$(foreach corner,$(VIEWS_CORNERS),$(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))

# Take the timing models' parasitics from the extracted SPEF, or with VIEWS_PARASITICS=placement estimate them on a database without routing
VIEWS_PARASITICS ?= spef

# Keep views written from placement estimates out of the hand-off folder
VIEWS_OUT ?= build/views$(if $(filter placement,$(VIEWS_PARASITICS)),_placement)
VIEWS_WORK = $(VIEWS_OUT)/work

VIEWS_GDS_OUT = $(VIEWS_OUT)/$(VIEWS_DESIGN).gds
VIEWS_LEF = $(VIEWS_OUT)/$(VIEWS_DESIGN).lef
VIEWS_NETLIST = $(VIEWS_OUT)/$(VIEWS_DESIGN).v
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(VIEWS_DESIGN)_$(corner).lib $(VIEWS_OUT)/$(VIEWS_DESIGN)_$(corner)_hold.lib)
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(VIEWS_DESIGN)_$(corner).spef)
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/$(VIEWS_DESIGN)_$(mode).sdc)

VIEWS_MODEL_SDC = $(VIEWS_WORK)/$(VIEWS_DESIGN)_model.sdc
VIEWS_MEASURE_SDC = $(VIEWS_WORK)/$(VIEWS_DESIGN)_measure.sdc
VIEWS_READBACK = $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/readback_$(corner)_$(mode).ok))
VIEWS_BLOCK = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/block_$(corner).txt)
VIEWS_MODEL = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/model_$(corner).ok)

.PHONY: views views-abstract views-liberty views-spef views-check

views: $(VIEWS_GDS_OUT) $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_SDC) views-check
	@echo "views: every view is in $(VIEWS_OUT)"

views-abstract: $(VIEWS_LEF) $(VIEWS_NETLIST)

views-liberty: $(VIEWS_LIBERTY)

views-spef: $(VIEWS_SPEF)

# Copy the final GDS and read it back
$(VIEWS_GDS_OUT): $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@.part
	cmp $< $@.part
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
	  print(f"views: {sys.argv[1]} reads back with top cell {top.name}, {top.child_instances()} instances, outline {top.dbbox()}"); \
	  sys.exit(top.name != sys.argv[2] or top.child_instances() == 0)' $@.part $(VIEWS_DESIGN)
	mv $@.part $@

# Write the abstract and the netlist
$(VIEWS_LEF) $(VIEWS_NETLIST) &: $(VIEWS_DB) scripts/write_views.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_DB=$(VIEWS_DB) VIEWS_DESIGN=$(VIEWS_DESIGN) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_SUPPLY_LAYERS="$(VIEWS_SUPPLY_LAYERS)" \
	  VIEWS_LEF=$(VIEWS_LEF).part VIEWS_NETLIST=$(VIEWS_NETLIST).part \
	  $(VIEWS_OPENROAD) -threads 1 scripts/write_views.tcl 2>&1 | tee $(VIEWS_WORK)/abstract.log
	test -s $(VIEWS_LEF).part && test -s $(VIEWS_NETLIST).part
	mv $(VIEWS_LEF).part $(VIEWS_LEF)
	mv $(VIEWS_NETLIST).part $(VIEWS_NETLIST)

# Extract once and give every corner the result, because the kit has a single set of extraction rules
$(VIEWS_OUT)/$(VIEWS_DESIGN)_SS.spef: $(VIEWS_DB) scripts/write_views_spef.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_DB=$(VIEWS_DB) VIEWS_RCX_RULES=$(VIEWS_KIT)/rcx_patterns.rules VIEWS_SPEF=$@.part \
	  $(VIEWS_OPENROAD) -threads 1 scripts/write_views_spef.tcl 2>&1 | tee $(VIEWS_WORK)/spef.log
	test -s $@.part
	mv $@.part $@

$(VIEWS_OUT)/$(VIEWS_DESIGN)_TT.spef $(VIEWS_OUT)/$(VIEWS_DESIGN)_FF.spef: $(VIEWS_OUT)/$(VIEWS_DESIGN)_SS.spef
	cp $< $@

# Drop set_driving_cell and set_load from the model's SDC, because write_timing_model would count the clock port's
# driver into every arc and the output load into every output arc, on top of the load that the top gives
$(VIEWS_MODEL_SDC): $(VIEWS_CONSTRAINTS)/$(VIEWS_DESIGN)_$(VIEWS_MODEL_MODE).sdc mk/views.mk
	mkdir -p $(@D)
	sed -e '/^set_driving_cell /d' -e '/^set_load /d' $< > $@
	! grep -q 'set_driving_cell\|set_load' $@

# Measure port timing with the model's SDC less what write_timing_model sets aside (port delays and derates),
# and without current_design, so that the top that holds the model reads it too. The bounds on asynchronous inputs
# go as well: the model gives those ports setup and hold against the clock port like any other input.
$(VIEWS_MEASURE_SDC): $(VIEWS_MODEL_SDC) mk/views.mk
	sed -e '/^current_design /d' -e '/^set_input_delay /d' -e '/^set_output_delay /d' -e '/^set_timing_derate /d' \
	  -e '/^set_max_delay .*-from \[get_ports /d' $< > $@
	! grep -q 'set_input_delay\|set_output_delay\|set_timing_derate' $@

# Write each corner's timing model in a session that holds only that corner's libraries
VIEWS_LIBERTY_PARASITICS = $(if $(filter placement,$(VIEWS_PARASITICS)),,$(VIEWS_OUT)/$(VIEWS_DESIGN)_%.spef)
views_liberty_run = VIEWS_DB=$(VIEWS_DB) VIEWS_DESIGN=$(VIEWS_DESIGN) VIEWS_SDC=$(VIEWS_MODEL_SDC) VIEWS_CORNER=$(1) VIEWS_LIBS="$(2)" \
  VIEWS_PARASITICS=$(if $(filter placement,$(VIEWS_PARASITICS)),placement,$(VIEWS_OUT)/$(VIEWS_DESIGN)_$(1).spef) \
  VIEWS_LIBRARY=$(3) VIEWS_LIBERTY=$(4) $(5) $(VIEWS_OPENROAD) -threads 1 scripts/write_views_liberty.tcl

$(VIEWS_OUT)/$(VIEWS_DESIGN)_%.lib: $(VIEWS_DB) $(VIEWS_MODEL_SDC) $(VIEWS_SEQ_LIBS) scripts/write_views_liberty.tcl flow/setup.tcl $(VIEWS_LIBERTY_PARASITICS)
	$(call views_liberty_run,$*,$(VIEWS_LIBS_$*),$(VIEWS_DESIGN)_$*,$@.part) 2>&1 | tee $(VIEWS_WORK)/liberty_$*.log
	test -s $@.part
	mv $@.part $@

# Give each corner's cell libraries their least pin capacitance, which OpenSTA uses for the earliest arrivals. The copies
# follow the library lists, which mk/flow.mk holds (flow_corner_libs).
# write_timing_model keeps one delay for each arc, the latest, so the hold model takes its output arcs from a session
# on these copies and everything else from the corner's model.
$(VIEWS_WORK)/hold_libs_%.stamp: $(VIEWS_SEQ_LIBS) mk/views.mk mk/flow.mk
	rm -rf $(VIEWS_WORK)/hold_libs/$*
	mkdir -p $(VIEWS_WORK)/hold_libs/$*
	for lib in $(VIEWS_LIBS_$*); do \
	  name=$$(basename $$lib .gz); \
	  if [[ $$lib == *.gz ]]; then zcat $$lib; else cat $$lib; fi | \
	    perl -0pe 's/(rise|fall)_capacitance : [-0-9.eE+]+;(\s*)\1_capacitance_range \(([-0-9.eE+]+), [-0-9.eE+]+\);/$$1_capacitance : $$3;$$2/g' \
	    > $(VIEWS_WORK)/hold_libs/$*/$$name; \
	  ! grep -q capacitance_range $(VIEWS_WORK)/hold_libs/$*/$$name || { echo "views: $$name keeps a capacitance range"; exit 1; }; \
	done
	touch $@

$(VIEWS_OUT)/$(VIEWS_DESIGN)_%_hold.lib: $(VIEWS_OUT)/$(VIEWS_DESIGN)_%.lib $(VIEWS_WORK)/hold_libs_%.stamp
	$(call views_liberty_run,$*,$(foreach lib,$(VIEWS_LIBS_$*),$(VIEWS_WORK)/hold_libs/$*/$(notdir $(lib:.gz=))),$(VIEWS_DESIGN)_$*_hold,$@.part,VIEWS_LATEST=$<) \
	  2>&1 | tee $(VIEWS_WORK)/liberty_$*_hold.log
	test -s $@.part
	mv $@.part $@

# Copy each mode's SDC
$(VIEWS_OUT)/$(VIEWS_DESIGN)_%.sdc: $(VIEWS_CONSTRAINTS)/$(VIEWS_DESIGN)_%.sdc
	mkdir -p $(@D)
	cp $< $@
	cmp $< $@

# Read the netlist with each corner's SPEF and each mode's SDC back in OpenSTA
VIEWS_CHECK_ENV = VIEWS_DESIGN=$(VIEWS_DESIGN) VIEWS_OUT=$(VIEWS_OUT) VIEWS_WORK=$(VIEWS_WORK) VIEWS_PARASITICS=$(VIEWS_PARASITICS)

$(VIEWS_WORK)/readback_%.ok: $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_SEQ_LIBS) scripts/check_views.tcl
	rm -f $@
	$(VIEWS_CHECK_ENV) VIEWS_CHECK=readback VIEWS_CORNER=$(word 1,$(subst _, ,$*)) VIEWS_LIBS="$(VIEWS_LIBS_$(word 1,$(subst _, ,$*)))" \
	  VIEWS_SDC=$(VIEWS_OUT)/$(VIEWS_DESIGN)_$(word 2,$(subst _, ,$*)).sdc \
	  $(VIEWS_STA) -threads 1 scripts/check_views.tcl 2>&1 | tee $(VIEWS_WORK)/readback_$*.log
	touch $@

# Measure the block's own port timing at each corner, and keep the figures for the record
.PRECIOUS: $(VIEWS_WORK)/block_%.txt $(VIEWS_WORK)/hold_libs_%.stamp

$(VIEWS_WORK)/block_%.txt: $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_MEASURE_SDC) $(VIEWS_SEQ_LIBS) scripts/check_views.tcl
	$(VIEWS_CHECK_ENV) VIEWS_CHECK=block VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SDC=$(VIEWS_MEASURE_SDC) VIEWS_FIGURES=$@.part \
	  $(VIEWS_STA) -threads 1 scripts/check_views.tcl 2>&1 | tee $(VIEWS_WORK)/block_$*.log
	mv $@.part $@

# Read the abstract and each model in OpenROAD on a top of their own, and compare the model's port timing with the block's
$(VIEWS_WORK)/model_%.ok: $(VIEWS_LEF) $(VIEWS_LIBERTY) $(VIEWS_WORK)/block_%.txt $(VIEWS_MEASURE_SDC) scripts/check_views.tcl
	rm -f $@
	$(VIEWS_CHECK_ENV) VIEWS_CHECK=model VIEWS_CORNER=$* VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) \
	  VIEWS_SUPPLY_LAYERS="$(VIEWS_SUPPLY_LAYERS)" VIEWS_SDC=$(VIEWS_MEASURE_SDC) VIEWS_FIGURES=$(VIEWS_WORK)/block_$*.txt \
	  VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) \
	  $(VIEWS_OPENROAD) -threads 1 scripts/check_views.tcl 2>&1 | tee $(VIEWS_WORK)/model_$*.log
	touch $@

views-check: $(VIEWS_READBACK) $(VIEWS_MODEL)
	@echo "views: PASS, read back at $(VIEWS_CORNERS) in $(VIEWS_MODES), models within $(VIEWS_TOLERANCE) ps of the block"
