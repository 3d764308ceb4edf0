import json
import os
import re
import shutil
import signal
import subprocess
from pathlib import Path

from .errors import InputError, ToolError

TCL_DIR = Path(__file__).resolve().parent / "tcl"
ERROR_LINE = re.compile(r"^\[ERROR [A-Z]+-\d+\]|^Error: ")


def tcl_script(name):
    return TCL_DIR / name


def executable():
    path = shutil.which("openroad")
    if path is None:
        raise ToolError("openroad is not on PATH")
    return path


def command(script, threads=1, exit_after=True):
    words = [executable(), "-no_init", "-no_splash"]
    if exit_after:
        words.append("-exit")
    words += ["-threads", str(max(1, int(threads))), str(script)]
    return words


def environment(env):
    merged = dict(os.environ)
    merged.update({key: str(value) for key, value in env.items()})
    return merged


def first_error(log):
    try:
        with open(log, errors="replace") as handle:
            for line in handle:
                if ERROR_LINE.search(line):
                    return line.strip()
    except OSError:
        return None
    return None


def input_fault(log):
    try:
        with open(log, errors="replace") as handle:
            for line in handle:
                if line.startswith("@@ ") and "input_error" in line:
                    reply = json.loads(line[3:])
                    return reply["input_error"]["file"], reply["input_error"]["fault"]
    except (OSError, ValueError, KeyError):
        return None
    return None


def stop(process):
    # The process leads its own group, so the router's and extractor's
    # threads go with it.
    try:
        os.killpg(process.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass
    process.wait()


def run_script(script: Path, env: dict, log: Path, timeout_s: float, threads: int = 1) -> None:
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    words = command(script, threads)
    with open(log, "w") as handle:
        process = subprocess.Popen(words, stdin=subprocess.DEVNULL, stdout=handle,
                                   stderr=subprocess.STDOUT, env=environment(env),
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout_s)
        except subprocess.TimeoutExpired:
            stop(process)
            raise ToolError(f"{Path(script).name} timed out after {timeout_s:.0f} s; see {log}")
        except BaseException:
            stop(process)
            raise
    fault = input_fault(log)
    if fault:
        raise InputError(*fault)
    error = first_error(log)
    if code != 0 or error:
        detail = error or f"exit status {code}"
        raise ToolError(f"{Path(script).name} failed ({detail}); see {log}")
