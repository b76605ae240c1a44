# scan shift and memory BIST on the layout netlist
NETLIST ?= build/flow/final/pji_chip.v
NETSIM ?= build/netsim

.PHONY: check-scan-shift check-scan-shift-cases check-bist-netlist check-bist-netlist-cases
.PHONY: check-probes check-probes-netlist check-bench-cases

# Netlist runs start with every flip-flop at a random value, as sign-off's netlist runs of the testbench
# do; the simulator's option for it comes from tools/tools.mk. The four-state check from X is check-xprop.
NETSIM_SEED ?= 1
netsim_start = $(if $(value random_start),$(call random_start,$(NETSIM_SEED)),$(error tools/tools.mk has no random_start))

NETSIM_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_io/verilog/sg13g2_io.v $(MEMORY_MODELS)
trace_chains = timeout 300 python3 scripts/scan_chains.py $(1) $(addprefix --model ,$(NETSIM_MODELS))
scan_fault = timeout 300 python3 tests/cases/scan_netlist_fault.py $(NETLIST) $(addprefix --model ,$(NETSIM_MODELS))

comma := ,

# the exit status and the closing line are both read, so that a run cut short fails
netsim_passed = [ $$status -eq 0 ] && grep -q '^$(2) PASS' $(1) || { echo "FAIL: exit $$status, see $(1)"; exit 1; }

# a run that must fail, and the line that says why: $(call netsim_must_fail,NAME,LOG,PATTERN)
netsim_must_fail = status=$$?; if [ $$status -ne 0 ] && grep -q '$(3)' $(2); then \
		echo "pass: $(1) fails the check ($$(grep -m1 '$(3)' $(2)))"; \
	else echo "FAIL: $(1), exit $$status, no line '$(3)' in $(2)"; exit 1; fi

$(NETSIM)/netlist.f: FORCE
	@mkdir -p $(@D)
	@test -f $(NETLIST) || { echo "FAIL: no netlist $(NETLIST)"; exit 1; }
	@printf '%s\n' $(NETLIST) $(CELL_MODELS) $(MEMORY_MODELS) > $@

# chains traced through the scan inputs, then shifted at 50 ns on each chain's own clock
$(NETSIM)/scan_lengths.args: $(NETSIM)/netlist.f
	rm -f $@
	$(call trace_chains,$(NETLIST)) --plusargs $@ > $(NETSIM)/scan_chains.log 2>&1; \
		status=$$?; cat $(NETSIM)/scan_chains.log; [ $$status -eq 0 ] && test -s $@

check-scan-shift: $(NETSIM)/scan_lengths.args
	timeout 600 $(call four_state_sim,$(NETSIM)/netlist.f,tests/netlist/scan_shift_tb.sv,scan_shift_tb,$(NETSIM)/scan_shift.log,$$(cat $<) +random_start $(netsim_start)); \
		status=$$?; grep -E '^ *[0-9]+  rx_data|^chain|SCAN' $(NETSIM)/scan_shift.log; \
		[ $$(grep -cE '^ *[0-7]  rx_data' $(NETSIM)/scan_shift.log) -eq 8 ] || status=1; \
		$(call netsim_passed,$(NETSIM)/scan_shift.log,SCAN)

# a cut chain, a flip-flop on another chain's clock and a bench expecting one flip-flop too many
SCAN_CASES := $(NETSIM)/cases

check-scan-shift-cases: $(NETSIM)/scan_lengths.args
	@mkdir -p $(SCAN_CASES)
	$(scan_fault) --cut 3:1000 -o $(SCAN_CASES)/cut.v
	$(call trace_chains,$(SCAN_CASES)/cut.v) > $(SCAN_CASES)/cut_chains.log 2>&1; \
		$(call netsim_must_fail,tracing a cut chain,$(SCAN_CASES)/cut_chains.log,^FAIL: chain 3: after 1000 flip-flops)
	@printf '%s\n' $(SCAN_CASES)/cut.v $(CELL_MODELS) $(MEMORY_MODELS) > $(SCAN_CASES)/cut.f
	timeout 600 $(call four_state_sim,$(SCAN_CASES)/cut.f,tests/netlist/scan_shift_tb.sv,scan_shift_tb,$(SCAN_CASES)/cut_shift.log,$$(cat $<) +random_start $(netsim_start)); \
		$(call netsim_must_fail,shifting a cut chain,$(SCAN_CASES)/cut_shift.log,^chain 3: tx_data\[12\] is)
	$(scan_fault) --clock 0:100:1 -o $(SCAN_CASES)/clock.v
	$(call trace_chains,$(SCAN_CASES)/clock.v) > $(SCAN_CASES)/clock_chains.log 2>&1; \
		$(call netsim_must_fail,tracing a chain with a core flip-flop,$(SCAN_CASES)/clock_chains.log,^FAIL: chain 0: .* is clocked from core_clk)
	@printf '%s\n' $(SCAN_CASES)/clock.v $(CELL_MODELS) $(MEMORY_MODELS) > $(SCAN_CASES)/clock.f
	timeout 600 $(call four_state_sim,$(SCAN_CASES)/clock.f,tests/netlist/scan_shift_tb.sv,scan_shift_tb,$(SCAN_CASES)/clock_shift.log,$$(cat $<) +random_start $(netsim_start)); \
		$(call netsim_must_fail,shifting a chain with a core flip-flop,$(SCAN_CASES)/clock_shift.log,^chain 0: tx_data\[0\] is)
	awk -F= '$$1 == "+chain_length5" {$$2 = $$2 + 1} {print $$1 "=" $$2}' $< > $(SCAN_CASES)/long.args
	timeout 600 $(call four_state_sim,$(NETSIM)/netlist.f,tests/netlist/scan_shift_tb.sv,scan_shift_tb,$(SCAN_CASES)/long_shift.log,$$(cat $(SCAN_CASES)/long.args) +random_start $(netsim_start)); \
		$(call netsim_must_fail,a bench expecting one flip-flop more on chain 5,$(SCAN_CASES)/long_shift.log,^chain 5: tx_data\[20\] is)

# March C- on all eight macros, started over SPI with every owner stopped
check-bist-netlist: $(NETSIM)/netlist.f
	timeout 900 $(call unit_sim,$<,tests/netlist/bist_netlist_tb.sv,bist_netlist_tb,$(NETSIM)/bist.log,$(netsim_start)); \
		status=$$?; grep -E '^ *[0-9]+  u_|note|BIST' $(NETSIM)/bist.log; \
		[ $$(grep -cE '^ *[0-7]  u_' $(NETSIM)/bist.log) -eq 8 ] || status=1; \
		$(call netsim_passed,$(NETSIM)/bist.log,BIST)

# one read data bit of the lane 2 elastic store stuck at 0
check-bist-netlist-cases: $(NETSIM)/netlist.f
	@mkdir -p $(NETSIM)/cases
	timeout 900 $(call unit_sim,$<,tests/netlist/bist_netlist_tb.sv tests/cases/bist_stuck_bit.sv,bist_netlist_tb,$(NETSIM)/cases/bist_stuck.log,$(netsim_start)); \
		$(call netsim_must_fail,a stuck read data bit in u_lane2.u_es,$(NETSIM)/cases/bist_stuck.log,^.*macro 2 (u_lane2.u_es): done 1$(comma) fail 1)

# The testbench with its checks inside the chip (tb/probe_tb.sv): the lane 1 to 3 and upper clock gates
# still in STS-12, soft resets held for 16 core cycles, the replace-bit gate of tx_toh still until the
# replace bits are cleared after rst_n, and counters preloaded near their maximum. The kit's cell models
# stand in for the RTL's kit cells, as in a netlist.
PROBE_RUNS := sts12 resets saturation
PROBE_BENCH := tb/pji_chip_tb.sv tb/probe_tb.sv

$(NETSIM)/probe_rtl.f: $(RTL_LIST) FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' $(CELL_MODELS) $(MEMORY_MODELS); cat $(RTL_LIST); } > $@

# the testbench prints BENCH FAIL without an error exit, so the closing lines are read
bench_passed = grep -E '^(PROBE|BENCH)|check failed' $(1) | grep -v tolerated | head -12; \
	[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1) && ! grep -q '^BENCH FAIL' $(1) && grep -q '^PROBE test=' $(1) \
	|| { echo "FAIL: exit $$status, see $(1)"; exit 1; }

$(NETSIM)/probe/rtl_%.log: $(NETSIM)/probe_rtl.f FORCE
	@mkdir -p $(@D)
	timeout 900 $(call unit_sim,$<,$(PROBE_BENCH),probe_tb,$@.new,+test=$*); status=$$?; \
		$(call bench_passed,$@.new)
	mv $@.new $@

$(NETSIM)/probe/netlist_%.log: $(NETSIM)/netlist.f FORCE
	@mkdir -p $(@D)
	timeout 1800 $(call unit_sim,$<,$(PROBE_BENCH),probe_tb,$@.new,+test=$* $(netsim_start)); status=$$?; \
		$(call bench_passed,$@.new)
	mv $@.new $@

check-probes: $(foreach run,$(PROBE_RUNS),$(NETSIM)/probe/rtl_$(run).log)

check-probes-netlist: $(foreach run,$(PROBE_RUNS),$(NETSIM)/probe/netlist_$(run).log)

# Each new check of the testbench and of the probes, run on a copy of the RTL with a fault
# (tests/cases/fault_*.sed) that it must report: $(call fault_run,FAULT,BENCH,TOP,TEST,PATTERN)
BENCH_CASES := $(NETSIM)/bench_cases

fault_run = tests/cases/apply_fault.sh tests/cases/$(1).sed $(NETSIM)/probe_rtl.f $(BENCH_CASES)/$(1) && \
	{ timeout 900 $(call unit_sim,$(BENCH_CASES)/$(1)/files.f,$(2),$(3),$(BENCH_CASES)/$(1)/run.log,+test=$(4)); \
	if grep -q '^BENCH FAIL' $(BENCH_CASES)/$(1)/run.log && grep -q '$(5)' $(BENCH_CASES)/$(1)/run.log; then \
		echo "pass: $(1) fails test=$(4) ($$(grep -m1 '$(5)' $(BENCH_CASES)/$(1)/run.log | sed 's/^ *//'))"; \
	else echo "FAIL: $(1), no BENCH FAIL with '$(5)' in $(BENCH_CASES)/$(1)/run.log"; exit 1; fi; }

check-bench-cases: $(NETSIM)/probe_rtl.f
	$(call fault_run,fault_lof_early_clear,tb/pji_chip_tb.sv,pji_chip_tb,idle,LOF read 5.6 us before it clears)
	$(call fault_run,fault_lof_late_clear,tb/pji_chip_tb.sv,pji_chip_tb,idle,LOF read 2.4 us after it clears)
	$(call fault_run,fault_engine_bit2,tb/pji_chip_tb.sv,pji_chip_tb,workload,not HELD on engine 4)
	$(call fault_run,fault_engine_restart,tb/pji_chip_tb.sv,pji_chip_tb,spi,ENGINE_STATUS\[1\] .* after a restart$(comma) expected)
	$(call fault_run,fault_b3_mask_bit_stuck,tb/pji_chip_tb.sv,pji_chip_tb,workload,B3 differs by 04$(comma) expected 00)
	$(call fault_run,fault_counter_wraps,$(PROBE_BENCH),probe_tb,saturation,saturation: counter 24[0-9] is)
	$(call fault_run,fault_tx_lane3_test_pin,$(PROBE_BENCH),probe_tb,sts12,u_cg_tx_lane\[3\] clocks in STS-12)
	$(call fault_run,fault_rx_stretch_bit,$(PROBE_BENCH),probe_tb,resets,u_rst_rx_core reset held .* less than 16 core cycles)
	$(call fault_run,fault_los_clean_inverted,tb/pji_chip_tb.sv,pji_chip_tb,los,LOS in frame [0-9]* after the first of 6 line pauses)
	$(call fault_run,fault_lane3_read_hold,tb/pji_chip_tb.sv,pji_chip_tb,pointer,NDFs after the overflow did not point at a J1)
	$(call fault_run,fault_lane1_phase_no_reset,tb/pji_chip_tb.sv,pji_chip_tb,pointer,SLOT_TX\[1\] .* while the transmit path is held in reset)
	$(call fault_run,fault_replace_read_in_clear,$(PROBE_BENCH),probe_tb,sts12,u_cg_replace_bits clocks while the replace bits are cleared)
	$(call fault_run,fault_los_reacquire_late,tb/pji_chip_tb.sv,pji_chip_tb,los,SLOT_TX\[[0-9]*\] .* not in re-acquire during LOS)
	$(call fault_run,fault_los_pending_kept,tb/pji_chip_tb.sv,pji_chip_tb,los,SLOT_TX\[5\] .* with a command pending during LOS)
	timeout 900 $(call unit_sim,$(NETSIM)/probe_rtl.f,tb/pji_chip_tb.sv,pji_chip_tb,$(BENCH_CASES)/saturation_alone.log,+test=saturation); \
		if grep -q 'no counter was preloaded' $(BENCH_CASES)/saturation_alone.log; then \
		echo "pass: test=saturation without tb/probe_tb.sv fails"; else echo "FAIL: test=saturation ran without its preload"; exit 1; fi
