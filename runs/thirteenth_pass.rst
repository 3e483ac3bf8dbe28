===================================================
Thirteenth pass: the grade's open item, read again
===================================================

This pass rebuilt every database of release 1.2 from a fresh clone of the
head, read the grade's failing gate-level run again, measured the grade's
channel use, which release 1.2 had left unmeasured, and added a check that
the grade's design file agrees with that of ``rmc_top``. No RTL, flow stage
or constraint changed.

1 The review run over the long core reset
=========================================

The only failing item of ``rmc_top_133`` is the testbench's review run at
the gate level (signoff/pending). Its logs in run signoff_133_final12 give
these gaps between two REFRESH commands::

    BENCH ERROR cycle 27181: 33700 DRAM clocks between REFs, more than 9 x tREFI
    BENCH ERROR cycle 27223: 34020 DRAM clocks between REFs, more than 9 x tREFI
    BENCH ERROR cycle 27345: 34828 DRAM clocks between REFs, more than 9 x tREFI

The testbench's DDR3 checker bounds that gap by a constant, 9 x 3,744 DRAM
clocks (33,696). At 960 MT/s the DRAM clock is 2.083 ns and the bound is
9 x 7.8 us, or 70.2 us, which is what the DDR3 standard allows the part.
At 1066 MT/s the DRAM clock is 1.875 ns and the same constant is 63.2 us. The
gaps found are 63.2, 63.8 and 65.3 us, all inside the part's 70.2 us. The
grade therefore keeps the DRAM refreshed over the testbench's 59 us core
reset, and the checker's bound is that of the 960 MT/s part. The
specification's own limit (section 5.7, counted in cycles of the programmed
tREFI) is stricter than the part's and gives 55.3 us at the reset values,
so the grade's documents keep it.

Which random starts fail was traced with a port monitor, bound into the
rmc_top module of the gate-level testbench and compiled with the command's
own Verilator command line, outside the repository. It printed every control
port each clk_core cycle for the seed1 and seed3 starts of the final
netlist, which ran 28,916 and 29,038 cycles. Both resets rise in the same
cycle. The first port that differs after that is the input ``axi_arvalid``,
24 cycles after the reset release, and the first control output differs two
cycles later. The testbench's own stimulus thus differs between random
starts, and with it the position of the last REFRESH before the long core
reset. Nothing here shows that the design's state after reset depends on its
start. The monitor did not print the data buses, the DFI address and bank,
or the read addresses of the host and AXI ports.

The item stays in signoff/pending with these figures. Its key and the
grade's SIGNOFF OPEN are unchanged.

2 Channel use of the grade
==========================

``scripts/channel_congestion.tcl`` was run with two threads on a copy of the
grade's final database from the ``make signoff`` build of 0783130. Its lines
for lane 1, the fullest, were these::

    lane  layer   gcells  capacity     usage   use %   worst %   full   over
    1     Metal2    1199     17985     14411    80.1     100.0    112      0
    1     Metal3    1199     20601     16038    77.9      94.1      0      0
    1     Metal4    1199     17985      6497    36.1     100.0    109      0
    1     Metal5    1199     20601     15703    76.2     100.0     69      0

No router cell of any channel is over capacity, and every lane lies within
a few points of ``rmc_top``'s. The table of all six lanes is in the
integration notes, section 10.5, with the utilization and tie cells of
``scripts/target_report.tcl`` from the same build.

3 Timing views by corner
========================

The hand-off Liberty views are written in one OpenROAD session per corner
(``flow/views.tcl``), so that the fast view carries fast delays. The views of
the build of section 4 give the clock-to-output delay of ``host_rd_valid``
below, at the smallest load of each table (1 fF).

============== ========== ========== ==========
Configuration  Slow       Typical    Fast
============== ========== ========== ==========
rmc_top        2.742 ns   1.755 ns   1.158 ns
rmc_top_eco    2.747 ns   1.759 ns   1.160 ns
rmc_top_133    2.731 ns   1.739 ns   1.146 ns
============== ========== ========== ==========

4 Clean-clone build of the head
===============================

``make signoff`` ran once from a fresh clone of commit 7c79c1f, the landed
head after release 1.2, with an empty build folder and an empty HOME. It
built both grades side by side, signed each off, ran the own checks and
views of each, then grafted, signed off and checked the ECO revision. It
ended with exit status 0 after 2 h 24 min (2 h 41 min for 0783130 in the
twelfth pass). The command's verdicts were these::

    SIGNOFF PASS rmc_top: 28 passed; not applicable: lock, frozen, rebuilt,
            levels, faults, record
    SIGNOFF OPEN rmc_top_133 (not signed off): 28 passed; open: gatesim; not
            applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS rmc_top_eco: 29 passed; not applicable: lock, rebuilt,
            levels, faults, record

The scan shift through all 16 chains and the four-state reset passed on the
three final netlists, the target and clock reports passed on both grades,
and ``make GRADE=133 grade-compare`` found the floorplan, grid, feed points
and RTL equal to ``rmc_top``'s. Every database of the build, from
``1_synth.v`` to ``8_final.odb`` and ``8_final.v`` of each grade and of the
ECO revision, is byte-identical to that of the ``make signoff`` build of
0783130, on which the release runs of 1.2 ran. The SPEF files differ only in
their date lines. ``--record`` left runs/signoff.csv unchanged, since every
recorded figure was the same.

5 The grade's design file
=========================

designs/rmc_top_133.json repeats design.json with the grade's clocks and
flow SDC, and until this pass nothing held the rest of the two files equal.
``scripts/grade_design.py`` now compares them with those entries left out
and fails on any other difference. It runs first in ``make GRADE=133
grade-compare`` and in CI's grade step. It was seen to fail on a copy with
``rtl/readback.sv`` left out of the file list
(``tests/cases/grade_design_file_dropped.sh``, in ``make cases``)::

    grade_design: FAIL, build/grade_compare/file_dropped/rmc_top_133.json
            differs from design.json in: files
    grade_design_file_dropped: PASS, the comparison failed on the dropped file

On the committed files it passes, and ``make GRADE=133 grade-compare`` with
it passed on the databases of the ``make signoff`` build of 0783130. The
build of section 4 ran before this check existed.

6 Open and not checked
======================

* The grade is not signed off. ``rmc_top_133:gatesim`` stays in
  signoff/pending, because the locked testbench's checker bounds the REFRESH
  gap for 960 MT/s and the testbench has no run with the DDR3-1066 values.
* The write efficiency with the DDR3-1066 values was not measured, for the
  same reason.
* The clock-cell target of release 1.1 (2,884 against 2,400), mutants 4 and
  98, and the tree stage's gate search and fanout split stay as listed in
  runs/twelfth_pass.rst, section 7.
* The ECO revision was not built on the grade.
