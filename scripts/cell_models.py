#!/usr/bin/env python3
"""ASAP7 cell models for every Vt flavour"""

import pathlib
import re
import sys

model_dir = pathlib.Path(sys.argv[1])
output_path = pathlib.Path(sys.argv[2])
model_files = sorted(model_dir.glob("asap7sc7p5t_*_RVT_*.v"))
if len(model_files) != 5:
    sys.exit(f"cell_models: expected 5 RVT model files in {model_dir}, found {len(model_files)}")

# Replace the sequential cells
# Verilator evaluates the kit's sequential tables at the clock edge itself, so a
# flop in a chain took its neighbour's new value. These models update through
# nonblocking assignments instead, as a flop must.
sequential = {
    "SDFH": "output reg QN; input D, SE, SI, CLK;\n  always @(posedge CLK) QN <= SE ? ~SI : ~D;",
    "SDFL": "output reg QN; input D, SE, SI, CLK;\n  always @(negedge CLK) QN <= SE ? ~SI : ~D;",
    "DFFHQN": "output reg QN; input D, CLK;\n  always @(posedge CLK) QN <= ~D;",
    "DFFLQN": "output reg QN; input D, CLK;\n  always @(negedge CLK) QN <= ~D;",
    "DFFHQ": "output reg Q; input D, CLK;\n  always @(posedge CLK) Q <= D;",
    "DFFLQ": "output reg Q; input D, CLK;\n  always @(negedge CLK) Q <= D;",
    "DHL": "output reg Q; input D, CLK;\n  always_latch if (CLK) Q = D;",
    "DLL": "output reg Q; input D, CLK;\n  always_latch if (!CLK) Q = D;",
    "ICG": "output GCLK; input ENA, SE, CLK;\n  reg enable;\n  always_latch if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;",
}
text = "".join(path.read_text() for path in model_files)
module_pattern = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*\((.*?)\);.*?^\s*endmodule\b", re.S | re.M)
modules = []
replaced = 0
for match in module_pattern.finditer(text):
    name, ports = match.group(1), match.group(2)
    if "altos_" not in match.group(0):
        modules.append(match.group(0))
        continue
    family = re.sub(r"x\d.*$", "", name)
    if family not in sequential:
        continue
    modules.append(f"module {name}_ASAP7_75t_R ({ports});\n  {sequential[family]}\nendmodule")
    replaced += 1
if not modules or replaced == 0:
    sys.exit("cell_models: no RVT modules found")

# Name each model for RVT, LVT and SLVT
# The platform ships RVT models only, and the other flavours have the same logic.
parts = ["`timescale 1ns/10ps\n"]
for suffix in ("R", "L", "SL"):
    for module in modules:
        parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", module, count=1) + "\n")

output_path.parent.mkdir(parents=True, exist_ok=True)
output_path.write_text("".join(parts))
print(f"cell_models: {len(modules)} cells, {replaced} of them sequential, in 3 flavours written to {output_path}")
