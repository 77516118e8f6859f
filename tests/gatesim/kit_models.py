#!/usr/bin/env python3
# Kit cell models in all three Vt
# The kit's own Verilog models (--models, RVT only, sequential cells as
# user-defined primitives) are copied three times into one file (--out):
# as they are, and with the module names' _R suffix turned to _L and _SL.
# The primitives are guarded by `ifdef in the kit's files, so each is
# defined once. Checks that every master of the netlists (--netlists) is
# then defined, apart from the names given with --others.
import argparse
import re
import sys

MODULE_RE = re.compile(r"^(\s*module\s+\w+)_ASAP7_75t_R\b", re.M)
DEFINED_RE = re.compile(r"^\s*module\s+(\w+)", re.M)
MASTER_RE = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", re.M)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--models", nargs="+", required=True)
    ap.add_argument("--netlists", nargs="*", default=[])
    ap.add_argument("--others", nargs="*", default=[])
    ap.add_argument("--out", required=True)
    args = ap.parse_args()

    # Kit text, once as RVT
    text = ""
    for path in args.models:
        with open(path) as f:
            text += f"// from {path}\n" + f.read() + "\n"
    out = text
    for vt in ("L", "SL"):
        out += f"// the same models as _{vt}\n"
        out += MODULE_RE.sub(lambda m: f"{m.group(1)}_ASAP7_75t_{vt}", text)
    defined = set(DEFINED_RE.findall(out))

    # Every master defined
    missing = set()
    for path in args.netlists:
        with open(path) as f:
            for master in MASTER_RE.findall(f.read()):
                if master not in defined and master not in args.others and master != "module":
                    missing.add(master)
    if missing:
        print(f"kit_models: no model for {' '.join(sorted(missing))}")
        sys.exit(1)

    with open(args.out, "w") as f:
        f.write(out)
    print(f"kit_models: {len(defined)} cell models in {args.out}")


if __name__ == "__main__":
    main()
