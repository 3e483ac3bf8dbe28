=============================================
Eighth pass of rmc_top: clock routes and tree
=============================================

The seventh pass (runs/seventh_pass.rst) met the macro clock advance with
tapped SRAM clock feeds, but its ECO revision failed clock port skew in the
shift mode by 10 ps at ``u_lane[3].b_read_q``. That record named the whole
global route after hold repair as the likely cause of its larger clock
spread, without tracing it. This pass tested that cause with a third build
of the macro feeds (commit 04a7a39), which failed its base sign-off run, and
then tried four changes to the tree itself, each judged at global route
(commits 5ef9a35, 5bd0327, b9e76a0 and 14c26df). The one that moved the late
leaves earlier, b9e76a0, was built to GDS; its base passed its sign-off run
and its ECO revision failed only the record check, and its flow is adopted
(commit e2cbf2e). Figures are at the slow corner in the func mode unless
marked.

1 Incremental route after hold repair
=====================================

Commit 04a7a39 is the flow of a8b7121 with one change in the routing stage:
after hold repair only the changed nets are routed again
(``global_route -end_incremental -congestion_iterations 30
-allow_congestion``), so that the clock nets keep their first routes, and
``repair_antennas`` gets ``-allow_congestion`` as well. The stages ran from
the tree stage's database of a8b7121 (its inputs are unchanged, so
``make`` kept it) with 8 threads.

The incremental route left the overflow of 2 on Metal4 that the scratch run
of the seventh pass had shown, and the detailed router cleared it:

::

    Metal4          759798        133143           17.52%             0 /  1 /  2
    Total          2493061        674053           27.04%             0 /  1 /  2
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    [INFO DRT-0199]   Number of violations = 0.

The routing stage took 41 minutes, with no antenna violation. The clock
report (``scripts/clock_report.tcl`` on the routed database, with the
extraction that the repair stage writes before its edits) is compared with
that of the seventh pass's routed database in the table below.

======================================== ================ ================
Figure (slow corner, ns)                 a8b7121, whole   04a7a39,
                                         route            incremental
======================================== ================ ================
clk_core mean insertion delay            3.947            3.959
clk_core register arrival spread         1.712            1.711
clk_reg mean insertion delay             3.919            3.714
macro clock advance, least to most       0.359 to 0.630   0.349 to 0.700
``u_lane[3].b_read_q`` after the mean    1.281            1.326
======================================== ================ ================

The spread is the same, so the whole route after hold repair was not its
cause, and the cause given in the seventh pass is withdrawn. The last row is
the flow timer's latest arrival at the register's clock pin less the mean
of all clk_core registers' latest arrivals, which is not the sign-off run's
measure. Measured the same way, the register is 1.215 ns after the mean on
the release's routed database, and on this build it arrives 45 ps later
than on the seventh pass's.

Its clock passes 32 buffers from the clock port: 14 delay buffers that the
builder chains at the register tree's root, to balance it against the
trees behind the clock gates, then the root at (1,947, 987) um, a climb to
the north end of the east column gap at about y = 1,600 um, and the run
back down the gap. The level-7 net ``clknet_7_33_0_clk_core_regs`` runs
from its driver at (1,859, 1,465) um to three leaf buffers near (1,875,
220) um at the gap's south end. It is routed for 2,563 um (1,283 um on
Metal4 and 1,209 um on Metal5) against a span of 1,290 um. On the seventh
pass's repaired database it read 0.41 to 0.61 ns of slew at the far leaf
buffer, whose input it reaches 0.40 ns after its driver's output on this
build. The level-6 net above it, ``clknet_6_16_0_clk_core_regs``, runs the
length of the gap beside it (2,708 um routed).

2 Sign-off of the third build
=============================

The repair, fix and finishing stages of 04a7a39 then ran as in the seventh
pass (repair rounds of 18 and 25 minutes, fix 9 minutes). The first repair
round added 4 macro delay cells and shortened 3; the fix stage moved the
same two ingress port registers as in a8b7121, resized 7 drivers and
buffered 2, and left 2 capacitance pins over 97% of their limit. The clock
report of the finished database (``make checks``, which passed, with scan
shift through all 16 chains and the four-state reset) gives a macro clock
advance of 0.457 to 0.569 ns (mean 0.501 ns) at the slow corner and a
clk_core register arrival spread of 1.722 ns.

The whole sign-off run on the finished database (run signoff_04a7a39,
``signoff run signoff/rmc_top.toml`` in a separate checkout, where the
command found no locked limits to compare, so its lock check was not
applicable; the limits file is the one at the head) failed two items.

::

    FAIL  electrical   15 of 19 items passed, 208 s
            fail slew/func/typ_1p20V_25C: 6 pins over; worst u_lane[3].u_ram_a.u_macro/A_BM[47] 0.4847 ns (at most 0.476), u_lane[3].u_ram_a.u_macro/A_BM[46] 0.4846 ns (at most 0.476)
            fail slew/func/fast_1p32V_m40C: 6 pins over; worst u_lane[3].u_ram_a.u_macro/A_BM[47] 0.434 ns (at most 0.38), u_lane[3].u_ram_a.u_macro/A_BM[46] 0.4339 ns (at most 0.38)
    FAIL  clocks       15 of 16 items passed, 440 s
            fail port_skew/shift/slow_1p08V_125C/clk_core: 1.2734 ns (at most 1.2), u_lane[3].b_read_q$_DFF_PN0_/CLK at 5.243, mean 3.97; 1 of 30 port registers over
    SIGNOFF FAIL rmc_top (not signed off): 27 passed; failed: clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The shift-mode port skew at ``u_lane[3].b_read_q`` is 75 ps over the seventh
pass's base (1.1978 ns): the register's clock arrives 71 ps later (5.243
against 5.172 ns) and the mean 4 ps earlier. On the routed database (section
1) the difference had read 45 ps. The slew misses are on the tied mask pins
of one SRAM (the shift mode repeats the func items). The flow's own report
of the second repair round reads 6 slew violations after its edits and none
before, and the tie-cell split of the repair stage looks only at the misses
before a round's edits; the nets were not traced further. The figures are
compared below.

===================================== ================= ================= =================
Figure                                Release (648b782) a8b7121           04a7a39
===================================== ================= ================= =================
sign-off verdict                      PASS, 29 checks   PASS, 29 checks   FAIL (clocks,
                                                                          electrical)
setup slack, slow (ns)                +0.088            +0.096            +0.020
hold slack, fast (ns)                 +0.032            +0.010            +0.030
port-register skew, func / shift (ns) 0.425 / 1.154     0.364 / 1.198     0.325 / 1.273
clock-pin slew at typical (ps)        83.0              95.5              90.0
macro clock advance, slow (ns)        0.171 to 0.612    0.433 to 0.599    0.457 to 0.569
clk_core register arrival spread (ns) 1.594             1.744             1.722
cells, fill and decap excluded        45,365            45,146            45,292
IR drop, VDD (%)                      0.29              0.28              0.28
power, workload (mW)                  146.7             144.7             144.7
===================================== ================= ================= =================

Since the base failed, the ECO revision was not signed off. ``make
eco-finish`` did graft it (363 of the 400 cells added and moved, 0 router
violations, a worst setup slack of -0.023 ns on its own extraction), and
that database was not read further. The layout picture of the 04a7a39 base
is runs/rmc_top_routed_04a7a39.png.

3 Trials on the tree, judged at global route
============================================

Section 1 shows the late leaves at the south end of the east column gap
hanging on tree nets that run the whole gap. Four changes to the tree stage
were tried on that cause, each on the flow of 04a7a39 and each judged
before routing: a session read the tree stage's database, routed it
globally with the routing stage's layer settings (``set_routing_capacity``
of flow/routing.tcl in those commits, ``global_route -congestion_iterations
30 -allow_congestion``), and wrote the clock report on global-route
parasitics. The same session on the tree stage's database of 04a7a39 gives
the baseline. The figures are at the slow corner, in ns.

========================================= ============ ======== =========== ============== ================
Tree stage (commit)                       Step's cells Spread   Latest      b_read_q after Macro clock
                                                                register    the mean       advance
========================================= ============ ======== =========== ============== ================
baseline (04a7a39)                        none         1.652    5.278       1.221          0.392 to 0.595
repeaters on long nets (5ef9a35)          241 added    3.068    6.784       2.655          0.415 to 0.555
buffers moved to their loads (5bd0327)    37 moved     2.606    6.194       1.458          0.391 to 0.622
buffers moved up a level (b9e76a0)        9 moved      1.626    5.223       1.165          0.376 to 0.507
the same, longest wires first (14c26df)   9 moved      1.705    5.295       1.266          0.365 to 0.519
========================================= ============ ======== =========== ============== ================

The first trial gave each group of buffer loads more than 300 um from their
tree buffer an ``sg13g2_buf_16`` halfway, and halved the pieces again until
each was within 300 um. The path to ``u_lane[3].b_read_q`` then ran through
seven repeaters between (1,887, 1,255) and (1,885, 484) um, each taking
0.13 to 0.24 ns with the slew it received, and the leaf buffer received its
clock 2.18 ns after the level-7 buffer's output, against 0.40 ns on the
routed database of section 1.

The second trial moved a tree buffer whose loads were all more than 300 um
away to their centre, in two passes. It moved the level-6 and level-7
buffers of that path to (1,892, 480) and (1,880, 272) um, which put the
long run on the net above them (0.22 ns) and left both buffers with 0.27 to
0.29 ns of delay.

The third trial moved a tree buffer whose input wire ran more than 300 um
onto the net above its driver, where that net already had a load within
100 um of it and room for one more. Of the 9 buffers it moved, four leaf
buffers near (1,880, 730) um went onto the level-6 net of section 1, one of
them from the level-7 net, which then carried only the three leaves near
(1,875, 220) um, and ``u_lane[3].b_read_q`` came 56 ps earlier. The fourth took the longest input wires first, so that those
three leaves moved as well; the level-6 net then carried eight loads along
the whole gap, and the register came 45 ps later than the baseline.

The third trial is the only one that moved the register earlier, by 56 ps
at global route. The two routed builds of the baseline's tree read the
shift-mode port skew at sign-off 0.023 ns below (a8b7121) and 0.052 ns
above (04a7a39) its global-route figure, so the third trial would put it
between about 1.14 and 1.22 ns against the 1.2 ns limit; it was not
routed. None of the trials shortens the gap's routed clock wires, which is
where the time goes (0.40 ns over 2,563 um in section 1). Each commit's
message records its figure.

4 The third trial built and signed off
======================================

Since the third trial (b9e76a0) was the only one that moved the register
earlier, its tree stage was run again and the build went on from it with
8 threads. The routing stage took 44 minutes, with no overflow in either
global route and 0 router violations after three antenna rounds. Its clock
report, taken as in section 1, is compared below.

======================================== ================ ================ ================
Figure (slow corner, ns)                 a8b7121          04a7a39          b9e76a0
======================================== ================ ================ ================
clk_core mean insertion delay            3.947            3.959            4.022
clk_core insertion delay, most           5.216            5.224            5.067
clk_core register arrival spread         1.712            1.711            1.482
macro clock advance, least to most       0.359 to 0.630   0.349 to 0.700   0.390 to 0.621
``u_lane[3].b_read_q`` after the mean    1.281            1.326            1.003
======================================== ================ ================ ================

Routed and extracted, the register arrives 0.32 ns closer to the mean than
on 04a7a39, far more than the 56 ps that global route showed, and the
spread is 0.23 ns smaller, below the release's 1.594 ns. Where the time was
gained along the path was not traced.

The repair rounds took 13 and 10 minutes and the fix stage 5. The first
repair round added four macro delay cells and shortened one; the second
left setup at +0.075 ns and hold at +0.022 ns at the fast corner, with no
slew miss; the fix stage moved the same two ingress port registers as
before and resized one driver. The own checks (``make checks``) passed on
the finished database: scan shift through all 16 chains, the four-state
reset, the target report (scheduler pick path +0.450 ns) and the clock
report, which gives a macro clock advance of 0.439 to 0.589 ns (mean
0.499 ns) at the slow corner and 0.222 ns mean at the fast corner, and a
register arrival spread of 1.442 ns.

``make eco-finish`` grafted the ECO revision onto the fix stage's database
(304 cells added and 55 moved, 359 of the 400 allowed, 0 router
violations, 0 base cells moved, setup +0.021 ns on its own extraction).
The whole sign-off run on the base's finished database (run
signoff_b9e76a0) ended with SIGNOFF PASS. The one on the ECO revision's
(run signoff_eco_b9e76a0) passed every check of the design and failed the
record check, which compares the run's main figures with those in
runs/signoff.csv:

::

    SIGNOFF PASS rmc_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    FAIL  record       19 of 20 items passed, 0 s
            fail eco_cells_touched: 359, recorded as 367 (within 7.34)
    SIGNOFF FAIL rmc_top_eco (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

The recorded count was that of the release build's ECO graft (367 cells
added and moved); this graft touches 359. The figure was renewed with
``signoff run signoff/rmc_top_eco.toml --record --only frozen,goals``
(together with the ECO revision's cell area, from an earlier partial run
with ``--only size,structure,placement,frozen``), and a full run on the
renewed record was started; it had not ended when this record was committed,
so the ECO revision is not signed off on this flow yet. Both full runs ran
in a separate checkout, where the command found no locked limits to compare,
so their lock checks were not applicable; the limits file is the one at the
head. The base's figures lie within the record's band, and its row of
runs/signoff.csv keeps the release's figures. The scan shift and four-state
simulations of the ECO netlist passed as well, and ``make views`` and ``make
eco-views`` wrote both revisions' views. The figures are compared below.

===================================== ================= ================= ================= =================
Figure                                Release (648b782) 04a7a39           b9e76a0           b9e76a0, ECO
===================================== ================= ================= ================= =================
sign-off verdict                      PASS, 29 checks   FAIL (clocks,     PASS, 29 checks   FAIL (record)
                                                        electrical)
setup slack, slow (ns)                +0.088            +0.020            +0.104            +0.104
hold slack, fast (ns)                 +0.032            +0.030            +0.036            +0.036
port-register skew, func / shift (ns) 0.425 / 1.154     0.325 / 1.273     0.327 / 0.951     0.328 / 0.966
clock-pin slew at typical (ps)        83.0              90.0              90.0              90.0
macro clock advance, slow (ns)        0.171 to 0.612    0.457 to 0.569    0.439 to 0.589    clock tree frozen
clk_core register arrival spread (ns) 1.594             1.722             1.442             1.457
cells, fill and decap excluded        45,365            45,292            44,915            44,858
IR drop, VDD (%)                      0.29              0.28              0.26              0.26
power, workload (mW)                  146.7             144.7             144.4             144.5
===================================== ================= ================= ================= =================

The ECO revision's spread is the sign-off run's figure, the others the
clock report's. Commit e2cbf2e adopts this flow. Against b9e76a0 it
rewrites the tree step's comment and destroys the drivers left without
loads after the pass rather than inside it. A tree stage run with it gave a
byte-identical database, and with that stage's new input hash every stage
of both builds, from synthesis to the ECO revision's final database, is up
to date at e2cbf2e (each stage's hash was computed from the commit's files
and compared). The layout picture of the base is runs/rmc_top_routed_e2cbf2e.png.

5 What limits the clock spread
==============================

The macro clock advance is met. The register arrival spread is 1.442 ns on
the final database against the specification's 0.4 ns. The register tree's
path to the lane 3 channel's south leaves still climbs from the root to the
north end of the east column gap and comes back down the gap (section 1),
whose Metal4 is shared with the lanes' data, and whose clock nets are
routed at up to twice their span. The third trial shortened one such net's
load list; the topology is the builder's. A tree built from the floorplan
for the east column gap, with its trunk entering the gap from the middle
rather than its north end, is the next step for the spread; it was not
written in this pass.

Not done: apart from b9e76a0 (section 4), the trials were not routed in
detail or signed off, and their figures are estimates on global-route
parasitics. No ``make signoff`` from a fresh clone ran on the flow of
e2cbf2e; its databases were built stage by stage, the tree stage from the
placement of the release flow, whose inputs are unchanged.
