==================================
Second pass of rmc_top: to the GDS
==================================

1 Clock tree
============

The first routed pass showed the clk_reg tree arriving about 2.1 ns before
clk_core, which caused the removal misses between the domains, and the SRAM
clock pins on long trunk wires, which broke the clock-pin slew limit. The
clock-tree script of commit 3d3d351 chains two sg13g2_dlygate4sd3_1 cells at
the clk_reg root and hangs each SRAM clock pin on an sg13g2_buf_8 of its own,
fed from the tree net that gives the planned advance. Slew and capacitance
are repaired after the tree with test_mode free, which cleared the 31
violators that the cloned clock gates had left on their enables.

.. code-block:: text

   clk_reg root chain: 2 cells, mean register arrival -0.034 ns from clk_core's at the slow corner
   worst max slack, slow             0.106 ns
   worst min slack, fast             0.034 ns
   cells                             41752

A variant that took the SRAM clock pins off the net before the tree builder
ran was tried on the same placement. The builder still balanced the clock
gates against the registers with 86 delay buffers, and the register arrival
spread rose from 1.14 to 1.74 ns at the slow corner, so it was not adopted.

2 Routing
=========

Global routing ended with no overflow (Metal2 44%, Metal3 46% of the derated
tracks). On global-route parasitics the worst hold slack fell from +0.034 to
-0.707 ns at the fast corner, on 1,489 endpoints. The cause is the clock
wires. The macros block Metal1 to Metal4 and Metal5 runs horizontally, so a
clock net that crosses a macro column detours through the channels. The
placement estimate gave 0.057, 0.068 and 0.263 pF on three nets of the
clock path to u_lane[5].b_read_q, and global routing gave 0.164, 0.209 and
0.481 pF, which delays that branch by about 0.6 ns at the fast corner. Hold
repair on global-route parasitics (route.tcl, commit 3d3d351) inserted the
delay cells in about 55 minutes on one thread.

.. code-block:: text

   before repair, worst max, slow     -0.407 ns
   before repair, worst min, fast     -0.707 ns
   worst max slack, slow            -0.107 ns
   worst min slack, fast            -0.249 ns

Detailed routing ended with 0 violations. Antenna repair after it took three
rounds (24, 3 and 2 nets) to reach 0. The finishing stage inserted 179,889
fill cells and streamed the GDS. Its report, with the nominal extraction
scaled to 1.12 (slow) and 0.88 (fast) of its capacitance:

.. code-block:: text

   worst max slack, slow            -0.986 ns   (flow mode, scan_en timed at 8.333 ns)
   total negative max, slow        -62.038 ns
   worst min slack, slow            -0.084 ns
   worst min slack, fast            -0.139 ns
   cells, fill excluded              45893

3 ECO attempts
==============

An ECO stage on the routed database (commit 12c33c4) repaired slew, setup
and hold on extracted wires with the same scaling. It cleared every miss on
the repair's own figures (setup +0.055 ns, hold +0.041 ns), but the changed
design could not be routed back. The detailed router stopped on wires that
it read back from the database, at pins of nets that the repair had not
touched:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(153.12, 0.84) end=(152.64, 12.18), layer Metal2 on net scan_out[1]

Two variants of the script, which were not committed, took up the wires of
every net. Incremental global routing of all of them did not finish in ten
minutes. Routing the whole design again on new guides finished clean, but
the new wires left setup at -5.467 ns and recovery at -1.591 ns, far worse
than the routed database. A third variant, also not committed, took up
the wires of the nets that the router named and ran it again. Each of nine
runs named 9 to 41 new nets. Taking up every net at a port or SRAM pin
(5,052 nets) let the router read the database, but its first two iterations
held about 500,000 violations, so it was stopped. Commit 8ad04d9 takes the
stage out of the flow, and the results below are those of the routed
database without it.

4 Sign-off
==========

``signoff run signoff/rmc_top.toml --record`` (run signoff_final) on the
database of commit 8ad04d9 ran every check in both modes at the slow,
typical and fast corners. Lock, design, size, structure, placement, bench,
crossings, grid, antenna, equivalence, parasitics, corners, macros, coverage,
gate simulation, mutants, constrained, exceptions, power, sdc, routing, rtl,
IR drop and LVS passed. The misses, each with a row in signoff/pending:

.. code-block:: text

   recovery/func/slow_1p08V_125C: -0.83717 ns, u_core_reset.stage[1]$_DFF_P_/Q to u_lane[4].read_data[20]$_DFF_PN0_/RESET_B; 21 of 10046 endpoints miss
   setup/func/slow_1p08V_125C: -0.32008 ns, host_req_addr[21] to u_readback.req_addr_q[21]$_DFFE_PN0P_/D; 18 of 21116 endpoints miss
   hold/func/fast_1p32V_m40C: -0.096435 ns, u_ingress.data_s2_q[354]$_DFF_PN0_/Q to u_ingress.write_data[354]$_DFF_PN0_/SCD; 19 of 21112 endpoints miss
   slew/func/slow_1p08V_125C: 62 pins over; worst u_lane[0].a_addr_q[2]$_DFF_PN0_/D 3.309 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C: 51 pins over; worst place12207/X 826 fF (at most 600)
   slew/func/typ_1p20V_25C: 266.68 ps (at most 150), u_ingress.data_q[313]$_DFF_PN0_/CLK; 15 of 10052 pins over
   rule/NW.b1: 260 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2051.91, 1458.35)

The recovery miss is the core reset tree. Placement buffered it as chains
of sg13g2_buf_1 cells with 1.3 to 1.9 ns of slew, and repair at global route
read it as met. The NW.b1 markers lie along the top edge of the east SRAM
column. The row above an unflipped macro starts 1.08 um above it and is
mirrored, so the cells' n-well comes within 1.8 um of the macro's. A
vertical row halo of 2 um in floorplan.tcl removes that row. The ECO stage
cut the rows so and legalized the cells on them, but DRC was not run on its
layout.

5 Own checks
============

``make checks`` on the same database:

============================================== ==================================================
Check                                          Result
============================================== ==================================================
Scan shift, 16 chains of the final netlist     pass (659 to 655 flops, clk_reg chain 203)
Four-state reset, final netlist (Icarus)       pass, no unknown control output after edge 5
Utilization over the core less the keep-out    57.5% routed (53.1% placed)
Stop path, free count to stop register         +4.984 ns slow
Stop path, stop register to acq_stop           +1.560 ns slow
Scheduler pick path                            +0.539 ns slow
============================================== ==================================================

The clock report (scripts/clock_report.tcl, corner SPEFs) gives the figures
below.

============================================== ================== ==================
Figure                                         Slow (ns)          Fast (ns)
============================================== ================== ==================
clk_core mean insertion delay                  3.234              1.401
clk_core register arrival spread               1.381              0.782
clk_reg mean insertion delay                   3.203              1.254
clk_reg register arrival spread                0.185              0.074
Macro clock advance, mean (plan 0.5)           0.417              0.181
Phase error clk_reg to clk_core, worst         0.430              0.367
Phase error clk_core to clk_reg, worst         0.290              0.274
Port registers from the mean, west             -0.391 to +0.312   -0.147 to +0.231
Port registers from the mean, east             -0.462 to +0.309   -0.213 to +0.171
Port registers from the mean, north            -0.302 to +0.309   -0.147 to +0.171
Port registers from the mean, south            -0.153 to +0.043   -0.065 to +0.014
Hold at macro DIN and ADDR, worst              +0.035             -0.050
============================================== ================== ==================

``make signoff`` at commit c929bc7 found every stage up to date from the
committed scripts, ran the whole sign-off run again (SIGNOFF OPEN, 26 checks
passed, with the record now present) and the own checks, which passed.

6 Mutants
=========

Of the sign-off draw, three mutants survive. Mutant 94
(u_lane[0].capture_q stuck at 1) survived the first bench, because no check
read the masked bytes of a short block's last beat, where the stray capture
shows. The reference model now checks them (commit cec2a3b), and the random
run with seed 11 catches it. That check fixes content that the interface
leaves to the design, and it sees the mutant only when a short block's final
row is odd, which two of the twelve runs reach.

============ ================================ ============================================
Mutant       Change                           Why it survives
============ ================================ ============================================
4 (all)      ``~read_row[0]`` stuck at 1      an extra A read on every B read, which no
             in u_tier1_ctrl                  capture takes while test_mode is 0, so no
                                              output changes; the tool's proof of that
                                              stopped at its 8-frame limit
15 (all)     ``faw_following[3]`` inverted    a tFAW flag at tRRD 1, which no run
             in u_sched.u_rank                reaches
98 (control) ``units_q`` write condition      a short block's size rewritten in queue
             stuck in u_drain.u_blocks        entry 1, which no run reaches
============ ================================ ============================================

7 Next pass
===========

The floorplan gets the 2 um vertical row halo. The reset trees get strong
buffers before clock-tree synthesis, and the repair after global routing
needs margins for the clock detours, or the tree itself must follow the
channels. Each of these changes the database from the floorplan on, and a
full rebuild takes about two hours, most of it in hold repair at global
route.
