# layout netlist, the final one unless another is named
NETLIST ?= build/flow/final/pji_chip.v
SPEF ?=
POWER_BUILD = build/power/$(notdir $(basename $(NETLIST)))
POWER_RUNS := workload idle sts12
POWER_SDC := constraints/pji_chip_func.sdc
POWER_BENCH := tb/pji_chip_tb.sv tests/power/power_tb.sv
POWER_THREADS ?= 3

# every run is measured over the same length of its steady part
POWER_WINDOW_US ?= 250
POWER_TIMEOUT ?= 1200

# the specification's limits against full load
POWER_IDLE_LIMIT ?= 0.15
POWER_STS12_LIMIT ?= 0.40

# ceilings of release 1.2: full load 15% below release 1.1's 107.06 mW, idle and STS-12 no higher than 1.1's
POWER_FULL_MAX_MW ?= 91.0
POWER_IDLE_MAX_MW ?= 12.19
POWER_STS12_MAX_MW ?= 38.59

# an activity file must reach nearly every pin; nets that the simulator merges into a port or a clock are
# the rest, and the power analysis takes those from the clocks and the driving cells
POWER_MIN_ANNOTATED ?= 0.99

.PHONY: check-power check-power-cases check-sram-enables check-sram-enables-cases power-report power-report-cases \
	power-banks power-banks-cases

# the testbench with the netlist, compiled once for the three runs
$(POWER_BUILD)/bench/built: THREADS = $(POWER_THREADS)

$(POWER_BUILD)/bench/inputs.sha: $(NETLIST) FORCE
	$(call hash,$(NETLIST) $(POWER_BENCH) $(wildcard tb/*.svh) $(CELL_MODELS) $(MEMORY_MODELS) tools/tools.mk,)

$(POWER_BUILD)/bench/built: $(POWER_BUILD)/bench/inputs.sha
	$(if $(value activity_build),,$(error tools/tools.mk has no activity_build))
	rm -rf $(@D)/obj $@
	printf '%s\n' $(abspath $(NETLIST) $(CELL_MODELS) $(MEMORY_MODELS)) > $(@D)/files.f
	$(call activity_build,$(@D)/files.f,$(POWER_BENCH),power_tb,$(@D),$(@D)/build.log,$(PDK_ROOT)/*,900) \
		|| { tail -n 20 $(@D)/build.log; exit 1; }
	touch $@

# one run, with its activity over the window and the memory enables counted in it; the log is written by
# line, so that a run stopped by the time limit still shows how far it came
$(POWER_BUILD)/%/sim.log: $(POWER_BUILD)/bench/built
	$(if $(value activity_run),,$(error tools/tools.mk has no activity_run))
	@mkdir -p $(@D)
	rm -f $@ $(@D)/activity.saif
	timeout $(POWER_TIMEOUT) stdbuf -oL $(call activity_run,$(<D),power_tb,$@.new,+test=$* +power_window_us=$(POWER_WINDOW_US) \
		+power_activity=$(@D)/activity.saif); status=$$?; grep -E '^POWER' $@.new; \
		[ $$status -eq 0 ] && grep -q '^POWER WINDOW' $@.new && ! grep -q '^POWER FAIL' $@.new && test -s $(@D)/activity.saif
	mv $@.new $@

# standard-cell power of one run at the typical corner, in all and by instance
$(POWER_BUILD)/analysis.sha: FORCE
	$(call hash,$(SPEF) $(POWER_SDC) scripts/workload_power.tcl,SPEF=$(SPEF) POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED))

$(POWER_BUILD)/%/figures.txt: $(POWER_BUILD)/%/sim.log $(POWER_BUILD)/analysis.sha
	rm -f $@
	set -- $$(sed -n 's/^POWER WINDOW .* from \([0-9.]*\) ns to \([0-9.]*\) ns.*/\1 \2/p' $<); \
		POWER_NETLIST=$(NETLIST) POWER_SPEF=$(SPEF) POWER_SDC=$(POWER_SDC) POWER_ACTIVITY=$(@D)/activity.saif \
		POWER_SCOPE=power_tb/bench/dut POWER_OUT=$(@D) POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
		POWER_WINDOW_FROM_NS=$$1 POWER_WINDOW_TO_NS=$$2 \
		sta -no_splash -threads $(POWER_THREADS) -exit scripts/workload_power.tcl > $(@D)/power.log 2>&1; \
		status=$$?; grep -E '^(standard cells|POWER)' $(@D)/power.log; [ $$status -eq 0 ] && test -s $@ && test -s $(@D)/instances.txt

check-power: $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/$(run)/figures.txt)
	tclsh scripts/power_ratio.tcl $(POWER_BUILD) $(POWER_IDLE_LIMIT) $(POWER_STS12_LIMIT) $(POWER_FULL_MAX_MW) \
		$(POWER_IDLE_MAX_MW) $(POWER_STS12_MAX_MW)

check-sram-enables: $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/$(run)/sim.log)
	python3 scripts/sram_enables.py $(NETLIST) $(foreach run,$(POWER_RUNS),--$(run) $(POWER_BUILD)/$(run)/sim.log)

# standard-cell power by unit and kind and by clock net, one table a run and the three side by side
power-report: $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/$(run)/figures.txt)
	tclsh scripts/power_report.tcl $(POWER_BUILD) $(NETLIST) $(or $(SPEF),none)

# a run, its cells or the SPEF missing, lines that can't be read, cells that differ between the runs, a clock net
# rooted at a logic cell, cells that don't sum to the figures and a clock port without its pad, each of which must fail
power-report-cases: power-report
	tests/cases/power_report_cases.sh $(POWER_BUILD)/report_cases $(POWER_BUILD) $(NETLIST) $(or $(SPEF),none)

# a ratio limit or a ceiling set too tight, an activity file that names only the ports and a missing one, each of which must fail
check-power-cases: $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/$(run)/figures.txt)
	tests/cases/power_cases.sh $(POWER_BUILD)/cases $(firstword $(MAKEFILE_LIST)) $(NETLIST) $(POWER_THREADS)

# memories enabled where the specification forbids it, and a run cut short, each of which must fail
check-sram-enables-cases:
	tests/cases/sram_enables_cases.sh $(POWER_BUILD)/cases

# flop power by register bank from the three runs above, with the loads of each bank counted cycle by cycle in
# an RTL run of the workload over the same window (lane 0, the overhead units and the FIFOs)
BANK_BUILD := build/power/banks

$(BANK_BUILD)/inputs.sha: $(RTL_LIST) FORCE
	$(call hash,$(RTL_LIST) $$(cat $(RTL_LIST)) $(POWER_BENCH) $(wildcard tb/*.svh) tools/bank_trace.vlt tools/tools.mk,)

$(BANK_BUILD)/workload.vcd: $(BANK_BUILD)/inputs.sha
	$(if $(value waveform_build),,$(error tools/tools.mk has no waveform_build))
	rm -rf $(@D)/obj $@
	{ cat $(RTL_LIST); printf '%s\n' $(CELL_MODELS) $(MEMORY_MODELS); } > $(@D)/files.f
	$(call waveform_build,$(@D)/files.f,$(POWER_BENCH),power_tb,$(@D),$(@D)/build.log,tools/bank_trace.vlt,900) \
		|| { tail -n 20 $(@D)/build.log; exit 1; }
	timeout $(POWER_TIMEOUT) $(call activity_run,$(@D),power_tb,$(@D)/sim.log,+test=workload \
		+power_window_us=$(POWER_WINDOW_US) +power_activity=$@.new); status=$$?; grep -E '^POWER' $(@D)/sim.log; \
		[ $$status -eq 0 ] && grep -q '^POWER WINDOW' $(@D)/sim.log && ! grep -q '^POWER FAIL' $(@D)/sim.log && test -s $@.new
	mv $@.new $@

power-banks: $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/$(run)/figures.txt) $(BANK_BUILD)/workload.vcd
	python3 scripts/bank_report.py $(POWER_BUILD) $(BANK_BUILD)/banks.rst --activity $(BANK_BUILD)/workload.vcd

# a run missing and lines of the instances or the waveform that can't be read, each of which must fail
power-banks-cases: $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/$(run)/figures.txt)
	tests/cases/bank_report_cases.sh $(BANK_BUILD)/cases $(POWER_BUILD)
