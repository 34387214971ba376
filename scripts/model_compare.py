#!/usr/bin/env python3
# ============================================================================
# model_compare.py : slice timing models against flat timing
# ============================================================================
"""Prints, for each corner and slice pin class, the worst slack that the
top reads through the slices' timing models and through their netlists
flat, and the model's error (model minus flat), then the most optimistic
error of each check and the largest setup pessimism. Arguments come in
threes: CORNER MODEL_FIGURES FLAT_FIGURES."""

import re
import sys


def figures(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) != 3 or parts[0] != "FIGURE":
                sys.exit(f"model_compare: unparsed line in {path}: {line.strip()}")
            values[parts[1]] = float(parts[2])
    return values


def main(args):
    if not args or len(args) % 3:
        sys.exit("usage: model_compare.py CORNER MODEL_FIGURES FLAT_FIGURES ...")
    print(f"{'corner':6} {'class':16} {'check':5} {'model ps':>9} {'flat ps':>9} {'error ps':>9}")
    compared = 0
    errors = {"setup": [], "hold": []}
    for index in range(0, len(args), 3):
        corner, model_path, flat_path = args[index:index + 3]
        model = figures(model_path)
        flat = figures(flat_path)
        pattern = re.compile(rf"^model_class_(\w+)_(setup|hold)_func_{corner}_ps$")
        for key in sorted(model):
            match = pattern.match(key)
            if not match:
                continue
            pin_class, check = match.groups()
            flat_key = f"flat_class_{pin_class}_{check}_func_{corner}_ps"
            if flat_key not in flat:
                print(f"{corner:6} {pin_class:16} {check:5} {model[key]:9.2f} {'-':>9} {'-':>9}")
                continue
            error = model[key] - flat[flat_key]
            print(f"{corner:6} {pin_class:16} {check:5} {model[key]:9.2f} {flat[flat_key]:9.2f} {error:+9.2f}")
            errors[check].append((error, corner, pin_class))
            compared += 1
    if compared == 0:
        sys.exit("model_compare: no pin class is timed in both views")

    # Most optimistic error of each check, and the largest setup pessimism
    print()
    for check in ("setup", "hold"):
        if errors[check]:
            error, corner, pin_class = max(errors[check])
            print(f"most optimistic {check:5} {error:+7.2f} ps  {corner} {pin_class}")
    if errors["setup"]:
        error, corner, pin_class = min(errors["setup"])
        print(f"most pessimistic setup {error:+7.2f} ps  {corner} {pin_class}")


if __name__ == "__main__":
    main(sys.argv[1:])
