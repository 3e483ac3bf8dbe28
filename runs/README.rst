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
