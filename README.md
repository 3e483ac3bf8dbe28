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

![rmc_top after routing, releases 1.1 to 1.3: make signoff build of commit 270f901, which those of 0783130 and c7a45e6 equal; the 133 MHz grade is in runs/rmc_top_133_routed.png](runs/rmc_top_routed.png)

## Targets and measured results

Each figure names the commit and the run that produced it. Runs are listed in
[runs/README.rst](runs/README.rst). The figures are those of release 1.3.
`make signoff` of commit c7a45e6 from a fresh clone rebuilt every database of
both grades and of the ECO revision byte for byte as in release 1.2
(runs/fourteenth_pass.rst, section 7), so the layout figures are those of
release 1.2, which for `rmc_top` and its ECO revision are those of release
1.1 (runs/eleventh_pass.rst, sections 4 and 5). The sign-off figures are
from the release runs of 1.3 on that build (signoff_release13,
signoff_eco_release13, signoff_133_release13), which ran the testbench of
release 1.3. The own figures come from the target, clock, scan shift and
four-state checks of the same build.

| Target | Limit | Base revision | ECO revision | 133 MHz grade | Commit, run |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 30 checks | PASS, 31 checks | PASS, 31 checks | `signoff run --release` on the `make signoff` build of c7a45e6: signoff_release13, signoff_eco_release13, signoff_133_release13 (runs/fourteenth_pass.rst section 7) |
| Bench runs (12), coverage, mutants | all pass; lines and branches >= 90%; mutants 26 of 30 and 14 of 20 | pass; lines 99.9%, branches 99.4%; mutants 29 of 30 and 19 of 20 (28 of 30 by the twelve runs alone) | pass; lines 99.9%, branches 99.4%; mutants 29 of 30 and 19 of 20 (28 of 30 by the twelve runs alone) | pass at 7.5 ns with the boot rule; lines 99.9%, branches 99.4%; mutants 29 of 30 and 19 of 20 (28 of 30 by the twelve runs alone) | `make signoff` of c7a45e6 and the release runs, which count the twelve runs alone |
| Sustained write efficiency | >= 85% | 91.6% | 91.6% | 91.7% with the DDR3-1066 words (estimate 94.2%, doc/integration.rst 10.2) | release runs, bench run `workload` |
| Ingress rows per cycle in a burst | >= 1.0 | 1.000 | 1.000 | 1.000 | as above |
| Beats per cycle inside a block | >= 1.0 | 1.000 | 1.000 | 1.000 | as above |
| Scheduler ordering rules (Murphi) | no error; 10 expected failures fail | met | not run | not run (the RTL of the base) | 33fcd35, `make model` |
| Cells (planned 31,000) | ceiling 62,000 | 24,872 synthesized; 39,629 routed without fill | 25,020 synthesized; 39,578 routed without fill | 24,872 synthesized; 39,815 routed without fill | release runs; by kind in doc/spec.rst, section 6 |
| ECO cells added plus moved | <= 400 | n/a | 361 in the sign-off count (stage report: 310 added, 51 moved, 361 removed) | not built | release runs; runs/eleventh_pass.rst |
| Equivalence | pass | pass | pass, against the resynthesized patched RTL | pass | release runs |
| Setup and recovery, func and shift, slow / typical / fast | >= 0 | pass (setup +0.251 ns slow) | pass (setup +0.266 ns slow) | pass (setup +0.221 ns slow) | release runs |
| Hold, every mode and corner | >= 0 | pass (+0.065 ns fast) | pass (+0.065 ns fast) | pass (+0.053 ns fast) | release runs |
| Port budgets | limits file | pass | pass | pass | release runs |
| Port-register skew, func / shift | 0.5 ns / 1.2 ns | 0.174 / 0.091 ns | 0.172 / 0.089 ns | 0.159 / 0.069 ns | release runs |
| Clock-pin slew at typical | <= 150 ps | 78.6 ps | 78.6 ps | 87.1 ps | release runs |
| Slew, capacitance, fanout | Liberty and SDC | pass | pass | pass | release runs |
| clk_core register arrival spread, slow | 0.4 ns (doc/spec.rst 2.1) | 0.311 ns | clock tree frozen | 0.277 ns | `make clocks` in `make signoff` of 270f901, of 0783130 and of c7a45e6 |
| clk_core mean insertion delay, slow | 2.5 ns (release 1.1) | 2.179 ns | clock tree frozen | 2.256 ns | as above |
| Macro clock advance, slow | 0.4 to 0.6 ns, every macro | 0.441 to 0.572 ns | clock tree frozen | 0.448 to 0.570 ns | as above |
| clk_reg mean arrival from clk_core's, slow | within 0.03 ns (doc/spec.rst 2.1) | +0.003 ns | clock tree frozen | +0.028 ns | as above |
| Clock-pin slew, slow / fast | below 150 ps (doc/spec.rst 2.1) | 127 / 50 ps | clock tree frozen | 138 / 56 ps | as above |
| Clock cells (tree, taps, SRAM feeds, trims) | 2,400 (release 1.1) | 2,884 (open, signoff/pending) | 2,884 | 2,879 (reported) | `scripts/target_report.tcl` on each final database |
| Hold delay cells | 2,300 (release 1.1) | 1,092 | 1,092 | 1,130 (reported) | as above |
| Stop path, pick path, slow corner | >= 0 | stop +5.331 and +2.314 ns, pick +0.616 ns | stop +5.331 and +2.314 ns, pick +0.545 ns | stop +4.559 and +1.428 ns, pick +0.392 ns | as above |
| Utilization, core less keep-out | 53% at floorplan | 52.8% placed, 54.7% routed | 54.7% routed | 54.8% routed | `scripts/target_report.tcl` |
| Global-route overflow, router violations | 0 | 0 and 0 | 0 router violations | 0 and 0 | routing stages of 270f901, 0783130 and c7a45e6; each repair, fix and ECO round |
| Antenna, routing, LVS, grid | clean | pass | pass; [frozen] pins, pin order, outline and clock tree 0 changes | pass; [frozen] pins, pin order and outline against rmc_top 0 changes | release runs |
| DRC (kit deck, main rules) | clean | pass | pass | pass | release runs |
| Static IR drop, fed at TopMetal2 crossings | <= 3% per rail | 0.14% VDD, 0.17% VSS | 0.14% VDD, 0.17% VSS | 0.18% VDD, 0.21% VSS | release runs |
| Power (workload) / clock network | figure; 40 mW clock (release 1.1) | 113.2 mW / 19.2 mW | 113.3 mW / 19.2 mW | 125.7 mW / 21.2 mW (125.8 mW in release 1.2, before the boot rule's words) | release runs |
| Scan shift, 16 chains | pass | pass, longest chain 659 | pass, chain 4 at 658 | pass, longest chain 657 | `scripts/scan_shift.py` on each final netlist |
| Four-state reset (Icarus) | no unknown control output | pass on RTL, synthesis and the final netlist | pass on the final netlist | pass on the final netlist | `make checks`, `make eco-checks` |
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

The tags are references of the repository and not part of any commit, so a
clone of main made without tags does not list them. This table is the record
of the releases.

## Status

Release 1.3 signs off the 133 MHz grade, `rmc_top_133`, which release 1.2
added. It is built by the same scripts with `make GRADE=133` (doc/spec.rst,
section 8). Its RTL, floorplan, power grid, pins and macros are those of
`rmc_top`; its placement, clock distribution and routing are its own, and
every clock target of the specification is met at 7.5 ns. In release 1.3
the testbench's DDR3 checker derives its minima and tREFI from the part and
the run's clock, and every run at 7.5 ns follows the grade's boot rule with
the DDR3-1066 words (doc/integration.rst, section 10.2). At 8.333 ns the
twelve runs give the logs of release 1.2 (`make bench-12-compare`,
runs/fourteenth_pass.rst). No database changed from release 1.2, and
`rmc_top` and its ECO revision are unchanged from release 1.1.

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

The following items are open. The first stands with its figure and cause
in [signoff/pending](signoff/pending).

- the release target of 2,400 clock cells (2,884), which the tree
  builder's clustering in powers of two limits
- mutants 4 and 98 survive (runs/third_pass.rst, section 7), and mutant 16
  is caught only by the extra bench run faw, so the twelve runs alone, which
  a release run counts, catch 28 of 30
- the tree stage's gate search skips groups behind `sg13g2_buf_1` trims in
  its later rounds, and the fanout split builds its own buffers
  (runs/eleventh_pass.rst, section 8); the tree stage did not change in
  releases 1.2 and 1.3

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
| `make GRADE=133 grade-compare` | the grade's design file against design.json (only clocks and flow SDC may differ), its floorplan and power-grid databases against `rmc_top`'s (cmp), the feed points on both final databases' TopMetal1 straps, and the RTL against release 1.1's |
| `make fix` | the last-miss stage on the repaired routed database (build/rmc_top/7_fix.odb), which finish reads |
| `make checks` | scan shift, four-state reset, target and clock reports on the final database |
| `make cases` | each own check against its bad input in tests/cases |
| `make bench-12-compare` | the twelve bench runs of release 1.2 and of the head at 8.333 ns, log against log; it passes at commit f5dd990 (release 1.3), and from the RTL repairs of release 1.4 on the logs differ by design, so it stays out of the build and CI |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in build/rmc_top/views |
| `make model` | the Murphi models |
| `make eco-rtl` | the ECO revision's RTL and bench: rtl/, tb/ and model/ with the patches in eco/ applied, in build/eco/src with its own design.json |
| `make eco-bench` | `make eco-rtl`, then the bench run of `make bench` on signoff/rmc_top_eco.toml |
| `make eco-synth` | synthesis of the ECO revision's RTL in build/eco/rmc_top |
| `make eco-finish` | the ECO graft on the base's repaired routed database, then fill, netlist, SPEF and GDS in build/eco/rmc_top |

Build products go to `build/`, which is ignored by git.
