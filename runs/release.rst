===================================
Release 1.0 of rmc_top: clean build
===================================

``make signoff`` ran once from a fresh clone of commit 648b782, with an
empty build folder and pinned threads (``THREADS=4 ROUTE_THREADS=8``). It
built the base from synthesis to GDS, ran its sign-off and the project's own
checks and views, then grafted, signed off and checked the ECO revision.
Both sign-off runs ended with SIGNOFF PASS. The clock targets of the
specification that the sign-off command does not judge are still missed,
and section 3 gives their cause.

1 Build
=======

The stages and their times on this machine are listed below. Each stage's
database is bit-identical to the one that the stage-by-stage builds of
commits 0ead1ae to 1b68f65 left (SHA-256 of each file compared). The GDS
differs only in the date fields of its library and structure headers (270
records, no other byte).

==================================== ============== ============ ==========
Stage                                Output         Time         Identical
==================================== ============== ============ ==========
synthesis                            1_synth.v      15 s         yes
floorplan, scan, power grid          4_pdn.odb      4 s          yes
placement                            5_place.odb    2.5 min      yes
clock tree                           6_cts.odb      3 min        yes
routing                              7_route.odb    35 min       yes
repair, two rounds                   7_repair2.odb  29 min       yes
last misses                          7_fix.odb      17 min       yes
finishing                            8_final.odb    1 min        yes
sign-off of the base                 report.json    38 min
own checks and views of the base                    5 min
ECO synthesis                        1_synth.v      1 min        yes
ECO graft                            7_eco.odb      26 min       yes
ECO finishing                        8_final.odb    2 min        yes
sign-off of the ECO revision         report.json    40 min
own checks and views of the ECO                     14 min
==================================== ============== ============ ==========

The views of both revisions (``make views``, ``make eco-views``) are equal
to the earlier ones, apart from the date line of each SPEF and the GDS
header dates. The whole run took 3 h 34 min (22:48 to 02:22 UTC), and make
reported no error.

2 Sign-off
==========

Both runs wrote their figures to runs/signoff.csv, which came out equal to
the committed file. Every figure of report.json equals the one of the
earlier run named below, apart from the wall time of the RTL simulation.

.. code-block:: text

   SIGNOFF PASS rmc_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rmc_top_eco: 30 passed; not applicable: rebuilt, levels, faults, record

============================== ================= =================
Figure                         Base              ECO revision
============================== ================= =================
earlier run with equal figures signoff_final6    signoff_eco2
setup slack, slow (ns)         +0.088            +0.088
hold slack, fast (ns)          +0.032            +0.032
port skew, func / shift (ns)   0.425 / 1.154     0.429 / 1.164
clock-pin slew, typical (ps)   83.0              83.2
IR drop, VDD                   0.29%             0.29%
power, workload (mW)           146.7             146.8
DRC markers                    0                 0
cells placed, fill excluded    45,365            45,317
cells added and moved          n/a               367 (limit 400)
============================== ================= =================

The project's own checks passed in the same run: scan shift through all 16
chains on both final netlists (ECO chain 4 at 658), the four-state reset
simulation on both, and the target report of the base (scheduler pick
+0.560 ns, stop path +5.269 and +2.330 ns). The release runs
(``signoff run --release -j 4``) on the databases of this build passed as
well: ``SIGNOFF PASS rmc_top: 30 passed`` and ``SIGNOFF PASS rmc_top_eco:
31 passed``.

The sign-off notes that limit what was judged are unchanged. DRC ran the
kit's rules without the density rules, since the block carries no metal
fill. Equivalence compares the func mode only (scan_en and test_mode at 0).
In the rtl check, 10 of 34,565 compare points (bits of
``u_desc.wdata_q``) rest on 20,000 random cycles and not on a proof. Power
comes from a bench run without cell delays, so glitch power is left out.

3 Clock targets
===============

Both clock targets of the specification (section 2.1) that the sign-off run
does not judge are missed on the final database of the base: the clk_core
register arrival spread (1.594 ns against 0.4 ns) and the macro clock
advance (0.171 to 0.612 ns against 0.4 to 0.6 ns for every macro), in the
clock report of the final database of 385ba0f, which this build
reproduced. Setup, hold, port skew and clock-pin slew pass with them. The figures below were
read in OpenROAD sessions on ``6_cts.odb`` (placement estimates) and on
``8_final.odb`` with its slow and fast SPEF, with the procedures of
``scripts/clock_report.tcl``, ``report_checks -format full_clock_expanded``
and a walk over the clock nets. The session scripts are not kept.

The latest registers are the control registers of lanes 3 and 4 in their
channels. Their clock path at the slow corner, from the report of
``u_lane[3].a_write_q`` on the final database, ends in three stages whose
delays are listed below beside those of an early register
(``u_tier1_ctrl.write_row_q[0]``).

=========================== =============== ========== ============== ==========
Stage                       Late register   Delay (ns) Early register Delay (ns)
=========================== =============== ========== ============== ==========
level 6, load on its output 0.577 pF        0.122      0.080 pF       0.127
level 7, load on its output 0.599 pF        0.288      0.140 pF       0.150
leaf buffer                 0.032 pF        0.657      0.030 pF       0.165
clock pin arrival (max)                     5.458                     4.614
=========================== =============== ========== ============== ==========

The leaf stage of the late register takes 0.49 ns more than the early one,
because its input wire is long. The tree builder placed the level-6 and
level-7 buffers of the east column gap at its north end (y of 1,462 to
1,542 um), and their loads lie along the gap down to y of 207 um. At the
tree stage 99 clock nets reach a load more than 300 um from their driver,
up to 1.94 mm (branches of the gearbox clock gates), and the leaf stage
above already took 0.674 ns on placement estimates. The far-register buffers
of the fourth pass shortened the wires from leaves to registers but not
these.

The macro clock buffers are fed from the tree's delay nets, one or two
macros to a net, and some of those nets run along the same gaps. The
advance of each macro at the slow corner is listed below (register mean minus the macro's clock pin
arrival, each the mean of the early and late arrival, as in the clock
report).

======================== ============ ============
Macro                    Clock tree   Routed
======================== ============ ============
u_desc.u_ram             0.453        0.263
u_lane[0].u_ram_a        0.453        0.418
u_lane[0].u_ram_b        0.462        0.380
u_lane[1].u_ram_a        0.410        0.440
u_lane[1].u_ram_b        0.409        0.440
u_lane[2].u_ram_a        0.499        0.540
u_lane[2].u_ram_b        0.499        0.540
u_lane[3].u_ram_a        0.431        0.570
u_lane[3].u_ram_b        0.463        0.360
u_lane[4].u_ram_a        0.380        0.231
u_lane[4].u_ram_b        0.399        0.447
u_lane[5].u_ram_a        0.470        0.171
u_lane[5].u_ram_b        0.368        0.612
======================== ============ ============

The tree column comes from a session that estimated the placed wires with
the standalone settings of the clock report, so its range (0.368 to
0.499 ns) differs from the tree stage's own report (0.402 to 0.487 ns).
The macros u_lane[5].u_ram_a and u_desc.u_ram share the feed net
delaynet_16_clk_core, whose two buffers stand 545 um apart in the gap.

Both misses point to one cause, the long unbuffered wires of the tree along
the column gaps. The fix that follows from it is a trunk of placed buffers
down each column gap with a tap at each channel mouth, the builder run only
below the taps (``clock_tree_synthesis -clk_nets``), and the macro feed nets
taken from the taps. It changes the clock tree, so it needs a rebuild from
the tree stage and the ECO graft again, and was not tried in this pass.

4 Not done
==========

- No new clock tree was tried in this pass (section 3), so both clock
  targets stay in signoff/pending.
- The ECO stage's report gives 0 wires taken up after extraction. In this
  run the routed round changed no net (``repair on extracted wires added 0
  cells, 0 nets changed``), so the count is right. In two earlier scratch
  runs that round changed 9 and 74 nets and still took up 0 wires. A session
  on ``7_fix.odb`` showed that the extraction keeps every wire (44,579 nets
  with wires before and after) and that a resized cell keeps its nets' wires,
  so what removed those wires was not found. The nets were routed again with
  no router violation in both runs.
