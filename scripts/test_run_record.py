# ===========================================================================
# test_run_record.py : folders in run records
# ===========================================================================

import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import run_record  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent


def test_build_folder_made_relative(tmp_path):
    build = tmp_path / "cache" / "build"
    build.mkdir(parents=True)
    link = tmp_path / "link"
    link.symlink_to(build)
    lines = [f"logs in {build}/so_top", f"note: see {link}/so_tile/timing/setup.rpt", "PASS  drc  3 of 3"]
    kept, dropped = run_record.relative_lines(lines, [link])
    assert kept == ["logs in build/so_top", "note: see build/so_tile/timing/setup.rpt", "PASS  drc  3 of 3"]
    assert dropped == 0


def test_outside_folders_left_out(tmp_path):
    lines = ["N/A   lock   there is no ../shared/lock", "logs in /var/cache/other/so_top",
             "read /opt/signoff/sdc.tcl", "iterations 32,827 / 8,779 / 0", "slack 1/30 ps"]
    kept, dropped = run_record.relative_lines(lines, [tmp_path / "build"])
    assert kept == ["iterations 32,827 / 8,779 / 0", "slack 1/30 ps"]
    assert dropped == 3


def test_excerpt_fails_without_build(tmp_path):
    source = tmp_path / "log.txt"
    source.write_text("PASS\n")
    result = subprocess.run([sys.executable, str(ROOT / "scripts/run_record.py"), "excerpt", str(source)],
                            capture_output=True, text=True)
    assert result.returncode == 1


def test_committed_records_name_no_outside_folder():
    found = []
    for record in sorted((ROOT / "runs").glob("*.txt")):
        for number, line in enumerate(record.read_text(errors="replace").splitlines(), 1):
            if run_record.OUTSIDE.search(line):
                found.append(f"{record.name}:{number}: {line[:100]}")
    assert not found, "\n".join(found)
