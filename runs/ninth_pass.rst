==============================================
Ninth pass of rmc_top: sign-off and leaf moves
==============================================

The eighth pass (runs/eighth_pass.rst) adopted the flow of b9e76a0 at
commit e2cbf2e and signed off its base, but left the ECO revision's whole
sign-off run on a renewed record unfinished and ran no ``make signoff``
from a fresh clone on that flow. This pass did both at commit 49af5f0
(sections 1 and 2), so both revisions are signed off on the head's flow.
In parallel it made a fifth attempt at the specification's register arrival
spread, a tree-stage step that moves leaf buffers and clock gates by their
registers' arrival. Four versions were judged at global route (section 3)
and the last was taken on to routing in a build of its own (section 4); it
is not part of the head's flow. Figures are at the slow corner in the func mode
unless marked.

1 ECO revision on the renewed record
====================================

The eighth pass renewed the ECO revision's cell count in runs/signoff.csv
after its whole sign-off run had failed only the record check. The whole
run was repeated on the same final database (run signoff_eco_49af5f0,
``signoff run signoff/rmc_top_eco.toml`` in the project's own checkout at
commit 49af5f0, so the lock check compared the limits file with the locked
one). It passed every check in 31 minutes, 30 of them in the DRC deck:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 142 s
    PASS  drc          3 of 3 items passed, 1812 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rmc_top_eco: 31 passed; not applicable: rebuilt, levels, faults

Its figures are those of run signoff_eco_b9e76a0: setup +0.104 ns at the
slow corner, hold +0.036 ns at the fast corner, port-register skew 0.328 ns
in the func mode and 0.966 ns in the shift mode, 359 cells added and moved.

2 make signoff from a fresh clone
=================================

A fresh clone of commit 49af5f0, with an empty build folder and the locked
limits beside it, ran ``make signoff THREADS=4 ROUTE_THREADS=8``. It built
the base from synthesis to GDS, signed it off, ran the own checks and the
views, then grafted, signed off and checked the ECO revision and wrote its
views, in 2 h 36 min and without an error:

::

    SIGNOFF PASS rmc_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    scan shift passed in 44 s
    four_state: PASS, no unknown control output after edge 5 (10 s)
    target_report: PASS
    SIGNOFF PASS rmc_top_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    scan shift passed in 49 s
    four_state: PASS, no unknown control output after edge 5 (11 s)

Both runs took ``--record``, so their record checks wrote the figures to
runs/signoff.csv instead of comparing them; the file now holds this build's
figures for both revisions (the base row kept the release's until now).
Every database of the build, from the synthesized netlist to the ECO
revision's final database, is byte-identical to the one of the stage-by-stage
build of the eighth pass, and every stage's hash file is the same, so the
figures of runs/eighth_pass.rst, section 4, stand for it. The clock report
in ``make checks`` reads a register arrival spread of 1.442 ns and a macro
clock advance of 0.439 to 0.589 ns at the slow corner, as before.

With section 1, both revisions are signed off on the head's flow, and the
project's own checks pass on both. The one target still missed is the
specification's register arrival spread (signoff/pending).

3 Leaves moved by arrival, judged at global route
=================================================

The latest clock arrival of every clk_core register on the final database
of 49af5f0 (slow corner, on its extraction) was listed by a session script
that is not part of the repository. Of 9,849 clk_core registers,
the latest are 156 control registers of the six lane channels (addresses,
enables, capture and group select), 0.47 to 1.06 ns after the mean of
4.257 ns, with lanes 3 and 4 latest at 5.25 to 5.32 ns. The earliest are
the gated entries of the write staging FIFO and the gearbox, 0.45 ns before
the mean. Of the 1,248 registers between 4.4 and 4.8 ns, 1,056 stand in the
north part of the core (y above 1,400 um): drain, scheduler, descriptor,
readback and ingress control.

A tree-stage step was written for this: after the builder's tree and the
two steps of the eighth pass, a leaf buffer whose registers arrive more
than 0.3 ns from the mean moves to the tree net within 250 um (doubled up
to 1 mm) that brings them nearest the mean, where that net has fewer than
8 loads. Arrivals are taken on global-route parasitics, each round routing
the whole design afresh. It was refined three times on what each run
showed. The table gives each version's tree stage, judged as in
runs/eighth_pass.rst, section 3 (a global route with the routing stage's
settings and the clock report on its parasitics), at the slow corner in ns.
Each version was a commit of its own, merged into the history without
changing the head's flow.

========================================= ======== ======== ======== =============== ============== ========= ========= ======
Tree stage (commit)                       Moves    Spread   Latest   b_read_q after  Macro clock    Setup     Hold,     Cells
                                                            register the mean        advance                  fast
========================================= ======== ======== ======== =============== ============== ========= ========= ======
b9e76a0 (the head's tree)                 none     1.626    5.223    +1.165          0.376 to 0.507 -0.774    -0.742    40,775
register leaves, two rounds (50148a7)     502      1.521    5.132    -0.035          0.073 to 0.522 -0.386    -0.745    41,053
and clock gates, three rounds (86e1fac)   500      1.349    5.032    -0.084          0.073 to 0.591 -0.587    -0.562    41,001
and leaves within gated trees (a908636)   849      0.994    4.742    -0.166          0.072 to 0.573 -0.332    -0.650    40,869
and a third macro feed round (fae53fe)    849      0.772    4.505    -0.144          0.388 to 0.614 -0.390    -0.481    40,908
========================================= ======== ======== ======== =============== ============== ========= ========= ======

Setup and hold are the worst slacks after the tree stage's own repair, on
global-route parasitics, which the routing and repair stages then work on.

The first version took the lane control registers to the mean
(``u_lane[3].b_read_q`` from 1.165 ns after it to 0.035 ns before), and the
latest registers were then in gated trees: two leaves of the ingress stage 3
tree at the west edge (5.05 ns) and far-sink buffers of the gearbox's
left-unit tree (up to 5.43 ns). Its clk_reg chain compared a core mean on
global-route parasitics with its own arrivals on placement estimates and
ended 0.25 ns late. The second version also moves clock gates, and ends the
step on placement estimates as before; the latest 32 registers were then the
two ingress leaves, behind a gate whose tree as a whole arrived within 0.3
ns of the mean. The third moves the leaf buffers of such a tree within the
tree. In the first three versions ``u_lane[5].u_ram_a`` missed its clock
advance: the second round of the macro feeds moved it to a net whose routed
insertion was 0.48 ns more than the estimate taken on its old feed, and no
later round checked the new feed. The macro feed step now has a third
round, which measures it on the new feed. That fourth version gives a
register arrival spread of 0.772 ns on global-route parasitics, with every
SRAM within 0.388 to 0.614 ns of advance, so it was taken on to routing
in a build of its own (section 4).

4 Not done
==========

The fifth attempt's build (section 3, fae53fe) had reached the repair stage
when this record was written; its routed figures are not given here. No
sign-off run has been made on it, and it is not part of the head's flow.
The repair stage of the head names the cells of its second round as those
of its first (``macro_clock_trim_N``, ``tie_split_N`` from 0 in each round),
which fails when both rounds add such a cell; that build found it, and
commit 700a2dd, which is not part of the head's flow either, names them by
round. The head's builds added none in the second round, so their
databases are unaffected.
