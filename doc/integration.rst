===============================
Ipiales-RMC integration notes
===============================

1 Design
========

``rmc_top`` is a hard block in IHP SG13G2 that records four ADC channels into
DDR3 memory through an external DFI 4:1 PHY. It is one level with 13 SRAM
macros. The die is 2,910.24 x 1,942.92 um, with a keep-out of
582.24 x 487.62 um at its northwest corner (x 0 to 582.24 um, y 1,455.30 to
1,942.92 um) for the chip's process and temperature monitor. In the final
databases the keep-out is a placement blockage and carries routing
obstructions on Metal1 to TopMetal2.

The ports, registers and their behaviour are specified in the Ipiales-RMC
interface specification. These notes state what the chip must provide at the
block's boundary and what it can rely on.

The block is built in two speed grades from the same RTL, with the same
outline, pins and macros. ``rmc_top`` runs clk_core at 8.333 ns (120 MHz) and
``rmc_top_133`` at 7.5 ns (133 MHz). Sections 2 to 9 give the figures of
``rmc_top``, and section 10 gives what differs in ``rmc_top_133``. The
figures are those of release 1.7, from the ``make signoff`` build of commit
4ad1e45, and each names the sign-off run, check or flow report it comes
from. Release 1.7 changed the scheduler's bank rule, and both grades were
placed, clocked and routed again with the floorplan, pins, macros, power grid
and flow of the earlier releases. The ECO revision is grafted on the
``rmc_top`` of the same build, and section 9.4 gives its figures.

2 Pins
======

The pins are placed by interface on the edges listed below. Each budget is
the part of the cycle left to the logic outside the block, counted from the
mean clock arrival at the block's registers. For an input it is the latest
arrival after the clock edge, and for an output the time needed before the
next edge. Hold is met with 0 ns outside. The counts and edges are those of
the pins in the final databases of the ``make signoff`` build of 4ad1e45.
Both grades have the same pins, 1,457 signal pins and the two supply pins.

======================= ================== ==== ============================== ======== =======
Interface               Prefix             Pins Edge                           Clock    Budget
======================= ================== ==== ============================== ======== =======
Acquisition             ``acq_``           387  west, below the keep-out       clk_core 3.75 ns
DRAM PHY (DFI)          ``dfi_``           632  east                           clk_core 4.2 ns
Host link               ``host_``          293  north, at the northeast        clk_core 4.5 ns
Register bus, interrupt ``axi_``, ``irq``  107  south                          clk_reg  6.7 ns
Clocks and resets       ``clk_``, ``rst_`` 4    south, clocks at the column
                                                gap
Test                    ``scan_``,         34   south                          shift    10 ns
                        ``test_mode``
======================= ================== ==== ============================== ======== =======

The pin layers and the span of the pin centres along each edge are listed
below in die coordinates, from the same databases.

======================= ========= ============================================
Pins                    Layer     Centres
======================= ========= ============================================
``acq_``                Metal3    x = 0.50 um, y = 33.18 to 1,433.46 um
``dfi_``                Metal3    x = 2,909.74 um, y = 32.76 to 1,910.16 um
``host_``               Metal2    y = 1,942.42 um, x = 2,282.40 to 2,879.04 um
``axi_``, ``irq``       Metal2    y = 0.50 um, x = 2,361.60 to 2,877.60 um
``scan_``               Metal2    y = 0.50 um, x = 47.52 to 2,356.80 um
``rst_core_n``          Metal2    y = 0.50 um, x = 1,403.52 um
``clk_core``            Metal2    y = 0.50 um, x = 1,416.96 um
``clk_reg``             Metal2    y = 0.50 um, x = 1,430.40 um
``rst_reg_n``           Metal2    y = 0.50 um, x = 1,443.84 um
``test_mode``           Metal2    y = 0.50 um, x = 1,456.80 um
======================= ========= ============================================

The column gap between the two macro columns runs from x = 1,396.98 to
1,476.98 um, so both clock pins enter at its foot.

3 Clocks
========

Both clocks must come from one source, with clk_reg made by dividing clk_core
by two, so that every rising edge of clk_reg coincides with a rising edge of
clk_core. Every path between the domains is timed as synchronous. The rising
edges at the two clock pins may differ by at most 0.1 ns. The block's SDC
adds this phase error to the uncertainty of every path between the domains
(0.35 ns setup, 0.15 ns hold in place of 0.25 ns and 0.05 ns).

============ ========= ================================================
Clock        Period    Requirement
============ ========= ================================================
clk_core     8.333 ns  960 MS/s sample clock divided by 8
clk_reg      16.667 ns clk_core divided by 2, edges aligned within 0.1 ns
============ ========= ================================================

Both clocks must run whenever either reset is asserted. The SDC gives clk_reg
exactly twice the clk_core period (16.666 ns), because at 16.667 ns the timer
would find edges 1 ps apart between the domains. In the shift mode both clock
pins carry the 40 ns tester clock.

The mean clock arrival at the registers, counted from the pin, is listed
below for the func mode, from the clocks check of the sign-off run of
``rmc_top`` in the ``make signoff`` build of 4ad1e45. The shift mode has the
same arrivals.

============ ================== ================== ==================
Clock        Slow, 1.08 V 125 C Typical, 1.20 V    Fast, 1.32 V -40 C
============ ================== ================== ==================
clk_core     2.621 ns           1.681 ns           1.144 ns
clk_reg      2.651 ns           1.647 ns           1.094 ns
============ ================== ================== ==================

The clock report of the same build (``make clocks``, on the flow's own
extraction) gives a clk_core mean insertion delay of 2.620 ns at the slow
corner, which misses the target of at most 2.5 ns in the Ipiales-RMC
specification, section 2.1. This miss and that of the clk_reg arrival target
are open items. The clock targets are listed in section 9.3, and those of
the 133 MHz grade in section 10.3.

4 Resets
========

Each domain has an active-low reset pin, which is asserted and released
asynchronously and synchronized inside the block. The lengths that the chip
must keep are listed below.

========== ============================= ===========================================
Reset      Minimum low time              Maximum low time
========== ============================= ===========================================
rst_core_n 16 clk_core cycles (133.3 ns) 60 us, to keep the DRAM contents (30 us
                                         with tREFI halved above 85 C case)
rst_reg_n  8 clk_reg cycles (133.3 ns)   none
========== ============================= ===========================================

The lengths of the 133 MHz grade are given in section 10.

A core reset takes effect in the sequence below, in clk_core edges after the
pin changes. DRAM commands stop two edges before the core resets, so every
WRITE already issued has its data driven.

==== ===================================== ====================================
Edge Pin falls                             Pin rises
==== ===================================== ====================================
0    ``acq_stop`` rises (asynchronous)
2    DFI commands stop (NOP)
4    core domain in reset                  core domain leaves reset
5                                          ``acq_stop`` falls
==== ===================================== ====================================

After release the block waits for ``dfi_init_complete``, issues PRECHARGE ALL
and eight REFRESH commands, and then sets STATUS.core_ready. Every core reset,
however short, is followed by eight REFRESH commands, so core resets less than
2 x tREFI apart issue more than 16 REFRESH commands in 2 x tREFI. The register
domain resets at the second clk_reg edge after its pin falls.
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
``axi_rvalid`` and ``irq`` are gated by the pin itself and fall with it.

The SDC bounds each reset pin to its synchronizer at 4.0 ns. The paths from
``rst_core_n`` to ``acq_stop`` and from ``rst_reg_n`` to the gated bus
outputs are bounded by one period of their clock. These outputs change
asynchronously when the pin falls, so the chip must sample them as
asynchronous signals or reset its side from the same pin. In the shift mode
both reset pins must be held at 1.

5 Acquisition front end
=======================

The acquisition port has no ready. Every word presented with ``acq_valid``
is accepted unless ``acq_stop`` is forced by a core reset. The front end must
observe ``acq_stop`` within its skid of four words: once it has seen
``acq_stop`` at 1 it may present at most four more words. The block raises
``acq_stop`` at most four cycles after the row that leaves STOP_LEVEL free
rows, and two cycles in the RTL. With the reset value of STOP_LEVEL (16) no
row is lost. STOP_LEVEL must be at least 9 for a front end that registers
``acq_stop`` before it acts on it.

Words presented while ``acq_stop`` is forced by a core reset are not
accepted. A front end that ignores ``acq_stop`` in that time loses them.

6 DRAM PHY and host
===================

The DFI timing that the PHY must meet is listed below for a command in cycle
*t*. Row commands use phase 0 and column commands phase 2.

============================== =========================================
Signal                         Cycle
============================== =========================================
``dfi_wrdata_en``, write data  *t* + 2 for a WRITE
``dfi_rddata_en``              *t* + 2 for a READ
``dfi_rddata_valid``, data     in order, at most *t* + 16 for a READ
============================== =========================================

The PHY performs DRAM initialization and training and must not be reset with
the block. The PHY must program MR0 for a fixed burst length of 8, because
column commands drive A12 at 0. ``dfi_init_complete`` must stay at 1 through a
core reset, or the DRAM contents are not kept. REFRESH commands come every
tREFI on average and, with the DRAM_TIMING words of either grade, never more
than tREFI + 89 cycles apart, and up to 14 cycles more where segments with no
stored row end inside the block in progress (Ipiales-RMC interface
specification, section 3.2).

The host must flush (CMD.flush, then STATUS.flush_done) before it reads the
newest segment. A read of the leftover of a row that straddles the last full
block is held while acquisition is idle, until a flush commits it.

7 Power
=======

The block's supply pins (VDD, VSS) are its TopMetal1 straps, 2.20 um wide at
a pitch of 100.8 um. Each net has 28 straps, listed below from the final
databases of the ``make signoff`` build of 4ad1e45, in which both grades
have the same straps. The grid carries no supply wiring inside the
keep-out. TopMetal2 is left empty for the chip, whose TopMetal2 rails must
run across the straps and feed them through TopVia2 at the crossings.

==== ====== ==================================== ============================
Net  Straps Centres (x)                          Extent (y)
==== ====== ==================================== ============================
VDD  28     101.38 um + k x 100.8 um, k = 0..27  11.12 to 1,931.80 um
VSS  28     151.78 um + k x 100.8 um, k = 0..27  10.71 or 11.12 to 1,931.80 or
                                                 1,932.21 um
==== ====== ==================================== ============================

The straps with k below 5 end at y = 1,453.66 um, under the keep-out.

The static IR-drop limit of 3% per rail applies to the block from its
TopMetal1 pins down. The analysis takes the chip's TopMetal2 rails as
horizontal, VDD and VSS alternating every 100.8 um, so that rails of one net
are 201.6 um apart (the first VDD rail at y = 110.88 um, the first VSS rail
at y = 211.68 um). Each strap is fed where a rail of its net crosses it, which
gives 265 VDD and 242 VSS feed points (``scripts/feed_points.py`` writes them
into the sign-off configurations). The chip must feed the straps at least at
these points. The ir check of the sign-off run of ``rmc_top`` in that build
gave the results below with the power of the workload run.

==== =============== ============================================ ======================= ==================
Rail Worst drop      Cell                                         Location                Left of 3% (36 mV)
==== =============== ============================================ ======================= ==================
VDD  1.95 mV (0.16%) wire15006                                    1,456.76, 741.33 um     34.0 mV (2.84%)
VSS  2.16 mV (0.18%) hold14193                                    12.20, 457.59 um        33.8 mV (2.82%)
==== =============== ============================================ ======================= ==================

The chip's TopMetal2 rails and the TopVia2 cuts take their drop from the
chip's own budget. If the chip holds the block's cells to 3% of the 1.2 V
supply, the drop up to the feed points must stay within the figures in the
last column.

The power of the workload run (bench run workload, seed 1, func mode,
typical corner 1.20 V 25 C) is listed below, from the power check of the
same sign-off run. Activity comes from a run without cell delays, so glitch
power is left out. All of the 153,861 pins were annotated.

=============================== ==========
Quantity                        Value
=============================== ==========
Total power                     115.1 mW
Internal                        89.8 mW
Switching                       25.4 mW
Leakage                         0.019 mW
Clock network                   19.3 mW
Registers                       39.9 mW
Combinational logic             17.7 mW
SRAM macros                     38.2 mW
Mean supply current at 1.20 V   96 mA
Workload length, energy         153.5 us, 17.7 uJ
=============================== ==========

8 Scan
======

Every register is scanned, in 16 chains that never mix the two clocks.
``scan_in[i]`` and ``scan_out[i]`` belong to chain *i*. The chain lengths
are listed below as the scan shift simulation (``scripts/scan_shift.py``)
of the ``make signoff`` build of 4ad1e45 measured them on the final netlist,
10,065 flops in all. The eight spare flops have every input tied and are on
no chain.

=================================== ======== ======
Chains                              Clock    Flops
=================================== ======== ======
5                                   clk_core 660
0                                   clk_core 659
4, 8, 10, 12                        clk_core 658
1, 2, 3, 7, 9, 11, 13, 14           clk_core 657
6                                   clk_core 655
15                                  clk_reg  203
=================================== ======== ======

In the ECO revision the two new flops join chain 4, which then holds 660
flops as chain 5 does (scan shift simulation on its final netlist). A full
load still takes 660 shift cycles.

While shifting, ``test_mode`` and ``scan_en`` are 1, both reset pins are held
at 1 and both clock pins carry the 40 ns tester clock. A full load or unload
takes 660 shift cycles (26.40 us), and each shorter chain is padded with
leading bits (457 on chain 15) to be loaded in the same pass. A quarter of
the shift period (10 ns) is left to the tester at each end of a chain. In
the slack check of the sign-off run of ``rmc_top`` the shift mode has a worst
setup slack of +27.363 ns at the slow corner and a worst hold slack of
+0.065 ns at the fast corner.

9 Channel congestion and timing margin
======================================

Every lane of tier one is a pair of macros facing each other across a
horizontal channel, which holds the lane's write, address, capture and mux
logic. The channel is 79.38 um (21 row pitches) high and 784.48 um wide.
Rows keep 2.5 um from the macros, so 19 placement rows of 3.78 um remain. On
each horizontal layer (Metal3 and Metal5, 0.42 um pitch) the channel height
holds 189 tracks. Traffic of the other column crosses the macros on Metal5
between the power straps, with repeaters in the gaps between pairs and in
the column gap.

9.1 Channel use
---------------

The global route of the route stage in the ``make signoff`` build of
4ad1e45 ended with no overflow on any layer. Its use of the routing resource
left by the layer adjustments and blockages is listed below for the whole
block, from the last congestion report in the route stage's log.

======= ====== ====== ====== ====== =====
Layer   Metal2 Metal3 Metal4 Metal5 Total
======= ====== ====== ====== ====== =====
Use     42.2%  48.2%  17.5%  19.9%  28.0%
======= ====== ====== ====== ====== =====

The channels are listed below for the final database of the same build.
Utilization and tie cells come from its target report
(``scripts/target_report.tcl``, standard cells over the channel's rows, fill
excluded). Track use comes from ``scripts/channel_congestion.tcl``, run on
the same final database, which reroutes it globally with the route stage's
layer adjustments and reads the router's cells (7.2 um square) whose centre
lies in the channel. The router counts the tracks that the adjustments take
(half of Metal3, 65% of Metal2) as used, so the Metal3 column reads at least
50% in an empty channel. A full cell has no track left and is not an
overflow.

==== ========= ============ ============ ============= ================ ============
Lane Tie cells Utilization  Metal3 use   Metal3 worst  Full cells, M2 / Over capacity
                                         cell          M4 / M5
==== ========= ============ ============ ============= ================ ============
0    82        32.4%        74.6%        94.4%         5 / 0 / 3        0
1    79        31.5%        79.9%        100.0%        113 / 109 / 69   0
2    80        31.3%        75.0%        94.1%         112 / 109 / 4    0
3    81        31.9%        74.6%        94.4%         2 / 0 / 5        0
4    82        31.8%        78.1%        100.0%        113 / 109 / 71   0
5    83        31.9%        79.3%        94.1%         110 / 109 / 25   0
==== ========= ============ ============ ============= ================ ============

In lanes 1, 2, 4 and 5 the full cells are almost all in one row of router
cells that straddles the lower edge of the macro above the channel. The
macro blocks that row on Metal2 to Metal4, and its centre falls inside the
channel only in these lanes. Metal3 has one full cell in lane 1 and two in
lane 4. With half of Metal3 taken by the adjustment, wires take about 25% to
30% of the Metal3 tracks in the channels (about 46 to 57 of 189), against 88
horizontal signals planned at about 50% use. No channel runs over capacity
at the global route, and detailed routing ended with no violation (routing
check of the sign-off run).

A change of the channel height moves every channel of a column together,
because the pair pitch sets the array. The cost of one row per channel is
listed below, from the same figures.

======================================= ======================================
Quantity per row, each channel          Value
======================================= ======================================
Height                                  3.78 um
Tracks on Metal3 and on Metal5          9 each (189 become 198 or 180)
Row area                                2,965 um2
Utilization of the fullest channel      30.8% with 20 rows, 34.2% with 18
(lane 0, about 18,250 um2 of cells)
Column height (three channels)          11.34 um (array top 1,458.00 um moves
                                        to 1,469.34 or 1,446.66 um)
======================================= ======================================

Any such change moves the macros and so reruns the flow from the floorplan.
The die is frozen, and the channels' cells are placed, routed and repaired
again.

9.2 Timing margin
-----------------

The setup slack of the scheduler pick path and the stop path at the slow
corner (func mode, 1.08 V 125 C, extracted wires) is listed below, from the
target report (``scripts/target_report.tcl``) on the final database of the
``make signoff`` build of 4ad1e45. The ECO revision is covered in
section 9.4.

================================================= ============
Path                                              Slack
================================================= ============
Scheduler pick, through the row and column pick   +0.174 ns
Free count to the stop register                   +4.852 ns
Stop register to ``acq_stop`` (3.75 ns budget)    +1.908 ns
================================================= ============

The scheduler's pick and bank-state update take one cycle. The worst setup
slack of the whole block in the slack check of the sign-off run is
+0.242 ns at the slow corner, on another path (``dfi_rddata_valid`` to the
clock gate of a read staging entry). The stop path has two register edges
of latency against the four that the front end's skid allows, and
``acq_stop`` is driven from its stop register through one OR gate with the
reset pin.

9.3 Open items at the boundary
------------------------------

The sign-off runs of both grades in the ``make signoff`` build of commit
4ad1e45 pass their timing, electrical, routing, antenna, DRC, LVS, grid and
IR-drop checks. The items left open at the boundary are clock targets of the
Ipiales-RMC specification, section 2.1, which the clock report of that build
(``make clocks``) checks on the flow's own extraction. The targets are
listed below for ``rmc_top``.

========================================== ============== ================= ============
Target                                     Limit          ``rmc_top``       Result
========================================== ============== ================= ============
clk_core register arrival spread, slow     at most 0.4 ns 0.313 ns          met
clk_core mean insertion delay, slow        at most 2.5 ns 2.620 ns          missed, open
clk_reg mean arrival from clk_core's, slow within 0.03 ns +0.030 ns         missed, open
Macro clock advance, slow, every macro     0.4 to 0.6 ns  0.436 to 0.561 ns met
Clock-pin slew, slow / fast                below 150 ps   131 / 51 ps       met
========================================== ============== ================= ============

The clk_core insertion delay and the clk_reg arrival miss their targets and
are open in release 1.7. The clk_reg arrival reads 0.030 ns and misses its
target by less than the report's last digit. The paths between the domains are timed
with the propagated clocks and pass in the slack check of the sign-off run.
The clock report of ``rmc_top_133`` misses the clk_reg arrival target
(section 10.3). The insertion delay target is the project's own. The pin
budgets of section 2 count from the mean arrival of section 3, and every
port path passes in the slack check of the sign-off run. The port registers'
skew from the mean is at most 0.192 ns in the func mode and 0.108 ns in the
shift mode, within 0.5 ns and 1.2 ns (clocks check of the sign-off run).
The worst hold slack of the block is +0.065 ns at the fast corner, on a scan
path between two entries of the read staging, and hold at the macro inputs
passes with at least that margin (slack check of the sign-off run).

The block carries no metal fill. The sign-off runs checked the kit's DRC
rules without the density rules, so metal and active density must be
filled and checked at the chip level.

9.4 ECO revision
----------------

The ECO revision is the base's routed database with the graft of
``make eco-finish`` (run record "ECO revision of rmc_top"). Pins, pin order,
outline, macros and the clock tree are those of the base, but for the two
spare flops that the graft hangs on clock leaves of the drain, so sections 1
to 8 hold for it, apart from the scan chain lengths of section 8. The graft
keeps the 22 flops of the two drain registers that the ECO netlist no longer
reads, on their clock leaves and scan chains.

The graft on the base of the ``make signoff`` build of 4ad1e45 counts 270
cells added, 52 moved and 410 removed in its own report, with no router
violation and no base cell moved. Its sign-off run counts 322 cells added
and moved against the limit of 400 and ends SIGNOFF PASS with 29 checks
passed. The ECO revision's figures are listed below beside the base's.

========================================== ============== ============== ================
Quantity                                   Source         Base           ECO revision
========================================== ============== ============== ================
Signal pins                                final database 1,457          1,457
Scheduler pick slack, slow                 target report  +0.174 ns      +0.176 ns
Free count to stop register slack, slow     target report  +4.852 ns      +4.852 ns
Stop register to ``acq_stop`` slack, slow  target report  +1.908 ns      +1.914 ns
Worst setup slack, slow                    sign-off run   +0.242 ns      +0.244 ns
Worst hold slack, fast                     sign-off run   +0.065 ns      +0.065 ns
Static IR drop, VDD                        sign-off run   0.16%          0.16%
Static IR drop, VSS                        sign-off run   0.18%          0.18%
Workload power                             sign-off run   115.1 mW       115.2 mW
Cells added and moved                      sign-off run   n/a            322 (limit 400)
========================================== ============== ============== ================

The channel figures of section 9.1 were not measured on the ECO revision.

10 133 MHz speed grade
======================

``rmc_top_133`` runs clk_core at 7.5 ns (the 1066 MS/s sample clock divided
by 8) and clk_reg at 15.0 ns. The DRAM runs at 1066 MT/s through the same
4:1 PHY, so one clk_core cycle is four DRAM clocks of 1.875 ns. Its RTL,
outline, keep-out, pins and pin order, macro placement, TopMetal1 straps and
feed points are those of ``rmc_top``, so the chip's floorplan, power feed
and routing over the block take either grade without change. Its placement,
clock distribution and routing are its own, so its GDS, netlist and timing
views differ from those of ``rmc_top``. The ECO revision is built on
``rmc_top`` only. The figures of this section are those of release 1.7,
from the grade's sign-off run in the ``make signoff`` build of commit
4ad1e45, which ended SIGNOFF PASS with 29 checks passed, and from the flow's
reports of that build.

10.1 Clocks and budgets
-----------------------

The clocks are listed below. The phase error between the clock pins, the
uncertainties and the shift clock are those of section 3.

============ ========= ================================================
Clock        Period    Requirement
============ ========= ================================================
clk_core     7.5 ns    1066 MS/s sample clock divided by 8
clk_reg      15.0 ns   clk_core divided by 2, edges aligned within 0.1 ns
============ ========= ================================================

The pin budgets of section 2 are external delays in ns and are the same in
both grades, because the parts outside the block are the same. The mean
clock arrival at the registers, from the pin, is listed below for the func
mode, from the clocks check of the grade's sign-off run. The shift mode has
the same arrivals.

============ ================== ================== ==================
Clock        Slow, 1.08 V 125 C Typical, 1.20 V    Fast, 1.32 V -40 C
============ ================== ================== ==================
clk_core     2.291 ns           1.470 ns           0.996 ns
clk_reg      2.363 ns           1.467 ns           0.974 ns
============ ================== ================== ==================

10.2 Resets and DRAM timing
---------------------------

The reset lengths at the grade's periods are listed below.

========== ============================= ===========================================
Reset      Minimum low time              Maximum low time
========== ============================= ===========================================
rst_core_n 16 clk_core cycles (120 ns)   60 us, to keep the DRAM contents (30 us
                                         with tREFI halved above 85 C case)
rst_reg_n  8 clk_reg cycles (120 ns)     none
========== ============================= ===========================================

The maximum holds with tREFI programmed to 1,040 cycles (520 above 85 C).
The derivation of the Ipiales-RMC specification, section 5.7, then allows
8,200 cycles (61.5 us). While DRAM_TIMING1 holds its reset tREFI of 936
cycles, it allows 7,370 cycles, only 55.3 us at 7.5 ns.

The DRAM_TIMING0 and DRAM_TIMING1 registers have the same reset values as in
``rmc_top``, which suit 960 MT/s. At 7.5 ns their tRFC of 20 cycles is 150 ns,
short of the 160 ns of the 2 Gb devices, and the core takes the registers
only while it prepares after a core reset. After every reset of
``rst_reg_n``, alone or together with ``rst_core_n`` (power-up included), the
next release of ``rst_core_n`` must therefore wait until software has written
both registers with the words below and received both write responses.
Otherwise the core issues PRECHARGE ALL, the eight REFRESH commands after it
and every later REFRESH with the 960 MT/s spacing. A register reset alone
leaves the values in use unchanged until the next core reset. The rule and
its corner cases are given in the Ipiales-RMC interface specification,
section 2.2, and the field values in section 4.1.1. The words are listed
below.

============= =========== ================ ==============================
Register      Value       Above 85 C case  Fields that differ from reset
============= =========== ================ ==============================
DRAM_TIMING0  0x45727522  0x45727522       tFAW 7
DRAM_TIMING1  0x04101622  0x02081622       tRFC 22, tREFI 1,040 (520)
============= =========== ================ ==============================

Every testbench run at 7.5 ns follows this boot rule, and the
testbench's DDR3 checker derives each JEDEC minimum and tREFI from the
part's values in ns and the run's DRAM clock. It bounds the gap between two
REFRESH commands by 9 x tREFI, 37,440 DRAM clocks or 70.2 us. The review
run's core reset of 59 us, with tREFI at 1,040 cycles, passes on the RTL and
at the gate level from every start (bench and gatesim checks of the grade's
sign-off run). In release
1.2 the checker's constants were those of 960 MT/s, which gave a bound of
63.2 us at 1066 MT/s and let a tRFC of 144 ns pass, and no run wrote
these words.

The testbench's workload run at 7.5 ns, with the words above written,
measures a write efficiency of 91.7% (14,668 WRITEs in 16,000 cycles),
against 91.6% (14,655) at 8.333 ns with the reset values. The figures are
compared below with the count of the Ipiales-RMC specification, section 5.6.

=================================== ================ ================
Quantity                            DDR3-1066 words  Reset words
=================================== ================ ================
Cycles without a WRITE per refresh  30 in 1,040      28 in 936
Refresh factor                      97.1%            97.0%
Estimate, block-start gap of 2      94.2%            94.1%
Measured (bench run workload)       91.7%            91.6%
=================================== ================ ================

The longer tREFI lowers the refresh share by 0.1 point, and the measured
figure rises by the same 0.1 point. The 2.5 points between the estimate and
the measurement are the same at both rates, and by the run's totals they
lie at the block boundaries. The run's 16,000 cycles less its 14,668 WRITEs
and about 15.4 refreshes of 30 cycles leave about 870 cycles for its about
229 block boundaries, or about 3.8 cycles at each against the 2 of the
block-start rule, and 97.1% x 64 / 67.8 gives 91.7%. The run does not time
each boundary, so this split is an estimate from the run's totals.

10.3 Timing margin
------------------

The setup and hold slack of the grade's final database is listed below, at
each corner in the func mode, from the slack check of the grade's sign-off
run with extracted wires and 5% OCV.

============================== ============ ============ ============
Slack                          Slow         Typical      Fast
============================== ============ ============ ============
Setup                          +0.186 ns    +1.228 ns    +1.785 ns
Hold                           +0.220 ns    +0.111 ns    +0.055 ns
============================== ============ ============ ============

The worst setup path at the slow corner runs from ``host_req_valid`` to the
readback's request counter (``u_readback.req_left_q``). In ``rmc_top`` it
ends at the clock gate of a read staging entry (section 9.2). The worst hold
path at the fast corner ends at a macro data input. The shift mode has
+27.545 ns of setup and +0.055 ns of hold. The port registers' skew from the
mean is 0.190 ns (clk_core) and 0.148 ns (clk_reg) in the func mode at the
slow corner, within 0.5 ns, and at most 0.100 ns in the shift mode, within
1.2 ns (clocks check). The paths that the requirements name are
listed below at the slow corner, from the target report
(``scripts/target_report.tcl``, ``make GRADE=133 targets``) on the flow's
own extraction of the final database, beside those of ``rmc_top`` from
section 9.2.

================================================= ============ ============
Path                                              rmc_top_133  rmc_top
================================================= ============ ============
Scheduler pick, through the row and column pick   +0.165 ns    +0.174 ns
Free count to the stop register                   +4.541 ns    +4.852 ns
Stop register to ``acq_stop`` (3.75 ns budget)    +1.473 ns    +1.908 ns
================================================= ============ ============

The clock distribution meets every clock target of the specification at
7.5 ns but one. In the clock report (``make GRADE=133 clocks``) the mean
arrival of clk_reg at the slow corner is 0.073 ns after that of clk_core,
where the target is within 0.03 ns, so the report fails on this target.
The miss is an open item of release 1.7. The paths between the domains are
timed with the propagated clocks and pass in the slack check of the grade's
sign-off run. The same report gives a clk_core mean insertion delay of
2.290 ns against 2.5 ns, which the grade meets and ``rmc_top`` misses with
2.620 ns (section 9.3). It also gives a register arrival spread of 0.308 ns,
a macro clock advance of 0.485 to 0.576 ns and a clock-pin slew of at most
134 ps slow and 50 ps fast.

10.4 Power and IR drop
----------------------

The workload run at 7.5 ns, typical corner, gives the power below, from the
power and ir checks of each grade's sign-off run. The charge per cycle is
that of ``rmc_top``, so the power rises nearly with the clock frequency.

=============================== ============ ============
Quantity                        rmc_top_133  rmc_top
=============================== ============ ============
Total power                     128.1 mW     115.1 mW
Clock network                   21.7 mW      19.3 mW
Macros                          42.4 mW      38.2 mW
Worst static drop, VDD          0.18%        0.16%
Worst static drop, VSS          0.21%        0.18%
=============================== ============ ============

The drop is analysed with the feed points of section 7, which are the same
in both grades.

10.5 Layout
-----------

In the ``make signoff`` build of 4ad1e45, ``make GRADE=133 grade-compare``
shows that the grade's design file differs from that of ``rmc_top`` only in
the clocks and the flow's SDC, so both grades are built from the same RTL
files. It also shows that the floorplan and power-grid databases equal those
of ``rmc_top`` (``cmp``) and that the feed points found on the TopMetal1
straps of both final databases are the same. The sign-off run's [frozen]
check finds no change of pins, pin order or outline against ``rmc_top``'s
final database. The grade has 42,084 placed cells against 41,937, and 52.5%
utilization against 52.4%, in the sign-off command's counts.

The grade's channel use was measured as in section 9.1, on its final
database of the same build, and is listed below. The global route of its
route stage used 42.4%, 47.8%, 17.5% and 19.7% of Metal2 to Metal5 (27.9% in
all) with no overflow, against 42.2%, 48.2%, 17.5% and 19.9% in
``rmc_top``.

==== ========= ============ ============ ============= ================ ============
Lane Tie cells Utilization  Metal3 use   Metal3 worst  Full cells, M2 / Over capacity
                                         cell          M4 / M5
==== ========= ============ ============ ============= ================ ============
0    82        31.7%        74.0%        94.4%         5 / 0 / 2        0
1    79        31.9%        80.9%        100.0%        115 / 109 / 67   0
2    80        30.9%        74.8%        94.1%         113 / 109 / 3    0
3    80        32.0%        74.3%        94.1%         1 / 0 / 1        0
4    81        30.9%        77.5%        100.0%        115 / 109 / 69   0
5    84        30.8%        79.0%        100.0%        111 / 109 / 1    0
==== ========= ============ ============ ============= ================ ============

The figures are within a few points of those of ``rmc_top``, and the full
cells lie in the same row under the macro edge in lanes 1, 2, 4 and 5.
Metal3 has one full cell in lanes 1 and 5 and two in lane 4.

