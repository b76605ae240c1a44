# release 1.4: release 1.2's RTL and testbench with the patches of eco/, laid out afresh by the same flow
R14 := build/r14
R14_SRC := build/r14_src
R14_SIGNOFF := signoff/pji_chip_r14.toml
R14_PATCHES = $(wildcard eco/rtl.patch eco/tb.patch)

# The clock stage places the core-level clock gates and the tree builder leaves them there (flow/cts.tcl).
R14_VARS = BUILD=$(R14) RTL_LIST=$(R14_SRC)/files.txt CLOCK_GATES_HELD=1

.PHONY: r14-src r14-place r14 r14-early r14-equiv r14-floorplan bench-r14 bench-r14-ci image-r14

# patched copy of rtl/ and tb/, its file list and design.json
$(R14_SRC)/inputs.sha: FORCE
	$(call hash,design.json $(wildcard rtl/*.v) $$(find tb -type f | sort) $(R14_PATCHES) $(wildcard eco/runs.txt) \
		scripts/patched_design.py,$(R14_PATCHES))

$(R14_SRC)/files.txt: $(R14_SRC)/inputs.sha
	rm -rf $(@D)/rtl $(@D)/tb $(@D)/files.txt $(@D)/design.json
	cp -r rtl tb $(@D)/
	test -f eco/rtl.patch || { echo "FAIL: eco/rtl.patch is missing"; exit 1; }
	@for patch in $(R14_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(@D) -i $(CURDIR)/$$patch \
			|| { echo "FAIL: $$patch does not apply to rtl/ and tb/"; rm -rf $(@D)/rtl $(@D)/tb; exit 1; }; \
	done
	python3 scripts/patched_design.py --source $(@D) --runs eco/runs.txt --files $@.new --out $(@D)/design.json
	mv $@.new $@

r14-src: $(R14_SRC)/files.txt

# the flow's stages and checks in a build folder of their own
r14-place: $(R14_SRC)/files.txt
	$(MAKE) place shift $(R14_VARS)

r14-floorplan: r14-place
	$(MAKE) check-floorplan check-floorplan-cases $(R14_VARS)

r14: $(R14_SRC)/files.txt
	$(MAKE) gds $(R14_VARS) GDS_WORK=build/gds_r14 GDS_THREADS=$(THREADS)

r14-early: r14-place
	signoff run $(R14_SIGNOFF) --early $(R14)/place/place.def --out build/signoff/early_r14 -j $(THREADS)

r14-equiv: r14-place
	$(MAKE) equiv $(R14_VARS)

bench-r14: $(R14_SRC)/files.txt
	signoff run $(R14_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench_r14 -j $(THREADS)

# CI leaves the mutants out: with the reset runs at their present length they take about 40 minutes
bench-r14-ci: $(R14_SRC)/files.txt
	signoff run $(R14_SIGNOFF) --only lock,design,bench,coverage --out build/signoff/bench_r14 -j $(THREADS)

# picture of the routed layout for the README
image-r14: r14
	$(MAKE) image-final $(R14_VARS) ROUTED_IMAGE=runs/pji_chip_r14_routed.png
