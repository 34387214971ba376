#!/usr/bin/env python3
# ============================================================================
# scan_faults.py : netlist copies with one broken scan link
# ============================================================================

import argparse
import re
import sys

FLOP_RE = re.compile(r"^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
SI_RE   = re.compile(r"\.SI\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--fault", choices=["cut", "inverter"], required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # The flop in the middle of the file is taken, so the fault sits deep in
    # the chain rather than next to a port.
    flops = list(FLOP_RE.finditer(text))
    if not flops:
        print("scan_faults: no scan flops", file=sys.stderr)
        return 1
    flop = flops[len(flops) // 2]
    end = text.index(";", flop.end())
    link = SI_RE.search(text, flop.end(), end)
    net = link.group(1).strip()
    if net.startswith("\\"):
        net += " "
    name = flop.group(1)

    if arguments.fault == "cut":
        text = text[:link.start()] + ".SI()" + text[link.end():]
    else:
        text = text[:link.start()] + ".SI(scan_fault_inverted)" + text[link.end():]

        # The wire goes after the port list, the inverter before the end.
        header = text.index(");", text.index("module")) + 2
        text = text[:header] + "\n wire scan_fault_inverted;" + text[header:]
        last = text.rindex("endmodule")
        text = (text[:last] + f" INVx1_ASAP7_75t_R scan_fault_inverter (.A({net}),\n"
                f"    .Y(scan_fault_inverted));\n" + text[last:])

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"scan_faults: {arguments.fault} at the SI pin of {name} (net {net})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
