=====================
Ipiales-RMC run table
=====================

Every run that decided something is listed below, with the commit of its
scripts and RTL. Slack is at the slow corner in the func mode unless marked.
The record of each run is named in the last column.

========== ======== =========== ========== ========== ============ ========== ========= ======== ==============
Date       Commit   Stage       WNS (ns)   TNS (ns)   Hold (ns)    Overflow   DRC       Cells    Record
========== ======== =========== ========== ========== ============ ========== ========= ======== ==============
2026-12-23 bfd6fd4  synthesis   n/a        n/a        n/a          n/a        n/a       24,398   first_pass.rst
2026-12-23 8b52d15  placement   -1.140     -30.8      n/a          n/a        n/a       35,627   first_pass.rst
2026-12-23 8b52d15  clock tree  +0.030     0.000      -0.021 fast  n/a        n/a       42,141   first_pass.rst
2026-12-23 (1)      route       -0.503     -6.377     -0.368 fast  0          0         44,418   first_pass.rst
2026-12-23 e780ee6  placement   +0.045     0.000      n/a          n/a        n/a       35,630   first_pass.rst
2026-12-23 3d3d351  clock tree  +0.106     0.000      +0.034 fast  n/a        n/a       41,752   second_pass.rst
2026-12-24 3d3d351  global rt.  -0.107     -0.107     -0.249 fast  0          n/a       n/a      second_pass.rst
2026-12-24 8ad04d9  route (2)   -0.986     -62.038    -0.139 fast  0          0         45,893   second_pass.rst
2026-12-24 8ad04d9  sign-off    -0.837     n/a        -0.096 fast  0          260 (3)   45,893   second_pass.rst
2026-12-24 (4)      ECO         -5.467     -2362.1    -0.027 fast  n/a        0         46,903   second_pass.rst
2026-12-24 28541a2  placement   +0.030     0.000      n/a          n/a        n/a       33,111   third_pass.rst
2026-12-24 28541a2  clock tree  +0.042     0.000      +0.033 fast  n/a        n/a       39,709   third_pass.rst
2026-12-24 28541a2  global rt.  -0.138     -0.169     -0.027 fast  0          n/a       n/a      third_pass.rst
2026-12-24 28541a2  route (5)   -0.390     -3.439     -0.059 fast  0          0         43,499   third_pass.rst
2026-12-24 81f366d  repair (6)  -0.132     -0.331     -0.030 fast  0          0         43,856   third_pass.rst
2026-12-24 81f366d  sign-off    +0.019     0.000      +0.011       0          2 (7)     43,856   third_pass.rst
2026-12-24 c74b52e  repair 2    +0.061     0.000      -0.043 fast  0          0         43,894   third_pass.rst
2026-12-24 c74b52e  sign-off    pass       0.000      -0.004 fast  0          2 (7)     43,894   third_pass.rst
2026-12-24 0ead1ae  clock tree  +0.068     0.000      +0.041 fast  n/a        n/a       41,077   fourth_pass.rst
2026-12-24 0ead1ae  global rt.  +0.030     0.000      -0.272 (8)   0          n/a       n/a      fourth_pass.rst
2026-12-24 0ead1ae  route (5)   -0.829     -4.660     -0.039 fast  0          0         45,107   fourth_pass.rst
2026-12-24 0ead1ae  repair (6)  +0.084     0.000      -0.041 fast  0          0         45,365   fourth_pass.rst
2026-12-24 0ead1ae  repair 2    +0.084     0.000      -0.040 fast  0          0         45,372   fourth_pass.rst
2026-12-24 0ead1ae  sign-off    +0.106     0.000      +0.006 fast  0          0         45,372   fourth_pass.rst
2026-12-24 cb34840  fix         +0.062     0.000      +0.014 fast  0          0         45,365   fifth_pass.rst
2026-12-24 385ba0f  sign-off    +0.088     0.000      +0.032 fast  0          0         45,365   fifth_pass.rst
2026-12-24 1b68f65  ECO (9)     +0.016     0.000      +0.014 fast  0          0         45,317   eco.rst
2026-12-25 648b782  sign-off 10 +0.088     0.000      +0.032 fast  0          0         45,365   release.rst
2026-12-25 648b782  ECO s-o. 10 +0.088     0.000      +0.032 fast  0          0         45,317   release.rst
2026-12-25 76e2a00  sign-off 11 +0.159     0.000      +0.011       0          0         45,352   sixth_pass.rst
2026-12-25 98c41c0  global rt.  n/a        n/a        -0.358 (12)  GRT-0116   n/a       44,525   sixth_pass.rst
2026-12-25 420393a  global rt.  -0.080     -0.253     -0.392 fast  0          n/a       n/a      seventh_pass.rst
2026-12-25 420393a  repair (6)  +0.079     0.000      -0.011 fast  0          0         45,128   seventh_pass.rst
2026-12-25 420393a  repair 2    +0.070     0.000      +0.027 fast  0          0         45,154   seventh_pass.rst
2026-12-25 420393a  sign-off 13 pass       0.000      pass         0          n/a       n/a      seventh_pass.rst
2026-12-25 a8b7121  sign-off 14 +0.096     0.000      +0.010 fast  0          0         45,146   seventh_pass.rst
2026-12-25 a8b7121  ECO s-o. 14 +0.094     0.000      +0.009 fast  0          0         45,090   seventh_pass.rst
2026-12-25 04a7a39  global rt.  -0.749     n/a        -0.785 fast  n/a (16)   n/a       40,873   eighth_pass.rst
2026-12-25 04a7a39  route 15    -0.211     -0.211     -0.482 fast  2          0         44,956   eighth_pass.rst
2026-12-25 04a7a39  repair (6)  +0.060     0.000      -0.077 fast  0          0         45,281   eighth_pass.rst
2026-12-25 04a7a39  repair 2    +0.060     0.000      +0.011 fast  0          0         45,301   eighth_pass.rst
2026-12-25 04a7a39  sign-off 15 +0.020     0.000      +0.030 fast  0          0         45,292   eighth_pass.rst
2026-12-25 5ef9a35  global rt.  -0.574     n/a        -1.429 fast  n/a (16)   n/a       41,349   eighth_pass.rst
2026-12-25 5bd0327  global rt.  -0.855     n/a        -1.455 fast  n/a (16)   n/a       40,774   eighth_pass.rst
2026-12-25 b9e76a0  global rt.  -0.774     n/a        -0.742 fast  n/a (16)   n/a       40,775   eighth_pass.rst
2026-12-25 14c26df  global rt.  -0.836     n/a        -0.832 fast  n/a (16)   n/a       40,866   eighth_pass.rst
2026-12-25 b9e76a0  route 17    -0.104     -0.104     -0.484 fast  0          0         44,730   eighth_pass.rst
2026-12-25 b9e76a0  repair (6)  -0.028     -0.028     +0.022 fast  0          0         44,917   eighth_pass.rst
2026-12-25 b9e76a0  repair 2    +0.075     0.000      +0.022 fast  0          0         44,928   eighth_pass.rst
2026-12-25 b9e76a0  sign-off 17 +0.104     0.000      +0.036 fast  0          0         44,915   eighth_pass.rst
2026-12-25 b9e76a0  ECO s-o. 17 +0.104     0.000      +0.036 fast  0          0         44,858   eighth_pass.rst
2026-12-25 49af5f0  ECO s-o. 18 +0.104     0.000      +0.036 fast  0          0         44,858   ninth_pass.rst
2026-12-25 49af5f0  sign-off 19 +0.104     0.000      +0.036 fast  0          0         44,915   ninth_pass.rst
2026-12-25 49af5f0  ECO s-o. 19 +0.104     0.000      +0.036 fast  0          0         44,858   ninth_pass.rst
2026-12-25 50148a7  global rt.  -0.386     n/a        -0.745 fast  n/a (16)   n/a       41,053   ninth_pass.rst
2026-12-25 86e1fac  global rt.  -0.587     n/a        -0.562 fast  n/a (16)   n/a       41,001   ninth_pass.rst
2026-12-25 a908636  global rt.  -0.332     n/a        -0.650 fast  n/a (16)   n/a       40,869   ninth_pass.rst
2026-12-25 fae53fe  global rt.  -0.390     n/a        -0.481 fast  n/a (16)   n/a       40,908   ninth_pass.rst
2026-12-25 fae53fe  route 20    +0.142     0.000      -0.479 fast  0          0         44,384   ninth_pass.rst
2026-12-25 700a2dd  repair (6)  +0.050     0.000      -0.019 fast  0          0         44,644   ninth_pass.rst
2026-12-25 700a2dd  repair 2    -0.238     -0.238     +0.021 fast  0          0         44,678   ninth_pass.rst
2026-12-25 700a2dd  sign-off 20 -0.187     -0.201     +0.033 fast  0          0         44,668   ninth_pass.rst
2026-12-26 397e37c  global rt.  -0.091     n/a        -0.018 fast  0          n/a       37,036   tenth_pass.rst
2026-12-26 04deaee  route 21    +0.040     0.000      -0.334       0          0         39,426   tenth_pass.rst
2026-12-26 04deaee  repair (6)  +0.161     0.000      -0.014 fast  0          0         39,588   tenth_pass.rst
2026-12-26 04deaee  repair 2    +0.161     0.000      -0.012 fast  0          0         39,606   tenth_pass.rst
2026-12-26 04deaee  sign-off 21 +0.205     0.000      +0.050 fast  0          0         39,597   tenth_pass.rst
2026-12-26 5f6cd4b  clock tree  +0.079     0.000      +0.036 fast  n/a        n/a       37,091   tenth_pass.rst
2026-12-26 5f6cd4b  route 22    +0.239     0.000      -0.441       0          0         39,426   tenth_pass.rst
2026-12-26 5f6cd4b  repair (6)  +0.053     0.000      -0.025 fast  0          0         39,620   tenth_pass.rst
2026-12-26 5f6cd4b  repair 2    +0.052     0.000      -0.025 fast  0          0         39,644   tenth_pass.rst
2026-12-26 5f6cd4b  sign-off 22 +0.214     0.000      +0.045 fast  0          0         39,641   tenth_pass.rst
2026-12-26 5f6cd4b  ECO 22      +0.009     0.000      +0.018 fast  0          0         39,589   tenth_pass.rst
2026-12-26 5f6cd4b  ECO s-o. 22 +0.188     0.000      +0.045 fast  0          0         39,589   tenth_pass.rst
2026-12-26 d04f915  repair (6)  +0.103     0.000      +0.009 fast  0          0         39,649   eleventh_pass.rst
2026-12-26 d04f915  repair 2    +0.062     0.000      +0.019 fast  0          0         39,688   eleventh_pass.rst
2026-12-26 251accd  repair (6)  +0.116     0.000      -0.008 fast  0          0         39,607   eleventh_pass.rst
2026-12-26 251accd  repair 2    +0.075     0.000      -0.012 fast  0          0         39,628   eleventh_pass.rst
2026-12-26 270f901  sign-off 23 +0.251     0.000      +0.065 fast  0          0         39,629   eleventh_pass.rst
2026-12-26 270f901  ECO s-o. 23 +0.266     0.000      +0.065 fast  0          0         39,578   eleventh_pass.rst
2026-12-27 6ceb387  placement   +0.137     0.000      n/a          n/a        n/a       n/a      fifteenth_pass.rst
2026-12-27 6ceb387  clock tree  +0.084     0.000      +0.033 fast  n/a        n/a       n/a      fifteenth_pass.rst
2026-12-27 6ceb387  global rt.  +0.068     0.000      +0.037 fast  0          n/a       n/a      fifteenth_pass.rst
2026-12-27 6ceb387  route       +0.077     0.000      -0.298 fast  0          0         41,316   fifteenth_pass.rst
2026-12-27 6ceb387  repair (6)  -0.302     -0.302     -0.055 fast  0          0         n/a      fifteenth_pass.rst
2026-12-27 6ceb387  repair 2    +0.230     0.000      +0.013 fast  0          0         n/a      fifteenth_pass.rst
2026-12-27 331a2c1  sign-off 28 +0.365     0.000      +0.056 fast  0          0         41,477   fifteenth_pass.rst
2026-12-27 c004e00  ECO 28      -0.034     -0.060     +0.013 fast  n/a        0         41,420   fifteenth_pass.rst
2026-12-27 c004e00  ECO s-o. 28 +0.186     0.000      +0.056 fast  0          0         41,420   fifteenth_pass.rst
2026-12-27 05144d4  placement   +0.073     0.000      n/a          n/a        n/a       n/a      sixteenth_pass.rst
2026-12-27 05144d4  clock tree  +0.069     0.000      +0.043 fast  n/a        n/a       n/a      sixteenth_pass.rst
2026-12-27 05144d4  global rt.  +0.022     0.000      -0.014 fast  0          n/a       n/a      sixteenth_pass.rst
2026-12-27 05144d4  route       +0.334     0.000      -0.166 fast  0          0         n/a      sixteenth_pass.rst
2026-12-27 05144d4  repair (6)  +0.131     0.000      +0.007 fast  0          0         n/a      sixteenth_pass.rst
2026-12-27 05144d4  repair 2    +0.171     0.000      +0.008 fast  0          0         n/a      sixteenth_pass.rst
2026-12-27 43d7eef  sign-off 29 +0.547     0.000      +0.051 fast  0          0         41,338   sixteenth_pass.rst
2026-12-27 43d7eef  ECO (30)    n/a        n/a        n/a          n/a        0         n/a      sixteenth_pass.rst
2026-12-27 41b6a5a  ECO         +0.024     0.000      +0.017 fast  n/a        0         41,322   sixteenth_pass.rst
2026-12-27 41b6a5a  ECO s-o.    +0.347     0.000      +0.051 fast  0          0         41,322   sixteenth_pass.rst
2026-12-27 2ffbe69  ECO         +0.171     0.000      +0.017 fast  n/a        0         41,195   seventeenth_pass.rst
2026-12-27 2ffbe69  ECO s-o.    +0.541     0.000      +0.050 fast  0          0         41,195   seventeenth_pass.rst
2026-12-28 6c0dc1d  placement   +0.132     0.000      n/a          n/a        n/a       n/a      eighteenth_pass.rst
2026-12-28 6c0dc1d  clock tree  +0.074     0.000      +0.036 fast  n/a        n/a       n/a      eighteenth_pass.rst
2026-12-28 6c0dc1d  global rt.  +0.032     0.000      -0.021 fast  0          n/a       n/a      eighteenth_pass.rst
2026-12-28 6c0dc1d  route       -0.013     -0.013     -0.239 fast  0          0         41,574   eighteenth_pass.rst
2026-12-28 6c0dc1d  repair (6)  -0.505     -2.884     +0.012 fast  0          0         41,884   eighteenth_pass.rst
2026-12-28 6c0dc1d  repair 2    -0.193     -0.193     +0.023 fast  0          0         41,933   eighteenth_pass.rst
2026-12-28 6c0dc1d  fix         +0.126     0.000      +0.021 fast  0          0         41,950   eighteenth_pass.rst
2026-12-28 4ad1e45  sign-off    +0.242     0.000      +0.065 fast  0          0         41,937   eighteenth_pass.rst
2026-12-28 4ad1e45  ECO         +0.126     0.000      +0.021 fast  n/a        0         41,810   eighteenth_pass.rst
2026-12-28 4ad1e45  ECO s-o.    +0.244     0.000      +0.065 fast  0          0         41,797   eighteenth_pass.rst
========== ======== =========== ========== ========== ============ ========== ========= ======== ==============

(1) Routed from the clock tree of the 8b52d15 placement, with the clock-tree,
routing and finishing scripts of the commit that follows e780ee6. DRC is the
router's count; the kit's deck was not run. The sign-off run signoff_pass1 on
this database read -1.082 ns of recovery slack, which the stage's own report
leaves out. The e780ee6 placement is the clean-checkout CI run.

(2) The finishing stage's report, in the flow mode, which times scan_en at the
core clock's period, with the nominal extraction scaled to 1.12 of its
capacitance. The global-route row is the stage's report after its repair.

(3) Sign-off run signoff_final: the WNS is the recovery miss, the DRC count
is the kit deck's NW.b1 markers, and the router's own check found none.

(4) The ECO stage of commit 12c33c4, changed to take up every wire and route
the whole design again after its repair. That variant was not committed,
since its result was worse than the routed database.

(5) The finishing stage's report on the routed database, before any repair
stage, in the flow mode (scan_en free, with no setup check from it).

(6) The repair stage's own report on its extraction, first round.

(7) Sign-off run signoff_third: setup and hold pass in both modes at every
corner; DRC is the kit deck's two NW.b1 markers. Antenna, electrical and
clocks fail or are open (runs/third_pass.rst, section 5).

Second round of the repair stage (c74b52e): the stage's own report, hold read
with scan_en free. Sign-off run signoff_final3 on its final database: setup
passes; hold misses by 0.0036 ns on one endpoint; DRC as in (7).

(8) Fourth pass, global route: the hold figure is the worst slack that the
hold repair left, within its buffer limit (RSZ-0064), with global-route
estimates.

(9) The ECO graft of ``make eco-finish`` on the 385ba0f base, with the ECO
script of commit 1b68f65: WNS, TNS and hold are the ECO
stage's own report, DRC the kit deck in sign-off run signoff_eco2.

(10) ``make signoff`` from a fresh clone with an empty build folder: the
sign-off runs of the base and of the ECO revision, each SIGNOFF PASS, on
databases bit-identical to those of the rows above.

(11) First build of the macro feeds chosen on global routes: sign-off FAIL
on clock port skew (0.606 ns func, 1.241 ns shift) and one capacitance pin
(64.04 of 64 fF). The flow was reverted at 95f8eb3.

(12) Second build, with taps on the macro feeds: the routing stage stopped
on congestion in the incremental global route after its repair. The hold
figure is what that repair left, on global-route estimates.

(13) Seventh pass, taps on the macro feeds and a whole global route after
hold repair: sign-off FAIL on clock port skew in the func mode (0.585 ns at
u_ingress.trigger_q); the run was stopped in its DRC deck, with the other
26 checks that had ended passed. Global-route row: the routing stage's
report after its repair.

(14) Run signoff_a8b7121, SIGNOFF PASS, on the finished database of the
build above with the fix stage of a8b7121, which moved the two late port
registers. The ECO row is the ECO revision grafted on it, run
signoff_eco_a8b7121: SIGNOFF FAIL on clock port skew in the shift mode
(1.2102 ns of 1.2 at u_lane[3].b_read_q). The flow was reverted at 488676d.

(15) Eighth pass, the flow of a8b7121 with the incremental global route
after hold repair: overflow 2 on Metal4 in that route, which the detailed
router cleared (0 violations). The route row is the routing stage's own
report, on global-route estimates of the routed database. Sign-off run
signoff_04a7a39: SIGNOFF FAIL on clock port skew in the shift mode (1.2734
ns of 1.2 at u_lane[3].b_read_q) and on slew at six tied SRAM mask pins. The
flow was reverted at 4a93797.

(16) A global route of the tree stage's database with the routing stage's
settings, before any repair, to judge the clock tree on global-route
parasitics; its overflow was not read. The rows of 5ef9a35, 5bd0327,
b9e76a0 and 14c26df are tree-stage trials; only b9e76a0 was built further
(note 17).

(17) The trial b9e76a0 built to GDS. Run signoff_b9e76a0: SIGNOFF PASS.
Run signoff_eco_b9e76a0: every check of the design passed, and the record
check failed on the ECO cell count that runs/signoff.csv held from the
release build (367 against 359), since renewed. The route row is the
routing stage's own report, on global-route estimates of the routed
database. Commit e2cbf2e adopted this flow; its tree stage gives the same
database.

(18) Run signoff_eco_49af5f0, in the project's own checkout, so that the
lock check compared the limits file with the locked one: SIGNOFF PASS, 31
checks, with the record check comparing the renewed figures.

(19) ``make signoff`` from a fresh clone of 49af5f0 with an empty build
folder: both sign-off runs SIGNOFF PASS (29 and 30 checks, the record checks
writing the figures), on databases byte-identical to those of the b9e76a0
rows (note 17).

(20) The fifth attempt at the register arrival spread (fae53fe) built to
GDS in a build of its own, from the tree stage judged in the row above. The
route row is the routing stage's own report, on global-route estimates of
the routed database. The later rows are at 700a2dd, whose repair stage
names its cells by round (the first repair run of fae53fe stopped on a
name). Sign-off run signoff_f2f5828, named before the trial commits were
reworded (the files of 700a2dd): SIGNOFF FAIL on recovery (-0.187 ns at
u_lane[4].a_addr_q[5]) and setup (-0.013 ns at a clock gate enable), and on
the record check; TNS is the sum of the two misses.

(21) Tenth pass, the built clock distribution: the global-route row is
version 9 of the tree stage judged by a global route of its database, the
route row the routing stage's own report in the flow mode, and the
sign-off row run signoff_b13a on the finished database, SIGNOFF FAIL on the
fanout of 44 clock nets (16 loads at the roots of the builder's trees) and
on the record check, which the run was not asked to renew.

(22) ``make signoff`` from a clean clone of 5f6cd4b: the clock-tree row is
the stage's own report on placement estimates, the route row the routing
stage's own report in the flow mode, and the sign-off row the base's run
in the recipe, SIGNOFF FAIL on one capacitance item (place10136/X, 303.7 fF
of 300, in both modes). The ECO row is the graft of ``make eco-finish``,
started beside that run, with the ECO stage's own report and run
signoff_eco_c11 on it. The recipe ran to its end in 2 h 22 min, with the
same verdicts in its own ECO run.

(23) Eleventh pass, the tree matched again on the extracted design: the
repair rows are the stage's own reports on the route of 5f6cd4b, which the
tree and route stages of d04f915 rebuild byte for byte (version B at
d04f915, version C at 251accd). The sign-off rows are the base's and the
ECO revision's runs in ``make signoff`` from a fresh clone of 270f901,
both SIGNOFF PASS, on databases byte-identical to those of version C.

(24) Twelfth pass, the 133 MHz grade: the rows of ``rmc_top_133`` are in
the table below. The base rows of release 1.2 repeat those of 270f901,
because ``make signoff`` of 0783130 rebuilt every database of ``rmc_top``
byte for byte.

Runs of the 133 MHz grade
=========================

The runs of ``rmc_top_133`` are listed below in the same columns. Slack is
at 7.5 ns.

========== ======== =========== ========== ========== ============ ========== ========= ======== ==================
Date       Commit   Stage       WNS (ns)   TNS (ns)   Hold (ns)    Overflow   DRC       Cells    Record
========== ======== =========== ========== ========== ============ ========== ========= ======== ==================
2026-12-26 270f901  sign-off    -0.582     -21.35     +0.065 fast  n/a        n/a       39,629   twelfth_pass.rst
                    timing (25)
2026-12-26 0783130  placement   -0.032     -8.1       n/a          n/a        n/a       n/a      twelfth_pass.rst
2026-12-26 0783130  clock tree  +0.059     0.000      +0.029 fast  n/a        n/a       37,200   twelfth_pass.rst
2026-12-26 0783130  global rt.  +0.034     0.000      -0.011 fast  0          n/a       n/a      twelfth_pass.rst
2026-12-26 0783130  route       -0.170     -0.521     -0.375       0          0         39,631   twelfth_pass.rst
2026-12-26 0783130  repair (6)  +0.132     0.000      -0.002 fast  0          0         39,815   twelfth_pass.rst
2026-12-26 0783130  repair 2    +0.134     0.000      -0.003 fast  0          0         n/a      twelfth_pass.rst
2026-12-26 0783130  fix         n/a        n/a        +0.012 fast  0          0         n/a      twelfth_pass.rst
2026-12-26 0783130  sign-off 26 +0.221     0.000      +0.053 fast  0          0         39,815   twelfth_pass.rst
2026-12-27 c7a45e6  sign-off 27 +0.221     0.000      +0.053 fast  0          0         39,815   fourteenth_pass.rst
2026-12-27 6ceb387  placement   -0.033     -8.1       n/a          n/a        n/a       n/a      fifteenth_pass.rst
2026-12-27 6ceb387  clock tree  +0.009     0.000      +0.023 fast  n/a        n/a       n/a      fifteenth_pass.rst
2026-12-27 6ceb387  global rt.  +0.029     0.000      +0.038 fast  0          n/a       n/a      fifteenth_pass.rst
2026-12-27 6ceb387  route       +0.063     0.000      -0.241 fast  0          0         n/a      fifteenth_pass.rst
2026-12-27 6ceb387  repair (6)  -0.024     -0.024     +0.036 fast  0          0         n/a      fifteenth_pass.rst
2026-12-27 6ceb387  repair 2    +0.125     0.000      +0.025 fast  0          0         n/a      fifteenth_pass.rst
2026-12-27 331a2c1  sign-off 28 +0.220     0.000      +0.058 fast  0          0         41,488   fifteenth_pass.rst
2026-12-27 05144d4  placement   -0.595     -11.6      n/a          n/a        n/a       n/a      sixteenth_pass.rst
2026-12-27 05144d4  clock tree  -0.832     -5.032     +0.041 fast  n/a        n/a       n/a      sixteenth_pass.rst
2026-12-27 05144d4  global rt.  -0.069     -0.114     -0.015 fast  0          n/a       n/a      sixteenth_pass.rst
2026-12-27 05144d4  route       +0.037     0.000      -0.167 fast  0          0         n/a      sixteenth_pass.rst
2026-12-27 05144d4  repair (6)  +0.007     0.000      -0.032 fast  0          0         n/a      sixteenth_pass.rst
2026-12-27 05144d4  repair 2    -0.041     -0.108     -0.034 fast  0          0         n/a      sixteenth_pass.rst
2026-12-27 05144d4  fix         +0.043     0.000      -0.058 fast  0          0         41,478   sixteenth_pass.rst
2026-12-27 43d7eef  sign-off 31 +0.117     0.000      +0.041 fast  0          0         41,478   sixteenth_pass.rst
2026-12-28 6c0dc1d  placement   -0.028     -8.1       n/a          n/a        n/a       n/a      eighteenth_pass.rst
2026-12-28 6c0dc1d  clock tree  +0.092     0.000      +0.040 fast  n/a        n/a       n/a      eighteenth_pass.rst
2026-12-28 6c0dc1d  global rt.  -0.317     -0.354     +0.031 fast  0          n/a       n/a      eighteenth_pass.rst
2026-12-28 6c0dc1d  route       +0.173     0.000      -0.232 fast  0          0         41,787   eighteenth_pass.rst
2026-12-28 6c0dc1d  repair (6)  -0.127     -0.231     -0.029 fast  0          0         42,065   eighteenth_pass.rst
2026-12-28 6c0dc1d  repair 2    -0.037     -0.039     -0.029 fast  0          0         42,086   eighteenth_pass.rst
2026-12-28 6c0dc1d  fix         +0.086     0.000      +0.015 fast  0          0         42,097   eighteenth_pass.rst
2026-12-28 4ad1e45  sign-off    +0.186     0.000      +0.055 fast  0          0         42,084   eighteenth_pass.rst
========== ======== =========== ========== ========== ============ ========== ========= ======== ==================

(25) The final database of release 1.1 timed at the grade's periods by
``signoff run signoff/rmc_top_133.toml --only timing`` (run signoff_first).

(26) Run signoff_v1 on the stage-by-stage build of version 1: SIGNOFF FAIL
with gatesim (the review run over the grade's longest core reset, now in
signoff/pending) and record (no rows of the grade yet) failing, and every
other check passing. ``make signoff`` of 0783130 from a fresh clone rebuilt
every database of version 1 byte for byte.

(27) Release run signoff_133_release13 on the ``make signoff`` build of
c7a45e6, which rebuilt the grade's databases of 0783130 byte for byte:
SIGNOFF PASS, with the testbench of release 1.3.

(28) ``make signoff`` of 331a2c1 on the stages that a fresh clone of 6ceb387
had built, with the same RTL, scripts and constraints: ``rmc_top_133``
SIGNOFF PASS with 29 checks, ``rmc_top`` SIGNOFF FAIL on one gate-level run
of the random test, whose wait for idle host reads timed out while the
test's own background reads went on. The testbench fault was mended in
0d02c0e, and the release runs signoff_release14 and signoff_133_release14
then passed with 30 and 31 checks (fifteenth_pass.rst, section 6). The ECO
rows are the graft of c004e00 on that base, whose own extraction gives
-0.034 ns where the sign-off extraction gives +0.186 ns, and its sign-off
run, SIGNOFF PASS with 30 checks.

(29) ``make signoff`` from a fresh clone of 05144d4, brought forward to
43d7eef while it ran, with no flow input changed: ``rmc_top`` SIGNOFF PASS
with 28 checks. The release run signoff_release15 on the same database gave
SIGNOFF PASS with 30 checks.

(30) The graft of that build stopped at its limit with 455 cells added and
moved and wrote no database. The graft of 41b6a5a writes its database over
the limit and leaves the count to the sign-off goal. The rows below it are
that graft and its sign-off run (sixteenth_pass.rst, section 5).

(31) The grade in the same build: SIGNOFF PASS with 29 checks, and the
release run signoff_133_release15 SIGNOFF PASS with 31. Its clock report
missed the clk_reg arrival target (signoff/pending).

History of the head's flow
==========================

Release 1.0 is commit 648b782. ``make signoff THREADS=4 ROUTE_THREADS=8``
ran once from a fresh clone of it with an empty build folder. It built the
base from synthesis to GDS, signed it off and ran the own checks and views,
then grafted, signed off and checked the ECO revision, in 3 h 34 min and
without an error. Every database it built is bit-identical to the one of the
earlier stage-by-stage builds (the base up to routing at 0ead1ae, repair to
finish at cb34840, the ECO graft at 1b68f65), and the GDS and SPEF files
differ only in their dates. The release runs used the databases of that
build (runs/release.rst). The release's flow misses the specification's
macro clock advance as well as its register arrival spread. Three attempts
before the release had missed the spread (second_pass.rst, third_pass.rst
and fourth_pass.rst).

The commits that changed the flow after the release are listed below. Up
to merge 6c864af, every other commit changes documents and records only.

=================== ========================================== ============================================ ================
Commits             Flow change                                Outcome                                      Record
=================== ========================================== ============================================ ================
9722eeb to 98c41c0  SRAM clock feeds chosen on global-route    sign-off FAIL on port skew (note 11), then a sixth_pass.rst
                    parasitics, trimmed on the extracted       stop in routing (note 12), reverted by
                    design, then fed through taps              95f8eb3
420393a to a8b7121  tapped feeds with a whole global route     sign-off FAIL on port skew (note 13), then   seventh_pass.rst
                    after hold repair, late port registers     base PASS and ECO revision FAIL on port skew
                    moved in the fix stage                     (note 14), reverted by 488676d
04a7a39 to 5bd0327  feeds of a8b7121 with the incremental      sign-off FAIL (note 15), trials judged at    eighth_pass.rst
                    route after hold repair, tree-stage trials global route, reverted by 4a93797
                    5ef9a35 and 5bd0327
b9e76a0 and 14c26df tree-stage trials, tree buffers on long    merge 6443d6d brought them into the history  eighth_pass.rst
                    input wires moved up a level               and kept the flow files of 648b782
e2cbf2e             the flow of b9e76a0 adopted                signed off at 49af5f0                        ninth_pass.rst
50148a7 to 700a2dd  fifth attempt at the spread, leaf buffers  sign-off FAIL (note 20), merge 6c864af       ninth_pass.rst
                    and clock gates moved by their registers'  brought them into the history and kept the
                    arrival, repair cells named by round       flow files of 49af5f0
e4d8ce3 to 5f6cd4b  flow faults of release 1.0's review, the   make signoff FAIL on one capacitance item    tenth_pass.rst
                    built clock distribution (88c5bd7) and the (note 22)
                    fanout split (5f6cd4b)
d04f915 to 270f901  matching on the extracted design, clk_reg  release 1.1, both revisions SIGNOFF PASS     eleventh_pass.rst
                    chain sized by the timer, slew step, fix   (note 23)
                    stage's second round
0783130             the 133 MHz grade: GRADE make variable,    release 1.2, rmc_top's databases             twelfth_pass.rst
                    SDC period from one variable, reports and  byte-identical to 270f901's (note 24)
                    views read the grade's SDC
c7a45e6             no flow change; the testbench's DDR3       release 1.3, all three configurations        fourteenth_pass.rst
                    checker derived from the part, the boot    SIGNOFF PASS, every database byte-identical
                    rule in every run at 7.5 ns                to 0783130's
331a2c1, c004e00    RTL repairs RF-1 to RF-4, new layout of    release 1.4, all three configurations        fifteenth_pass.rst
                    both grades with the same flow; the ECO    SIGNOFF PASS (note 28)
                    graft keeps registers that the ECO
                    netlist drops (c004e00)
=================== ========================================== ============================================ ================

Since e2cbf2e the head's flow is no longer that of the release. It meets the
macro clock advance (0.439 to 0.589 ns at the slow corner). Both revisions
were signed off on it at commit 49af5f0. The whole sign-off run of the ECO
revision with its recorded figures compared (run signoff_eco_49af5f0)
passed 31 checks. ``make signoff`` from a fresh clone of 49af5f0 with an
empty build folder rebuilt the base from synthesis to GDS and the ECO
revision on it, and both sign-off runs ended with SIGNOFF PASS (29 and 30
checks). The project's own checks passed in that run: scan shift and the
four-state reset on both revisions, and the target and clock reports on the
base (ninth_pass.rst, sections 1 and 2). The ECO revision touches 359 cells
of the 400 allowed.

The clk_core register arrival spread of that flow is 1.442 ns routed against
the specification's 0.4 ns, and setup, hold, clock-pin slew and port skew
pass with it. Neither the macro clock feeds nor the tree-stage trials met
it. The fifth attempt moves leaf buffers and clock gates by their registers'
arrival. It gave 0.857 ns routed, but its build missed recovery, setup and
the macro clock advance at one point each (ninth_pass.rst, sections 3 and
4). That build also found that the repair stage names the cells of its
second round as those of its first, which fails when both rounds add a macro
clock trim or a tie cell. The builds of 49af5f0 added no such cell in their
second round, and the fix is in 700a2dd only.

Release 1.1 is commit 270f901. ``make signoff`` from a fresh clone of it
with an empty build folder rebuilt both revisions, and both sign-off runs
ended with SIGNOFF PASS; the release runs on its databases passed as well
(eleventh_pass.rst, sections 4 and 5). Every clock target of the
specification is met on it, and of the release's own targets only the
2,400 clock cells are missed.

Release 1.2 adds the 133 MHz grade. ``make signoff`` from a fresh clone of
0783130 rebuilt ``rmc_top`` and its ECO revision byte for byte as in release
1.1 and built the grade beside them, in 2 h 41 min. ``rmc_top`` and its ECO
revision passed sign-off there and in the release runs. The grade met every
target but one gate-level run of the locked testbench, whose 59 us core
reset exceeds the grade's limit at the reset DRAM timing values, and it is
not signed off (twelfth_pass.rst, sections 4 to 7).

``make signoff`` from a fresh clone of 7c79c1f, the landed head after
release 1.2, rebuilt every database of both grades and of the ECO revision
byte for byte as in the build of 0783130, in 2 h 24 min and with exit status
0: ``rmc_top`` and its ECO revision SIGNOFF PASS, the grade SIGNOFF OPEN on
the listed gate-level run, and every own check passing. The grade's open
item was read again: the testbench's bound on the gap between REFRESH
commands is fixed for 960 MT/s, and the gaps it finds at 1066 MT/s lie
inside the part's own limit. A check that the grade's design file repeats
design.json but for its clocks and flow SDC was added after that build
(thirteenth_pass.rst).

Release 1.3 is commit c7a45e6. Its testbench derives the DDR3 checker's
minima and tREFI from the part and the run's clock, and every run at 7.5 ns
writes the DDR3-1066 words before the core leaves reset, as the grade's boot
rule requires. At 8.333 ns the twelve runs give the logs of release 1.2.
``make signoff`` from a fresh clone of c7a45e6 rebuilt every database of
release 1.2 byte for byte, in 2 h 58 min and with exit status 0, and all
three configurations passed sign-off there and in the release runs
(fourteenth_pass.rst).

Release 1.4 repairs four faults of the RTL and lays both grades and the ECO
revision out again with the flow of release 1.3. Its graft keeps registers
that the ECO netlist drops (c004e00), and the ECO count reaches its limit of
400. The sign-off runs at the release's testbench passed for all three
configurations (fifteenth_pass.rst).

Release 1.5 repairs two faults of the RTL and lays both grades out again
with the flow of release 1.4. Both grades passed sign-off in ``make
signoff`` and in the release runs. The ECO graft on the new base counts 455
cells added and moved against the limit of 400, so the graft of 41b6a5a
writes its database over the limit and the ECO revision's sign-off run
judges the count (sixteenth_pass.rst).

Release 1.6 cuts the ECO's patch from the patched RTL's netlist before
mapping (2ffbe69). The graft on the same base counts 316 cells added and
moved in its own report and 314 in the sign-off run, and the ECO revision
passed sign-off (seventeenth_pass.rst).

Release 1.7 mends the scheduler's bank rule for a read that waits for the
host (6c0dc1d) and lays both grades out again with the flow of release 1.6.
All three configurations passed sign-off in ``make signoff`` of 4ad1e45 and
in the release runs. The ECO graft on the new base counts 322 cells added
and moved. The clock reports miss the clk_core insertion delay of
``rmc_top`` and the clk_reg arrival of both grades (eighteenth_pass.rst).
