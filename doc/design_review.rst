pji_chip design review
======================

The plan was reviewed against the requirements by working concrete cases
through it, and the revised architecture was reviewed again the same way. Each
row gives a failing case that was shown, its severity, the fix now in the
specification, and the testbench run or check that covers it. Runs are named
as the testbench selects them (test=NAME); make targets name the project's
own checks.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - LOS closes the receive root gate, which also stops the FIFO read side and
       the framer. The FIFO fills in 206 ns, and the A1/A2 hunt that clearing
       LOS needs never runs, so the chip stays squelched until reset.
     - serious
     - FIFO read side, LOS detector and hunt on an always-on branch; the rest
       of the receive path opens on in-frame.
     - test=los (signal pulled and restored in mid-frame, clearing time,
       restart)
   * - 2
     - BIST on u_es1 during STS-48 traffic. Single free cycles, the
       one-cycle rule around BIST_EN and a receive side that rewrites every
       address every 6.2 us make good macros miscompare, and port B sends the
       patterns out as payload with false J1 markers.
     - serious
     - BIST only while the owner is stopped, refused otherwise with a status
       bit; BIST_EN held for the run; contents lost.
     - test=mbist (start in traffic refused, then each owner stopped in turn,
       all eight macros together, traffic back after BIST)
   * - 3
     - A receive reset returns write offsets to 0 while reads go on. Writes
       resume at a random fill with J1 up to 20 bytes from the unchanged
       pointer, so downstream sees B3 and trace errors every frame. The same
       follows a transmit reset, return of signal and STS-12 to STS-48.
     - serious
     - Per-slot re-acquire state: path AIS, writes discarded until NORM and
       next J1, fill of 20, first pointer with NDF; valid bits cleared when a
       gate opens.
     - test=resets (rst_n stepped through the clock phases with an access at
       release, each soft reset alone in mid-traffic, change to STS-12),
       test=los
   * - 4
     - A one-direction periodic sequence overflows the 40-byte store after 16
       adjustments. A read gapped at an ordinary payload byte shifts J1. An NDF
       jump from 522 to 0 needs 261 bytes of residence.
     - serious
     - Engine actions only at the justification opportunities; commands held
       outside the fill window 4 to 36; NDF within the free margin; guard-band
       corrections first.
     - test=workload (maximum-rate program on a shared engine, one slot run to
       the window's edge, an NDF outside the window)
   * - 5
     - In STS-12 the 32-bit common path keeps clocking at 77.76 Mword/s with only
       lane 0 carrying data, so the power ratio comes out near 0.45 to 0.55.
     - serious
     - Bits 31:8 of the common path gated with lanes 1 to 3, in all three clock
       domains; the framer searches 8 offsets.
     - test=sts12 with test=workload on the final netlist (power ratio)
   * - 6
     - B1 checked after the descrambler: the 38,736 scrambled bytes leave the
       first sequence byte 0xFE, so every clean frame shows 7 B1 errors.
     - moderate
     - B1 accumulated on the aligned, still scrambled word; the model does the
       same.
     - test=workload (received B1 counter stays 0, transmitted B1 mask checked
       in every frame), tests/model/test_parity.py (B1 after the descrambler
       fails)
   * - 7
     - Pass-through took M1 from slot 0 and dropped J0, so a 16-byte trace
       became a constant and downstream trace mismatch could insert AIS.
     - moderate
     - 20-byte pass-through with J0 of slot 0 and M1 of its own slot; the
       replace bit still overrides both.
     - line monitor in every run (pass-through bytes against the received
       frame), test=spi (replaced pass-through byte)
   * - 8
     - Reading a continuously rewritten capture takes at least 829 us over SPI,
       6.6 frames, so an image mixes frames and can pair H1 of one with H2 of
       the next.
     - moderate
     - Single-shot capture (armed over SPI, one frame from A1, done bit) beside
       continuous capture; the outcome of a read during a capture is specified.
     - test=spi (single-shot image equals one received frame's TOH, reads
       during continuous capture)
   * - 9
     - The counter store with two 45 um channels needs 793 um, but the core is
       about 776 um wide at 21 um2 a cell.
     - moderate
     - Counter store against the south core edge, where no vertical net passes;
       the floorplan check fails wherever a macro and its channels are wider
       than the core.
     - scripts/check_floorplan.tcl on the first floorplan, and
       tests/cases/check_floorplan_cases.sh on a core too narrow
   * - 10
     - IOPadOut16mA allows 2.095 pF and 1.2 ns, but at 10 pF its tables give
       4.27 ns delay and 3.75 ns transition on all 33 transmit outputs and
       spi_miso.
     - moderate
     - Outside pins held to the constraints' limits within the tables' 15 pF,
       with 10 pF applied as load.
     - sign-off electrical on the first routed layout
   * - 11
     - Core chains timed against rx_clk or tx_clk are never timed, and against
       core_clk a 2.5 ns insertion from the north pad gives about -1.8 ns of
       hold at 1.0 ns minimum input delay.
     - moderate
     - Each scan port constrained against its own chain's clock at its pin.
       The core chains enter through a register on the falling edge of
       core_clk, held at 0 outside test mode, since padding the scan inputs for
       hold broke the 8 ns bound on the same path in function.
     - sign-off slack in the shift and func modes at three corners, make
       check-scan-shift on the final netlist

Revised architecture
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The sequence hold followed a count of commanded bytes, not the real fill,
       so line clock offset and received justifications could still run the
       store over while the count said it was safe.
     - serious
     - Commands held on the measured fill (window 4 to 36); with no sequence
       running the fill is corrected back to 20.
     - test=workload (line clocks 20 ppm apart, one slot at the window's
       edge), test=spi (transmit reference 250 ppm slow, every slot without
       a sequence held at a fill of 17 to 23 by decrements alone)
   * - 2
     - Changing three STS-1 slots into an STS-3c group left the three stores at
       different read offsets, so the group's bytes went out misaligned.
     - serious
     - A change of a GROUPS bit is a re-acquire trigger; the group re-acquires
       as a unit from slot g's J1 with one common read offset.
     - test=pointer (a group formed in traffic)
   * - 3
     - M1 was passed through from slot 32 (8 in STS-12), not from the third
       STS-1 in order of appearance.
     - moderate
     - M1 from slot b = 2 (row 9, column 3N + 3 in the STM-N numbering) in both
       STS-48 and STS-12.
     - line monitor in test=workload (STS-48) and test=sts12
   * - 4
     - A stopped rx_clk leaves the data registers unchanged and not all zero,
       so LOS was never declared, and the stores ran dry with no recovery.
     - serious
     - LOS also when the receive FIFO delivers no word for 256 core cycles;
       store overflow and underflow are re-acquire triggers.
     - test=los (stopped rx_clk), test=sts12 (store underflow from paused
       rx_clk), test=pointer (store overflow from paused tx_ref_clk)
   * - 5
     - With one slot per engine, 8 to 24 engines cannot put all 48 slots
       under sequences, so the full-load workload could not be run.
     - serious
     - Each slot selects any engine by number; spacing, pending command and
       fill check are kept per slot.
     - test=workload (48 slots on 8 engines, six slots on each, eight
       programs at once)
   * - 6
     - Bit alignment waited for the next FIFO word, so the latency could reach
       15 cycles against the limit of 14.
     - serious
     - Alignment is one stage (12 cycles from the completing read); latency is
       specified from the read of the raw word holding a byte's first bit, at
       most 14.
     - latency bench tests/unit/latency_tb.sv, at every bit offset in both
       modes
   * - 7
     - B3 corrupted by a plain XOR of every transmitted B3 byte with B3_MASK.
       The next SPE's B3 covers the corrupted byte, so downstream the mask's
       bits cancel from the second SPE on and only the first SPE shows errors.
       The reference model found it.
     - moderate
     - Each slot or group keeps a B3 offset, cleared in re-acquire. At every B3
       the offset is XORed with B3_MASK while b3_corrupt is set, and the byte
       is sent XORed with the offset, so every SPE shows the mask while it is
       on and none after.
     - test=workload (B3_MASK on all 48 slots, B3 checked in every SPE),
       test=sts12, tests/model/test_chip.py (B3 corruption on and off), and
       the end of test=workload, which turns the mask off in traffic

Fourth gating level
-------------------

Release 1.2 adds clock gates below the lane and unit gates (specification,
clock gating and power). The changed sections were reviewed against the
requirements alone, by a reviewer who read neither the RTL nor the benches,
and each finding was then worked through the RTL and the benches.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At idle only the receive FIFO gates save power, and in STS-12 about a
       quarter of the full-load saving, so both ratios rise with the saving.
       With the saving unbounded, idle passes 15% or STS-12 passes 40% of
       the lower full load.
     - risk
     - The specification gives the 1.1 figures and the bounds on the saving
       (at most 25.8 mW for idle, about 28 mW for STS-12). The interpreter and
       the B3 check stay on their lane gates for that reason.
     - make check-power with the ratio limits and the ceilings in mW
   * - 2
     - The full-load limit that the change serves is not in the
       specification, so the workload result can't be judged from it.
     - ambiguity
     - 91.0 mW in the workload table, with the 1.1 figures.
     - make check-power (its bad inputs include a ceiling set too tight)
   * - 3
     - If a slot gate took the re-acquire request only from the flag that
       LOS sets on the extra edge of u_cg_tx, it would block that edge, and
       the slot would stay in RUN through LOS. Overflow is not a slot gate
       term although it sets SLOT_TX.slip.
     - risk
     - The request is an enable term in the cycle in which it is raised,
       which at LOS is the cycle before the extra edge. The overflow flag
       lives in the elastic store's write side, which the fourth level does
       not gate, and SLOT_TX.slip reads it beside the generator's underflow
       flag.
     - test=los (SLOT_TX read during LOS), make test-slot-gating (LOS,
       overflow and underflow against a copy with open gates)
   * - 4
     - If a group member's registers were written on the lead's decision,
       the member's gate would be closed then, and the group would lose its
       alignment at a justification.
     - ambiguity
     - Members read the lead's registers at their own issues and nothing is
       copied into them, so their own load conditions make their enables.
     - make test-slot-gating (GROUPS changed in traffic, groups justified)
   * - 5
     - A condition taken only while the value differs, qualified by one
       register, could let an issue load a register that the held condition
       should clear again, if the issue had the higher priority there.
     - risk
     - Every narrowed condition has the highest priority in the registers it
       loads, or is taken only where no condition above it holds.
     - make test-slot-gating (OOF held over frames, every register of the
       slot compared in every cycle)
   * - 6
     - One more gate level at the leaves of core_clk has no skew or enable
       budget, and the 0.39 ns limit was derived without it.
     - risk
     - The tree balances every core_clk sink, the fourth-level subtrees too.
       The derivation's ratio of fast to slow tree delay is a property of the
       cells (0.43 measured on the rx_clk tree of the new layout), so the
       limit stands. The enables are timed as clock-gating checks.
     - the clock stage's skew check, sign-off clocks and slack,
       make check-clocks (skew of every gated subtree)
   * - 7
     - The rx_clk tree has two gate levels above the FIFO storage, so the
       capture registers' insertion or the hold of the capture-to-storage
       paths suffers, and the crossing's 8 ns bound does not say whether the
       storage's later clock counts.
     - risk
     - The specification gives the measured insertion and the delay cells on
       the inputs for hold, and why the storage settles before the pointer
       is seen (two synchronizer stages).
     - sign-off slack (port budgets and hold), crossings and clocks,
       make test-fifo-gating
   * - 8
     - The idle workload does not say which LOS it uses, and a stopped rx_clk
       gives another idle figure.
     - ambiguity
     - Idle is LOS from all-zero words at the nominal rx_clk, as test=idle
       runs it.
     - make check-power (test=idle)
   * - 9
     - The B2 holding bank has no reset and its gate stays closed in reset,
       so the first frame after LOS could carry a partial BIP.
     - ambiguity
     - A restart clears tx_toh's B2 valid flag, so the first frame carries
       B2 of zero XORed with the mask whatever the bank holds. Unchanged
       from release 1.1.
     - test=workload and test=los (B2 checked in every frame), make
       test-toh-gating (restarts and LOS)
   * - 10
     - "Stage 2" and "a cycle later" don't fix the cycles of the slot
       writes, so an enable decoded a cycle off would miss a J1 step.
     - ambiguity
     - The generator's row names the issue cycle, the decision in the next
       cycle and the read data's count steps in the cycle after.
     - make test-slot-gating and its planted fault, an enable one cycle
       late, which fails it
   * - 11
     - A toggle crossing whose sender is reset alone can give a false event,
       such as rx_toh's end of frame promoting a half-written pass-through
       bank in tx_toh.
     - risk
     - Not changed in release 1.2: the fourth level adds no toggle crossing,
       and its enables are decoded in their own clock domain. Closed in
       release 1.3 (reset and restart change, below).
     - test=reset_tx (receive resets on rx_toh's frame end and frame start);
       the other toggles by reading only
   * - 12
     - Nothing in the specification shows that the gates change no
       behaviour.
     - risk
     - A unit bench for every gated unit runs it against a copy with its
       new gates held open and compares every output and register in every
       cycle; each fails on an enable one cycle late. The suggested assertion
       on every gate and a chip-level comparison were not written.
     - make test-slot-gating, test-toh-gating, test-fifo-gating and their
       planted faults

Reset and restart change
------------------------

Release 1.3 changes what a slot does between a path's reset and its
re-acquire, which restart reaches the interpreter and the B3 check, and the
pass-through banks after a transmit restart (specification, Resets). The
changed sections were reviewed against the requirements by a reviewer who had
no part in them, with the RTL of release 1.2 and the change, and the areas
that the change touches but had not been read (framer and LOS detector at a
reset, the engine command into the generator, a path reset during memory BIST,
every toggle crossing).

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A slot's H1 issued in the cycle before a receive reset is decided in
       the cycle of the reset: the slot leaves RUN at the next edge, so the H1
       goes out as path AIS, but counter 5s + 4 counts the adjustment, and
       SLOT_TX.fill was not loaded from that last running issue.
     - fault
     - A decision counts only if its slot is still running at the next edge
       (the stage-1 lead's drop term), and the fill is loaded from issues in
       START or RUN.
     - test=reset_rx (receive resets on every core cycle around the
       H1 issues of row 3, each lead's counters against the adjustments
       seen on tx_data, SLOT_TX read after each reset)
   * - 2
     - During OOF the write side stops before it sees re-acquire, so it never
       discards, the read pointer returns to the slot's base, and SLOT_TX.fill
       reads 50 at the next H1.
     - fault
     - The fill is loaded from issues in START or RUN only and kept through
       re-acquire.
     - not covered by a run: no run holds OOF without LOS
   * - 3
     - The issue left at the generator's first stage when LOS stops the
       transmit clock is acted on at the restart edge: it can count an
       adjustment that is never sent, set SLOT_TX.held and STICKY.held_seen,
       or count an underflow after the LOS.
     - fault
     - The first stage's decision, start, justification, underflow and fill
       load are masked with the restart, as its valid bit already was for the
       next stage.
     - test=reset_los (LOS from a line pause, zeros and a stopped rx_clk,
       each with a command pending, counters and SLOT_TX before and after)
   * - 4
     - After a short OOF or LOS that the interpreter rides through in NORM,
       the B3 check compares the parity of a partial SPE, and counter 5s + 0
       counts errors that are not on the line.
     - fault
     - The B3 check takes the lane's receive restart and starts again, so the
       first SPE after it is not checked.
     - test=reset_los and test=reset_tx (no B3 error counted on the clean
       line after each LOS and reset)
   * - 5
     - The change in the cycle of a receive reset rests on paths from the
       reset's assertion through flip-flop clear pins (discard_q, wr_addr) to
       the stage-1 phase, the fill and the slot gate enables, which static
       timing does not time by default.
     - risk
     - Not changed: release 1.2 already had such a path into the slot gates.
       Listed open.
     - not covered: no timing of clear-to-output arcs, no gate-level run with
       delays
   * - 6
     - With the phase forced to WAIT in the discard cycle, a slot that read a
       byte in that issue could start re-acquire's first read at once, so
       SLOT_TX.pointer jumped during re-acquire.
     - risk
     - The start needs the lead's write side not to discard.
     - test=reset_rx (receive resets on every core cycle around the
       H1 issues of row 3, each lead's counters against the adjustments
       seen on tx_data, SLOT_TX read after each reset)
   * - 7
     - The re-acquire request follows the discard by exactly one cycle, not
       "one or two", and at OOF, LOF and LOS the write side discards only from
       the receive restart.
     - ambiguity
     - Both stated in the specification (Resets).
     - test=reset_rx (receive resets on every core cycle around the
       H1 issues of row 3, each lead's counters against the adjustments
       seen on tx_data, SLOT_TX read after each reset)
   * - 8
     - With rx_clk stopped, STATUS.rx_in_reset stays 1 after a soft reset
       until rx_clk runs again, so "at the latest 250 ns" does not hold, and
       the 16 cycles count from the clear of the bit.
     - ambiguity
     - Stated in the interface document (Resets).
     - not covered: no run pulses a soft reset with rx_clk stopped
   * - 9
     - The held and slip pulses into STICKY are plain registers on lane
       clocks, not toggles, so a pulse held over a clock stop can hide a
       second event from STICKY's edge detector.
     - risk
     - Not changed. The masks of finding 3 remove the stale second event at
       the restart edge that the reviewer's case needs. Listed open.
     - not covered: no run clears STICKY during a LOS

Toggle crossings (open finding 11 of the fourth gating level): every toggle
of rx_toh (B1, B2, frame, pass-through byte, frame end, capture write and
done) shares the receive reset with its seen register, so a receive reset
clears both, makes no event and promotes no bank, and loses only an event
toggled on the reset's edge, which the specification lists. tx_toh's clock
toggle has sides on different resets, so a transmit reset alone gives one
false tick, which reaches nothing because the same reset clears read_en. The
FIFO Gray pointers lose no word beyond the stated flush. Finding 11 is closed
on this reading.

Checked and found sound in the same review: the change for group leads and
members in STS-48 and STS-12, both resets together and a change of
CTRL.sts12, the extra transmit edge at LOS, the engine command selected one
issue ahead, the framer and LOS detector at a receive reset and at LOS, and
memory BIST with a path reset. Not reached: the counter updater at a clear
that meets a reset, SPI and register-bank sequencing across rst_n, the
replace-bit reads and the scrambler at a restart, the receive FIFO's upper
byte at a change of CTRL.sts12, and STATUS.in_frame timing.

Found in verification and sign-off
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The counter updater picks a lane's candidate in one cycle and takes it
       in the next. The take cleared the slip count and the candidate of the
       later cycle, so slips arriving in between were lost without
       STICKY.count_lost (counter 247 counted 39 of 42 store overflows).
     - serious
     - The take clears what was offered at the pick and subtracts only the
       offered slip amount.
     - test=pointer (store overflow), test=sts12 (store underflow)
   * - 2
     - The forwarded tx_clk was tapped from a clock-tree leaf behind a lane
       clock gate, so it stopped in STS-12.
     - serious
     - The tap is taken from the free-running part of the tx_ref_clk tree.
     - sign-off equiv, rtl and gatesim (test=sts12, test=resets) on the final
       netlist
   * - 3
     - The scan inputs need about 2 ns of hold padding in shift, which breaks
       the 8 ns rx_clk to core_clk bound on the same path in function.
     - moderate
     - Core chains enter through a falling-edge retiming register, held at 0
       outside test mode.
     - sign-off slack, constrained and crossings; make check-scan-shift
   * - 4
     - In STS-48 the receive FIFO wrote its first word after a receive reset
       (rst_n, rx_soft_reset or a change of mode) on the first edge of
       u_cg_rxclk_upper, whose enable leaves its synchronizer two rx_clk edges
       after rx_clk_rst_n. The bits 31:8 capture register takes its first word
       on that same edge, so the word carried stale bits 31:8. In four states
       they were unknown, and with zeros on the receive bus the netlist kept
       STATUS.los, the u_cg_tx enable and tx_data unknown.
     - moderate
     - In STS-48 the write side waits until bits 31:8 have been captured once.
     - make check-xprop and check-xprop-netlist-zeros (every status register
       read over SPI after reset, with zeros on the receive bus)
   * - 5
     - On LOS the transmit clocks stopped before the slots saw the re-acquire
       request. During LOS SLOT_TX.reacquire read 0 and a pending command
       stayed pending until the clocks ran again.
     - minor
     - The transmit gate passes one edge after tx_reacquire rises, and
       re-acquire clears a pending command on that edge.
     - test=los (SLOT_TX of every slot read during a held LOS, with a
       command pending on slot 5)
   * - 6
     - A receive reset alone in the cycle of a slot's transmit issue: the
       write pointer is already back at offset 0 while the generator's first
       stage still holds RUN, so the slot reported an underflow (SLOT_TX.slip,
       STICKY.slip_seen, counter 247), counted an adjustment that went out as
       path AIS (counter 5s + 4) and loaded SLOT_TX.fill above 40 (60 in the
       failing run).
     - serious
     - The issue of a slot whose write side discards takes the slot as
       waiting; the fill is loaded from running issues only (specification,
       Resets).
     - test=reset_rx, which fails on release 1.2 (make test-reset-base)
   * - 7
     - A transmit reset alone, or any transmit lane gate restart, dropped a
       received word at the interpreter, since every lane unit took the OR of
       both restarts: counter 5s + 0 counted B3 errors on a clean line (5 in
       the failing run) and a dropped H2 lost a pointer movement.
     - serious
     - The interpreter and the B3 check take the receive restart alone.
     - test=reset_tx, which fails on release 1.2
   * - 8
     - A transmit clock restart left the last complete pass-through bank
       valid, so the first frame after it sent the bytes of a frame received
       before the stop (376 us before, in the failing run).
     - moderate
     - The restart clears the bank's validity.
     - test=reset_los, which fails on release 1.2
   * - 9
     - Events in flight at a receive reset are lost: a pass-through frame
       end in the reset's cycle, rx_toh's pending events (a frame start for
       counter 242) and a store overflow in the cycle before the reset.
     - minor
     - The specification states the loss (Resets); a reset empties what
       the events concern.
     - test=reset_tx (receive resets on the frame end and the frame start),
       test=reset_rx

The testbench may not reach inside the chip in sign-off, so checks that only
the inside can show stand in tb/probe_tb.sv, which wraps the testbench, binds
probes to the kit's cells and to the models of the counter and replacement
stores, and runs on the RTL and on a netlist (make check-probes,
check-probes-netlist). Counter saturation is tested there too
(test=saturation): no port can load a counter and a count takes 2^32 events to
fill, so four counters are written near 0xFFFFFFFF in the store's model and
then driven over it by line errors and frames. make check-bench-cases runs
each new check on a copy of the RTL with a fault from tests/cases/fault_*.sed,
which it must report.

Three mutants of sign-off's draw changed no port in the testbench's runs.
Two are now caught by the probes, outside sign-off's mutant count, and the
third can't change anything.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - mutant
     - what it changes
     - caught by
   * - test pin of u_cg_tx_lane[3] inverted (clock_gate.v)
     - lane 3 clocks in STS-12, with its store off, so no port, register or
       counter shows it
     - make check-probes, test=sts12
   * - rx_stretch bit 2 stuck at 0 where it makes rx_hold (reset_ctrl.v)
     - the receive hold of a mode change lasts 12 core cycles, drops for 2 and
       returns for 2; the synchronizers need two edges, so no register is
       released in simulation without delays
     - make check-probes, test=resets and test=sts12
   * - lane 1's s1_empty left out of reset (es_read.v)
     - nothing, as below
     - none possible

s1_empty and s1_valid are loaded on the same edge, from attempt & empty and
from issue, and attempt includes issue, so after any edge s1_empty is 1 only
where s1_valid is 1. Before the first edge s1_valid is 0 from reset. The only
reader of s1_empty, short = s1_valid & s1_empty & running_phase in ptr_gen.v,
therefore has the same value with or without the reset, and so has everything
behind it, clock gate enables included. The design is left as it is.

Five mutants of the control draw survived the same sign-off run. Three now fail
a check at the ports and count in sign-off's mutant figure, one is caught by a
probe, and one changes nothing in function. Each is reproduced by a fault in
tests/cases/fault_*.sed, and make check-bench-cases runs the four with a check
on it.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - mutant
     - what it changes
     - caught by
   * - clean inverted (los_detect.v)
     - clean toggles while it should hold, so LOS clears at a pattern pair by
       chance, also after a LOS condition between the two patterns, and can
       clear a frame or more late without one. In test=los it happened to
       clear within the 270 us that the run allows.
     - test=los (a 3 us line pause in six frames in a row keeps LOS
       declared, and it clears at the second pattern after the last pause)
   * - lane 3's read_hold[0] stuck at 0 where it returns rd_addr (es_read.v)
     - slot 3's read pointer stays where it was in re-acquire, so reads start
       on stale bytes and the NDF that ends re-acquire points at no J1, until
       a J1 read at another position moves the pointer with a second NDF. The
       runs tolerated the wrong pointer as part of re-acquire.
     - test=pointer (every NDF after the store overflow points at a J1)
   * - lane 1's phase_q left out of reset (ptr_gen.v)
     - the lane 1 slots keep their phase through a transmit reset, whose
       gated clock is stopped, so SLOT_TX.reacquire reads 0 until the
       restart pulse of the reopened gate sets it. Traffic is unchanged, and
       no run read SLOT_TX during a transmit reset.
     - test=pointer (SLOT_TX of every slot read while the transmit reset is
       held)
   * - '!bits_clear' stuck at 1 in init_read (tx_toh.v)
     - the row 0 replace-bit reads are asked for during the 45-cycle clear
       after rst_n and load replace_bits[31:0] with what the store's output
       holds then, which no port shows (below)
     - make check-probes (u_cg_replace_bits passes no edge until the clear
       has written word 368)
   * - write_q stuck at 1 as the enable of capture_continuous (reg_bank.v)
     - nothing in function (below)
     - none possible

With init_read set during the clear, read_en is loaded in every cycle of it,
but the clear takes the replacement store first (mem_men, mem_ren and mem_addr
in tx_toh.v, lines 683 to 686), so the macro is never read for it, and no SPI
access can wait for the store then, because the first one needs 16 SPI bits
after rst_n. The reads only load image_q into replace_bits[31:0] (line 517).
init_count stands still during the clear (line 203) and then runs as it does
without the mutant, so the read of word 324 at init_count 0 loads the word
again, and toh_ready rises at init_count 7 (line 207), after the five loads.
tx_timing issues no word before toh_ready (tx_timing.v, line 38), and the
replace bits are read only for issued words (lines 213 and 288), so nothing
reaches a port. The probe counts the edges of the replace-bit gate at its kit
cell from 10 core cycles after rst_n rises until the store sees the write of
word 368.

The register clock clk_reg of u_cg_reg (pji_core.v, line 281) is enabled by
en_reg, which clk_ctrl loads from reg_write (clk_ctrl.v, line 101, and
reg_bank.v, line 119). write_q is loaded on the same edge from the same terms
when the access sequencer is idle (reg_bank.v, line 257). The sequencer leaves
idle for a register read of 4 cycles or a store access of at most 64 cycles,
and write words come at least 32 SPI bits (294 core cycles) after the word or
the header before them, so it is idle at every write. clk_reg therefore rises
outside rst_n only at the end of a cycle with write_q set. In rst_n
(core_in_reset) the register is held in reset, and at the first edge after
release bus_addr is still 0 (spi_slave.v, line 91), which does not select
CTRL. The enable makes a difference only where test_mode or scan_en
(gate_test) forces the gate on, and no functional run can raise them, since
scan_en shifts the chains of the netlist. The design is left as it is.
