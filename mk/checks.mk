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
