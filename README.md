# Ipiales-RMC

Ipiales-RMC is the record memory controller of a four-channel SiGe streaming
digitizer, in IHP SG13G2 at 120 MHz. It accepts one 384-bit row of samples
per cycle from the ADC demultiplexer, buffers it in twelve 512x64 SRAMs,
regears it into 256-bit beats and writes 2 KB blocks to a 32-bit DDR3 channel
through a DFI 4:1 PHY. Segments get descriptors (start, length, timestamp) in
a 256x64 SRAM. The host reads data back over a valid/ready link and reads
descriptors and status over AXI4-Lite. The block is one flat level, `rmc_top`.

![rmc_top after routing](runs/rmc_top_routed.png)

The design is **not signed off**. The second pass reached a GDS, and the
whole sign-off run (`signoff run signoff/rmc_top.toml --record`, run
signoff_final, both modes, slow, typical and fast corners, every check) left
slack, electrical, clock-pin slew and one DRC rule open. Each miss stands in
[signoff/pending](signoff/pending) with its figure and cause, and
[runs/second_pass.rst](runs/second_pass.rst) records the pass. `make signoff`
at commit c929bc7 found every stage up to date from the committed scripts,
ended with SIGNOFF OPEN (26 checks passed; drc, slack, clocks and electrical
open) and passed the own checks.

## Targets and measured results

Each figure names the commit and the run that produced it. Runs are listed in
[runs/README.rst](runs/README.rst). The routed figures come from the database
that `make finish` builds at commit 8ad04d9.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Bench runs (12), coverage, mutants | all pass; lines and branches >= 90%; mutants 26 of 30 and 14 of 20 | pass; coverage pass; mutants 28 of 30 and 19 of 20 | cec2a3b, `signoff run --only design,bench,coverage,mutants` |
| Sustained write efficiency | >= 85% | 91.6% | 8ad04d9, signoff_final, bench run `workload` |
| Ingress rows per cycle in a burst | >= 1.0 | 1.000 | 8ad04d9, signoff_final |
| Beats per cycle inside a block | >= 1.0 | 1.000 | 8ad04d9, signoff_final |
| Scheduler ordering rules (Murphi) | no error; 10 expected failures fail | met | 33fcd35, `make model` |
| Cells (planned 31,000) | ceiling 62,000 | 24,338 in the sign-off count of the synthesized netlist; 45,893 routed without fill | 8ad04d9, signoff_final; `make finish` |
| Setup, 8.333 ns, func, slow corner | >= 0 | -0.320 ns setup (host_req_addr to u_readback), -0.837 ns recovery (core reset tree) | 8ad04d9, signoff_final |
| Hold, slow / typical / fast | >= 0 | -0.022 / -0.047 / -0.096 ns on scan-data endpoints | 8ad04d9, signoff_final |
| Port budgets, port-register skew | limits file | pass | 8ad04d9, signoff_final |
| Clock-pin slew at typical | <= 150 ps | 266.7 ps on 15 of 10,052 pins | 8ad04d9, signoff_final |
| Slew, capacitance, fanout | Liberty and SDC | slew over on 62 pins, capacitance on 51 | 8ad04d9, signoff_final |
| Macro clock advance, slow / fast | plan 0.5 ns | 0.417 / 0.181 ns | 8ad04d9, `make clocks` |
| Stop path, pick path, slow corner | >= 0 | stop +4.984 and +1.560 ns, pick +0.539 ns | 8ad04d9, `make targets` |
| Utilization, core less keep-out | 53% at floorplan | 53.1% placed, 57.5% routed | 8ad04d9, `make targets` |
| Global-route overflow, router violations | 0 | 0 and 0 | 8ad04d9, `make route` |
| Antenna, routing, LVS | clean | pass | 8ad04d9, signoff_final |
| DRC (kit deck, main rules) | clean | 260 NW.b1 markers above the east SRAM column | 8ad04d9, signoff_final |
| Static IR drop | <= 3% per rail | pass | 8ad04d9, signoff_final |
| Power (workload) | figure | 132.5 mW | 8ad04d9, signoff_final |
| Equivalence, gate simulation, crossings, structure | pass | pass | 8ad04d9, signoff_final |
| Scan shift, 16 chains of the final netlist | pass | pass | 8ad04d9, `make scan-shift` |
| Four-state reset, final netlist (Icarus) | no unknown control output | pass | 8ad04d9, `make four-state` |
| Floorplan and scan targets | 8 checks | 8 pass | CI, `scripts/check_floorplan.py` |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | built, slow and fast Liberty | 8ad04d9, `make views` |

## RTL freeze

The RTL is frozen at commit 0886ad5, with a die of 2,910.24 x 1,942.92 um,
a core of 2,890.08 x 1,920.24 um from (10.08, 11.34) um and a keep-out of
582.24 x 487.62 um at the northwest corner (doc/spec.rst, section 3.6).
From the freeze on, an RTL change needs a reason from a report, a review
finding or a failing test, written in its commit message, and coverage runs
in CI.

## Status

Closed: specification and interface (doc/), Murphi models of the scheduler,
the RTL, the self-checking testbench and reference model, constraints by
mode, the flow from synthesis to GDS, the project's own scan shift,
four-state, target and clock reports, and CI.

Open: the timing, electrical and clock-slew misses of the routed database,
which repair at global route read as met; the NW.b1 DRC markers, whose fix
(a 2 um vertical row halo) needs a rebuild from the floorplan; one surviving
mutant in each draw (runs/second_pass.rst names them). The ECO stage on the
routed database did not route back cleanly in three variants
(runs/second_pass.rst, section 3). `make views` built the hand-off views of
this database (GDS, LEF, Liberty at the slow and fast corners, each in a
session of its own, netlist, SPEF and SDC); no typical-corner Liberty is
written.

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
| `make ci` | the test command of CI: bench, coverage and mutants; the flow through placement with its checks and the early sign-off run |
| `make bench` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make place` | synthesis, floorplan, scan, power grid, placement |
| `make signoff` | every stage to GDS, then `signoff run` and the own checks |
| `make checks` | scan shift, four-state reset, target and clock reports on the final database |
| `make cases` | each own check against its bad input in tests/cases |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in build/rmc_top/views |
| `make model` | the Murphi models |
| `make eco-rtl` | the ECO revision's RTL and bench: rtl/, tb/ and model/ with the patches in eco/ applied, in build/eco/src with its own design.json |
| `make eco-synth` | synthesis of the ECO revision's RTL in build/eco/rmc_top |

Build products go to `build/`, which is ignored by git.
