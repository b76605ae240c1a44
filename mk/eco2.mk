# functional ECO of release 1.3 on release 1.2's routed database
ECO2 := build/eco2
ECO2_START := $(BUILD)/final
ECO2_SIGNOFF := signoff/pji_chip_eco2.toml
ECO2_PATCHES = $(wildcard eco/rtl.patch eco/tb.patch)

.PHONY: eco2 eco2-frozen eco2-src eco2-synth eco2-patch eco2-edit eco2-layout eco2-equiv eco2-equiv-cases eco2-gds bench-eco2 bench-eco2-ci eco2-signoff-src eco2-signoff-layout eco2-cases

# patched copy of rtl/ and tb/, its file list and design.json
$(ECO2)/src/inputs.sha: FORCE
	$(call hash,design.json $(wildcard rtl/*.v) $$(find tb -type f | sort) $(ECO2_PATCHES) $(wildcard eco/runs.txt) \
		scripts/eco2_design.py,$(ECO2_PATCHES))

$(ECO2)/src/files.txt: $(ECO2)/src/inputs.sha
	rm -rf $(@D)/rtl $(@D)/tb $(@D)/files.txt $(ECO2)/design.json
	cp -r rtl tb $(@D)/
	test -f eco/rtl.patch || { echo "FAIL: eco/rtl.patch is missing"; exit 1; }
	@for patch in $(ECO2_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(@D) -i $(CURDIR)/$$patch \
			|| { echo "FAIL: $$patch does not apply to rtl/ and tb/"; rm -rf $(@D)/rtl $(@D)/tb; exit 1; }; \
	done
	python3 scripts/eco2_design.py --source $(@D) --runs eco/runs.txt --files $@.new --out $(ECO2)/design.json
	mv $@.new $@

$(ECO2)/design.json: $(ECO2)/src/files.txt

eco2-src: $(ECO2)/src/files.txt

# the patched RTL through the same synthesis script and constraints as the release
$(ECO2)/synth/inputs.sha: $(ECO2)/src/files.txt FORCE
	$(call hash,$< $$(cat $<) tools/synth.tcl tools/tools.mk $(FUNC_SDC),$(TOOL_VERSIONS))

$(ECO2)/synth/pji_chip.v: $(ECO2)/synth/inputs.sha
	rm -rf $(@D)/stages $(@D)/hints
	cp $(ECO2)/src/files.txt $(@D)/files.txt
	$(call synthesize,$(@D)/files.txt,$(FUNC_SDC),$(@D))
	python3 flow/unit_area.py $@ > $(@D)/units.rpt

eco2-synth: $(ECO2)/synth/pji_chip.v

# the netlist patch: rewires and copied gates that make the release's routed netlist equal to the resynthesis
$(ECO2)/patch/inputs.sha: $(ECO2)/synth/pji_chip.v FORCE
	$(call hash,$< $(ECO2_START)/pji_chip.v $(ECO2_START)/pji_chip.def $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
		scripts/eco2_patch.py,$(shell z3 --version))

# a fixed hash seed fixes the order of sets, so that the patch is the same byte for byte in every run
$(ECO2)/patch/patch.txt: $(ECO2)/patch/inputs.sha
	PYTHONHASHSEED=0 python3 scripts/eco2_patch.py --liberty $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
		--routed $(ECO2_START)/pji_chip.v --placement $(ECO2_START)/pji_chip.def \
		--resynthesized $(ECO2)/synth/pji_chip.v --threads $(THREADS) --out $@.new --report $(@D)/patch.rpt \
		> $(@D)/patch.log 2>&1 || { tail -3 $(@D)/patch.log; rm -f $@.new; exit 1; }
	tail -1 $(@D)/patch.log
	mv $@.new $@

eco2-patch: $(ECO2)/patch/patch.txt

# the frozen table's except list against the cells that the patch removes, and a list with one name left
# out, which must fail
eco2-frozen: $(ECO2)/patch/patch.txt
	python3 scripts/eco2_frozen.py --patch $< --toml $(ECO2_SIGNOFF) --check
	@mkdir -p $(ECO2)/cases
	sed -e '/^except = \[/{n;s/"[^"]*", //}' $(ECO2_SIGNOFF) > $(ECO2)/cases/frozen.toml
	@if python3 scripts/eco2_frozen.py --patch $< --toml $(ECO2)/cases/frozen.toml --check; then \
		echo "FAIL: the check passes on a list with a name left out"; exit 1; fi
	@echo "pass: the check fails on a list with a name left out"

# netlist edit, placement in filler sites and routing of the touched nets on a copy of the release database
ECO2_EDIT_SCRIPTS := flow/setup.tcl flow/timing.tcl flow/eco2_common.tcl flow/eco2_edit.tcl tools/timing_aim.tcl

$(ECO2)/edit/inputs.sha: $(ECO2_START)/pji_chip.odb $(ECO2)/patch/patch.txt FORCE
	$(call hash,$< $(ECO2)/patch/patch.txt $(ECO2_EDIT_SCRIPTS) $(FUNC_SDC),$(TOOL_VERSIONS))

$(ECO2)/edit/route.odb: $(ECO2)/edit/inputs.sha
	FLOW_IN=$(ECO2_START) FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(@D) ECO2_PATCH=$(ECO2)/patch/patch.txt \
		$(call layout,flow/eco2_edit.tcl,$(@D)/edit.log); status=$$?; grep -E '^eco2' $(@D)/edit.log; \
		if [ $$status -ne 0 ] || ! grep -q 'Number of violations = 0' $(@D)/edit.log; then rm -f $@; exit 1; fi

eco2-edit: $(ECO2)/edit/route.odb

# the edited netlist against the patched RTL, through the resynthesis; only exit 0 passes
eco2-equiv: $(ECO2)/edit/route.odb
	$(call equivalence,$(ECO2)/src/files.txt,$(ECO2)/synth/pji_chip.v,$(ECO2)/synth/hints,$(ECO2)/edit/netlist.v,$(ECO2)/equiv)

# the proof must fail on the edit with one fix taken out again
ECO2_CASE := tests/cases/eco2_edit_without_done_clear.txt

eco2-equiv-cases: $(ECO2)/edit/route.odb
	python3 scripts/eco2_case.py --case $(ECO2_CASE) --routed $(ECO2_START)/pji_chip.v --patch $(ECO2)/patch/patch.txt \
		--edited $(ECO2)/edit/netlist.v --out $(ECO2)/cases/netlist.v
	if $(call equivalence,$(ECO2)/src/files.txt,$(ECO2)/synth/pji_chip.v,$(ECO2)/synth/hints,$(ECO2)/cases/netlist.v,$(ECO2)/cases/equiv) \
		> $(ECO2)/cases/equiv.log 2>&1; then echo "FAIL: the proof passed on $(ECO2_CASE)"; exit 1; fi
	grep -q "^equivalence: the layout netlist differs" $(ECO2)/cases/equiv.log || { echo "FAIL: $(ECO2_CASE) did not fail as a difference"; \
		tail -3 $(ECO2)/cases/equiv.log; exit 1; }
	echo "pass: the proof fails on $(ECO2_CASE)"

.PHONY: eco2-timing eco2-final eco2-timing-cases eco2-final-cases

# timing of the edited layout as sign-off reads it, one session for each mode and corner with one corner loaded,
# and the start's alike for the comparison
ECO2_TIMING_SCRIPTS := flow/setup.tcl flow/timing.tcl flow/pads.tcl flow/clock_skew.tcl flow/eco2_common.tcl flow/eco2_timing.tcl \
	tools/plain_timing.tcl

# $(call eco2_timing,DATABASE,OUT_DIR)
eco2_timing = ( mkdir -p $(2) && for run in func:$(FUNC_SDC) shift:$(SHIFT_SDC); do for corner in slow fast; do \
		mode=$${run%%:*}; \
		FLOW_DB=$(1) FLOW_SDC=$${run\#*:} FLOW_MODE=$$mode FLOW_CORNERS=$$corner FLOW_OUT=$(2) FLOW_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
			$(call layout_views,flow/eco2_timing.tcl,$(2)/$${mode}_$$corner.log) || { echo "FAIL: timing of $(1), $$mode $$corner"; exit 1; }; \
	done; done; \
	grep -h -E '^(eco2-timing|FLOW-)' $(2)/func_slow.log $(2)/func_fast.log $(2)/shift_slow.log $(2)/shift_fast.log > $(2)/summary.txt )

# The gate reads both summaries and fails on a run missing from either, a negative slack after the ECO, a limit
# broken on a net of the edit, or more violators than at the start, where only the pads and ports that drive the
# board's load break one: $(call eco2_timing_gate,START,AFTER)
eco2_timing_gate = awk ' \
	FNR == 1 { side = (side == "" ? "start" : "after") } \
	/^\#/ { next } \
	$$1 == "eco2-timing" && $$5 == "through" { next } \
	$$1 == "eco2-timing" && $$4 == "setup" && $$7 == "hold" && NF == 9 { \
		run = $$2 " " $$3; seen[side, run]++; setup[side, run] = $$5; hold[side, run] = $$8; next } \
	$$1 == "eco2-timing" && $$4 == "limits" && NF == 12 { \
		run = $$2 " " $$3; limits[side, run] = $$5; own[side, run] = $$7; next } \
	$$1 == "FLOW-SKEW" && $$2 == "core_clk" && $$3 ~ /^[0-9.]+$$/ { skew[side] = $$3; skew_verdict[side] = $$NF; next } \
	{ print "FAIL: unread line in " FILENAME ": " $$0; failed = 1 } \
	END { \
		printf "%-12s %14s %14s %14s %14s %10s\n", "run", "setup start", "setup after", "hold start", "hold after", "limits"; \
		for (mode = 1; mode <= 2; mode++) for (corner = 1; corner <= 2; corner++) { \
			run = (mode == 1 ? "func" : "shift") " " (corner == 1 ? "slow" : "fast"); \
			if (seen["start", run] != 1 || seen["after", run] != 1 || !(("start", run) in limits) || !(("after", run) in limits)) { \
				print "FAIL: " run " is not read once in each summary"; failed = 1; continue } \
			printf "%-12s %14.3f %14.3f %14.3f %14.3f %4d %4d\n", run, setup["start", run], setup["after", run], \
				hold["start", run], hold["after", run], limits["start", run], limits["after", run]; \
			if (setup["after", run] < 0 || hold["after", run] < 0) { print "FAIL: " run " misses timing after the ECO"; failed = 1 } \
			if (own["after", run] != 0) { print "FAIL: " run ", " own["after", run] " limits broken on nets of the edit"; failed = 1 } \
			if (limits["after", run] > limits["start", run]) { print "FAIL: " run ", more limit violators than at the start"; failed = 1 } \
		} \
		if (skew["start"] == "" || skew["after"] == "") { print "FAIL: core_clk skew not read"; failed = 1 } \
		else printf "core_clk register skew %.3f ns at the start, %.3f ns after, %s\n", skew["start"], skew["after"], skew_verdict["after"]; \
		if (skew_verdict["after"] != "pass") failed = 1; \
		print (failed ? "eco2-timing: FAIL" : "eco2-timing: pass"); exit failed }' $(1) $(2)

$(ECO2)/timing/start/inputs.sha: $(ECO2_START)/pji_chip.odb FORCE
	$(call hash,$< $(ECO2_TIMING_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC),$(TOOL_VERSIONS) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT))

$(ECO2)/timing/start/summary.txt: $(ECO2)/timing/start/inputs.sha
	$(call eco2_timing,$(ECO2_START)/pji_chip.odb,$(@D)) || { rm -f $@; exit 1; }

# repair of the limits that the edit broke on its own nets, in a session that keeps the database's timing aim
$(ECO2)/timing/inputs.sha: $(ECO2)/edit/route.odb FORCE
	$(call hash,$< $(ECO2_TIMING_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC),$(TOOL_VERSIONS) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT))

$(ECO2)/timing/route.odb: $(ECO2)/timing/inputs.sha
	FLOW_DB=$(ECO2)/edit/route.odb FLOW_SDC=$(FUNC_SDC) FLOW_MODE=func FLOW_CORNERS=slow FLOW_OUT=$(@D) FLOW_REPAIR=$@ \
		$(call layout,flow/eco2_timing.tcl,$(@D)/repair.log); status=$$?; grep -E '^eco2-repair' $(@D)/repair.log; \
		if [ $$status -ne 0 ] || [ ! -f $@ ]; then rm -f $@; exit 1; fi
	$(call eco2_timing,$@,$(@D)/after) || { rm -f $@; exit 1; }

$(ECO2)/timing/timing.txt: $(ECO2)/timing/start/summary.txt $(ECO2)/timing/route.odb
	$(call eco2_timing_gate,$(ECO2)/timing/start/summary.txt,$(ECO2)/timing/after/summary.txt) > $@.new; \
		status=$$?; cat $@.new; if [ $$status -ne 0 ]; then rm -f $@.new; exit 1; fi; mv $@.new $@

eco2-timing: $(ECO2)/timing/timing.txt

# a run missing, a negative hold, a limit broken on a net of the edit and an unread line, each of which must
# fail, and the start against itself, which must pass
ECO2_TIMING_CASES := eco2_timing_missing_run eco2_timing_negative_hold eco2_timing_edit_fanout eco2_timing_unread_line

eco2-timing-cases:
	@mkdir -p $(ECO2)/cases
	$(call eco2_timing_gate,tests/cases/eco2_timing_start.txt,tests/cases/eco2_timing_start.txt) > /dev/null \
		|| { echo "FAIL: the start against itself"; exit 1; }
	@for case in $(ECO2_TIMING_CASES); do \
		if $(call eco2_timing_gate,tests/cases/eco2_timing_start.txt,tests/cases/$$case.txt) > $(ECO2)/cases/$$case.log; then \
			echo "FAIL: $$case passes"; exit 1; fi; \
		echo "$$case fails as it must: $$(grep -m1 '^FAIL' $(ECO2)/cases/$$case.log)"; \
	done

# fillers, checks, extraction and the hand-over files of the ECO
ECO2_FINAL_SCRIPTS := flow/setup.tcl flow/timing.tcl flow/eco2_final.tcl tools/timing_aim.tcl

# $(call eco2_final_clean,LOG)
eco2_final_clean = grep -q '^eco2-final: 0 wiring faults, 0 router markers, 0 antenna violations$$' $(1)

$(ECO2)/final/inputs.sha: $(ECO2)/timing/route.odb $(ECO2)/timing/timing.txt FORCE
	$(call hash,$(ECO2)/timing/route.odb $(ECO2_FINAL_SCRIPTS) $(FUNC_SDC),$(TOOL_VERSIONS))

$(ECO2)/final/pji_chip.def: $(ECO2)/final/inputs.sha
	FLOW_IN=$(ECO2)/timing FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(@D) \
		$(call layout,flow/eco2_final.tcl,$(@D)/final.log); status=$$?; grep -E '^eco2-final' $(@D)/final.log; \
		if [ $$status -ne 0 ] || ! $(call eco2_final_clean,$(@D)/final.log); then rm -f $@; exit 1; fi

eco2-final: $(ECO2)/final/pji_chip.def

# two new cells of one master that trade places, whose wiring faults and router markers must stop the stage
eco2-final-cases: $(ECO2)/timing/route.odb
	mkdir -p $(ECO2)/cases/moved_cell
	FLOW_IN=$(ECO2)/timing FLOW_OUT=$(ECO2)/cases/moved_cell \
		$(call layout,tests/cases/eco2_moved_cell.tcl,$(ECO2)/cases/moved_cell/move.log)
	FLOW_IN=$(ECO2)/cases/moved_cell FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(ECO2)/cases/moved_cell \
		$(call layout,flow/eco2_final.tcl,$(ECO2)/cases/moved_cell/final.log); grep -E '^eco2-final: .* faults' $(ECO2)/cases/moved_cell/final.log
	@if $(call eco2_final_clean,$(ECO2)/cases/moved_cell/final.log); then echo "FAIL: the moved cell passes"; exit 1; fi
	rm -f $(ECO2)/cases/moved_cell/*.odb $(ECO2)/cases/moved_cell/*.def $(ECO2)/cases/moved_cell/*.spef $(ECO2)/cases/moved_cell/*.v

# the merged GDS of the ECO's DEF, in a work folder of its own
$(ECO2)/gds/inputs.sha: $(ECO2)/final/pji_chip.def FORCE
	$(call hash,$< flow/gds.py flow/gds_fill.py,)

$(ECO2)/final/pji_chip.gds: GDS_THREADS = $(THREADS)
$(ECO2)/final/pji_chip.gds: $(ECO2)/gds/inputs.sha
	$(call build_gds,$(ECO2)/final/pji_chip.def,$@,$(ECO2)/gds)

eco2-gds: $(ECO2)/final/pji_chip.gds

eco2: eco2-src eco2-synth eco2-frozen eco2-edit eco2-equiv eco2-timing eco2-final eco2-gds

bench-eco2: eco2-src
	signoff run $(ECO2_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench_eco2 -j $(THREADS)

# CI leaves the mutants out: with the reset runs at their present length they take about 40 minutes
bench-eco2-ci: eco2-src
	signoff run $(ECO2_SIGNOFF) --only lock,design,bench,coverage --out build/signoff/bench_eco2 -j $(THREADS)

# the cells of the patch (red) and of its repair (yellow) over the die, macros and pads
.PHONY: image-eco2
image-eco2: $(ECO2)/final/pji_chip.def scripts/eco2_picture.py
	python3 scripts/eco2_picture.py --def $< --lef $(PLATFORM_LEF)/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef \
		$(KIT)/sg13g2_sram/lef/*.lef --out $(ECO2)/final/eco2_cells.svg
	convert $(ECO2)/final/eco2_cells.svg -colors 16 -strip PNG8:runs/pji_chip_eco2.png
