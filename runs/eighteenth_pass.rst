==================================================
Eighteenth pass: host-wait bank rule, release 1.7
==================================================

A fault of the scheduler's bank rule was seen at the ports after release
1.6. It is mended at its cause, in both revisions, with a case of the
testbench that fails on the RTL of release 1.6 and passes after the mend.
Both grades were laid out again from the mended RTL and the ECO revision
was grafted again on the new base. The design review keeps the fault as
RF-7.

1 The fault and its mend
========================

Release 1.5 took the oldest read's claim on its bank, and its hold on a PRE
of that bank, away only while the read staging FIFO was full. A host that
takes one beat about every PHY read latency always has a beat in flight, so
every staging entry is taken but the FIFO never holds six beats and its full
flag never rises. The read then issues one READ for each beat that the host
takes and keeps its bank for all of its 64 beats, while the block of that
bank and every later block wait, because WRITEs follow block order. With
the PHY returning data 16 cycles after each READ and the host taking one
beat in 16 cycles, COMMITTED stood still for up to 1,904 cycles in the new
case alone, and the drain wrote 0.26 row per cycle against 0.61 with the
host stopped.

The mend, in 6c0dc1d, tells a read that waits for the host from one that
waits for the PHY:

- readback registers a refused beat, a cycle with ``host_rd_valid`` 1 and
  ``host_rd_ready`` 0 (``refused_q``).
- dram_sched holds a host-wait flag. It is set when no read staging entry
  is free and the refused-beat register is 1, and cleared when every entry
  is free.
- While the flag is set the oldest read does not claim its bank, and it
  holds a PRE of its bank only in a cycle with a free entry, the only cycle
  in which it can take a READ.

A read whose entries wait only for the PHY never sees a refused beat, so it
keeps its bank as before. The flag clears only with every entry free, so
that a block gets its PRE, ACT and WRITEs in before the read claims the bank
again. Two variants that cleared the flag with three or two entries free
gave drain rates within 0.01 row per cycle and beat counts within 10 of
the mended RTL's in the new case at seeds 1 to 8, and were dropped.

2 The case of the testbench
===========================

``case_paced_host`` runs at the end of the review run, and ``+test=repairs
+case=paced_host`` runs it alone. It was written from the rule of the
interface specification, section 3.3. With a PHY read latency of 16 cycles
and recording paced by acq_stop throughout, the host keeps two 64-beat reads
of old data outstanding, each aimed at the bank of a block 2 to 5 blocks
past COMMITTED, 100 to 150 rows above that block's row. Phase A takes every
beat for 4,000 cycles, phase B one beat in 16 cycles for 8,000 and phase C
one beat in 12 for 4,000. Each slow phase must write at least phase A's
rows per cycle less 0.02, keep COMMITTED still for no longer than phase A
plus 32 cycles, and return at least six beats per round of 6 x period + 300
+ 16 cycles, the bound on a waiting read's return to its bank of the
specification, section 4.3, plus the PHY latency. Every open beat must
return within 3,000 cycles once the host takes every beat again.

On the RTL of release 1.6 the case fails at seed 8 at both periods::

    BENCH ERROR cycle 18631: paced host, phase B, one beat in 16 cycles: 3271 rows written in 8004 cycles (0.409 row per cycle), expected at least the 0.544 of phase A, every beat less 0.02
    BENCH ERROR cycle 18631: paced host, phase B, one beat in 16 cycles: COMMITTED still for 432 cycles, expected at most the 82 of phase A, every beat plus 32
    BENCH ERROR cycle 18631: paced host, phase C, one beat in 12 cycles: 1994 rows written in 4006 cycles (0.498 row per cycle), expected at least the 0.544 of phase A, every beat less 0.02
    BENCH ERROR cycle 18631: paced host, phase C, one beat in 12 cycles: COMMITTED still for 270 cycles, expected at most the 82 of phase A, every beat plus 32

In the review run of release 1.6 at seed 8 it fails on the standstill of
phase B (456 cycles against 408 plus 32). The figures of the mended RTL
over seeds 1 to 8 at both periods are summarized below.

========================= ================ ================= =================
Figure                    Phase A          Phase B, 1 in 16  Phase C, 1 in 12
========================= ================ ================= =================
Rows per cycle            0.195 to 0.551   0.570 to 0.576    0.557 to 0.569
Beats of the host's pace  every beat       86% to 91%        78% to 81%
COMMITTED still, cycles   58 to 426        40 to 68          38 to 66
========================= ================ ================= =================

The drain now runs at 0.57 row per cycle with either slow host, near the
0.607 with the host stopped of release 1.5. The reads give up part of the
host's pace: with the RTL of release 1.6 phase C returned 315 of 333 beats
at seed 8 and the mended RTL returns 263. A first form of the case asked
for 80% of the host's pace, a figure with no basis in the specification,
which the mended RTL missed at most seeds in phase C (78% to 79%). The
floor was replaced by the bound of section 4.3 before the case landed, and
the pace is noted in every run's log.

3 The models
============

``make model`` ran its 20 runs at 0264957, each with the expected result
(model-checking appendix, section 4), in 32 min 22 s on a machine that the
layout build kept fully loaded. The cycle model's full-flag rule was
replaced by the host-wait flag: cleared at an edge with every read staging
entry free, otherwise set at an edge with no entry free and a returned beat
on offer, with the oldest read's claim and PRE wait following the RTL. The
host-stop runs still pass with the rule and report MC-17 with either half
of it switched off. The slowest run, pipeline_pre_wait_hit, took 269 s of
its 300 s limit. The model cannot tell the host-wait flag from the full-flag
rule, because its liveness check is reachability of completion and its
reads are one beat each, so the drain rate behind a paced host rests on
``case_paced_host`` alone.

4 Layout of both grades
=======================

``make signoff`` ran from a fresh clone of 6c0dc1d with an empty HOME, and
the clone was brought forward to 4ad1e45 while the flow ran. The commits in
between change the testbench, the documents and the model, none of which a
flow stage reads. The flow, its settings and the floorplan did not change.
Both grades were built side by side from an empty build folder in about
2 h to the final databases, beside the model runs, the testbench runs and a
CI run. The figures of each stage are listed below.

================================== ==================== ====================
Figure                             rmc_top, 8.333 ns    rmc_top_133, 7.5 ns
================================== ==================== ====================
Synthesized cells (yosys)          26,148               26,148
Placement, WNS / TNS               +0.132 / 0.0 ns      -0.028 / -8.1 ns
Tree, WNS slow / hold fast         +0.074 / +0.036 ns   +0.092 / +0.040 ns
Global route, WNS before repair    -0.563 ns            -0.552 ns
Global route, WNS / hold fast      +0.032 / -0.021 ns   -0.317 / +0.031 ns
Global route, overflow             0                    0
Route, WNS / hold fast             -0.013 / -0.239 ns   +0.173 / -0.232 ns
Route, router violations           0                    0
Repair, WNS / hold fast after      -0.505 / +0.012 ns   -0.127 / -0.029 ns
Repair 2, WNS / hold fast after    -0.193 / +0.023 ns   -0.037 / -0.029 ns
Final, WNS / hold fast (flow)      +0.126 / +0.021 ns   +0.086 / +0.015 ns
Final cells, fill excluded         41,950               42,097
================================== ==================== ====================

The repair stage of ``rmc_top`` ended at -0.505 ns on its own extraction,
against +0.131 ns in release 1.5, with ``u_ingress.seg_end_ptr[3]`` the worst
endpoint when the second repair stage started. The second stage left
-0.193 ns, and the last-miss stage, which resizes drivers for capacitance
and reroutes them, ended at +0.126 ns on the final extraction. The
paths were not traced further, because the sign-off run judges the final
database on its own extraction.

The project's own reports on the final databases are listed below beside
those of release 1.6, whose base databases are those of release 1.5.

====================================== ============== ================ ================ ================
Figure                                 rmc_top 1.6    rmc_top 1.7      grade 1.6        grade 1.7
====================================== ============== ================ ================ ================
Scheduler pick, slow                   +0.379 ns      +0.174 ns        +0.270 ns        +0.165 ns
Free count to stop register, slow      +4.325 ns      +4.852 ns        +4.376 ns        +4.541 ns
Stop register to acq_stop, slow        +2.234 ns      +1.908 ns        +1.273 ns        +1.473 ns
clk_core register arrival spread, slow 0.273 ns       0.313 ns         0.345 ns         0.308 ns
clk_core mean insertion delay, slow    2.158 ns       2.620 ns (miss)  2.165 ns         2.290 ns
clk_reg mean from clk_core's, slow     +0.004 ns      +0.030 ns (miss) +0.049 ns (miss) +0.073 ns (miss)
Macro clock advance, slow              0.439-0.542 ns 0.436-0.561 ns   0.438-0.572 ns   0.485-0.576 ns
Clock cells                            2,901          2,896            2,836            3,012
Hold delay cells                       1,096          1,373            1,283            1,240
Utilization, core less keep-out        55.0%          55.1%            55.1%            55.2%
====================================== ============== ================ ================ ================

The scheduler pick lost 0.205 ns on ``rmc_top`` and 0.105 ns on the grade.
The PRE wait of the oldest read now takes the OR of the read credit and the
host-wait flag, one more gate on the pick's path, and the placement and
clock tree differ from release 1.5's. The run does not separate the two.
Both margins stay positive. The tree stage of ``rmc_top`` built a clk_core
tree of 2.546 ns mean insertion delay where release 1.5's gave 2.135 ns, and
the final database reads 2.620 ns against the 2.5 ns of release 1.1. The
clk_reg mean of ``rmc_top`` ends at 0.030 ns, over its limit by less than the
report's last digit, and that of the grade at 0.073 ns. These three misses
are the project's own targets, not locked limits, and stand in
signoff/pending. They make the clock report, and with it ``make signoff``,
fail for both grades. Neither the tree stage nor the second repair stage was
run again in this release.

5 The ECO revision on the new base
==================================

``make eco-rtl`` applies both patches with no fuzz, the testbench patch
with its last hunk 207 lines lower, and the ECO revision's bench passes its
sixteen runs with the mend. The ECO revision built from the RTL of release
1.6 fails the new case in its review run, on the standstill bound of
section 4.3 (446 and 200 cycles against 184). The graft of ``make
eco-finish`` on the new base was run in the build folder while the base's
sign-off run went on, with the thread count that ``make signoff`` uses, and
``make signoff`` then found it up to date::

    eco: 35 register pins and 30 nets changed, 2 new registers, 22 registers dropped and kept
    eco: 10045 registers in the ECO netlist, 323 cells in the patch
    eco: 235 cells added, 90 spares used, 410 cells removed

The graft report counts 270 cells added and 52 moved, 322 against the
limit of 400 (release 1.6: 267 and 49), with no router violation and no
base cell moved. Setup and hold on its own extraction equal the base's
(+0.126 ns slow, +0.021 ns fast). The target report on its final database
gives the scheduler pick +0.176 ns and the stop paths +4.852 and +1.914 ns
(release 1.6: +0.367, +4.325 and +2.234 ns).

6 Sign-off
==========

The sign-off runs of ``make signoff`` of 4ad1e45 gave::

    SIGNOFF PASS rmc_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rmc_top_133: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS rmc_top_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The scan shift (longest chains 660, 658 and 660), four-state and target
reports passed on all three final netlists and databases, and the views
were written. The clock reports of both grades missed the targets named in
section 4, so ``make signoff`` failed there::

    clock_report: MISSED clk_reg mean arrival from clk_core's (slow), clk_core mean insertion delay (slow)
    clock_report: MISSED clk_reg mean arrival from clk_core's (slow)
    make: *** [Makefile:472: signoff] Error 1

Everything else in it passed. The release
runs on the same databases, from the repository at 4ad1e45 with the
records and pending rows of the release commit, are listed below.

================================ ============ ============== =====================================
Run                              Level        Verdict        Checks
================================ ============ ============== =====================================
signoff_release17_rmc_top        rmc_top      SIGNOFF PASS   30 passed, release bars
signoff_release17_rmc_top_133    rmc_top_133  SIGNOFF PASS   31 passed, release bars
signoff_release17_rmc_top_eco    rmc_top_eco  SIGNOFF PASS   31 passed, release bars
================================ ============ ============== =====================================

The sign-off figures are listed below beside those of release 1.6.

============================== ================= ================= ================= =================
Figure                         rmc_top 1.6       rmc_top 1.7       ECO 1.6           ECO 1.7
============================== ================= ================= ================= =================
Setup, slow                    +0.547 ns         +0.242 ns         +0.541 ns         +0.244 ns
Hold, fast                     +0.051 ns         +0.065 ns         +0.050 ns         +0.065 ns
Workload power                 114.5 mW          115.1 mW          114.5 mW          115.2 mW
IR drop, VDD / VSS             0.16% / 0.21%     0.16% / 0.18%     0.16% / 0.21%     0.16% / 0.18%
Port skew, func / shift        0.183 / 0.053 ns  0.192 / 0.108 ns  0.184 / 0.053 ns  0.190 / 0.106 ns
Cells added and moved          n/a               n/a               314               322
============================== ================= ================= ================= =================

The grade gives setup +0.186 ns (release 1.6: +0.117 ns), hold +0.055 ns
(+0.041 ns), 128.1 mW (126.9 mW) and IR drop 0.18% and 0.21%. The workload
run gives the figures of release 1.6 in all three configurations: write
efficiency 91.6% at 8.333 ns and 91.7% at 7.5 ns, one ingress row per cycle
in a burst and one beat per cycle inside a block. Mutants are caught 28 of
30 and 19 of 20 with the extra runs (survivors 4, 5 and 98) and 27 of 30
and 19 of 20 by the twelve runs alone, where mutant 17 is caught only by the
extra tFAW run. Mutant 99 (the PRE-ready term of entry 0 in sched_pick.sv),
which survived in release 1.6, is now caught. Which run catches it was not
looked up. Line and branch coverage are 99.9% and 99.4%.

7 Open and not checked
======================

- The clk_core mean insertion delay of ``rmc_top`` (2.620 ns against
  2.5 ns), the clk_reg mean arrival of both grades (0.030 ns and 0.073 ns
  against 0.03 ns) and the clock cells (2,896 and 3,012 against 2,400) stand
  in signoff/pending. The tree stage and the second repair stage were not
  run again.
- The scheduler pick lost 0.205 ns on ``rmc_top`` and 0.105 ns on the grade,
  and the split of that loss between the new gate and the new placement and
  tree was not measured.
- The setup slack of ``rmc_top`` fell from +0.547 ns to +0.242 ns in the
  sign-off run, and its repair stages ended lower than in release 1.5
  (section 4). The paths behind that were not traced.
- Reads aimed at the banks of the next blocks get 78% to 81% of the pace of
  a host that takes one beat in 12 cycles (section 2). The specification
  bounds a waiting read's return to its bank, not its pace.
- Mutants 4, 5 and 98 survive, and mutant 17 is caught only by an extra run.
- The cycle model cannot tell the host-wait flag from the full-flag rule,
  and its slowest run took 269 s of its 300 s limit.
- The cases of the testbench run inside the review run, because the bench
  check takes at most twelve runs. The new case was run at seeds 1 to 8 at
  both periods and in the review run at seed 8, not at other seeds of the
  review run.
- No ECO or metal-change script was replaced by the new layout, so none was
  left outside the build.

8 The build repeated on a new machine
=====================================

The build folders of sections 4 to 6 were lost with the machine that held
them. ``make signoff`` ran again from a fresh clone of 1642584 with an empty
HOME, on the machine that replaced it, with the thread counts of the
Makefile. The commits after 4ad1e45 change only documents and records, which no flow
stage reads. The figures of every stage that was compared equal
those of sections 4 and 6, listed below. The ECO graft and its sign-off run
had not ended when this record was written, so they are not compared.

================================== ==================== ====================
Figure, build of 1642584           rmc_top, 8.333 ns    rmc_top_133, 7.5 ns
================================== ==================== ====================
Placement, WNS                     +0.132 ns            -0.028 ns
Tree, WNS slow / hold fast         +0.074 / +0.036 ns   +0.092 / +0.040 ns
Route, WNS / hold fast             -0.013 / -0.239 ns   +0.173 / -0.232 ns
Repair, WNS after                  -0.505 ns            -0.127 ns
Final, WNS / hold fast (flow)      +0.126 / +0.021 ns   +0.086 / +0.015 ns
Final cells, fill excluded         41,950               42,097
Sign-off                           PASS, 28 checks      PASS, 29 checks
Setup slow / hold fast, sign-off   +0.242 / +0.065 ns   +0.186 / +0.055 ns
Workload power                     115.13 mW            128.06 mW
Write efficiency                   91.6%                91.7%
================================== ==================== ====================

The matching report of the tree stage (reports/cts_matching.rpt) shows
where the clk_core insertion delay of ``rmc_top`` comes from. The matching
keeps the first round's latest tap as the target of every round, so that a
delay cell that overshoots does not raise it. In the first round the three
east taps of ``rmc_top`` read 2.403 to 2.589 ns on global-route estimates,
and tap east1, the latest, got no cell. In the second round the same taps
read 2.045 to 2.140 ns. Every tap was then brought up to 2.589 ns, about
0.45 ns above what the second round's arrivals needed. The estimates of
``rmc_top`` move between rounds at taps that got no cell: tap east1 by
-0.505 ns from the first round to the second, and taps west0 and west1 by
-0.277 ns from the second to the third. On the grade such moves are at
most 0.08 ns, and its target was 2.243 ns. Why the estimates of
``rmc_top`` move was not found, since the stage keeps no database between
its rounds. No change to the stage was made in this release.
