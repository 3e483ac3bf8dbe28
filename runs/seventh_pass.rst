=============================================
Seventh pass of rmc_top: tapped macro feeds
=============================================

The sixth pass (runs/sixth_pass.rst) left the tapped SRAM clock feeds of
commit 98c41c0 stopped in the routing stage, and the flow reverted to
release 1.0. This pass found why the routing stage stopped, brought the
tapped feeds back, and rebuilt the base from the tree stage's database of
98c41c0 (the tree stage's inputs are unchanged, so ``make`` kept it). Three
further faults showed on the way, each with its own change. The base then
met the macro clock advance and passed its whole sign-off run, but the ECO
revision grafted on it failed clock port skew in the shift mode by 10 ps,
so the flow was reverted to release 1.0 again (commit 488676d). Figures are
at the slow corner in the func mode unless marked.

1 Why the routing stage stopped
===============================

The routing stage of 98c41c0 was run again in a scratch folder up to its
hold repair, and the database after the repair and the incremental global
route was written out. A whole global route of that database (a session with
the routing stage's layer settings, ``global_route -congestion_iterations
30``) ended with no overflow on any layer:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          303743        125405           41.29%             0 /  0 /  0
    Metal3          539643        255099           47.27%             0 /  0 /  0
    Metal4          759798        131657           17.33%             0 /  0 /  0
    Metal5          889877        160230           18.01%             0 /  0 /  0
    Total          2493061        672391           26.97%             0 /  0 /  0

So the placement after hold repair (about 1,800 cells added) is routable;
the incremental route, which routes only the changed nets round the routes
already there, left overflow (GRT-0115) that it could not clear. The
incremental router writes no congestion report, so where it overflowed was
not read. The detailed router refuses guides that the global router has
marked congested, which accounts for the DRT-0352 of the earlier scratch
run; that run was not read further.

2 Changes
=========

=========== ============================================================ =========================
Commit      Change                                                       Found on
=========== ============================================================ =========================
420393a     The feeds of 98c41c0 come back: each SRAM's ``sg13g2_buf_8`` the sixth pass (runs/sixth_pass.rst)
            fed through an ``sg13g2_buf_4`` tap beside a register-tree
            net's driver, and the fix stage's 97% capacitance margin.
420393a     ``flow/route.tcl``: after hold repair the whole design is    section 1
            routed again globally, and overflow stops the stage.
420393a     ``flow/fix.tcl``: every choice is made on the extraction     the fix stage of this
            before the first edit, and resizes come before inserted      build: six capacitance
            buffers.                                                     pins, EST-0104 at the
                                                                         first resize after an
                                                                         inserted buffer
420393a     ``flow/repair.tcl``: a macro less than 0.42 ns ahead has the the first repair round:
            delay cell in front of its clock buffer changed for a        lane 5 macros at 0.364
            shorter one, where that brings it within 0.44 to 0.58 ns.    and 0.359 ns
a8b7121     ``flow/fix.tcl``: a port register more than 0.45 ns after    the sign-off run on the
            the clk_core mean moves to the register-tree net within      build of 420393a
            150 um, with fewer than 8 loads, whose registers arrive      (section 4)
            closest to the mean.
=========== ============================================================ =========================

3 Build
=======

The stages ran from the tree stage's database of 98c41c0 with 8 threads
(the fix stage's second run with 6).

========================= ============= ========== ==================================
Stage                     Output        Time       Figures (stage report)
========================= ============= ========== ==================================
routing                   7_route.odb   49 min     global route 0 overflow before and
                                                   after hold repair; router 0
                                                   violations; antenna 0
repair, first round       7_repair.odb  26 min     setup -0.998 to +0.079 ns, hold
                                                   fast -0.069 to -0.011 ns; 3 macro
                                                   delay cells added, 3 shortened
repair, second round      7_repair2.odb 10 min     setup +0.070 ns, hold fast
                                                   +0.027 ns
fix (a8b7121)             7_fix.odb     12 min     7 capacitance pins over 97% to 0;
                                                   2 port registers moved; 0 router
                                                   and antenna violations
finishing                 8_final.odb   2 min
========================= ============= ========== ==================================

At global route, the repair left setup -0.080 ns and hold -0.392 ns at the
fast corner (release: +0.014 ns and -0.272 ns); the repair rounds on the
extraction then closed both. The macro clock advance on each round's
extraction (stage logs) is listed below.

======================== ======== ============ ============ ===================
Macro                    Release  First round  Second round Change in the first
                                  (before)     (before)     round
======================== ======== ============ ============ ===================
u_desc.u_ram             0.263    0.596        0.481        ``sg13g2_buf_2`` added
u_lane[0].u_ram_a        0.418    0.630        0.539        ``sg13g2_buf_2`` added
u_lane[0].u_ram_b        0.380    0.621        0.531        ``sg13g2_buf_2`` added
u_lane[1].u_ram_a        0.440    0.409        0.415
u_lane[1].u_ram_b        0.440    0.464        0.467
u_lane[2].u_ram_a        0.540    0.406        0.552        ``sd1`` to ``buf_2``
u_lane[2].u_ram_b        0.540    0.429        0.435
u_lane[3].u_ram_a        0.570    0.463        0.450
u_lane[3].u_ram_b        0.360    0.446        0.435
u_lane[4].u_ram_a        0.231    0.561        0.568
u_lane[4].u_ram_b        0.447    0.561        0.570
u_lane[5].u_ram_a        0.171    0.364        0.481        ``sd1`` to ``buf_2``
u_lane[5].u_ram_b        0.612    0.359        0.484        ``sd1`` to ``buf_2``
======================== ======== ============ ============ ===================

``u_lane[1].u_ram_a`` had no delay cell in front of its buffer, so it was
left at 0.409 ns. The clock report of the finished database
(``make checks``) gives 0.433 to 0.599 ns (mean 0.505 ns) at the slow corner
and 0.211 to 0.266 ns at the fast corner.

4 Sign-off
==========

The first sign-off run, on the build of 420393a (``signoff run
signoff/rmc_top.toml --record``), failed one item. It was stopped during
its DRC deck, once the cause was known, so it wrote no report; the 26
other checks that had ended by then, slack, electrical, LVS and IR among
them, had passed. Its --record line had not been reached, so
runs/signoff.csv kept the release's figures.

::

    FAIL  clocks       15 of 16 items passed, 453 s
            fail port_skew/func/slow_1p08V_125C/clk_core: 0.58535 ns (at most 0.5), u_ingress.trigger_q$_DFF_PN0_/CLK at 4.559, mean 3.974; 2 of 2563 port registers over

The shift mode's port skew, which the first build of the sixth pass had
failed, passed, with the taps now between the feed wires and the trunk
nets; whether the taps alone made that difference was not tested. The
two late port registers, ``u_ingress.trigger_q`` (0.611 ns after the mean
on the flow's extraction) and ``u_ingress.valid_q`` (0.592 ns), hang on
leaves of the register tree's northeast branch, whose leaves near
(2,200, 1,480) um all arrive about 0.61 ns after the mean, while leaves of
another branch within 120 um arrive within 0.03 ns of it. On the path to
``trigger_q`` the wire of ``clknet_2_1_1_clk_core_regs`` (one load, 204 um
apart) read 0.236 pF against 0.172 pF in the release, and
``clknet_1_0_3_clk_core_regs`` 0.238 pF against 0.186 pF with its tap;
together they put ``trigger_q`` 0.118 ns later than in the release (flow
timer, same corner). The clock nets are now routed in the whole global
route after hold repair, among the hold cells, which is the likely cause of
the longer wire; it was not traced further. The release had the same
register as its worst port register, at 0.425 ns.

Commit a8b7121 made the fix stage move such port registers (section 2).
It moved ``u_ingress.valid_q`` to ``clknet_7_17_0_clk_core_regs`` (its
registers 0.248 ns after the mean) and ``u_ingress.trigger_q`` to
``clknet_leaf_233_clk_core_regs`` (0.018 ns). Before the move both had at
least 0.43 ns of hold slack at the fast corner on the paths they launch and
1.25 ns of setup slack at their inputs. The whole sign-off run on the
finished database of a8b7121 (run signoff_a8b7121, ``signoff run
signoff/rmc_top.toml --record``) ended with SIGNOFF PASS.

::

    SIGNOFF PASS rmc_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks (``make checks``) passed on the same database: scan shift
through all 16 chains, four-state reset, and the target report (pick path
+0.400 ns). It is compared with the release below.

===================================== ================= =================
Figure                                Release (648b782) a8b7121
===================================== ================= =================
sign-off verdict                      PASS, 29 checks   PASS, 29 checks
setup slack, slow (ns)                +0.088            +0.096
hold slack, fast (ns)                 +0.032            +0.010
port-register skew, func / shift (ns) 0.425 / 1.154     0.364 / 1.198
clock-pin slew at typical (ps)        83.0              95.5
clk_core mean arrival, slow (ns)      4.010             3.974
macro clock advance, slow (ns)        0.171 to 0.612    0.433 to 0.599
macro clock advance, fast (ns)        0.176 mean        0.211 to 0.266
clk_core register arrival spread (ns) 1.594             1.744
macro DIN and ADDR pins behind a      688               596
delay cell
hold cells                            4,935             4,793
cells, fill and decap excluded        45,365            45,146
scheduler pick path slack (ns)        +0.560            +0.400
IR drop, VDD (%)                      0.29              0.28
power, workload (mW)                  146.7             144.7
===================================== ================= =================

The macro clock advance of the specification (0.4 to 0.6 ns for every
macro at the slow corner) is met. The register arrival spread is not, and
it is 0.15 ns worse than the release's. The shift mode's port skew is
1.198 ns against its limit of 1.2 ns, at ``u_lane[3].b_read_q`` as in the
release, so that limit has 2 ps left.

5 ECO revision
==============

``make eco-finish`` grafted the ECO revision onto the fix stage's database
of a8b7121. The stage report: 305 cells added and 56 moved (361 of the
400 allowed), 361 removed, 0 router violations, 0 base cells moved, and on
its own extraction a worst setup slack of -0.040 ns at the slow corner, at
``u_drain.desc_wr_addr[7]`` (the base read +0.064 ns there). That path
runs from the boundary queue's read pointer through base cells, among them
two ``sg13g2_dlygate4sd3_1`` hold cells and a ``sg13g2_buf_1`` with 8 loads,
which the graft's repair leaves alone (it marks base cells dont_touch).

The whole sign-off run on the ECO revision's finished database (run
signoff_eco_a8b7121, ``signoff run signoff/rmc_top_eco.toml --record``)
read that path as passing, but failed one clock item.

::

    FAIL  clocks       15 of 16 items passed, 523 s
            fail port_skew/shift/slow_1p08V_125C/clk_core: 1.2102 ns (at most 1.2), u_lane[3].b_read_q$_DFF_PN0_/CLK at 5.185, mean 3.975; 1 of 30 port registers over
    SIGNOFF FAIL rmc_top_eco (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record

===================================== ================= =================
Figure                                Release ECO       ECO on a8b7121
===================================== ================= =================
sign-off verdict                      PASS, 30 checks   FAIL (clocks)
setup slack, slow (ns)                +0.088            +0.094
hold slack, fast (ns)                 +0.032            +0.009
port-register skew, func / shift (ns) 0.429 / 1.164     0.366 / 1.210
clock-pin slew at typical (ps)        83.2              95.5
clk_core register arrival spread (ns) 1.604             1.758
ECO cells added and moved             367               361
power, workload (mW)                  146.8             144.8
===================================== ================= =================

The frozen check found 0 changes to the clock tree's cells, but
``u_lane[3].b_read_q`` arrived 14 ps later than in the base (5.185 against
5.171 ns). The likely cause is that the graft's detailed routing also
reroutes neighbouring clock wires ('signoff help closing' notes that the
router moves neighbours and clock trunks); the wires were not compared. The base had left 2 ps of the 1.2 ns limit there. The fix stage's
move cannot mend it: every register-tree net within 150 um of that
register arrives 1.25 to 1.36 ns after the mean (flow timer on the base's
final database), since the leaves of the lane 3 channel's south side are
late as a whole. The shift mode's limit is wider than the func mode's
(1.2 ns against 0.5 ns), but these registers have two to four times the
func mode's worst offset.

6 Revert and what follows
=========================

No flow of this pass gives a signed-off ECO revision, and no change that
would mend the shift skew could be built, signed off and grafted again in
the time left, so commit 488676d reverted the flow files to those of
648b782. On the release build's folder, ``make finish`` and ``make
eco-finish`` at that commit report every stage up to date, so
``make signoff`` at the head rebuilds release 1.0. Both runs of a8b7121
had rewritten runs/signoff.csv with their figures (``--record``); the file
keeps the release's figures, which the head's flow gives.

This counts as the second attempt at the macro clock advance: the base met
it at sign-off, and what broke is the clock spread that it made worse. The
clock spread of this build (1.744 ns routed, release 1.594 ns) most
likely comes from the routing stage: the whole global route after hold
repair routes the clock nets again among some 1,800 hold cells, and on the
one path traced (to ``u_ingress.trigger_q``) a trunk net with a single load
took 64 fF more wire than in the release. No other clock net was
compared. The next step is a route that keeps the clock
nets' first routes while it routes the hold cells, and then the same
feeds, trims and port-register move; at least 0.05 ns of shift-mode margin
is needed so that the ECO's reroute of neighbouring clock wires leaves it
passing.

After the revert, the routing stage of 98c41c0 was run once more in the
scratch folder up to its hold repair, with the incremental route after it
given 30 congestion iterations (``global_route -end_incremental
-congestion_iterations 30 -allow_congestion``). It left an overflow of 2 on
Metal4 and none on the other layers:

::

    Metal4          759798        133143           17.52%             0 /  1 /  2
    Total          2493061        674053           27.04%             0 /  1 /  2

So the incremental route, which keeps the clock nets' routes, comes within
two router cells of a clean route. In the earlier scratch run with
``-allow_congestion`` on the incremental routes, ``repair_antennas`` still
ran its own routes without that flag, which is one possible source of the
congested guides; that was not tested. Where the two overflows lie was not
read.

Not done: no ``make signoff`` from a fresh clone ran on the flow of
a8b7121. Its databases were built stage by stage in one build folder,
whose stages up to placement came from the release flow (``make`` found
them up to date by the contents of their inputs) and whose tree stage came
from commit 98c41c0, whose tree script a8b7121 kept. The views of the
base were written (``make views``), and the ECO revision's were not. The
layout picture of the a8b7121 base is runs/rmc_top_routed_a8b7121.png.
