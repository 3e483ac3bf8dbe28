================================================
Fifteenth pass: four RTL repairs, release 1.4
================================================

Four faults of the RTL were seen at the ports after release 1.3. Each is
mended at its cause, each has a case of the testbench that fails on the RTL
of release 1.3 and passes after the mend, and both grades and the ECO
revision were laid out again from the mended RTL. The design review keeps
the faults as RF-1 to RF-4.

1 The faults and their mends
============================

The faults are listed below with the input that shows each and the mend.

===== ===================================================== ==================================================
Fault Input and what came out                               Mend
===== ===================================================== ==================================================
RF-1  43 or 85 rows of an open segment leave WRITE_ADDR 16  The entry hold compares in 16-byte units, so the
      or 32 bytes into the next block. A host read of that  beat that holds a byte below WRITE_ADDR is held.
      beat, at entry or queued before, got its READ at once The pick-time hold adds [COMMITTED, WRITE_ADDR)
      and returned the old DRAM contents.                   and the beats that WRITE_ADDR can reach in the
                                                            cycle before the READ (specification 4.4).
RF-2  R1 held at the pick for block B, R2 owning bank 0 on  Blocks and the oldest read claim their banks, and
      row 7, block A needing a PRE of bank 0: no WRITE and  another read owns its bank only while nothing
      no READ for 91,000 cycles.                            claims it (specification 4.3).
RF-3  STOP_LEVEL 982 to 1,023 raised stop before tier one   The stop threshold never falls below the 43 rows
      held a block, and recording stopped for good.         of a block, so these values act as 981.
RF-4  A flush 2,006 to 2,048 rows after its target's end    A flag that the drain has read past the target's
      aliased on the 11-bit row pointers and cut the open   end replaces the pointer compare in settling and
      segment with a short block at 0x18800, so the next    stops the short block (specification 4.5).
      row went to 0x19000 instead of 0x18fc0.
===== ===================================================== ==================================================

The first form of the pick-time hold compared with the WRITE_ADDR of the
drain's next row read. It put the drain's row count, a mux, a round-up and
two subtractions in one cycle, and missed 7.5 ns by 1.018 ns at a trial
placement of the grade. The range is now taken in 16-byte units from the
registered COMMITTED and WRITE_ADDR, so no round-up is needed. The two ways
in which WRITE_ADDR can leave every block command within a cycle, a row
read that ends in the next block and the jump to the next 2 KB boundary
after a short block, are flagged by the drain a cycle ahead from its own
registers. At the next trial placement the hold's clear register had
+0.13 ns at 7.5 ns.

The suggested ownership rule, that a read other than the oldest never owns
a bank, failed the limits run ("tFAW 10: no ACT came exactly tFAW after the
fourth ACT before it"), because reads to eight banks then opened their rows
one at a time. Reads that nothing else claims therefore keep their early
ACTs. The write efficiency of the workload run is unchanged at 91.6% and
91.7%.

Every other row-pointer compare of the drain was checked for the aliasing of
RF-4. The available-row count, the segment take, the boundary hold and the
short-block gap before the target is taken stay within 1,024 rows and are
exact. The block fill, the gearbox counts, the queue pointers and
COMMITTED against the flush target's address are counts or distances far
inside their ranges. The ECO revision's short-block gap is taken from the
boundary queue's head, which is 0 to 1,024 rows ahead, and is exact.

2 The cases of the testbench
============================

The cases run at the end of the review run, because the bench check allows
twelve runs and design.json has twelve. ``+test=repairs`` runs them alone
and ``+case=`` selects one. They were written from the specification and the
faults' inputs, and were run on the RTL of release 1.3 before any mend. Each
failed there at 8.333 ns and 7.5 ns with the lines below (cycle numbers of
8.333 ns).

================================ ===========================================================================
Case                             Failure on the RTL of release 1.3
================================ ===========================================================================
case_hold_at_entry               READ of beat 0x000040 at cycle 651 with COMMITTED 0x800 and WRITE_ADDR
                                 0x810, before its WRITE at cycle 1089
case_hold_at_pick                READ of beat 0x000080 at cycle 893 with COMMITTED 0x1000 and WRITE_ADDR
                                 0x1020, before its WRITE at cycle 1267 (block 2 and short block)
case_held_read_and_bank_owner    6000 cycles after host_rd_ready rose the stream stands at 0x0000800 and
                                 7 of the 65 beats of R1 and R2 returned
case_recording_at_stop_level     STOP_LEVEL 1023: 3 rows stored and 0 written in 3000 cycles at full rate
                                 (and STOP_LEVEL 982: acq_stop high for 2744 cycles)
case_flush_of_old_segment        the flush of segment A, which ends at row 84, wrote a short block ending
                                 at 0x0019000 inside open segment B
================================ ===========================================================================

In the ECO revision the first four fail in the same way. The fifth passes
there, as expected for a fault of the base's flush, and still checks that
the flush writes nothing into segment B. With the mended RTL all twelve
runs pass at both periods and in the ECO revision.

The STOP_LEVEL case also measures the stop threshold at the ports, with
training held so that no row leaves tier one, at one word every eight
cycles. With the RTL's floor set to 40, 44 or 48 rows in a scratch copy it
fails ("STOP_LEVEL 981: acq_stop held with 980 rows free, expected it to
rise at the row that leaves 981 free" at 44), and with 43 it passes. The
reference model takes the effective STOP_LEVEL of the interface
specification, section 4.

3 The models
============

``make model`` ran 16 runs, each under five minutes, and each gave the
expected result (model-checking appendix, section 4). The pipeline model
now registers bank ownership by claims and reaches two reads and two blocks.
With the old ownership rule it finds the deadlock of RF-2 in 14 steps
(MC-16, 736,270 states, 56 s). The message model holds the oldest read
against [COMMITTED, WRITE_ADDR rounded up) with a leftover, and without the
range term it finds the READ of RF-1 in 5 steps (MC-15).

4 Layout of both grades
=======================

``make signoff`` ran from a fresh clone of 331a2c1 with the stages of a
first clone of 6ceb387 in its build folder, whose RTL, scripts and
constraints are the same, so the stage runner found every stage up to date
by the hash of its inputs. That first clone had built both grades side by
side from an empty build folder with an empty HOME in 1 h 50 min. The
flow, its settings and the floorplan did not change, and the figures of each
stage are listed below.

================================== ==================== ====================
Figure                             rmc_top, 8.333 ns    rmc_top_133, 7.5 ns
================================== ==================== ====================
Synthesized cells                  26,014               26,014
Placement, WNS / TNS               +0.137 / 0.0 ns      -0.033 / -8.1 ns
Tree, WNS slow / hold fast         +0.084 / +0.033 ns   +0.009 / +0.023 ns
Global route, WNS before repair    -0.244 ns            -0.294 ns
Global route, WNS / hold fast      +0.068 / +0.037 ns   +0.029 / +0.038 ns
Global route, overflow             0                    0
Route, WNS / hold fast             +0.077 / -0.298 ns   +0.063 / -0.241 ns
Route, router violations           0                    0
Repair, WNS / hold fast after      -0.302 / -0.055 ns   -0.024 / +0.036 ns
Repair 2, WNS / hold fast after    +0.230 / +0.013 ns   +0.125 / +0.025 ns
Final, WNS / hold fast (flow)      +0.230 / +0.013 ns   +0.088 / +0.026 ns
Final cells, fill excluded         41,490               41,501
================================== ==================== ====================

At placement with ideal clocks the grade's only misses were again the SRAM
read capture registers (-8.1 ns in all), which the macro clock advance
covers. The repair stage left rmc_top at -0.302 ns on the first pass and
the second pass closed it. The synthesized netlist has 1,142 cells more than
that of release 1.3 (24,872). The split by unit of release 1.3 was not
rerun.

The project's own reports on the final databases are listed below beside
those of release 1.3.

========================================== =============== =============== =============== ===============
Figure                                     rmc_top 1.3     rmc_top 1.4     grade 1.3       grade 1.4
========================================== =============== =============== =============== ===============
Scheduler pick, slow                       +0.616 ns       +0.626 ns       +0.392 ns       +0.435 ns
Free count to stop register, slow          +5.331 ns       +4.634 ns       +4.559 ns       +4.232 ns
Stop register to acq_stop, slow            +2.314 ns       +2.583 ns       +1.428 ns       +0.825 ns
clk_core register arrival spread, slow     0.311 ns        0.335 ns        0.277 ns        0.294 ns
clk_core mean insertion delay, slow        2.179 ns        2.528 ns (miss) 2.256 ns        2.305 ns
Macro clock advance, slow                  0.441-0.572 ns  0.439-0.571 ns  0.448-0.570 ns  0.498-0.567 ns
Clock cells                                2,884           2,980           2,879           2,813
Hold delay cells                           1,092           1,409           1,130           1,541
Utilization, core less keep-out            54.7%           55.1%           54.8%           55.1%
========================================== =============== =============== =============== ===============

The clk_core mean insertion delay of rmc_top misses the 2.5 ns of the
specification, section 2.1, by 28 ps. The repair stage matched every tap and
group to the register mean of 2.528 ns on the extracted design, and its
cause in the tree stage was not analysed in this release. It stands in
signoff/pending. The grade meets it.

5 The ECO revision on the new base
==================================

The ECO patch was rebased on the repaired drain with its function
unchanged, so ``make eco-rtl`` applies it with no fuzz. In the ECO revision
the drain's short block takes its end from the boundary queue's head, so the
flush target's end row (flush_end_ptr_q) and the end row of the last
segment taken (last_end_ptr_q) have no reader. The first graft on the new
base stopped on that::

    Error: eco.tcl, 52 eco: register u_drain.flush_end_ptr_q[0]$q is gone from the ECO netlist, which this stage does not handle

The graft now keeps such a register where it is, on its frozen clock leaf,
reset and scan chain, and lists it in its report. The sweep never removes a
register, so its input cone stays, and its output keeps only its scan load.
The 22 flops of those two registers are kept. The next graft gave::

    eco: 39 register pins and 31 nets changed, 2 new registers, 22 registers dropped and kept
    eco: 286 cells added, 90 spares used, 402 cells removed

The graft's report counts 345 cells added and 55 moved, 400 against the
limit of 400, with no base cell moved and no router violation. That is
more than in release 1.3 (310 added, 51 moved), and the split of the
difference was not analysed.

The first sign-off run of the ECO revision failed its frozen check, because
the graft took the spare flops nearest the new cones, spare_sg13g2_sdfrbpq_1_2
and _1_3, where the exception of the configuration named _1_0 and _1_1. The
exception now names the two that the graft takes, and they are the only two
clock-tree changes.

6 Sign-off
==========

The sign-off runs of ``make signoff`` of 331a2c1 gave::

    SIGNOFF FAIL rmc_top (not signed off): 27 passed; failed: gatesim; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rmc_top_133: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The failing item was the gate-level run of the random test with two of its
four power-up fills::

    BENCH ERROR cycle 33763: host reads not complete: 0 requests not accepted, 32 beats without READ from 0xea5e400, 5 READs without beat, stream at 0x0011000

The test's wait for idle host reads ran while its own background reads went
on, at about 0.6 beats per cycle asked against about 0.3 delivered, so it
ended only by chance. Beats kept flowing through the 20,000 cycles, and the
RTL of release 1.3 fails the same way at random seeds 99, 168, 180, 337 and
386. The wait now stops the background reads and restores them after
(0d02c0e). Random seeds 1 to 400 then pass at 8.333 ns and 1 to 100 at
7.5 ns, and the twelve gate-level runs pass with all four fills. The
scripts of ``make signoff`` passed but for the clock report of ``rmc_top``,
which misses the insertion delay (section 4), and the ECO revision's graft
(section 5).

The sign-off runs at the release's testbench are listed below.

===================== ============ ============== =====================================
Run                   Level        Verdict        Checks
===================== ============ ============== =====================================
signoff_release14     rmc_top      SIGNOFF PASS   30 passed, release bars
signoff_133_release14 rmc_top_133  SIGNOFF PASS   31 passed, release bars
rmc_top_eco           rmc_top_eco  SIGNOFF PASS   30 passed, with --record
signoff_eco_release14 rmc_top_eco  SIGNOFF PASS   31 passed, release bars
===================== ============ ============== =====================================

The workload run gives the same figures as in release 1.3: write efficiency
91.6% at 8.333 ns and 91.7% at 7.5 ns, one ingress row per cycle in a burst
and one beat per cycle inside a block. Mutants are caught 29 of 30 and 19
of 20 with the extra runs (survivors 4 and 98), as in release 1.3. The
twelve runs alone catch 28 of 30 and 18 of 20: mutant 16 (the tFAW count
of sched_rank.sv) and, new in this release, mutant 99 (the PRE-ready term
of entry 0 in sched_pick.sv) are caught only by the extra runs. No test was
added for mutant 99 in this release.

``make ci`` ran on a clean clone of 3ecade4 with an empty HOME in 1,241 s
(exit 0), with the ECO revision's sign-off run of 8 threads beside it, and
on a clean clone of 3493954 with nothing else running in 1,239 s (exit 0).
It now holds the ECO revision's and the grade's benches as well.

7 Open and not checked
======================

- The clock cells (2,980 against 2,400) and the clk_core insertion delay of
  ``rmc_top`` (2.528 ns against 2.5 ns) stand in signoff/pending.
- The ECO count is at its limit of 400, and the split of its growth from
  361 was not analysed. The channel figures were not measured on the ECO
  revision.
- ``make ci`` takes 1,239 s alone, 39 s over the aim of about 20 minutes.
- Found by reading and not simulated: a segment with no stored row that
  ends at the pointer of the segment before it can be read past without
  being taken, so no descriptor after it is written.
- The locked DDR3 checker bounds REFRESH spacing at tREFI + 80 cycles, below
  the tREFI + 89 cycles that the interface specification, section 3.2,
  derives. No bench run reached it.
- Found by reasoning: with host_rd_ready low, the oldest read keeps its bank
  from a younger block's PRE, so a host that stops taking beats can stall
  the drain.
- Sustained readback is bound to about 0.3 beats per cycle at PHY read
  latencies of 12 to 16 cycles by the six read staging entries.
- The cases of the testbench run inside the review run, because the bench
  check takes at most twelve runs.
- The models leave out a third block, a leftover in the cycle model, banks
  in the message model and the one-cycle registration of the read's beat at
  the pick (model-checking appendix, sections 2.4 and 3.4).
