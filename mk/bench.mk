# Samoa-RCE testbench build and runs

.PHONY: bench bench-lanes2 bench-lanes3

FLOW_HOME ?= /opt/orfs/flow
BENCH_DIR = build/bench
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
BENCH_TB = tb/samoa_rce_tb.sv
BENCH_MODELS = tb/models/fakeram_256x128.v $(BENCH_DIR)/asap7_icg.v

# Runs as signoff names them, with a comma between plusargs
BENCH_RUNS = test=workload test=xview test=misses test=contend test=slotshare test=faces test=volumes test=jumps \
  test=errors test=backpressure test=resets test=random,seed=1
BENCH_PERIOD_NS = 1.176

VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
  --x-initial unique --x-assign unique --top-module samoa_rce_tb --output-groups 4 --output-split-cfuncs 1000 -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# Take the kit's clock gate models under the LVT names that the RTL uses
$(BENCH_DIR)/asap7_icg.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(@D)
	awk '/^primitive altos_latch \(/ { keep = 1; count++ } count == 1 && keep { print } /^endprimitive/ { keep = 0 } \
	  /^module ICGx/ { cell = 1 } cell { print } /^endmodule/ { cell = 0 }' $< | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@

$(BENCH_DIR)/lanes4/Vbench: $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) -o Vbench $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(@D).build.log 2>&1 \
	  || (tail -20 $(@D).build.log; false)

# Give a copy of the bench a LANES parameter for -G to set, since the bench itself sets no design parameter
$(BENCH_DIR)/lanes%/samoa_rce_tb.sv: $(BENCH_TB)
	mkdir -p $(@D)
	sed -e 's/^module samoa_rce_tb;/module samoa_rce_tb #(parameter int LANES = 4);/' \
	  -e 's/^  samoa_rce dut (/  samoa_rce #(.LANES(LANES)) dut (/' $< > $@
	grep -q 'LANES(LANES)' $@

$(BENCH_DIR)/lanes2/Vbench $(BENCH_DIR)/lanes3/Vbench: $(BENCH_DIR)/lanes%/Vbench: $(BENCH_RTL) $(BENCH_DIR)/lanes%/samoa_rce_tb.sv $(BENCH_MODELS)
	verilator $(VERILATOR_FLAGS) -GLANES=$* --Mdir $(@D) -o Vbench $(BENCH_MODELS) $(BENCH_RTL) $(@D)/samoa_rce_tb.sv \
	  > $(@D).build.log 2>&1 || (tail -20 $(@D).build.log; false)

# Run every plusargs entry from the project's root, the way signoff does
define bench_runs
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$(1)/run.$$run.log; \
	  start=$$(date +%s.%N); \
	  timeout 600 $(BENCH_DIR)/$(1)/Vbench +verilator+seed+1 $$(echo "+$$run" | sed 's/,/ +/g') $(2) \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- \|^FIGURE ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    passed=$$((passed + 1)); printf '%-26s pass  %6.1f s  %s\n' $$run $$seconds "$$(grep '^FIGURE' $$log | grep -v 'FIGURE cycles\|_ns ' | tr '\n' ' ')"; \
	  else \
	    failed=$$((failed + 1)); printf '%-26s FAIL  %6.1f s  %s\n' $$run $$seconds "$$(grep -m1 'ERROR\|%Error\|BENCH FAIL' $$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

bench: $(BENCH_DIR)/lanes4/Vbench
	$(call bench_runs,lanes4,)

bench-lanes2: $(BENCH_DIR)/lanes2/Vbench
	$(call bench_runs,lanes2,+lanes=2)

bench-lanes3: $(BENCH_DIR)/lanes3/Vbench
	$(call bench_runs,lanes3,+lanes=3)
