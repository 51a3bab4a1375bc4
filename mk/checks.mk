# Samoa-RCE own checks of the clock tree, SLVT share and utilization

CHECK_WORK = build/checks
CHECK_CORNERS = SS TT FF
CHECK_SEQ_LIBS = $(foreach flavour,LVT SLVT RVT,$(foreach corner,$(CHECK_CORNERS),$(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))
CLOCK_CHECK_DB ?= $(FLOW_RESULTS)/4_cts.odb
PLACED_CHECK_DB ?= $(FLOW_RESULTS)/3_place.odb
SLVT_CHECK_DB ?= $(PLACED_CHECK_DB)
CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads 3

# Give a corner's parasitics as CHECK_SPEF_SS, CHECK_SPEF_TT or CHECK_SPEF_FF, or CHECK_PARASITICS=global_route on a globally routed database;
# without either they are estimated from the placement
clock_check_run = CHECK_DB=$(1) CHECK_CORNER=$(2) CHECK_LIBS="$(call flow_corner_libs,$(2))" CHECK_SPEF="$(CHECK_SPEF_$(2))" CHECK_PARASITICS=$(CHECK_PARASITICS) \
  CHECK_SDC=constraints/samoa_rce_func.sdc $(CHECK_OPENROAD) scripts/clock_check.tcl

.PHONY: clock-check clock-check-bad slvt-check util-check

# Check insertion delay, skew and the macro clock offset at each corner, in a session of its own.
# The mended flop libraries are made inside the recipe, because mk/flow.mk, which names their folder, is read after this file.
clock-check:
	$(MAKE) --no-print-directory $(CHECK_SEQ_LIBS)
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS),$(call clock_check_run,$(CLOCK_CHECK_DB),$(corner)) || status=1;) \
	echo "clock-check: $$([[ $$status == 0 ]] && echo PASS || echo FAIL) at $(CHECK_CORNERS) on $(CLOCK_CHECK_DB)"; \
	exit $$status

# Show the clock check failing on a copy of the tree with one flop and one macro behind chains of buffers:
# on skew, naming that flop as the latest, and on that macro's input timing
clock-check-bad:
	$(MAKE) --no-print-directory $(CHECK_SEQ_LIBS)
	mkdir -p $(CHECK_WORK)
	CHECK_DB=$(CLOCK_CHECK_DB) CHECK_COPY=$(CHECK_WORK)/late_flop.odb $(CHECK_OPENROAD) scripts/clock_check_bad.tcl | tee $(CHECK_WORK)/late_flop.txt
	@flop=$$(sed -n 's/^clock_check_bad: late flop //p' $(CHECK_WORK)/late_flop.txt); \
	macro=$$(sed -n 's/^clock_check_bad: late macro //p' $(CHECK_WORK)/late_flop.txt); \
	CHECK_PENDING=/dev/null $(call clock_check_run,$(CHECK_WORK)/late_flop.odb,SS) | tee $(CHECK_WORK)/late_flop_SS.txt; \
	status=0; \
	if grep -q "clk skew .*FAIL" $(CHECK_WORK)/late_flop_SS.txt && grep "clk latest flop" $(CHECK_WORK)/late_flop_SS.txt | grep -qF "$$flop"; then \
	  echo "clock-check-bad: the check failed on skew and named $$flop as the latest"; \
	else \
	  echo "clock-check-bad: FAIL, the check did not fail on skew at $$flop"; \
	  status=1; \
	fi; \
	if [[ -n $$macro ]] && grep -F "  $$macro " $(CHECK_WORK)/late_flop_SS.txt | grep -q "FAIL$$"; then \
	  echo "clock-check-bad: the check failed on the inputs of $$macro"; \
	else \
	  echo "clock-check-bad: FAIL, the check did not fail on the inputs of $$macro"; \
	  status=1; \
	fi; \
	echo "clock-check-bad: $$([[ $$status == 0 ]] && echo PASS || echo FAIL)"; \
	exit $$status

# Check the SLVT share of the instances
slvt-check:
	CHECK_DB=$(SLVT_CHECK_DB) $(CHECK_OPENROAD) scripts/slvt_share.tcl

# Check the starting utilization and the outline
util-check:
	CHECK_DB=$(PLACED_CHECK_DB) CHECK_CONFIG=flow/config.mk $(CHECK_OPENROAD) scripts/start_util.tcl

# Profile the clock arrivals on the extracted final database at one corner, in a session of its own
PROFILE_CORNER ?= SS
PROFILE_DB ?= $(FLOW_RESULTS)/6_final.odb
PROFILE_SPEF ?= $(VIEWS_OUT)/$(VIEWS_DESIGN)_$(PROFILE_CORNER).spef

.PHONY: clock-profile

clock-profile:
	$(MAKE) --no-print-directory $(CHECK_SEQ_LIBS)
	mkdir -p $(CHECK_WORK)
	PROFILE_DB=$(PROFILE_DB) PROFILE_SPEF=$(PROFILE_SPEF) PROFILE_CORNER=$(PROFILE_CORNER) PROFILE_LIBS="$(call flow_corner_libs,$(PROFILE_CORNER))" \
	  PROFILE_SDC=constraints/samoa_rce_func.sdc $(CHECK_OPENROAD) scripts/clock_profile.tcl | tee $(CHECK_WORK)/clock_profile_$(PROFILE_CORNER).txt

# Predict the extracted clock arrivals before detailed routing: route the clock nets of a database with the tree built
# (4_cts.odb, or 5_1_grt.odb with its own global routes) in detail alone, extract them with the platform's rules, scale
# each class of clk net's capacitance for the coupling to the absent signal wires, and run the clock check at each
# corner on the original database with that SPEF. Nets absent from the SPEF get no parasitics, which leaves the clock
# arrivals as they are. The factors are extracted over predicted capacitance per class on the tree of commit 51e3910
# (runs/clock_tree.rst); PREDICT_CAPACITANCE= leaves the SPEF as extracted.
PREDICT_DB ?= $(FLOW_RESULTS)/4_cts.odb
PREDICT_WORK ?= $(CHECK_WORK)/predict
PREDICT_THREADS ?= 4
PREDICT_WINDOW ?= 14
PREDICT_REPAIR_PASSES ?= 0
PREDICT_CAPACITANCE ?= port=1.21 trunk=1.67 leg=1.76 htree_0=1.54 htree_1=1.45 htree_2=1.37 htree_3=1.49 htree_4=1.44 leaf_buffer=1.46 leaf_gate=1.57 macro=1.87
PREDICT_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
PREDICT_SPEF = $(PREDICT_WORK)/clock.spef
PREDICT_CORRECTED = $(PREDICT_WORK)/clock_corrected.spef

# Print one line per corner from the clock check's report; a report without the figures means that the check did not run
predict_corner = CHECK_DB=$(PREDICT_DB) CHECK_CORNER=$(1) CHECK_LIBS="$(call flow_corner_libs,$(1))" CHECK_SPEF=$(PREDICT_CORRECTED) \
  CHECK_SDC=constraints/samoa_rce_func.sdc $(CHECK_OPENROAD) scripts/clock_check.tcl > $(PREDICT_WORK)/check_$(1).txt 2>&1; \
  report=$(PREDICT_WORK)/check_$(1).txt; \
  latest=$$(sed -n 's/^  clk insertion delay, maximum *\([0-9.]*\) ps.*/\1/p' $$report); \
  earliest=$$(sed -n 's/^  clk insertion delay, minimum *\([0-9.]*\) ps.*/\1/p' $$report); \
  skew=$$(sed -n 's/^  clk skew *\([0-9.]*\) ps.*/\1/p' $$report); \
  pin=$$(sed -n 's/^  clk latest flop *//p' $$report); \
  if [[ -n $$latest && -n $$earliest && -n $$skew ]] && grep -q "reading $(PREDICT_CORRECTED)" $$report; then \
    echo "clock_predict: $(1) clk insertion $$earliest to $$latest ps, skew $$skew ps, latest $$pin"; \
  else \
    tail -3 $$report; echo "clock_predict: $(1) FAIL, the clock check did not run, see $$report"; status=1; \
  fi;

.PHONY: clock-predict

clock-predict:
	$(MAKE) --no-print-directory $(CHECK_SEQ_LIBS)
	@test -f "$(PREDICT_DB)" || { echo "clock-predict: FAIL, no database $(PREDICT_DB)"; exit 1; }
	@rm -rf $(PREDICT_WORK); mkdir -p $(PREDICT_WORK)
	@echo "clock-predict: routing and extracting the clock nets of $(PREDICT_DB) at $(PREDICT_THREADS) threads"
	@PREDICT_DB=$(PREDICT_DB) PREDICT_LIBS="$(call flow_corner_libs,SS)" PREDICT_SDC=constraints/samoa_rce_func.sdc \
	  PREDICT_CLASSES=$(PREDICT_WORK)/classes.txt PREDICT_SPEF=$(PREDICT_SPEF) PREDICT_RULES=$(PREDICT_RULES) PREDICT_WORK=$(PREDICT_WORK) \
	  PREDICT_WINDOW=$(PREDICT_WINDOW) PREDICT_REPAIR_PASSES=$(PREDICT_REPAIR_PASSES) PREDICT_ROUTED=$(PREDICT_WORK)/clock_routed.odb \
	  openroad -no_init -no_splash -exit -threads $(PREDICT_THREADS) scripts/clock_predict.tcl > $(PREDICT_WORK)/route.log 2>&1 \
	  || { tail -3 $(PREDICT_WORK)/route.log; echo "clock-predict: FAIL, the routing and extraction step stopped, see $(PREDICT_WORK)/route.log"; exit 1; }
	@grep '^clock_predict:' $(PREDICT_WORK)/route.log
	@$(PYTHON_EXE) scripts/clock_spef.py $(PREDICT_WORK)/classes.txt $(PREDICT_SPEF) --scale $(PREDICT_CORRECTED) \
	  --capacitance $(PREDICT_CAPACITANCE) || { echo "clock-predict: FAIL, the SPEF was not corrected"; exit 1; }
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS),$(call predict_corner,$(corner))) \
	exit $$status
