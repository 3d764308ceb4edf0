import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import block as blocks

CORNERS = [("slow", "slow", "max", "slow_1p08V_125C", "slow_1p08V_125C"),
           ("typ", "typical", "nom", "typ_1p20V_25C", "typ_1p20V_25C"),
           ("fast", "fast", "min", "fast_1p32V_m40C", "fast_1p32V_m55C")]


def quoted(items):
    return "[" + ", ".join(json.dumps(str(item)) for item in items) + "]"


# PLATFORM DONT-USE CELLS
# Every assignment adds its names, whatever its operator or conditional, so a
# later plain assignment never drops a name given before it. Make references
# and shell assignments stop the script because their value is not known here.
ASSIGNMENT = re.compile(r"\s*(?:(?:export|override)\s+)*DONT_USE_CELLS\s*(\+=|\?=|::?=|!=|=)(.*)")


def dont_use_cells(config):
    if not config.is_file():
        raise SystemExit(f"eco_config: {config} does not exist")
    lines = config.read_text().splitlines()
    logical = []
    number = 0
    while number < len(lines):
        first = number + 1
        line = lines[number]
        while line.endswith("\\") and number + 1 < len(lines):
            number += 1
            line = line[:-1].rstrip() + " " + lines[number].lstrip()
        logical.append((first, line.split("#", 1)[0]))
        number += 1

    cells = []
    assigned = False
    for first, line in logical:
        match = ASSIGNMENT.fullmatch(line)
        if not match:
            continue
        assigned = True
        if match.group(1) == "!=":
            raise SystemExit(f"eco_config: {config}:{first}: DONT_USE_CELLS is set from a shell command")
        for name in match.group(2).split():
            if "$" in name:
                raise SystemExit(f"eco_config: {config}:{first}: DONT_USE_CELLS holds the make reference {name}")
            if name not in cells:
                cells.append(name)
    if not assigned:
        raise SystemExit(f"eco_config: {config} has no DONT_USE_CELLS assignment")
    if not cells:
        raise SystemExit(f"eco_config: {config} gives DONT_USE_CELLS no cell")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="fft")
    parser.add_argument("--size", "--block", required=True)
    parser.add_argument("--blocks", type=Path, default=blocks.BLOCKS, help="folder of the designs (default blocks/)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--odb")
    parser.add_argument("--max-rounds", type=int)
    parser.add_argument("--time-limit", type=float)
    parser.add_argument("--stop-at-bars", action="store_true", help="stop once every bar is met, as release 2.0 did")
    args = parser.parse_args()

    try:
        block = blocks.load(args.design, args.blocks)
        period = block.period(args.size)
        modes = [(mode["name"], block.mode_sdc(mode), block.mode_env(mode, period)) for mode in block.modes]
        results = block.results(args.size)
    except blocks.BlockError as error:
        sys.exit(f"eco_config: {error}")
    odb = Path(args.odb) if args.odb else results / "6_final.odb"
    if not odb.is_file():
        raise SystemExit(f"eco_config: {odb} does not exist")
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if not os.environ.get(variable):
            raise SystemExit(f"eco_config: {variable} is not set")
    pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
    dont_use = dont_use_cells(platform / "config.mk")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)

    # NETLIST
    # Written from the database itself: the flow's own Verilog leaves out
    # the antenna diodes that the database and its parasitics hold.
    netlist = out.parent / "start.v"
    script = f"read_db {{{odb.resolve()}}}\nwrite_verilog {{{netlist.resolve()}}}\n"
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "/dev/stdin"], input=script,
                   text=True, check=True, stdout=subprocess.DEVNULL)
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist.read_text(), re.M)))

    # RUN CONFIGURATION
    lines = ["[design]", f'odb = "{odb.resolve()}"', f'netlist = "{netlist.resolve()}"', f'top = "{block.top}"',
             f'metal_fill_rules = "{platform / "fill.json"}"', ""]
    for name, role, rc, cell_corner, sram_corner in CORNERS:
        liberty = [str(platform / f"lib/sg13g2_stdcell_{cell_corner}.lib")]
        liberty += [str(pdk / f"sg13g2_sram/lib/{macro}_{sram_corner}.lib") for macro in macros]
        lines += ["[[corner]]", f'name = "{name}"', f'role = "{role}"', f'rc = "{rc}"',
                  "liberty = [" + ", ".join(f'"{item}"' for item in liberty) + "]", ""]
    for name, sdc, env in modes:
        lines += ["[[mode]]", f'name = "{name}"', f"sdc = {quoted(sdc)}"]
        if env:
            lines.append("env = { " + ", ".join(f"{key} = {json.dumps(value)}" for key, value in env.items()) + " }")
        lines.append("")
    lines += ["[extraction]", f'rules = "{platform / "IHP_rcx_patterns.rules"}"', ""]
    lines += ["[dont_touch]", f"cells = {quoted(block.dont_touch_cells)}", f"nets = {quoted(block.dont_touch_nets)}", ""]
    lines += ["[cells]", f"dont_use = {quoted(dont_use)}", ""]
    if block.port_skew_exclude:
        lines += ["[port_skew]", f"exclude = {quoted(block.port_skew_exclude)}", ""]
    limits = []
    if args.max_rounds:
        limits.append(f"max_rounds = {args.max_rounds}")
    if args.time_limit:
        limits.append(f"time_limit_min = {args.time_limit}")
    if limits:
        lines += ["[limits]"] + limits + [""]
    if args.stop_at_bars:
        lines += ["[run]", "stop_at_bars = true", ""]

    out.write_text("\n".join(lines))


if __name__ == "__main__":
    main()
