import argparse
import concurrent.futures
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = Path(__file__).resolve().parent / "sta_judge.tcl"

FIELDS = {
    "wns": float, "tns": float, "setup_count": int,
    "hold_wns": float, "hold_tns": float, "hold_count": int,
    "slew_count": int, "cap_count": int, "fanout_count": int,
}
NUMBER = {float: r"-?\d+\.\d+", int: r"\d+"}
RESULT_LINE = re.compile(
    r"JUDGE mode=(?P<mode>[\w.-]+) corner=(?P<corner>[\w.-]+) "
    + " ".join(f"{name}=(?P<{name}>{NUMBER[kind]})" for name, kind in FIELDS.items())
)
COLUMNS = [
    ("mode", "mode"), ("corner", "corner"), ("WNS", "wns"), ("TNS", "tns"), ("setup count", "setup_count"),
    ("hold WNS", "hold_wns"), ("hold TNS", "hold_tns"), ("hold count", "hold_count"),
    ("slew count", "slew_count"), ("cap count", "cap_count"), ("fanout count", "fanout_count"),
]
TOP_KEYS = {"top", "netlist", "macros", "vars", "mode", "corner"}
MODE_KEYS = {"name", "sdc", "vars"}
CORNER_KEYS = {"name", "spef", "liberty", "macro_liberty"}


class JudgeError(Exception):
    pass


# CONFIGURATION
def expand(text):
    def lookup(match):
        name = match.group(1) or match.group(2)
        if name not in os.environ:
            raise JudgeError(f"environment variable {name} is not set (in {text})")
        return os.environ[name]

    return re.sub(r"\$\{(\w+)\}|\$(\w+)", lookup, str(text))


def project_path(text):
    path = Path(expand(text))
    return path if path.is_absolute() else ROOT / path


def checked_keys(entry, allowed, where):
    if not isinstance(entry, dict):
        raise JudgeError(f"{where} must be a table")
    unknown = sorted(set(entry) - allowed)
    if unknown:
        raise JudgeError(f"unknown key {unknown[0]!r} in {where}")


def name_of(entry, where):
    name = entry.get("name")
    if not isinstance(name, str) or not re.fullmatch(r"[\w.-]+", name):
        raise JudgeError(f"each {where} needs a name of letters, digits, '.', '-' or '_'")
    return name


def load_config(path, command_vars):
    try:
        data = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError, UnicodeDecodeError) as error:
        raise JudgeError(f"cannot read {path}: {error}")
    checked_keys(data, TOP_KEYS, path.name)
    for key in ("top", "netlist"):
        if not isinstance(data.get(key), str):
            raise JudgeError(f"{path.name} needs {key}")

    shared = {str(key): str(value) for key, value in data.get("vars", {}).items()}
    modes = []
    for entry in data.get("mode", []):
        checked_keys(entry, MODE_KEYS, "[[mode]]")
        name = name_of(entry, "[[mode]]")
        if not entry.get("sdc"):
            raise JudgeError(f"mode {name} has no sdc")
        variables = shared | {str(key): str(value) for key, value in entry.get("vars", {}).items()} | command_vars
        unset = sorted(key for key, value in variables.items() if value == "")
        if unset:
            raise JudgeError(f"mode {name}: give {unset[0]} with --var {unset[0]}=VALUE")
        modes.append({"name": name, "sdc": [project_path(item) for item in entry["sdc"]], "vars": variables})

    corners = []
    for entry in data.get("corner", []):
        checked_keys(entry, CORNER_KEYS, "[[corner]]")
        name = name_of(entry, "[[corner]]")
        if not entry.get("spef") or not entry.get("liberty"):
            raise JudgeError(f"corner {name} needs spef and liberty")
        corners.append({
            "name": name,
            "spef": entry["spef"],
            "liberty": [project_path(item) for item in entry["liberty"]],
            "macro_liberty": entry.get("macro_liberty"),
        })

    for kind, entries in (("mode", modes), ("corner", corners)):
        names = [entry["name"] for entry in entries]
        if not names:
            raise JudgeError(f"{path.name} lists no {kind}")
        if len(set(names)) != len(names):
            raise JudgeError(f"two {kind}s share a name")
    return {"top": data["top"], "netlist": data["netlist"], "macros": data.get("macros"), "modes": modes, "corners": corners}


def macro_masters(netlist, pattern):
    """Masters of the instances in a flat Verilog netlist that match the pattern."""
    if not pattern:
        return []
    masters = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", netlist.read_text(), re.M)
    return sorted({master for master in masters if fnmatch.fnmatchcase(master, pattern)})


def existing(path, what):
    if not path.is_file():
        raise JudgeError(f"{what} {path} does not exist")
    return path


def tcl_list(items):
    for item in items:
        if re.search(r"[{}\\]", str(item)):
            raise JudgeError(f"cannot pass {item!r} to the timer: no braces or backslashes")
    return " ".join(f"{{{item}}}" for item in items)


def plan(config, signoff_dir):
    """One run for each mode and corner, with the timer's environment."""
    netlist = existing(signoff_dir / config["netlist"], "signoff's netlist")
    macros = macro_masters(netlist, config["macros"])
    runs = []
    for corner in config["corners"]:
        liberty = [existing(path, f"corner {corner['name']}: Liberty") for path in corner["liberty"]]
        if macros and not corner["macro_liberty"]:
            raise JudgeError(f"corner {corner['name']} has no macro_liberty for {', '.join(macros)}")
        for macro in macros:
            path = project_path(corner["macro_liberty"].replace("{macro}", macro))
            liberty.append(existing(path, f"corner {corner['name']}: Liberty of macro {macro}"))
        spef = existing(signoff_dir / corner["spef"], f"corner {corner['name']}: signoff's SPEF")
        for mode in config["modes"]:
            sdc = [existing(path, f"mode {mode['name']}: SDC") for path in mode["sdc"]]
            runs.append({
                "mode": mode["name"],
                "corner": corner["name"],
                "environment": {
                    "JUDGE_MODE": mode["name"],
                    "JUDGE_CORNER": corner["name"],
                    "JUDGE_LIBERTY": tcl_list(liberty),
                    "JUDGE_NETLIST": str(netlist),
                    "JUDGE_TOP": config["top"],
                    "JUDGE_SPEF": str(spef),
                    "JUDGE_SDC": tcl_list(sdc),
                    "JUDGE_VARS": tcl_list([part for pair in mode["vars"].items() for part in pair]),
                },
            })
    return runs, macros


# RUNS
def parse(output, mode, corner):
    lines = [line for line in output.splitlines() if line.startswith("JUDGE ")]
    if len(lines) != 1:
        raise JudgeError(f"{len(lines)} JUDGE lines in the output, not one")
    match = RESULT_LINE.fullmatch(lines[0].strip())
    if not match:
        raise JudgeError(f"cannot read {lines[0].strip()!r}")
    if (match["mode"], match["corner"]) != (mode, corner):
        raise JudgeError(f"the line is for {match['mode']}/{match['corner']}")
    return {name: kind(match[name]) for name, kind in FIELDS.items()}


def judge(run, sta, log_folder, timeout):
    command = [sta, "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    log = (log_folder / f"{run['mode']}-{run['corner']}.log").resolve()
    result = {"mode": run["mode"], "corner": run["corner"], "log": str(log), "environment": run["environment"]}
    start = time.monotonic()
    try:
        done = subprocess.run(command, cwd=ROOT, env=os.environ | run["environment"], capture_output=True,
                              text=True, timeout=timeout)
        output, errors, code = done.stdout, done.stderr, done.returncode
    except subprocess.TimeoutExpired as expired:
        output, errors, code = expired.stdout or "", expired.stderr or "", None
        output, errors = [text.decode(errors="replace") if isinstance(text, bytes) else text for text in (output, errors)]
    result["seconds"] = round(time.monotonic() - start, 1)
    setting = "\n".join(f"{key}={value}" for key, value in run["environment"].items())
    log.write_text(f"{' '.join(command)}\n{setting}\n\n# STDOUT\n{output}\n# STDERR\n{errors}")

    stated = [line for line in errors.splitlines() if line.startswith("JUDGE ERROR:")]
    if code is None:
        result["error"] = f"timed out after {timeout} s"
    elif code != 0:
        reason = stated[-1] if stated else (errors.strip().splitlines() or ["no message"])[-1]
        result["error"] = f"exit {code}: {reason}"
    else:
        try:
            result["figures"] = parse(output, run["mode"], run["corner"])
        except JudgeError as error:
            result["error"] = str(error)
    return result


# REPORT
def markdown(results):
    lines = ["| " + " | ".join(title for title, _ in COLUMNS) + " |", "|" + "---|" * len(COLUMNS)]
    for result in results:
        if "figures" in result:
            row = result | result["figures"]
            cells = [f"{row[key]:.3f}" if isinstance(row[key], float) else str(row[key]) for _, key in COLUMNS]
        else:
            cells = [result["mode"], result["corner"]] + ["failed"] * (len(COLUMNS) - 2)
        lines.append("| " + " | ".join(cells) + " |")
    failures = [f"- {result['mode']}/{result['corner']}: {result['error']}" for result in results if "error" in result]
    if failures:
        lines += ["", "Failed runs:", ""] + failures
    return "\n".join(lines) + "\n"


def variable(text):
    name, equals, value = text.partition("=")
    if not equals or not re.fullmatch(r"\w+", name):
        raise argparse.ArgumentTypeError(f"expected NAME=VALUE, not {text!r}")
    return name, value


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Time signoff's final netlist and SPEF with OpenSTA, one mode and corner per process.")
    parser.add_argument("--signoff-dir", required=True, type=Path, help="signoff run folder, build/signoff/NAME")
    parser.add_argument("--config", required=True, type=Path, help="modes and corners, e.g. judge/fft.toml")
    parser.add_argument("--out", required=True, type=Path, help="folder for judge.json, judge.md and the logs")
    parser.add_argument("--var", action="append", default=[], type=variable, metavar="NAME=VALUE", help="a mode variable, for every mode")
    parser.add_argument("--jobs", type=int, default=2, help="timers at once, one core each (default 2)")
    parser.add_argument("--timeout", type=float, default=3600, help="seconds for each run (default 3600)")
    parser.add_argument("--sta", default="sta", help="OpenSTA binary (default: sta on PATH)")
    options = parser.parse_args(arguments)

    try:
        sta = shutil.which(options.sta)
        if not sta:
            raise JudgeError(f"{options.sta} is not on PATH")
        if not options.signoff_dir.is_dir():
            raise JudgeError(f"signoff folder {options.signoff_dir} does not exist")
        config = load_config(options.config, dict(options.var))
        runs, macros = plan(config, options.signoff_dir.resolve())
    except JudgeError as error:
        print(f"judge: error: {error}", file=sys.stderr)
        return 2

    log_folder = options.out / "logs"
    log_folder.mkdir(parents=True, exist_ok=True)
    print(f"judge: {len(runs)} runs, {options.jobs} at a time; macros: {', '.join(macros) or 'none'}", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        results = list(pool.map(lambda run: judge(run, sta, log_folder, options.timeout), runs))

    complete = all("figures" in result for result in results)
    summary = {
        "signoff_dir": str(options.signoff_dir.resolve()),
        "config": str(options.config.resolve()),
        "macros": macros,
        "complete": complete,
        "runs": results,
    }
    (options.out / "judge.json").write_text(json.dumps(summary, indent=2) + "\n")
    table = markdown(results)
    (options.out / "judge.md").write_text(table)
    print(table, end="")
    return 0 if complete else 1


if __name__ == "__main__":
    sys.exit(main())
