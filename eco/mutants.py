# ECO mutants: hand-written mutants of the revision 2 RTL lines
#
# Each mutant of MUTANTS changes one piece of text, which must occur exactly
# once, in one file of the patched RTL (the lines that eco/rtl.patch adds or
# changes). For each, this script copies the patched RTL, applies the
# change, builds the bench in Verilator as tb/run_bench.sh does, and runs
# the bench runs that should catch it, from the patched copy (so with its
# cases), one after the other until one catches it. The unmutated copy is
# built and run first, on every run that a mutant names; each must pass.
#
# A run catches a mutant when it ends in BENCH FAIL (a failed check, an
# error or the bench's watchdog), or when it runs past its time limit (a
# hang) where the unmutated run ended well within it. A run that ends with
# no verdict, or a build that fails, cannot complete.
#
# The script fails (exit 1) if a mutant survives, an unmutated run fails,
# or a build or run cannot complete. It prints one line a mutant and a
# closing count, and writes the same to OUT/report.txt.
# Reads: SRC (the patched copy, with its generated cases).
# Writes: OUT/<mutant>/ (RTL copy, build, logs), OUT/report.txt.
# Usage: python3 eco/mutants.py SRC OUT [--jobs N] [--threads N] [--only ID,...]

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

# Simulator build, as tb/run_bench.sh builds the bench
VERILATOR_FLAGS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--x-assign", "unique", "--x-initial",
                   "unique", "--top-module", "hce_tb"]
MODELS = ["tb/models/fakeram7_128x64.sv", "tb/models/asap7_cells.sv"]
RUN_FLAGS = ["+period_ns=1", "+verilator+quiet"]
BINARY = "vhce_tb"

# Time limits, seconds: a build; a run at least RUN_LIMIT_MIN, or
# RUN_LIMIT_FACTOR times the unmutated run's time
BUILD_LIMIT = 1800
RUN_LIMIT_MIN = 120
RUN_LIMIT_FACTOR = 5

# Bench runs, by name: the plusargs (see the patched tb/README.rst)
RUNS = {
    "limit_flags": "+test=limit_flags",
    "limit_count": "+test=limit_count",
    "limit_edge": "+test=limit_edge",
    "limit_reset": "+test=limit_reset",
    "regs": "+test=regs",
    "tap": "+test=tap",
}

PWL = "rtl/hce_pwl.sv"
REGS = "rtl/hce_regs.sv"
TAP = "rtl/hce_tap.sv"


def mutant(mid, path, find, replace, runs, what):
    return {"id": mid, "path": path, "find": find, "replace": replace,
            "runs": runs, "what": what}


# The mutants: one change each, in the lines of revision 2
MUTANTS = [
    mutant("m01_low_inverted", PWL,
           "limit_low <= v16 && (factor16 == '0);",
           "limit_low <= v16 && (factor16 != '0);",
           ["limit_flags"], "low event condition inverted"),
    mutant("m02_high_off_by_one", PWL,
           "limit_high <= v16 && (factor16 == FACTOR_W'(FACTOR_MAX));",
           "limit_high <= v16 && (factor16 == FACTOR_W'(FACTOR_MAX - 1));",
           ["limit_flags"], "high event at 65534 in place of 65535"),
    mutant("m03_low_without_valid", PWL,
           "limit_low <= v16 && (factor16 == '0);",
           "limit_low <= (factor16 == '0);",
           ["limit_flags"], "low event without the factor's valid"),
    mutant("m04_events_swapped", PWL,
           "limit_low <= v16 && (factor16 == '0);\n"
           "      limit_high <= v16 && (factor16 == FACTOR_W'(FACTOR_MAX));",
           "limit_low <= v16 && (factor16 == FACTOR_W'(FACTOR_MAX));\n"
           "      limit_high <= v16 && (factor16 == '0);",
           ["limit_flags"], "low and high events swapped"),
    mutant("m05_stage_reset_one", PWL,
           "      limit_low <= 1'b0;\n      limit_high <= 1'b0;",
           "      limit_low <= 1'b1;\n      limit_high <= 1'b0;",
           ["limit_reset", "regs"], "edge-17 low event resets to 1"),
    mutant("m06_low_clear_dropped", REGS,
           "limit_low_flag <= limit_low || (limit_low_flag && !clear_low);",
           "limit_low_flag <= limit_low || limit_low_flag;",
           ["limit_flags"], "a clear of low is dropped"),
    mutant("m07_high_clear_bit0", REGS,
           "assign clear_high = limit_write && wdata_q[1];",
           "assign clear_high = limit_write && wdata_q[0];",
           ["limit_flags"], "high cleared by bit 0"),
    mutant("m08_count_clear_bit1", REGS,
           "assign clear_count = limit_write && wdata_q[2];",
           "assign clear_count = limit_write && wdata_q[1];",
           ["limit_flags"], "count cleared by bit 1"),
    mutant("m09_low_event_loses", REGS,
           "limit_low_flag <= limit_low || (limit_low_flag && !clear_low);",
           "limit_low_flag <= (limit_low && !clear_low)"
           " || (limit_low_flag && !clear_low);",
           ["limit_edge"], "a low event loses to a clear of low at one edge"),
    mutant("m10_high_event_loses", REGS,
           "limit_high_flag <= limit_high || (limit_high_flag && !clear_high);",
           "limit_high_flag <= (limit_high && !clear_high)"
           " || (limit_high_flag && !clear_high);",
           ["limit_edge"],
           "a high event loses to a clear of high at one edge"),
    mutant("m11_count_event_loses", REGS,
           "limit_count <= {15'd0, limit_event};",
           "limit_count <= 16'd0;",
           ["limit_edge"], "a count clear with an event leaves 0, not 1"),
    mutant("m12_event_dropped_on_write", REGS,
           "assign limit_event = limit_low || limit_high;",
           "assign limit_event = (limit_low || limit_high) && !limit_write;",
           ["limit_edge"], "an event at a write edge is not counted"),
    mutant("m13_no_saturation", REGS,
           "assign count_held = (limit_event && !count_full) ? count_step"
           " : limit_count;",
           "assign count_held = limit_event ? count_step : limit_count;",
           ["limit_count"], "the count wraps past 65535"),
    mutant("m14_saturation_early", REGS,
           "localparam logic [15:0] COUNT_MAX = 16'hFFFF;",
           "localparam logic [15:0] COUNT_MAX = 16'hFFFE;",
           ["limit_count"], "the count saturates at 65534"),
    mutant("m15_count_low_only", REGS,
           "assign limit_event = limit_low || limit_high;",
           "assign limit_event = limit_low;",
           ["limit_flags"], "high events not counted"),
    mutant("m16_count_step_two", REGS,
           "assign count_step = limit_count + 16'd1;",
           "assign count_step = limit_count + 16'd2;",
           ["limit_flags"], "the count steps by 2"),
    mutant("m17_count_reset_one", REGS,
           "      limit_count <= '0;\n    end else begin",
           "      limit_count <= 16'd1;\n    end else begin",
           ["regs", "limit_reset"], "the count resets to 1"),
    mutant("m18_flag_reset_lost", REGS,
           "      limit_low_flag <= 1'b0;\n      limit_high_flag <= 1'b0;",
           "      limit_low_flag <= limit_low_flag;\n"
           "      limit_high_flag <= 1'b0;",
           ["limit_reset"], "the low flag keeps its value through reset"),
    mutant("m19_read_clears", REGS,
           "assign limit_write = (state == EXECUTE) && write_q && hit_limit"
           " && !write_error;",
           "assign limit_write = (state == EXECUTE) && hit_limit"
           " && !write_error;",
           ["limit_flags"], "a read clears with the last write's data"),
    mutant("m20_any_write_clears", REGS,
           "assign limit_write = (state == EXECUTE) && write_q && hit_limit"
           " && !write_error;",
           "assign limit_write = (state == EXECUTE) && write_q"
           " && !write_error;",
           ["limit_flags"], "a write to any register clears"),
    mutant("m21_read_flags_swapped", REGS,
           "assign limit_word = {limit_count, 14'd0, limit_high_flag,"
           " limit_low_flag};",
           "assign limit_word = {limit_count, 14'd0, limit_low_flag,"
           " limit_high_flag};",
           ["limit_flags"], "low and high swapped in the read data"),
    mutant("m22_read_decode_status", REGS,
           "hit_limit <= (word == WORD_LIMIT);",
           "hit_limit <= (word == WORD_STATUS);",
           ["limit_flags"], "0x000C decoded as the status register"),
    mutant("m23_unmapped", REGS,
           "|| (word == WORD_LIMIT) || seg_match || pole_match;",
           "|| seg_match || pole_match;",
           ["regs"], "0x000C unmapped (SLVERR)"),
    mutant("m24_id_revision_1", REGS,
           "localparam logic [31:0] ID_VALUE = 32'h4843_4502;",
           "localparam logic [31:0] ID_VALUE = 32'h4843_4501;",
           ["regs"], "identification of revision 1"),
    mutant("m25_idcode_revision_1", TAP,
           "localparam logic [31:0] IDCODE_VALUE = 32'h2EC0_6001;",
           "localparam logic [31:0] IDCODE_VALUE = 32'h1EC0_6001;",
           ["tap"], "IDCODE of revision 1"),
]


def design_files(src):
    """RTL and bench files of the copy's design description."""
    with open(os.path.join(src, "design.json")) as f:
        d = json.load(f)
    return d["files"], d["bench"]["files"]


def build(src, rtl_dir, out, threads, log_path):
    """Build the bench with the RTL of rtl_dir; return the binary or None."""
    rtl, bench = design_files(src)
    files = [os.path.join(rtl_dir, os.path.basename(p)) for p in rtl]
    files += [os.path.join(src, p) for p in MODELS + bench]
    cmd = ["verilator"] + VERILATOR_FLAGS + ["-j", str(threads),
                                             "--Mdir", os.path.join(out, "obj"),
                                             "-o", BINARY] + files
    with open(log_path, "w") as log:
        try:
            rc = subprocess.run(cmd, stdout=log, stderr=subprocess.STDOUT,
                                timeout=BUILD_LIMIT).returncode
        except subprocess.TimeoutExpired:
            return None
    binary = os.path.join(out, "obj", BINARY)
    return binary if rc == 0 and os.path.isfile(binary) else None


def run(src, binary, plusargs, log_path, limit):
    """One bench run from the copy; return (verdict, seconds): verdict PASS,
    FAIL, HANG (past the limit) or NONE (no verdict)."""
    cmd = [binary] + plusargs.split() + RUN_FLAGS
    start = time.time()
    with open(log_path, "w") as log:
        try:
            subprocess.run(cmd, cwd=src, stdout=log, stderr=subprocess.STDOUT,
                           timeout=limit)
        except subprocess.TimeoutExpired:
            return "HANG", time.time() - start
    seconds = time.time() - start
    with open(log_path, errors="replace") as f:
        text = f.read()
    verdicts = re.findall(r"^BENCH (PASS|FAIL)\s*$", text, re.M)
    if "FAIL" in verdicts:
        return "FAIL", seconds
    if verdicts and verdicts[-1] == "PASS":
        return "PASS", seconds
    return "NONE", seconds


def apply_mutant(src, m, out):
    """Copy the patched RTL into out/rtl and apply the mutant there."""
    rtl_dir = os.path.join(out, "rtl")
    if os.path.isdir(rtl_dir):
        shutil.rmtree(rtl_dir)
    shutil.copytree(os.path.join(src, "rtl"), rtl_dir)
    path = os.path.join(rtl_dir, os.path.basename(m["path"]))
    with open(path) as f:
        text = f.read()
    count = text.count(m["find"])
    if count != 1:
        return None, "its text occurs %d times in %s" % (count, m["path"])
    with open(path, "w") as f:
        f.write(text.replace(m["find"], m["replace"]))
    return rtl_dir, None


def try_mutant(src, out_root, m, threads, limits):
    """Build and run one mutant; return (status, detail): CAUGHT,
    SURVIVED or INCOMPLETE."""
    out = os.path.join(out_root, m["id"])
    os.makedirs(out, exist_ok=True)
    rtl_dir, err = apply_mutant(src, m, out)
    if err:
        return "INCOMPLETE", err
    binary = build(src, rtl_dir, out, threads, os.path.join(out, "build.log"))
    if binary is None:
        return "INCOMPLETE", "build failed (%s/build.log)" % out
    for name in m["runs"]:
        log = os.path.join(out, name + ".log")
        verdict, secs = run(src, binary, RUNS[name], log, limits[name])
        if verdict in ("FAIL", "HANG"):
            shutil.rmtree(os.path.join(out, "obj"), ignore_errors=True)
            return "CAUGHT", "%s %s in %.1f s" % (name, verdict, secs)
        if verdict == "NONE":
            return "INCOMPLETE", "%s ended with no verdict (%s)" % (name, log)
    shutil.rmtree(os.path.join(out, "obj"), ignore_errors=True)
    return "SURVIVED", "passed %s" % ", ".join(m["runs"])


def baseline(src, out_root, runs, threads):
    """Build and run the unmutated copy; return the time limit of each run,
    or None if a run does not pass."""
    out = os.path.join(out_root, "unmutated")
    os.makedirs(out, exist_ok=True)
    binary = build(src, os.path.join(src, "rtl"), out, threads,
                   os.path.join(out, "build.log"))
    if binary is None:
        print("mutants: the unmutated build failed (%s/build.log)" % out)
        return None
    limits = {}
    for name in runs:
        log = os.path.join(out, name + ".log")
        verdict, secs = run(src, binary, RUNS[name], log, BUILD_LIMIT)
        print("mutants: unmutated %s %s in %.1f s" % (name, verdict, secs),
              flush=True)
        if verdict != "PASS":
            return None
        limits[name] = max(RUN_LIMIT_MIN, RUN_LIMIT_FACTOR * secs)
    return limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("src")
    parser.add_argument("out")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=1,
                        help="Verilator build threads of each job")
    parser.add_argument("--only", default="")
    args = parser.parse_args()
    src = os.path.abspath(args.src)
    out_root = os.path.abspath(args.out)
    chosen = MUTANTS
    if args.only:
        ids = args.only.split(",")
        chosen = [m for m in MUTANTS if m["id"] in ids]
        if len(chosen) != len(ids):
            sys.exit("mutants: unknown mutant in %s" % args.only)
    os.makedirs(out_root, exist_ok=True)
    start = time.time()
    runs = sorted({name for m in chosen for name in m["runs"]})
    limits = baseline(src, out_root, runs,
                      args.jobs * args.threads)
    if limits is None:
        print("mutants: the unmutated copy does not pass; no verdict")
        return 1
    # Mutants, args.jobs at a time
    results = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {pool.submit(try_mutant, src, out_root, m, args.threads,
                               limits): m for m in chosen}
        for fut in concurrent.futures.as_completed(futures):
            m = futures[fut]
            results[m["id"]] = fut.result()
            status, detail = results[m["id"]]
            print("mutants: %-28s %-10s %s (%s)"
                  % (m["id"], status, detail, m["what"]), flush=True)
    lines = []
    for m in chosen:
        status, detail = results[m["id"]]
        lines.append("%-28s %-10s %-44s %s" % (m["id"], status, m["what"],
                                               detail))
    caught = sum(1 for s, _ in results.values() if s == "CAUGHT")
    survived = sum(1 for s, _ in results.values() if s == "SURVIVED")
    incomplete = sum(1 for s, _ in results.values() if s == "INCOMPLETE")
    closing = ("%d caught, %d survived, %d incomplete of %d mutants in "
               "%.0f s" % (caught, survived, incomplete, len(chosen),
                           time.time() - start))
    with open(os.path.join(out_root, "report.txt"), "w") as f:
        f.write("\n".join(lines + [closing]) + "\n")
    print("\n".join(lines))
    print(closing)
    return 0 if caught == len(chosen) else 1


if __name__ == "__main__":
    sys.exit(main())
