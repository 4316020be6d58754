#!/usr/bin/env python3
# ===========================================================================
# run_record.py : record of one make signoff, from its output and the build
# folder's stage logs
# ===========================================================================
#
# Usage: run_record.py MAKE_LOG BUILD_DIR TITLE > runs/make_signoff_runN.txt
#
# The record holds:
#   - the verdict lines that make signoff printed: the sign-off command's
#     SIGNOFF lines, the project checks' PASS and FAIL lines (the FAIL
#     lines come from the bad inputs, which must fail), the flow's ERROR
#     lines and make's own error lines;
#   - every stage log's thread line, wall time and peak memory;
#   - the detailed router's violation count after each iteration;
#   - the FIGURE lines of the sign-off command's workload runs on the top's
#     RTL (BUILD_DIR/so_top/bench) and on its final netlist
#     (BUILD_DIR/so_top/gatesim/final);
#   - the whole invocation's wall time and peak memory from time -v.
#
# Anything it cannot read makes it exit 1 with the reason: a stage log with
# no time line, a router log with no iteration, or a make log without the
# time -v summary, or no workload log with FIGURE lines.

import pathlib
import re
import sys

VERDICT = re.compile(
    r"^(SIGNOFF (PASS|FAIL)|(PASS|FAIL) [a-z_]+|\[ERROR [A-Z]+-\d+\]|handoff:"
    r"|make(\[\d+\])?: \*\*\*|tile_clock_latency |real\s)"
)
ELAPSED = re.compile(r"^Elapsed ([\d.]+) s, peak (\d+) kB")
YOSYS = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec.*Peak memory: (\d+)KB")
VIOLATIONS = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)")


def fail(message):
    sys.stderr.write(f"run_record: {message}\n")
    sys.exit(1)


def stage_rows(build):
    rows = []
    for level in ("ttag_tile", "ttag_top"):
        logs = build / level / "logs"
        if not logs.is_dir():
            fail(f"no stage logs in {logs}")
        for log in sorted(logs.glob("*.log")):
            text = log.read_text(errors="replace").splitlines()
            times = [m for m in map(ELAPSED.match, text) if m]
            if not times:
                # The GDS, picture and sign-off logs come from tools that
                # time -v does not wrap; they are listed without a time.
                rows.append((level, log.name, "", "", ""))
                continue
            first = text[0] if text and "threads" in text[0] else ""
            threads = first.rsplit(" ", 1)[-1] if first else "(flow default)"
            seconds = sum(float(m.group(1)) for m in times)
            peak = max(int(m.group(2)) for m in times) / 1048576
            rows.append((level, log.name, threads, f"{seconds:,.0f}", f"{peak:.1f}"))
    synth = build / "synth" / "logs" / "asap7"
    for level in ("ttag_tile", "ttag_top"):
        log = synth / level / "base" / "1_2_yosys.log"
        if not log.is_file():
            fail(f"no synthesis log {log}")
        match = YOSYS.search(log.read_text(errors="replace"))
        if not match:
            fail(f"no time line in {log}")
        hours, minutes, secs, peak = match.groups()
        seconds = int(hours or 0) * 3600 + int(minutes) * 60 + float(secs)
        rows.append((level, "synthesis (1_2_yosys.log)", "", f"{seconds:,.0f}", f"{int(peak) / 1048576:.1f}"))
    return rows


def router_counts(build):
    counts = {}
    for level, name in (("ttag_tile", "5_route.log"), ("ttag_top", "detail_route.log")):
        log = build / level / "logs" / name
        if not log.is_file():
            fail(f"no router log {log}")
        found = VIOLATIONS.findall(log.read_text(errors="replace"))
        if not found:
            fail(f"no router iteration in {log}")
        counts[level] = [int(n) for n in found]
    return counts


def gate_figures(build):
    figures = []
    for folder in (build / "so_top" / "bench", build / "so_top" / "gatesim" / "final"):
        logs = sorted(folder.glob("run.test=workload*.log"))
        if not logs:
            fail(f"no workload log in {folder}")
        figures += [(log.relative_to(build), log) for log in logs]
    found_all = []
    for name, log in figures:
        found = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("FIGURE ")]
        if not found:
            fail(f"no FIGURE line in {log}")
        found_all.append((name, found))
    return found_all


def main():
    if len(sys.argv) != 4:
        fail("usage: run_record.py MAKE_LOG BUILD_DIR TITLE")
    make_log = pathlib.Path(sys.argv[1])
    build = pathlib.Path(sys.argv[2])
    title = sys.argv[3]
    lines = make_log.read_text(errors="replace").splitlines()

    verdicts = [line for line in lines if VERDICT.match(line)]
    if not any(line.startswith("SIGNOFF ") for line in verdicts):
        fail(f"no SIGNOFF line in {make_log}")

    wall = peak = None
    for line in lines:
        line = line.strip()
        if line.startswith("Elapsed (wall clock) time"):
            wall = line.split(": ", 1)[1]
        elif line.startswith("Maximum resident set size (kbytes)"):
            peak = int(line.split(": ", 1)[1])
    if wall is None or peak is None:
        fail(f"no time -v summary in {make_log}")

    rows = stage_rows(build)
    counts = router_counts(build)
    figures = gate_figures(build)

    out = []
    rule = "# " + "=" * 75
    out += [rule, f"# {title}", "# Generated by scripts/run_record.py from the output of make signoff and",
            "# the build folder's stage logs. Do not edit.", rule, ""]
    out += ["Verdict lines", "-------------", ""]
    out += verdicts
    out += ["", "Invocation", "----------", "",
            f"wall time {wall}, peak memory of one process {peak / 1048576:.1f} GB (time -v)", ""]
    out += ["Stages", "------", "",
            f"{'level':10} {'log':28} {'threads':>14} {'wall s':>8} {'peak GB':>8}"]
    for level, name, threads, seconds, gb in rows:
        out.append(f"{level:10} {name:28} {threads:>14} {seconds or '-':>8} {gb or '-':>8}")
    out += ["", "A dash marks a log of a tool that time -v does not wrap (GDS stream,",
            "picture, sign-off command); the sign-off runs' times are in their verdict lines.", ""]
    out += ["Detailed router violations after each iteration", "-----------------------------------------------", ""]
    for level, found in counts.items():
        out.append(f"{level:10} " + " / ".join(f"{n:,}" for n in found))
    out += ["", "Workload runs of the top's sign-off: RTL (bench) and final netlist (gatesim)",
            "----------------------------------------------------------------------------", ""]
    for name, found in figures:
        out.append(f"{name}:")
        out += [f"  {line}" for line in found]
    print("\n".join(out))


if __name__ == "__main__":
    main()
