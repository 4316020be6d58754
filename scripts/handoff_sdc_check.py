#!/usr/bin/env python3
# ===========================================================================
# handoff_sdc_check.py : hand-off SDC against the repository's mode files
# ===========================================================================

import argparse
import concurrent.futures
import glob
import hashlib
import os
import re
import subprocess
import sys
import time

LEVELS = ("ttag_tile", "ttag_top")
MODES = ("func", "ring", "shift", "views")
KINDS = ("written", "repository")
SLACK_TOLERANCE_PS = 0.5
GENERATOR = "scripts/handoff_sdc.tcl"


class CheckFailure(Exception):
    pass


def fail(where, reason):
    raise CheckFailure(f"{where}: {reason}" if where else reason)


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# The flow's WC and BC lists for the L and SL flavours
def kit_libraries(flow_home, tag):
    lib_dir = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    files = []
    for flavour in ("LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            suffix = "lib" if group == "SEQ" else "lib.gz"
            pattern = f"{lib_dir}/asap7sc7p5t_{group}_{flavour}_{tag}_nldm_*.{suffix}"
            found = sorted(glob.glob(pattern))
            if len(found) != 1:
                fail("", f"{len(found)} kit libraries match {pattern}")
            files.append(found[0])
    return files


def level_inputs(args, level):
    handoff = os.path.abspath(args.handoff)
    folder = os.path.join(handoff, level)
    libraries = {"SLOW": kit_libraries(args.flow_home, "SS"), "FAST": kit_libraries(args.flow_home, "FF")}
    if level == "ttag_tile":
        spef = {"SLOW": f"{folder}/ttag_tile.spef", "FAST": f"{folder}/ttag_tile.spef"}
    else:
        spef = {"SLOW": f"{folder}/ttag_top_slow.spef", "FAST": f"{folder}/ttag_top_fast.spef"}
        fakeram = os.path.join(args.flow_home, "platforms/asap7/lib/NLDM/fakeram_256x128.lib")
        for corner in ("slow", "fast"):
            libraries[corner.upper()] += [fakeram, f"{handoff}/ttag_tile/ttag_tile_{corner}.lib"]
    netlist = f"{folder}/{level}.v"
    for path in [netlist, *spef.values(), *libraries["SLOW"], *libraries["FAST"]]:
        if not os.access(path, os.R_OK):
            fail(level, f"missing input {path}")
    return folder, netlist, spef, libraries


# A written file must read on its own and name its generator
def written_file_faults(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    faults = []
    if len(lines) < 3 or f"written by {GENERATOR}" not in lines[1]:
        faults.append(f"its banner does not name {GENERATOR}")
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#"):
            continue
        if re.match(r"\s*(source|proc|namespace|package)\b", line) or "at_mean_arrival" in line:
            faults.append(f"line {number} needs another file: {line.strip()}")
    if not any(line.startswith(("set_input_delay", "set_output_delay")) for line in lines):
        faults.append("it sets no port budget")
    return faults


# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

def run_session(args, level, mode, kind, sdc_file):
    folder, netlist, spef, libraries = level_inputs(args, level)
    where = f"{level} {mode} {kind}"
    if not os.access(sdc_file, os.R_OK):
        fail(where, f"missing input {sdc_file}")
    if kind == "written":
        faults = written_file_faults(sdc_file)
        if faults:
            fail(where, f"{sdc_file}: " + "; ".join(faults))
        # From the hand-off's own folder, so no path into the repository resolves
        cwd = folder
        sdc = os.path.relpath(os.path.abspath(sdc_file), folder)
    else:
        cwd = args.repo
        sdc = os.path.relpath(os.path.abspath(sdc_file), args.repo)
    env = dict(os.environ)
    env.update({
        "CHECK_LEVEL": level, "CHECK_NETLIST": netlist, "CHECK_SDC": sdc, "CHECK_KIND": kind,
        "CHECK_LIBS_SLOW": " ".join(libraries["SLOW"]), "CHECK_LIBS_FAST": " ".join(libraries["FAST"]),
        "CHECK_SPEF_SLOW": spef["SLOW"], "CHECK_SPEF_FAST": spef["FAST"],
    })
    log = os.path.join(args.work, f"{level}.{mode}.{kind}.log")
    script = os.path.join(os.path.abspath(args.repo), "scripts/handoff_sdc_time.tcl")
    start = time.time()
    with open(log, "w") as stream:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script],
                                cwd=cwd, env=env, stdout=stream, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    with open(log) as stream:
        lines = stream.read().splitlines()

    failures = [line for line in lines if line.startswith("FAIL session: ")]
    if failures:
        fail(where, failures[-1][len("FAIL session: "):] + f" (log {log})")
    if status != 0:
        fail(where, f"sta ended with status {status} (log {log})")
    if "SDC begin" not in lines or "SDC end" not in lines:
        fail(where, f"the constraints were not read to the end (log {log})")
    reading = lines[lines.index("SDC begin") + 1:lines.index("SDC end")]
    messages = [line for line in reading if re.match(r"(Warning|Error)\b", line)]
    if messages:
        fail(where, f"{len(messages)} messages while reading {sdc}, first: {messages[0]}")
    results = [line for line in lines if line.startswith("RESULT ")]
    if len(results) != 1:
        fail(where, f"{len(results)} result lines (log {log})")
    words = results[0].split()[1:]
    figures = dict(zip(words[0::2], words[1::2]))
    try:
        return {
            "setup": float(figures["setup_slack"]), "setup_endpoints": int(figures["setup_endpoints"]),
            "hold": float(figures["hold_slack"]), "hold_endpoints": int(figures["hold_endpoints"]),
            "seconds": seconds,
        }
    except (KeyError, ValueError):
        fail(where, f"result line not understood: {results[0]}")


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def disagreements(written, repository):
    faults = []
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        difference = written[check] - repository[check]
        if abs(difference) > SLACK_TOLERANCE_PS:
            faults.append(f"{check} slack at {corner} {written[check]:.3f} ps written against "
                          f"{repository[check]:.3f} ps repository")
        if written[f"{check}_endpoints"] != repository[f"{check}_endpoints"]:
            faults.append(f"{check} endpoints at {corner} {written[f'{check}_endpoints']} written against "
                          f"{repository[f'{check}_endpoints']} repository")
    return faults


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Time the hand-off with its written SDC and with the repository's.")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--repo", default=".")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--work", default="build/handoff_sdc/check")
    parser.add_argument("--table", help="file for the table")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", action="append", default=[], help="LEVEL:MODE, repeatable")
    parser.add_argument("--written", action="append", default=[], help="LEVEL:MODE=FILE in place of the hand-off's")
    args = parser.parse_args()
    args.repo = os.path.abspath(args.repo)
    os.makedirs(args.work, exist_ok=True)
    started = time.time()

    pairs = [(level, mode) for level in LEVELS for mode in MODES]
    if args.only:
        pairs = [pair for pair in pairs if ":".join(pair) in args.only]
        if len(pairs) != len(set(args.only)):
            print(f"FAIL handoff_sdc_check: --only names no known level and mode among {args.only}")
            return 1
    overrides = dict(item.split("=", 1) for item in args.written)

    try:
        for level in sorted({level for level, _ in pairs}):
            level_inputs(args, level)
        files = {}
        for level, mode in pairs:
            files[(level, mode, "written")] = overrides.get(
                f"{level}:{mode}", os.path.join(args.handoff, level, "sdc", f"{level}.{mode}.sdc"))
            files[(level, mode, "repository")] = os.path.join(args.repo, "constraints", f"{level}.{mode}.sdc")
        for key, path in files.items():
            if not os.access(path, os.R_OK):
                fail(" ".join(key), f"missing input {path}")
    except CheckFailure as failure:
        print(f"FAIL handoff_sdc_check {failure}")
        return 1

    # ---------------------------------------------------------------------------
    # Sessions, at most --jobs at a time
    # ---------------------------------------------------------------------------

    results = {}
    errors = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_session, args, *key, path): key for key, path in files.items()}
        for future in concurrent.futures.as_completed(futures):
            key = futures[future]
            try:
                results[key] = future.result()
                print(f"Timed {' '.join(key)} in {results[key]['seconds']:.0f} s", flush=True)
            except CheckFailure as failure:
                errors[key] = str(failure)
                print(f"Failed {failure}", flush=True)
            except Exception as failure:
                errors[key] = f"{' '.join(key)}: {failure!r}"
                print(f"Failed {errors[key]}", flush=True)

    # ---------------------------------------------------------------------------
    # Table and verdict
    # ---------------------------------------------------------------------------

    faults = []
    for level, mode in pairs:
        keys = [(level, mode, kind) for kind in KINDS]
        broken = [errors[key] for key in keys if key in errors]
        if broken:
            faults.extend(broken)
            continue
        for fault in disagreements(results[keys[0]], results[keys[1]]):
            faults.append(f"{level} {mode}: {fault}")

    columns = "{:<10} {:<6} {:<11} {:>14} {:>10} {:>14} {:>10}"
    lines = [
        f"Hand-off         {args.handoff}",
    ]
    for level in sorted({level for level, _ in pairs}):
        lines.append(f"{level + ' netlist':<16} SHA-256 {digest(os.path.join(args.handoff, level, level + '.v'))[:16]}")
    lines += [
        "Sessions         sta, one for each level, mode and file, SS and FF together",
        f"Tolerance        {SLACK_TOLERANCE_PS} ps of slack, endpoints exactly",
        f"Run time         {time.time() - started:.0f} s at {args.jobs} sessions at a time",
        "",
        columns.format("Level", "Mode", "File", "Setup SS (ps)", "Endpoints", "Hold FF (ps)", "Endpoints"),
        "-" * 83,
    ]
    for level, mode in pairs:
        for kind in KINDS:
            figures = results.get((level, mode, kind))
            if figures is None:
                lines.append(columns.format(level, mode, kind, "failed", "", "", ""))
                continue
            lines.append(columns.format(level, mode, kind, f"{figures['setup']:.3f}", figures["setup_endpoints"],
                                        f"{figures['hold']:.3f}", figures["hold_endpoints"]))
    lines.append("")
    if faults:
        verdict = "FAIL handoff_sdc_check " + "; ".join(faults)
    else:
        verdict = f"PASS handoff_sdc_check: {len(pairs)} levels and modes agree"
    lines.append(verdict)

    if args.table:
        rule = "=" * 75
        with open(args.table, "w") as stream:
            stream.write(f"# {rule}\n# {os.path.basename(args.table)} : written by scripts/handoff_sdc_check.py\n# {rule}\n\n")
            stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
