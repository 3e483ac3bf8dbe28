==================================================
Sixteenth pass: two RTL repairs, release 1.5
==================================================

Two faults of the RTL were seen at the ports after release 1.4. Each is
mended at its cause in both revisions, each has a case of the testbench
that fails on the RTL of release 1.4 and passes after the mend, and both
grades and the ECO revision were laid out again from the mended RTL. The
design review keeps the faults as RF-5 and RF-6. The locked DDR3 checker,
which bounds REFRESH spacing by the derived bound of the interface
specification, section 3.2, was taken into the testbench.

1 The faults and their mends
============================

The faults are listed below with the input that shows each and the mend.

===== ===================================================== ==================================================
Fault Input and what came out                               Mend
===== ===================================================== ==================================================
RF-5  Segments with no stored row end at the end pointer of The boundary queue flags an entry that ends at
      the segment before them. The drain took that segment  the end pointer of the entry before it. The drain
      and read its next row in the same cycle, so the empty does not read in the take cycle of a segment
      segment at the head never met the read pointer again. followed by such an entry, so the read pointer
      DESC_COUNT, COMMITTED and recording stopped until a   stays at the shared end until the last of them
      core reset, and every later trigger was dropped.      is taken (specification 4.5).
RF-6  host_rd_ready held at 0 with a 64-beat read of old    While the read staging is full of beats that the
      data open in bank 5 row 168: the read owned bank 5    host has not taken, the oldest read neither claims
      and its row hit held the PRE of block 10 (bank 5 row  its bank nor holds a PRE (specification 4.3).
      0), so COMMITTED stayed at 0x5000 and 426 rows were   readback brings the FIFO's full flag to the
      written in 2,000 cycles instead of about 1,200.       scheduler.
===== ===================================================== ==================================================

The first form of the RF-6 mend gave every bank to its oldest block, let
the oldest read own its bank only while no block was queued for it, and took
away the PRE hold of any read without a free read staging entry or held by
the hold rule. It failed the review run's uncommitted read at seed 8::

    BENCH ERROR cycle 13424: read of an uncommitted range did not complete while acquisition ran

At a PHY read latency of 12 cycles a read waits for a free staging entry
for most cycles even when the host takes every beat, so blocks took its row
again and again during full-rate recording: 378 READs in 5,600 cycles, where
release 1.4 answered the 512 beats by cycle 10,600. A run with the drain's
mend alone passed, and one with the scheduler's change alone failed, which
placed the cause. The mend that landed keys both changes on the FIFO's full
flag, which is set only when the host leaves six beats untaken. With the
host ready in 2% of cycles and a 256-beat read open, full-rate recording
still commits 0x8c800 bytes in 20,000 cycles in a scratch run (0x8f180 with
the host stopped).

The RF-5 mend holds the read for two cycles per segment without a stored
row, as the derivation of the REFRESH bound already assumed (specification
4.3), so the bound's term of 14 cycles stands.

2 The cases of the testbench
============================

The cases run at the end of the review run, because the bench check allows
twelve runs. ``+test=repairs +case=empty_segments`` and
``+case=stalled_host`` run them alone. They were written from the
specification and the faults' inputs and run on the RTL of release 1.4
before the mend.

================================ ===========================================================================
Case                             Failure on the RTL of release 1.4
================================ ===========================================================================
case_empty_segments              DESC_COUNT 5 after 4000 cycles, expected 7, with COMMITTED 0x000c800
                                 (8.333 ns and 7.5 ns, seeds 1 to 13)
case_stalled_host                COMMITTED 0x0005000 with host_rd_ready 0, 426 rows written in 2000 cycles
                                 (0.213 row per cycle, floor 0.567), at both periods
================================ ===========================================================================

case_empty_segments records segment A with DRAM training held, so that
nothing leaves tier one, overfills tier one and ends six one-word segments
behind A that store no row. After training, segment B fills the block of
A's end. The case waits for the descriptors of A and the six, checks all
eight against the reference model and records one more segment. The
faults' own input (STOP_LEVEL 0 with the drain running) could not be
checked against the model, which cannot tell exactly which skid words find
tier one full while the drain runs.

case_stalled_host holds host_rd_ready at 0 with the 64-beat read of RF-6
filling the read staging, records at full rate and requires COMMITTED past
blocks 10 and 11 and at least 0.567 row per cycle over 2,000 cycles, the
85% write efficiency of the requirements taken as rows. The mended RTL
writes 1,214 rows (0.607 per cycle). Every beat of the read is then checked
against the model once the host takes beats again.

In the ECO revision built from the RTL of release 1.4, case_stalled_host
fails in the same way and case_empty_segments passes, because the ECO's
short burst at each segment end changes the drain's timing there. The ECO
revision has the same take compare and carries the same mend. With the
mended RTL all twelve runs pass at both periods and in the ECO revision.

3 The models
============

``make model`` ran 20 runs at 1723384, each under five minutes and each with
the expected result (model-checking appendix, section 4), in 1,310 s. The
cycle model gained a read staging entry whose data return at any later time,
a host that may stop taking beats for good, and the check that every block
completes. With the rule of 5.3 and 5.6, pipeline_host_stop passes
(3,216,143 states, 160 s). With the rule of release 1.4 it fails as
pipeline_rule_1_4 (MC-17, "every block completes" violated), and each of the
two exceptions removed alone fails the same way. pipeline still passes and
pipeline_read_owners still reports MC-16, so the held-read deadlock of RF-2
stays mended.

The model was first written to the first form of the RF-6 mend, under which
it also passed. The model's liveness check does not see starvation, which
is why that form passed there and failed the testbench.

4 Layout of both grades
=======================

``make signoff`` ran from a fresh clone of 05144d4 with an empty HOME, and
the clone was brought forward to 43d7eef while the flow ran: the commits in
between change the testbench, the documents, the model and the hunk
positions of the ECO patches, none of which any flow stage reads, so the
stage runner kept every stage. The flow, its settings and the floorplan did
not change. Both grades were built side by side from an empty build folder
in about 1 h 25 min to the final databases. The figures of each stage are
listed below.

================================== ==================== ====================
Figure                             rmc_top, 8.333 ns    rmc_top_133, 7.5 ns
================================== ==================== ====================
Synthesized cells                  26,134               26,134
Placement, WNS / TNS               +0.073 / 0.0 ns      -0.595 / -11.6 ns
Tree, WNS slow / hold fast         +0.069 / +0.043 ns   -0.832 / +0.041 ns
Global route, WNS before repair    -0.306 ns            -0.300 ns
Global route, WNS / hold fast      +0.022 / -0.014 ns   -0.069 / -0.015 ns
Global route, overflow             0                    0
Route, WNS / hold fast             +0.334 / -0.166 ns   +0.037 / -0.167 ns
Route, router violations           0                    0
Repair, WNS / hold fast after      +0.131 / +0.007 ns   +0.007 / -0.032 ns
Repair 2, WNS / hold fast after    +0.171 / +0.008 ns   -0.041 / -0.034 ns
Final, WNS / hold fast (flow)      +0.171 / +0.017 ns   +0.043 / -0.058 ns
Final cells, fill excluded         41,338               41,478
================================== ==================== ====================

The grade's worst path at placement and at the tree ran from the gearbox's
read slot register through an ``sg13g2_a22oi_1`` and an ``sg13g2_nand3_1``
that each drove about 0.15 pF across the die, with 2.2 ns edges that the
slew limit of 2.51 ns let pass: the gearbox entries of bit 28 had been
placed at the west edge beside the ingress. The route stage's repair with
its slew margin closed it. The grade's flow ends with five hold misses of at
most -0.058 ns on ``host_req_addr`` into ``req_addr_q`` at the fast corner,
which the fix stage left because the registers' setup through their enable
has less than 0.5 ns. The sign-off run, on its own extraction, reads those
paths at +0.041 ns and passes them. The flow's final setup of +0.043 ns
reads +0.117 ns there.

The project's own reports on the final databases are listed below beside
those of release 1.4.

========================================== =============== =============== =============== ===============
Figure                                     rmc_top 1.4     rmc_top 1.5     grade 1.4       grade 1.5
========================================== =============== =============== =============== ===============
Scheduler pick, slow                       +0.626 ns       +0.379 ns       +0.435 ns       +0.270 ns
Free count to stop register, slow          +4.634 ns       +4.325 ns       +4.232 ns       +4.376 ns
Stop register to acq_stop, slow            +2.583 ns       +2.234 ns       +0.825 ns       +1.273 ns
clk_core register arrival spread, slow     0.335 ns        0.273 ns        0.294 ns        0.345 ns
clk_core mean insertion delay, slow        2.528 ns (miss) 2.158 ns        2.305 ns        2.165 ns
clk_reg mean from clk_core's, slow         +0.001 ns       +0.004 ns       -0.010 ns       +0.049 ns (miss)
Macro clock advance, slow                  0.439-0.571 ns  0.439-0.542 ns  0.498-0.567 ns  0.438-0.572 ns
Clock cells                                2,980           2,901           2,813           2,836
Hold delay cells                           1,409           1,096           1,541           1,283
Utilization, core less keep-out            55.1%           55.0%           55.1%           55.1%
========================================== =============== =============== =============== ===============

The scheduler pick lost 0.247 ns on rmc_top and 0.165 ns on the grade. The
PRE block now takes the read staging's full flag, one more term in the
pick's cycle, and the placement differs from release 1.4's, and the run
does not separate the two. Both margins stay positive. The clk_reg mean of
the grade misses the 0.03 ns of the specification, section 2.1, by 19 ps:
the second repair stage read +0.021 ns before its edits and +0.048 ns after
them, because it sizes the clk_reg root chain before its setup and hold
edits and the rerouting that follows, and does not measure again. It stands
in signoff/pending, and it makes the clock report, and with it ``make
signoff``, fail for that grade. The clk_core insertion delay of
``rmc_top``, missed in release 1.4, is met.

5 The ECO revision on the new base
==================================

``make eco-rtl`` applies both patches with no offset and no fuzz, and the
ECO revision's bench passes its twelve runs. The graft of ``make signoff``
on the new base stopped at its own limit::

    eco: 35 register pins and 30 nets changed, 2 new registers, 22 registers dropped and kept
    eco: 10043 registers in the ECO netlist, 430 cells in the patch
    eco: 342 cells added, 90 spares used, 410 cells removed
    Error: eco.tcl, 915 eco: 0 router violations, 0 base cells moved, 455 cells added and moved

The count is 394 cells added and 61 moved, against 345 and 55 in release
1.4 (374 cells in the patch). The registers and named nets that the patch
rebuilds are those of release 1.4 but for four registers fewer, and the
patch holds 56 cells more, mapped by the same script from a synthesis of
the changed RTL. A count of each output's input cone in the two patches
places the growth:

==================== ============ ============
Cone                 Release 1.4  Release 1.5
==================== ============ ============
rows_left_q          103          186
short_end            102          185
short_fits           247          227
blk_addr             94           85
==================== ============ ============

In the ECO netlist of release 1.5 the cones of rows_left_q and short_end
take the drain's read decision from its terms (the credit count and the
boundary hold with its new term) instead of the named net u_drain.read_go,
which the graft could keep as a cut point, so the patch builds that logic
again. Keeping the base's cut points through the ECO's synthesis was not
tried. Three other mappings of the same cut gave more cells, not fewer
(498, 473 and 490 cells for abc scripts ending in area mapping), and a first
try with an area script that ends in mfs2 read 379 cells, which were abc
LUTs rather than kit cells, so the graft found an empty patch (a451af1,
reverted in d7288f5).

The graft now writes its database when routing is clean and no base cell
moved, and the ECO sign-off run's goal judges the count (41b6a5a). The
graft takes the spare flops spare_sg13g2_sdfrbpq_1_0 and _1_1 on this base,
which the frozen exception now names.

The graft of 41b6a5a on the same base gave the same cells and wrote its
database::

    eco: 342 cells added, 90 spares used, 410 cells removed
    eco: 22 buffers split the new loads of tapped nets
    eco: 58 spares moved to their pins
    eco: repair on estimates added 30 cells
    eco: 455 cells added and moved, over the limit of 400

Its own extraction gives +0.024 ns of setup slack where the base's gives
+0.171 ns, with hold unchanged at +0.017 ns, no router violation and no
base cell moved. The sign-off run signoff_eco15 counts 451 cells added and
moved::

    OPEN  goals        5 of 6 items passed, 0 s
            fail eco_cells_touched: 451 (at most 400)
    SIGNOFF OPEN rmc_top_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Every other check passes, with setup +0.347 ns and hold +0.051 ns, the
frozen pins, pin order, outline and clock tree unchanged but for the two
spare flops, and equivalence to the resynthesized patched RTL. The scan
shift (longest chain 659) and four-state runs pass on its final netlist,
and its views are written. The target report on its final database gives
the scheduler pick +0.232 ns and the stop paths +4.310 and +2.234 ns.

6 Sign-off
==========

The sign-off runs of ``make signoff`` of 43d7eef gave::

    SIGNOFF PASS rmc_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rmc_top_133: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The scan shift, four-state and target reports passed on both final
netlists and databases, and the views were written. The clock report of
``rmc_top`` passed every target, and that of the grade missed the clk_reg
arrival (section 4), so ``make signoff`` failed there. Its ECO revision
stopped at the graft (section 5), so its sign-off run had no database.

The release runs on the same databases, from the repository at 7a0ee3f
with the records that 5bd5f25 commits, and the ECO revision's run on the
graft of 41b6a5a, are listed below.

===================== ============ ============== =====================================
Run                   Level        Verdict        Checks
===================== ============ ============== =====================================
signoff_release15     rmc_top      SIGNOFF PASS   30 passed, release bars
signoff_133_release15 rmc_top_133  SIGNOFF PASS   31 passed, release bars
signoff_eco15         rmc_top_eco  SIGNOFF OPEN   29 passed, goals open, with --record
===================== ============ ============== =====================================

The workload run gives the same figures as in release 1.4: write
efficiency 91.6% at 8.333 ns and 91.7% at 7.5 ns, one ingress row per cycle
in a burst and one beat per cycle inside a block. The mutant draw changed
with the new RTL. Mutants are caught 28 of 30 and 18 of 20 with the extra
runs (survivors 4, 5, 98 and 99), and 27 of 30 and 18 of 20 by the twelve
runs alone, where mutant 17 (the tFAW count of sched_rank.sv) is caught
only by the extra tFAW run. Mutant 5 is new: the count guard of the
boundary queue's flag stuck at 1 reads a stale flag when one segment is
queued, which holds the drain's read for one cycle at that segment's take
and changes no value. No test measures the drain's read timing to the
cycle, and no test was added for it. Mutant 99 was caught by the extra runs
in release 1.4 and survives them now. Line and branch coverage are 99.9%
and 99.4%.

7 Open and not checked
======================

- The grade's clk_reg mean arrival (0.049 ns against 0.03 ns) and the
  clock cells (2,901 against 2,400) stand in signoff/pending.
- Mutants 4, 5, 98 and 99 survive, and mutant 17 is caught only by an
  extra run.
- The scheduler pick lost 0.247 ns on ``rmc_top`` and 0.165 ns on the
  grade, and the split of that loss between the PRE block's new term and
  the new placement was not measured.
- The ECO revision's count of cells added and moved (451 against 400)
  stands in signoff/pending, and the ECO revision is not signed off.
  Keeping the base's cut points through the ECO's synthesis was not tried.
  Its channel figures were not measured.
- The cycle model's liveness check does not cover starvation, and the review
  run checks one case of it.
- Sustained readback stays bound to about 0.3 beats per cycle at PHY read
  latencies of 12 to 16 cycles by the six read staging entries.
- The cases of the testbench run inside the review run, because the bench
  check takes at most twelve runs.
