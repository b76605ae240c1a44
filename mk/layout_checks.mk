# clock trees and TopMetal2 spacing on the layout, by OpenROAD and KLayout; needs BUILD and FUNC_SDC
LAYOUT_CHECKS := build/laychk
LAYOUT_CHECK_THREADS ?= 2
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: check-clocks check-clocks-cases check-tm2 check-tm2-cases

# clock insertion and skew; the final layout comes with its SPEF
CLOCK_DEF ?= $(BUILD)/cts/cts.def
CLOCK_SPEF ?=
CLOCK_SKEW_LIMIT ?= 0.39
PORT_SKEW_LIMIT ?= 0.25

check-clocks: $(CLOCK_DEF)
	@mkdir -p $(LAYOUT_CHECKS)
	FLOW_DEF=$< FLOW_SDC=$(FUNC_SDC) FLOW_SPEF=$(CLOCK_SPEF) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) PORT_SKEW_LIMIT=$(PORT_SKEW_LIMIT) \
		openroad -exit -no_splash -threads $(LAYOUT_CHECK_THREADS) scripts/clock_report.tcl > $(LAYOUT_CHECKS)/clock_report.log 2>&1; \
		status=$$?; grep -vE '^\[(INFO|WARNING)' $(LAYOUT_CHECKS)/clock_report.log; exit $$status

# no trees, limits tighter than the trees, a clock pad, a clock gate or a register cut off and a missing layout,
# each of which must fail
check-clocks-cases: $(BUILD)/place/place.def $(CLOCK_DEF)
	CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) PORT_SKEW_LIMIT=$(PORT_SKEW_LIMIT) \
		tests/cases/clock_report_cases.sh $(LAYOUT_CHECKS)/clock_cases $(LAYOUT_CHECK_THREADS) $^ $(FUNC_SDC)

# TopMetal2 spacing beside wide lines; a DEF gives the power grid alone
TM2_LAYOUT ?= $(BUILD)/final/pji_chip.gds
TM2_TOP ?= pji_chip
TM2_GRID_DEF ?= $(BUILD)/floorplan/floorplan.def

check-tm2:
	@mkdir -p $(LAYOUT_CHECKS)
	$(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(TM2_LAYOUT) --top $(TM2_TOP) > $(LAYOUT_CHECKS)/tm2_spacing.log 2>&1; \
		status=$$?; cat $(LAYOUT_CHECKS)/tm2_spacing.log; exit $$status

# wide lines too close, drawn and in the grid, which must fail, and lines that keep the rule
check-tm2-cases: $(TM2_GRID_DEF)
	tests/cases/tm2_spacing_cases.sh $(LAYOUT_CHECKS)/tm2_cases $(KLAYOUT_PYTHON) $<

# worst enable paths of the fourth-level gates and worst data paths into their registers, one corner a session
# on the final layout and its SPEF; a report for the run record, not a check
.PHONY: gate-paths
gate-paths: $(BUILD)/final/pji_chip.def
	@mkdir -p $(LAYOUT_CHECKS)
	@for corner in slow fast; do \
		FLOW_CORNERS=$$corner FLOW_DEF=$< FLOW_SDC=$(FUNC_SDC) FLOW_SPEF=$(BUILD)/final/pji_chip.spef \
			openroad -exit -no_splash -threads $(LAYOUT_CHECK_THREADS) scripts/gate_paths.tcl \
			> $(LAYOUT_CHECKS)/gate_paths_$$corner.log 2>&1; \
		grep -q '^GATE PATHS DONE' $(LAYOUT_CHECKS)/gate_paths_$$corner.log || \
			{ grep -E 'FAIL|Error' $(LAYOUT_CHECKS)/gate_paths_$$corner.log; exit 1; }; \
		echo "$(LAYOUT_CHECKS)/gate_paths_$$corner.log"; \
	done
