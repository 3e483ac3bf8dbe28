=====================================
Third pass of rmc_top: burning misses
=====================================

The sign-off run signoff_final on the second pass (commit 8ad04d9) left
recovery, setup, hold, slew, capacitance, clock-pin slew and NW.b1 open.
This pass rebuilt the design from synthesis with one fix for each class,
added a repair stage on the routed database, and ran the whole sign-off
twice. Figures are at the slow corner in the func mode unless marked.

1 Causes and fixes
==================

The fixes below went into one rebuild (commits e3b5133, a600d3e and 28541a2).

Recovery. The core reset reached 9,728 flops through chains of
sg13g2_buf_1 that placement repair had built, with 1.3 to 1.9 ns of slew.
Data registers that are loaded before they are read lost their reset
(specification 2.2), which took the core reset net to 1,869 flops. The reset
nets are kept from timing-driven placement and then built as buffer trees
from the placed reset pins (place.tcl). At placement the worst recovery
slack went from a miss to +4.111 ns.

Host input setup. The readback's request registers sat about 1 mm from the
north pins. A placement region for them made the global placer diverge:

.. code-block:: text

   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The 147 cells that host inputs reach through three gates are therefore set
under their pins and held while the rest is placed.

NW.b1. Rows keep 2 um from the macros vertically (floorplan.tcl). The row
whose top edge meets the keep-out is also shortened, because the keep-out's
Metal1 obstruction cut its VSS rail (check_place found two unconnected
repair buffers there).

Tie cells. Tied pins are split by location into groups of at most 8 (the
fanout limit), so 1,801 tie cells serve 10,590 tied pins (second pass: 2,785
cells for 2,731 pins). An earlier version that destroyed the surplus cells
of repair_tie_fanout left the timer's network broken:

.. code-block:: text

   [CRITICAL ORD-2008] unknown master term type

Scan enable. The flow mode has no setup check from scan_en, which both
signed-off modes hold constant (specification 2.3).

Slew and capacitance. Repair at global route keeps a 20% margin, and the
new repair stage (section 4) repairs on extracted wires.

Channel utilization (standard cells over the channel's rows, fill
excluded) and tie cells per channel, from ``scripts/target_report.tcl``, are
listed below for the final database of the second pass (8ad04d9) and the
database after the second repair round of this pass.

====== ================ ================ ============ ============
Lane   Second pass (%)  This pass (%)    Ties before  Ties after
====== ================ ================ ============ ============
0      37.2             35.7             414          82
1      40.4             36.2             412          79
2      38.7             33.9             413          79
3      35.1             33.7             414          82
4      37.8             38.8             412          82
5      42.0             38.0             412          80
====== ================ ================ ============ ============

Hold delay cells fell from 4,728 (second pass) to 3,376, and all routed
cells from 45,893 to 43,881.

2 Clock tree
============

The tree builder now routes round the macros (-obstruction_aware), with leaf
clusters within 40 um, buffers every 100 um on trunks, and clock wires
estimated and routed on Metal3 to Metal5. On the second pass's placement the
estimated clk_core register arrival range at the slow corner fell from 3.22
to 4.44 ns to 3.44 to 4.28 ns. Two variants were measured on the same
placement and rejected:

========================================= ============================= ===========
Variant                                   Register arrival, slow (ns)   Spread (ns)
========================================= ============================= ===========
builder defaults of the second pass       3.216 to 4.435                1.219
obstruction-aware, 40 um, 100 um, M3-M5   3.438 to 4.283 (M4-M5 est.)   0.845
same, -no_insertion_delay                 2.454 to 5.091                2.637
same, repair_clock_nets 250 um            2.678 to 7.045                4.367
========================================= ============================= ===========

On the rebuilt design the spread was 0.926 ns at the tree stage and 1.584 ns
on extracted wires (final report of the routed database before repair). The
latest registers are the lane control registers in the channels (up to
5.28 ns) and branches of the drain, readback and scheduler. Their clock
reaches them from a level-7 buffer outside the channel over a routed net of
about 0.47 pF with five loads, against an estimate that took the straight
distance. The builder's balancing also puts 14 sg13g2_buf_16 delay buffers
(about 1.3 ns) at the root of the register tree. The spread target of
0.4 ns, the clock-pin slew limit on 24 lane control pins and the port skew
on 4 ingress port registers stay open (signoff/pending, clocks).

3 Routing
=========

Global routing ended with no overflow (Metal2 41%, Metal3 47%, Metal4 17%,
Metal5 18%). On global-route parasitics hold was -0.701 ns at the fast
corner on 1,212 endpoints before repair (second pass: -0.707 ns on 1,489),
first at u_lane[4].b_read_q/SCD, and -0.027 ns after. Hold repair at global
route took about 15 minutes (second pass: 55). Detailed routing ended with
0 violations.

.. code-block:: text

   before repair, worst max, slow     -0.697 ns
   before repair, worst min, fast     -0.701 ns
   worst max slack, slow             -0.138 ns
   worst min slack, fast             -0.027 ns

The finishing report on the routed database (extracted, before the repair
stage) gave -0.390 ns setup at the slow corner, from u_drain.u_gearbox
.queued_q[1] (clock 4.639 ns) to u_write_stage.g_entry[2].entry_q[81]
(clock 3.206 ns), and -0.059 ns hold at the fast corner.

4 Repair stage on the routed database
=====================================

The ECO attempts of the second pass stopped on DRT-1010 at nets they had not
touched. The cause is extract_parasitics, which rewrites every routed wire
in driver-to-load order. The router reads a turn into an extended end point
of that order as one slanted segment. Extraction alone on 7_route.odb,
followed by detailed_route, reproduces the error, and 2,870 nets (the port
and SRAM pin nets) are misread after extraction, none before. The repair
stage (flow/repair.tcl) therefore extracts copies of the wires and puts the
router's own wires back. It repairs with every placed cell locked, takes up
the wires of the nets whose pins or cells changed, routes them back
incrementally and fails on a router violation or a moved cell.

The first round on the rebuilt database (commit 81f366d):

.. code-block:: text

                                            before      after
   worst setup slack, slow (ns)             -0.390     -0.132
   worst hold slack, fast (ns)              -0.059     -0.030
   max slew violations                           5         52
   max capacitance violations                   27         10
   cells added                                            357
   wires taken up                                         211
   router violations                                        0

The slew misses rose, on new fanout buffers at the roots of the reset trees
whose routed nets were only estimated when they were sized, and on antenna
diodes. Two nets kept antenna violations after three rounds. The stage now
runs twice (the second round sees the first round's nets extracted), allows
five antenna rounds, and gives a tie cell whose shared net misses a pin's
slew limit a second cell beside that pin (SRAM mask pins allow 0.38 ns at
the fast corner).

5 Sign-off
==========

Run signoff_third (``signoff run signoff/rmc_top.toml --record``) on the
final database of commit 81f366d, one repair round:

.. code-block:: text

   FAIL  antenna      net10415 on Metal4 (ratio 616.10, at most 200.00), net17439 on Metal3 (ratio 346.38)
   OPEN  electrical   slew 50 pins over; worst reset_tree_buffer_23/A 4.093 ns (at most 2.507); capacitance 9 pins, worst fanout18972/X 652.1 fF
   OPEN  electrical   slew/typ: u_lane[4].u_ram_b.u_macro/A_BM[23] 0.5322 ns (at most 0.476)
   FAIL  slack        nothing fails under the pending row rmc_top:slack: remove the row
   OPEN  clocks       port_skew/func/slow/clk_core: 0.66857 ns (at most 0.5), u_ingress.valid_q/CLK at 4.411, mean 3.743; 4 of 2563 port registers
   OPEN  clocks       slew/typ: 450.89 ps (at most 150), u_lane[4].a_addr_q[4]/CLK; 24 of 10052 pins over
   OPEN  clocks       port_skew/shift/slow/clk_core: 1.2577 ns (at most 1.2), u_lane[3].b_read_q/CLK
   OPEN  drc          rule/NW.b1: 2 at (1869.22, 280.97), (1004.74, 280.97)
   SIGNOFF FAIL rmc_top (not signed off): 24 passed; failed: antenna, slack; open: drc, clocks, electrical

Setup (+0.019 ns, recovery included) and hold (+0.011 ns) now pass in both
modes at every corner. The two NW.b1 markers lie under an unflipped lane
macro, at an sg13g2_buf_16 clock leaf buffer and an sg13g2_buf_8 macro clock
buffer in the row whose top edge is 2.34 um below the macro. The other cells
of that row pass, so the buffers' n-well reaches further than theirs.

The repair stage then ran twice (commit of this record). Its second round,
on the first round's extracted result:

.. code-block:: text

                                            before      after
   worst setup slack, slow (ns)             -0.127      0.061
   worst hold slack, fast (ns)              -0.034     -0.043
   max slew violations                          48          0
   max capacitance violations                   11          6
   max fanout violations                         8          5
   cells added                                             73
   antenna violations                                       0
   router violations                                        0

These are the stage's own figures, with hold read with scan_en free. The
whole sign-off run on the final database of commit c74b52e (run
signoff_final3) gave:

.. code-block:: text

   PASS  antenna, slew, fanout, setup and recovery in both modes at every corner
   FAIL  slack        hold/func/fast_1p32V_m40C: -0.003559 ns, u_lane[0].write_data_q[10]/Q to u_lane[0].u_ram_a.u_macro/A_DIN[10]; 1 of 21112 endpoints
   OPEN  electrical   capacitance/func/slow: 5 pins over; worst fanout19176/X 736.2 fF (at most 600)
   OPEN  clocks       slew/typ 445.63 ps on 24 pins; port_skew func 0.65524 ns, shift 1.2256 ns
   OPEN  drc          rule/NW.b1: 2 at (1869.22, 280.97), (1004.74, 280.97)
   SIGNOFF FAIL rmc_top (not signed off): 24 passed; failed: antenna (stale pending row), slack; open: drc, clocks, electrical

The own checks (make checks) were not run on this database. CI passed on
commit c74b52e (placed netlist: scan shift and four-state pass).

6 ECO revision
==============

The ECO stage (flow/eco.tcl with flow/eco_diff.tcl) proves the base and
patched netlists equal register by register with Yosys, with named nets
that exist in the routed database as cut points, and grafts the cones that
differ onto the routed database: 47 changed registers and 30 rebuilt nets in
u_drain, and the new registers near_q and steady_q on two spare flops of
one clock leaf, in a scan chain. It was developed and run only on the routed
database before the repair stage (7_route.odb), not on the repaired one that
``make eco`` now names. There:

.. code-block:: text

   cells added / moved / removed        314 / 7 / 258   (added + moved 321, at most 400)
   spare cells used                     94
   router violations, base cells moved  0, 0
   PASS  frozen   5 of 5 items passed
   FAIL  equiv    2 of 10054 registers differ: u_drain.flight_end_q[0], u_drain.flush_settled_q
   FAIL  slack    setup func slow -0.678 ns, u_drain.u_boundaries.read_ptr_q[0] to u_drain.short_beats_q[6]/D

The two registers that differ keep their base cones in the database, and
the diff proved their D nets equal as cut points, so the cause is not found.
The ECO's sign-off, views and release are open.

7 Not done or not checked
=========================

- The clock tree is the stock builder with settings. Trunks placed by hand
  in the column gap and channels were not built.
- Mutant 4 (``~read_row[0]`` stuck at 1 in u_tier1_ctrl) survives. A bench
  monitor that checks that every macro read is captured caught it on a
  hand-made copy of the mutant, but it binds into the SRAM and clock-gate
  models, which the design check rejects (bench/inside), so it is not in
  the repository. Mutant 98 (entry 2's size rewritten at every push in
  u_drain.u_blocks) survives. No run reaches a push while an older short
  block waits for the gearbox, since the drain waits for the gearbox after
  each short block. Mutant 15 is killed by the new run faw.
- The runs faw and short_blocks are an extra bench, since the design's bench
  holds the 12 runs that the tool allows. They count for mutants and
  coverage, but not at a release.
