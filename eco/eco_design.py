# ECO design description for the sign-off
#
# The sign-off runs the bench from the repository root, with the files that
# its design description names. This script writes that description for
# the patched copy: the copy's design.json with every RTL, bench, data and
# model path prefixed by the copy's path from the root, and each bench run
# given +cases=<copy>/tests/cases, so that the bench reads the cases that
# the patched model generated. The specification and the flow entries stay
# as they are (the specification describes revision 2).
# Reads: SRC/design.json. Writes: DESIGN.
# Usage: python3 eco/eco_design.py ROOT SRC DESIGN

import json
import os
import sys

# Keys whose paths lie in the copy
COPIED_LISTS = [("files",), ("inc",), ("bench", "files"), ("bench", "inc"),
                ("bench", "data")]
COPIED_PATHS = [("model",)]
CASES = "tests/cases"


def in_copy(prefix, path):
    """A path of the copy, from the repository root."""
    return prefix + "/" + path


def get(d, keys):
    for k in keys[:-1]:
        d = d[k]
    return d, keys[-1]


def main():
    root, src, design = sys.argv[1:4]
    # The copy's path from the root, through the build link as named
    prefix = os.path.relpath(os.path.abspath(src), os.path.abspath(root))
    if prefix.startswith(".."):
        sys.exit("eco_design: %s lies outside %s" % (src, root))
    with open(os.path.join(src, "design.json")) as f:
        d = json.load(f)
    # Prefix the lists and single paths that the copy holds
    for keys in COPIED_LISTS:
        parent, key = get(d, keys)
        parent[key] = [in_copy(prefix, p) for p in parent[key]]
    for keys in COPIED_PATHS:
        parent, key = get(d, keys)
        parent[key] = in_copy(prefix, parent[key])
    # Each run reads the copy's cases
    cases = "+cases=" + in_copy(prefix, CASES)
    d["bench"]["plusargs"] = [p + " " + cases for p in d["bench"]["plusargs"]]
    # Check that every named file exists
    missing = [p for p in d["files"] + d["bench"]["files"] + [d["model"]]
               if not os.path.isfile(os.path.join(root, p))]
    if missing:
        sys.exit("eco_design: missing %s" % ", ".join(missing))
    with open(design, "w") as f:
        json.dump(d, f, indent=2)
        f.write("\n")
    print("eco_design: %s (%d RTL files, %d runs, cases %s)"
          % (design, len(d["files"]), len(d["bench"]["plusargs"]),
             in_copy(prefix, CASES)))


if __name__ == "__main__":
    main()
