#!/usr/bin/env python3
# RTL copy with one reset removed

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy the RTL into a scratch folder with the reset of "
                                             "readout_valid removed.")
parser.add_argument("output", help="scratch folder, emptied first")
parser.add_argument("--root", default=str(Path(__file__).resolve().parents[2]), help="repository")
args = parser.parse_args()

root = Path(args.root)
output = Path(args.output)
if output.resolve() == root.resolve() or root.resolve() in output.resolve().parents:
    sys.exit("drop reset: the copy must go outside the repository")
shutil.rmtree(output, ignore_errors=True)

# Copy the design list and its sources
design = json.loads((root / "design.json").read_text())
for name in ["design.json", *design["files"]]:
    (output / name).parent.mkdir(parents=True, exist_ok=True)
    shutil.copy(root / name, output / name)
print(f"drop reset: {len(design['files'])} sources copied to {output}")

# Remove the reset value of the readout stream's valid flag
target = output / "rtl/top/tdca_readout_fifo.sv"
text = target.read_text()
changed, count = re.subn(r"^\s*readout_valid <= 1'b0;\n", "", text, count=1, flags=re.MULTILINE)
if count != 1:
    sys.exit(f"drop reset: no reset of readout_valid found in {target}")
target.write_text(changed)
print(f"drop reset: reset of readout_valid removed from {target}")
