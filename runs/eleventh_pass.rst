========================================================
Eleventh pass of rmc_top: matching on the extracted tree
========================================================

The ``make signoff`` build of 5f6cd4b (runs/tenth_pass.rst, section 5) left
the built clock distribution 0.639 ns of register arrival spread, clk_reg
0.152 ns after clk_core, 178 ps of clock-pin slew at the slow corner and one
capacitance item over its limit at sign-off. This pass moved the last
matching of the tree onto the extracted design in the repair stage, sized
clk_reg's root chain by the timer, enlarged the leaf drivers of the slowest
clock pins, and gave the fix stage a second round. Every version was run on
the routed database of that build, which the head's tree and route stages
rebuild byte for byte (section 2). Figures are at the slow corner in the
func mode unless marked.

1 Cause
=======

The tree stage matches the taps and groups on global-route parasitics.
On the extracted design of the 5f6cd4b route, before any repair, the tap
means lay between 0.18 ns before and 0.21 ns after the register mean
(2.156 ns). The latest were east1 and east0, both behind trims of the tree
stage, and the earliest north4 and west0, which had no trims because they
were the latest taps on global routes. The groups of one tap lay within
about 0.1 ns of each other, apart from a few builder branches in the north
readback groups that arrive 0.15 ns before the rest of their group.

The repair stage's first round read clk_reg 0.047 ns ahead of clk_core and
put an ``sg13g2_buf_1`` at its pin, which added 0.191 ns against its table
figure of 0.08 ns, because it takes the port's slow edge. The second round
found clk_reg 0.144 ns late and had no shorter cell than ``sg13g2_buf_1``
to offer. Its root chain listed the antenna diode of the pin net as a load.

The capacitance item was ``place10136/X``, an ``sg13g2_buf_1`` with two
loads 480 um apart. It was under 97% of its limit before the fix stage's
edits and 101.4% after them, since the nets routed again beside it changed
its coupling, and the stage had no second look.

On the final database of version B (section 2), ten clock pins were over
150 ps, all leaves of ``sg13g2_buf_8`` over long wires: the clk_reg
register ``u_regs.axi_rresp[1]`` (0.178 ns), seven registers of the east1
tap's ungated tree (0.161 ns) and two ingress port registers under the
west1 clone of the port gate.

2 Versions on the routed database
=================================

The tree and route stages of the head (commit d04f915, after the changes of
section 3 to ``cts.tcl``, ``route.tcl`` and ``common.tcl``) were run again
on the 5f6cd4b placement and gave databases byte-identical to those of the
5f6cd4b build. Each version below ran the two repair rounds on that route.
The spread and the clk_reg offset are the repair stage's own figures on its
extraction after each round, and the final figures come from
``scripts/clock_report.tcl`` and ``scripts/target_report.tcl`` on the
final database of the version.

========= ============================================ ============== ============== ======= ======= ===== ======= =====
Version   Change                                       Spread,        clk_reg,       Final   Final   Slew, Clock   Hold
                                                       rounds 1 / 2   rounds 1 / 2   spread  clk_reg slow  cells   cells
                                                       (ns)           (ns)           (ns)    (ns)    (ps)
========= ============================================ ============== ============== ======= ======= ===== ======= =====
5f6cd4b   none, the make signoff build                 n/a            n/a            0.639   +0.152  178   2,884   1,095
A         taps and groups matched in both rounds, a    0.416 / n/a    n/a            n/a     n/a     n/a   n/a     n/a
          change taken at its delay scaled by the
          table; stopped after round 1
B         changes timed on the extraction (d04f915)    0.284 / 0.380  -0.007 /       0.380   -0.026  178   2,903   1,140
                                                                      -0.026
C         new trims at the delay of their kind on the  0.290 / 0.311  -0.004 /       0.311   +0.003  127   2,884   1,092
          extraction, leaf drivers enlarged for slew                  +0.003
          (251accd)
========= ============================================ ============== ============== ======= ======= ===== ======= =====

Version A took a changed cell's delay as its own delay scaled by the ratio
of the two table figures. That is wrong between buffers, where the stronger
cell is the faster one into a large load: the north3 tap's trim was changed
for an ``sg13g2_buf_2`` to add 0.089 ns, and the tap arrived 0.03 ns
earlier instead. Version B times every change on the extraction before it keeps it, which a resize
allows because it keeps every net. Its second round sent the east1 tap from
0.065 ns early to 0.097 ns late with a new ``sg13g2_buf_1`` at the tap
input, counted at 0.08 ns, which adds 0.18 ns ahead of the tap's
``sg13g2_buf_16``. Version C counts a new trim at the median delay that the
trims of its kind show into the same kind of cell on the same extraction
(0.180 ns for ``sg13g2_buf_1`` and 0.137 ns for ``sg13g2_buf_2`` ahead of
a tap), and changes the drivers of clock pins over 0.14 ns for the next
larger buffer before the matching (three drivers in its first round).

Five runs did not end. A run with the clk_reg change alone was stopped in
its first round when the matching was added. Version A's first round wrote
its database and then stopped with a Tcl error in its report, because the
script had been edited while the run read it, and its second round was
stopped when version B was ready. Later runs read a copy of the flow. The
first run of version B gathered the groups into a nested dictionary with
``dict lappend``, which appends to the outer key, so that every group held
one register. Its decisions were wrong from the first line of the log, and
it was stopped in its first round. A run of version C without the slew step
was stopped in its first round when that step was added.

3 Change
========

The repair stage runs, in each round and before hold repair:

- clock-pin slew: each buffer that drives a register clock pin over 0.14 ns
  is changed for the next larger buffer;
- register clock arrivals: each tap, then each group (a gate's registers,
  or a tap's ungated registers) more than 0.03 ns from the target takes the
  one step nearest its need, a trim ahead of its input taken out, changed
  for another cell of the table (timed on the extraction), or added at its
  input (counted at the median delay of its kind);
- clk_reg: each cell of its root chain with one load is tried at every trim
  and buffer size, and the size nearest clk_core's mean is kept, up to three
  cells in turn, with a buf_1 at its head in the first round where it is
  still 0.04 ns early;
- the SRAM feeds, as before, against the register mean that the steps lead
  to.

The target of the matching is the register mean, or the latest tap that its
own trims cannot bring forward. The specification gives the rules in
section 2.1. The change was reviewed against the requirements and the
change alone, which added R5-1 to R5-5 to doc/design_review.rst. R5-1 and
R5-2 (the clk_reg chain's tree root, and an unmeasured head cell in the
second round) and R5-5 (stale figures in a failed fix round) were mended
before the versions above were run to the end. R5-3 stands: every step
re-routes the net ahead of its input, which other taps and groups share,
and the second round's reroute is not measured again before the fix stage.
R5-4 is low.

The fix stage now takes a second round where its own extraction still
shows a capacitance pin over 97% or a hold miss. Version B used it (six
pins, then none), and version C needed one round. The flow faults of the
tenth pass's closing note were mended in the same change: one
``with_dont_touch`` procedure serves both the hold of the clock nets around
``repair_design`` and the lift of the reset trees' marks around
``repair_antennas``, one table (``clock_trim_cells`` in
``scripts/clock_report.tcl``) replaces the three copies of the delay cells
with ``sg13g2_buf_1``, and the SRAM comment block of ``repair.tcl`` was
rewritten. The fanout split of the tree stage still builds its buffers
itself. A version that used ``clock_buffer`` for them changed the order of
the pins on the split nets and gave a different tree database, so it was
left out.

4 make signoff from a clean clone
=================================

``make signoff`` ran from a fresh clone of commit 270f901 with an empty
build folder (THREADS 4, ROUTE_THREADS 8). Its placement, tree and route
databases are byte-identical to those of the 5f6cd4b build, and its repair
databases to those of version C, so every figure of version C in section 2
is a figure of this build. The recipe ran to its end in 2 h 43 min without
an error. The base's sign-off run ended with SIGNOFF PASS (28 checks), and
the own checks passed on its final database: scan shift through the 16
chains, the four-state reset, the target report and the clock report. The
ECO revision's graft touched 361 cells, its sign-off run ended with
SIGNOFF PASS (29 checks), and its scan shift and four-state simulations
passed. Both revisions' views were written. In the clone the lock check
is not applicable, since no locked copy lies beside it, and the record
check, since the runs write the record.

The figures of the final databases are listed below. The base's come from
``scripts/clock_report.tcl`` and ``scripts/target_report.tcl`` in the
recipe and from its sign-off run, and the ECO revision's from its own.

========================================= ================= =================
Figure                                    Base              ECO revision
========================================= ================= =================
Sign-off verdict                          SIGNOFF PASS, 28  SIGNOFF PASS, 29
Worst setup slack, slow (ns)              +0.251            +0.266
Worst hold slack, fast (ns)               +0.065            +0.065
Port-register skew, func / shift (ns)     0.174 / 0.091     0.172 / 0.089
clk_core register arrival spread (ns)     0.311             clock tree frozen
clk_core mean insertion delay (ns)        2.179             2.182 (sign-off)
Macro clock advance (ns)                  0.441 to 0.572    clock tree frozen
clk_reg mean from clk_core's (ns)         +0.003            clock tree frozen
Clock-pin slew, slow / typical / fast     127 / 79 / 50 ps  typical 79 ps
Clock cells                               2,884             2,884
Hold delay cells                          1,092             1,092
Cells, fill and decap excluded            39,629            39,578
Workload power, clock network (mW)        113.2, 19.2       113.3, 19.2
ECO cells added and moved (limit 400)     n/a               361
========================================= ================= =================

5 Release runs
==============

``signoff run --release`` ran from the project's working folder, where the
lock check compares the project with the locked files. The base's run used
the databases of the ``make signoff`` build, and the ECO revision's run the
ECO databases of version C's build, which are byte-identical to the
recipe's (``1_synth.v``, ``7_eco.odb``, ``8_final.odb`` and ``8_final.v``
compared with ``cmp``), so that it could start before the recipe's ECO
stage had ended. Both runs ended with SIGNOFF PASS, with 30 and 31 checks
passed, the lock check included. Their record checks compared the figures
with runs/signoff.csv as the recipe's base run had renewed it. The ECO rows
were still those of 5f6cd4b at that time and matched within the check's
tolerance. The recipe's ECO run renewed them afterwards with the same
figures.

::

  SIGNOFF PASS rmc_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rmc_top_eco: 31 passed; not applicable: rebuilt, levels, faults

6 Before and after
==================

The targets of release 1.1 are listed below against the head before the
distribution (the ``make signoff`` build of 49af5f0), the first
``make signoff`` build of the distribution (5f6cd4b) and release 1.1. The
slew figures are at the slow corner.

========================================= ============== ============== ============== ==============
Figure                                    Target         49af5f0        5f6cd4b        Release 1.1
========================================= ============== ============== ============== ==============
clk_core register arrival spread          0.4 ns         1.442 ns       0.639 ns       0.311 ns
clk_core mean insertion delay             2.5 ns         4.017 ns       2.133 ns       2.179 ns
Clock cells                               2,400          4,864          2,884          2,884 (missed)
Hold delay cells                          2,300          4,542          1,095          1,092
Clock network power, workload             40 mW          48.7 mW        19.1 mW        19.2 mW
Workload power                            below 144.4 mW 144.4 mW       113.1 mW       113.2 mW
clk_reg mean from clk_core's              0.03 ns        -0.086 ns      +0.152 ns      +0.003 ns
Macro clock advance                       0.4 to 0.6 ns  0.439 to 0.589 0.438 to 0.555 0.441 to 0.572
Clock-pin slew, slow                      150 ps         138 ps         178 ps         127 ps
Base sign-off                             SIGNOFF PASS   PASS           FAIL           PASS
ECO sign-off                              SIGNOFF PASS   PASS           FAIL           PASS
ECO cells added and moved                 400            359            360            361
========================================= ============== ============== ============== ==============

7 Tool lines
============

From the base's sign-off run in the recipe and the ECO revision's, as the
tool printed them::

  figures: bench_dram_write_efficiency_pct=91.6 bench_ingress_rows_per_cycle=1
    bench_burst_beats_per_cycle=1 bench_cycles=18417 synth_cells=24872 die_area_um2=5.6544e+06
    core_area_um2=5.5496e+06 cell_area_um2=9.9274e+05 wire_length_um=4.7207e+06 power_mw=113.21
    period_ns=8.333 setup_slack_ns=0.25068 hold_slack_ns=0.064524 timed_endpoints=43262
    exceptions=14 excepted_endpoints=2785 max_delays_ns=28.999
  SIGNOFF PASS rmc_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS rmc_top_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

From ``scripts/clock_report.tcl`` on the base's final database::

  target   slow     clk_core register arrival spread              0.311  at most    0.400  pass
  target   slow     macro clock advance, every macro, least       0.441  at least   0.400  pass
  target   slow     macro clock advance, every macro, most        0.572  at most    0.600  pass
  target   slow     clk_reg mean arrival from clk_core's          0.003  within     0.030  pass
  target   slow     clock-pin slew, every register and macro      0.127  below      0.150  pass
  target   fast     clock-pin slew, every register and macro      0.050  below      0.150  pass
  target   slow     clk_core mean insertion delay                 2.179  at most    2.500  pass
  clock_report: PASS

8 What failed or went unchecked
===============================

- The release target of 2,400 clock cells is missed with 2,884, and stays
  in signoff/pending. The tree builder's clustering in powers of two
  limits it (runs/tenth_pass.rst, section 2).
- R5-3 stands: each matching step re-routes the net ahead of its tap or
  group, which others share, and the second round's routes are measured
  only by the later stages' reports. In version B this moved the spread
  from 0.284 to 0.380 ns between the rounds, and in version C from 0.290 to
  0.311 ns.
- The spread that remains is mostly inside groups: a few builder branches
  of the north readback groups arrive 0.15 ns before the rest of their
  group. The matching works on group means and does not reach them.
- The tree stage's ``net_gates`` follows only delay cells and
  ``sg13g2_buf_2`` below a gate driver, so a gate behind an
  ``sg13g2_buf_1`` trim drops out of the tree stage's later matching
  rounds. The repair stage finds its groups by walking up from each
  register and does not share this fault. It was left, since a change
  would give a different tree database.
- The fanout split of the tree stage still builds its buffers without
  ``clock_buffer`` (section 3).
- The runs in the clean clone report the lock check as not applicable,
  since the clone has no locked copy beside it. The release runs, from the
  project's working folder, compared it.
- The first run of version B, the runs of version A and two other
  runs were stopped (section 2).
