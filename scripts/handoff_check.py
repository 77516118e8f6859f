#!/usr/bin/env python3
"""Hand-off manifest: write it, and check it against the sign-off runs.

Subcommands:
  current  Compares each input that a sign-off run recorded in its
           report.json with the file as it is now. Exit 0 when all are
           equal, 1 when the run is stale or its report can't be read.
  sdc      Copies mode constraints and the project files they source into
           a folder. A 'source' line that can't be resolved is an error.
  write    Writes MANIFEST.sha256 of a level's hand-off folder: each file
           with its sha256 and the sha256 of the database, netlist and
           parasitics it came from, and each source with its path.
  check    Compares a manifest with the folder, the sign-off runs' reports
           and run folders, and the committed files. Exit 1 on any
           difference, a missing or unlisted file, an unparsed line or a
           source that no run recorded. A level named by --datapath-level
           must also hold the data-path views, LEVEL_CORNER_datapath.lib,
           written from sign-off's database, netlist and parasitics like
           the normal views. Each Liberty view's library must be named as
           its file (LEVEL_CORNER or LEVEL_CORNER_datapath).

A level is named after its sign-off configuration, signoff/<level>.toml.
Its design (the top module, whose name the views carry and the sign-off
report gives as 'top') is the level's own name unless --design
LEVEL=DESIGN names another: an ECO level such as hce_top_eco1 is of the
design hce_top. A run that recorded several DEFs (an ECO run records its
frozen start too) is judged by the DEF that its configuration's [files]
names.

Reads: build/signoff/<level>/report.json (key 'inputs': path to sha256,
'verdict'), build/signoff/<level>/layout/final.v and parasitics/<C>.spef,
the hand-off folder, the records written by flow/scripts/abstract.tcl
('abstract: record KIND SHA256 PATH'), and git for committed contents.
Writes: MANIFEST.sha256 (write), copied constraints (sdc); prints one line
per judged item and a closing count (check).
"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

# Corners of the statement of work and sign-off's names for them
# (the specification, Clocks and modes: slow SS, typical TT, fast FF)
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
# Modes of the sign-off configurations ([[mode]] in signoff/hce_*.toml)
MODES = ["func", "shift", "capture", "bist"]
# Sign-off verdicts under which a hand-off may go out; OPEN means every
# failure is on the pending list ('signoff help', The verdict)
HANDOFF_VERDICTS = {"PASS", "OPEN"}
MANIFEST = "MANIFEST.sha256"
# Recorded inputs that the views depend on: the layouts and the files in
# build/ that sign-off read, the constraints, and the RTL the layouts are
# built from. A change to any of them makes a run stale; a change to the
# bench or the design description alone is reported, not judged.
VIEW_INPUTS = ("build/", "constraints/", "rtl/")
NONE = "-"
# Suffix of a data-path view, which flow/scripts/abstract.tcl writes with
# the clock ideal (HCE_ABSTRACT_CLOCK=ideal)
DATAPATH = "_datapath"
# A line of flow/scripts/abstract.tcl's input record
RECORD_LINE = re.compile(r"^abstract: record (\w+) ([0-9a-f]{64}) (\S+)$")
# 'source' lines that an SDC may hold: beside itself, or an absolute path
SOURCE_BESIDE = re.compile(
    r"^\s*source\s+\[file join \[file dirname \[info script\]\] ([\w.]+)\]\s*$")
SOURCE_ABSOLUTE = re.compile(r"^\s*source\s+(/\S+)\s*$")


class Fault(Exception):
    """An input that can't be read or parsed."""


# ---------------------------------------------------------------------
# Files and runs
# ---------------------------------------------------------------------

def sha256(path):
    """sha256 of a file's content."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def rel(root, path):
    """A path relative to the repository root where it lies inside it."""
    full = os.path.abspath(path)
    if full.startswith(root + os.sep):
        return os.path.relpath(full, root)
    return full


def absolute(root, path):
    """A manifest path as a path on disk."""
    return path if os.path.isabs(path) else os.path.join(root, path)


def configured_def(root, level):
    """The DEF under [files] in signoff/<level>.toml, or None."""
    path = os.path.join(root, "signoff", f"{level}.toml")
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)["files"]["def"]
    except (OSError, KeyError, TypeError, tomllib.TOMLDecodeError):
        return None


def load_run(root, level, folder, design=None):
    """A sign-off run: its report's verdict and recorded inputs. The
    report's top must be the level's design (the level itself by default)."""
    design = design or level
    report = os.path.join(absolute(root, folder), "report.json")
    try:
        with open(report) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise Fault(f"run {level}: report {report} unreadable: {error}")
    for key in ("verdict", "inputs", "top"):
        if key not in data:
            raise Fault(f"run {level}: report has no '{key}'")
    if data["top"] != design:
        raise Fault(f"run {level}: report is of {data['top']}, expected {design}")
    inputs = data["inputs"]
    if not isinstance(inputs, dict) or not inputs:
        raise Fault(f"run {level}: report lists no inputs")
    for path, digest in inputs.items():
        if not re.fullmatch(r"[0-9a-f]{64}", str(digest)):
            raise Fault(f"run {level}: unparsed checksum for {path}: {digest}")
    defs = [path for path in inputs if path.endswith(".def")]
    # Several DEFs (an ECO's frozen start beside its layout): the configured one
    if len(defs) > 1 and configured_def(root, level) in defs:
        defs = [configured_def(root, level)]
    if len(defs) != 1:
        raise Fault(f"run {level}: {len(defs)} DEF inputs recorded, expected 1")
    return {
        "level": level,
        "design": design,
        "folder": rel(root, absolute(root, folder)),
        "report": rel(root, report),
        "verdict": data["verdict"],
        "inputs": inputs,
        "def": defs[0],
    }


def run_file(run, *parts):
    """A file of a run's folder, relative to the root."""
    return os.path.join(run["folder"], *parts)


def parse_designs(pairs):
    """--design LEVEL=DESIGN arguments as a dict."""
    designs = {}
    for pair in pairs or []:
        if "=" not in pair:
            raise Fault(f"--design {pair}: expected LEVEL=DESIGN")
        level, design = pair.split("=", 1)
        designs[level] = design
    return designs


def parse_runs(root, pairs, designs=None):
    """--run LEVEL=FOLDER arguments as loaded runs; designs maps a level to
    its design where the two names differ."""
    runs = {}
    for pair in pairs:
        if "=" not in pair:
            raise Fault(f"--run {pair}: expected LEVEL=FOLDER")
        level, folder = pair.split("=", 1)
        runs[level] = load_run(root, level, folder, (designs or {}).get(level))
    return runs


def committed_sha(root, path):
    """sha256 of a tracked file as committed at HEAD, or None."""
    listed = subprocess.run(["git", "-C", root, "ls-files", "--error-unmatch", path],
                            capture_output=True)
    if listed.returncode != 0:
        return None
    shown = subprocess.run(["git", "-C", root, "show", f"HEAD:{path}"], capture_output=True)
    if shown.returncode != 0:
        return None
    return hashlib.sha256(shown.stdout).hexdigest()


def commit_state(root):
    """HEAD and the number of tracked files that differ from it."""
    head = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise Fault("git rev-parse HEAD failed")
    status = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True)
    changed = [line for line in status.stdout.splitlines() if line.strip()]
    return head.stdout.strip(), len(changed)


# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------

def sdc_sources(path):
    """Files that an SDC sources: (beside, absolute) lists of paths."""
    beside = []
    outside = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not re.match(r"^\s*source\b", line):
                continue
            found = SOURCE_BESIDE.match(line)
            if found:
                beside.append(os.path.join(os.path.dirname(path), found.group(1)))
                continue
            found = SOURCE_ABSOLUTE.match(line)
            if found:
                outside.append(found.group(1))
                continue
            raise Fault(f"{path}:{number}: unparsed source line: {line.strip()}")
    return beside, outside


def sdc_closure(paths):
    """Every project file that the SDCs source, in order, and external files."""
    project = []
    external = []
    waiting = list(paths)
    while waiting:
        path = waiting.pop(0)
        if path in project:
            continue
        if not os.path.isfile(path):
            raise Fault(f"constraints file missing: {path}")
        project.append(path)
        beside, outside = sdc_sources(path)
        waiting.extend(beside)
        for other in outside:
            if not os.path.isfile(other):
                raise Fault(f"{path} sources a missing file: {other}")
            if other not in external:
                external.append(other)
    return project, external


def command_sdc(args):
    """Copy mode SDCs and the project files they source into a folder."""
    project, external = sdc_closure(args.sdc)
    os.makedirs(args.dest, exist_ok=True)
    for path in project:
        with open(path, "rb") as source, open(os.path.join(args.dest, os.path.basename(path)), "wb") as copy:
            copy.write(source.read())
        print(f"handoff sdc: copied {path}")
    for path in external:
        print(f"handoff sdc: external {path} (not copied; the manifest records its sha256)")
    return 0


# ---------------------------------------------------------------------
# current
# ---------------------------------------------------------------------

def stale_inputs(root, run):
    """Recorded inputs that differ from the files now: (view, other) lists."""
    view = []
    other = []
    for path, digest in sorted(run["inputs"].items()):
        full = absolute(root, path)
        now = sha256(full) if os.path.isfile(full) else "missing"
        if now == digest:
            continue
        entry = f"{path} (recorded {digest[:12]}, now {now[:12]})"
        if path.startswith(VIEW_INPUTS):
            view.append(entry)
        else:
            other.append(entry)
    return view, other


def command_current(args):
    """Exit 0 when every view input recorded by the run equals the file now."""
    root = os.path.abspath(args.root)
    try:
        run = load_run(root, args.level, args.run, parse_designs(args.design).get(args.level))
    except Fault as fault:
        print(f"handoff current: {fault}")
        return 1
    view, other = stale_inputs(root, run)
    if other:
        print(f"handoff current: note: run {args.level} predates {len(other)} changed inputs that no view "
              f"depends on: {', '.join(other)}")
    if view:
        print(f"handoff current: run {args.level} is stale in {len(view)} view inputs: {', '.join(view)}")
        return 1
    print(f"handoff current: run {args.level} ({run['verdict']}) read the current layout, constraints and RTL")
    return 0


# ---------------------------------------------------------------------
# write
# ---------------------------------------------------------------------

def parse_pairs(pairs, option):
    """NAME=VALUE arguments as a dict."""
    found = {}
    for pair in pairs or []:
        if "=" not in pair:
            raise Fault(f"{option} {pair}: expected NAME=VALUE")
        name, value = pair.split("=", 1)
        found[name] = value
    return found


def read_record(path):
    """A session's input record: list of (kind, sha, path)."""
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            found = RECORD_LINE.match(line)
            if not found:
                raise Fault(f"{path}: unparsed record line: {line}")
            entries.append(found.groups())
    kinds = [kind for kind, _, _ in entries]
    for needed in ("database", "parasitics", "constraints", "output"):
        if kinds.count(needed) != 1 and not (needed == "output" and kinds.count(needed) == 2):
            raise Fault(f"{path}: {kinds.count(needed)} '{needed}' entries, expected 1")
    return entries


def corner_of(name):
    """The corner a view's name ends with, or None."""
    found = re.search(rf"_(slow|typical|fast)(?:{DATAPATH})?\.(lib|spef)$", name)
    return found.group(1) if found else None


class Manifest:
    """Source and file lines of one level's manifest."""

    def __init__(self, root):
        self.root = root
        self.sources = {}
        self.files = []

    def source(self, path, role, digest=None):
        """Add a source by path; returns its sha256."""
        key = rel(self.root, path)
        full = absolute(self.root, key)
        now = sha256(full)
        if digest is not None and digest != now:
            raise Fault(f"{key} changed since it was read: {digest[:12]} then, {now[:12]} now")
        if key in self.sources and self.sources[key][0] != now:
            raise Fault(f"{key} listed twice with different checksums")
        self.sources.setdefault(key, (now, role))
        return now

    def add(self, name, digest, database, netlist, parasitics, origin):
        self.files.append((name, digest, database, netlist, parasitics, origin))


def constraints_sources(manifest, wrapper, committed_dir):
    """The project files and helpers behind a session's constraints. The
    session read copies staged beside its wrapper; each is listed under the
    project path it was copied from, with the copy's sha256, which the file
    there must still have."""
    beside, outside = sdc_sources(wrapper)
    inside = [path for path in outside if os.path.abspath(path).startswith(manifest.root + os.sep)]
    helpers = [path for path in outside if path not in inside]
    project, external = sdc_closure(beside + inside)
    for path in project:
        original = os.path.join(committed_dir, os.path.basename(path))
        manifest.source(original, "constraints", sha256(path))
    for path in external + helpers:
        manifest.source(path, "helper")


def written_view(manifest, name, record, database, netlist, run, digest_now, committed_dir):
    """A view written by a session: columns from its input record, which
    must name the view among its outputs with the view's sha256."""
    entries = read_record(record)
    outputs = {os.path.basename(path): digest for kind, digest, path in entries if kind == "output"}
    if outputs.get(os.path.basename(name)) != digest_now:
        raise Fault(f"{name}: the session record {record} names no output with its sha256 {digest_now[:12]}")
    columns = {"database": NONE, "parasitics": NONE}
    for kind, digest, path in entries:
        if kind == "output":
            continue
        if kind == "constraints":
            if sha256(path) != digest:
                raise Fault(f"{name}: constraints {path} changed since the session")
            constraints_sources(manifest, path, committed_dir)
            continue
        role = kind
        corner = corner_of(name)
        if kind == "parasitics" and corner:
            role = f"parasitics_{corner}"
            expected = rel(manifest.root, absolute(manifest.root, run_file(run, "parasitics", f"{CORNERS[corner]}.spef")))
            if rel(manifest.root, path) != expected:
                raise Fault(f"{name}: parasitics {path}, expected sign-off's {expected}")
        now = manifest.source(path, role, digest)
        if kind in columns:
            columns[kind] = now
    if columns["database"] != database:
        raise Fault(f"{name}: written from a database other than the one given ({columns['database'][:12]})")
    parasitics = columns["parasitics"] if name.endswith(".lib") else NONE
    return columns["database"], netlist if name.endswith(".lib") else NONE, parasitics


def copied_view(manifest, name, path, database, netlist, flow_database, run):
    """A copied view: columns by its kind."""
    digest = manifest.source(path, "copy")
    corner = corner_of(name)
    if name.startswith("sdc/"):
        return NONE, NONE, NONE
    if name.endswith(".spef"):
        expected = run_file(run, "parasitics", f"{CORNERS[corner]}.spef")
        if rel(manifest.root, absolute(manifest.root, path)) != rel(manifest.root, absolute(manifest.root, expected)):
            raise Fault(f"{name}: copied from {path}, expected sign-off's {expected}")
        return database, netlist, digest
    if name.endswith(".v"):
        return database, digest, NONE
    if name.endswith(".lef"):
        if not flow_database:
            raise Fault(f"{name}: a copied LEF needs --flow-database")
        return manifest.source(flow_database, "flow_database"), NONE, NONE
    return database, NONE, NONE


def command_write(args):
    """Write MANIFEST.sha256 of one level's folder."""
    root = os.path.abspath(args.root)
    runs = parse_runs(root, args.run, parse_designs(args.design))
    if args.level not in runs:
        raise Fault(f"no --run for {args.level}")
    run = runs[args.level]
    manifest = Manifest(root)
    database = manifest.source(args.database, "database")
    netlist = manifest.source(run_file(run, "layout", "final.v"), "netlist")
    copies = parse_pairs(args.copy, "--copy")
    written = parse_pairs(args.written, "--written")
    others = parse_pairs(args.other, "--other")
    folder = args.folder
    if os.path.isdir(os.path.join(folder, "sdc")):
        for name in sorted(os.listdir(os.path.join(folder, "sdc"))):
            copies[f"sdc/{name}"] = os.path.join(args.sdc_from, name)
    present = sorted(os.path.relpath(os.path.join(base, name), folder)
                     for base, _, names in os.walk(folder) for name in names)
    present = [name for name in present if name != MANIFEST]
    for name in present:
        digest = sha256(os.path.join(folder, name))
        if name in copies:
            columns = copied_view(manifest, name, copies[name], database, netlist, args.flow_database, run)
            if sha256(absolute(root, copies[name])) != digest:
                raise Fault(f"{name} differs from {copies[name]}, which it is a copy of")
            origin = f"copy of {rel(root, absolute(root, copies[name]))}"
        elif name in written:
            columns = written_view(manifest, name, written[name], database, netlist, run, digest, args.sdc_from)
            origin = "written by flow/scripts/abstract.tcl"
        elif name in others:
            columns = (NONE, NONE, NONE)
            origin = f"written by make {others[name]}"
        else:
            raise Fault(f"{name} in {folder} has no declared origin")
        manifest.add(name, digest, *columns, origin)
    declared = set(copies) | set(written) | set(others)
    missing = sorted(declared - set(present))
    if missing:
        raise Fault(f"declared but not in {folder}: {', '.join(missing)}")
    sdc_folder = os.path.join(folder, "sdc")
    for name in sorted(os.listdir(sdc_folder)) if os.path.isdir(sdc_folder) else []:
        _, outside = sdc_sources(os.path.join(sdc_folder, name))
        for path in outside:
            manifest.source(path, "helper")
    head, changed = commit_state(root)
    lines = [
        f"# Hand-off manifest of {args.level}, written by scripts/handoff_check.py write",
        "# Lines: level; commit (HEAD, tracked files that differ from it);",
        "# run (level, report, its sha256, verdict);",
        "# source (sha256, path, role): what the views came from;",
        "# file (sha256, name, then the sha256 of the database, netlist and",
        "# parasitics it came from, '-' where none, and its origin).",
        f"level\t{args.level}",
        f"commit\t{head}\t{changed}",
    ]
    for level, other in sorted(runs.items()):
        report = absolute(root, other["report"])
        lines.append(f"run\t{level}\t{other['report']}\t{sha256(report)}\t{other['verdict']}")
    for path, (digest, role) in sorted(manifest.sources.items()):
        lines.append(f"source\t{digest}\t{path}\t{role}")
    for name, digest, db, net, par, origin in manifest.files:
        lines.append(f"file\t{digest}\t{name}\t{db}\t{net}\t{par}\t{origin}")
    # A new file replaces the old, so that no hard link to it is changed
    target = os.path.join(folder, MANIFEST)
    with open(target + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(target + ".new", target)
    print(f"handoff write: {os.path.join(folder, MANIFEST)}: {len(manifest.files)} files, {len(manifest.sources)} sources")
    return 0


# ---------------------------------------------------------------------
# check
# ---------------------------------------------------------------------

class Judge:
    """Prints one line per judged item and counts them."""

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, detail):
        word = "PASS" if ok else "FAIL"
        print(f"handoff_check: {word} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


def parse_manifest(path):
    """Manifest lines as a dict; any line it can't parse is a Fault."""
    parsed = {"level": None, "commit": None, "runs": {}, "sources": {}, "files": {}}
    widths = {"level": 2, "commit": 3, "run": 5, "source": 4, "file": 7}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            kind = fields[0]
            if kind not in widths or len(fields) != widths[kind]:
                raise Fault(f"{path}:{number}: unparsed line: {line[:80]}")
            digests = {"commit": [], "run": [3], "source": [1], "file": [1, 3, 4, 5]}.get(kind, [])
            for index in digests:
                if fields[index] != NONE and not re.fullmatch(r"[0-9a-f]{64}", fields[index]):
                    raise Fault(f"{path}:{number}: unparsed checksum: {fields[index]}")
            if kind == "level":
                parsed["level"] = fields[1]
            elif kind == "commit":
                parsed["commit"] = (fields[1], fields[2])
            elif kind == "run":
                parsed["runs"][fields[1]] = {"report": fields[2], "sha": fields[3], "verdict": fields[4]}
            elif kind == "source":
                parsed["sources"][fields[2]] = {"sha": fields[1], "role": fields[3]}
            else:
                parsed["files"][fields[2]] = {"sha": fields[1], "database": fields[3], "netlist": fields[4],
                                              "parasitics": fields[5], "origin": fields[6]}
    if parsed["level"] is None or parsed["commit"] is None:
        raise Fault(f"{path}: no level or commit line")
    return parsed


def check_folder(judge, folder, manifest):
    """Every file listed, present and unchanged; nothing unlisted."""
    present = sorted(os.path.relpath(os.path.join(base, name), folder)
                     for base, _, names in os.walk(folder) for name in names)
    present = [name for name in present if name != MANIFEST]
    unlisted = [name for name in present if name not in manifest["files"]]
    judge.item(not unlisted, "unlisted files", f"{len(unlisted)}{': ' + ', '.join(unlisted) if unlisted else ''}")
    for name, entry in sorted(manifest["files"].items()):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            judge.item(False, f"file {name}", "missing")
            continue
        now = sha256(path)
        judge.item(now == entry["sha"], f"file {name}", f"sha256 {now[:12]}, manifest {entry['sha'][:12]}")


def check_runs(judge, root, manifest, runs):
    """Each run named: its report unchanged and its verdict one that may hand off."""
    for level, entry in sorted(manifest["runs"].items()):
        if level not in runs:
            judge.item(False, f"run {level}", "named by the manifest, not given to the check")
            continue
        run = runs[level]
        now = sha256(absolute(root, run["report"]))
        judge.item(now == entry["sha"] and run["report"] == entry["report"], f"run {level} report",
                   f"{run['report']} sha256 {now[:12]}, manifest {entry['report']} {entry['sha'][:12]}")
        judge.item(run["verdict"] in HANDOFF_VERDICTS, f"run {level} verdict",
                   f"{run['verdict']} (hand-off needs one of {', '.join(sorted(HANDOFF_VERDICTS))})")
        view, other = stale_inputs(root, run)
        judge.item(not view, f"run {level} current",
                   f"{len(run['inputs'])} inputs recorded; layout, constraints or RTL changed since: {len(view)}"
                   f"{': ' + ', '.join(view) if view else ''}")
        if other:
            print(f"handoff_check: note: run {level} predates {len(other)} changed inputs that no view depends on: "
                  f"{', '.join(other)}")
    if manifest["level"] not in manifest["runs"]:
        judge.item(False, "own run", f"the manifest names no run of {manifest['level']}")


def in_run_folder(path, runs):
    """The run whose folder holds a path, or None."""
    for run in runs.values():
        if path.startswith(run["folder"] + os.sep):
            return run
    return None


def check_source(judge, root, path, entry, runs, own):
    """A source: unchanged, and traceable to a sign-off run or a commit."""
    full = absolute(root, path)
    if not os.path.isfile(full):
        judge.item(False, f"source {path}", "missing")
        return
    now = sha256(full)
    if now != entry["sha"]:
        judge.item(False, f"source {path}", f"sha256 {now[:12]}, manifest {entry['sha'][:12]}")
        return
    recorded = {level: run["inputs"][path] for level, run in runs.items() if path in run["inputs"]}
    if recorded:
        same = all(digest == entry["sha"] for digest in recorded.values())
        detail = ", ".join(f"run {level} recorded {digest[:12]}" for level, digest in sorted(recorded.items()))
        committed = None if path.startswith("build" + os.sep) else committed_sha(root, path)
        if committed is not None:
            same = same and committed == now
            detail += f", committed at HEAD {committed[:12]}"
        judge.item(same, f"source {path}", f"sha256 {now[:12]}; {detail}")
        return
    holder = in_run_folder(path, runs)
    if holder:
        judge.item(True, f"source {path}", f"sha256 {now[:12]}, written by sign-off run {holder['level']}")
        return
    if entry["role"] == "flow_database":
        sibling = os.path.join(os.path.dirname(path), os.path.splitext(os.path.basename(path))[0] + ".def")
        full_sibling = absolute(root, sibling)
        twin = sha256(full_sibling) if os.path.isfile(full_sibling) else "missing"
        expected = own["inputs"][own["def"]]
        judge.item(twin == expected, f"source {path}",
                   f"flow database; its step's DEF {sibling} sha256 {twin[:12]}, sign-off read {own['def']} {expected[:12]}")
        return
    committed = None if os.path.isabs(path) else committed_sha(root, path)
    if committed is not None:
        judge.item(committed == now, f"source {path}", f"sha256 {now[:12]}, committed at HEAD {committed[:12]}")
        return
    if entry["role"] == "helper" and os.path.isabs(path) and not full.startswith(root + os.sep):
        judge.item(True, f"source {path}", f"sha256 {now[:12]}, outside the repository (sign-off's SDC helper); checksum only")
        return
    judge.item(False, f"source {path}", f"role {entry['role']}: recorded by no sign-off run, in no run folder, not committed")


def load_config(root, level):
    """[files] def and gds, and each mode's SDC, of signoff/<level>.toml."""
    path = os.path.join(root, "signoff", f"{level}.toml")
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
        files = data["files"]
        modes = {entry["name"]: entry["sdc"] for entry in data["mode"]}
        config = {"def": files["def"], "gds": files["gds"], "modes": modes}
    except (OSError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
        raise Fault(f"sign-off configuration {path} unreadable: {error}")
    for mode in MODES:
        if mode not in modes or len(modes[mode]) != 1:
            raise Fault(f"{path}: mode {mode} needs exactly one SDC")
    return config


def recorded(run, path, label):
    """The sha256 that a run recorded for a path; a Fault if it did not."""
    if path not in run["inputs"]:
        raise Fault(f"run {run['level']} recorded no {label} {path}")
    return run["inputs"][path]


def expected_views(root, level, own, runs, config, datapath):
    """What each view must be: {name: {column: (sha256, label)}}.
    The column 'file' is the view's own content. With datapath, the
    level's data-path views are expected too. Views carry the name of the
    level's design (own run's), which is the level's unless --design says."""
    level = own["design"]
    database = (recorded(own, config["def"], "DEF"), f"sign-off read {config['def']}")
    final_v = run_file(own, "layout", "final.v")
    full_v = absolute(root, final_v)
    netlist = (sha256(full_v) if os.path.isfile(full_v) else "missing", f"sign-off's {final_v}")
    views = {
        f"{level}.gds": {"file": (recorded(own, config["gds"], "GDS"), f"sign-off read {config['gds']}"),
                         "database": database},
        f"{level}.v": {"file": netlist, "database": database, "netlist": netlist},
        f"{level}.lef": {},
    }
    for corner, name in CORNERS.items():
        spef = run_file(own, "parasitics", f"{name}.spef")
        full = absolute(root, spef)
        parasitics = (sha256(full) if os.path.isfile(full) else "missing", f"sign-off's {spef}")
        views[f"{level}_{corner}.spef"] = {"file": parasitics, "database": database, "netlist": netlist,
                                           "parasitics": parasitics}
        views[f"{level}_{corner}.lib"] = {"database": database, "netlist": netlist, "parasitics": parasitics}
        if datapath:
            views[f"{level}_{corner}{DATAPATH}.lib"] = {"database": database, "netlist": netlist,
                                                        "parasitics": parasitics}
    for mode in MODES:
        sdc = config["modes"][mode][0]
        views[f"sdc/{os.path.basename(sdc)}"] = {"file": (recorded(own, sdc, "SDC"), f"sign-off read {sdc}")}
    return views, database


def check_lef(judge, root, name, entry, manifest, runs, database):
    """A LEF: written from sign-off's DEF, or a copy that a sign-off run read
    whose flow database's step wrote that DEF."""
    sources = manifest["sources"]
    if entry["database"] == database[0]:
        judge.item(True, f"database {name}", f"{entry['database'][:12]}, {database[1]} {database[0][:12]}")
        return
    origin = entry["origin"]
    path = origin[len("copy of "):] if origin.startswith("copy of ") else None
    readers = [level for level, run in runs.items() if path and run["inputs"].get(path) == entry["sha"]]
    judge.item(bool(readers), f"file {name}",
               f"{origin}; read by sign-off run {', '.join(readers) if readers else 'none'}")
    roles = [sources[key]["role"] for key in sources if sources[key]["sha"] == entry["database"]]
    judge.item("flow_database" in roles, f"database {name}",
               f"{entry['database'][:12]}: {'the flow database, its step DEF judged with the sources' if 'flow_database' in roles else 'neither the DEF sign-off read nor a flow database'}")


def library_name(path):
    """The library name of a Liberty file, from its head, or None."""
    with open(path) as handle:
        head = handle.read(4096)
    found = re.search(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', head, re.M)
    return found.group(1) if found else None


def check_library(judge, folder, name):
    """A Liberty view's library is named as its file: the normal and the
    data-path view of a corner can't stand in for each other."""
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        return
    expected = os.path.splitext(os.path.basename(name))[0]
    found = library_name(path)
    judge.item(found == expected, f"library {name}", f"{found}, expected {expected}")


def check_views(judge, root, folder, manifest, own, runs, config, datapath):
    """Each view is the file that sign-off read or wrote, or was written
    from the database, netlist and parasitics that sign-off read."""
    level = manifest["level"]
    views, database = expected_views(root, level, own, runs, config, datapath)
    sources = manifest["sources"]
    for name, expected in sorted(views.items()):
        entry = manifest["files"].get(name)
        if entry is None:
            judge.item(False, f"view {name}", "not in the manifest")
            continue
        origin = entry["origin"]
        if origin.startswith("copy of "):
            path = origin[len("copy of "):]
            source = sources.get(path)
            ok = source is not None and source["sha"] == entry["sha"]
            judge.item(ok, f"origin {name}", f"{origin}; listed as a source with the same sha256: {ok}")
        if name.endswith(".lef"):
            check_lef(judge, root, name, entry, manifest, runs, database)
            continue
        if name.endswith(".lib"):
            check_library(judge, folder, name)
        for column, (digest, label) in expected.items():
            field = "sha" if column == "file" else column
            judge.item(entry[field] == digest, f"{column} {name}", f"{entry[field][:12]}, {label} {digest[:12]}")
    listed = {entry["sha"] for entry in sources.values()}
    for name, entry in sorted(manifest["files"].items()):
        for column in ("database", "netlist", "parasitics"):
            if entry[column] != NONE and entry[column] not in listed:
                judge.item(False, f"{column} {name}", f"{entry[column][:12]} is no listed source")


def check_sdc(judge, folder, manifest):
    """Every file that a hand-off SDC sources is in the folder or a listed helper."""
    sdc_folder = os.path.join(folder, "sdc")
    for name in sorted(manifest["files"]):
        if not name.startswith("sdc/") or not os.path.isfile(os.path.join(folder, name)):
            continue
        try:
            beside, outside = sdc_sources(os.path.join(folder, name))
        except Fault as fault:
            judge.item(False, f"sources {name}", str(fault))
            continue
        lost = [path for path in beside if not os.path.isfile(path)]
        lost += [path for path in outside if path not in manifest["sources"]]
        found = len(beside) + len(outside) - len(lost)
        judge.item(not lost, f"sources {name}",
                   f"{found} found in {os.path.relpath(sdc_folder)} or listed as helpers; missing {len(lost)}{': ' + ', '.join(lost) if lost else ''}")


def command_check(args):
    """Judge one level's manifest; exit 1 on any miss."""
    root = os.path.abspath(args.root)
    judge = Judge()
    try:
        runs = parse_runs(root, args.run, parse_designs(args.design))
        manifest = parse_manifest(os.path.join(args.folder, MANIFEST))
        level = manifest["level"]
        if level not in runs:
            raise Fault(f"no --run for the manifest's level {level}")
        own = runs[level]
        check_folder(judge, args.folder, manifest)
        check_runs(judge, root, manifest, runs)
        for path, entry in sorted(manifest["sources"].items()):
            check_source(judge, root, path, entry, runs, own)
        config = load_config(root, level)
        datapath = level in args.datapath_level
        check_views(judge, root, args.folder, manifest, own, runs, config, datapath)
        check_sdc(judge, args.folder, manifest)
        head, changed = manifest["commit"]
        print(f"handoff_check: note: written at commit {head} with {changed} tracked files changed")
    except (Fault, OSError) as fault:
        judge.item(False, "input", str(fault))
    print(f"{judge.passed} passed, {judge.failed} failed")
    return 1 if judge.failed else 0


# ---------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", default=".", help="repository root")
    parser.add_argument("--datapath-level", action="append", default=[],
                        help="a level whose folder must hold the data-path views (check)")
    commands = parser.add_subparsers(dest="command", required=True)

    current = commands.add_parser("current", help="is a sign-off run's record of inputs current")
    current.add_argument("--level", required=True)
    current.add_argument("--run", required=True, help="the run's folder")
    current.add_argument("--design", action="append", help="LEVEL=DESIGN: the design of a level named otherwise")

    sdc = commands.add_parser("sdc", help="copy mode SDCs and what they source")
    sdc.add_argument("--dest", required=True)
    sdc.add_argument("sdc", nargs="+")

    write = commands.add_parser("write", help="write a level's manifest")
    write.add_argument("--level", required=True)
    write.add_argument("--folder", required=True)
    write.add_argument("--run", action="append", required=True, help="LEVEL=FOLDER of a sign-off run")
    write.add_argument("--design", action="append", help="LEVEL=DESIGN: the design of a level named otherwise")
    write.add_argument("--database", required=True, help="the DEF that the level's sign-off run read")
    write.add_argument("--flow-database", help="the flow's .odb that a copied LEF was written from")
    write.add_argument("--copy", action="append", help="NAME=PATH: a copied view and its original")
    write.add_argument("--written", action="append", help="NAME=RECORD: a written view and its input record")
    write.add_argument("--other", action="append", help="NAME=TEXT: a file written by another target")
    write.add_argument("--sdc-from", required=True,
                       help="the project's constraints folder: sdc/* and the sessions' staged constraints are copies of its files")

    check = commands.add_parser("check", help="check a level's manifest")
    check.add_argument("--folder", required=True)
    check.add_argument("--run", action="append", required=True, help="LEVEL=FOLDER of a sign-off run")
    check.add_argument("--design", action="append", help="LEVEL=DESIGN: the design of a level named otherwise")

    args = parser.parse_args()
    handlers = {"current": command_current, "sdc": command_sdc, "write": command_write, "check": command_check}
    try:
        return handlers[args.command](args)
    except (Fault, OSError) as fault:
        print(f"handoff {args.command}: error: {fault}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
