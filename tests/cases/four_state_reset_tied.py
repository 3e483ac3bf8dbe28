#!/usr/bin/env python3
# ============================================================================
# four_state_reset_tied.py
# Netlist copy with one output flop never reset
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

import four_state  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", default="host_rd_last",
                    help="control output whose register loses its reset")
arguments = parser.parse_args()

netlist = Path(arguments.netlist)
paths = four_state.model_paths()
models = four_state.read_models(paths["cells"])
text, instances, aliases = four_state.read_netlist(netlist)
macros = {instance["cell"] for instance in instances if instance["cell"].startswith("RM_IHPSG13_")}
for path in four_state.sram_files(paths, macros):
    models.update(four_state.read_models(path))

# flop behind the port
drivers = four_state.driver_map(instances, models)
kind, flop = four_state.trace(arguments.port, drivers, aliases, models)
if kind != "flop" or "RESET_B" not in flop["pins"]:
    sys.exit(f"{arguments.port} is not driven by a flop with a reset pin")

# its RESET_B moves to a new tie-high cell placed just before it
start = re.search(rf"^[ \t]*{re.escape(flop['cell'])}\s+{re.escape(flop['name'])}\s*\(", text, re.M)
end = text.index(";", start.end())
statement = text[start.start():end]
tied, count = re.subn(r"\.RESET_B\s*\(\s*[^()]*\)", ".RESET_B(tied_reset_high)", statement)
if count != 1:
    sys.exit(f"{flop['name']}: RESET_B not found")

tie = " wire tied_reset_high;\n sg13g2_tiehi tied_reset_cell (.L_HI(tied_reset_high));\n"
Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.output).write_text(text[:start.start()] + tie + tied + text[end:])
print(f"{arguments.output}: {flop['name']} ({arguments.port}) has RESET_B tied high")
