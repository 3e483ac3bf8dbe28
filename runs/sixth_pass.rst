=======================================
Sixth pass of rmc_top: SRAM clock feeds
=======================================

The release build of 648b782 met every locked limit but missed the macro
clock advance of the specification (0.4 to 0.6 ns at the slow corner for
every macro) once routed, with 0.171 to 0.612 ns. This pass changed how the
SRAM clock pins are fed and rebuilt the base from the clock-tree stage
twice. The first build met the advance but failed sign-off on clock port
skew and one capacitance pin, and the second stopped in the routing stage.
The flow was then reverted to the release's (commit 95f8eb3), so the
release databases and figures stand. Figures are at the slow corner in the
func mode unless marked.

1 Cause
=======

The tree builder put the 13 macro clock pins and the 50 clock gates on one
macro tree and clustered the macros in groups of 4 with a diameter of up to
1,569 um (CTS-0029 in the stage's log). Each macro then got its own
``sg13g2_buf_8``, fed from the net of its branch whose arrival on placement
estimates came closest to the advance. Those nets were the builder's delay
and trunk nets along the column gaps, whose detours round the macros the
placement estimates do not see. A fresh global route of the release's tree
stage gave advances of 0.150 to 0.776 ns, where the stage's own report gave
0.402 to 0.487 ns.

2 Change
========

In commit 9722eeb, ``flow/cts.tcl`` took the macro clock pins off the
builder's tree once it was built and removed the 99 buffers left without a
load. Each macro's ``sg13g2_buf_8`` stood beside its clock pin and was fed
from the latest net of the ungated register tree within 250 um that still
arrived ahead of the goal (the register mean less 0.5 ns). Delay cells
ahead of the buffer (``sg13g2_dlygate4sd3_1``, ``sd2``, ``sd1`` or
``sg13g2_buf_2``) made up the rest to within 0.06 ns. Every choice was made
on global-route parasitics, with ``global_route`` run on the whole design
before each round, two rounds for the feeds and up to four for the delay
cells.

Detailed routing then moved four macros 0.12 to 0.16 ns further ahead than
the global routes had shown. In commit 76e2a00 the first repair round
(``flow/repair.tcl``) measured the advance on its extraction and gave each
macro more than 0.58 ns ahead one more delay cell in front of its buffer,
before its hold repair. It added ``sg13g2_buf_2`` to six macros, and the
second round found nothing outside that band.

3 First build and its sign-off
==============================

The advance of each macro in the first build is listed below: on a fresh
global route of its tree stage (a session on ``6_cts.odb`` with the
routing stage's layer settings, not kept), on the extraction of the routed
database before the trim, and on the extraction after the first repair
round (both from the repair stage's log). The release column is the routed
figure of the release build.

======================== ========== ============ ============ ============
Macro                    Release    Global route Routed       Trimmed
======================== ========== ============ ============ ============
u_desc.u_ram             0.263      0.513        0.571        0.570
u_lane[0].u_ram_a        0.418      0.493        0.656        0.533
u_lane[0].u_ram_b        0.380      0.496        0.654        0.527
u_lane[1].u_ram_a        0.440      0.421        0.539        0.526
u_lane[1].u_ram_b        0.440      0.429        0.549        0.537
u_lane[2].u_ram_a        0.540      0.431        0.433        0.426
u_lane[2].u_ram_b        0.540      0.443        0.427        0.420
u_lane[3].u_ram_a        0.570      0.435        0.482        0.480
u_lane[3].u_ram_b        0.360      0.428        0.480        0.478
u_lane[4].u_ram_a        0.231      0.529        0.658        0.522
u_lane[4].u_ram_b        0.447      0.531        0.663        0.531
u_lane[5].u_ram_a        0.171      0.464        0.585        0.465
u_lane[5].u_ram_b        0.612      0.465        0.584        0.466
======================== ========== ============ ============ ============

The clock report of the finished database gave 0.427 to 0.568 ns (mean
0.502 ns), and 0.197 to 0.265 ns at the fast corner.

The sign-off run on that database (``signoff run signoff/rmc_top.toml``,
commit 76e2a00) passed 27 checks, DRC and LVS among them, and failed two.
The own checks (``make checks``) passed on it: scan shift through all 16
chains, four-state reset and the target report. It is compared with the
release below.

===================================== ================= =================
Figure                                Release (648b782) First build
===================================== ================= =================
sign-off verdict                      PASS              FAIL (clocks,
                                                        electrical)
setup slack (ns)                      +0.088            +0.159
hold slack (ns)                       +0.032            +0.011
port-register skew, func / shift (ns) 0.425 / 1.154     0.606 / 1.241
capacitance pins over                 0                 1 (64.04 fF of 64)
macro clock advance (ns)              0.171 to 0.612    0.427 to 0.568
clk_core register arrival spread (ns) 1.594             1.706
macro DIN and ADDR pins behind a      688               575
delay cell
hold cells                            4,935             4,902
cells, fill and decap excluded        45,365            45,352
scheduler pick path slack (ns)        +0.560            +0.273
power, workload (mW)                  146.7             144.7
===================================== ================= =================

::

    FAIL  electrical   17 of 19 items passed, 135 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_desc.u_ram.u_macro/A_DOUT[30] 64.04 fF (at most 64)
    FAIL  clocks       14 of 16 items passed, 392 s
            fail port_skew/func/slow_1p08V_125C/clk_core: 0.60573 ns (at most 0.5), u_ingress.trigger_q$_DFF_PN0_/CLK at 4.645, mean 4.039; 2 of 2563 port registers over
            fail port_skew/shift/slow_1p08V_125C/clk_core: 1.2409 ns (at most 1.2), u_lane[3].b_read_q$_DFF_PN0_/CLK at 5.28, mean 4.039; 1 of 30 port registers over

Both late port registers hang below ``clknet_2_1_0_clk_core_regs`` and
``clknet_1_0_3_clk_core_regs``, trunk nets of the register tree at
(1,765, 1,260) um and (1,728, 1,464) um that fed three macro chains
(lane 5 and the descriptor macro). Each feed wire, up to 250 um, loaded the
trunk and slowed the whole northeast subtree below it. The second build
put an ``sg13g2_buf_4`` tap beside the feed net's driver, so that the trunk
would see one input pin and the tap would drive the wire.

The capacitance miss is a net of 60.2 fF of wire from the descriptor macro
to one ``sg13g2_mux2_1`` 250 um away. The flow's own timer read 64.95 fF on
the finished layout, but the fix stage's violator list had not named it.
The second build's fix stage (``flow/fix.tcl``) took the 200 worst pins by
slack and mended each one above 97% of its limit. This pin has 3.0 ns of
setup slack through it, so it would have got an ``sg13g2_buf_8``.

4 Second build
==============

The second build (commit 98c41c0) fed each macro through an
``sg13g2_buf_4`` tap beside the feed net's driver, and its fix stage took
capacitance pins above 97% of their limit. Its tree stage gave the macros
0.42 to 0.52 ns on global routes (0.211 to 0.774 ns on placement
estimates) with 14 delay cells, and setup -0.036 ns before the routing
stage. The routing stage then stopped after its repair at global route.
Setup and hold repair there had added 578 cells, and hold repair had found
1,608 endpoints and left -0.358 ns.

::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: route.tcl, 107 GRT-0116

The first global route of that stage had no overflow on any layer. The
incremental route after the hold repair is called without
``-allow_congestion`` in ``flow/route.tcl``, so any overflow that the new
cells cause stops the stage. Where the overflow lay was not read.

The same build was run again from its routing stage in a scratch folder,
with ``-allow_congestion`` on both incremental routes of that stage (not
committed). Its repair at global route left setup +0.031 ns and hold
-0.358 ns at the fast corner, and the detailed router then refused the
guides.

::

    [ERROR DRT-0352] Input route guides are congested.
    Error: route.tcl, 131 DRT-0352

The first build, without taps, routed with no overflow at the same step, so
the taps or the hold cells that followed them crowd some region. That
region was not found.

5 Revert and what follows
=========================

Neither build could be brought to a signed-off base and ECO in the time
that was left, so the flow was reverted to the release's (commit 95f8eb3).
Its flow files are those of 648b782, and on a copy of the release build's
folder ``make finish`` and ``make eco-finish`` at commit 3a43002 reported
every stage up to date, so ``make signoff`` there rebuilds the release 1.0
databases. The first build counts as the first attempt at the macro
advance: it met the target, and the port skew miss that it caused has a
known cause and a fix (the taps) that has not yet been routed. The
capacitance margin of the fix stage is independent of the clock tree and
was reverted with the rest.

Not done: the tap build did not reach detailed routing, so its port skew
was not measured, and the capacitance margin was not run. No clean-clone
``make signoff`` ran on either build.
