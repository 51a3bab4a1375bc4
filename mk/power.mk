# Samoa-RCE power estimate on the workload

POWER_WORK ?= build/power
POWER_DB ?= $(FLOW_RESULTS)/5_1_grt.odb
POWER_CORNERS = TT SS FF
POWER_THREADS = 3
POWER_SEQ_LIBS = $(foreach flavour,LVT SLVT RVT,$(foreach corner,$(POWER_CORNERS),$(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))
POWER_VCD = $(POWER_WORK)/workload.vcd
POWER_DUMP = scripts/power_wave_dump.sv
POWER_BUDGET_MW = 130
POWER_MACRO_MW = $(shell sed -n "s/^macro_mw = { fakeram_256x128 = \([0-9.]*\) }/\1/p" signoff/samoa_rce.limits.toml)

.PHONY: power-estimate

# Build the bench with a dump of the measured wave bound into it
$(POWER_WORK)/bench/Vbench: $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS) $(POWER_DUMP) mk/power.mk
	mkdir -p $(@D)
	verilator $(subst -j 4,-j $(POWER_THREADS),$(VERILATOR_FLAGS)) --trace-vcd --Mdir $(@D) -o Vbench \
	  $(POWER_DUMP) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(POWER_WORK)/bench.build.log 2>&1 \
	  || (tail -20 $(POWER_WORK)/bench.build.log; false)

# Run the workload up to the end of its measured wave
$(POWER_VCD): $(POWER_WORK)/bench/Vbench
	timeout 1200 $< +verilator+seed+1 +test=workload +period_ns=$(BENCH_PERIOD_NS) +vcd=$@ | tee $(POWER_WORK)/workload.log
	grep -q '^power_dump: measured wave ends' $(POWER_WORK)/workload.log

# Take each register bit's activity from the dump
POWER_ACTIVITY = $(POWER_WORK)/workload_activity.txt

$(POWER_ACTIVITY): $(POWER_VCD) scripts/power_activity.py
	$(PYTHON_EXE) scripts/power_activity.py $< samoa_rce_tb/dut $@

# Estimate the power at each corner with the workload's activity
power-estimate: $(POWER_ACTIVITY) $(POWER_SEQ_LIBS)
	POWER_DB=$(POWER_DB) POWER_SDC=constraints/samoa_rce_func.sdc POWER_VCD=$(POWER_VCD) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  POWER_SCOPE=samoa_rce_tb/dut POWER_MACRO_MW=$(POWER_MACRO_MW) POWER_BUDGET_MW=$(POWER_BUDGET_MW) \
	  POWER_LIBS_TT="$(call flow_corner_libs,TT)" POWER_LIBS_SS="$(call flow_corner_libs,SS)" POWER_LIBS_FF="$(call flow_corner_libs,FF)" \
	  openroad -no_init -no_splash -exit -threads $(POWER_THREADS) scripts/power_estimate.tcl | tee $(POWER_WORK)/power_estimate.txt
