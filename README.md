# pji_chip

pji_chip is the pointer-justification and BIP error injector of a handheld
transport analyzer's line card. It sits in-line on a live STS-48/STM-16 span:
a 32-bit receive bus at 77.76 MHz is framed, descrambled and
pointer-processed in a 115 MHz core, the payload of each of the 48 STS-1
slots passes through one of four elastic stores, eight shared sequence engines
force pointer justifications and new-data-flag jumps, B1, B2 and B3 can be
corrupted by mask, transport overhead is generated, replaced, passed through
or captured, and the frame leaves rescrambled on the card's 77.76 MHz
reference. The same pins carry the card's STM-4 port as STS-12 on lane 0. The
chip is one flat level in IHP SG13G2 with a 91-pad ring and eight SRAM
macros, configured over an SPI slave. Release 1.4 takes pointer
justifications by GR-253's rules (a majority of the I or D bits, and a wait of
three frames after each pointer event), marks the J1 carried in H3 at a
decrement from pointer 0, shows a pending engine restart in ENGINE_STATUS and
reads SEQ_TABLE's reserved bit as 0, in a layout built afresh from the patched
RTL ([doc/release-1.4.rst](doc/release-1.4.rst)); its sign-off at the new
layout's level is open, since the release run failed two checks that rest on
the testbench (Targets and results). Release 1.3 fixed three reset
and restart faults by a functional ECO on release 1.2's routed database
([doc/release-1.3.rst](doc/release-1.3.rst)). Release 1.2, which cuts
full-load power by 17% with clock gates on rarely written register banks in a
rebuilt layout, is described in [doc/release-1.2.rst](doc/release-1.2.rst),
release 1.1, release 1.0 with one clock ECO on its routed database, in
[doc/release-1.1.rst](doc/release-1.1.rst) (buildable from its release commit
b036980), and release 1.0 in [doc/release-1.0.rst](doc/release-1.0.rst).

![routed pji_chip, release 1.4](runs/pji_chip_r14_routed.png)

The picture is the routed layout of release 1.4 (`make image-r14`, from
rec6's build of 6dd5e11): pads with their bond pads, the eight SRAM strips, the standard
cells and the signal wiring, without the supply grid. Release 1.2's routed
layout is `runs/pji_chip_routed.png` (`make image-final`) and the cells of
release 1.3's ECO are in `runs/pji_chip_eco2.png`.

## Targets and results

Every figure below comes from one run, called rel7: `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of commit 0799eb0 with an empty
build folder and an empty HOME. It rebuilt release 1.2 from synthesis to the
GDS (final DEF equal byte for byte to rel6's) and signed it off at level
pji_chip, laid out release 1.4 from the patched RTL (final DEF sha256
3999ead71c6e..., equal byte for byte to the one that the recording run rec6
read), ran the whole sign-off of level pji_chip_r14 with the release bars,
the own checks on that layout beside it and the hand-off views from it, and
ended after 232 minutes. Sign-off compared pji_chip's figures with rec4's and
pji_chip_r14's with rec6's (`runs/signoff.csv`). Commits after 0799eb0
change the documents and the test patch `eco/tb.patch` (below). Runs are
listed in
[runs/README.rst](runs/README.rst), and release 1.4's layout in
[runs/r14.rst](runs/r14.rst).

rel7 ended SIGNOFF PASS at level pji_chip (30 checks; record within 2% of
rec4) and **SIGNOFF FAIL at level pji_chip_r14**: 28 checks passed, and two
failed. `mutants` caught 25 of 30 mutants over all modules (83.3%, bar 85%),
16 of 20 in control logic (80%, bar 70%); a new survivor is seq_engine's
restart inverted in the stopped flag shown in ENGINE_STATUS, which no run read
on a stopped engine. `gatesim` failed test=reset_sts12 from its second random
start, on the synthesized and the final netlist alike: the run's LOS from
zeros let received zero payload reach tx_data before LOS was declared, and the
monitor took four zero bytes for a transmit restart and then the next H1 byte
for a frame that did not start at A1. The same start fails on the RTL
(`+verilator+seed+2`), so this is a fault of the bench's monitor, not of the
netlist. Every own check passed on release 1.4's layout with its bad inputs
(`make final-checks`, exit 0), and the hand-off views were built from it and
read back. **Release 1.4 is therefore not signed off.** The test patch after
rel7 reads ENGINE_STATUS of every engine stopped at a STOP word; the
monitor's fault stays in as a listed miss (Status, Open in release 1.4), and
the whole sign-off of level pji_chip_r14 has not run on the new patch. The log
excerpts are in [runs/signoff_runs.rst](runs/signoff_runs.rst).

| target | specification | result | from |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns), 0.26 ns setup uncertainty, 5% OCV | setup met in func and shift at the slow, typical and fast corners; worst slack +0.424 ns (func, slow corner, the replace SRAM's A_DOUT[15] to tx_toh's image_q[15]), shift +1.506 ns | sign-off slack, rel7 (pji_chip_r14) |
| line clocks | 77.76 MHz (12.86 ns), 0.39 ns | met, in the same figure | sign-off slack, rel7 |
| hold | 0.05 ns uncertainty, every corner | met in both modes at three corners, worst slack +0.118 ns (fast corner, the scan hop from engine 2's state to engine 4's) | sign-off slack, rel7 |
| receive and transmit ports | 1.0 to 5.1 ns in, 1.0 to 6.4 ns out against the pins, 10 pF | met; skew at the port registers passes | sign-off slack and clocks, rel7 |
| crossings and asynchronous inputs | bounded within 8 ns | every crossing listed and bounded (1,068) | sign-off crossings and constrained, rel7 |
| shift mode | 20 MHz, same port budgets | met at three corners | sign-off slack, rel7 |
| slew, load, fanout | the libraries' limits; pads at 10 pF within their tables | pass, 19 of 19 items | sign-off electrical, rel7 |
| static IR drop | 1.6% at full-load power | 0.31% on VDD (3.71 mV); the pads' own current left out | sign-off ir, rel7 |
| routing | Metal1 to Metal5 for signals, no marker | pass: no router marker, no open or short, antennas pass (6.67 m of signal wire) | sign-off routing and antenna, rel7 |
| DRC | the kit's deck with density, no waiver | pass: main rules and density, no marker outside the kit's black boxes (1,030 Pad.fR markers inside them, which sign-off notes); the extra rules are left out at a release of this size | sign-off drc, rel7 |
| LVS | clean | pass, 26 of 26 items (the kit's pads, bond pads and SRAMs compared at their pins) | sign-off lvs, rel7 |
| equivalence | final netlist equal to the RTL | pass at both levels, with scan_en and test_mode at 0; release 1.4's netlist against the patched RTL | sign-off equiv and rtl, rel7 |
| gate-level simulation | every bench run on the final netlist | **fail, 22 of 24 items**: test=reset_sts12 from the second random start on the synthesized and final netlists, a fault of the bench's monitor that the same start shows on the RTL (above), not mended | sign-off gatesim, rel7 |
| testbench | every run passes | 12 of 12 runs of the patched bench pass in Verilator (320 s together); on 1.2's RTL the reset and rule runs fail in each fault (`make test-reset-base`) | sign-off bench, rel7 |
| coverage | 90% of lines and branches | 98.5% of lines, 97.1% of branches | sign-off coverage, rel7 |
| mutants | 85% over all modules and 70% in control logic | **fail: 25 of 30 over all modules (83.3%)**; 16 of 20 in control logic (80%) pass; survivors under Open | sign-off mutants, rel7 |
| throughput | at least 2,488 Mb/s | 2,488.4 Mb/s (test=workload) | sign-off bench, rel7 |
| latency | at most 14 core cycles | 12 from the read completing a word, at most 14 from a byte's first-bit read, at all 32 and 8 offsets | `make test-latency` on the patched RTL, rel7 |
| cells | sign-off's limit of 64,000, synthesis at most 1.5 times that; about 32,000 estimated | 80,236 cells in the patched RTL's synthesis (75,541 without buffers and ties, within 96,000); 107,511 placed standard cells without fillers (103,965 in 1.2) | sign-off size and placement, rel7 |
| die area | at most 7,554,710 um2 (goal of the limits) | 7,554,708 um2 (1,865.36 x 4,050 um) | sign-off goals, rel7 |
| starting utilization | 52% | 51.7% in the core fixed at RTL freeze for 52% | `make check-floorplan` on the placed design, rel7 |
| flops behind clock gates | at least 90% | 96.25% | `make check-gating` on release 1.4's netlist, rel7 |
| standard-cell power | full load at most 91.0 mW; idle at most 15% and STS-12 at most 40% of it, and neither above release 1.1's 12.19 and 38.59 mW | full load 89.73 mW; idle 11.22 mW (12.5%) and STS-12 35.37 mW (39.4%); all three above release 1.2's 88.86, 10.98 and 34.53 mW (Open) | `make check-power` and `make power-report` on release 1.4's netlist and SPEF, rel7 |
| whole-chip power | reported | 174.22 mW at full load, 86.60 mW of it in the pads (173.49 mW in 1.2) | sign-off power, rel7 |
| SRAM enables | none at idle but the counter store's SPI reads; lane 1 to 3 stores never in STS-12 | pass | `make check-sram-enables`, rel7 |
| scan | eight chains, rx_data[4k] to tx_data[4k], one clock each | shifted through on release 1.4's netlist from a random start | `make check-scan-shift`, rel7 |
| memory BIST | passes on all eight macros in final-netlist simulation | passes, eight macros done without a fail in 51.9 us, from a random start | `make check-bist-netlist`, rel7 |
| four-state reset | no control output unknown after reset | passes: 97 clock-gate enables and tx_clk, spi_miso, tx_data known for 357.2 us after reset, 133 registers read known over SPI, with random words and with zeros on the receive bus | `make check-xprop-netlist` and `check-xprop-netlist-zeros`, rel7 |
| clock trees | core_clk register skew at most 0.39 ns at the slow corner (derived in the specification) | pass: 0.310 ns; rx_clk 0.090 ns, tx_ref_clk 0.140 ns; port registers 0.043 and 0.128 ns against 0.25 | `make check-clocks` on release 1.4's DEF and SPEF, rel7 |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um | 0 violations | `make check-tm2` on release 1.4's GDS, rel7 |
| reset, restart and rule runs | each reset alone, in mid-traffic, with an access after it; the rules of release 1.4 | the four reset runs and the four rule runs pass on the patched RTL from a random start; each fails on 1.2's RTL, and each of release 1.3's lines put back fails its run | `make test-reset`, `test-reset-base` and `test-rule-cases`, rel7 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each read back | all built from release 1.4's layout and read back; slow core_clk minimum period 8.27 ns against 8.695 ns; bad inputs fail the read-back | `make handoff` and `make handoff-cases`, rel7 |

## Status

RTL freeze was declared at commit 13b9b66 and the core width fixed there.
Seven RTL changes followed, each with its reason in its commit: eight
sequence engines by the specification's sizing rule, clock gates on rarely
written registers and on the idle counter lanes for the STS-12 power target,
the receive FIFO's first write after reset, which the four-state check
found, re-acquire at LOS before the transmit clock stops (5341044), which
a new SLOT_TX check of test=los found, and in release 1.2 the three commits
of the fourth gating level (34c3125, e0366d4, 0b5a8f5), each naming its row
of the power diagnosis.

Closed:

- The specification ([doc/specification.rst](doc/specification.rst)) with
  the measured size, the die outline and its aspect, and the skew budget; the
  interface with every register and the outcome of each collision on a
  shared store ([doc/interface.rst](doc/interface.rst)); integration notes
  ([doc/integration.rst](doc/integration.rst)); the design review table, in
  which every finding has its test or check
  ([doc/design_review.rst](doc/design_review.rst)).
- The frame-level reference model and its tests.
- The whole RTL at full size: 48 slots in four lanes, eight sequence engines,
  all eight SRAM macros behind wrappers, clock gates at root, lane, engine
  and unit level and, in release 1.2, on the slots of the pointer generators,
  the B2 banks and the receive FIFO storage, memory BIST over SPI, scan ports
  and retiming registers, and the 91-pad ring.
- The self-checking testbench (eight runs, written from the specification):
  the full-load workload with six slots on each engine and eight programs at
  once, STS-12 with all twelve slots, LOF clearing after 24 frames in frame,
  counter saturation, B3_MASK turned off in traffic, LOS held over line
  pauses with SLOT_TX read during it, NDFs after a store overflow checked
  against the J1, SLOT_TX read during a held transmit reset, and probes of
  the lane clocks in STS-12, of the soft-reset hold length and of the
  replace-bit clear after rst_n (`make check-probes`).
- The layout of the full chip from `make signoff`: floorplan, scan, placement,
  reset and scan_en trees, root clock gates on the core_clk trunks, clock
  trees, shift-mode repair, routing on Metal1 to Metal5, antenna repair, the
  ECO stage on extracted wires, fillers, metal fill, seal ring and the merged
  GDS.
- STS-12 power at 36% of full load in release 1.0
  ([runs/clock_gating_closure.rst](runs/clock_gating_closure.rst)).
- Release 1.2's power targets: full load at 88.86 mW against at most
  91.0 mW (107.06 mW in 1.1), idle at 10.98 mW (12.4%) and STS-12 at
  34.53 mW (38.9%), from a diagnosis of 1.1's layout by register bank, 60
  new clock gates, their specification, design review and unit benches, and
  a rebuilt layout ([runs/power_recovery.rst](runs/power_recovery.rst)).
- The flow changes that 1.0 and 1.1 wrote down for a later release: clock
  trees from sg13g2_buf_4 and larger, a check of the trees at the clock
  stage, slack read after the extraction in the ECO and final stages, and
  the SRAMs' clock-to-output timed in the flow as sign-off times it.
- The core_clk skew, which met its derived limit in rel1 and rel2 but not in
  rel3 (0.405 ns), closed in release 1.1 by a clock ECO on 1.0's routed
  database ([runs/clock_eco.rst](runs/clock_eco.rst)), and in release 1.2 by
  the rebuilt trees (0.344 ns). The ECO and its sign-off level
  pji_chip_eco1 act on 1.0's database and stay at b036980; from 1.2 on `make
  signoff` signs off pji_chip alone.
- The hand-off views (`make handoff`, from the final layout) and the
  integration notes with the pad table and port timing written from the
  layout; the Liberty models give IOVDD the pad library's voltage at each
  corner, and the read-back fails on a wrong one.

The first release run rel1 (commit e664153) passed sign-off, but `make
signoff` ended with exit 2. The no-tree case of `check-clocks-cases` no
longer failed, because the clock report took the placed layout's lone
inverter before the falling-edge registers for a core_clk tree, and the
hand-off read-back failed on sign-off's SPEF, which leaves out the 75 nets
from the ports to their pad cells. Commit f66ca0a asks a tree for at least
one cell for every eight sinks (the Liberty fanout limit), and 354197e lists
those nets in a note. The release run rel2 on a clean checkout of cfbc24b,
with both fixes, passed sign-off, every own check and the hand-off (exit 0)
with rel1's layout and figures. rel3 repeats that run after the re-acquire
change of the RTL ([runs/signoff_runs.rst](runs/signoff_runs.rst)). Its
sign-off passed but its skew check missed, so release 1.0 is not signed off.
A first release run of 1.1 on 8e1fd99 ran the two sign-off levels side by
side and the second was stopped for memory; rel4 runs them one after the
other. Release 1.2's recording run rec4 and release run rel5 are in the same
record.

Release 1.3 fixed three faults of release 1.2 at resets and restarts (a
receive reset in the cycle of a slot's transmit issue, a transmit reset or
lane restart that dropped a received word at the interpreter, and a transmit
restart that sent old pass-through bytes) by an ECO on 1.2's routed database,
signed off as level pji_chip_eco2 in the release run rel6 but for its idle
and STS-12 power, which stayed above release 1.2's figures
([doc/release-1.3.rst](doc/release-1.3.rst), [runs/eco2.rst](runs/eco2.rst)).
Its RTL and testbench changes are the first part of the patches in `eco/`,
and its four reset and restart runs stay in the test patch. Release 1.4's
layout replaces the ECO's: the ECO rules (`mk/eco2.mk`, `flow/eco2_*.tcl`,
`scripts/eco2_*.py`) and the level's configuration
(`signoff/pji_chip_eco2.toml`) stay in the tree outside the build and CI, and
run at commit b1deffe.

Release 1.4. Verification of release 1.3 found four faults of the RTL. The
pointer interpreter took an increment only with no D bit inverted (a
decrement only with no I bit inverted) and took either in any frame, so one
bit error in a real justification kept the old pointer and misframed the SPE
for three frames, and a new pointer such as 21 after 63 swung between 63 and
64 for as long as the line held it. The H3 byte of a decrement from pointer 0
was not marked as the J1, so B3 errors were counted on a clean line.
ENGINE_STATUS showed the stopped program's pc and frames_left until the first
fetch after a restart, and SEQ_TABLE read bit 28 back as written. The
interpreter's wait needs 104 new registers, which the netlist ECO can't add,
so release 1.4 is laid out afresh from the patched RTL. `rtl/` and `tb/` still
stay as release 1.2 left them and `make` rebuilds 1.2's layout byte for byte;
`make r14-src` applies `eco/` to a copy and `make r14` lays it out in
`build/r14`. Closed:

- The specification's indication table states the majority rule and the
  three-frame wait, and the specification and interface state the J1 in H3
  on receive and transmit, ENGINE_STATUS during a pending restart and the
  reserved bit (specification, Pointer interpreter and Pointer generation;
  interface, ENGINE_STATUS and SEQ_TABLE).
- The RTL patch mends the causes in ptr_interp (lead and member slots,
  STS-48 and STS-12), ptr_gen, seq_engine and reg_bank; the reference model
  follows the same rule (68 tests).
- Four new checks in the testbench patch, inside the pointer and spi runs
  since sign-off takes twelve runs at most: interp_justify, j1_in_h3,
  engine_restart and seq_reserved. `make test-reset-base` runs them alone on
  release 1.2's RTL, which has the same four faults, where each fails with
  its line, and `make test-reset` on the patched RTL, where they pass with
  the four reset runs (rel7's own checks). `make test-rule-cases` puts each of release 1.3's
  lines back alone (the majority rule, the wait, the J1 at payload positions
  only, the generator's J1 in H3, the stored engine status, the stored bit
  28), and a check fails on each.
- Three faults of the test patch: the pointer run's invalid word read as a
  justification under the new rule, reset_tx's transmit resets fell within
  the wait, and reset_rx read the fills too early before its receive reset
  (release 1.3's listed bench fault), which now reads them 2 us after the H1
  before the aimed one.
- The layout of release 1.4 (`make r14`, [runs/r14.rst](runs/r14.rst)),
  with the core-level clock gates held at the clock stage
  (`CLOCK_GATES_HELD`) and the ECO stage's repair of nets whose limits its
  timing rounds broke, and its sign-off level pji_chip_r14 with the same
  limits; the recording run rec6 wrote its rows of `runs/signoff.csv`, and
  the release run rel7 passed every check of that level but mutants and
  gatesim (Targets and results; both under Open in release 1.4).
- The comments and the crossing waiver reason that were false (spi_miso's
  bound, the scan-out select, tx_on's synchronizer), and the interface and
  specification text of release 1.3's documents.

Open in release 1.4:

- At a transmit decrement, the byte carried in H3 gets no B3_MASK when it is
  an SPE's B3 byte (the generator's H3 output path takes no B3 corruption).
  That byte lies 783 - P bytes after a J1 at pointer P, so this happens at a
  decrement from pointer 696 with b3_corrupt set. Found by reading ptr_gen's
  output path; no run sends it, and it is not mended in this release.
- An engine whose run bit is cleared again before its pending restart's
  first fetch: the next pass through the engines takes the restart without a
  fetch. The specification says nothing of this case, and no run covers it
  (read in seq_engines, not simulated).
- The new checks' reach: STS-12 is checked on receive alone in
  interp_justify (pointers and counters, not the payload), and there is no
  STS-12 case of the J1 in H3. j1_in_h3's transmit case needs the transmit
  pointer within 1 to 16 after its placing NDF, which depends on the start;
  outside it the run fails with "no NDF can reach pointer 0" rather than
  skip. bring_up after an STS-12 part of a run switches the line source in
  mid-frame, a fault of the bench that the order of the runs now hides.
- Run length: the pointer run takes about 83 s in Verilator with the two new
  checks (interp_justify about 30 s of it), and the reset runs 36 to 67 s
  each, against sign-off's advice of runs under 40 s together; the mutants
  of pji_chip_r14 therefore stay out of CI (`make bench-r14` and the whole
  sign-off run them).
- Power against earlier releases: on release 1.4's layout full load is
  89.73 mW, idle 11.22 mW (12.5%) and STS-12 35.37 mW (39.4%), within the
  specification's bars (91.0 mW, 15% and 40%, and release 1.1's 12.19 and
  38.59 mW) but above release 1.2's 88.86, 10.98 and 34.53 mW and release
  1.3's 89.48, 10.99 and 34.80 mW. STS-12 is 0.6 points under its share. The
  rise was not diagnosed by register bank; the interpreter's wait adds 104
  registers, and the new layout's clock trees and repairs differ from release
  1.2's (`make check-power`, rel7).
- Release 1.4's sign-off: rel7 ended SIGNOFF FAIL at level pji_chip_r14 on
  two checks (Targets and results). (1) `mutants` caught 25 of 30 over all
  modules, under the 85% bar. The survivors: seq_engine's restart inverted in
  the stopped flag that ENGINE_STATUS shows (engine 5), new in this release,
  which no run read on an engine stopped at a STOP word; lane 0's slot clock
  gate test enable inverted at lane 3's transmit gate; rx_toh's
  `word && fr_sof` stuck at 1 in the B2 bank's last-word flag; lane 1's
  s1_empty without reset; the receive reset stretch's bit 2 stuck at 0; and
  in control logic tx_toh's `!bits_clear` stuck at 1, lane 3's read_hold of
  slot 0 stuck at 0, rx_toh's capture_load stuck at 1 and the register
  bank's write_q stuck at 1 (all but the first as in releases 1.2 and 1.3). The
  test patch after rel7 adds to the engine_restart check a read of every
  engine's ENGINE_STATUS after it stops at a STOP word. Sign-off's bench
  check of it passed all 12 runs, and with that restart inverted in every
  engine the check failed on engine 5 too, which the spi run's older checks
  don't read (runs outside the records, `r14.rst`); the mutants check has not
  run on it.
  (2) `gatesim` failed test=reset_sts12 from its second random start, a
  fault of the bench's monitor: during a LOS from zeros the received zero
  payload reaches tx_data before LOS is declared, and the monitor's rule that
  four zero bytes mean a transmit restart then takes the next H1 byte (0x61)
  for a frame that does not start at A1. It is a listed miss of this
  release and is not mended: a first mend, which held that rule from the
  first zero word of a LOS from zeros until the monitor was told of the LOS
  restart, made test=reset_los miss the transmit gate's zeros in turn and
  count one adjustment too many (`reset_los: counter 239 is 4, 5 adjustments
  sent on slot 47`, sign-off's bench check outside the repository), so it was
  taken out. The rule has to tell the chip's zeros at the H1 positions from
  zero payload. The next release
  run has to sign off level pji_chip_r14 whole.
- Weaknesses of the reset runs (from release 1.3): the receive-reset sweep
  covers even core cycles in STS-48 and odd ones in STS-12, none in STS-48
  without groups; no run holds OOF without LOS, meets an overflow with a
  receive reset, or pulses a soft reset with rx_clk stopped; the aims at
  reads and transmit restarts are open loop, and several of their checks
  have not been seen to fail on a bad input.

Open:

- Size: synthesis gives 80,236 cells of the patched RTL by sign-off's count
  (78,971 for release 1.2's), 2.5 times the estimate of 32,000, and release
  1.4's layout holds 107,511 standard cells (rel7). The
  lanes' per-slot state and the overhead units hold most of it; the engine
  count moves it by under 1% ([runs/first_synthesis.rst](runs/first_synthesis.rst)).
  Sign-off's size limit passes.
- Die aspect: the requirements describe a die about four times as tall as it
  is wide; it is 2.17 times. The pad rows fix the height at 4,050 um and the
  703 um counter store keeps the core at least 743 um wide, so no die with
  these macros exceeds 2.79 (specification, pad ring and die).
- Mutants: at level pji_chip sign-off counts four survivors over all
  modules and two in control logic (rel7); release 1.4's level is under Open
  in release 1.4. The lane 3 test pin inverted, rx_stretch bit 2 stuck at 0
  and tx_toh's init_read during the replace-bit clear change nothing at the
  ports, and the probes outside sign-off catch them (`make check-probes`).
  Lane 1's s1_empty without reset and the register bank's write_q stuck at 1
  as the enable of capture_continuous can change nothing in function. New in
  1.2, rx_toh's upper B2 bank loaded on every edge of its gated clock changes
  nothing either, since the gate opens only in the load cycles; the overhead
  gating bench, whose reference holds the gates open, fails on it (`make
  test-toh-gating-cases`).
- The probes' netlist runs (`make check-probes-netlist`) are not part of the
  final checks: from a random start the simulator runs the netlist at plain
  pace, and their 3 ms runs pass the time limit.
- Synthesis is set to turn register enables into clock gates but infers none
  (it takes every candidate enable for late or untimed); all gates are the
  RTL's own.
- The hand-off Liberty models carry no OCV derate, and a Liberty arc can't
  carry the 8 ns bounds of the asynchronous ports or the missing hold check
  on spi_miso, so the integrator sets those false paths at the card's level
  ([doc/integration.rst](doc/integration.rst)). The minimum periods hold for
  clock edges of 0.5 ns, while the models still allow 2.33 ns at the clock
  pins. The half-cycle paths from the scan-in retiming registers to the scan
  data pins stay timed in function.
- The clock stage's skew check reads global routes, which can understate the
  routed skew by far: a trial tree read 0.348 ns there and 0.547 ns once
  routed. The own check of the final layout (`make check-clocks`) is the one
  that counts.
- Power margin: full load is 2.1 mW under its 91.0 mW limit. The pointer
  interpreter and the B3 check could save about 14 mW more behind their own
  gates, but STS-12 would then exceed 40% of full load.
- Weaknesses of the own checks: the SRAM-enable rule for idle covers the
  measured 250 us window only; the netlist runs start memories unknown.
- Weaknesses of the testbench: SLOT_TX during LOS is read only in STS-48
  without groups, only for a LOS from line pauses (not from zero data or a
  stopped rx_clk), from the second frame of the LOS on, and with one pending
  command; nothing checks that this command is not carried out after the
  LOS. The LOS check's catch of los_detect's clean inverted depends on the
  parity of the cycle count between framing patterns, so the mutant could
  escape it by chance (one in 64 if the six pauses were independent trials;
  each simulation repeats exactly for its seed). STS-48 recovery from
  re-acquire is checked in test=pointer only.
- Weaknesses of the gating benches: the overflow run covers STS-48 without
  groups or commands at one rate and does not check the fill at which the
  overflow comes; underflows are covered only by the gated-against-open
  comparison; some coverage demands still depend on the seed. The design
  review's proposed assertion on every new gate and a testbench run with the
  new gates held open were not written.
- From the review of the reset change: the cycle after a receive reset rests
  on paths through flip-flop clear pins, which static timing does not time;
  the held and slip pulses into STICKY are plain registers on lane clocks,
  not toggles ([doc/design_review.rst](doc/design_review.rst)).

## Building and testing

The test command is `make ci` (what `.ci/run` runs). It needs the installed
tools named in [tools/README.rst](tools/README.rst), which also says which
tool runs each step (synthesis, layout, simulation and equivalence),
OpenROAD, Verilator, KLayout, Python 3 and the machine's `signoff` command,
which is the project's sign-off and the only judge of SIGNOFF PASS. The IHP
SG13G2 kit is read from `$PDK_ROOT` and the flow's platform files from
`$FLOW_HOME`.

| target | what it does |
|---|---|
| `make bench` | sign-off's lock, design, bench, coverage and mutants checks |
| `make synth`, `floorplan`, `scan`, `place` | the flow up to placement, stage by stage, each rerun only when its inputs change |
| `make cts`, `shift-repair`, `route`, `eco`, `final`, `gds` | the layout stages after placement, to the GDS |
| `make check-floorplan`, `check-floorplan-cases` | floorplan and scan targets on the placed design, and the bad inputs it must fail |
| `make checks` | clock-gating share, four-state reset and the unit tests of the counter, slot, B2 and receive FIFO gates, with their bad inputs |
| `make test-latency` | receive FIFO read to transmit FIFO write at every bit offset |
| `make test-gating-seeds` | every gating bench on seeds 1 to 3 (`RTL_LIST=build/r14_src/files.txt` for the patched RTL) |
| `make r14-src`, `bench-r14` | the RTL and testbench patched by `eco/` in `build/r14_src`, and sign-off's lock, design, bench, coverage and mutants checks of level pji_chip_r14 on them (`bench-r14-ci` without the mutants) |
| `make test-reset-base`, `test-reset` | the reset runs and the four rule runs on release 1.2's RTL, where each fault must show with its line, and on the patched RTL, where they must pass |
| `make test-rule-cases` | release 1.3's lines put back one at a time in the patched RTL, each of which a rule run must fail |
| `make r14`, `r14-place`, `r14-floorplan`, `r14-early`, `r14-equiv` | release 1.4's layout from the patched RTL by the same stages in `build/r14`, and its placement, floorplan checks, early sign-off run and equivalence proof |
| `make model-tests` | the reference model's tests |
| `make early`, `make equiv` | sign-off's early run on the placed DEF, and the equivalence proof against the RTL |
| `make ci` | both levels' bench checks (mutants of pji_chip only), both flows through placement with their floorplan checks, early runs and equivalence proofs, `make checks` and the model's tests, three targets at a time |
| `make final-checks` | the project's own checks on the final layout, with their bad inputs; a miss must stand in `signoff/pending` under its target |
| `make power-report` | standard-cell power by unit, kind and clock net for the three workloads |
| `make power-banks` | full-load flop power by register bank, with each bank's loads counted in an RTL run of the workload |
| `make gate-paths` | worst enable paths of the fourth-level clock gates and worst paths into their registers, at the slow and fast corners |
| `make handoff`, `handoff-cases` | the hand-off views in `build/handoff`, each read back, and the bad inputs the read-back must fail |
| `make signoff` | the flow to GDS and the whole `signoff run` of pji_chip, then release 1.4's layout and the whole run of pji_chip_r14 (`SIGNOFF_ARGS=--release` for both) with `make final-checks` on that layout beside it, and `make handoff` from it |
| `make image`, `image-final`, `image-r14` | the placed and routed pictures in `runs/` |

Build results go to `build/`, which is never committed.

## Contents

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `pji_chip.v` is the pad ring |
| `tb/` | the self-checking top-level testbench and its probe wrapper, as release 1.2 left them |
| `eco/` | the RTL and testbench patches of releases 1.3 and 1.4 and the list of the runs that the test patch adds |
| `tests/` | unit benches, netlist and power benches, test cases and planted faults, four-state check |
| `model/` | frame-level reference model in Python, tested by `tests/model` |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | the layout scripts, stage by stage, the GDS stage and the picture script |
| `scripts/` | the project's own checks, reports and hand-off scripts |
| `signoff/` | sign-off configuration of pji_chip and of release 1.4's level pji_chip_r14 (and of release 1.3's pji_chip_eco2, which runs at b1deffe), the specification's limits and the pending list (none unless a miss stands there) |
| `runs/` | runs table, records, the sign-off record and layout pictures |
| `mk/` | make rules of the own checks, the GDS stage, power, the hand-off, release 1.4's layout and the reset and rule runs (`mk/eco2.mk`, release 1.3's ECO, is not included and runs at b1deffe) |
| `tools/` | everything that names the tools, with their versions |
