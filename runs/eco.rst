=============================
ECO revision of rmc_top
=============================

The ECO revision issues a short DRAM burst at an end-of-segment marker
(doc/spec.rst, section 7). Its RTL is the frozen RTL with ``eco/rtl.patch``
applied, and ``make eco-finish`` grafts the change onto the base's routed
database ``build/rmc_top/7_fix.odb`` of commit 385ba0f with
``flow/eco.tcl``, then fills and streams it like the base. This record is
of that run (the ECO script of commit 1b68f65 on the base of 385ba0f), whose
stage report equals the scratch run of runs/fifth_pass.rst, section 4, line
for line.

1 What changed
==============

``flow/eco_diff.tcl`` proves the base netlist against the synthesized
patched RTL register by register, with every flop cut open and the named
nets that both keep as cut points. It found 30 registers whose next state
differs and 30 named nets that differ, and two new registers. The logic
behind them, cut at the registers and the proved nets, was mapped again into
a patch of 353 cells.

========================================== =====================================
Item                                       Names
========================================== =====================================
registers with a new next state            u_drain.blk_addr (bits 0 to 17),
                                           flush_settled_q, jump_q, last_short_q,
                                           rows_left_q[5:0], short_beats_q[6:4]
new registers                              u_drain.near_q, u_drain.steady_q
nets rebuilt                               u_drain.commit, commit_beats,
                                           commit_units, short_end, short_fits,
                                           short_gap, short_units
========================================== =====================================

The two new registers are the spare flops spare_sg13g2_sdfrbpq_1_0 and _1,
which sit on existing clock leaves of the drain, and join scan chain 4 after
u_drain.seg_any_q. No clock buffer was added or moved.

2 Cells against the limit
=========================

Cells are counted against the state of the base database before the graft.
A cell is added if its name is new, and moved if it kept its name but not
its place or orientation. A spare used where it stands counts as neither.
Removed cells are the base logic of the rebuilt cones.

=========================================== ========
Quantity                                    Count
=========================================== ========
spare cells used                            94
spares moved to the centre of their pins    47
cells added                                 313
cells moved                                 55
cells added and moved (limit 400)           368
cells removed                               361
cells added by the repair on estimates      41
base and spare cells resized                13
buffers splitting tapped nets of fanout 8   10
nets changed and routed again               630
antenna and router violations               0
base cells moved without a resize           0
=========================================== ========

Fill is placed again after the graft, as in the base. The base has 172,232
fill cells and the ECO revision 172,230, so two fill cells fewer. Because
fill is placed afresh, fill instances are not matched one by one, and the
difference of the counts is the figure given here.

3 Timing
========

The stage's own extraction (slow corner, func mode) is listed below against
the base database.

==================================== ============ ============
Figure                               Base         ECO revision
==================================== ============ ============
worst setup slack, slow (ns)         +0.062       +0.016
total negative setup, slow (ns)      0.000        0.000
worst hold slack, fast (ns)          +0.014       +0.014
slew, capacitance, fanout misses     0            0
==================================== ============ ============

The worst path through the graft, from the boundary queue's read pointer to
u_drain.short_beats_q[6], has +0.173 ns. The scheduler pick path has
+0.483 ns (``scripts/target_report.tcl``, against +0.560 ns in the base),
and the stop paths keep +5.269 and +2.330 ns.

4 Sign-off
==========

``signoff run signoff/rmc_top_eco.toml --record`` (run signoff_eco1) holds
the ECO revision to the same locked limits, with equivalence against the
synthesized patched RTL, the rtl check against the patched RTL, the
[frozen] table (start at the base's ``7_fix.odb``; pins, pin order, outline
and clock tree kept, the two spare flops named as the clock tree's
exceptions) and its own goal of at most 400 cells added and moved.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 618 s
   PASS  slack        36 of 36 items passed, 645 s
   PASS  drc          3 of 3 items passed, 2764 s
   SIGNOFF PASS rmc_top_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Run signoff_eco2 (commit 3b46e8e, whose flow files are those of 1b68f65)
gave the figures below. Its count of cells added and moved is 367, one
fewer than the stage's own count, which also counts a resized cell that the
legalizer moved as moved.

==================================== ================ ================
Figure                               Base             ECO revision
==================================== ================ ================
sign-off run                         signoff_final6   signoff_eco2
setup slack, slow (ns)               +0.088           +0.088
hold slack, fast (ns)                +0.032           +0.032
port skew, func / shift (ns)         0.425 / 1.154    0.429 / 1.164
clock-pin slew, typical (ps)         83.0             83.2
IR drop, VDD / VSS                   0.29% / 0.24%    0.29% / 0.24%
power, workload (mW)                 146.7            146.8
cells, synthesized                   24,872           25,020
cells placed, fill excluded          45,365           45,317
cells added and moved                n/a              367
==================================== ================ ================

The first run, signoff_eco1, was stopped (runs/fifth_pass.rst, section 5).

The scan shift simulation (``scripts/scan_shift.py``) passed on the ECO
netlist, with chain 4 measured at 658 flops and the others as in the base.
