import argparse
import difflib
import random
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests/faults/table.toml"
POOLS = {
    "tool": ["sambalpuri_eco/*.py", "sambalpuri_eco/plan/*.py"],
    "constraints": ["blocks/fft/sdc/*.sdc"],
}

# OPERATORS
COMPARE = [("<=", "<"), (">=", ">"), ("==", "!="), ("!=", "=="), ("<", "<="), (">", ">=")]
NUMBER = re.compile(r"(?<![\w.])(\d+\.\d+|\d+)(?![\w.])")


def op_compare(line):
    for old, new in COMPARE:
        match = re.search(rf"\s{re.escape(old)}\s", line)
        if match:
            return line[:match.start()] + f" {new} " + line[match.end():]
    return None


def op_negate(line):
    match = re.match(r"^(\s*)(if|elif|while) (.*):(\s*)$", line)
    if match:
        indent, word, condition, tail = match.groups()
        return f"{indent}{word} not ({condition}):{tail}"
    return None


def op_constant(line):
    if line.lstrip().startswith(("def ", "class ", "import ", "from ", "@")):
        return None
    match = NUMBER.search(line.split("#")[0])
    if not match:
        return None
    text = match.group(1)
    value = str(float(text) * 0.5) if "." in text else str(int(text) + 1)
    return line[:match.start()] + value + line[match.end():]


def op_boolean(line):
    for old, new in (("True", "False"), ("False", "True"), (" and ", " or "), (" or ", " and ")):
        if old in line:
            return line.replace(old, new, 1)
    return None


def op_drop(line):
    stripped = line.strip()
    if not stripped or stripped.endswith((":", "(", "[", "{", ",", "\\")) or stripped in (")", "]", "}"):
        return None
    if stripped.startswith(("def ", "class ", "return", "elif", "else", "try", "except", "finally", "@")):
        return None
    indent = line[:len(line) - len(line.lstrip())]
    return f"{indent}pass" if not line.rstrip().endswith(("}",)) else None


def op_drop_constraint(line):
    stripped = line.strip()
    if stripped.startswith(("set_", "create_")) and not stripped.endswith("\\"):
        return "# " + line
    return None


OPERATORS = {
    "tool": {"compare": op_compare, "negate": op_negate, "constant": op_constant,
             "boolean": op_boolean, "drop": op_drop},
    "constraints": {"constant": op_constant, "drop_constraint": op_drop_constraint},
}


def eligible(line):
    stripped = line.strip()
    return bool(stripped) and not stripped.startswith("#") and not stripped.startswith(('"""', "'''"))


def pool_files(pool):
    files = []
    for pattern in POOLS[pool]:
        files += sorted(ROOT.glob(pattern))
    return files


# TABLE
def load_table():
    if not TABLE.is_file():
        return []
    return tomllib.loads(TABLE.read_text()).get("fault", [])


def write_table(rows):
    out = []
    for row in rows:
        out.append("[[fault]]")
        for key in ("id", "pool", "file", "line", "operator", "check", "status", "note"):
            if key in row:
                value = row[key].replace("\\", "\\\\").replace('"', '\\"')
                out.append(f'{key} = "{value}"')
        out.append("")
    TABLE.write_text("\n".join(out))


def draw(pool, count, seed):
    rows = load_table()
    rng = random.Random(f"{seed}:{pool}:{len(rows)}")
    candidates = []
    for path in pool_files(pool):
        for text in path.read_text().splitlines():
            if not eligible(text):
                continue
            for name, operator in OPERATORS[pool].items():
                if operator(text) is not None and operator(text) != text:
                    candidates.append((path, text, name))
    for _ in range(count):
        path, text, name = rng.choice(candidates)
        rows.append({"id": f"F{len(rows) + 1:02d}", "pool": pool, "file": str(path.relative_to(ROOT)),
                     "line": text.strip(), "operator": name, "check": "", "status": "drawn"})
    write_table(rows)


# PLANTING
def locate(row, root):
    path = root / row["file"]
    files = [path] if path.is_file() else [p for p in pool_files(row["pool"])]
    best = (0.0, None, None)
    for candidate in files:
        candidate = root / candidate.relative_to(ROOT) if candidate.is_relative_to(ROOT) else candidate
        lines = candidate.read_text().splitlines(keepends=True)
        for index, text in enumerate(lines):
            if text.strip() == row["line"]:
                return candidate, lines, index
            ratio = difflib.SequenceMatcher(None, text.strip(), row["line"]).ratio()
            if ratio > best[0]:
                best = (ratio, candidate, index)
    if best[0] < 0.6:
        raise SystemExit(f"{row['id']}: its line is gone from {row['file']} (best match {best[0]:.2f})")
    lines = best[1].read_text().splitlines(keepends=True)
    return best[1], lines, best[2]


def plant(row, root):
    path, lines, index = locate(row, root)
    text = lines[index].rstrip("\n")
    mutated = OPERATORS[row["pool"]][row["operator"]](text)
    if mutated is None or mutated == text:
        raise SystemExit(f"{row['id']}: operator {row['operator']} no longer applies to: {text.strip()}")
    lines[index] = mutated + "\n"
    path.write_text("".join(lines))
    return f"{path.relative_to(root)}:{index + 1}: {text.strip()}  ->  {mutated.strip()}"


def copy_tree(target):
    tracked = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                             cwd=ROOT, capture_output=True, check=True).stdout.decode().split("\0")
    for name in filter(None, tracked):
        source = ROOT / name
        if source.is_file():
            (target / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target / name)

    # The copy reads the built layouts but writes its own reports.
    (target / "build").mkdir()
    for shared in ("flow", "bench"):
        if (ROOT / "build" / shared).exists():
            (target / "build" / shared).symlink_to((ROOT / "build" / shared).resolve())


def run_check(row, root):
    result = subprocess.run(row["check"], shell=True, cwd=root, capture_output=True, text=True, timeout=1500)
    return result.returncode, (result.stdout + result.stderr)[-2000:]


def run_row(row, clean):
    with tempfile.TemporaryDirectory(prefix=f"fault_{row['id']}_") as scratch:
        root = Path(scratch)
        copy_tree(root)
        change = "" if clean else plant(row, root)
        code, tail = run_check(row, root)
    return row, clean, change, code, tail


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--pool", choices=sorted(POOLS), required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--seed", default="sambalpuri")
    showing = sub.add_parser("show")
    running = sub.add_parser("run")
    running.add_argument("--jobs", type=int, default=4)
    running.add_argument("--only", nargs="*")
    args = parser.parse_args()

    if args.command == "draw":
        draw(args.pool, args.count, args.seed)
        return 0

    rows = load_table()
    if args.command == "show":
        for row in rows:
            with tempfile.TemporaryDirectory() as scratch:
                copy_tree(Path(scratch))
                print(row["id"], plant(row, Path(scratch)))
        return 0

    # Each row must be caught by its check, and each check must pass on a
    # clean copy, or the catch proves nothing.
    active = [row for row in rows if row.get("status") == "active" and (not args.only or row["id"] in args.only)]
    if not active:
        print("no active fault rows")
        return 1
    checks = {}
    for row in active:
        if not row.get("check"):
            print(f"{row['id']}: no check given")
            return 1
        checks.setdefault(row["check"], row)
    jobs = [(row, True) for row in checks.values()] + [(row, False) for row in active]
    failures = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for row, clean, change, code, tail in pool.map(lambda job: run_row(*job), jobs):
            if clean:
                verdict = "clean pass" if code == 0 else "CLEAN FAIL"
                failures += code != 0
                print(f"{verdict}: {row['check']}")
            else:
                verdict = "caught" if code != 0 else "MISSED"
                failures += code == 0
                print(f"{verdict} {row['id']} ({row['operator']}): {change}")
            if (clean and code != 0) or (not clean and code == 0):
                print(tail)
    print(f"{len(jobs) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
