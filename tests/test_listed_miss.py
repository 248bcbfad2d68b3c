"""scripts/listed_miss.py passes a failed check only where signoff/pending lists each failure with
the measured figure. Each case below plants one fault that it must refuse."""
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "listed_miss.py")
SUMMARY = r"^floorplan check: (\d+) failed"
ROW = "release_x_utilization  target 63% +-1%; 64.8% at the floorplan (run 000)\n"
LOG = ("PASS outline: 1.40:1\n"
       "FAIL utilization: 64.8% of a 53341 um2 core at the floorplan, target 63%\n"
       "floorplan check: 1 failed\n")


def run(tmp_path, log, pending=ROW):
    (tmp_path / "pending").write_text(pending)
    (tmp_path / "check.log").write_text(log)
    result = subprocess.run([sys.executable, SCRIPT, "--pending", str(tmp_path / "pending"),
                             "--prefix", "release_x_", "--summary", SUMMARY, str(tmp_path / "check.log")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_listed_failure_is_open(tmp_path):
    status, out = run(tmp_path, LOG)
    assert status == 0
    assert "listed miss: OPEN release_x_utilization, 64.8% of a" in out


def test_unlisted_rule_fails(tmp_path):
    status, out = run(tmp_path, LOG.replace("floorplan check: 1", "floorplan check: 2")
                      .replace("PASS outline", "FAIL outline"))
    assert status == 1
    assert "listed miss: FAIL outline (1.40:1) has no row release_x_outline" in out


def test_other_figure_fails(tmp_path):
    status, out = run(tmp_path, LOG.replace("64.8%", "65.2%"))
    assert status == 1
    assert "listed miss: FAIL utilization measured 65.2%, which row release_x_utilization does not give" in out


def test_longer_figure_in_row_does_not_match(tmp_path):
    status, out = run(tmp_path, LOG.replace("64.8%", "4.8%"))
    assert status == 1
    assert "measured 4.8%" in out


def test_missing_row_fails(tmp_path):
    status, out = run(tmp_path, LOG, pending="release_y_utilization  64.8%\n")
    assert status == 1
    assert "has no row release_x_utilization" in out


def test_check_without_count_fails(tmp_path):
    status, out = run(tmp_path, LOG.replace("floorplan check: 1 failed\n", ""))
    assert status == 1
    assert "reports no count of failures for 1 FAIL lines" in out


def test_count_that_differs_fails(tmp_path):
    status, out = run(tmp_path, LOG.replace("floorplan check: 1", "floorplan check: 3"))
    assert status == 1
    assert "reports [3] failures for 1 FAIL lines" in out


def test_log_without_failure_fails(tmp_path):
    status, out = run(tmp_path, "Error: openroad stopped\n")
    assert status == 1
    assert "names no failure" in out
