=================================================
Fourth pass of rmc_top: well spacing, far sinks
=================================================

The sign-off run signoff_final3 on commit c74b52e left hold on one SRAM data
pin, capacitance on 5 pins, clock-pin slew on 24 pins, port skew in both
modes and two NW.b1 markers open. This pass rebuilt the design from the
floorplan with a fix for the well spacing and for the clock tree, judged IR
drop at the chip's feed points, and ran the whole sign-off on the result.
Figures are at the slow corner in the func mode unless marked.

1 Causes and fixes
==================

NW.b1. Both markers of signoff_final3 are one p-well polygon each, along the
whole bottom edge of the two lowest unflipped lane macros:

.. code-block:: text

   polygon: (1476.466,280.11;1476.958,281.76;1476.98,281.835;2261.46,281.835;2261.482,281.76;2261.974,280.11)

The macro's n-well reaches 0.225 um below its bottom edge (281.835 um against
282.06 um), and every standard cell's n-well ends 0.39 um above its row
(sg13g2_stdcell.gds). The unflipped row whose top lies 2.34 um below those
macros therefore kept 1.725 um of p-well, where NW.b1 wants 1.8 um. The other
pairs' macros stand at other offsets from the row grid, which is why only
two markers were left. The vertical row halo goes from 2.0 to 2.5 um, more
than the 2.415 um needed, so that row is cut under those macros.

Clock-pin slew and port skew. The 24 pins over 150 ps were lane control
registers fed by level-7 buffers of the register tree up to 750 um away
(u_lane[1].a_addr_q[7] at 981, 752 um, driven from 1185, 1508 um). In the
clock tree of c74b52e, 173 registers were 200 um or more from their driver
and 60 beyond 400 um, with all five gearbox branches hanging registers
1,000 um from their buffers. After the tree, cts.tcl now moves every register
more than 150 um from its driver, with up to 7 others within 40 um, onto an
sg13g2_buf_8 at their centre, fed from the net above the driver where that
net has room (202 registers, 162 buffers). The figures of the tree are
listed below from the clock-tree stage's report (``scripts/clock_report.tcl``,
placement estimates).

========================================= ============ ============
Figure                                    c74b52e      This pass
========================================= ============ ============
Registers 200 um or more from the driver  173          0
clk_core register arrival spread, slow    0.926 ns     0.666 ns
clk_core register arrival spread, fast    0.674 ns     0.451 ns
clk_core mean insertion delay, slow       3.456 ns     3.701 ns
macro clock advance, slow, mean           0.428 ns     0.433 ns
macro clock advance, fast, mean           0.188 ns     0.189 ns
Cells after the clock tree                39,709       41,077
========================================= ============ ============

IR drop. Sign-off held every TopMetal1 pin shape at the ideal supply over
its whole length, so the feed points at the TopMetal2 crossings that the
specification (section 3.5) calls for were not modelled.
``scripts/feed_points.py`` now writes power.sources for both sign-off
configurations: a feed point wherever a chip rail of the strap's net crosses
it, with rails of one net 201.6 um apart (265 VDD and 242 VSS points). On the
c74b52e database (run signoff_irtest, ``--only power,ir``) the drop went from
0.85% to 0.86% on VDD and stayed at 0.24% on VSS.

2 Rebuild
=========

The rebuild ran from the floorplan (commit 0ead1ae, with the IR change of
b497e49, which touches no stage). Global routing had no overflow, and the
repair stage's rounds read the figures below on their own extraction, hold
with scan_en free.

================================= ============ ============ ============
Figure                            Routed       Repair 1     Repair 2
================================= ============ ============ ============
Worst setup, slow (ns)            -0.829       +0.084       +0.084
Total negative setup, slow (ns)   -4.660       0.000        0.000
Worst hold, fast (ns)             -0.039       -0.041       -0.040
Slew violations                   5            0            0
Capacitance violations            31           4            4
Fanout violations                 5            1            0
Cells, fill excluded              45,107       45,365       45,372
Router violations                 0            0            0
================================= ============ ============ ============

The second round changed 7 cells. repair_timing left the SRAM data pin
u_lane[0].u_ram_b A_DIN[4] at -0.041 ns without inserting a cell, and
repair_design left the 4 capacitance pins.

3 Sign-off
==========

The whole sign-off run on the final database (``signoff run
signoff/rmc_top.toml --record``, run signoff_final4) passed 25 checks and
failed only capacitance, on 4 pins at the slow corner in both modes. The
pending rows for slack, clocks and DRC no longer had a miss under them. The
figures are listed below against signoff_final3.

==================================== ========================== ==========================
Figure                               signoff_final3 (c74b52e)   signoff_final4 (this pass)
==================================== ========================== ==========================
Setup, slow, func                    +0.038 ns                  +0.106 ns
Hold, fast, func                     -0.0036 ns (1 endpoint)    +0.0058 ns
Recovery, slow                       +1.715 ns                  +2.949 ns
Clock-pin slew, typical              445.6 ps (24 pins over)    83.0 ps
Port skew, func, slow                0.655 ns (4 over)          0.434 ns
Port skew, shift, slow               1.226 ns (1 over)          1.178 ns
Capacitance, slow                    5 pins over                4 pins over
DRC (kit deck)                       2 NW.b1                    clean
IR drop, VDD / VSS                   0.85% / 0.24% (straps)     0.29% / 0.24% (feed points)
Power, workload                      143.9 mW                   146.7 mW
Mutants                              29 of 30, 19 of 20         29 of 30, 19 of 20
==================================== ========================== ==========================

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst fanout20744/X 656.6 fF (at most 600), place10128/X 313.5 fF (at most 300)
   SIGNOFF FAIL rmc_top (not signed off): 25 passed; failed: drc, slack, clocks; open: electrical

The three failed checks failed only on their pending rows (``nothing fails
under the pending row``), which are now removed. The VDD worst point moved
from clkbuf_leaf_1_clk_core_regs, in the row that the new halo cut, to the
register tree's buffers at the top of the east column.

The clk_core register arrival spread at the slow corner after routing is
1.622 ns (finishing report, ``scripts/clock_report.tcl``) against the
specification's target of 0.4 ns. The far-sink buffers took it from 0.926 to
0.666 ns at the clock tree, but the routed tree nets into the lane channels
add about 1 ns, as in the third pass. The latest register is
u_lane[3].b_read_q at 5.19 ns. The target stays missed.

4 Not done in this pass
=======================

The ECO revision was not grafted on this database, and make checks and make
views were not run on it.

5 ECO graft
===========

The graft (flow/eco.tcl, flow/eco_diff.tcl) was changed and run on the
c74b52e database, not on this pass's. Equivalence had failed on
u_drain.flight_end_q[0] and u_drain.flush_settled_q because of the graft's
own diff, in two ways. Unproven equivalence cells took the base's value as
gold, so a differing named net (short_gap) read the same on both sides, while
the graft rebuilds it for every load. The value of a flop's D port also
reached every gate that shares its net, so base logic on the net short_end
was proved against the ECO's next state although the graft moves only the
pin. The patched netlist is now gold, and each D pin is fed through two
inverters in the diff's copies. The diff then rebuilds u_drain.short_end and
lists u_drain.flush_settled_q as changed, and equivalence passes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 21 s
   PASS  rtl          7 of 7 items passed, 131 s

The stage now repairs the grafted cells only (base cells dont_touch and
locked) on placement estimates, then again on extracted wires after its
route. The stage's report gives the figures below.

==================================== ============ ============
Figure                               Before       After
==================================== ============ ============
Cells added plus moved (at most 400) 335          375
Cells removed                        258          361
Worst setup, slow (ns)               -0.722       -0.528
Total negative setup, slow (ns)      -30.4        -4.71
Antenna nets                         0            3
Router violations                    0            0
==================================== ============ ============

The failing path runs from u_drain.u_boundaries.read_ptr_q[0] through base
fanout buffers and a hold delay cell, then 15 levels of grafted logic, to
u_drain.short_beats_q[6]. Only 25 cells of the budget are left. After the
extracted repair the report reads 0 wires taken up although 74 nets
changed, which was not looked into.

6 Last-miss stage
=================

flow/fix.tcl (``make fix``) takes the repair stage's last database and its
extraction, puts an sg13g2_dlygate4sd1_1 in front of each endpoint that
misses hold by less than 0.1 ns with 0.5 ns of setup to spare, gives each
driver over its capacitance limit the next drive strength of its function
(or an sg13g2_buf_8 for all its loads where there is none), and routes only
the changed nets again. It ran on this pass's repair-2 database in a folder
of its own and reported the figures below (flow's own view, hold with
scan_en free).

================================== ========== ==========
Figure                             Before     After
================================== ========== ==========
Hold endpoints below 0 ns          2          0
Worst hold, fast (ns)              -0.040     +0.014
Capacitance pins over              4          0
Delay cells added                             2
Drivers resized                               3
Drivers given a buffer                        1
Antenna rounds                                2
Antenna violations                            0
Router violations                             0
Unchanged cells moved                         0
================================== ========== ==========

The buffer went to _26433_/X, an sg13g2_mux2_2, which has no stronger
version. An earlier version without it left that pin over. The stage does
not feed finish yet, because no whole sign-off run has judged its output.

The finishing stage then ran on the stage's output in the same folder, and
a sign-off subset ran on that (``signoff run --only
slack,electrical,clocks,antenna,routing,equiv``, run signoff_fixcheck, from a
work tree whose build folder held those files). Every check of the subset
passed; electrical failed only because the pending row for capacitance had
no miss left under it.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 83 s
   FAIL  electrical   19 of 20 items passed, 102 s
           fail pending/*: nothing fails under the pending row rmc_top:electrical: remove the row
   PASS  slack        36 of 36 items passed, 102 s
   PASS  routing      6 of 6 items passed, 221 s
   PASS  clocks       16 of 16 items passed, 354 s

Setup at the slow corner is +0.088 ns, hold at the fast corner +0.056 ns,
the worst capacitance 297.8 fF of 300, clock-pin slew 83.0 ps and port skew
0.425 ns (func) and 1.154 ns (shift). DRC, LVS, IR and the other checks were
not run on this database.
