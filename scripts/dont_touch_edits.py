# Usage: python3 scripts/dont_touch_edits.py CONFIG CHANGES
# Exit status 1 when an edit names a dont-touch cell or net, 2 on an input that cannot be read.
import json
import re
import sys
import tomllib
from pathlib import Path

NET_FIELDS = ("net", "new_net")
CELL_FIELDS = ("instance", "new_instance")


def pattern(text):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in text) + r"\Z")


def plain(name):
    return name.replace("\\", "")


def touched(edit):
    cells = {edit[key] for key in CELL_FIELDS if isinstance(edit.get(key), str)}
    nets = {edit[key] for key in NET_FIELDS if isinstance(edit.get(key), str)}
    pre = edit.get("pre") or {}
    for key, value in pre.items():
        if key.endswith("net") and isinstance(value, str):
            nets.add(value)
        elif key.endswith("nets") and isinstance(value, list):
            nets |= {item for item in value if isinstance(item, str)}
    return cells, nets


def main(arguments):
    if len(arguments) != 2:
        print("usage: dont_touch_edits.py CONFIG CHANGES", file=sys.stderr)
        return 2
    config_path, changes_path = map(Path, arguments)
    try:
        config = tomllib.loads(config_path.read_text())
        lines = changes_path.read_text().splitlines()
    except (OSError, UnicodeDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"dont_touch_edits: {error}", file=sys.stderr)
        return 2
    section = config.get("dont_touch")
    if not section or not (section.get("cells") or section.get("nets")):
        print(f"dont_touch_edits: {config_path} marks no dont-touch object", file=sys.stderr)
        return 2
    cell_patterns = [pattern(plain(text)) for text in section.get("cells", [])]
    net_patterns = [pattern(plain(text)) for text in section.get("nets", [])]

    # EDITS
    found = []
    edits = 0
    for number, line in enumerate(lines, 1):
        try:
            entry = json.loads(line)
        except json.JSONDecodeError:
            print(f"dont_touch_edits: {changes_path}:{number}: not JSON", file=sys.stderr)
            return 2
        if not isinstance(entry, dict):
            print(f"dont_touch_edits: {changes_path}:{number}: not an object", file=sys.stderr)
            return 2
        if "op" not in entry:
            if number == 1 and entry.get("format") == "sambalpuri-eco-changes":
                continue
            print(f"dont_touch_edits: {changes_path}:{number}: no op", file=sys.stderr)
            return 2
        edits += 1
        cells, nets = touched(entry)
        hits = sorted({name for name in cells if any(item.match(plain(name)) for item in cell_patterns)}
                      | {name for name in nets if any(item.match(plain(name)) for item in net_patterns)})
        if hits:
            found.append((number, entry["op"], hits))

    for number, op, hits in found:
        print(f"line {number}: {op} touches {', '.join(hits)}")
    print(f"{edits} edits read, {len(found)} touch a dont-touch object "
          f"({len(cell_patterns)} cell and {len(net_patterns)} net patterns)")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
