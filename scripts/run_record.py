#!/usr/bin/env python3
# ===========================================================================
# run_record.py : record of one make signoff run
# ===========================================================================

# Usage: run_record.py MAKE_LOG BUILD_DIR TITLE > runs/make_signoff_runN.txt
#        run_record.py excerpt --build DIR [--build DIR ...] FILE > runs/NAME.txt
# A part that cannot be read (a stage log without its time line, a router
# log without an iteration, a missing workload log) ends it with exit 1.
# Both give paths inside the build folder as build/..., and leave out any
# line that still names a folder outside the repository.

import pathlib
import re
import sys

VERDICT = re.compile(
    r"^(SIGNOFF (PASS|FAIL)|(PASS|FAIL) [a-z_]+|\[ERROR [A-Z]+-\d+\]|\[INFO FLW-0060\]|handoff:"
    r"|make(\[\d+\])?: \*\*\*|tile_clock_latency |real\s)"
)
ELAPSED = re.compile(r"^Elapsed ([\d.]+) s, peak (\d+) kB")
YOSYS = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec.*Peak memory: (\d+)KB")
VIOLATIONS = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)")


# An absolute path, or one that climbs out of the repository
OUTSIDE = re.compile(r"(?:^|[\s'\"(=:,\[])(?:/[\w.+-]+)+/?|\.\./")


def fail(message):
    sys.stderr.write(f"run_record: {message}\n")
    sys.exit(1)


# Build folders are often links into a cache, so each is replaced both as
# given and as resolved
def relative_lines(lines, builds):
    prefixes = set()
    for build in builds:
        path = pathlib.Path(build)
        prefixes.update({str(path.absolute()), str(path.resolve())})
    prefixes = sorted(prefixes, key=len, reverse=True)
    kept, dropped = [], 0
    for line in lines:
        for prefix in prefixes:
            line = re.sub(re.escape(prefix) + r"(?=/|\b|$)", "build", line)
        if OUTSIDE.search(line):
            dropped += 1
            continue
        kept.append(line)
    return kept, dropped


def excerpt(arguments):
    builds, files = [], []
    index = 0
    while index < len(arguments):
        if arguments[index] == "--build" and index + 1 < len(arguments):
            builds.append(arguments[index + 1])
            index += 2
        else:
            files.append(arguments[index])
            index += 1
    if not builds or len(files) != 1:
        fail("usage: run_record.py excerpt --build DIR [--build DIR ...] FILE")
    source = pathlib.Path(files[0])
    if not source.is_file():
        fail(f"no file {source}")
    kept, dropped = relative_lines(source.read_text(errors="replace").splitlines(), builds)
    print("\n".join(kept))
    sys.stderr.write(f"run_record: {len(kept)} lines kept, {dropped} naming folders outside the repository left out\n")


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
    if len(sys.argv) > 1 and sys.argv[1] == "excerpt":
        excerpt(sys.argv[2:])
        return
    if len(sys.argv) != 4:
        fail("usage: run_record.py MAKE_LOG BUILD_DIR TITLE")
    make_log = pathlib.Path(sys.argv[1])
    build = pathlib.Path(sys.argv[2])
    title = sys.argv[3]
    lines = make_log.read_text(errors="replace").splitlines()

    verdicts, dropped = relative_lines([line for line in lines if VERDICT.match(line)], [build])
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
    if dropped:
        out += ["", f"{dropped} verdict lines that name folders outside the repository are left out."]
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
