#!/usr/bin/env python3
"""Cell models for gate-level simulation at every threshold voltage."""
import argparse
import glob
import os
import re
import sys

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)


def module_blocks(text):
    """Split a model file into (name, text) pieces, name None outside modules."""
    pieces = []
    position = 0
    for match in re.finditer(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*).*?^\s*endmodule\b[^\n]*\n?", text, re.M | re.S):
        pieces.append((None, text[position:match.start()]))
        pieces.append((match.group(1), match.group(0)))
        position = match.end()
    pieces.append((None, text[position:]))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the platform's stdcell model folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--vt", action="append", default=[], help="threshold voltage suffix to add (L, SL)")
    parser.add_argument("own", nargs="*", help="our own cell models, which take precedence")
    args = parser.parse_args()

    kit_files = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")))
    if not kit_files:
        sys.exit(f"cell models: no RVT model files in {args.kit}")

    own_modules = {}
    for path in args.own:
        with open(path) as handle:
            for name in MODULE.findall(handle.read()):
                own_modules[name] = path

    # The kit has models for its RVT cells only, while the netlists mix L, R and SL cells of the
    # same functions. Each other threshold voltage gets a renamed copy, less the cells we model.
    os.makedirs(args.out, exist_ok=True)
    listed = list(kit_files)
    dropped = []
    for vt in args.vt:
        for path in kit_files:
            with open(path) as handle:
                text = handle.read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
            kept = []
            for name, piece in module_blocks(text):
                if name in own_modules:
                    dropped.append(name)
                    continue
                kept.append(piece)
            copy = os.path.join(args.out, os.path.basename(path).replace("_RVT_", f"_{vt}VT_"))
            with open(copy, "w") as handle:
                handle.write(f"// Written by tests/scan/cell_models.py from {path} with the suffix _ASAP7_75t_{vt}\n")
                handle.write("".join(kept))
            listed.append(os.path.abspath(copy))
    listed.extend(os.path.abspath(path) for path in args.own)

    # Every module exactly once across kit models, copies and our own
    defined = {}
    for path in listed:
        with open(path) as handle:
            for name in MODULE.findall(handle.read()):
                defined.setdefault(name, []).append(path)
    twice = {name: paths for name, paths in defined.items() if len(paths) > 1}
    for name, paths in sorted(twice.items()):
        print(f"cell models FAIL: {name} is defined {len(paths)} times: {', '.join(paths)}")
    if twice:
        sys.exit(1)

    with open(args.list, "w") as handle:
        handle.write("".join(f"{path}\n" for path in listed))
    print(f"cell models: {len(defined)} modules in {len(listed)} files, "
          f"our own model for {', '.join(sorted(set(dropped))) or 'no kit cell'}")


if __name__ == "__main__":
    main()
