# synthesis, layout, simulation and equivalence tools of the flow
THREADS ?= 8

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# synthesis: $(call synthesize,FILE_LIST,SDC,OUT_DIR)
synthesize = THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) > $(3)/synth.log 2>&1

# layout: $(call layout,SCRIPT,LOG); the script takes its files from the environment
# the repair stages source FLOW_TIMING_AIM after reading their database
layout = FLOW_TIMING_AIM=tools/timing_aim.tcl $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# equivalence of the layout netlist with the RTL, through the synthesized one:
# $(call equivalence,FILE_LIST,SYNTH_NETLIST,HINTS,LAYOUT_NETLIST,WORK_DIR)
equivalence = THREADS=$(THREADS) tools/equiv.sh $(1) $(2) $(3) $(4) $(5)

# versions that make part of each stage's hash
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) --version 2>&1 | head -1)

# four-state simulation without cell delays: $(call four_state_sim,FILE_LIST,BENCH,TOP,LOG,PLUSARGS)
four_state_sim = $(SIM_TOOL) sim -f $(1) $(2) --top $(3) -nospecify --seed 1 --threads $(THREADS) --build-threads $(THREADS) $(5) > $(4) 2>&1

# a unit bench that reaches inside the design: $(call unit_sim,FILE_LIST,BENCH,TOP,LOG,OPTIONS)
SEED ?= 1
unit_sim = $(SIM_TOOL) sim +define+FUNCTIONAL -Itb -f $(1) $(2) --top $(3) -nospecify --seed $(SEED) --threads $(THREADS) --build-threads $(THREADS) $(5) > $(4) 2>&1

# the testbench compiled into a program that writes net activity, for runs on the layout netlist that the
# four-state simulation takes too long for; files matching UNTRACED (the kit's cell and memory models) are
# left out of the activity, which keeps the run fast
# $(call activity_build,FILE_LIST,BENCH,TOP,BUILD_DIR,LOG,UNTRACED,SECONDS)
activity_build = mkdir -p $(4) && printf '`verilator_config\ntracing_off -file "%s"\n' '$(6)' > $(4)/untraced.vlt && \
	timeout $(7) $(SIM_TOOL) verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal +define+FUNCTIONAL -Itb --Mdir $(4)/obj \
	-j $(THREADS) $(4)/untraced.vlt -f $(1) $(2) --top-module $(3) > $(5) 2>&1

# the same program writing a waveform of the scopes that TRACE_CONFIG turns on, for counts per cycle:
# $(call waveform_build,FILE_LIST,BENCH,TOP,BUILD_DIR,LOG,TRACE_CONFIG,SECONDS)
waveform_build = mkdir -p $(4) && timeout $(7) $(SIM_TOOL) verilate --binary --timing --trace --trace-underscore -Wno-fatal \
	+define+FUNCTIONAL -Itb --Mdir $(4)/obj -j $(THREADS) $(6) -f $(1) $(2) --top-module $(3) > $(5) 2>&1

# one run of that program, which writes the activity file named by a plusarg of the bench:
# $(call activity_run,BUILD_DIR,TOP,LOG,PLUSARGS)
activity_run = $(1)/obj/V$(2) $(4) > $(3) 2>&1

# hand-off views of the final database: $(call layout_views,SCRIPT,LOG); the script sources FLOW_HOOK once the
# database is read
layout_views = FLOW_HOOK=tools/plain_timing.tcl $(call layout,$(1),$(2))

# a netlist run from a random state of every flip-flop, drawn from SEED: $(call random_start,SEED)
random_start = --two-state=random:$(1) --two-state-module pji_chip
