import os
import re
import signal
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
STEPS = ROOT / "scripts" / "steps.sh"


def summary(log, statuses):
    """The step runner's summary under the callers' shell options, on a folder of step statuses."""
    for name, status in statuses.items():
        (log / f"{name}.status").write_text(f"{status}\n")
    script = f'set -euo pipefail\nlog="{log}"\nsource "{STEPS}"\nsummary "release fft-full"\necho after\n'
    return subprocess.run(["bash", "-c", script], capture_output=True, text=True, timeout=60)


# EXIT STATUS

def test_every_step_passed(tmp_path):
    result = summary(tmp_path, {step: "pass" for step in ("manifest", "start", "result", "bars")})
    assert result.returncode == 0, result
    assert result.stdout.splitlines() == ["release fft-full: 4 steps passed; failed: none", "after"]


@pytest.mark.parametrize("status", ["fail", ""], ids=["failed", "no_status"])
def test_one_step_failed(tmp_path, status):
    result = summary(tmp_path, {"manifest": "pass", "start": "pass", "drc-result": status, "bars": "pass"})
    assert result.returncode == 1, result
    assert re.fullmatch(r"release fft-full: 3 steps passed; failed: drc-result *\n", result.stdout), result


def test_no_step_ran(tmp_path):
    result = summary(tmp_path, {})
    assert result.returncode == 1, result
    assert result.stdout.startswith("release fft-full: 0 steps passed"), result


# CALLERS

@pytest.mark.parametrize("script", ["release.sh", "ci_test.sh"])
def test_callers_count_with_the_shared_summary(script):
    text = (ROOT / "scripts" / script).read_text()
    assert "source scripts/steps.sh" in text
    assert re.search(r"^summary ", text, re.M) or re.search(r"^  summary ", text, re.M), script
    assert "grep -l" not in text, f"{script} counts steps with grep -l again"


# RELEASE WITH STUB TOOLS
# The release script itself in a checkout of its own, where make passes
# every target but the one named in FAIL_TARGET. The stub keeps each call,
# and notes any call made while an exit_status file is in the run's folder.
MAKE_STUB = """#!/usr/bin/env bash
echo "$*" >> "$HOME/make.calls"
if [[ -e build/release/fft-full/exit_status ]]; then
  echo "$*" >> "$HOME/exit_status.seen"
fi
[[ " $* " != *" ${FAIL_TARGET:-none} "* ]]
"""
VERSION_STUB = """#!/bin/sh
echo "sambalpuri-eco: warning: stub tool" >&2
echo sambalpuri-eco 1.0.0
"""
STEP_NAMES = {"manifest", "start", "eco-config", "judge-start", "drc-start", "baseline", "judge-baseline",
              "drc-baseline", "result", "judge-result", "drc-result", "dont-touch", "bars"}
RELEASE_TIME = 60


class Release:
    def __init__(self, root, code, stdout, stderr, left):
        self.root, self.code, self.stdout, self.stderr, self.left = root, code, stdout, stderr, left
        self.lines = stdout.splitlines()
        self.folder = root / "build" / "release" / "fft-full"

    def make_calls(self):
        return (self.root / "make.calls").read_text().splitlines()

    def __repr__(self):
        return f"exit {self.code}\n{self.stdout}\n{self.stderr}"


def copy_checkout(tmp_path):
    (tmp_path / "scripts").mkdir()
    for name in ("release.sh", "steps.sh"):
        (tmp_path / "scripts" / name).write_text((ROOT / "scripts" / name).read_text())
    stubs = tmp_path / "bin"
    stubs.mkdir()
    for name, text in (("make", MAKE_STUB), ("sambalpuri-eco", VERSION_STUB)):
        (stubs / name).write_text(text)
        (stubs / name).chmod(0o755)


def session(sid):
    """The processes still running in session sid, as PID and name."""
    found = []
    for stat in Path("/proc").glob("[0-9]*/stat"):
        try:
            text = stat.read_text()
        except OSError:
            continue
        name, fields = text[text.index("(") + 1:text.rindex(")")], text[text.rindex(")") + 2:].split()
        if int(fields[3]) == sid and fields[0] != "Z":
            found.append((int(stat.parent.name), name))
    return found


def release(tmp_path, fail_target=""):
    """Runs release.sh in its own session, so that a hang ends in a failed test and leaves nothing behind."""
    if not (tmp_path / "scripts").exists():
        copy_checkout(tmp_path)
    environment = {"PATH": f"{tmp_path / 'bin'}:/usr/bin:/bin", "FAIL_TARGET": fail_target, "HOME": str(tmp_path)}
    process = subprocess.Popen(["bash", "scripts/release.sh", "fft", "full"], cwd=tmp_path, env=environment,
                               stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True, start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=RELEASE_TIME)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        stdout, stderr = process.communicate()
        pytest.fail(f"release.sh did not end within {RELEASE_TIME} s:\n{stdout}\n{stderr}")
    left = session(process.pid)
    if left:
        os.killpg(process.pid, signal.SIGKILL)
    return Release(tmp_path, process.returncode, stdout, stderr, left)


def test_release_exits_0_when_every_step_passes(tmp_path):
    outcome = release(tmp_path)
    assert outcome.code == 0, outcome
    assert outcome.lines[-2:] == ["release fft-full: 13 steps passed; failed: none",
                                  "release fft-full: exit status 0"], outcome


@pytest.mark.parametrize("target, failed", [
    ("bars", "bars"),
    ("drc", "drc-baseline drc-result drc-start"),
    ("start", "start"),
])
def test_release_exits_1_when_a_step_fails(tmp_path, target, failed):
    outcome = release(tmp_path, target)
    assert outcome.code == 1, outcome
    assert re.fullmatch(rf"release fft-full: \d+ steps passed; failed: {failed} *", outcome.lines[-2]), outcome
    assert outcome.lines[-1] == "release fft-full: exit status 1", outcome


def test_release_runs_drc_on_the_baseline(tmp_path):
    outcome = release(tmp_path)
    steps = {line.split()[1] for line in outcome.lines if re.match(r"(PASS|FAIL) ", line)}
    assert steps == STEP_NAMES, outcome
    assert "drc DESIGN=fft SIZE=full VARIANT=baseline" in outcome.make_calls(), outcome.make_calls()
    assert (outcome.folder / "drc-baseline.status").read_text() == "pass\n"


# RELEASE RECORD

@pytest.mark.parametrize("target", ["", "result", "start"], ids=["passed", "result_failed", "start_failed"])
def test_release_ends(tmp_path, target):
    outcome = release(tmp_path, target)
    assert outcome.code == (1 if target else 0), outcome
    assert outcome.left == [], f"still running after release.sh ended: {outcome.left}"
    assert outcome.lines[-1] == f"release fft-full: exit status {outcome.code}", outcome


@pytest.mark.parametrize("target", ["", "drc", "start"], ids=["passed", "drc_failed", "start_failed"])
def test_release_out_keeps_the_terminal_output(tmp_path, target):
    outcome = release(tmp_path, target)
    record = outcome.folder / "release.out"
    assert record.is_file(), outcome
    assert record.read_text() == outcome.stdout
    assert outcome.stderr == "", outcome
    lines = record.read_text().splitlines()
    assert "sambalpuri-eco: warning: stub tool" in lines
    assert re.fullmatch(r"release fft-full: \d+ steps passed; failed: .*", lines[-2]), lines
    assert lines[-1] == f"release fft-full: exit status {outcome.code}"
    statuses = {path.stem: path.read_text().strip() for path in outcome.folder.glob("*.status")}
    assert statuses, outcome
    for step, status in statuses.items():
        assert [line for line in lines if re.match(rf"{status.upper()} {re.escape(step)} \(", line)], \
            f"no line for step {step} ({status}) in release.out:\n{record.read_text()}"


@pytest.mark.parametrize("target, code", [("", 0), ("bars", 1), ("drc", 1), ("start", 1)],
                         ids=["passed", "bars_failed", "drc_failed", "start_failed"])
def test_exit_status_file(tmp_path, target, code):
    outcome = release(tmp_path, target)
    assert outcome.code == code, outcome
    assert (outcome.folder / "exit_status").read_text() == f"{code}\n"


def test_old_record_does_not_survive(tmp_path):
    folder = tmp_path / "build" / "release" / "fft-full"
    folder.mkdir(parents=True)
    (folder / "exit_status").write_text("0\n")
    (folder / "release.out").write_text("release fft-full: exit status 0\n")
    outcome = release(tmp_path, "bars")
    assert not (tmp_path / "exit_status.seen").exists(), \
        "an old exit_status was in place during the run, at:\n" + (tmp_path / "exit_status.seen").read_text()
    assert (folder / "exit_status").read_text() == "1\n"
    assert (folder / "release.out").read_text() == outcome.stdout
    assert "exit status 0" not in outcome.stdout, outcome


def test_second_run_records_itself(tmp_path):
    first = release(tmp_path, "drc")
    second = release(tmp_path)
    assert (first.code, second.code) == (1, 0), (first, second)
    assert not (tmp_path / "exit_status.seen").exists(), (tmp_path / "exit_status.seen").read_text()
    assert (second.folder / "exit_status").read_text() == "0\n"
    assert (second.folder / "release.out").read_text() == second.stdout
