# Samoa-RCE build

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help
SIGNOFF_CONFIG = signoff/samoa_rce.toml

.PHONY: help ci ci-signoff ci-early

help:
	@echo "make ci              signoff's lock, design, bench, coverage and mutant checks and the bench at LANES = 2 beside the flow through placement, early sign-off and the floorplan check"
	@echo "make flow-place      synthesis, floorplan and placement (flow-synth, flow-floorplan, flow-gp on the way)"
	@echo "make flow-cts        the clock tree"
	@echo "make flow-count      synthesized cells in total and per unit"
	@echo "make flow-check      the floorplan and scan check on the placed database"
	@echo "make flow-timing     setup and hold of the placed database at both corners"
	@echo "make flow-picture    runs/samoa_rce_placed.png from the placed database"
	@echo "make flow-grt        global routing; flow-route (stepped detailed routing), flow-eco (the routed ECO and fill) and flow-final go on to GDS"
	@echo "make signoff         the whole flow to GDS, signoff run on it and every own check, however dirty"
	@echo "make release         signoff run --release on the final database that make signoff left"
	@echo "make views           hand-off views from the final database: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode"
	@echo "make clock-check     insertion delay, skew and setup and hold at the macro inputs at SS, TT and FF; slvt-check, util-check alike"
	@echo "make clock-profile   where the extracted tree's time goes at one corner: arrival histogram, the latest 1% and the budget's parts"
	@echo "make clock-predict   the extracted clock arrivals of PREDICT_DB (4_cts.odb) before detailed routing: its clock nets routed and extracted alone"
	@echo "make scan-flush      a pattern through every scan chain of a netlist; reset-xcheck, the four-state reset check"
	@echo "make power-estimate  power on the workload's register activity at TT, SS and FF, against the 130 mW budget"

-include mk/*.mk

# Continuous integration: sign-off's functional checks and the bench at LANES = 2 run beside the flow, a failing step
# does not hide the others, and any failure fails the run
CI_SIGNOFF_JOBS ?= 6

ci:
	mkdir -p build/signoff
	status=0; \
	$(MAKE) --no-print-directory ci-signoff > build/signoff/ci_bench.log 2>&1 & functional=$$!; \
	$(MAKE) --no-print-directory bench-lanes2 > build/signoff/ci_lanes2.log 2>&1 & lanes2=$$!; \
	if $(MAKE) --no-print-directory flow-place; then \
	  $(MAKE) --no-print-directory ci-early || status=1; \
	  $(MAKE) --no-print-directory flow-check || status=1; \
	else \
	  status=1; \
	fi; \
	wait $$functional || status=1; \
	wait $$lanes2 || status=1; \
	cat build/signoff/ci_bench.log build/signoff/ci_lanes2.log; \
	echo "ci: $$([[ $$status == 0 ]] && echo PASS || echo FAIL)"; \
	exit $$status

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) --out build/signoff/ci_bench

ci-early: flow-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(NUM_CORES) --out build/signoff/ci_early
