# pji_chip

pji_chip is the pointer-justification and BIP error injector of a handheld
transport analyzer's line card. It sits in-line on a live STS-48/STM-16 span:
a 32-bit receive bus at 77.76 MHz is framed, descrambled and
pointer-processed in a 115 MHz core, the payload of each of the 48 STS-1
slots passes through one of four elastic stores, shared sequence engines force
pointer justifications and new-data-flag jumps, B1, B2 and B3 can be
corrupted by mask, transport overhead is generated, replaced, passed through
or captured, and the frame leaves rescrambled on the card's 77.76 MHz
reference. The same pins carry the card's STM-4 port as STS-12 on lane 0. The
chip is one flat level in IHP SG13G2 with a 91-pad ring and eight SRAM
macros, configured over an SPI slave.

![routed pji_chip](runs/pji_chip_routed.png)

The picture is the routed layout of commit 13b9b66 (`make image-final`):
pads with their bond pads, the eight SRAM strips, the standard cells and the
signal wiring, without the supply grid.

## Targets and results

Sign-off figures come from the whole `signoff run signoff/pji_chip.toml
--record` on a clean checkout of commit 90fd2a9, run against the layout that
`make final` built from commit 13b9b66 and `make gds` from 9100f36 (the RTL,
the constraints and the scripts up to the final stage are the same at all
three); this run is called full4 below, and `runs/signoff.csv` holds its
record. Own checks ran on that same final layout. Runs are described in [runs/](runs/README.rst), the first
whole sign-off in [runs/first_signoff.rst](runs/first_signoff.rst).

| target | specification | result | from |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns), 0.26 ns setup uncertainty, 5% OCV | setup met in func and shift at the slow, typical and fast corners, worst slack +1.01 ns (func, slow corner; shift +2.08 ns) | sign-off slack, full4 |
| line clocks | 77.76 MHz (12.86 ns), 0.39 ns | met, in the same figure | sign-off slack, full4 |
| hold | 0.05 ns uncertainty, every corner | met in both modes at three corners, worst slack +0.098 ns (fast corner) | sign-off slack, full4 |
| receive and transmit ports | 1.0 to 5.1 ns in, 1.0 to 6.4 ns out against the pins, 10 pF | met; skew at the port registers passes | sign-off slack and clocks, full4 |
| crossings and asynchronous inputs | bounded within 8 ns | every crossing listed and bounded | sign-off crossings and constrained, full4 |
| shift mode | 20 MHz, same port budgets | met at three corners; the core chains enter through falling-edge retiming registers | sign-off slack, full4 |
| slew, load, fanout | the libraries' limits; pads at 10 pF within their tables | pass | sign-off electrical, full4 |
| static IR drop | 1.6% at full-load power | 0.35% on VDD, 0.27% on VSS | sign-off ir, full4 |
| routing | Metal1 to Metal5 for signals, TopMetal2 for supplies, no marker | pass, no router marker, no open or short | sign-off routing, full4 |
| DRC | the kit's deck with density, no waiver | pass: main rules and density, no marker outside the kit's black boxes (the bond pad against its I/O cell gives 1,030 Pad.fR markers inside them, which sign-off notes); the extra rules were not run, as at a release of this size | sign-off drc, full4 |
| LVS | clean | pass, 26 of 26 items (the kit's pads, bond pads and SRAMs compared at their pins) | sign-off lvs, full4 |
| equivalence | final netlist equal to the RTL | pass (equiv and rtl) | sign-off, full4 |
| gate-level simulation | every bench run on the final netlist | pass, 16 of 16 | sign-off gatesim, full4 |
| testbench | every run passes | 8 of 8 runs pass in Verilator | sign-off bench, full4 |
| coverage | 90% of lines and branches | pass | sign-off coverage, full4 |
| mutants | 26 of 30 and 14 of 20 caught | 27 of 30 over all modules and 15 of 20 in control logic; the three survivors over all modules change no output (see below) | sign-off mutants, full4 |
| throughput | at least 2,488 Mb/s | 2,488.4 Mb/s (test=workload) | sign-off bench, full4 |
| latency | at most 14 core cycles | 12 from the read completing a word, at most 14 from a byte's first-bit read, at all 32 and 8 offsets | `make test-latency`, 4a51a1d |
| cells | about 32,000 placed (limits: 64,000, synthesis at most 1.5 times that) | 80,570 cells synthesized (1.26 times the limit of 64,000, under the 1.5 that synthesis may reach); 101,904 standard cells in the final layout (open) | sign-off size, full4; `build/flow/final/final.log` |
| starting utilization | 52% | 52.0% (core 1,155.36 x 3,337.74 um, die 1,865.36 x 4,050 um) | `make check-floorplan`, 13b9b66 |
| flops behind clock gates | at least 90% | 95.5% (14,980 of 15,690 flip-flops) | `make check-gating` on the final netlist |
| standard-cell power | idle at most 15%, STS-12 at most 40% of full load | idle 10.6% (11.29 of 106.62 mW); STS-12 42.4% (45.16 mW), over the limit (open) | `make check-power` on the final netlist and SPEF |
| SRAM enables | none at idle but the counter store's SPI reads; lane 1 to 3 stores never in STS-12 | pass: at idle only the counter store's port B in the window; the lane 1 to 3 stores never enabled in STS-12 | `make check-sram-enables` on the final netlist |
| scan | eight chains, rx_data[4k] to tx_data[4k], one clock each | shifted through on the final netlist: 571, 2,501, 2,500, 2,501, 2,500, 2,501, 2,500 and 60 stages | `make check-scan-shift` |
| memory BIST | passes on all eight macros in final-netlist simulation | passes, eight macros done without a fail | `make check-bist-netlist` |
| four-state reset | no control output unknown after reset | passes: 37 clock-gate enables and tx_clk, spi_miso, tx_data known for 11.9 us after reset | `make check-xprop-netlist` on the final netlist |
| clock trees | insertion and skew per clock | core_clk 2.49 to 2.87 ns, skew 0.372 ns against the own limit of 0.35 (miss); rx_clk skew 0.10 ns, tx_ref_clk 0.17 ns; port registers 0.09 and 0.11 ns against 0.25 | `make check-clocks` on the final DEF and SPEF |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um | 0 violations, closest 5.000 um | `make check-tm2` on the final GDS |

## Status

RTL freeze is declared at commit 13b9b66. The core width is fixed there at
1,155.36 um, which gives the starting utilization of 52% at the plan's core
height of 3,337.74 um (`CORE_WIDTH` in the Makefile). From here on an RTL
change needs a reason from a report, a review or a failing test, written in
its commit.

Closed:

- The specification ([doc/specification.rst](doc/specification.rst)), the
  interface with every register and the outcome of each collision on a shared
  store ([doc/interface.rst](doc/interface.rst)), integration notes, and the
  design review table, in which every finding has its test or check
  ([doc/design_review.rst](doc/design_review.rst)).
- The frame-level reference model and its 60 tests.
- The whole RTL at full size: 48 slots in four lanes, 16 sequence engines,
  all eight SRAM macros behind wrappers, clock gates at root, lane and engine
  level, memory BIST over SPI, scan ports and retiming registers, and the
  91-pad ring.
- The self-checking testbench (eight runs, written from the specification),
  with LOF after 3 ms, fill correction in both directions, store overflow and
  underflow as re-acquire triggers and a finite LOOP on engine 0; the latency
  bench at every bit offset; mutants at the bar.
- The layout of the full chip: floorplan, scan swap and stitching, placement,
  reset and scan_en trees, clock trees with the forwarded tx_clk, shift-mode
  repair, routing on Metal1 to Metal5 without overflow, antenna repair, an ECO
  stage on extracted wires, fillers without decap, metal fill, seal ring and
  the merged GDS, all from `make signoff`.
- The whole sign-off on the routed, filled GDS in both modes at three
  corners: SIGNOFF PASS (full4).
- The project's own checks on the final layout (`make final-checks`), each
  with the bad inputs it must fail: scan shift through all eight chains,
  memory BIST on all eight macros, four-state reset, clock-gating share,
  power ratios, SRAM enables, clock insertion and skew, TopMetal2 spacing,
  and the floorplan and scan targets.

The whole sign-off run full4 ended SIGNOFF PASS (28 checks passed; lock,
frozen, rebuilt, levels and faults had nothing to judge, and record wrote
`runs/signoff.csv`), so `signoff/pending` holds no row. The misses below are
of the project's own checks and targets, which sign-off does not judge.

Open:

- Size: synthesis gives 2.5 times the estimate of 32,000 cells and the
  final layout holds 101,904 standard cells. The lanes' per-slot state (about
  1,990 registers a lane) and the overhead units hold most of it; the engine
  count moves it by well under 1%
  ([runs/first_synthesis.rst](runs/first_synthesis.rst)).
- Standard-cell power in STS-12 is 42.4% of full load against 40% (idle
  10.6% against 15%), on the final netlist with its SPEF at the typical
  corner over 250 us of each run. Of the 45.2 mW in STS-12, lane 0 takes
  13.5 mW, as at full load, and the core_clk tree 13.4 mW (OpenSTA's
  per-instance report on the same activity, run by hand, not a make target). The clock gates' clock pins sit 0.84 to 2.05 ns
  down the tree (`make check-clocks`), so much of the tree toggles with lanes
  1 to 3 stopped. Gates at the root of the trunk, as the plan places them,
  are the planned fix.
- Mutants: the three survivors over all modules change no output in
  simulation. Lane 1's s1_empty without reset is read only with s1_valid,
  which is reset; rx_stretch[2] stuck at 0 drops rx_hold for two cycles
  within the 16-cycle stretch without releasing a register; the test pin of
  u_cg_tx_lane[3] inverted clocks lane 3 in STS-12 while its store is off,
  which costs power only.
- core_clk's register skew is 0.372 ns against the own limit of 0.35 ns
  (late arrivals with derates, on the final SPEF); sign-off's clocks and
  port checks pass.
- The root clock gates are not placed beside the core_clk trunk with their
  enable registers beside them; they stand where placement put them.
- Behaviour not simulated: LOF clearing after 24 frames in frame, counter
  saturation, and B3_MASK turned off in traffic in the RTL (the model covers
  it).
- Weaknesses of the own checks: the SRAM-enable rule for idle covers the
  measured 250 us window only (from reset the counter store's port A clears
  the counters and the replacement store is read 67 cycles); the netlist runs
  start from zeros, not from random states; in the four-state netlist BIST
  run STATUS.los stays unknown with an all-zero receive bus, which the bench
  notes and leaves unchecked.

## Building and testing

The test command is `make ci` (what `.ci/run` runs). It needs the installed
tools named in [tools/README.rst](tools/README.rst) (synthesis, layout,
simulation and equivalence), OpenROAD, Verilator, Python 3 and the machine's
`signoff` command, which is the project's sign-off and the only judge of
SIGNOFF PASS. The IHP SG13G2 kit is read from `$PDK_ROOT` and the flow's
platform files from `$FLOW_HOME`.

| target | what it does |
|---|---|
| `make bench` | sign-off's lock, design, bench, coverage and mutants checks |
| `make synth`, `floorplan`, `scan`, `place` | the flow up to placement, stage by stage, each rerun only when its inputs change |
| `make cts`, `shift-repair`, `route`, `eco`, `final`, `gds` | the layout stages after placement, to the GDS |
| `make check-floorplan`, `check-floorplan-cases` | floorplan and scan targets on the placed design, and the bad inputs it must fail |
| `make checks` | clock-gating share and four-state reset check, with their bad inputs |
| `make test-latency` | receive FIFO read to transmit FIFO write at every bit offset |
| `make early`, `make equiv` | sign-off's early run on the placed DEF, and the equivalence proof against the RTL |
| `make ci` | bench, the flow through placement and the checks above but the latency bench (about 15 minutes) |
| `make final-checks` | the project's own checks on the final layout, with their bad inputs |
| `make signoff` | the flow to GDS, the whole `signoff run` and then `make final-checks`: about 15 minutes of flow, 3 of GDS, 70 of sign-off (Magic's extraction for lvs takes most) and 25 of own checks on 8 threads |
| `make image`, `image-final` | the placed and routed pictures in `runs/` |

Build results go to `build/`, which is never committed.

## Contents

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `pji_chip.v` is the pad ring |
| `tb/` | the self-checking top-level testbench |
| `tests/` | unit benches, netlist and power benches, test cases, four-state check, kit-cell stand-ins |
| `model/` | frame-level reference model in Python, tested by `tests/model` |
| `doc/` | specification, interface, integration notes and design review |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | the layout scripts, stage by stage, the GDS stage and the picture script |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | runs table, records and layout pictures |
| `mk/` | make rules of the own checks and the GDS stage |
| `tools/` | everything that names the tools, with their versions |
