# Ipiales-RMC

Ipiales-RMC is the record memory controller of a four-channel SiGe streaming
digitizer, in IHP SG13G2 at 120 MHz. It accepts one 384-bit row of samples
per cycle from the ADC demultiplexer, buffers it in twelve 512x64 SRAMs,
regears it into 256-bit beats and writes 2 KB blocks to a 32-bit DDR3 channel
through a DFI 4:1 PHY. Segments get descriptors (start, length, timestamp) in
a 256x64 SRAM. The host reads data back over a valid/ready link and reads
descriptors and status over AXI4-Lite. The block is one flat level, `rmc_top`.
Its ECO revision, grafted on the routed base, issues a short DRAM burst at an
end-of-segment marker. A second speed grade, `rmc_top_133`, runs the same RTL
at 133.33 MHz (7.5 ns) with the DDR3 channel at 1066 MT/s, with the outline,
pins, memories, floorplan and power grid of `rmc_top`. The ECO revision is not
built on that grade.

![rmc_top after routing, release 1.7: make signoff build of commit 4ad1e45; the 133 MHz grade is in runs/rmc_top_133_routed.png](runs/rmc_top_routed.png)

## Targets and measured results

Each figure names the commit and the run that produced it. Runs are listed in
[runs/README.rst](runs/README.rst). The figures are those of release 1.7,
which changes the scheduler's bank rule (doc/design_review.rst, RF-7) and
lays both grades out again and grafts the ECO revision again on the new
base. Every layout, graft and sign-off figure comes from `make signoff` of
commit 4ad1e45 (runs/eighteenth_pass.rst, sections 4 to 6), whose sign-off
runs are signoff/rmc_top, signoff/rmc_top_133 and signoff/rmc_top_eco in its
build folder, and from the release runs named in the first row. The own
figures come from the target, clock, scan shift and four-state checks of the
same build.

| Target | Limit | Base revision | ECO revision | 133 MHz grade | Commit, run |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks; release run PASS, 30 checks | PASS, 29 checks; release run PASS, 31 checks | PASS, 29 checks; release run PASS, 31 checks | `make signoff` of 4ad1e45 (signoff/rmc_top, signoff/rmc_top_133 and signoff/rmc_top_eco in its build), then `signoff run --release` on its databases at 4ad1e45 with the records of that run (signoff_release17_rmc_top, signoff_release17_rmc_top_133, signoff_release17_rmc_top_eco) (runs/eighteenth_pass.rst section 6) |
| Bench runs (12), coverage, mutants | all pass; lines and branches >= 90%; mutants 26 of 30 and 14 of 20 | pass; lines 99.9%, branches 99.4%; mutants 28 of 30 and 19 of 20 (27 of 30 and 19 of 20 by the twelve runs alone, survivors 4, 5, 17 and 98 in the release run) | pass; lines 99.9%, branches 99.4%; mutants 28 of 30 and 19 of 20 (27 of 30 and 19 of 20 by the twelve runs alone, survivors 4, 5, 17 and 98 in the release run) | pass at 7.5 ns with the boot rule; lines 99.9%, branches 99.4%; mutants 28 of 30 and 19 of 20 (27 of 30 and 19 of 20 by the twelve runs alone) | `make signoff` of 4ad1e45 and the release runs |
| Sustained write efficiency | >= 85% | 91.6% | 91.6% | 91.7% with the DDR3-1066 words (estimate 94.2%, doc/integration.rst 10.2) | bench run `workload` of the sign-off runs |
| Ingress rows per cycle in a burst | >= 1.0 | 1.000 | 1.000 | 1.000 | as above |
| Beats per cycle inside a block | >= 1.0 | 1.000 | 1.000 | 1.000 | as above |
| Scheduler ordering rules (Murphi) | no error; 15 expected failures fail | met, 20 runs | not run | not run (the RTL of the base) | 0264957, `make model` (runs/eighteenth_pass.rst section 3) |
| Cells (planned 31,000) | ceiling 62,000 | 26,135 synthesized; 41,937 routed without fill | 26,044 synthesized; 41,797 routed without fill | 26,135 synthesized; 42,084 routed without fill | sign-off runs; by kind in `scripts/target_report.tcl` on each final database |
| ECO cells added plus moved | <= 400 | n/a | 322 (graft report: 270 added, 52 moved; 410 removed; 22 dropped flops kept in place) | not built | ECO sign-off run of `make signoff` of 4ad1e45 (goal eco_cells_touched); runs/eighteenth_pass.rst section 5 |
| Equivalence | pass | pass | pass, against the resynthesized patched RTL | pass | sign-off runs; in each, the RTL-to-netlist check proves all but 10 of about 34,500 compare points (bits of u_desc.wdata_q), which rest on 20,000 random cycles |
| Setup and recovery, func and shift, slow / typical / fast | >= 0 | pass (setup +0.242 ns slow) | pass (setup +0.244 ns slow) | pass (setup +0.186 ns slow) | sign-off runs |
| Hold, every mode and corner | >= 0 | pass (+0.065 ns fast) | pass (+0.065 ns fast) | pass (+0.055 ns fast) | sign-off runs |
| Port budgets | limits file | pass | pass | pass | sign-off runs |
| Port-register skew, func / shift | 0.5 ns / 1.2 ns | 0.192 / 0.108 ns | 0.190 / 0.106 ns | 0.190 / 0.100 ns | sign-off runs |
| Clock-pin slew at typical | <= 150 ps | 82.9 ps | 82.9 ps | 82.4 ps | sign-off runs |
| Slew, capacitance, fanout | Liberty and SDC | pass | pass | pass | sign-off runs |
| clk_core register arrival spread, slow | 0.4 ns (doc/spec.rst 2.1) | 0.313 ns | clock tree frozen | 0.308 ns | `make clocks` in `make signoff` of 4ad1e45 |
| clk_core mean insertion delay, slow | 2.5 ns (release 1.1) | 2.620 ns (missed, signoff/pending) | clock tree frozen | 2.290 ns | as above |
| Macro clock advance, slow | 0.4 to 0.6 ns, every macro | 0.436 to 0.561 ns | clock tree frozen | 0.485 to 0.576 ns | as above |
| clk_reg mean arrival from clk_core's, slow | within 0.03 ns (doc/spec.rst 2.1) | +0.030 ns (missed by less than the report's last digit, signoff/pending) | clock tree frozen | +0.073 ns (missed, signoff/pending) | as above |
| Clock-pin slew, slow / fast | below 150 ps (doc/spec.rst 2.1) | 131 / 51 ps | clock tree frozen | 134 / 50 ps | as above |
| Clock cells (tree, taps, SRAM feeds, trims) | 2,400 (release 1.1) | 2,896 (open, signoff/pending) | 2,896 | 3,012 (open, signoff/pending) | `scripts/target_report.tcl` on each final database |
| Hold delay cells | 2,300 (release 1.1) | 1,373 | 1,373 | 1,240 (reported) | as above |
| Stop path, pick path, slow corner | >= 0 | stop +4.852 and +1.908 ns, pick +0.174 ns (1.6: +4.325, +2.234, +0.379) | stop +4.852 and +1.914 ns, pick +0.176 ns (1.6: +4.325, +2.234, +0.367) | stop +4.541 and +1.473 ns, pick +0.165 ns (1.6: +4.376, +1.273, +0.270) | as above |
| Utilization, core less keep-out | 53% at floorplan | 55.1% routed | 55.1% routed | 55.2% routed | `scripts/target_report.tcl` |
| Global-route overflow, router violations | 0 | 0 and 0 | 0 router violations | 0 and 0 | routing stages of the build of 4ad1e45; each repair, fix and ECO round |
| Antenna, routing, LVS, grid | clean | pass | pass; [frozen] pins, pin order, outline and clock tree 0 changes | pass; [frozen] pins, pin order and outline against rmc_top 0 changes | sign-off runs |
| DRC (kit deck, main rules) | clean | pass | pass | pass | sign-off runs |
| Static IR drop, fed at TopMetal2 crossings | <= 3% per rail | 0.16% VDD, 0.18% VSS | 0.16% VDD, 0.18% VSS | 0.18% VDD, 0.21% VSS | sign-off runs |
| Power (workload) / clock network | figure; 40 mW clock (release 1.1) | 115.1 mW / 19.3 mW | 115.2 mW / 19.3 mW | 128.1 mW / 21.7 mW | sign-off runs (clock_power_mw) |
| Scan shift, 16 chains | pass | pass, longest chain 660 | pass, longest chain 660 | pass, longest chain 658 | `scripts/scan_shift.py` on each final netlist |
| Four-state reset (Icarus) | no unknown control output | pass on the final netlist | pass on the final netlist | pass on the final netlist | `make checks`, `make eco-checks` |
| Floorplan and scan targets | 8 checks | 8 pass | n/a | 8 pass at placement | CI, `scripts/check_floorplan.py` |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode | written | written | written | `make views`, `make eco-views` on the databases above |

## Releases

The releases are listed below with what their sign-off runs covered and what
they left open.

| Release | Commit | Signed off | Open at release | Run |
|---|---|---|---|---|
| 1.0 (tag `1.0`) | 648b782 | base and ECO revision, SIGNOFF PASS with 29 and 30 checks, and the release runs, SIGNOFF PASS with 30 and 31 checks | the clock spread and macro clock advance targets of the specification, which are the project's own and not locked limits (runs/release.rst, section 3), and one surviving mutant in each of the two samples (29 of 30 and 19 of 20, above the locked floors) | `make signoff` of 648b782 from a fresh clone (figures as signoff_final6 and signoff_eco2), then `signoff run --release` on its databases ([runs/release.rst](runs/release.rst)) |
| 1.1 (tag `1.1`) | 270f901 | base and ECO revision, SIGNOFF PASS in `make signoff` with 28 and 29 checks (lock and record not applicable in the clone), and the release runs, SIGNOFF PASS with 30 and 31 checks; every clock target of the specification met | the release target of 2,400 clock cells (2,884, signoff/pending), and one surviving mutant in each of the two samples | `make signoff` of 270f901 from a fresh clone, then `signoff run --release` on its databases ([runs/eleventh_pass.rst](runs/eleventh_pass.rst)) |
| 1.2 (tag `1.2`) | 0783130 (flow and RTL; the records follow it up to the tag) | `rmc_top` and its ECO revision unchanged from 1.1 (databases byte-identical), SIGNOFF PASS in `make signoff` and in the release runs; `rmc_top_133` not signed off: SIGNOFF OPEN on one gate-level run | `rmc_top_133:gatesim` (the testbench's 59 us core reset against the grade's 55.3 us at the reset tREFI, signoff/pending), the 2,400 clock cells of 1.1, and one surviving mutant in each sample | `make signoff` of 0783130 from a fresh clone, then `signoff run --release` on its databases ([runs/twelfth_pass.rst](runs/twelfth_pass.rst)) |
| 1.3 (tag `1.3`) | c7a45e6 (testbench and checks; the records follow it up to the tag) | `rmc_top`, its ECO revision and `rmc_top_133` SIGNOFF PASS in `make signoff` with 28, 29 and 29 checks and in the release runs with 30, 31 and 31 checks, with the testbench right at both DRAM rates; every database byte-identical to release 1.2's | the 2,400 clock cells of 1.1, and the surviving mutants (4 and 98 in `make signoff`, 4, 16 and 98 by the twelve runs alone) | `make signoff` of c7a45e6 from a fresh clone, then `signoff run --release` on its databases ([runs/fourteenth_pass.rst](runs/fourteenth_pass.rst)) |
| 1.4 (tag `1.4`) | a4f7bbb (RTL repairs, testbench and flow; the records follow it up to the tag) | `rmc_top`, its ECO revision and `rmc_top_133` SIGNOFF PASS in the release runs with 30, 31 and 31 checks and the release's testbench; in `make signoff` of 331a2c1 `rmc_top_133` passed and `rmc_top` failed one gate-level run on a testbench wait, mended in 0d02c0e | the 2,400 clock cells of 1.1, the clk_core insertion delay of `rmc_top` (2.528 ns against 2.5 ns), the surviving mutants, and the weaknesses listed under Status | `make signoff` of 331a2c1 from a fresh clone, the ECO graft of c004e00 on its base, then the sign-off runs at 0e4ab89 and a4f7bbb ([runs/fifteenth_pass.rst](runs/fifteenth_pass.rst)) |
| 1.5 (tag `1.5`) | 41b6a5a (RTL repairs at 05144d4, testbench, model and graft; the records follow it up to the tag) | `rmc_top` and `rmc_top_133` SIGNOFF PASS in `make signoff` of 43d7eef with 28 and 29 checks and in the release runs with 30 and 31 checks; the ECO revision SIGNOFF OPEN with 29 checks passed, on its count of cells added and moved (451 against 400) | the ECO count, the grade's clk_reg arrival (0.049 ns against 0.03 ns), the 2,400 clock cells of 1.1, the surviving mutants (4, 5, 98, 99) and the weaknesses listed under Status | `make signoff` of 43d7eef from a fresh clone, the release runs at 7a0ee3f, the ECO graft of 41b6a5a on its base and its sign-off run ([runs/sixteenth_pass.rst](runs/sixteenth_pass.rst)) |
| 1.6 (tag `1.6`) | 2ffbe69 (ECO patch source; the records follow it up to the tag) | `rmc_top` and `rmc_top_133` as in release 1.5 (same databases and runs); the ECO revision SIGNOFF PASS in its release run (signoff_eco16_release, 31 checks), 314 cells added and moved against 400 | the grade's clk_reg arrival (0.049 ns against 0.03 ns), the 2,400 clock cells of 1.1, the surviving mutants (4, 5, 98, 99) and the weaknesses listed under Status | the ECO graft of 2ffbe69 on the base of the `make signoff` build of 43d7eef, then its sign-off runs at 2ffbe69 (`--record`) and d66db84 (`--release`), with `make eco-finish`, the ECO's scan shift, four-state and views run in the working tree on that build rather than in a fresh `make signoff` ([runs/seventeenth_pass.rst](runs/seventeenth_pass.rst)) |
| 1.7 (tag `1.7`) | 6c0dc1d (RTL mend; testbench, documents and model up to 4ad1e45; the records follow it up to the tag) | `rmc_top`, its ECO revision and `rmc_top_133` SIGNOFF PASS in `make signoff` of 4ad1e45 with 28, 29 and 29 checks, and in the release runs with 30, 31 and 31 checks; ECO count 322 against 400 | the clk_core insertion delay of `rmc_top` (2.620 ns against 2.5 ns), the clk_reg arrival of both grades (0.030 ns and 0.073 ns against 0.03 ns), the 2,400 clock cells of 1.1, the surviving mutants (4, 5, 98; 17 by the twelve runs alone) and the weaknesses listed under Status | `make signoff` of 4ad1e45 from a fresh clone of 6c0dc1d, then the release runs on its databases ([runs/eighteenth_pass.rst](runs/eighteenth_pass.rst)) |

The tags are references of the repository and not part of any commit, so a
clone of main made without tags does not list them. This table is the record
of the releases.

## Status

Release 1.7 mends a fault of the scheduler's bank rule, seen at the ports
with a case of the testbench that fails on the RTL of release 1.6: a host
that takes one beat about every PHY read latency kept the oldest read's DRAM
bank from the blocks, because the read staging never filled, and the drain
fell to a fraction of its rate (doc/design_review.rst, RF-7;
runs/eighteenth_pass.rst). A read now gives up its bank while it waits for
the host, from a refused beat with no free read staging entry until every
entry is free, and a read that waits only for the PHY keeps it
(doc/spec.rst, section 4.3). With the host taking one beat in 16 or 12
cycles the drain writes 0.57 row per cycle, against 0.41 and 0.50 on the RTL
of release 1.6 at the same seed. The cycle model checks the rule, and its
20 runs pass. Both grades were laid out again from the mended RTL with the
same floorplan, pins, macros, power grid and flow, and the ECO revision was
grafted again on the new base. The 133 MHz grade, `rmc_top_133`, keeps the
RTL, floorplan, power grid, pins and macros of `rmc_top`, with its own
placement, clock distribution and routing (doc/spec.rst, section 8), and
every run at 7.5 ns follows the grade's boot rule (doc/integration.rst,
section 10.2).

`rmc_top`, its ECO revision and `rmc_top_133` are SIGNOFF PASS on the new
databases in `make signoff` and in the release runs. The clock report misses
three of the project's own targets, so `make signoff` fails there: the
clk_core mean insertion delay of `rmc_top` (2.620 ns against 2.5 ns) and the
clk_reg mean arrival of both grades (0.030 ns and 0.073 ns against 0.03 ns).
The scheduler pick keeps +0.174 ns on `rmc_top` and +0.165 ns on the grade,
against +0.379 ns and +0.270 ns in release 1.6.

Release 1.1 is the design of `rmc_top`. It replaces the tree builder's single
clock tree by a distribution built by script: a matched tree from the
clk_core pin to 16 taps at the centres of the register regions, gates
cloned by tap, the builder below each tap, delay cells that match the taps
and groups on global-route parasitics, and a second matching of the taps
and groups on the extracted design in the repair stage (doc/spec.rst,
sections 2.1 and 5.8; [runs/tenth_pass.rst](runs/tenth_pass.rst) and
[runs/eleventh_pass.rst](runs/eleventh_pass.rst)). Against the signed-off
flow of 49af5f0 it takes the register arrival spread from 1.442 to
0.311 ns, the mean insertion delay from 4.017 to 2.179 ns, the hold delay
cells from 4,542 to 1,092 and the workload power from 144.4 to 113.2 mW.

The RTL and the die outline are frozen at commit 0886ad5 (doc/spec.rst,
section 3.6). An RTL change since then needs a reason from a report, a review
finding or a failing test, given in its commit message, and coverage is part
of every CI run. In place are the specification and interface (doc/), the
Murphi models of the scheduler, the RTL, the self-checking testbench and
reference model, constraints by mode, the flow from synthesis to GDS with
repair and last-miss stages on the routed database, the ECO revision's
patches, graft and views, the integration notes (doc/integration.rst), the own
scan shift, four-state, target and clock reports, and CI. The history of the
flow is kept in [runs/README.rst](runs/README.rst).

The following items are open. The first three stand with their figures and
causes in [signoff/pending](signoff/pending).

- the release target of 2,400 clock cells (2,896 on `rmc_top` and 3,012 on
  the grade in release 1.7), which the tree builder's clustering in powers
  of two limits
- the clk_reg mean arrival, 0.073 ns after clk_core's on `rmc_top_133` and
  0.030 ns on `rmc_top`, against the 0.03 ns of doc/spec.rst section 2.1,
  which the second repair stage sets before its own edits and does not
  measure again
- the clk_core mean insertion delay of `rmc_top`, 2.620 ns against the
  2.5 ns of release 1.1. The tree stage built 2.546 ns where release 1.5's
  built 2.135 ns, because its matching keeps the first round's latest tap as
  its target and the first round's estimate of the east taps was about
  0.45 ns later than the second round's (runs/eighteenth_pass.rst,
  section 8); the stage was not changed
- mutants 4 and 98 survive (runs/third_pass.rst, section 7), mutant 5 (the
  count guard of the boundary queue's flag, drain_boundary_queue.sv)
  survives as well, and mutant 17 (sched_rank.sv, the tFAW count) is caught
  only by an extra bench run. Mutant 5 only delays the drain's read by one
  cycle at a segment take, which no test measures to the cycle
- the tree stage's gate search skips groups behind `sg13g2_buf_1` trims in
  its later rounds, and the fanout split builds its own buffers
  (runs/eleventh_pass.rst, section 8)
- sustained readback reaches about 0.3 beats per cycle at PHY read
  latencies of 12 to 16 cycles, because six read staging entries bound the
  reads in flight; the requirements' one beat per cycle is met by the
  drain's writes, and the readback rate is not specified
- reads aimed at the banks of the next blocks during full-rate recording
  get 78% to 81% of the pace of a host that takes one beat in 12 cycles, and
  86% to 91% at one beat in 16 cycles, against 95% and 100% on the RTL of
  release 1.6, because a read that waits for the host gives its bank to the
  blocks (runs/eighteenth_pass.rst, section 2); the specification bounds a
  waiting read's return to its bank (section 4.3), not its pace
- the cycle model's liveness check does not cover starvation or rate: a read
  that loses its row to blocks again and again is no error there, and it
  cannot tell the host-wait rule from the full-flag rule of release 1.5; the
  review run's cases check both (model-checking appendix, section 3.4). Its
  slowest run took 269 s of its 300 s limit on a fully loaded machine
- `.ci/run` took 38 min 3 s (2,283 s, exit 0) alone on a clean clone of
  4884a89 with an empty HOME, against 1,239 s alone at release 1.4, over the
  aim of about 20 minutes. The flow part ended after 14 minutes, and the
  command's Verilator build of the bench model, with its four compile jobs
  beside the other benches and the flow, took 17 of the base bench's
  33 minutes. The cause of the growth since release 1.4 was not measured

## Tools

The project needs the installed tools below. `signoff` is the project's
sign-off command and judges every check of section 5 of the requirements.

| Tool | Use |
|---|---|
| signoff | sign-off checks (`signoff help`) |
| Yosys with read_slang | synthesis |
| OpenROAD | floorplan to routing |
| Verilator 5 | testbench (run by signoff) |
| Icarus Verilog | scan shift and four-state simulations |
| KLayout | GDS |
| rumur | Murphi models (`make model`, outside CI) |

## Use

| Command | Does |
|---|---|
| `make ci` | the test command of CI: the ECO revision's sources (`make eco-rtl`), then side by side the lock, design, bench, coverage and mutants checks of `rmc_top` and of its ECO revision, the lock, design and bench checks of `rmc_top_133`, and each grade's flow through placement with its checks and the early sign-off run |
| `make GRADE=133 TARGET` | any flow, check or view target for the 133 MHz grade, in build/rmc_top_133 (`GRADE=120`, the default, is `rmc_top`) |
| `make bench` | `signoff run --only lock,design,bench,mutants,coverage` on `BENCH_JOBS` cores (all by default) |
| `make place` | synthesis, floorplan, scan, power grid, placement |
| `make signoff` | both grades to GDS side by side, then for each `signoff run --record`, the own checks and the views; for `rmc_top` also the ECO revision's graft, sign-off, scan shift, four-state simulation and views, and for `rmc_top_133` the comparison with `rmc_top` (`make GRADE=133 grade-compare`) |
| `make GRADE=133 grade-compare` | the grade's design file against design.json (only clocks and flow SDC may differ), its floorplan and power-grid databases against `rmc_top`'s (cmp), and the feed points on both final databases' TopMetal1 straps |
| `make fix` | the last-miss stage on the repaired routed database (build/rmc_top/7_fix.odb), which finish reads |
| `make checks` | scan shift, four-state reset, target and clock reports on the final database |
| `make cases` | each own check against its bad input in tests/cases |
| `make bench-12-compare` | the twelve bench runs of release 1.2 and of the head at 8.333 ns, log against log; it passes at commit f5dd990 (release 1.3), and from the RTL repairs of release 1.4 on the logs differ by design, so it stays out of the build and CI |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in build/rmc_top/views |
| `make model` | the Murphi models |
| `make eco-rtl` | the ECO revision's RTL and bench: rtl/, tb/ and model/ with the patches in eco/ applied, in build/eco/src with its own design.json |
| `make eco-bench` | `make eco-rtl`, then the bench run of `make bench` on signoff/rmc_top_eco.toml |
| `make eco-synth` | synthesis of the ECO revision's RTL in build/eco/rmc_top, and its netlist before mapping, from which the graft cuts its patch |
| `make eco-finish` | the ECO graft on the base's repaired routed database, then fill, netlist, SPEF and GDS in build/eco/rmc_top |

Build products go to `build/`, which is ignored by git.
