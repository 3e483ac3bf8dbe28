==============================================
Fifth pass of rmc_top: last misses, ECO timing
==============================================

The fourth pass left capacitance on 4 pins at the slow corner, and its
last-miss stage (``make fix``) had only been judged by a sign-off subset.
This pass put that stage between repair and finish, moved the procedures
that repair, fix and the ECO share into ``flow/edit.tcl``, ran the whole
sign-off on the result, and closed setup on the ECO graft. Figures are at
the slow corner in the func mode unless marked.

1 Shared procedures
===================

``flow/repair.tcl``, ``flow/fix.tcl`` and ``flow/eco.tcl`` each carried a
copy of the extraction, the state capture, the locking and legalizing, the
wire take-up and the detailed route with its antenna rounds. They now source
``flow/edit.tcl``. The change renews the key of the repair stage, so both
repair rounds ran again from the fourth pass's route (commit cb34840). Their
reports are equal to the fourth pass's line for line (219 wires taken up,
194 new nets, setup -0.829 to +0.084 ns in round 1).

2 Last-miss stage in the flow
=============================

``make finish`` now reads ``7_fix.odb``. The stage's report on this build:

========================================= ============ ============
Figure                                    Before       After
========================================= ============ ============
hold endpoints below 0 ns                 2            0
capacitance pins over the limit           4            0
worst hold slack, fast (ns)               -0.040       +0.014
delay cells added                                      2
drivers resized                                        3
drivers given a buffer                                 1
wires taken up                                         9
antenna rounds                                         2
antenna and router violations                          0
========================================= ============ ============

3 Sign-off
==========

Run signoff_final5 (commit cb34840) was stopped during DRC, after its
electrical check had passed all 19 items and failed only on the pending row
for capacitance, under which nothing failed any more. The row was removed,
the clock spread target was listed as a pending row of the project's own
(commit 385ba0f), and the whole run was started again.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 503 s
   PASS  slack        36 of 36 items passed, 507 s
   PASS  clocks       16 of 16 items passed, 738 s
   SIGNOFF PASS rmc_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run signoff_final6 (``signoff run signoff/rmc_top.toml --record``,
commit 385ba0f) compares with signoff_final4 as listed below.

==================================== ================ ================
Figure                               signoff_final4   signoff_final6
==================================== ================ ================
verdict                              FAIL             PASS
setup slack, slow (ns)               +0.106           +0.088
hold slack, fast (ns)                +0.0058          +0.032
capacitance pins over the limit      4                0
clock-pin slew, typical (ps)         83.0             83.0
port skew, func / shift (ns)         0.434 / 1.178    0.425 / 1.154
DRC markers                          0                0
IR drop, VDD                         0.29%            0.29%
power, workload (mW)                 146.7            146.7
cells placed, fill excluded          45,372           45,365
==================================== ================ ================

The project's own checks (``make checks``) passed on the same database:
scan shift through all 16 chains, the four-state reset simulation and the
target report (scheduler pick path +0.560 ns, stop path +5.269 and
+2.330 ns). The clk_core register arrival spread is 1.594 ns routed against
the specification's 0.4 ns, and stays open in signoff/pending.

4 ECO graft on the new base
===========================

The graft script of 33e04ad, run on this base's ``7_fix.odb``, missed setup
by 0.859 ns. The worst path ran from a spare sg13g2_xor2_1 through 20
sg13g2_buf_1 in a row to its load. The spares stand in one cluster beside
the read-start registers, but the registers that the ECO changes are spread
over the drain, and 70 of the 94 spares used lay more than 40 um from the
centre of the pins they serve (up to 541 um). A spare more than 60 um from
its pins now moves there, like a new cell, and counts as moved.

Each variant below ran in a scratch folder on the same base.

=========================================== ============ =============
Variant                                     Setup (ns)   Added + moved
=========================================== ============ =============
script of 33e04ad                           -0.859       347
spares moved to their pins (47)             -0.135       356
and nets behind hold delay cells not cut    -0.165       488
spares moved, setup margin 0.3 ns           -0.035       361
spares moved, setup margin 0.5 ns           +0.016       368
=========================================== ============ =============

The remaining misses of the second variant start at a boundary queue entry
that the base delays by two sg13g2_dlygate4sd3_1 (1.44 ns at the slow
corner) for its own hold paths. Leaving such nets out as cut points made the
patch rebuild their multiplexers from the registers (patch 353 to 433
cells), which the limit of 400 does not allow, so that variant was dropped.
A wider setup margin on the graft's estimated wires served instead. The
repair on routed wires now runs sizing alone, because its buffering pass
stopped on RSZ-0074 (a global route that reaches one of two pins) in every
run. The ECO's own run from ``make eco-finish`` is recorded in
runs/eco.rst.

5 Not done, and what went wrong
===============================

- The first sign-off run of the ECO revision (signoff_eco1) was stopped,
  because a ``make eco-views`` started beside it ran ``eco-rtl`` again,
  which empties ``build/eco/src`` and copies it anew, and the mutant check
  found a source file missing (FileNotFoundError). Its other checks had
  passed up to then. ``make signoff`` runs these steps one after another,
  so it does not meet this. The run was started again as signoff_eco2.
- The ECO stage's report gives 0 wires taken up after extraction on the
  runs where the routed round changed nets (9 in one scratch run). Those
  nets were routed again and the router reported no violation, but why
  their wires were already gone was not investigated.
- The clock spread target stays open (signoff/pending). No new attempt was
  made in this pass.
