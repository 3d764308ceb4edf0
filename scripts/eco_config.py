import argparse
import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = [("slow", "slow", "max", "slow_1p08V_125C", "slow_1p08V_125C"),
           ("typ", "typical", "nom", "typ_1p20V_25C", "typ_1p20V_25C"),
           ("fast", "fast", "min", "fast_1p32V_m40C", "fast_1p32V_m55C")]


def period(block):
    text = (ROOT / "blocks/fft/flow" / f"{block}.mk").read_text()
    return re.search(r"^FFT_PERIOD_NS\s*\??=\s*(\S+)", text, re.M).group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--odb")
    parser.add_argument("--max-rounds", type=int)
    parser.add_argument("--time-limit", type=float)
    args = parser.parse_args()

    results = ROOT / f"build/flow/{args.block}/results/ihp-sg13g2/fft_{args.block}/base"
    odb = Path(args.odb) if args.odb else results / "6_final.odb"
    if not odb.is_file():
        raise SystemExit(f"eco_config: {odb} does not exist")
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
    pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
    lines = ["[design]", f'odb = "{odb.resolve()}"', f'netlist = "{netlist.resolve()}"', 'top = "fft_top"',
             f'metal_fill_rules = "{platform / "fill.json"}"', ""]
    for name, role, rc, cell_corner, sram_corner in CORNERS:
        liberty = [str(platform / f"lib/sg13g2_stdcell_{cell_corner}.lib")]
        liberty += [str(pdk / f"sg13g2_sram/lib/{macro}_{sram_corner}.lib") for macro in macros]
        lines += ["[[corner]]", f'name = "{name}"', f'role = "{role}"', f'rc = "{rc}"',
                  "liberty = [" + ", ".join(f'"{item}"' for item in liberty) + "]", ""]
    for mode in ("func", "test"):
        sdc = ROOT / f"blocks/fft/sdc/fft_{mode}.sdc"
        lines += ["[[mode]]", f'name = "{mode}"', f'sdc = ["{sdc}"]',
                  f'env = {{ FFT_PERIOD_NS = "{period(args.block)}" }}', ""]
    lines += ["[extraction]", f'rules = "{platform / "IHP_rcx_patterns.rules"}"', ""]

    # DONT TOUCH
    # Both flops of every synchronizer and the net between them, the test
    # clock mux and the buffer that the divided clock is defined on.
    lines += ["[dont_touch]",
              'cells = ["u_sync_*.stage1*", "u_sync_*.stage2*", "u_rst_*.stage1*", "u_rst_*.stage2*", '
              '"u_clk_mux", "u_div_buf"]',
              'nets = ["u_sync_*.stage1*", "u_rst_*.stage1*"]', ""]
    limits = []
    if args.max_rounds:
        limits.append(f"max_rounds = {args.max_rounds}")
    if args.time_limit:
        limits.append(f"time_limit_min = {args.time_limit}")
    if limits:
        lines += ["[limits]"] + limits + [""]

    out.write_text("\n".join(lines))


if __name__ == "__main__":
    main()
