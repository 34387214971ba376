#!/usr/bin/env python3
# ============================================================================
# cell_models.py : kit cell models generated from Liberty functions
# ============================================================================

import argparse
import re
import sys

from netlist import cells_used, read_liberty, read_netlist, verilog_expression

MODULE_RE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def state_names(group):
    return group["state"], group["inverse"]


def body_combinational(cell):
    lines = []
    for pin in cell.outputs():
        lines.append(f"  assign {pin} = {verilog_expression(cell.functions[pin])};")
    return lines


def body_flop(cell):
    state, inverse = state_names(cell.ff)
    clock = cell.ff["clocked_on"].strip()
    edge = "negedge" if clock.startswith("!") else "posedge"
    clock = clock.lstrip("!").strip()
    lines = [f"  reg {state};", f"  wire {inverse} = ~{state};"]

    # Asynchronous clear and preset, when the cell has them
    events = [f"{edge} {clock}"]
    branches = []
    clear = cell.ff.get("clear")
    preset = cell.ff.get("preset")
    if clear:
        lines.append(f"  wire clear_active = {verilog_expression(clear)};")
        events.append("posedge clear_active")
    if preset:
        lines.append(f"  wire preset_active = {verilog_expression(preset)};")
        events.append("posedge preset_active")
    if clear and preset:
        both = cell.ff.get("clear_preset_var1", "X")
        value = {"L": "1'b0", "H": "1'b1"}.get(both, "1'bx")
        branches.append(f"if (clear_active && preset_active) {state} <= {value};")
    if clear:
        branches.append(f"if (clear_active) {state} <= 1'b0;")
    if preset:
        branches.append(f"if (preset_active) {state} <= 1'b1;")
    branches.append(f"{state} <= {verilog_expression(cell.ff['next_state'])};")

    lines.append("")
    lines.append(f"  always @({' or '.join(events)})")
    lines.append("    " + "\n    else ".join(branches))
    lines.append("")
    lines.extend(body_combinational(cell))
    return lines


def body_latch(cell):
    state, inverse = state_names(cell.latch)
    enable = verilog_expression(cell.latch["enable"])
    data = verilog_expression(cell.latch["data_in"])
    lines = [f"  reg {state};", f"  wire {inverse} = ~{state};", ""]
    lines.append("  always @*")
    lines.append(f"    if ({enable}) {state} = {data};")
    lines.append("")
    lines.extend(body_combinational(cell))
    return lines


def body_clock_gate(cell):
    if cell.gating != "latch_posedge_precontrol":
        raise ValueError(f"{cell.name}: clock gate type {cell.gating}")
    clock = cell.flags["clock_gate_clock_pin"]
    enable = cell.flags["clock_gate_enable_pin"]
    test = cell.flags["clock_gate_test_pin"]
    out = cell.flags["clock_gate_out_pin"]
    return [
        "  reg enable_latch;",
        "",
        "  always @*",
        f"    if (!{clock}) enable_latch = {enable} | {test};",
        "",
        f"  assign {out} = {clock} & enable_latch;",
    ]


def model(cell, prefix=""):
    ports = cell.outputs() + cell.inputs()
    lines = [f"module {prefix}{cell.name} ({', '.join(ports)});"]
    if cell.outputs():
        lines.append(f"  output {', '.join(cell.outputs())};")
    if cell.inputs():
        lines.append(f"  input  {', '.join(cell.inputs())};")
    lines.append("")
    if cell.gating:
        lines.extend(body_clock_gate(cell))
    elif cell.ff:
        lines.extend(body_flop(cell))
    elif cell.latch:
        lines.extend(body_latch(cell))
    else:
        lines.extend(body_combinational(cell))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--defined", nargs="*", default=[],
                        help="model and RTL files whose modules are not generated")
    parser.add_argument("--output", required=True)
    parser.add_argument("--prefix", default="", help="put before every module name")
    arguments = parser.parse_args()

    used = set()
    defined = set()
    for path in arguments.netlist:
        modules = read_netlist(path)
        used |= cells_used(modules)
        defined |= set(modules)
    for path in arguments.defined:
        with open(path) as handle:
            defined |= set(MODULE_RE.findall(handle.read()))
    wanted = used - defined
    cells = read_liberty(arguments.liberty, wanted)

    missing = sorted(wanted - set(cells))
    if missing:
        print("cell_models: no Liberty view for " + " ".join(missing), file=sys.stderr)
        return 1

    with open(arguments.output, "w") as handle:
        handle.write("// cell models generated from the kit's Liberty functions\n")
        handle.write("\n")
        for name in sorted(cells):
            handle.write(model(cells[name], arguments.prefix) + "\n")
    print(f"cell_models: {len(cells)} cells into {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
