# scan shift and memory BIST on the layout netlist
NETLIST ?= build/flow/final/pji_chip.v
NETSIM ?= build/netsim

.PHONY: check-scan-shift check-scan-shift-cases check-bist-netlist check-bist-netlist-cases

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
	timeout 600 $(call four_state_sim,$(NETSIM)/netlist.f,tests/netlist/scan_shift_tb.sv,scan_shift_tb,$(NETSIM)/scan_shift.log,$$(cat $<)); \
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
	timeout 600 $(call four_state_sim,$(SCAN_CASES)/cut.f,tests/netlist/scan_shift_tb.sv,scan_shift_tb,$(SCAN_CASES)/cut_shift.log,$$(cat $<)); \
		$(call netsim_must_fail,shifting a cut chain,$(SCAN_CASES)/cut_shift.log,^chain 3: output first known after)
	$(scan_fault) --clock 0:100:1 -o $(SCAN_CASES)/clock.v
	$(call trace_chains,$(SCAN_CASES)/clock.v) > $(SCAN_CASES)/clock_chains.log 2>&1; \
		$(call netsim_must_fail,tracing a chain with a core flip-flop,$(SCAN_CASES)/clock_chains.log,^FAIL: chain 0: .* is clocked from core_clk)
	@printf '%s\n' $(SCAN_CASES)/clock.v $(CELL_MODELS) $(MEMORY_MODELS) > $(SCAN_CASES)/clock.f
	timeout 600 $(call four_state_sim,$(SCAN_CASES)/clock.f,tests/netlist/scan_shift_tb.sv,scan_shift_tb,$(SCAN_CASES)/clock_shift.log,$$(cat $<)); \
		$(call netsim_must_fail,shifting a chain with a core flip-flop,$(SCAN_CASES)/clock_shift.log,^chain 0: tx_data\[0\] is)
	awk -F= '$$1 == "+chain_length5" {$$2 = $$2 + 1} {print $$1 "=" $$2}' $< > $(SCAN_CASES)/long.args
	timeout 600 $(call four_state_sim,$(NETSIM)/netlist.f,tests/netlist/scan_shift_tb.sv,scan_shift_tb,$(SCAN_CASES)/long_shift.log,$$(cat $(SCAN_CASES)/long.args)); \
		$(call netsim_must_fail,a bench expecting one flip-flop more on chain 5,$(SCAN_CASES)/long_shift.log,^chain 5: output first known after)

# March C- on all eight macros, started over SPI with every owner stopped
check-bist-netlist: $(NETSIM)/netlist.f
	timeout 900 $(call unit_sim,$<,tests/netlist/bist_netlist_tb.sv,bist_netlist_tb,$(NETSIM)/bist.log,); \
		status=$$?; grep -E '^ *[0-9]+  u_|note|BIST' $(NETSIM)/bist.log; \
		[ $$(grep -cE '^ *[0-7]  u_' $(NETSIM)/bist.log) -eq 8 ] || status=1; \
		$(call netsim_passed,$(NETSIM)/bist.log,BIST)

# one read data bit of the lane 2 elastic store stuck at 0
check-bist-netlist-cases: $(NETSIM)/netlist.f
	@mkdir -p $(NETSIM)/cases
	timeout 900 $(call unit_sim,$<,tests/netlist/bist_netlist_tb.sv tests/cases/bist_stuck_bit.sv,bist_netlist_tb,$(NETSIM)/cases/bist_stuck.log,); \
		$(call netsim_must_fail,a stuck read data bit in u_lane2.u_es,$(NETSIM)/cases/bist_stuck.log,^.*macro 2 (u_lane2.u_es): done 1$(comma) fail 1)
