========================================================
Fourteenth pass: the testbench at 1066 MT/s, release 1.3
========================================================

Release 1.2 left ``rmc_top_133`` at SIGNOFF OPEN on its gate-level review
run. The testbench's DDR3 checker held every JEDEC minimum and tREFI as a
constant in DRAM clocks of 960 MT/s, and no run at 7.5 ns followed the
grade's boot rule. This pass makes the checker derive its values from the
part and the run's clock, makes every run at 7.5 ns follow the boot rule,
and signs the grade off. No RTL, flow script, constraint or database
changed.

1 The checker at both rates
===========================

The checker now takes the part's values in ns (DDR3-1066 speed bin, 2 Gb
x16 device), converts them to DRAM clocks of the run (period / 4) and prints
the set once at the start of every run. The lines of the two rates are
these::

    DDR3 timing at tCK 2.08325 ns in DRAM clocks: tRCD 7 tRP 7 tRAS 18 tRC 25 tRRD 5 tFAW 24 tWR 8 tWTR 4 tRTP 4 tRFC 77 tREFI 3744
    DDR3 timing at tCK 1.87500 ns in DRAM clocks: tRCD 7 tRP 7 tRAS 20 tRC 27 tRRD 6 tFAW 27 tWR 8 tWTR 4 tRTP 4 tRFC 86 tREFI 4160

At 8.333 ns every value equals the constant of release 1.2. A minimum is
rounded up and tREFI down. The standard's plain round-up of 37.5 / 2.08325
and 50 / 2.08325 (18.0007 and 24.001) would give tRAS 19 and tFAW 25, only
because 8.333 ns is the 120 MHz period cut to 1 ps, so the checker ignores
the last 1% of a clock. At 7.5 ns every quotient is either whole (tRCD,
tRP, tRAS, tRC, tWR, tWTR, tRTP and tREFI) or well inside a clock, so the
values are the standard's plain round-up and agree with the counts of the
interface specification, section 4.1.1. The bound on
the gap between two REFRESH commands is 9 x tREFI, 33,696 DRAM clocks at
960 MT/s and 37,440 at 1066 MT/s, both 70.2 us, and the count of postponed
REFRESH commands uses the same tREFI.

2 The boot rule at 7.5 ns
=========================

At a clock shorter than 8.3 ns the testbench follows the boot rule of the
interface specification, section 2.2. At power-up it releases rst_reg_n
alone, writes DRAM_TIMING0 = 0x45727522 and DRAM_TIMING1 = 0x04101622,
waits for both responses and only then releases rst_core_n. After every
register reset, alone or with a core reset, it checks the register reset
values as before, writes the same words, and a core release held back by
the rule waits until both writes have completed. The reset cases keep their
order, lengths, offsets and start states. A register reset alone, in
mid-traffic, is still tested at both rates.

Three runs wrote words derived from the reset values. The murphi run's
tREFI of 60 cycles and its tRRD of 1, and the limits run's tRTP of 8, are
now taken into the words that the registers hold at that point, which at
8.333 ns are the reset values, so those words are unchanged there. At
7.5 ns they keep tRFC at 22 cycles, which the JEDEC checks, on in those
runs, now require. The registers run compares its first reading of the
timing registers with the words written, which at 8.333 ns are the reset
values.

3 The bench at 8.333 ns against release 1.2
===========================================

``make bench-12-compare`` runs the twelve runs of the bench of tag 1.2 and
of the head at 8.333 ns with the sign-off command's bench check and compares
each run's log, less the head's printed set and the simulator's own closing
lines. The logs hold the figures, notes, cycle counts and the command's
reset and clock probe lines with their times. All twelve were equal::

    equal:   run.test=burst,seed=2.log
    equal:   run.test=limits,seed=12.log
    equal:   run.test=murphi,seed=9.log
    ...
    equal:   run.test=workload,seed=1.log

The same comparison with the head's runs at 7.5 ns
(``BENCH_NEW_CONFIG=signoff/rmc_top_133.toml``) reported all twelve as
different and failed, as it should. The comparison did not cover the two
extra runs faw and short_blocks, which coverage and mutants use.

The ECO revision's bench patch (eco/tb.patch) still applies to the new bench
with line offsets and no fuzz, so it was not changed. Its bench check at
8.333 ns passed all twelve runs.

4 The two failing cases
=======================

``tests/cases/ddr3_checker_bad.sh``, run by ``make cases``, copies the
project twice, changes one line of each copy's bench and keeps only the run
that shows it. The sign-off bench check at 7.5 ns must then fail with the
checker's own line. Both did::

    reset_words: rejected, BENCH ERROR cycle 105: tRFC: 80 DRAM clocks, JEDEC needs 86
    long_core_reset: rejected, BENCH ERROR cycle 28532: no REF for 9 x tREFI

The first copy leaves out the boot rule, so the core starts with the reset
tRFC of 20 cycles. The second holds the review run's core reset for 72 us
instead of 59 us, and its next REFRESH came 39,308 DRAM clocks (73.7 us)
after the one before. Neither copy is among the bench's twelve runs.

5 The grade at the gate level
=============================

On the grade's synthesized and final netlists of the release 1.2 build,
``signoff run signoff/rmc_top_133.toml --only gatesim`` with the new bench
passed all 24 runs from seed1, seed2, seed3 and all ones, the review run
included. Its only failure was the pending row, under which nothing failed
any more, and the row was taken out of signoff/pending.

==================================== ===================== =====================
Gate-level review run, rmc_top_133   Release 1.2           Release 1.3 bench
==================================== ===================== =====================
Synthesized netlist                  fails from seed3 and  passes from every start
                                     all ones
Final netlist                        fails from seed1 to   passes from every start
                                     seed3 and all ones
REFRESH-gap bound                    33,696 DRAM clocks,   37,440 DRAM clocks,
                                     63.2 us               70.2 us
tREFI in use                         936 cycles            1,040 cycles
==================================== ===================== =====================

The checker does not print the longest gap it finds, so the margin under
the bound in these runs is not known.

6 Write efficiency with the DDR3-1066 words
===========================================

The workload run at 7.5 ns, with the DDR3-1066 words, gave::

    FIGURE dram_write_efficiency_pct 91.7
    NOTE cycle 18445: 14668 WRITEs in 16000 cycles, 256 blocks timed, 25 REFs

against 91.6% and 14,655 WRITEs at 8.333 ns with the reset values (27
REFRESH commands over the whole run, eight of them after power-up). The
locked floor is 85%. The estimate of the integration notes, section 10.2,
is 94.2%. The refresh share falls by 0.1 point with the longer tREFI, which
is the measured rise. The 2.5 points under the estimate are the same at both
rates, and the run's totals put them at the block boundaries, about 3.8
cycles without a WRITE at each against the estimate's 2. The run does not
time the boundaries one by one, so that split is an estimate.

7 Release build
===============

``make signoff`` ran from a fresh clone of c7a45e6 with an empty build
folder and an empty HOME. It ended with exit status 0 after 2 h 58 min,
slower than the 2 h 24 min of the last such build because CI and the first
release runs ran beside it. Its sign-off runs gave::

    SIGNOFF PASS rmc_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rmc_top_133: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS rmc_top_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Scan shift, the four-state simulation, the target and clock reports of both
grades and grade-compare passed. Every database and netlist of both grades
and of the ECO revision, from 1_synth.v to 8_final.odb and 8_final.v, is
byte-identical (``cmp``) to that of the build of 0783130 on which the release
runs of 1.2 ran. The three GDS files differ only in the dates of their
library and structure records. The target and clock reports of
``rmc_top_133`` are equal to those of that build, and those of ``rmc_top``
give the same figures.

``--record`` changed three rows of runs/signoff.csv, all of the grade's
workload run: bench_cycles 18,417 to 18,445, the write efficiency 91.6 to
91.7% and the power 125.849 to 125.715 mW, since the run now writes the
boot rule's words. The release runs then ran on that build from the
working tree with the renewed record:

===================== ============ ============== =====================================
Run                   Level        Verdict        Checks
===================== ============ ============== =====================================
signoff_release13     rmc_top      SIGNOFF PASS   30 passed
signoff_eco_release13 rmc_top_eco  SIGNOFF PASS   31 passed
signoff_133_release13 rmc_top_133  SIGNOFF PASS   31 passed
===================== ============ ============== =====================================

Against the release runs of 1.2, the figures of ``rmc_top`` and of its ECO
revision are unchanged but for the simulator's time. The grade's changed
only where its runs now write the boot rule's words: the write efficiency,
the cycle counts of its runs, the power (125.7 mW, clock
network 21.2 mW, macros 42.4 mW) and the static drop in the fourth digit
(0.20725% against 0.20742% on VSS). A release run counts the twelve runs
alone, and they catch 28 of 30 and 19 of 20 mutants on each configuration
(survivors 4 and 16, and 98), as in release 1.2. ``make signoff`` counts the
extra runs as well, which catch mutant 16, and gives 29 of 30.

8 Open and not checked
======================

- The clock cells of release 1.1 (2,884 against 2,400), mutants 4 and 98,
  and the tree stage's net_gates and fanout split stay as they were.
- The locked write-efficiency floor of 85% applies at every STAGE_DEPTH,
  where the requirements allow 80% at depth 4. The design runs at depth 6.
- The comparison of section 3 covers the twelve runs, not the extra runs
  faw and short_blocks, and not the ECO revision's bench.
- The longest REFRESH gap of the review run at 7.5 ns is not printed.
