==================================================
First pass of rmc_top: synthesis to the clock tree
==================================================

1 Synthesis
===========

The first synthesis of the full RTL at STAGE_DEPTH 6 (commit bfd6fd4, Yosys
with the hierarchy kept, slow library, before scan) gave 24,398 cells and
10,062 flops. The drain, readback and the write staging FIFO hold two thirds
of the cells. Trial synthesis at depths 4 and 8 gave 24,041 and 25,364 cells,
because the drain parks 10 - STAGE_DEPTH beats of its own, so the depth moves
the size by less than 5%. Depth 6 was kept (doc/spec.rst, section 6).

2 Placement
===========

The placed design is shown in runs/rmc_top_place.png. The first placement
script left the lane registers to the global placer and read +0.098 ns at the
slow corner with ideal clocks, but it buffered the long macro nets weakly. The
script at commit 8b52d15 seeds each lane's registers between the DIN and DOUT
pins they serve and then places the rest timing-driven. Its report at the slow
corner, func mode, with ideal clocks and estimated wires:

.. code-block:: text

   worst setup slack, slow, func        -1.140 ns
   total negative slack, slow, func      -30.8 ns
   Path Group: asynchronous      -1.140   slack (VIOLATED)
   Path Group: clk_core          -0.218   slack (VIOLATED)
   Path Group: clk_reg            3.068   slack (MET)

The worst paths are recovery checks on the core reset net, which repair_design
had buffered as a chain of sg13g2_buf_1 cells across the die (eight stages,
7.0 ns). The worst register path misses by 0.218 ns. Commit e780ee6 adds four
passes of setup repair at placement, which resize 25 cells and add 3
buffers; the clean-checkout CI run of that commit reads +0.045 ns in both the
func and flow modes, with 35,630 cells.

3 Clock tree
============

The clock-tree stage builds both trees within the fanout limit of 8, sources
the SDC again with propagated clocks and repairs setup and hold at both
corners. Its report:

.. code-block:: text

   worst max slack, slow             0.030 ns
   worst min slack, slow             0.028 ns
   worst max slack, fast             2.158 ns
   worst min slack, fast            -0.021 ns
   total negative min, fast         -0.151 ns
   cells                             42141

Repair rebuffered the reset net, so the recovery misses are gone. The clk_core
tree has up to 3.55 ns of insertion delay, and the report's setup skew reaches
2.15 ns between the ingress and its clock gates. These are figures from
estimated wires. Routing has not been run on this database yet.

4 Routing and sign-off
======================

The routed pass ran on the clock tree of the section 2 placement, which
lacks the setup repair that commit e780ee6 adds at placement, with the
clock-tree, routing and finishing scripts committed after it. Global routing finished with no
overflow; detailed routing ended with no violation (DRT-0199, 0 violations,
7 min 18 s on 8 threads), and antenna repair left 21 nets. The finishing stage
inserted 181,022 fill cells and streamed the GDS. Its own report at both
corners, with extracted parasitics:

.. code-block:: text

   worst max slack, slow            -0.503 ns
   total negative max, slow         -6.377 ns
   worst min slack, slow            -0.165 ns
   worst min slack, fast            -0.368 ns
   cells, fill excluded              44418

The clock report (scripts/clock_report.tcl) on the routed database gives a
macro clock advance of 0.435 ns at the slow corner and 0.192 ns at the fast
corner, with 508 of the 948 macro DIN and ADDR pins behind a delay cell and
the worst hold slack at those pins +0.039 and +0.005 ns.

``signoff run --only timing,layout,logic`` on that database (run
signoff_pass1) passed placement, macros, grid, routing, corners, sdc,
constrained and exceptions. Its misses:

.. code-block:: text

   recovery/func/slow_1p08V_125C: -1.0816 ns, u_core_reset.stage[1] to u_lane[4].read_data[20]/RESET_B
   hold/func/fast_1p32V_m40C: -0.2973 ns, 186 of 21112 endpoints (scan inputs)
   slew/func/typ_1p20V_25C: 660.79 ps (at most 150) at 12 clock pins
   antenna: 21 nets, worst ratio 959.67 on Metal4
   parasitics: 29 spare-cell tie nets not routed
   equiv, rtl, structure, crossings, power: final.v: Cannot add cell spare_tie_0 because a signal with the same name was already created

The last fault comes from the spare cells: each tie cell and its net had one
name. The placement script now names the nets spare_tie_net_N, and the next
pass will show whether the logic checks then run. The recovery miss is the core
reset net, which the setup repair of commit e780ee6 addresses at placement.
The hold misses are on scan inputs, which the flow mode leaves to the repair
after the tree. Each miss stands in signoff/pending.

5 Not run
=========

DRC and LVS on the GDS, gate simulation, the IR-drop analysis and the
project's own scan shift and four-state simulations were not run in this pass.
