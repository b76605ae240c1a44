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
decrement from pointer 0, sends a B3 byte carried in H3 with the slot's B3
offset, shows a pending engine restart in ENGINE_STATUS, leaves an engine
whose restart passes with run cleared at its start, and reads SEQ_TABLE's
reserved bit as 0, in a layout built afresh from the patched RTL
([doc/release-1.4.rst](doc/release-1.4.rst)). Release 1.3 fixed three reset
and restart faults by a functional ECO on release 1.2's routed database
([doc/release-1.3.rst](doc/release-1.3.rst)). Release 1.2, which cuts
full-load power by 17% with clock gates on rarely written register banks in a
rebuilt layout, is described in [doc/release-1.2.rst](doc/release-1.2.rst),
release 1.1, release 1.0 with one clock ECO on its routed database, in
[doc/release-1.1.rst](doc/release-1.1.rst) (buildable from its release commit
b036980), and release 1.0 in [doc/release-1.0.rst](doc/release-1.0.rst).

![routed pji_chip, release 1.4](runs/pji_chip_r14_routed.png)

The picture is the routed layout of release 1.4 (`make image-r14`, from
the working build whose final DEF equals rec7's and rel8's): pads with their bond pads, the eight SRAM strips, the standard
cells and the signal wiring, without the supply grid. Release 1.2's routed
layout is `runs/pji_chip_routed.png` (`make image-final`) and the cells of
release 1.3's ECO are in `runs/pji_chip_eco2.png`.

## Targets and results

Every figure below comes from one run, called rel8: `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of commit 57e21f2 with an empty
build folder and an empty HOME. It rebuilt release 1.2 from synthesis to the
GDS (final DEF sha256 1193640063f0..., equal byte for byte to rel6's and
rel7's), laid out release 1.4 from the patched RTL (final DEF sha256
3f7c902328b5..., equal byte for byte to the one that the recording run rec7
read), ran the whole sign-off of level pji_chip_r14 with the release bars,
the own checks on that layout beside it and the hand-off views from it. That
checkout ran the two levels' sign-off side by side, and pji_chip's run was
stopped before the machine ran out of memory. It was started again with the
release bars in the same checkout and build folder (`signoff run
signoff/pji_chip.toml -j 8 --out build/signoff/full --release`), and the
last of those starts ran to its end; `make signoff` now runs the levels one
after the other. The hand-off
views were all built and read back, but the check of the integration notes'
port timing table failed, since the table was still release 1.4's first
layout's. It was written again from rel8's models and then matched them, and
the hand-off's bad inputs were run on rel8's views (`make handoff-check-docs`
and `handoff-cases` on rel8's build). Sign-off compared pji_chip's figures
with rec4's and pji_chip_r14's with rec7's (`runs/signoff.csv`). Commits
after 57e21f2 change the documents, the order of the levels in `make
signoff`, and the test patch `eco/tb.patch` (a check of the reset runs,
below), which changes no file of the layout. Runs are listed in
[runs/README.rst](runs/README.rst), and release 1.4's layout in
[runs/r14.rst](runs/r14.rst).

rel8 ended **SIGNOFF PASS at level pji_chip_r14** (30 checks, record within
2% of rec7) and SIGNOFF PASS (30 checks, record within 2% of rec4) at level pji_chip. Every own check passed on
release 1.4's layout with its bad inputs (`make final-checks`, exit 0). The
log excerpts are in [runs/signoff_runs.rst](runs/signoff_runs.rst).

| target | specification | result | from |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns), 0.26 ns setup uncertainty, 5% OCV | setup met in func and shift at the slow, typical and fast corners; worst slack +0.383 ns (func, slow corner, the replace SRAM's A_DOUT[4] to tx_toh's image_q[4]), shift +1.649 ns | sign-off slack, rel8 (pji_chip_r14) |
| line clocks | 77.76 MHz (12.86 ns), 0.39 ns | met, in the same figure | sign-off slack, rel8 |
| hold | 0.05 ns uncertainty, every corner | met in both modes at three corners, worst slack +0.113 ns (fast corner, the scan hop from lane 3's t2_lead[0] to a pending command of lane 1) | sign-off slack, rel8 |
| receive and transmit ports | 1.0 to 5.1 ns in, 1.0 to 6.4 ns out against the pins, 10 pF | met; skew at the port registers passes | sign-off slack and clocks, rel8 |
| crossings and asynchronous inputs | bounded within 8 ns | every crossing listed and bounded (1,068) | sign-off crossings and constrained, rel8 |
| shift mode | 20 MHz, same port budgets | met at three corners | sign-off slack, rel8 |
| slew, load, fanout | the libraries' limits; pads at 10 pF within their tables | pass, 19 of 19 items | sign-off electrical, rel8 |
| static IR drop | 1.6% at full-load power | 0.32% on VDD (3.87 mV); the pads' own current left out | sign-off ir, rel8 |
| routing | Metal1 to Metal5 for signals, no marker | pass: no router marker, no open or short, antennas pass (6.86 m of signal wire) | sign-off routing and antenna, rel8 |
| DRC | the kit's deck with density, no waiver | pass: main rules and density, no marker outside the kit's black boxes (1,030 Pad.fR markers inside them, which sign-off notes); the extra rules are left out at a release of this size | sign-off drc, rel8 |
| LVS | clean | pass, 26 of 26 items (the kit's pads, bond pads and SRAMs compared at their pins) | sign-off lvs, rel8 |
| equivalence | final netlist equal to the RTL | pass at both levels, with scan_en and test_mode at 0; release 1.4's netlist against the patched RTL | sign-off equiv and rtl, rel8 |
| gate-level simulation | every bench run on the final netlist | pass, 24 of 24 items: every run on the synthesized and final netlists from three random starts and from all ones | sign-off gatesim, rel8 |
| testbench | every run passes | 12 of 12 runs of the patched bench pass in Verilator (329 s together); on 1.2's RTL the reset and rule runs fail in each fault (`make test-reset-base`) | sign-off bench, rel8 |
| coverage | 90% of lines and branches | 98.5% of lines, 97.1% of branches | sign-off coverage, rel8 |
| mutants | 85% over all modules and 70% in control logic | 26 of 30 over all modules (86.7%), 17 of 20 in control logic (85%); survivors under Open | sign-off mutants, rel8 |
| throughput | at least 2,488 Mb/s | 2,488.4 Mb/s (test=workload) | sign-off bench, rel8 |
| latency | at most 14 core cycles | 12 from the read completing a word, at most 14 from a byte's first-bit read, at all 32 and 8 offsets | `make test-latency` on the patched RTL, rel8 |
| cells | sign-off's limit of 64,000, synthesis at most 1.5 times that; about 32,000 estimated | 80,226 cells in the patched RTL's synthesis (75,558 without buffers and ties, within 96,000); 109,749 placed standard cells without fillers (103,965 in 1.2) | sign-off size and placement, rel8 |
| die area | at most 7,554,710 um2 (goal of the limits) | 7,554,708 um2 (1,865.36 x 4,050 um) | sign-off goals, rel8 |
| starting utilization | 52% | 51.7% in the core fixed at RTL freeze for 52% | `make check-floorplan` on the placed design, rel8 |
| flops behind clock gates | at least 90% | 96.25% | `make check-gating` on release 1.4's netlist, rel8 |
| standard-cell power | full load at most 91.0 mW; idle at most 15% and STS-12 at most 40% of it, and neither above release 1.1's 12.19 and 38.59 mW | full load 90.45 mW; idle 11.08 mW (12.2%) and STS-12 36.08 mW (39.9%); all three above release 1.2's 88.86, 10.98 and 34.53 mW (Open) | `make check-power` and `make power-report` on release 1.4's netlist and SPEF, rel8 |
| whole-chip power | reported | 174.87 mW at full load, 86.61 mW of it in the pads (173.49 mW in 1.2) | sign-off power, rel8 |
| SRAM enables | none at idle but the counter store's SPI reads; lane 1 to 3 stores never in STS-12 | pass | `make check-sram-enables`, rel8 |
| scan | eight chains, rx_data[4k] to tx_data[4k], one clock each | shifted through on release 1.4's netlist from a random start (3,087 cycles) | `make check-scan-shift`, rel8 |
| memory BIST | passes on all eight macros in final-netlist simulation | passes, eight macros done without a fail in 51.9 us, from a random start | `make check-bist-netlist`, rel8 |
| four-state reset | no control output unknown after reset | passes: 97 clock-gate enables and tx_clk, spi_miso, tx_data known for 357.2 us after reset, 133 registers read known over SPI, with random words and with zeros on the receive bus | `make check-xprop-netlist` and `check-xprop-netlist-zeros`, rel8 |
| clock trees | core_clk register skew at most 0.39 ns at the slow corner (derived in the specification) | pass: 0.352 ns; rx_clk 0.073 ns, tx_ref_clk 0.124 ns; port registers 0.053 and 0.120 ns against 0.25 | `make check-clocks` on release 1.4's DEF and SPEF, rel8 |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um | 0 violations | `make check-tm2` on release 1.4's GDS, rel8 |
| reset, restart and rule runs | each reset alone, in mid-traffic, with an access after it; the rules of release 1.4 | the four reset runs and the five rule runs pass on the patched RTL from a random start; each fails on 1.2's RTL, and each line of releases 1.3 and 1.4 before its mend put back fails its run | `make test-reset`, `test-reset-base` and `test-rule-cases`, rel8 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each read back | all built from release 1.4's layout and read back; slow core_clk minimum period 8.31 ns against 8.695 ns; the integration notes' port timing table written again from these models (above); bad inputs fail the read-back | `make handoff` in rel8, `make handoff-check-docs` and `handoff-cases` on its views |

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

Release 1.4. Verification of release 1.3 found six faults of the RTL. The
pointer interpreter took an increment only with no D bit inverted (a
decrement only with no I bit inverted) and took either in any frame, so one
bit error in a real justification kept the old pointer and misframed the SPE
for three frames, and a new pointer such as 21 after 63 swung between 63 and
64 for as long as the line held it. The H3 byte of a decrement from pointer 0
was not marked as the J1, so B3 errors were counted on a clean line. At a
transmit decrement from pointer 696 the B3 byte carried in H3 left without
the slot's B3 offset, which moved on all the same. ENGINE_STATUS showed the
stopped program's pc and frames_left until the first fetch after a restart,
and showed the old program again after a restart whose pass came with run
cleared, and SEQ_TABLE read bit 28 back as written. The interpreter's wait
needs 104 new registers, which the netlist ECO can't add, so release 1.4 is
laid out afresh from the patched RTL. `rtl/` and `tb/` still stay as release
1.2 left them and `make` rebuilds 1.2's layout byte for byte; `make r14-src`
applies `eco/` to a copy and `make r14` lays it out in `build/r14`. Closed:

- The specification's indication table states the majority rule and the
  three-frame wait, and the specification and interface state the J1 in H3
  on receive and transmit, the B3 byte and its offset, ENGINE_STATUS during
  a pending restart, the restart with run cleared, and the reserved bit
  (specification, Pointer interpretation, Pointer generation and
  justification, and Transmit overhead; interface, ENGINE_CFG, ENGINE_STATUS,
  Sequence table and Engine behaviour).
- The RTL patch mends the causes in ptr_interp (lead and member slots,
  STS-48 and STS-12), ptr_gen, seq_engine, seq_step and reg_bank; the
  reference model follows the interpreter's rule (68 tests).
- Five new checks and a new part of a sixth in the testbench patch, inside
  the pointer and spi runs since sign-off takes twelve runs at most:
  interp_justify, j1_in_h3, b3_in_h3, engine_restart (with its restarts
  taken with run cleared) and seq_reserved. `make test-reset-base` runs them
  alone on release 1.2's RTL, which has the same faults, where each fails
  with its line, and `make test-reset` on the patched RTL, where they pass
  with the four reset runs. `make test-rule-cases` puts each of the old lines
  back alone (the majority rule, the wait, the J1 at payload positions only,
  the generator's J1 in H3, the stored engine status, the stored bit 28, the
  H3 byte without the B3 offset, the restart with run cleared), and a check
  fails on each.
- Four faults of the test patch: the pointer run's invalid word read as a
  justification under the new rule, reset_tx's transmit resets fell within
  the wait, reset_rx read the fills too early before its receive reset
  (release 1.3's listed bench fault), and the line monitor took a short run
  of zero bytes on the line for a transmit restart, which failed
  test=reset_sts12 from its second random start in release run rel7
  ([runs/r14.rst](runs/r14.rst), the monitor's zero-run rule).
- The layout of release 1.4 (`make r14`, [runs/r14.rst](runs/r14.rst)),
  with the core-level clock gates held at the clock stage
  (`CLOCK_GATES_HELD`) and the ECO stage's repair of nets whose limits its
  timing rounds broke, and its sign-off level pji_chip_r14 with the same
  limits; the recording run rec7 wrote its rows of `runs/signoff.csv`, and
  the release run rel8 signed off both levels (Targets and results).
- The comments and the crossing waiver reason that were false (spi_miso's
  bound, the scan-out select, tx_on's synchronizer), and the interface and
  specification text of release 1.3's documents.

Open in release 1.4:

- The new checks' reach: STS-12 is checked on receive alone in
  interp_justify (pointers and counters, not the payload), and there is no
  STS-12 case of the J1 in H3. j1_in_h3's transmit case needs the transmit
  pointer within 1 to 16 after its placing NDF, which depends on the start;
  outside it the run fails with "no NDF can reach pointer 0" rather than
  skip. bring_up after an STS-12 part of a run switches the line source in
  mid-frame, a fault of the bench that the order of the runs now hides.
- The monitor's new zero-run rule has been seen to fail on a bad input only
  through restarts that the runs announce; its paths for a zero run that no
  run announces (held words checked as traffic, a restart found from a train
  of A1 words, and the violation for a frame lost after zeros) have not, for
  want of a fault that gives such a run.
- Run length: the pointer run takes about 50 s of wall time in Verilator
  with the three new checks, and the reset runs 36 to 67 s each, against
  sign-off's advice of runs under 40 s together; the mutants of pji_chip_r14
  therefore stay out of CI (`make bench-r14` and the whole sign-off run
  them).
- Power against earlier releases: on release 1.4's layout full load is
  90.45 mW, idle 11.08 mW (12.2%) and STS-12 36.08 mW (39.9%) (`make
  check-power`, rel8), within the specification's bars (91.0 mW,
  15% and 40%, and release 1.1's 12.19 and 38.59 mW) but above release 1.2's
  88.86, 10.98 and 34.53 mW. Full load is 0.55 mW and STS-12 0.1 points under
  its bar. The rise was not diagnosed by register bank; the interpreter's
  wait adds 104 registers, and the new layout's clock trees and repairs
  differ from release 1.2's.
- Weaknesses of the reset runs (from release 1.3): the receive-reset sweep
  covers even core cycles in STS-48 and odd ones in STS-12, none in STS-48
  without groups; no run holds OOF without LOS, meets an overflow with a
  receive reset, or pulses a soft reset with rx_clk stopped; the aims at
  reads and transmit restarts are open loop, and several of their checks
  have not been seen to fail on a bad input.

Open:

- Size: synthesis gives 80,226 cells of the patched RTL by sign-off's count
  (78,971 for release 1.2's), 2.5 times the estimate of 32,000, and release
  1.4's layout holds 109,749 standard cells (rel8). The lanes' per-slot state
  and the overhead units hold most of it; the engine count moves it by under
  1% ([runs/first_synthesis.rst](runs/first_synthesis.rst)). Sign-off's size
  limit passes.
- Die aspect: the requirements describe a die about four times as tall as it
  is wide; it is 2.17 times. The pad rows fix the height at 4,050 um and the
  703 um counter store keeps the core at least 743 um wide, so no die with
  these macros exceeds 2.79 (specification, pad ring and die).
- Mutants: at level pji_chip_r14 sign-off counts four survivors over all
  modules and three in control logic (rel8), and at level pji_chip four and
  two (rel8). The lane 3 test pin inverted, rx_stretch bit 2
  stuck at 0 and tx_toh's init_read during the replace-bit clear change
  nothing at the ports, and the probes outside sign-off catch them (`make
  check-probes`). Lane 1's s1_empty without reset and the register bank's
  write_q stuck at 1 as the enable of capture_continuous can change nothing
  in function. New in 1.2, rx_toh's upper B2 bank loaded on every edge of its
  gated clock changes nothing either, since the gate opens only in the load
  cycles; the overhead gating bench, whose reference holds the gates open,
  fails on it (`make test-toh-gating-cases`). Lane 3's slot 0 read address not
  held while the slot is held survived at level pji_chip_r14 in rel8; the test
  patch after rel8 makes reset_tx and the receive reset sweep fail on an NDF
  after a reset that does not point at the J1, which fails on that mutant
  from a random start (`make test-rule-cases`), but the mutants check has not
  run on it.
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
| `make test-reset-base`, `test-reset` | the four reset runs and the five rule runs on release 1.2's RTL, where each fault must show with its line, and on the patched RTL, where they must pass |
| `make test-rule-cases` | lines of releases 1.3 and 1.4 before their mends put back one at a time in the patched RTL, each of which a rule run must fail |
| `make r14`, `r14-place`, `r14-floorplan`, `r14-early`, `r14-equiv` | release 1.4's layout from the patched RTL by the same stages in `build/r14`, and its placement, floorplan checks, early sign-off run and equivalence proof |
| `make model-tests` | the reference model's tests |
| `make early`, `make equiv` | sign-off's early run on the placed DEF, and the equivalence proof against the RTL |
| `make ci` | both levels' bench checks (mutants of pji_chip only), both flows through placement with their floorplan checks, early runs and equivalence proofs, `make checks` and the model's tests, three targets at a time |
| `make final-checks` | the project's own checks on the final layout, with their bad inputs; a miss must stand in `signoff/pending` under its target |
| `make power-report` | standard-cell power by unit, kind and clock net for the three workloads |
| `make power-banks` | full-load flop power by register bank, with each bank's loads counted in an RTL run of the workload |
| `make gate-paths` | worst enable paths of the fourth-level clock gates and worst paths into their registers, at the slow and fast corners |
| `make handoff`, `handoff-cases` | the hand-off views in `build/handoff`, each read back, and the bad inputs the read-back must fail |
| `make signoff` | the flow to GDS and the whole `signoff run` of pji_chip with release 1.4's layout built beside it, then the whole run of pji_chip_r14 (`SIGNOFF_ARGS=--release` for both levels) with `make final-checks` on that layout beside it, and `make handoff` from it |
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
