# hand-off views of the final layout, each read back by the tool that takes it
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 3
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CORNERS := slow typ fast
HANDOFF_LAYOUT ?= $(BUILD)/final
INTEGRATION_DOC := doc/integration.rst

PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
BOND_PAD_LEF := $(PLATFORM_LEF)/bondpad_70x70.lef
HANDOFF_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/sg13g2_io.lef \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)

# the kit's Liberty of each corner, the same files that sign-off reads
corner_cells.slow := sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C
corner_cells.typ := sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C
corner_cells.fast := sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C
corner_memories.slow := slow_1p08V_125C
corner_memories.typ := typ_1p20V_25C
corner_memories.fast := fast_1p32V_m55C
corner_libraries = $(foreach cells,$(corner_cells.$(1)),$(PLATFORM_LIB)/$(cells).lib) \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_$(corner_memories.$(1)).lib)
pad_library = $(PLATFORM_LIB)/$(filter sg13g2_io_%,$(corner_cells.$(1))).lib

# the core supply at the corner's voltage and its ground at 0, every other supply at the pad library's value
HANDOFF_VOLTAGES := slow 1.08 typ 1.2 fast 1.32
HANDOFF_CORE_SUPPLIES := VDD VSS

HANDOFF_VIEWS = $(HANDOFF_DIR)/pji_chip.gds $(HANDOFF_DIR)/pji_chip.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/pji_chip_$(corner).lib $(HANDOFF_DIR)/pji_chip_$(corner).spef) \
	$(HANDOFF_DIR)/pji_chip.v $(HANDOFF_DIR)/pji_chip_func.sdc $(HANDOFF_DIR)/pji_chip_shift.sdc

HANDOFF_TIMING_CHECKS := $(foreach corner,$(HANDOFF_CORNERS),handoff-check-timing-$(corner))

.PHONY: handoff handoff-check handoff-check-views handoff-check-shift handoff-check-gds handoff-check-docs handoff-cases
.PHONY: pad-table port-timing
.PHONY: $(HANDOFF_TIMING_CHECKS)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/MANIFEST
	$(MAKE) handoff-check HANDOFF_DIR=$(HANDOFF_DIR)

# A stale GDS_OUT is streamed again from GDS_DEF, so for a layout other than the flow's both must be given.
ifneq ($(filter handoff $(HANDOFF_DIR)/%,$(MAKECMDGOALS)),)
ifneq ($(abspath $(GDS_DEF)),$(abspath $(HANDOFF_LAYOUT)/pji_chip.def))
$(error GDS_DEF=$(GDS_DEF) is not the hand-off layout's DEF $(HANDOFF_LAYOUT)/pji_chip.def)
endif
endif

# files that the final stages wrote, taken as they are
$(HANDOFF_DIR)/pji_chip.gds: $(GDS_OUT)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/pji_chip.v: $(HANDOFF_LAYOUT)/pji_chip.def
	@mkdir -p $(@D)
	cp $(HANDOFF_LAYOUT)/pji_chip.v $@

$(HANDOFF_DIR)/pji_chip_%.sdc: constraints/pji_chip_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Sign-off extracts each corner with that corner's wire scaling, and its timing was read on those files, so
# they are the parasitics handed over; they must come from a run on this layout. The extraction leaves out the
# nets without wire, which are added with their pins so that the SPEF holds every net of the netlist.
HANDOFF_SIGNOFF ?= build/signoff/full
spef_corner.slow := slow_1p08V_125C
spef_corner.typ := typ_1p20V_25C
spef_corner.fast := fast_1p32V_m40C

$(HANDOFF_DIR)/pji_chip_%.spef: $(HANDOFF_LAYOUT)/pji_chip.def scripts/handoff_spef.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	test -s $(HANDOFF_SIGNOFF)/parasitics/$(spef_corner.$*).spef
	test $(HANDOFF_SIGNOFF)/parasitics/$(spef_corner.$*).spef -nt $<
	HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBERTY_FILES="$(call corner_libraries,$*)" \
		HANDOFF_NETLIST=$(HANDOFF_LAYOUT)/pji_chip.v HANDOFF_SIGNOFF_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$(spef_corner.$*).spef \
		HANDOFF_SPEF=$@.new openroad -exit -no_splash -threads $(HANDOFF_THREADS) scripts/handoff_spef.tcl \
		> $(HANDOFF_DIR)/logs/spef_$*.log 2>&1; \
		status=$$?; tail -n 1 $(HANDOFF_DIR)/logs/spef_$*.log; \
		[ $$status -eq 0 ] && grep -q '^HANDOFF SPEF: ' $(HANDOFF_DIR)/logs/spef_$*.log
	mv $@.new $@

# abstract and timing models, written by the router from its own database
$(HANDOFF_DIR)/pji_chip.lef: $(HANDOFF_LAYOUT)/pji_chip.def scripts/handoff_abstract.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_DB=$(HANDOFF_LAYOUT)/pji_chip.odb HANDOFF_LEF=$@.new \
		$(call layout_views,scripts/handoff_abstract.tcl,$(HANDOFF_DIR)/logs/abstract.log)
	mv $@.new $@

# The models are written from an SDC without set_driving_cell, whose cell would come from one corner's library.
$(HANDOFF_DIR)/logs/model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	awk 'skip { skip = /\\$$/; next } /^[ \t]*set_driving_cell/ { skip = /\\$$/; next } { print }' $< > $@
	! grep -n set_driving_cell $@

$(HANDOFF_DIR)/pji_chip_%.lib: $(HANDOFF_LAYOUT)/pji_chip.def $(HANDOFF_DIR)/pji_chip_%.spef $(HANDOFF_DIR)/logs/model.sdc \
		scripts/handoff_views.tcl
	HANDOFF_CORNER=$* HANDOFF_LIBERTY_FILES="$(call corner_libraries,$*)" HANDOFF_DB=$(HANDOFF_LAYOUT)/pji_chip.odb \
		HANDOFF_SDC=$(HANDOFF_DIR)/logs/model.sdc HANDOFF_SPEF=$(HANDOFF_DIR)/pji_chip_$*.spef HANDOFF_LIBERTY=$@.new \
		HANDOFF_PAD_LIBERTY=$(call pad_library,$*) HANDOFF_CORE_SUPPLIES='$(HANDOFF_CORE_SUPPLIES)' \
		$(call layout_views,scripts/handoff_views.tcl,$(HANDOFF_DIR)/logs/model_$*.log)
	mv $@.new $@

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_VIEWS) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --layout $(HANDOFF_LAYOUT) --gds $(GDS_OUT) \
		--router '$(LAYOUT_TOOL)' --corners '$(HANDOFF_CORNERS)' --signoff $(HANDOFF_SIGNOFF) > $@.new
	mv $@.new $@

# read-back, without rebuilding a view, so that a damaged folder fails as it stands
handoff-check: handoff-check-views $(HANDOFF_TIMING_CHECKS) handoff-check-shift handoff-check-gds handoff-check-docs
	@echo "HANDOFF PASS: $(HANDOFF_DIR)"

handoff-check-views:
	@mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' HANDOFF_VOLTAGES='$(HANDOFF_VOLTAGES)' \
		HANDOFF_CORE_SUPPLIES='$(HANDOFF_CORE_SUPPLIES)' \
		HANDOFF_PAD_LIBERTIES='$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(call pad_library,$(corner)))' \
		HANDOFF_TECH_LEF=$(PLATFORM_LEF)/sg13g2_tech.lef HANDOFF_DEF=$(HANDOFF_LAYOUT)/pji_chip.def \
		openroad -exit -no_splash -threads $(HANDOFF_THREADS) scripts/handoff_check_views.tcl \
		> $(HANDOFF_DIR)/logs/check_views.log 2>&1; \
		status=$$?; grep -E '^(pass|FAIL|VIEWS|Error)' $(HANDOFF_DIR)/logs/check_views.log; \
		[ $$status -eq 0 ] && grep -q '^VIEWS PASS' $(HANDOFF_DIR)/logs/check_views.log

# the netlist with each corner's SPEF in function, where the corner's model is held to the paths that the
# constraints time, and at the slow corner in shift
$(HANDOFF_TIMING_CHECKS): handoff-check-timing-%:
	$(call handoff_timing,$*,func,$(HANDOFF_DIR)/pji_chip_$*.lib)

handoff-check-shift:
	$(call handoff_timing,slow,shift)

handoff_timing = @mkdir -p $(HANDOFF_DIR)/logs; \
	HANDOFF_CORNER=$(1) HANDOFF_MODE=$(2) HANDOFF_LIBERTY_FILES="$(call corner_libraries,$(1))" HANDOFF_LEFS="$(HANDOFF_LEFS)" \
		HANDOFF_NETLIST=$(HANDOFF_DIR)/pji_chip.v HANDOFF_SPEF=$(HANDOFF_DIR)/pji_chip_$(1).spef \
		HANDOFF_SDC=$(HANDOFF_DIR)/pji_chip_$(2).sdc HANDOFF_MODEL=$(3) \
		openroad -exit -no_splash -threads $(HANDOFF_THREADS) scripts/handoff_check_timing.tcl \
		> $(HANDOFF_DIR)/logs/check_timing_$(2)_$(1).log 2>&1; \
		status=$$?; grep -E '^(pass|FAIL|note|worst|tns|TIMING|Error)' $(HANDOFF_DIR)/logs/check_timing_$(2)_$(1).log; \
		[ $$status -eq 0 ] && grep -q '^TIMING PASS' $(HANDOFF_DIR)/logs/check_timing_$(2)_$(1).log

handoff-check-gds:
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_PYTHON) scripts/handoff_check_gds.py $(HANDOFF_DIR)/pji_chip.gds --def $(HANDOFF_LAYOUT)/pji_chip.def \
		--lef $(BOND_PAD_LEF) > $(HANDOFF_DIR)/logs/check_gds.log 2>&1; \
		status=$$?; cat $(HANDOFF_DIR)/logs/check_gds.log; [ $$status -eq 0 ] && grep -q '^GDS PASS' $(HANDOFF_DIR)/logs/check_gds.log

# the committed tables of the integration notes against the final DEF and the models
handoff-check-docs:
	python3 scripts/pad_table.py $(HANDOFF_LAYOUT)/pji_chip.def --lef $(BOND_PAD_LEF) --doc $(INTEGRATION_DOC) --check
	python3 scripts/port_timing.py $(HANDOFF_DIR)/pji_chip_slow.lib $(HANDOFF_DIR)/pji_chip_fast.lib \
		--sdc $(HANDOFF_DIR)/pji_chip_func.sdc --doc $(INTEGRATION_DOC) --check

pad-table: $(HANDOFF_LAYOUT)/pji_chip.def
	python3 scripts/pad_table.py $< --lef $(BOND_PAD_LEF) --doc $(INTEGRATION_DOC)

port-timing: $(HANDOFF_DIR)/pji_chip_slow.lib $(HANDOFF_DIR)/pji_chip_fast.lib $(HANDOFF_DIR)/pji_chip_func.sdc
	python3 scripts/port_timing.py $(word 1,$^) $(word 2,$^) --sdc $(word 3,$^) --doc $(INTEGRATION_DOC)

# a deleted view, a truncated model, a port missing from a model, a pad supply at the core voltage or
# missing from a voltage map, a minimum period over the clock's period, an arc that the constraints do not
# time, a cut SPEF, a SPEF without one net, a cut GDS and stale tables, each of which the read-back must fail
handoff-cases:
	tests/cases/handoff_cases.sh $(HANDOFF_DIR)/cases $(HANDOFF_DIR) '$(MAKE)' $(BOND_PAD_LEF)
