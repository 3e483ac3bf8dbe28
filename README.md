# Ipiales-RMC

Ipiales-RMC is the record memory controller of a four-channel SiGe streaming
digitizer, in IHP SG13G2 at 120 MHz. It accepts one 384-bit row of samples
per cycle from the ADC demultiplexer, buffers it in twelve 512x64 SRAMs,
regears it into 256-bit beats and writes 2 KB blocks to a 32-bit DDR3 channel
through a DFI 4:1 PHY. Segments get descriptors (start, length, timestamp) in
a 256x64 SRAM. The host reads data back over a valid/ready link and reads
descriptors and status over AXI4-Lite. The block is one flat level, `rmc_top`.

![rmc_top after routing and two repair rounds, commit c74b52e](runs/rmc_top_routed.png)

The design is **not signed off**. The third pass rebuilt it from synthesis
with a fix for each class of the second pass's misses and added a repair
stage on the routed database, run twice. The whole sign-off run on the final
database of commit c74b52e (`signoff run signoff/rmc_top.toml --record`, run
signoff_final3) passed 24 checks, among them setup and recovery in both
modes at every corner, antenna, equivalence, LVS, IR drop and power. Open:
hold by 0.0036 ns on one SRAM data pin at the fast corner, capacitance on 5
pins, clock-pin slew and port skew from the clock tree, and two NW.b1
markers. Each miss stands in [signoff/pending](signoff/pending), and
[runs/third_pass.rst](runs/third_pass.rst) records the pass. The ECO
revision's graft runs on the routed database but fails equivalence on two
registers and setup by 0.678 ns, so release 1.0 is not tagged.

## Targets and measured results

Each figure names the commit and the run that produced it. Runs are listed in
[runs/README.rst](runs/README.rst). The routed figures come from the database
that `make finish` builds at commit 8ad04d9.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Bench runs (12), coverage, mutants | all pass; lines and branches >= 90%; mutants 26 of 30 and 14 of 20 | pass; coverage pass; mutants 28 of 30 and 19 of 20 by the design's bench, 29 of 30 with the extra runs | 81f366d, signoff_third |
| Sustained write efficiency | >= 85% | 91.6% | 81f366d, signoff_third, bench run `workload` |
| Ingress rows per cycle in a burst | >= 1.0 | 1.000 | 81f366d, signoff_third |
| Beats per cycle inside a block | >= 1.0 | 1.000 | 81f366d, signoff_third |
| Scheduler ordering rules (Murphi) | no error; 10 expected failures fail | met | 33fcd35, `make model` |
| Cells (planned 31,000) | ceiling 62,000 | 24,208 in the sign-off count of the synthesized netlist; 33,111 placed, 43,856 routed without fill | 81f366d, signoff_third; doc/spec.rst section 6 |
| Setup and recovery, func and shift, slow / typical / fast | >= 0 | pass | c74b52e, signoff_final3 |
| Hold, every mode and corner | >= 0 | -0.0036 ns on 1 endpoint at fast (SRAM A_DIN) | c74b52e, signoff_final3 |
| Port budgets | limits file | pass | 81f366d, signoff_third |
| Port-register skew | 0.5 ns func, 1.2 ns shift | 0.655 ns func (4 ingress registers), 1.226 ns shift (1 register) | c74b52e, signoff_final3 |
| Clock-pin slew at typical | <= 150 ps | 445.6 ps on 24 of 10,052 pins | c74b52e, signoff_final3 |
| clk_core register arrival spread, slow | 0.4 ns (doc/spec.rst 2.1) | 1.584 ns | 28541a2, finishing report before repair |
| Slew, capacitance, fanout | Liberty and SDC | slew and fanout pass; capacitance over on 5 pins (worst 736 fF of 600) | c74b52e, signoff_final3 |
| Macro clock advance, slow / fast | 0.4 to 0.6 ns slow | 0.425 mean (0.188 to 0.567) / 0.189 ns | 28541a2, finishing report before repair |
| Stop path, pick path, slow corner | >= 0 | stop +5.315 and +1.942 ns, pick +0.347 ns (placement-estimate wires) | repair 2 database, `scripts/target_report.tcl` |
| Utilization, core less keep-out | 53% at floorplan | 52.8% placed, 58.2% routed | 28541a2, repair 2 database, `scripts/target_report.tcl` |
| Global-route overflow, router violations | 0 | 0 and 0 | 28541a2, `make route`; each repair round |
| Antenna | clean | pass | c74b52e, signoff_final3 |
| Routing, LVS, grid | clean | pass | c74b52e, signoff_final3 |
| DRC (kit deck, main rules) | clean | 2 NW.b1 markers (260 in the second pass) | c74b52e, signoff_final3 |
| Static IR drop | <= 3% per rail | pass | c74b52e, signoff_final3 |
| Power (workload) | figure | 143.9 mW | 81f366d, signoff_third |
| Equivalence, rtl, gate simulation, crossings, structure | pass | pass | c74b52e, signoff_final3 |
| Scan shift, 16 chains | pass | pass on the placed netlist | CI, `scripts/scan_shift.py` |
| Four-state reset (Icarus) | no unknown control output | pass on RTL, synthesis and the placed netlist | CI, `scripts/four_state.py` |
| Floorplan and scan targets | 8 checks | 8 pass | CI, `scripts/check_floorplan.py` |
| ECO: cells added plus moved | <= 400 | 321 (on the unrepaired routed database) | flow/eco.tcl, runs/third_pass.rst section 6 |
| ECO: equivalence to the patched RTL, slack | pass | 2 registers differ; setup -0.678 ns | same |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | script writes slow, typical and fast Liberty, SPEF per corner, SDC per mode; not run on this pass's database | `make views` |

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
mode, the flow from synthesis to GDS with a repair stage on the routed
database, the project's own scan shift, four-state, target and clock
reports, and CI.

Open: hold on one SRAM data pin, capacitance on 5 pins, clock-pin slew,
port skew and two NW.b1 markers of the base (signoff/pending); the clock tree's spread of 1.584 ns against
0.4 ns; the ECO revision's equivalence and timing, its sign-off, views and
the integration notes' figures for it; release 1.0. Mutants 4 and 98
survive (runs/third_pass.rst, section 7).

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
| `make signoff` | every stage to GDS, then `signoff run` and the own checks, then the ECO revision's graft, sign-off and scan shift |
| `make checks` | scan shift, four-state reset, target and clock reports on the final database |
| `make cases` | each own check against its bad input in tests/cases |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in build/rmc_top/views |
| `make model` | the Murphi models |
| `make eco-rtl` | the ECO revision's RTL and bench: rtl/, tb/ and model/ with the patches in eco/ applied, in build/eco/src with its own design.json |
| `make eco-synth` | synthesis of the ECO revision's RTL in build/eco/rmc_top |
| `make eco-finish` | the ECO graft on the base's repaired routed database, then fill, netlist, SPEF and GDS in build/eco/rmc_top |

Build products go to `build/`, which is ignored by git.
