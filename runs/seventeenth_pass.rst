==================================================
Seventeenth pass: ECO patch within its limit
==================================================

The graft of release 1.5 counted 451 cells added and moved in the ECO
sign-off run, against the requirements' limit of 400
(runs/sixteenth_pass.rst, section 5). This pass finds the cause in the
netlist that the patch is cut from, changes that source, and grafts the
same change again on the same base, the ``make signoff`` build of commit
43d7eef. The base revision, the 133 MHz grade and the RTL and testbench of
both revisions are unchanged.

1 Cause
=======

``flow/eco_diff.tcl`` proves the base netlist against the synthesized
patched RTL, register by register, with the named nets that both netlists
and the routed database keep as cut points. The patch is the logic behind
the changed register pins and nets, cut at the registers and at the proved
nets, and mapped for area. Up to release 1.5 that logic was taken from the
ECO's mapped netlist.

The drain's read decision, u_drain.read_go, does not change with the ECO
and is a proved net. In the base netlist the cone of rows_left_q reads it.
In the ECO's mapped netlist the delay-driven mapping has folded it into the
cones of rows_left_q and short_end, which read its terms (credit count,
group state and boundary hold) instead. A count of the input cone of
rows_left_q[0] in the three netlists shows it:

=================================== ========== ============================
Netlist                             Cells      Reads u_drain.read_go
=================================== ========== ============================
base, mapped                        262        yes
ECO, mapped                         265        no
ECO, mapped, read_go marked keep    265        no
=================================== ========== ============================

A keep attribute on read_go in a trial copy of the patched RTL kept the net
but not the structure, because ABC still maps its readers from its terms.
The patch therefore rebuilt the read decision wherever the mapping had
copied it.

2 Fix
=====

``flow/eco_structure.tcl`` elaborates the patched RTL with the front end of
``flow/synth.tcl`` (elaboration, coarse synthesis, register naming and
flop mapping) and stops before ABC. ``make eco-synth`` writes this netlist
as ``build/eco/rmc_top/1_structure.v`` beside the mapped one. The proof of
``flow/eco_diff.tcl`` is unchanged, and the patch is now cut from the
unmapped netlist at the same proved nets, then mapped for area by the same
ABC call. The diff stops if a changed pin or net is missing from the
unmapped netlist. The base's synthesis script and netlist are not changed.

The cone counts of the two patches are listed below, for the outputs that
changed most. Each count is the union of the input cones of every bit of
the output, up to the patch's inputs, so a cell shared by two outputs counts
in both, and the counts differ from those of runs/sixteenth_pass.rst,
section 5, which were counted by another script.

==================== ============ ============
Cone                 Mapped       Unmapped
==================== ============ ============
rows_left_q          208          114
short_end            185          90
short_fits           227          209
short_units          108          83
blk_addr             104          101
==================== ============ ============

3 Graft
=======

The graft of commit 2ffbe69 on the base of 43d7eef gave::

    eco: 35 register pins and 30 nets changed, 2 new registers, 22 registers dropped and kept
    eco: 10043 registers in the ECO netlist, 323 cells in the patch
    eco: 235 cells added, 90 spares used, 410 cells removed
    eco: 15 buffers split the new loads of tapped nets
    eco: 45 spares moved to their pins
    eco: repair on estimates added 19 cells
    eco: repair on extracted wires added 0 cells, 0 nets changed, wires of 0 nets taken up

The registers, nets, new flops and dropped flops are those of the graft of
41b6a5a. Its report against that graft is listed below.

========================================== ============ ============
Quantity                                   41b6a5a      2ffbe69
========================================== ============ ============
cells in the patch                         430          323
cells added                                394          267
cells moved                                61           49
cells added and moved (limit 400)          455          316
cells removed                              410          410
buffers splitting tapped nets              22           15
cells added by the repair                  30           19
nets changed                               744          605
worst setup slack, slow, own extraction    +0.024 ns    +0.171 ns
worst hold slack, fast, own extraction     +0.017 ns    +0.017 ns
router violations                          0            0
base cells moved                           0            0
========================================== ============ ============

The base's own extraction gives +0.171 ns of setup slack, so the graft
leaves the worst setup path of the block where it was. The new registers
take the spare flops spare_sg13g2_sdfrbpq_1_0 and _1_1 again, which the
[frozen] exception names.

The target report on the final database gives the scheduler pick
+0.367 ns (+0.232 ns on the graft of 41b6a5a, +0.379 ns on the base) and
the stop paths +4.325 and +2.234 ns, and 41,195 cells without fill (41,322
on the graft of 41b6a5a). The scan shift (longest chain 659) and
four-state runs pass on its final netlist, and its views are written.

4 Sign-off
==========

The sign-off run signoff_eco16 (``--record``, commit 2ffbe69) on the
graft's final database counted 314 cells added and moved, and failed only
on the pending row of the old count, which had no failure under it any
more::

    FAIL  goals        6 of 7 items passed, 0 s
            fail pending/*: nothing fails under the pending row rmc_top_eco:goals: remove the row
    SIGNOFF FAIL rmc_top_eco (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

The row was removed and the run's figures replaced the ECO rows of
runs/signoff.csv (d66db84). The release run signoff_eco16_release on the
same database then gave::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rmc_top_eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO revision's figures against the graft of 41b6a5a (signoff_eco15) are
listed below.

========================================== ============== ==============
Quantity                                   signoff_eco15  signoff_eco16
========================================== ============== ==============
cells added and moved (limit 400)          451            314
worst setup slack, slow                    +0.347 ns      +0.541 ns
worst hold slack, fast                     +0.051 ns      +0.050 ns
port-register skew, func, slow             0.187 ns       0.184 ns
workload power                             114.6 mW       114.5 mW
wire capacitance, slow                     901.6 pF       896.3 pF
static IR drop, VDD / VSS                  0.16 / 0.21%   0.16 / 0.21%
========================================== ============== ==============

The worst setup path of the ECO revision is now from the boundary queue's
read pointer to short_fits_q, with +0.541 ns against the base's +0.547 ns.
Equivalence to the resynthesized patched RTL passes. As in every earlier
run of both revisions, the RTL-to-netlist check proves all but 10 of its
34,538 compare points (bits of u_desc.wdata_q), which rest on 20,000 random
cycles. The mutants are those of release 1.5: 28 of 30 and 19 of 20 with
the extra runs, and in the release run, which counts the twelve runs alone,
27 of 30 with survivors 4, 5, 17 and 98.

The graft, its fill and streaming, its scan shift and four-state runs and
its views were made by ``make eco-finish``, ``make eco-checks-stage`` and
``make eco-views`` in the working tree, on the base of the ``make signoff``
build of 43d7eef. A fresh ``make signoff`` with the new graft was not run.
``make ci`` on a clean clone of d66db84 with an empty HOME passed in 1,762 s,
with the release run of seven threads beside it.

5 Open and not checked
======================

- The channel figures of the integration notes, section 9.1, were not
  measured on the ECO revision.
- The unmapped netlist is proved against nothing by itself. Its names are
  used only where the mapped netlist's proof holds, and the sign-off run's
  equivalence of the ECO database to the patched RTL covers the result.
