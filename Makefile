include tools/tools.mk

BUILD := build/flow
FUNC_SDC := constraints/pji_chip_func.sdc
SHIFT_SDC := constraints/pji_chip_shift.sdc
SIGNOFF := signoff/pji_chip.toml

# the core width, fixed at RTL freeze from the netlist at 52% starting utilization and the plan's core height;
# empty, the floorplan sizes it from the netlist
CORE_WIDTH ?= 1155.36
# 1: the tree builder leaves the core-level clock gates where the clock stage places them (release 1.4)
CLOCK_GATES_HELD ?= 0
PLACE_DENSITY ?= 0.6

# a file list other than design.json's, such as a stand-in core while the RTL is written
RTL_LIST ?= $(BUILD)/files.txt

.PHONY: check-gating check-gating-cases check-xprop check-xprop-netlist check-xprop-netlist-zeros check-xprop-cases test-latency checks
.PHONY: all synth floorplan scan place cts shift-repair route eco final final-checks check-pending-rows-cases image-final shift early check-floorplan check-floorplan-cases equiv bench ci signoff image FORCE
all: place

# a stage reruns only when the content of its inputs changes
define hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# design.json's file list follows rtl/ through flow/design_json.py
design.json: $(wildcard rtl/*.v) flow/design_json.py
	python3 flow/design_json.py

$(BUILD)/files.txt: design.json FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
$(BUILD)/synth/inputs.sha: $(RTL_LIST) FORCE
	$(call hash,$(RTL_LIST) $$(cat $(RTL_LIST)) tools/synth.tcl tools/tools.mk $(FUNC_SDC),$(TOOL_VERSIONS))

# synthesis and the equivalence proof read one copy of the RTL, so that edits during a run don't part them
$(BUILD)/synth/pji_chip.v: $(BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages $(@D)/hints $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp --parents $$(cat $(RTL_LIST)) $(@D)/rtl/
	sed 's|^|$(@D)/rtl/|' $(RTL_LIST) > $(@D)/files.txt
	$(call synthesize,$(@D)/files.txt,$(FUNC_SDC),$(@D))
	python3 flow/unit_area.py $@ > $(@D)/units.rpt

synth: $(BUILD)/synth/pji_chip.v

# floorplan: pads, macros and power grid
FLOORPLAN_SCRIPTS := flow/setup.tcl flow/timing.tcl flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/pdn.tcl

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/pji_chip.v FORCE
	$(call hash,$< $(FLOORPLAN_SCRIPTS) $(FUNC_SDC),$(TOOL_VERSIONS) CORE_WIDTH=$(CORE_WIDTH))

$(BUILD)/floorplan/floorplan.def: $(BUILD)/floorplan/inputs.sha
	FLOW_NETLIST=$(BUILD)/synth/pji_chip.v FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(@D) CORE_WIDTH=$(CORE_WIDTH) \
		$(call layout,flow/floorplan.tcl,$(@D)/floorplan.log)

floorplan: $(BUILD)/floorplan/floorplan.def

# scan flops
$(BUILD)/scan/inputs.sha: $(BUILD)/floorplan/floorplan.def FORCE
	$(call hash,$< flow/setup.tcl flow/timing.tcl flow/pads.tcl flow/scan_swap.tcl $(FUNC_SDC),$(TOOL_VERSIONS))

$(BUILD)/scan/scan.def: $(BUILD)/scan/inputs.sha
	FLOW_IN=$(BUILD)/floorplan FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(@D) \
		$(call layout,flow/scan_swap.tcl,$(@D)/scan.log)

scan: $(BUILD)/scan/scan.def

# global placement, scan stitching and repair
PLACE_SCRIPTS := flow/setup.tcl flow/timing.tcl flow/pads.tcl flow/scan_stitch.tcl flow/place.tcl

$(BUILD)/place/inputs.sha: $(BUILD)/scan/scan.def FORCE
	$(call hash,$< $(PLACE_SCRIPTS) $(FUNC_SDC),$(TOOL_VERSIONS) PLACE_DENSITY=$(PLACE_DENSITY))

$(BUILD)/place/place.def: $(BUILD)/place/inputs.sha
	FLOW_IN=$(BUILD)/scan FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(@D) PLACE_DENSITY=$(PLACE_DENSITY) \
		$(call layout,flow/place.tcl,$(@D)/place.log)

place: $(BUILD)/place/place.def

# reset and scan trees, clock trees and repair at the slow and fast corners
# The stage fails on a weak buffer in a clock tree or on core_clk skew over CLOCK_SKEW_LIMIT on global routes,
# and then removes its DEF, so that the next stage doesn't start from it.
CTS_SCRIPTS := flow/setup.tcl flow/timing.tcl flow/pads.tcl flow/trees.tcl flow/test_pins.tcl flow/cts.tcl flow/clock_gates.tcl \
	flow/clock_skew.tcl tools/timing_aim.tcl

$(BUILD)/cts/inputs.sha: $(BUILD)/place/place.def FORCE
	$(call hash,$< $(CTS_SCRIPTS) $(FUNC_SDC),$(TOOL_VERSIONS) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)$(if $(filter 1,$(CLOCK_GATES_HELD)), CLOCK_GATES_HELD=1))

$(BUILD)/cts/cts.def: $(BUILD)/cts/inputs.sha
	FLOW_IN=$(BUILD)/place FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(@D) FLOW_CORNERS="slow fast" FLOW_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
		FLOW_GATES_HELD=$(CLOCK_GATES_HELD) \
		$(call layout,flow/cts.tcl,$(@D)/cts.log); status=$$?; grep -E '^FLOW-' $(@D)/cts.log; \
		if [ $$status -ne 0 ] || ! grep -q '^FLOW-SKEW core_clk .*: pass$$' $(@D)/cts.log; then rm -f $@; exit 1; fi

cts: $(BUILD)/cts/cts.def

# repair under the shift constraints
SHIFT_REPAIR_SCRIPTS := flow/setup.tcl flow/timing.tcl flow/shift_repair.tcl

$(BUILD)/shift_repair/inputs.sha: $(BUILD)/cts/cts.def $(BUILD)/cts/cts.odb FORCE
	$(call hash,$(filter-out FORCE,$^) $(SHIFT_REPAIR_SCRIPTS) $(SHIFT_SDC),$(TOOL_VERSIONS))

$(BUILD)/shift_repair/shift_repair.odb: $(BUILD)/shift_repair/inputs.sha
	FLOW_IN=$(BUILD)/cts FLOW_SDC=$(SHIFT_SDC) FLOW_OUT=$(@D) FLOW_CORNERS="slow fast" \
		$(call layout,flow/shift_repair.tcl,$(@D)/shift_repair.log)

shift-repair: $(BUILD)/shift_repair/shift_repair.odb

# global and detailed routing, antenna repair
ROUTE_SCRIPTS := flow/setup.tcl flow/timing.tcl flow/test_pins.tcl flow/route.tcl

$(BUILD)/route/inputs.sha: $(BUILD)/shift_repair/shift_repair.odb FORCE
	$(call hash,$< $(ROUTE_SCRIPTS) $(FUNC_SDC),$(TOOL_VERSIONS))

$(BUILD)/route/route.odb: $(BUILD)/route/inputs.sha
	FLOW_IN=$(BUILD)/shift_repair FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(@D) FLOW_CORNERS="slow fast" \
		$(call layout,flow/route.tcl,$(@D)/route.log)

route: $(BUILD)/route/route.odb

# last repairs on extracted wires of the routed database
ECO_SCRIPTS := flow/setup.tcl flow/timing.tcl flow/test_pins.tcl flow/eco.tcl tools/timing_aim.tcl

$(BUILD)/eco/inputs.sha: $(BUILD)/route/route.odb FORCE
	$(call hash,$< $(ECO_SCRIPTS) $(FUNC_SDC),$(TOOL_VERSIONS))

$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.sha
	FLOW_IN=$(BUILD)/route FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(@D) FLOW_CORNERS="slow fast" \
		$(call layout,flow/eco.tcl,$(@D)/eco.log)

eco: $(BUILD)/eco/eco.odb

# fillers, checks, extraction and the hand-over files
FINAL_SCRIPTS := flow/setup.tcl flow/timing.tcl flow/final.tcl tools/timing_aim.tcl

$(BUILD)/final/inputs.sha: $(BUILD)/eco/eco.odb FORCE
	$(call hash,$< $(FINAL_SCRIPTS) $(FUNC_SDC),$(TOOL_VERSIONS))

$(BUILD)/final/pji_chip.def: $(BUILD)/final/inputs.sha
	FLOW_IN=$(BUILD)/eco FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(@D) \
		$(call layout,flow/final.tcl,$(@D)/final.log)

final: $(BUILD)/final/pji_chip.def

# the placed design under the shift constraints, which sign-off times too
$(BUILD)/place/shift_setup.rpt: $(BUILD)/place/place.def $(SHIFT_SDC) flow/report_mode.tcl
	FLOW_IN=$(BUILD)/place FLOW_SDC=$(SHIFT_SDC) FLOW_OUT=$(@D) FLOW_MODE=shift \
		$(call layout,flow/report_mode.tcl,$(@D)/shift.log)

shift: $(BUILD)/place/shift_setup.rpt

# checks of the project's own
check-floorplan: $(BUILD)/place/place.def
	FLOW_DEF=$< FLOW_NETLIST=$(BUILD)/synth/pji_chip.v openroad -exit -no_splash -threads $(THREADS) \
		scripts/check_floorplan.tcl > $(BUILD)/place/check_floorplan.log 2>&1; \
		status=$$?; grep -E '^(pass|FAIL|check_floorplan|Error)' $(BUILD)/place/check_floorplan.log; exit $$status

# a narrow core and a flipped macro, each of which the check must fail
NARROW_CORE_WIDTH := 760

check-floorplan-cases: $(BUILD)/place/place.def
	mkdir -p $(BUILD)/cases/narrow
	FLOW_NETLIST=$(BUILD)/synth/pji_chip.v FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(BUILD)/cases/narrow CORE_WIDTH=$(NARROW_CORE_WIDTH) \
		$(call layout,flow/floorplan.tcl,$(BUILD)/cases/narrow/floorplan.log)
	tests/cases/check_floorplan_cases.sh $(BUILD) $(THREADS)

# clock-gating share, four-state reset check and latency
CHECKS := build/checks
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
MACROS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

GATING_NETLIST ?= $(BUILD)/synth/pji_chip.v
GATING_LIBERTY = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

check-gating: $(GATING_NETLIST)
	@mkdir -p $(CHECKS)
	python3 scripts/gating_share.py $< $(addprefix --liberty ,$(GATING_LIBERTY)) > $(CHECKS)/gating_share.log 2>&1; \
		status=$$?; cat $(CHECKS)/gating_share.log; exit $$status

# too few gated flip-flops, an unreadable netlist, a clock mux and a missing file, each of which must fail
check-gating-cases:
	tests/cases/gating_share_cases.sh $(CHECKS)/gating_cases $(addprefix --liberty ,$(GATING_LIBERTY))

XPROP_NETLIST ?= $(BUILD)/synth/pji_chip.v
MEMORY_MODELS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_io/verilog/sg13g2_io.v
xprop = timeout 600 $(call four_state_sim,$(1),tests/xprop/xprop_tb.sv,xprop_tb,$(2),$(3))

$(CHECKS)/xprop_rtl.f: $(RTL_LIST) FORCE
	@mkdir -p $(@D)
	@{ cat $<; echo tests/models/kit_cells.v; printf '%s\n' $(MEMORY_MODELS); } > $@

$(CHECKS)/xprop_netlist.f: $(XPROP_NETLIST) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $< $(CELL_MODELS) $(MEMORY_MODELS) > $@

# random words on the receive bus, and all zeros (loss of signal)
check-xprop: $(CHECKS)/xprop_rtl.f
	$(call xprop,$<,$(CHECKS)/xprop_rtl.log,); status=$$?; grep -E 'XPROP|unknown|expected' $(CHECKS)/xprop_rtl.log; \
		[ $$status -eq 0 ] && grep -q '^XPROP PASS' $(CHECKS)/xprop_rtl.log
	$(call xprop,$<,$(CHECKS)/xprop_rtl_zeros.log,+rx_zeros); status=$$?; grep -E 'XPROP|unknown|expected' $(CHECKS)/xprop_rtl_zeros.log; \
		[ $$status -eq 0 ] && grep -q '^XPROP PASS' $(CHECKS)/xprop_rtl_zeros.log

check-xprop-netlist: $(CHECKS)/xprop_netlist.f
	$(call xprop,$<,$(CHECKS)/xprop_netlist.log,); status=$$?; grep -E 'XPROP|unknown|expected' $(CHECKS)/xprop_netlist.log; \
		[ $$status -eq 0 ] && grep -q '^XPROP PASS' $(CHECKS)/xprop_netlist.log

# with zeros on the receive bus a word with unknown bits keeps the LOS count, and what depends on LOS, unknown
check-xprop-netlist-zeros: $(CHECKS)/xprop_netlist.f
	$(call xprop,$<,$(CHECKS)/xprop_netlist_zeros.log,+rx_zeros); status=$$?; \
		grep -m12 -E 'XPROP|unknown|expected' $(CHECKS)/xprop_netlist_zeros.log; \
		[ $$status -eq 0 ] && grep -q '^XPROP PASS' $(CHECKS)/xprop_netlist_zeros.log

# without reset the outputs must be reported unknown, and a LOS flip-flop left out of reset must show
# as an unknown STATUS bit
check-xprop-cases: $(CHECKS)/xprop_rtl.f
	$(call xprop,$<,$(CHECKS)/xprop_skip_reset.log,+skip_reset); status=$$?; \
		grep -m3 'port unknown' $(CHECKS)/xprop_skip_reset.log; grep 'XPROP FAIL' $(CHECKS)/xprop_skip_reset.log; \
		[ $$status -ne 0 ] && grep -q 'XPROP FAIL: [0-9]* checks failed' $(CHECKS)/xprop_skip_reset.log && \
		grep -q 'port unknown' $(CHECKS)/xprop_skip_reset.log
	tests/cases/apply_fault.sh tests/cases/fault_los_no_reset.sed $< $(CHECKS)/xprop_los_no_reset
	$(call xprop,$(CHECKS)/xprop_los_no_reset/files.f,$(CHECKS)/xprop_los_no_reset/xprop.log,); status=$$?; \
		grep -m3 'register unknown: 0003' $(CHECKS)/xprop_los_no_reset/xprop.log; \
		[ $$status -ne 0 ] && grep -q 'XPROP FAIL: [0-9]* checks failed' $(CHECKS)/xprop_los_no_reset/xprop.log && \
		grep -q 'register unknown: 0003 = [01]*x$$' $(CHECKS)/xprop_los_no_reset/xprop.log

# latency at every bit offset, STS-48 and STS-12, by probes inside the core
$(CHECKS)/latency.f: $(RTL_LIST) FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' $(CELL_MODELS) $(MEMORY_MODELS); cat $<; } > $@

test-latency: $(CHECKS)/latency.f
	timeout 900 $(call unit_sim,$<,tests/unit/latency_tb.sv,latency_tb,$(CHECKS)/latency_sts48.log,); \
		status=$$?; tail -3 $(CHECKS)/latency_sts48.log; [ $$status -eq 0 ]
	timeout 900 $(call unit_sim,$<,tests/unit/latency_tb.sv,latency_tb,$(CHECKS)/latency_sts12.log,+sts12); \
		status=$$?; tail -3 $(CHECKS)/latency_sts12.log; [ $$status -eq 0 ]

# counters with their lane gates against a copy with the gates held open, from random traffic; every lane
# register and output must agree in every cycle
.PHONY: test-counter-gating test-counter-gating-cases
COUNTER_GATING_CASES := counter_gating_sts12_only counter_gating_mode_change

# a bench with a fault of its own, which must change it: $(call bench_fault,SCRIPT,BENCH,COPY)
bench_fault = @mkdir -p $(dir $(3)); sed -f $(1) $(2) > $(3); \
	if cmp -s $(2) $(3); then echo "FAIL: $(1) leaves $(2) unchanged"; exit 1; fi

$(CHECKS)/counter_gating.f: $(RTL_LIST) FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' $(CELL_MODELS) $(MEMORY_MODELS); cat $<; } > $@

test-counter-gating: $(CHECKS)/counter_gating.f
	timeout 900 $(call unit_sim,$<,tests/unit/counter_gating_tb.sv,counter_gating_tb,$(CHECKS)/counter_gating.log,); \
		status=$$?; tail -6 $(CHECKS)/counter_gating.log; $(call netsim_passed,$(CHECKS)/counter_gating.log,BENCH)

# lane gates opened in STS-48 alone, and without the term for the change of mode, each of which must fail
test-counter-gating-cases: $(CHECKS)/counter_gating.f
	@for case in $(COUNTER_GATING_CASES); do \
		timeout 900 $(call unit_sim,$<,tests/unit/counter_gating_tb.sv tests/cases/$$case.sv,counter_gating_tb,$(CHECKS)/$$case.log,); \
		$(call netsim_must_fail,$$case,$(CHECKS)/$$case.log,^mismatch at cycle); \
	done

# slot gates of a lane, and the B2 gates of rx_toh and tx_toh, against copies with the gates held open, from
# pointer and overhead traffic with resets, mode changes, LOS and BIST; every output and the registers behind
# the gates must agree in every cycle, within 5 minutes a run. Every drawn value must lie in its range. The
# overflow run of the lane drives the receive side fast until every slot's store overflows, and checks each
# slot's bytes at the lane's ports through the re-acquire and after it.
.PHONY: test-slot-gating test-slot-gating-cases test-toh-gating test-toh-gating-cases

test-slot-gating: $(CHECKS)/counter_gating.f
	timeout 300 $(call unit_sim,$<,tests/unit/lane_gating_tb.sv,lane_gating_tb,$(CHECKS)/slot_gating.log,+seed=$(SEED)); \
		status=$$?; tail -11 $(CHECKS)/slot_gating.log; $(call netsim_passed,$(CHECKS)/slot_gating.log,BENCH)
	timeout 300 $(call unit_sim,$<,tests/unit/lane_gating_tb.sv,lane_gating_tb,$(CHECKS)/slot_gating_overflow.log,+seed=$(SEED) +overflow); \
		status=$$?; grep -E '^overflow run|traffic error|mismatch|out of range|BENCH' $(CHECKS)/slot_gating_overflow.log; \
		$(call netsim_passed,$(CHECKS)/slot_gating_overflow.log,BENCH)

# slot gates whose enable arrives one cycle late, draws on unsigned bounds, an overflow that leaves the slot
# writing, and a transmit pointer one byte past the J1 after re-acquire, each of which must fail
SLOT_TRAFFIC_CASES := lane_gating_overflow_no_discard lane_gating_start_pointer

test-slot-gating-cases: $(CHECKS)/counter_gating.f
	timeout 300 $(call unit_sim,$<,tests/unit/lane_gating_tb.sv tests/cases/lane_gating_late_enable.sv,lane_gating_tb,$(CHECKS)/lane_gating_late_enable.log,); \
		$(call netsim_must_fail,lane_gating_late_enable,$(CHECKS)/lane_gating_late_enable.log,^mismatch at cycle)
	$(call bench_fault,tests/cases/lane_gating_unsigned_draws.sed,tests/unit/lane_gating_tb.sv,$(CHECKS)/lane_gating_unsigned_draws_tb.sv)
	timeout 300 $(call unit_sim,$<,$(CHECKS)/lane_gating_unsigned_draws_tb.sv,lane_gating_tb,$(CHECKS)/lane_gating_unsigned_draws.log,+cycles=1000000); \
		$(call netsim_must_fail,lane_gating_unsigned_draws,$(CHECKS)/lane_gating_unsigned_draws.log,out of range)
	@for case in $(SLOT_TRAFFIC_CASES); do \
		tests/cases/apply_fault.sh tests/cases/$$case.sed $< $(CHECKS)/$$case || exit 1; \
		timeout 300 $(call unit_sim,$(CHECKS)/$$case/files.f,tests/unit/lane_gating_tb.sv,lane_gating_tb,$(CHECKS)/$$case.log,+overflow); \
		$(call netsim_must_fail,$$case,$(CHECKS)/$$case.log,^traffic error); \
	done

test-toh-gating: $(CHECKS)/counter_gating.f
	timeout 300 $(call unit_sim,$<,tests/unit/toh_gating_tb.sv,toh_gating_tb,$(CHECKS)/toh_gating.log,+seed=$(SEED)); \
		status=$$?; tail -9 $(CHECKS)/toh_gating.log; $(call netsim_passed,$(CHECKS)/toh_gating.log,BENCH)

# B2 gates whose enable arrives one cycle late, the upper B2 bank of rx_toh loaded on every edge of its gated
# clock (a sign-off mutant that no testbench run sees, since the gate opens only in the load cycles), and draws
# on unsigned bounds, each of which must fail
test-toh-gating-cases: $(CHECKS)/counter_gating.f
	timeout 300 $(call unit_sim,$<,tests/unit/toh_gating_tb.sv tests/cases/toh_gating_late_enable.sv,toh_gating_tb,$(CHECKS)/toh_gating_late_enable.log,); \
		$(call netsim_must_fail,toh_gating_late_enable,$(CHECKS)/toh_gating_late_enable.log,^mismatch at cycle)
	tests/cases/apply_fault.sh tests/cases/fault_b2_last_load_always.sed $< $(CHECKS)/fault_b2_last_load_always
	timeout 300 $(call unit_sim,$(CHECKS)/fault_b2_last_load_always/files.f,tests/unit/toh_gating_tb.sv,toh_gating_tb,$(CHECKS)/fault_b2_last_load_always.log,); \
		$(call netsim_must_fail,fault_b2_last_load_always,$(CHECKS)/fault_b2_last_load_always.log,^mismatch at cycle)
	$(call bench_fault,tests/cases/toh_gating_unsigned_draws.sed,tests/unit/toh_gating_tb.sv,$(CHECKS)/toh_gating_unsigned_draws_tb.sv)
	timeout 300 $(call unit_sim,$<,$(CHECKS)/toh_gating_unsigned_draws_tb.sv,toh_gating_tb,$(CHECKS)/toh_gating_unsigned_draws.log,+cycles=100000); \
		$(call netsim_must_fail,toh_gating_unsigned_draws,$(CHECKS)/toh_gating_unsigned_draws.log,out of range)

# receive FIFO storage gates against a copy with the gates held open, over clock ratios with drift, resets of
# either side, stopped line clocks and mode changes; every output and storage entry must agree at every edge of
# each clock, within 3 minutes
.PHONY: test-fifo-gating test-fifo-gating-cases

test-fifo-gating: $(CHECKS)/counter_gating.f
	timeout 180 $(call unit_sim,$<,tests/unit/fifo_gating_tb.sv,fifo_gating_tb,$(CHECKS)/fifo_gating.log,+seed=$(SEED)); \
		status=$$?; tail -14 $(CHECKS)/fifo_gating.log; $(call netsim_passed,$(CHECKS)/fifo_gating.log,BENCH)

# storage gates whose enable arrives one cycle late, which must fail
test-fifo-gating-cases: $(CHECKS)/counter_gating.f
	timeout 180 $(call unit_sim,$<,tests/unit/fifo_gating_tb.sv tests/cases/fifo_gating_late_enable.sv,fifo_gating_tb,$(CHECKS)/fifo_gating_late_enable.log,); \
		$(call netsim_must_fail,fifo_gating_late_enable,$(CHECKS)/fifo_gating_late_enable.log,^mismatch at cycle)

# the four gating benches on seeds 1 to 3, each seed with its own logs under $(CHECKS)/seedN
GATING_SEEDS := 1 2 3
.PHONY: test-gating-seeds $(addprefix test-gating-seed,$(GATING_SEEDS))

test-gating-seeds: $(addprefix test-gating-seed,$(GATING_SEEDS))

$(addprefix test-gating-seed,$(GATING_SEEDS)): test-gating-seed%:
	$(MAKE) --no-print-directory -k test-counter-gating test-slot-gating test-toh-gating test-fifo-gating \
		SEED=$* CHECKS=$(CHECKS)/seed$*

checks: check-gating check-gating-cases check-xprop check-xprop-cases check-xprop-netlist test-counter-gating \
	test-counter-gating-cases test-slot-gating test-slot-gating-cases test-toh-gating test-toh-gating-cases \
	test-fifo-gating test-fifo-gating-cases

# sign-off of constraints and taps on the placed design
early: $(BUILD)/place/place.def
	signoff run $(SIGNOFF) --early $< --out build/signoff/early -j $(THREADS)

# the last netlist of the flow against the RTL
equiv: $(BUILD)/place/place.def
	$(call equivalence,$(BUILD)/synth/files.txt,$(BUILD)/synth/pji_chip.v,$(BUILD)/synth/hints,$(BUILD)/place/place.v,$(BUILD)/equiv)

# the frame-level reference model
model-tests:
	python3 -m unittest discover -s tests/model

bench:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(THREADS)

# layout picture and worst paths for the README and run records
image: $(BUILD)/place/place.def
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< IMAGE_FILE=$(BUILD)/place/placed.png IMAGE_RESOLUTION=3 \
		openroad -exit -no_splash -threads $(THREADS) flow/image.tcl > $(BUILD)/place/image.log 2>&1
	convert $(BUILD)/place/placed.png -resize 60% -colors 32 -strip PNG8:runs/pji_chip_placed.png
	{ echo "# written by make image from $(BUILD)/place/setup.rpt: the worst setup path of each group"; \
		awk '/^Startpoint/ {block = ""} {block = block $$0 "\n"} /^Path Group:/ {group = $$3} \
		/slack \(/ {if (!seen[group]++) printf "%s\n", block}' \
		$(BUILD)/place/setup.rpt; } > runs/pji_chip_placed_paths.rpt

# checks of the layout and its netlist
include mk/netlist.mk mk/layout_checks.mk mk/gds.mk mk/power.mk mk/handoff.mk mk/r14.mk mk/reset_tests.mk

# picture of the routed layout for the README
ROUTED_IMAGE ?= runs/pji_chip_routed.png

image-final: $(BUILD)/final/pji_chip.def
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< IMAGE_FILE=$(BUILD)/final/routed.png IMAGE_RESOLUTION=3 \
		openroad -exit -no_splash -threads $(THREADS) flow/image.tcl > $(BUILD)/final/image.log 2>&1
	convert $(BUILD)/final/routed.png -resize 60% -colors 32 -strip PNG8:$(ROUTED_IMAGE)

ci: bench place shift check-floorplan check-floorplan-cases checks early equiv model-tests bench-r14-ci r14-early r14-equiv r14-floorplan

# the whole sign-off on the final layout, then the project's own checks of it; the verdict is sign-off's
FINAL_CHECKS := check-floorplan check-gating check-xprop-netlist check-scan-shift check-bist-netlist check-clocks \
	check-tm2 check-power check-sram-enables power-report check-xprop-netlist-zeros check-probes
FINAL_CHECK_CASES := check-floorplan-cases check-gating-cases check-xprop-cases check-scan-shift-cases \
	check-bist-netlist-cases check-clocks-cases check-tm2-cases check-power-cases check-sram-enables-cases \
	power-report-cases check-bench-cases

# the layout that the own checks read
FINAL_LAYOUT ?= $(BUILD)/final
FINAL_CHECK_VARS = GATING_NETLIST=$(FINAL_LAYOUT)/pji_chip.v XPROP_NETLIST=$(FINAL_LAYOUT)/pji_chip.v \
	CLOCK_DEF=$(FINAL_LAYOUT)/pji_chip.def CLOCK_SPEF=$(FINAL_LAYOUT)/pji_chip.spef NETLIST=$(FINAL_LAYOUT)/pji_chip.v \
	SPEF=$(FINAL_LAYOUT)/pji_chip.spef TM2_LAYOUT=$(FINAL_LAYOUT)/pji_chip.gds

# Each own check runs alone, and a miss must stand in signoff/pending under the check's target name.
final-checks: check-pending-rows-cases
	@mkdir -p $(FINAL_LAYOUT)
	@: > $(FINAL_LAYOUT)/own_checks.new
	@for target in $(FINAL_CHECKS) $(FINAL_CHECK_CASES); do \
		$(MAKE) $$target $(FINAL_CHECK_VARS); echo "$$target $$?" >> $(FINAL_LAYOUT)/own_checks.new; \
	done
	mv $(FINAL_LAYOUT)/own_checks.new $(FINAL_LAYOUT)/own_checks.txt
	python3 scripts/pending_rows.py $(FINAL_LAYOUT)/own_checks.txt signoff/pending

# a miss without a row, a row on a passing check and an unreadable result, each of which must fail
check-pending-rows-cases:
	tests/cases/pending_rows_cases.sh build/checks/pending_rows

# SIGNOFF_ARGS=--record renews runs/signoff.csv, SIGNOFF_ARGS=--release applies the release bars; sign-off takes
# the two only in runs of their own
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(THREADS)

# The own checks of release 1.4's layout read its netlist, extraction and GDS and the patched RTL, each in build
# folders of their own. The level adds the reset and rule runs, their faults, the latency at every offset and
# the gating benches on three seeds, on the patched RTL.
R14_LAYOUT := $(R14)/final
R14_CHECK_VARS = FINAL_LAYOUT=$(R14_LAYOUT) BUILD=$(R14) RTL_LIST=$(R14_SRC)/files.txt CHECKS=build/checks_r14 \
	POWER_BUILD=build/power_r14 NETSIM=build/netsim_r14 LAYOUT_CHECKS=build/laychk_r14 GDS_WORK=build/gds_r14 \
	CLOCK_GATES_HELD=1 \
	FINAL_CHECKS="$(FINAL_CHECKS) test-latency test-reset test-gating-seeds" \
	FINAL_CHECK_CASES="$(FINAL_CHECK_CASES) test-reset-base test-rule-cases"
R14_HANDOFF_VARS = HANDOFF_LAYOUT=$(R14_LAYOUT) GDS_DEF=$(R14_LAYOUT)/pji_chip.def GDS_OUT=$(R14_LAYOUT)/pji_chip.gds \
	HANDOFF_SIGNOFF=build/signoff/full_r14

# Release 1.2 is rebuilt from the locked RTL and signed off, with the checksum of its final DEF in the log, and
# the gating benches on three seeds on its RTL. Release 1.4 is then laid out from the patched RTL and signed
# off, with the own checks beside it and the hand-off from its layout. The levels' sign-off runs go one after
# the other, because each holds 12 to 14 GB and the two together left under 6 GB free. The verdicts are sign-off's.
signoff: $(BUILD)/final/pji_chip.gds
	@mkdir -p build/signoff
	sha256sum $(BUILD)/final/pji_chip.def
	signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) --out build/signoff/full $(SIGNOFF_ARGS) > build/signoff/full.log 2>&1 & \
		level=$$!; \
		$(MAKE) test-gating-seeds CHECKS=build/checks > build/signoff/gating_seeds.log 2>&1; seeds=$$?; \
		$(MAKE) r14 > build/signoff/r14.log 2>&1; layout=$$?; tail -n 3 build/signoff/r14.log; \
		wait $$level; status=$$?; tail -n 3 build/signoff/full.log; \
		sha256sum $(R14_LAYOUT)/pji_chip.def; \
		signoff run $(R14_SIGNOFF) -j $(SIGNOFF_JOBS) --out build/signoff/full_r14 $(SIGNOFF_ARGS) > build/signoff/full_r14.log 2>&1 & \
		level=$$!; \
		$(MAKE) final-checks $(R14_CHECK_VARS) > build/signoff/final_checks.log 2>&1; checks=$$?; \
		wait $$level; r14_status=$$?; \
		tail -n 3 build/signoff/full_r14.log; grep -E '^(pass|FAIL|pending)' build/signoff/final_checks.log | tail -n 40; \
		$(MAKE) handoff $(R14_HANDOFF_VARS) && $(MAKE) handoff-cases $(R14_HANDOFF_VARS); handoff=$$?; \
		echo "pji_chip sign-off exit $$status, gating seeds exit $$seeds, release 1.4 layout exit $$layout,"; \
		echo "pji_chip_r14 sign-off exit $$r14_status, own checks exit $$checks, hand-off exit $$handoff"; \
		[ $$status -eq 0 ] && [ $$seeds -eq 0 ] && [ $$layout -eq 0 ] && [ $$r14_status -eq 0 ] && [ $$checks -eq 0 ] && \
			[ $$handoff -eq 0 ]
