# GDS with the cells' layouts, seal ring and fill
GDS_DEF ?= $(BUILD)/final/pji_chip.def
GDS_OUT ?= $(BUILD)/final/pji_chip.gds
GDS_WORK ?= build/gds
GDS_THREADS ?= 4
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# $(call build_gds,DEF,GDS,WORK_DIR)
build_gds = mkdir -p $(3) && $(GDS_PYTHON) flow/gds.py --def $(1) --out $(2) --work $(3) --threads $(GDS_THREADS) \
	> $(3)/gds.log 2>&1; status=$$?; tail -n 14 $(3)/gds.log; exit $$status

$(GDS_OUT): $(GDS_DEF) flow/gds.py flow/gds_fill.py
	$(call build_gds,$<,$@,$(GDS_WORK))

gds: $(GDS_OUT)

# faults that must stop the stage; the chip case takes the routed DEF once there is one
GDS_CASE_DEF ?= $(firstword $(wildcard $(GDS_DEF)) $(BUILD)/place/place.def)

gds-cases: $(GDS_CASE_DEF)
	tests/cases/gds_cases.sh $(GDS_WORK)/cases $(GDS_CASE_DEF) $(GDS_PYTHON)

.PHONY: gds gds-cases
