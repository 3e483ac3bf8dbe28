# Ipiales-RMC

Ipiales-RMC is the record memory controller of a four-channel SiGe streaming
digitizer, in IHP SG13G2 at 120 MHz. It accepts one 384-bit row of samples
per cycle from the ADC demultiplexer, buffers it in twelve 512x64 SRAMs,
regears it into 256-bit beats and writes 2 KB blocks to a 32-bit DDR3 channel
through a DFI 4:1 PHY. Segments get descriptors (start, length, timestamp) in
a 256x64 SRAM. The host reads data back over a valid/ready link and reads
descriptors and status over AXI4-Lite. The block is one flat level, `rmc_top`.

![rmc_top after routing and repair, commit 0ead1ae](runs/rmc_top_routed.png)

The design is **not signed off**. The fourth pass rebuilt it from the
floorplan with a wider row halo under the macros and a buffer for each group
of clock sinks that the tree builder left far from their driver. The whole
sign-off run on its final database (`signoff run signoff/rmc_top.toml
--record`, run signoff_final4 on commit 0ead1ae, with the IR feed points of
b497e49) passed 25 checks: setup, hold and recovery in both modes at every
corner, clock-pin slew and port skew, DRC, antenna, equivalence, LVS, IR drop
and power among them. Open: capacitance on 4 pins at the slow corner (worst
656.6 fF of 600), listed in [signoff/pending](signoff/pending), and the
specification's clock spread target. A last-miss stage on the routed
database (`make fix`) clears those pins, and a sign-off subset on its
finished output (run signoff_fixcheck: slack, electrical, clocks, antenna,
routing, equivalence) found no miss, but it does not feed the finishing
stage until a whole sign-off run has judged it.
[runs/fourth_pass.rst](runs/fourth_pass.rst) records the pass. The ECO revision's graft now proves equivalent to the
patched RTL, but misses setup by 0.528 ns and has not been grafted on this
database, so release 1.0 is not tagged.

## Targets and measured results

Each figure names the commit and the run that produced it. Runs are listed in
[runs/README.rst](runs/README.rst). The routed figures come from the database
that `make finish` builds at commit 8ad04d9.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Bench runs (12), coverage, mutants | all pass; lines and branches >= 90%; mutants 26 of 30 and 14 of 20 | pass; coverage pass; mutants 29 of 30 and 19 of 20 | 0ead1ae, signoff_final4 |
| Sustained write efficiency | >= 85% | 91.6% | 0ead1ae, signoff_final4, bench run `workload` |
| Ingress rows per cycle in a burst | >= 1.0 | 1.000 | 0ead1ae, signoff_final4 |
| Beats per cycle inside a block | >= 1.0 | 1.000 | 0ead1ae, signoff_final4 |
| Scheduler ordering rules (Murphi) | no error; 10 expected failures fail | met | 33fcd35, `make model` |
| Cells (planned 31,000) | ceiling 62,000 | 24,872 in the sign-off count of the synthesized netlist; 45,372 routed without fill | 0ead1ae, signoff_final4 and finishing report; by kind in doc/spec.rst section 6 (c74b52e) |
| Setup and recovery, func and shift, slow / typical / fast | >= 0 | pass (setup +0.106 ns slow) | 0ead1ae, signoff_final4 |
| Hold, every mode and corner | >= 0 | pass (+0.0058 ns fast, SRAM A_DIN) | 0ead1ae, signoff_final4 |
| Port budgets | limits file | pass | 0ead1ae, signoff_final4 |
| Port-register skew | 0.5 ns func, 1.2 ns shift | 0.434 ns func, 1.178 ns shift | 0ead1ae, signoff_final4 |
| Clock-pin slew at typical | <= 150 ps | 83.0 ps | 0ead1ae, signoff_final4 |
| clk_core register arrival spread, slow | 0.4 ns (doc/spec.rst 2.1) | 0.666 ns at the clock tree, 1.622 ns routed | 0ead1ae, clock-tree and finishing reports |
| Slew, capacitance, fanout | Liberty and SDC | slew and fanout pass; capacitance over on 4 pins (worst 656.6 fF of 600) | 0ead1ae, signoff_final4 |
| Macro clock advance, slow / fast | 0.4 to 0.6 ns slow | 0.421 mean (0.177 to 0.616) / 0.19 ns | 0ead1ae, finishing report |
| Stop path, pick path, slow corner | >= 0 | stop +5.298 and +1.988 ns, pick +0.130 ns (extracted wires) | c74b52e final database, `scripts/target_report.tcl`; not run on 0ead1ae |
| Utilization, core less keep-out | 53% at floorplan | 52.8% placed, 58.2% routed | 28541a2, repair 2 database, `scripts/target_report.tcl`; not run on 0ead1ae |
| Global-route overflow, router violations | 0 | 0 and 0 | 0ead1ae, `make route`; each repair round |
| Antenna | clean | pass | 0ead1ae, signoff_final4 |
| Routing, LVS, grid | clean | pass | 0ead1ae, signoff_final4 |
| DRC (kit deck, main rules) | clean | pass | 0ead1ae, signoff_final4 |
| Static IR drop, fed at TopMetal2 crossings | <= 3% per rail | 0.29% VDD, 0.24% VSS | 0ead1ae, signoff_final4 |
| Power (workload) | figure | 146.7 mW | 0ead1ae, signoff_final4 |
| Equivalence, rtl, gate simulation, crossings, structure | pass | pass | 0ead1ae, signoff_final4 |
| Scan shift, 16 chains | pass | pass on the placed netlist | CI, `scripts/scan_shift.py` |
| Four-state reset (Icarus) | no unknown control output | pass on RTL, synthesis and the placed netlist | CI, `scripts/four_state.py` |
| Floorplan and scan targets | 8 checks | 8 pass | CI, `scripts/check_floorplan.py` |
| ECO: cells added plus moved | <= 400 | 375 | graft on the c74b52e database, stage report |
| ECO: equivalence to the patched RTL, slack | pass | equiv and rtl pass; setup -0.528 ns (stage report) | graft on the c74b52e database, `signoff run --only equiv,rtl` |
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

Open: capacitance on 4 pins of the base (signoff/pending); the clock
tree's routed spread of 1.622 ns against the 0.4 ns target; the ECO
revision's setup (-0.528 ns), its graft on this pass's database, its
sign-off and views; make checks and make views on this pass's database;
release 1.0. Mutants 4 and 98 survive (runs/third_pass.rst, section 7).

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
| `make fix` | the last-miss stage on the repaired routed database (build/rmc_top/7_fix.odb); not yet part of make signoff |
| `make checks` | scan shift, four-state reset, target and clock reports on the final database |
| `make cases` | each own check against its bad input in tests/cases |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in build/rmc_top/views |
| `make model` | the Murphi models |
| `make eco-rtl` | the ECO revision's RTL and bench: rtl/, tb/ and model/ with the patches in eco/ applied, in build/eco/src with its own design.json |
| `make eco-synth` | synthesis of the ECO revision's RTL in build/eco/rmc_top |
| `make eco-finish` | the ECO graft on the base's repaired routed database, then fill, netlist, SPEF and GDS in build/eco/rmc_top |

Build products go to `build/`, which is ignored by git.
