#!/usr/bin/env python3
# ============================================================================
# model_compare.py : bench comparing generated and kit cell models
# ============================================================================

import argparse
import re
import sys

from netlist import read_liberty

MODULE_RE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--generated", required=True, help="models made with --prefix gen_")
    parser.add_argument("--kit", nargs="+", required=True, help="kit behavioural models")
    parser.add_argument("--output", required=True)
    parser.add_argument("--vectors", type=int, default=256)
    arguments = parser.parse_args()

    with open(arguments.generated) as handle:
        generated = {name[4:] for name in MODULE_RE.findall(handle.read()) if name.startswith("gen_")}
    kit = set()
    for path in arguments.kit:
        with open(path) as handle:
            kit |= set(MODULE_RE.findall(handle.read()))
    cells = read_liberty(arguments.liberty, generated & kit)

    # Only cells without state are compared, since the kit's sequential
    # models need their timing checks to move data.
    names = sorted(name for name, cell in cells.items()
                   if not (cell.ff or cell.latch or cell.gating) and cell.inputs())

    lines = ["module tb_model_compare;", "", "  int errors;", ""]
    for index, name in enumerate(names):
        cell = cells[name]
        width = len(cell.inputs())
        lines.append(f"  logic [{width - 1}:0] in_{index};")
        for pin in cell.outputs():
            lines.append(f"  logic kit_{index}_{pin}, gen_{index}_{pin};")
        connections = [f".{pin}(in_{index}[{bit}])" for bit, pin in enumerate(cell.inputs())]
        kit_pins = ", ".join(connections + [f".{pin}(kit_{index}_{pin})" for pin in cell.outputs()])
        gen_pins = ", ".join(connections + [f".{pin}(gen_{index}_{pin})" for pin in cell.outputs()])
        lines.append(f"  {name} kit_{index} ({kit_pins});")
        lines.append(f"  gen_{name} gen_{index} ({gen_pins});")
        lines.append("")

    lines.append("  initial begin")
    lines.append(f"    for (int vector = 0; vector < {arguments.vectors}; vector++) begin")
    for index, name in enumerate(names):
        lines.append(f"      in_{index} = $urandom;")
    lines.append("      #1;")
    for index, name in enumerate(names):
        for pin in cells[name].outputs():
            lines.append(f"      if (kit_{index}_{pin} !== gen_{index}_{pin}) begin")
            lines.append(f"        if (errors < 10) $display(\"{name}.{pin}: kit %b, generated %b, inputs %b\","
                         f" kit_{index}_{pin}, gen_{index}_{pin}, in_{index});")
            lines.append("        errors++;")
            lines.append("      end")
    lines.append("    end")
    lines.append(f"    $display(\"FIGURE cell_models_compared {len(names)}\");")
    lines.append("    $display(\"FIGURE cell_model_mismatches %0d\", errors);")
    lines.append("    if (errors != 0)")
    lines.append("      $fatal(1, \"CELL MODELS DIFFER\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"model_compare: {len(names)} cells without state into {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
