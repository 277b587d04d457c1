#!/usr/bin/env python3
# Cell models for netlist simulation

import argparse
import os
import re
import subprocess
import sys
import tempfile

from netlist import NetlistError, read_liberty_cells, read_netlist

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK_GATE = re.compile(r"^ICGx[0-9p]+(DC)?_ASAP7_75t_(R|L|SL)$")
GATE_PINS = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists whose cells need models")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the kit")
    parser.add_argument("--clock-gate", required=True, help="model of the clock gate, a module of the same name")
    parser.add_argument("--out", required=True, help="model file to write")
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    arguments = parser.parse_args()

    try:
        # Collect the cells that the netlists use
        defined = set()
        used = set()
        for path in arguments.netlist:
            print(f"cell_models: reading {path}", flush=True)
            modules = read_netlist(path)
            defined.update(modules)
            for module in modules.values():
                used.update(module.masters.values())
        used -= defined
        print(f"cell_models: {len(used)} kinds of cell in {len(arguments.netlist)} netlists", flush=True)

        # Check the clock gate's model and the pins of every gate that uses it
        with open(arguments.clock_gate) as handle:
            gate_text = handle.read()
        gate_match = re.search(r"\bmodule\s+(\w+)", gate_text)
        if gate_match is None:
            raise NetlistError(f"{arguments.clock_gate} holds no module")
        gate_model = gate_match.group(1)
        liberty = read_liberty_cells(arguments.liberty)
        gates = sorted(cell for cell in used if CLOCK_GATE.match(cell))
        for cell in gates:
            pins = {name: direction for name, (direction, _) in liberty.get(cell, {}).items()
                    if direction != "internal"}
            if pins != GATE_PINS:
                raise NetlistError(f"{cell} has pins {pins}, not those of {gate_model}")

        # Let Yosys turn each Liberty function into a model
        # It leaves clock gates out, since their state tables have no function.
        with tempfile.TemporaryDirectory() as folder:
            script = os.path.join(folder, "models.ys")
            written = os.path.join(folder, "models.v")
            with open(script, "w") as handle:
                for path in arguments.liberty:
                    handle.write(f"read_liberty -ignore_miss_func {path}\n")
                handle.write(f"write_verilog -noattr {written}\n")
            print(f"cell_models: converting {len(arguments.liberty)} Liberty files", flush=True)
            result = subprocess.run([arguments.yosys, "-q", "-s", script], capture_output=True, text=True)
            if result.returncode != 0 or not os.path.exists(written):
                raise NetlistError(f"{arguments.yosys} failed: {(result.stderr or result.stdout)[-400:]}")
            with open(written) as handle:
                converted = handle.read()
        models = {match.group(1): match.group(0)
                  for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule\s*$", converted, re.S | re.M)}

        # Write a model for every cell used, and stop on any without one
        missing = []
        with open(arguments.out, "w") as out:
            out.write("// Cell models of the final netlists, written by scripts/cell_models.py\n\n")
            out.write(gate_text.rstrip() + "\n\n")
            for cell in sorted(used):
                if cell == gate_model:
                    continue
                if PHYSICAL.match(cell):
                    out.write(f"module {cell} ();\nendmodule\n\n")
                elif cell in gates:
                    out.write(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                              f"  {gate_model} gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                              "endmodule\n\n")
                elif cell in models:
                    out.write(models[cell] + "\n\n")
                else:
                    missing.append(cell)
        if missing:
            os.remove(arguments.out)
            raise NetlistError(f"no model for {len(missing)} cells, such as {missing[:5]}")
    except (OSError, NetlistError) as error:
        print(f"cell_models: FAIL {error}")
        return 1
    print(f"cell_models: PASS {len(used)} cell models in {arguments.out}, "
          f"{len(gates)} clock gate cells on {gate_model}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
