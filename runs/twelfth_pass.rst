=============================================
Twelfth pass: the 133 MHz grade, rmc_top_133
=============================================

The grade runs the block of release 1.1 at 7.5 ns (clk_core) and 15.0 ns
(clk_reg). This pass timed the release 1.1 layout at those periods, built the
grade with the unchanged flow at them, and compared what the grade must keep
with ``rmc_top``. Figures are at the slow corner in the func mode unless
marked.

1 Release 1.1 at 7.5 ns
=======================

The final database of the ``make signoff`` build of 270f901 was timed by
``signoff run signoff/rmc_top_133.toml --only timing`` (run signoff_first),
with the grade's SDC and the command's own extraction. The failing endpoints
were then grouped by unit, start and end register group, logic depth, wire
share and interface from a report of every failing path on the same
database and parasitics. The command's lines were these::

    PASS  parasitics   3 of 3 items passed, 60 s
    PASS  electrical   19 of 19 items passed, 61 s
    PASS  corners      12 of 12 items passed, 61 s
    FAIL  slack        35 of 36 items passed, 61 s
            fail setup/func/slow_1p08V_125C: -0.58232 ns (at least 0),
            u_drain.u_gearbox.queued_q[1]$_DFF_PN0_/Q to
            u_write_stage.g_entry[0].entry_q[87]$_DFF_P_/D; 120 of 21177
            endpoints miss, by 21.35 ns in all

Hold at every corner and the shift mode pass, since neither depends on the
functional period. The classes are listed below.

=========================================== ===== ======== ======== ===== ===== ==========
Class (start to end)                        Ends  WNS (ns) TNS (ns) Depth Wire  Distance
=========================================== ===== ======== ======== ===== ===== ==========
Gearbox to write staging data               89    -0.582   -16.70   15.0  2.9%  1,585 um
Gearbox to its own entries and gate enables 10    -0.463   -2.68    11.9  7.9%  2,679 um
``dfi_rddata_valid`` to read staging gates  10    -0.308   -1.73    7.3   2.9%  802 um
Host request inputs to readback             8     -0.042   -0.17    6.9   2.3%  57 um
Scheduler pick, to the credit count         3     -0.042   -0.08    21.0  1.1%  190 um
=========================================== ===== ======== ======== ===== ===== ==========

Depth is the mean number of cells on the worst path of each endpoint, wire
the share of wire delay in them, and distance the Manhattan span of the
class's worst path. The worst slack of each interface at 7.5 ns is listed
below.

======================================== ============ ========================================
Path                                     Slack (ns)   Endpoint
======================================== ============ ========================================
Acquisition inputs                       +1.032       ``u_ingress.valid_q``
``acq_stop``                             +1.347       port
DFI inputs                               -0.308       read staging clock gate
DFI outputs                              +1.964       ``dfi_wrdata[0]``
Host inputs                              -0.042       ``u_readback.req_addr_q[11]``
Host outputs                             +1.955       ``host_rd_data[244]``
AXI4-Lite inputs                         +3.463       ``u_regs.axi_rdata[18]``
AXI4-Lite outputs and ``irq``            +5.375       ``axi_rdata[31]``
SRAM read capture                        +0.266       ``u_lane[4].read_data[31]``
Through the scheduler pick               -0.042       ``u_sched.credit_q[3]``
Pick to other registers                  +0.190       ``u_sched.col_column_q[6]``
======================================== ============ ========================================

The worst path of the first class crosses from the gearbox (2,115, 1,479 um)
to the write staging entries (2,720, 474 um) through a chain of weak
repeaters that ``repair_design`` left at placement, when the path had slack::

    rebuffer15628/X     sg13g2_buf_4      4.563  slew 0.344 cap 207.6 ( 2122, 1472)
    place11140/X        sg13g2_buf_1      5.084  slew 0.337 cap  52.2 ( 2384,  781)
    place11139/X        sg13g2_buf_1      5.471  slew 0.257 cap  39.4 ( 2342,  769)
    ...                 (five more sg13g2_buf_1)
    place11127/X        sg13g2_buf_1      7.790  slew 0.329 cap  51.0 ( 2401,  403)
    _17084_/Y           sg13g2_nand3_1    8.290  slew 0.414 cap  26.9 ( 2464,  380)
    _17085_/Y           sg13g2_o21ai_1    8.929  slew 1.063 cap  69.1 ( 2457,  471)
    _17086_/Y           sg13g2_inv_2      9.426  slew 0.398 cap  45.7 ( 2720,  474)

The scheduler pick's worst path is the gearbox's count of beats left to the
scheduler's credit count. ``scripts/target_report.tcl``, which reads the
flow's own extraction of the same database, gives it -0.217 ns (+0.616 ns at
8.333 ns in release 1.1), since that extraction is slower on this path by
0.175 ns (launch 2.336 against 2.308 ns, data 6.995 against 6.839 ns). Every
class has its delay in weak drivers and repeaters rather than in wire or in
logic depth that 7.5 ns cannot hold, so the plan (specification, section 8)
starts with placement and repair at the grade's period and changes no RTL.

2 Version 1: the flow unchanged at 7.5 ns
=========================================

The grade was built by ``make GRADE=133`` with the scripts of release 1.1,
the grade's SDC and ``CORE_PERIOD_NS`` of 7.5, at 8 threads.

Synthesis gave a netlist byte-identical to that of 8.333 ns (24,872 cells),
since the ABC script's delay mapping chooses the same cells at either
period. The floorplan, scan and power-grid databases are byte-identical to
those of the release 1.1 build (``cmp`` of 2_floorplan.odb, 3_scan.odb and
4_pdn.odb), so the outline, keep-out, pins, straps and macro placement are
those of ``rmc_top``.

At placement, with ideal clocks, the only misses were the SRAM read capture
registers (384 endpoints, -0.032 ns, -8.1 ns in all), which the macro clock
advance built by the tree stage covers. Every class of section 1 passed
there. The figures of each stage are listed below, beside those of release
1.1 at 8.333 ns.

================================== ==================== ====================
Figure                             rmc_top_133, 7.5 ns  rmc_top, 8.333 ns
================================== ==================== ====================
Placement, WNS / TNS               -0.032 / -8.1 ns     +0.042 / 0.0 ns
Tree, WNS slow / hold slow, fast   +0.059 / +0.072,     +0.079 / +0.119,
                                   +0.029 ns            +0.036 ns
Tree, cells                        37,200               37,091
Tree, clk_core spread              0.466 ns             0.518 ns
Tree, macro advance                0.499 to 0.617 ns    0.457 to 0.621 ns
Global route, WNS before repair    -0.366 ns            -0.183 ns
Global route, WNS / hold fast      +0.034 / -0.011 ns   +0.187 / +0.010 ns
Global route, overflow             0                    0
================================== ==================== ====================

The design met timing within 5% of the period at global route (-0.366 ns
before the stage's repair, against 0.375 ns) with no overflow, so it was
routed without a change.

The plan of the specification, section 8, was written from section 1 and
this placement, and was reviewed while the tree stage of version 1 ran,
before its route. The review's six findings (R6-1 to R6-6 in the design
review) changed the plan's next steps and added the comparisons of section
3, and none of them changed the flow, so version 1 went on as started.

The routed and repaired figures of the stages' own reports are listed below,
beside those of release 1.1.

=================================== ==================== ====================
Figure                              rmc_top_133, 7.5 ns  rmc_top, 8.333 ns
=================================== ==================== ====================
Route, WNS / TNS                    -0.170 / -0.521 ns   +0.239 / 0.000 ns
Route, hold slow / fast             -0.375 / -0.157 ns   -0.441 / -0.181 ns
Repair, WNS after                   +0.132 ns            +0.116 ns
Repair, hold fast after             -0.002 ns            -0.008 ns
Repair, clk_core spread after       0.275 ns             0.290 ns
Repair 2, WNS / hold fast after     +0.134 / -0.003 ns   +0.075 / -0.016 ns
Fix, hold fast after                +0.012 ns            +0.017 ns
Final, WNS slow (flow extraction)   +0.133 ns            +0.075 ns
Final cells, fill excluded          39,828               39,642
=================================== ==================== ====================

The release 1.1 column is the ``make signoff`` build of 270f901.

The repair stage made 193 cells and resized 28, 13 trims added, 9 taken out
and 17 changed on the extracted tree, and clk_reg's root chain was sized
once. The fix stage added two delay cells, resized one driver and buffered
two, for one hold endpoint and three capacitance pins, in one round.

3 Own checks and comparisons
============================

The clock report on the final database gives the targets below, with those
of release 1.1 (scripts/clock_report.tcl, ``make GRADE=133 clocks``).

========================================== ============ ============ ==========
Figure (slow unless marked)                rmc_top_133  rmc_top      Target
========================================== ============ ============ ==========
clk_core register arrival spread           0.277 ns     0.311 ns     0.4 ns
clk_core mean insertion delay              2.256 ns     2.179 ns     2.5 ns
Macro clock advance, least to most         0.448 to     0.441 to     0.4 to
                                           0.570 ns     0.572 ns     0.6 ns
clk_reg mean arrival from clk_core's       +0.028 ns    +0.003 ns    0.03 ns
Clock-pin slew, slow / fast                138 / 56 ps  127 / 50 ps  150 ps
========================================== ============ ============ ==========

The spread on the fix stage's own extraction, which comes before the fill
and is the last one that a repair sees, is the same as on the final
database in both grades (0.277 ns and 0.311 ns), so the reroutes of the
second repair round (review finding R5-3) leave no measurable change.

The target report (scripts/target_report.tcl, ``make GRADE=133 targets``)
gives the paths below at the slow corner on the flow's own extraction.

========================================== ============ ============
Path                                       rmc_top_133  rmc_top
========================================== ============ ============
Scheduler pick                             +0.392 ns    +0.616 ns
Free count to the stop register            +4.559 ns    +5.331 ns
Stop register to ``acq_stop``              +1.428 ns    +2.314 ns
Utilization, core less keep-out            54.8%        54.7%
========================================== ============ ============

The grade's synthesized netlist and its floorplan, scan and power-grid
databases are byte-identical to those of ``rmc_top`` (``cmp``). The feed
point comparison of ``make GRADE=133 grade-compare`` was seen to fail once
on a copy of the placed database with one VDD strap taken out
(tests/cases/feed_points_strap_removed.sh, now part of ``make cases``). Its
RTL comparison was seen to fail once against commit 0886ad5, whose RTL
differs from release 1.1's (``git diff --quiet 0886ad5`` on the design's RTL
files returned 1), and passes against 270f901.

4 Sign-off of version 1
=======================

``signoff run signoff/rmc_top_133.toml`` on the final database of version 1
(run signoff_v1) passed 28 checks and failed two::

    PASS  frozen       3 of 3 items passed, 166 s
    PASS  slack        36 of 36 items passed, 446 s
    PASS  clocks       16 of 16 items passed, 761 s
    PASS  ir           2 of 2 items passed, 1041 s
    FAIL  gatesim      22 of 24 items passed, 1083 s
            fail synth/test=review,seed=8: fails from seed3, ones: BENCH FAIL:
            1 errors in test review, after: BENCH ERROR cycle 27181: 33700
            DRAM clocks between REFs, more than 9 x tREFI
            fail final/test=review,seed=8: fails from seed1, seed2, seed3,
            ones: ... BENCH ERROR cycle 27143: no REF for 9 x tREFI
    PASS  drc          3 of 3 items passed, 2380 s
    SIGNOFF FAIL rmc_top_133 (not signed off): 28 passed; failed: gatesim,
            record; not applicable: lock, rebuilt, levels, faults

The record check failed because runs/signoff.csv had no row of the grade
yet; ``make signoff`` writes them. The gatesim failure is not a fault of the
netlist. The review run's long core reset (``case_long_core_reset`` of the
testbench) holds ``rst_core_n`` low for 59,000 ns divided by the clock
period, 7,866 cycles at 7.5 ns, with DRAM_TIMING1 at its reset tREFI of
936 cycles. The specification's sum of section 5.7 allows at most 7,379
cycles there, 61.5 us at 8.333 ns but 55.3 us at 7.5 ns. Whether the gap
between two REFRESH commands across the reset passes 9 x tREFI depends on
where the last REFRESH before the reset falls, which the random starts of
the gate-level runs move. The RTL run of the same seed passed. With the
grade's boot rule, tREFI is 1,040 cycles and the limit 8,209 cycles
(61.6 us), but the locked testbench cannot write those values in that
run. The item stands in signoff/pending with these figures, and the grade
ends SIGNOFF OPEN on it.

Every other figure of the grade met its limit. The main ones are listed
below, beside release 1.1's run signoff_release11.

====================================== ================ ================
Figure                                 rmc_top_133      rmc_top
====================================== ================ ================
Setup, slow / typical / fast           +0.221 / +1.238  +0.251 / +1.872
                                       / +1.786 ns      / +2.525 ns
Hold, slow / fast                      +0.215 / +0.053  +0.202 / +0.065
                                       ns               ns
Port-register skew, func / shift       0.159 / 0.069 ns 0.174 / 0.091 ns
Clock-pin slew, typical                87.1 ps          78.6 ps
Workload power / clock network         125.8 / 21.2 mW  113.2 / 19.2 mW
Static drop, VDD / VSS                 0.18% / 0.21%    0.14% / 0.17%
Placed cells                           39,815           39,629
[frozen] pins, pin order, outline      0 changes        n/a
====================================== ================ ================

5 ``make signoff`` from a fresh clone
=====================================

``make signoff`` ran from a fresh clone of 0783130 with an empty build
folder and an empty HOME (``env -i``), starting at 16:07. It built both
grades side by side, each with 4 threads and 7 for routing and repair, and
both final databases were written by 17:22. It then ran the sign-off runs
and own checks of both grades side by side, and the ECO revision after the
base.

Every database it built is byte-identical to an earlier one (``cmp``). The
base's 1_synth.v, 2_floorplan.odb to 8_final.odb and 8_final.v equal those
of the ``make signoff`` build of 270f901 (release 1.1), and so do the ECO
revision's 1_synth.v, 7_eco.odb, 8_final.odb and 8_final.v. The GDS files
differ only in their dates. The grade's databases equal those of version 1.
The 120 MHz GDS of release 1.1 is therefore unchanged by this release, and
the ECO count is that of release 1.1.

The base's run ended ``SIGNOFF PASS rmc_top: 28 passed; not applicable:
lock, frozen, rebuilt, levels, faults, record``. The grade's run ended
``SIGNOFF FAIL rmc_top_133 (not signed off): 28 passed; failed: gatesim``,
on the review run of section 4, since the clone's signoff/pending did not
yet list it. Both runs wrote their figures to runs/signoff.csv, whose rows
of ``rmc_top`` came out identical to release 1.1's.

The grade's scan shift simulation failed to run, with ``unreadable line
'0000110001011011 0xxxxxxxxxxxx'`` in its trace, because both grades'
simulations wrote the same folder (build/scan_shift/8_final) at the same
time, and the base's run that passed reported chain lengths of the grade's
netlist. Each build now has its own run folder for the scan shift and
four-state simulations. Run again on the same final netlists, both passed:
16 chains, longest 659 for ``rmc_top`` and 657 for the grade, and no unknown
control output after edge 5. The grade's target and clock reports passed as
in section 3, and ``make GRADE=133 grade-compare`` passed.

The ECO revision's run ended ``SIGNOFF PASS rmc_top_eco: 29 passed``, with
``eco_cells_touched=361`` against the limit of 400, as in release 1.1, and
its scan shift and four-state simulations passed (chain 4 at 658). The whole
``make signoff`` took 2 h 41 min and exited with status 2, for the grade's
gatesim item and its scan shift run.

6 Release runs
==============

The release runs were made from the project folder on the databases of
that build, with the lock compared. They are listed below.

===================== ============== ======================================= =============
Run                   Configuration  Verdict                                 Checks passed
===================== ============== ======================================= =============
signoff_release12     rmc_top        SIGNOFF PASS                            30
signoff_eco_release12 rmc_top_eco    SIGNOFF PASS                            31
signoff_133_release12 rmc_top_133    SIGNOFF FAIL, failed: gatesim (open)    30
signoff_133_final12   rmc_top_133    SIGNOFF OPEN, open: gatesim              30
===================== ============== ======================================= =============

Runs signoff_release12 and signoff_eco_release12 gave every figure of
signoff_release11 and signoff_eco_release11 again; only the RTL simulation
time differs. CI (``.ci/run`` on a fresh clone of 0883f38 with an empty
HOME) passed in 829 s with the grade's placement beside the bench. Run signoff_133_release12 gave every figure of
signoff_v1. A release run fails on any open item, so the grade's release run
fails on its listed gatesim item, and nothing else fails the release bars.
Run signoff_133_final12 is the grade's plain run with its open item listed.

7 Open and not checked
======================

* The grade is not signed off: ``rmc_top_133:gatesim`` (section 4) stays in
  signoff/pending. No version of the layout can change it, since it fails on
  the synthesized netlist as well, and the locked testbench has no run with
  the DDR3-1066 timing values that the grade's boot rule requires.
* The write efficiency with the DDR3-1066 values was not measured, for the
  same reason; the integration notes give an estimate from arithmetic.
* The channel use of the lane channels (integration notes, section 9.1) was
  not measured on the grade.
* The clock-cell target of release 1.1 (2,884 against 2,400) stays listed.
  The grade has 2,879 clock cells and 1,130 hold delay cells, reported
  beside rmc_top's 2,884 and 1,092.
* Mutants 4 and 98 survive in both grades.
* The tree stage did not change, so its gate search behind ``sg13g2_buf_1``
  trims and the fanout split's own buffers stay as listed in
  runs/eleventh_pass.rst, section 8.
* The ECO revision was not built on the grade.
