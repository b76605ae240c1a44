# reset and restart runs of the testbench (eco/tb.patch, eco/runs.txt): on release 1.2's RTL, where each of the
# three reset faults must show, and on the RTL patched by eco/rtl.patch, where every run must pass
RESET_BUILD := build/eco2_tb
# the interpreter and register runs, which sign-off reaches through the pointer and spi runs
RULE_RUNS := j1_in_h3 interp_justify engine_restart seq_reserved b3_in_h3
RESET_RUNS = $(patsubst +test=%,%,$(shell grep -v '^\#' eco/runs.txt)) $(RULE_RUNS)
RESET_SEED ?= 1
RESET_TIMEOUT ?= 1800

.PHONY: test-reset-base test-reset-cases test-reset test-reset-verilate

# The runs compile in the copy's root, so that the testbench's includes come from the patched tb/ and not
# from the locked one. The patched RTL starts from random flip-flop states, which the simulator runs at its
# plain pace (about 5 minutes a run); release 1.2's runs start from X.
# $(call reset_run,COPY,LIST,RUN,LOG,START)
reset_run = (cd $(1) && timeout $(RESET_TIMEOUT) $(call unit_sim,$(2),tb/pji_chip_tb.sv,pji_chip_tb,$(4),+test=$(3) $(5)))
reset_random = $(call random_start,$(RESET_SEED))

# kit models, then the RTL of design.json as it stands in the copy
reset_list = { printf '%s\n' $(CELL_MODELS) $(MEMORY_MODELS); \
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'; } > $(1)

# 1.2's RTL with the patched testbench: each run must fail, and with the line of its fault
RESET_BASE := $(RESET_BUILD)/base_run
RESET_CASE_reset_rx := receive reset at H1 word [0-9]*: SLOT_TX\[[0-9]*\] [0-9a-f]*, fill [0-9]* above 40
RESET_CASE_reset_rx_count := reset_rx: counter [0-9]* is [0-9]*, [0-9]* adjustments sent on slot
RESET_CASE_reset_rx_slip := receive reset on a read of slot [0-9]*: STICKY [0-9a-f]*, slip_seen
RESET_CASE_reset_tx := transmit resets: counter [0-9]* (B3 errors of slot [0-9]*) is [0-9]* on a clean line
RESET_CASE_reset_tx_moves := transmit resets: counter [0-9]* is [0-9]*, [0-9]* [a-z]* sent on the line to slot
RESET_CASE_reset_los := pass-through of frame [0-9]* sent in the first frame after a transmit restart, expected 0x00
RESET_CASE_interp_justify := interp_justify: [a-z]* from [0-9]* with bits [0-9a-f]* inverted as well, frame n + 0: SLOT_RX\[[0-9]*\] [0-9a-f]*, expected pointer [0-9]* in NORM
RESET_CASE_interp_justify_swing := interp_justify: pointer [0-9]* sent after [0-9]*, frame n + 3: SLOT_RX\[[0-9]*\] [0-9a-f]*, expected pointer [0-9]* in NORM
RESET_CASE_j1_in_h3 := j1_in_h3: decrement from 0: counter [0-9]* (B3 errors of slot [0-9]*) is [0-9]*, expected 0
RESET_CASE_engine_restart := engine_restart: run 0 then 1 with start 44, before the next frame: ENGINE_STATUS\[1\] [0-9a-f]*, expected 0000012c
RESET_CASE_engine_restart_cleared := engine_restart: run set and cleared again, two frames later: ENGINE_STATUS\[[0-9]*\] [0-9a-f]*, expected [0-9a-f]*
RESET_CASE_b3_in_h3 := b3_in_h3: STS-[0-9]* case ([ab]): [A-Za-z0-9 -]*, B3 in H3 of the decrement from 696: B3 differs by [0-9a-f]*, expected [0-9a-f]*
RESET_CASE_seq_reserved := seq_reserved: SEQ_TABLE\[9\] written 10030000: register 0809 reads 10030000, expected 00030000
RESET_BASE_CASES := reset_rx reset_rx_count reset_rx_slip reset_tx reset_tx_moves reset_los interp_justify interp_justify_swing \
	j1_in_h3 engine_restart engine_restart_cleared seq_reserved b3_in_h3
# the run of each case: its name up to the first of these suffixes
reset_case_run = $(patsubst %_cleared,%,$(patsubst %_count,%,$(patsubst %_slip,%,$(patsubst %_moves,%,$(patsubst %_swing,%,$(1))))))

$(RESET_BASE)/files.f: eco/tb.patch eco/runs.txt $(wildcard rtl/*.v tb/*)
	rm -rf $(RESET_BASE)
	mkdir -p $(RESET_BASE)
	cp -r rtl tb $(RESET_BASE)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(RESET_BASE) -i $(CURDIR)/eco/tb.patch > /dev/null \
		|| { echo "FAIL: eco/tb.patch does not apply to tb/"; rm -rf $(RESET_BASE); exit 1; }
	@$(call reset_list,$@)

# $(call reset_base_check,RUN,PATTERN)
reset_base_check = line=$$(grep -m1 -e '$(2)' $(RESET_BASE)/$(1).log 2>/dev/null | sed 's/^ *//'); \
	if [ -n "$$line" ]; then echo "pass: test=$(1) on release 1.2: $$line"; \
	else echo "FAIL: test=$(1) on release 1.2 has no line '$(2)'"; status=1; fi

test-reset-base: $(RESET_BASE)/files.f
	@for run in $(RESET_RUNS); do \
		{ $(call reset_run,$(RESET_BASE),files.f,$$run,$$run.log,); \
		echo "$$run exit $$?: $$(grep -E '^BENCH (PASS|FAIL)' $(RESET_BASE)/$$run.log)"; } & \
	done; wait
	@status=0; \
	for run in $(RESET_RUNS); do \
		grep -q '^BENCH FAIL' $(RESET_BASE)/$$run.log || { echo "FAIL: test=$$run did not fail on release 1.2's RTL"; status=1; }; \
	done; \
	$(foreach case,$(RESET_BASE_CASES),$(call reset_base_check,$(call reset_case_run,$(case)),$(RESET_CASE_$(case)));) \
	exit $$status

# Planted faults on release 1.2's RTL, each of which a run must report with its line: the always-on side of
# rx_toh's toggles kept through a receive reset (a false frame start, and a half-written pass-through bank
# sent), and a pending command kept through LOS
RESET_CASES := $(RESET_BUILD)/cases
reset_comma := ,
RESET_FAULT_CASES := frame_start half_bank pending
RESET_FAULT_frame_start := fault_rx_toh_seen_kept reset_rx
RESET_PATTERN_frame_start := frames received over a receive reset: counter 242 is
RESET_FAULT_half_bank := fault_rx_toh_seen_kept reset_rx
RESET_PATTERN_half_bank := pass-through byte [0-9]* is [0-9a-f]*$(reset_comma) expected
RESET_FAULT_pending := fault_los_pending_kept reset_los
RESET_PATTERN_pending := SLOT_TX\[[0-9]*\] [0-9a-f]* during LOS

# $(call reset_case_check,FAULT,RUN,PATTERN)
reset_case_check = line=$$(grep -m1 -e '$(3)' $(RESET_CASES)/$(1)/$(2).log 2>/dev/null | sed 's/^ *//'); \
	if grep -q '^BENCH FAIL' $(RESET_CASES)/$(1)/$(2).log 2>/dev/null && [ -n "$$line" ]; \
	then echo "pass: $(1) fails test=$(2) ($$line)"; \
	else echo "FAIL: $(1)$(reset_comma) no BENCH FAIL with '$(3)' in $(RESET_CASES)/$(1)/$(2).log"; status=1; fi

test-reset-cases: $(RESET_BASE)/files.f
	rm -rf $(RESET_CASES)
	@for fault in $(sort $(foreach case,$(RESET_FAULT_CASES),$(word 1,$(RESET_FAULT_$(case))))); do \
		tests/cases/apply_fault.sh tests/cases/$$fault.sed $(RESET_BASE)/files.f $(CURDIR)/$(RESET_CASES)/$$fault || exit 1; \
	done
	@for pair in $(sort $(foreach case,$(RESET_FAULT_CASES),$(subst $(eval) ,:,$(RESET_FAULT_$(case))))); do \
		fault=$${pair%%:*}; run=$${pair##*:}; \
		$(call reset_run,$(RESET_BASE),$(CURDIR)/$(RESET_CASES)/$$fault/files.f,$$run,$(CURDIR)/$(RESET_CASES)/$$fault/$$run.log,) & \
	done; wait
	@status=0; \
	$(foreach case,$(RESET_FAULT_CASES),$(call reset_case_check,$(word 1,$(RESET_FAULT_$(case))),$(word 2,$(RESET_FAULT_$(case))),$(RESET_PATTERN_$(case)));) \
	exit $$status

# the patched RTL and testbench that make eco2-src writes, copied: every run must pass
RESET_PATCHED := $(RESET_BUILD)/patched_run

$(RESET_PATCHED)/files.f: $(R14_SRC)/files.txt
	@test -f eco/runs.txt || { echo "FAIL: eco/runs.txt is missing"; exit 1; }
	@test -f $(R14_SRC)/tb/reset_runs.svh || { echo "FAIL: $(R14_SRC)/tb holds no reset runs"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(R14_SRC)/rtl $(R14_SRC)/tb $(@D)/
	@{ printf '%s\n' $(CELL_MODELS) $(MEMORY_MODELS); sed 's|^$(R14_SRC)/||' $<; } > $@

test-reset: $(RESET_PATCHED)/files.f
	@for run in $(RESET_RUNS); do \
		rm -f $(RESET_PATCHED)/$$run.log $(RESET_PATCHED)/$$run.exit; \
		{ $(call reset_run,$(RESET_PATCHED),files.f,$$run,$$run.log,$(reset_random)); \
		echo $$? > $(RESET_PATCHED)/$$run.exit; } & \
	done; wait
	@status=0; \
	for run in $(RESET_RUNS); do \
		result=$$(cat $(RESET_PATCHED)/$$run.exit); \
		grep -E 'check failed|tx error|^BENCH' $(RESET_PATCHED)/$$run.log | head -20; \
		if [ "$$result" = 0 ] && grep -q '^BENCH PASS' $(RESET_PATCHED)/$$run.log && ! grep -q '^BENCH FAIL' $(RESET_PATCHED)/$$run.log; \
		then echo "pass: test=$$run"; else echo "FAIL: test=$$run, exit $$result, see $(RESET_PATCHED)/$$run.log"; status=1; fi; \
	done; \
	exit $$status

# the same runs built by the simulator's compiled mode, as sign-off builds the testbench, one after the other
RESET_VERILATED := $(RESET_BUILD)/verilated

test-reset-verilate: $(RESET_PATCHED)/files.f
	rm -rf $(RESET_VERILATED)
	(cd $(RESET_PATCHED) && $(call activity_build,files.f,tb/pji_chip_tb.sv,pji_chip_tb,$(CURDIR)/$(RESET_VERILATED),$(CURDIR)/$(RESET_VERILATED)/build.log,*,900)) \
		|| { tail -n 20 $(RESET_VERILATED)/build.log; exit 1; }
	@status=0; \
	for run in $(RESET_RUNS); do \
		start=$$(date +%s); \
		(cd $(RESET_PATCHED) && timeout $(RESET_TIMEOUT) $(call activity_run,$(CURDIR)/$(RESET_VERILATED),pji_chip_tb,$(CURDIR)/$(RESET_VERILATED)/$$run.log,+test=$$run +period_ns=8.695)); \
		result=$$?; seconds=$$(( $$(date +%s) - start )); \
		if [ $$result -eq 0 ] && tail -n 8 $(RESET_VERILATED)/$$run.log | grep -q '^BENCH PASS' && ! grep -q '^BENCH FAIL' $(RESET_VERILATED)/$$run.log; \
		then echo "pass: test=$$run in $$seconds s"; else echo "FAIL: test=$$run, exit $$result, see $(RESET_VERILATED)/$$run.log"; status=1; fi; \
	done; \
	exit $$status

# Lines of releases 1.3 and 1.4 put back, one at a time, into the patched RTL: each must fail its run with the line of
# the fault, from the same random start as test-reset
RULE_CASES := $(RESET_BUILD)/rule_cases
RULE_FAULT_CASES := no_d_bit no_wait j1_payload_only ptr_gen_h3_j1 status_stored seq_reserved_read ptr_gen_h3_b3 \
	restart_without_run lane3_read_hold
RULE_FAULT_no_d_bit := fault_interp_no_d_bit interp_justify
RULE_PATTERN_no_d_bit := $(RESET_CASE_interp_justify)
RULE_FAULT_no_wait := fault_interp_no_wait interp_justify
RULE_PATTERN_no_wait := $(RESET_CASE_interp_justify_swing)
RULE_FAULT_j1_payload_only := fault_interp_j1_payload_only j1_in_h3
RULE_PATTERN_j1_payload_only := $(RESET_CASE_j1_in_h3)
RULE_FAULT_ptr_gen_h3_j1 := fault_ptr_gen_h3_j1 j1_in_h3
RULE_PATTERN_ptr_gen_h3_j1 := j1_in_h3: transmit decrement from 0: slot [0-9]*: [1-9][0-9]* of [0-9]* B3 bytes in [0-9]* frames not at B3_MASK [0-9a-f]*
RULE_FAULT_status_stored := fault_engine_status_stored engine_restart
RULE_PATTERN_status_stored := $(RESET_CASE_engine_restart)
RULE_FAULT_seq_reserved_read := fault_seq_reserved_read seq_reserved
RULE_PATTERN_seq_reserved_read := $(RESET_CASE_seq_reserved)
RULE_FAULT_ptr_gen_h3_b3 := fault_ptr_gen_h3_b3 b3_in_h3
RULE_PATTERN_ptr_gen_h3_b3 := $(RESET_CASE_b3_in_h3)
RULE_FAULT_restart_without_run := fault_engine_restart_without_run engine_restart
RULE_PATTERN_restart_without_run := $(RESET_CASE_engine_restart_cleared)
# a mutant that the mutants check left alive: lane 3's slot 0 read address not held while the slot is held
RULE_FAULT_lane3_read_hold := mutant_lane3_read_hold reset_tx
RULE_PATTERN_lane3_read_hold := reset_tx: [0-9]* NDFs after a reset did not point at a J1

# $(call rule_case_check,FAULT,RUN,PATTERN)
rule_case_check = line=$$(grep -m1 -e '$(3)' $(RULE_CASES)/$(1)/$(2).log 2>/dev/null | sed 's/^ *//'); \
	if grep -q '^BENCH FAIL' $(RULE_CASES)/$(1)/$(2).log 2>/dev/null && [ -n "$$line" ]; \
	then echo "pass: $(1) fails test=$(2) ($$line)"; \
	else echo "FAIL: $(1)$(reset_comma) no BENCH FAIL with '$(3)' in $(RULE_CASES)/$(1)/$(2).log"; status=1; fi

.PHONY: test-rule-cases
test-rule-cases: $(RESET_PATCHED)/files.f
	rm -rf $(RULE_CASES)
	@for case in $(foreach case,$(RULE_FAULT_CASES),$(word 1,$(RULE_FAULT_$(case)))); do \
		(cd $(RESET_PATCHED) && $(CURDIR)/tests/cases/apply_fault.sh $(CURDIR)/tests/cases/$$case.sed files.f $(CURDIR)/$(RULE_CASES)/$$case) || exit 1; \
	done
	@for pair in $(foreach case,$(RULE_FAULT_CASES),$(subst $(eval) ,:,$(RULE_FAULT_$(case)))); do \
		fault=$${pair%%:*}; run=$${pair##*:}; \
		$(call reset_run,$(RESET_PATCHED),$(CURDIR)/$(RULE_CASES)/$$fault/files.f,$$run,$(CURDIR)/$(RULE_CASES)/$$fault/$$run.log,$(reset_random)) & \
	done; wait
	@status=0; \
	$(foreach case,$(RULE_FAULT_CASES),$(call rule_case_check,$(word 1,$(RULE_FAULT_$(case))),$(word 2,$(RULE_FAULT_$(case))),$(RULE_PATTERN_$(case)));) \
	exit $$status
