import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "blocks/fft/tb/fft_skew_tb.sv"
KIT = "ihp-sg13g2/libs.ref"
TABLE_MACRO = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# SWEEP
# Table points place the reset across the clk period, frame count points
# around a rising edge of hclk_div2. Resets reach the flops 0 to 1.5 ns late,
# so an assertion further than about 3 ns ahead of that edge cannot change
# what the edge samples.
HCLK_NS = [5.1, 7.7, 10.3, 23.9]
STEP_NS = 0.25
TABLE_CASES = ["table_idle", "table_waiting", "table_writing"]
FRAME_CASES = ["frames_127", "frames_128"]
RESETS = ["rst_n", "hrst_n"]
UNIT_NS = 0.05


def steps(start, stop, step):
    return [round(start + index * step, 3) for index in range(round((stop - start) / step))]


TABLE_OFFSETS = steps(0.0, 10.0, STEP_NS)
FRAME_OFFSETS = steps(-3.0, 1.25, STEP_NS)


# Each point is (case, reset, hclk, phase, offset).
def plan_sweep(sweep):
    points = []
    for hclk in HCLK_NS:
        phases = steps(0.0, hclk, STEP_NS)
        for case in TABLE_CASES:
            for reset in RESETS:
                for phase_index, phase in enumerate(phases):
                    # The reduced sweep gives each phase every eighth offset,
                    # one further along at each phase, so that every offset
                    # still meets an eighth of the phases.
                    offsets = TABLE_OFFSETS if sweep == "full" else TABLE_OFFSETS[phase_index % 8::8]
                    points += [(case, reset, hclk, phase, offset) for offset in offsets]
        for case in FRAME_CASES:
            for reset in RESETS:
                if sweep == "full":
                    points += [(case, reset, hclk, phase, offset) for phase in phases for offset in FRAME_OFFSETS]
                else:
                    # One phase per offset, spread over the hclk period.
                    for offset_index, offset in enumerate(FRAME_OFFSETS):
                        phase = phases[offset_index * len(phases) // len(FRAME_OFFSETS)]
                        points.append((case, reset, hclk, phase, offset))
    return points


# Consecutive frame count points after rst_n alone with the same clocks share
# one streamed count, so they stay together in one run. Groups go to runs by
# their expected cost, the largest first.
def split_runs(points, count):
    groups = []
    for point in points:
        case, reset, hclk, phase, _ = point
        key = (case, reset, hclk, phase)
        if groups and case.startswith("frames") and reset == "rst_n" and groups[-1][0] == key:
            groups[-1][1].append(point)
        else:
            groups.append((key, [point]))
    runs = [[0.0, []] for _ in range(count)]
    for key, group in sorted(groups, key=lambda item: -cost(item[1])):
        run = min(runs, key=lambda item: item[0])
        run[0] += cost(group)
        run[1] += group
    return [run[1] for run in runs if run[1]]


def cost(points):
    seconds = 0.0
    for index, (case, reset, hclk, phase, _) in enumerate(points):
        if case.startswith("table"):
            seconds += 0.04
        elif reset == "rst_n" and index > 0 and points[index - 1][:4] == (case, reset, hclk, phase):
            seconds += 0.15
        else:
            seconds += 1.3
    return seconds


# SOURCES
# The second drop replaces the first drop's modules of the same name and
# adds its own, as the bench's --drop 2 does.
def rtl_files(rtl_root, drop):
    first = sorted((rtl_root / "blocks/fft/rtl").glob("*.v"))
    if not first:
        raise SystemExit(f"reset_skew: no RTL in {rtl_root / 'blocks/fft/rtl'}")
    if drop == 1:
        return first
    second = sorted((rtl_root / "blocks/fft2/rtl").glob("*.v"))
    if not second:
        raise SystemExit(f"reset_skew: no RTL in {rtl_root / 'blocks/fft2/rtl'}")
    names = {path.name for path in second}
    return [path for path in first if path.name not in names] + second


# SYNTHESIS
# Every SRAM's Liberty is read because yosys elaborates fft_ram_1p with its
# default parameters too, which name a macro the reduced block does not use.
def synthesize(files, kit, work):
    stdcell_lib = kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram_libs = sorted((kit / "sg13g2_sram/lib").glob("RM_IHPSG13_*_typ_1p20V_25C.lib"))
    netlist = work / "fft_gate.v"
    lines = [f"read_liberty -lib {stdcell_lib}"]
    lines += [f"read_liberty -lib {lib}" for lib in sram_libs]
    lines += [
        "read_verilog -DFFT_REDUCED " + " ".join(str(path) for path in files),
        "synth -top fft_top -flatten",
        f"dfflibmap -liberty {stdcell_lib}",
        f"abc -liberty {stdcell_lib}",
        "hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO",
        "opt_clean -purge",
        "stat",
        f"write_verilog -noattr -noexpr {netlist}",
    ]
    script = work / "synth.ys"
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "synth.log"), "-s", str(script)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0 or not netlist.is_file():
        tail = "\n".join(result.stderr.splitlines()[-10:])
        raise SystemExit(f"reset_skew: synthesis failed (exit {result.returncode}), see {work / 'synth.log'}\n{tail}")
    return netlist


# CELL MODELS
# Every kit cell in the netlist gets a wrapper of the same ports that delays
# its outputs by one unit, so that glitches travel. A cell with RESET_B or
# SET_B sees that pin through fft_skew_reset_delay.
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
MACRO = re.compile(r"^\s*(RM_IHPSG13_1P_\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def cell_ports(kit_cells):
    ports = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", kit_cells, re.M | re.S):
        name, body = match.group(1), match.group(3)
        outputs, inputs = [], []
        for direction, names in re.findall(r"^\s*(output|input)\s+([^;]+);", body, re.M):
            pins = [pin.strip() for pin in names.split(",")]
            (outputs if direction == "output" else inputs).extend(pins)
        ports[name] = (outputs, inputs)
    return ports


def write_cells(netlist, kit, work):
    text = netlist.read_text()
    ports = cell_ports((kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v").read_text())
    instances = INSTANCE.findall(text)
    used = sorted({cell for cell, _ in instances})
    lines = ["`timescale 1ns / 1ps", ""]
    for cell in used:
        if cell not in ports:
            raise SystemExit(f"reset_skew: {cell} is not in the kit's Verilog models")
        outputs, inputs = ports[cell]
        pins = outputs + inputs
        lines.append(f"module skew_{cell} ({', '.join(pins)});")
        lines.append(f"  output {', '.join(outputs)};")
        if inputs:
            lines.append(f"  input {', '.join(inputs)};")
        connections = []
        for pin in outputs:
            lines.append(f"  wire {pin}_cell;")
            connections.append(f".{pin}({pin}_cell)")
        for pin in inputs:
            if pin in ("RESET_B", "SET_B"):
                lines.append(f"  wire {pin}_late;")
                lines.append(f"  fft_skew_reset_delay u_{pin.lower()} (.reset_b({pin}), .reset_b_late({pin}_late));")
                connections.append(f".{pin}({pin}_late)")
            else:
                connections.append(f".{pin}({pin})")
        lines.append(f"  {cell} u_cell ({', '.join(connections)});")
        for pin in outputs:
            lines.append(f"  assign #({UNIT_NS}) {pin} = {pin}_cell;")
        lines += ["endmodule", ""]
    (work / "fft_skew_cells.v").write_text("\n".join(lines))

    gate = work / "fft_gate_skew.v"
    gate.write_text("`timescale 1ns / 1ps\n" + re.sub(r"^(\s*)(sg13g2_\w+)(\s)", r"\1skew_\2\3", text, flags=re.M))
    flops = sum(1 for cell, _ in instances if {"RESET_B", "SET_B"} & set(ports[cell][1]))
    return gate, len(instances), flops


# PROBES
# The bench reaches the table's SRAM and the frame count's nets by their
# netlist names.
def write_probes(netlist, work):
    text = netlist.read_text()
    macros = MACRO.findall(text)
    if len(macros) != 1:
        raise SystemExit(f"reset_skew: expected one RM_IHPSG13_1P_* macro in {netlist}, found {len(macros)}")
    macro, instance = macros[0]
    if macro != TABLE_MACRO:
        raise SystemExit(f"reset_skew: the table is in {macro}, the bench knows the pins of {TABLE_MACRO} only")
    for net in ("frames_gray_div", "frames_div_q", "hclk_div2"):
        if not re.search(rf"^\s*wire\s+(\[[^]]*\]\s*)?{net}\s*;", text, re.M):
            raise SystemExit(f"reset_skew: the netlist has no net {net}")
    path = f"dut.{instance} "
    probes = f"""\
wire        sram_clk         = {path}.A_CLK;
wire        sram_men         = {path}.A_MEN;
wire        sram_wen         = {path}.A_WEN;
wire [7:0]  sram_addr        = {path}.A_ADDR;
wire [15:0] sram_din         = {path}.A_DIN;
wire [7:0]  frames_gray_sync = dut.frames_gray_div;
wire [7:0]  frames_div       = dut.frames_div_q;
wire        hclk_div2        = dut.hclk_div2;

function automatic logic [15:0] table_entry(input int index);
  return {path}.i_SRAM_1P_behavioral_bm_bist.memory[index];
endfunction
"""
    (work / "fft_skew_probes.svh").write_text(probes)
    return macro


# SIMULATION
def compile_bench(gate, kit, macro, work):
    cells = kit / "sg13g2_stdcell/verilog"
    sram = kit / "sg13g2_sram/verilog"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-I", str(work), "-o", str(work / "fft_skew.vvp"),
               "-s", "fft_skew_tb", str(BENCH), str(work / "fft_skew_cells.v"), str(gate),
               str(cells / "sg13g2_stdcell.v"), str(cells / "sg13g2_udp.v"),
               str(sram / f"{macro}.v"), str(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "compile.log").write_text(result.stdout)
    if result.returncode != 0:
        errors = [line for line in result.stdout.splitlines() if "sorry: ifnone" not in line]
        raise SystemExit("reset_skew: iverilog failed, see " + str(work / "compile.log") + "\n" + "\n".join(errors[-10:]))


LINE = re.compile(r"SKEW (PASS|FAIL) (\d+) (\S+) (\S+) hclk=(\S+) phase=(\S+) offset=(\S+)"
                  r"(?: classes=(\S+))? writes=(\d+)(?: \| (.*))?$")
NOISE = re.compile(r"^\S+: \$finish called at \d+ \(1ps\)$")


def run_plan(work, drop, index, points, first_id, seed, timeout):
    plan = work / f"plan_{index:03d}.txt"
    with plan.open("w") as handle:
        for number, (case, reset, hclk, phase, offset) in enumerate(points, first_id):
            handle.write(f"{number} {case} {reset} {hclk} {phase} {offset}\n")
    command = ["vvp", "-n", str(work / "fft_skew.vvp"), f"+plan={plan}", f"+seed={seed}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\nkilled after {timeout} s\n"
        status = -1
    (work / f"run_{index:03d}.log").write_text(output)
    return drop, index, points, first_id, output, status


def parse_run(run, problems):
    drop, index, points, first_id, output, status = run
    results = []
    done = None
    for line in output.splitlines():
        match = LINE.match(line)
        if match:
            verdict, number, case, reset, hclk, phase, offset, classes, writes, message = match.groups()
            results.append({"drop": drop, "run": index, "id": int(number), "case": case, "reset": reset,
                            "hclk": float(hclk), "phase": float(phase), "offset": float(offset),
                            "pass": verdict == "PASS", "classes": classes.split(",") if classes else [],
                            "writes": int(writes), "message": message or ""})
        elif line.startswith("SKEW DONE "):
            done = int(line.split()[2])
        elif line.strip() and not NOISE.match(line):
            problems.append(f"drop {drop}, run {index}: {line.strip()}")
    if status != 0:
        problems.append(f"drop {drop}, run {index}: vvp exited {status}")
    planned = [(first_id + offset, point[0], point[1]) for offset, point in enumerate(points)]
    reported = [(result["id"], result["case"], result["reset"]) for result in results]
    if done != len(points) or reported != planned:
        matched = sum(1 for seen, wanted in zip(reported, planned) if seen == wanted)
        problems.append(f"drop {drop}, run {index}: {matched} of {len(points)} points reported as planned, "
                        f"DONE {done}")
    return results


# REPORT
def summary(results, problems, planned):
    groups = {}
    for result in results:
        groups.setdefault((result["drop"], result["case"], result["reset"]), []).append(result)
    lines = [f"{'drop':<6}{'case':<15}{'reset':<8}{'points':>7}{'passed':>8}{'failed':>8}  failure classes"]
    for key in sorted(groups):
        group = groups[key]
        failed = [result for result in group if not result["pass"]]
        classes = {}
        for result in failed:
            for name in result["classes"]:
                classes[name] = classes.get(name, 0) + 1
        text = ", ".join(f"{name} {count}" for name, count in sorted(classes.items())) or "-"
        lines.append(f"{key[0]:<6}{key[1]:<15}{key[2]:<8}{len(group):>7}{len(group) - len(failed):>8}"
                     f"{len(failed):>8}  {text}")

    failed = [result for result in results if not result["pass"]]
    shown = set()
    for result in failed:
        key = (result["drop"], result["case"], result["reset"], tuple(result["classes"]))
        if key in shown:
            continue
        if not shown:
            lines += ["", "first failure of each kind:"]
        shown.add(key)
        lines.append(f"  drop {result['drop']} {result['case']} {result['reset']} hclk {result['hclk']} "
                     f"phase {result['phase']} offset {result['offset']} (run {result['run']}, point "
                     f"{result['id']}): {result['message']}")
    if problems:
        lines += ["", "runs that did not finish cleanly:"]
        lines += [f"  {problem}" for problem in problems[:20]]
    lines += ["", f"{len(results)} of {planned} points run, {len(failed)} failed"]
    return "\n".join(lines)


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Reset-skew check of the reduced FFT on its gate netlist.")
    parser.add_argument("--sweep", choices=["ci", "full"], default="full")
    parser.add_argument("--drop", choices=["1", "2", "both"], default="both")
    parser.add_argument("--rtl", type=Path, default=ROOT,
                        help="checkout whose blocks/fft/rtl and blocks/fft2/rtl are checked (default: this one)")
    parser.add_argument("--out", type=Path, help="build folder (default: build/reset_skew, or a folder "
                        "named after the checkout under it when --rtl names another one)")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one simulation run")
    options = parser.parse_args(arguments)

    # TOOLS AND KIT
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise SystemExit(f"reset_skew: {tool} is not on PATH")
    kit = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / KIT
    if not (kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v").is_file():
        raise SystemExit(f"reset_skew: no kit models under {kit} (is PDK_ROOT set?)")

    # BUILD
    begin = time.monotonic()
    drops = [1, 2] if options.drop == "both" else [int(options.drop)]
    rtl = options.rtl.resolve()
    out = options.out or ROOT / "build/reset_skew" / ("" if rtl == ROOT else rtl.name)
    works = {}
    for drop in drops:
        work = (out / f"{options.sweep}-drop{drop}").resolve()
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        files = rtl_files(rtl, drop)
        netlist = synthesize(files, kit, work)
        gate, cells, flops = write_cells(netlist, kit, work)
        macro = write_probes(netlist, work)
        compile_bench(gate, kit, macro, work)
        works[drop] = work
        print(f"drop {drop}: {len(files)} RTL files from {rtl}, {cells} cells of which {flops} flops, "
              f"table in {macro}", flush=True)
    print(f"built in {time.monotonic() - begin:.0f} s", flush=True)

    # SWEEP
    # Runs of about 200 s each, and at least three for every job, so that the
    # last ones to finish are short.
    points = plan_sweep(options.sweep)
    runs = split_runs(points, max(3 * options.jobs, round(cost(points) / 200)))
    print(f"{options.sweep} sweep: {len(points)} points per drop in {len(runs)} runs, {options.jobs} at a time, "
          f"seed {options.seed}", flush=True)
    stage = time.monotonic()
    results, problems = [], []
    with ThreadPoolExecutor(options.jobs) as pool:
        futures = []
        for drop in drops:
            first_id = 1
            for index, run in enumerate(runs):
                futures.append(pool.submit(run_plan, works[drop], drop, index, run, first_id,
                                           options.seed, options.timeout))
                first_id += len(run)
        for future in futures:
            results += parse_run(future.result(), problems)
    print(f"simulated in {time.monotonic() - stage:.0f} s", flush=True)

    # VERDICT
    planned = len(points) * len(drops)
    report = summary(results, problems, planned)
    (out / f"{options.sweep}-summary.txt").write_text(report + "\n")
    with (out / f"{options.sweep}-points.tsv").open("w") as table:
        table.write("drop\trun\tpoint\tcase\treset\thclk_ns\tphase_ns\toffset_ns\tverdict\tclasses\twrites\tmessage\n")
        for result in sorted(results, key=lambda item: (item["drop"], item["run"], item["id"])):
            table.write("\t".join(str(value) for value in (
                result["drop"], result["run"], result["id"], result["case"], result["reset"], result["hclk"],
                result["phase"], result["offset"], "pass" if result["pass"] else "fail",
                ",".join(result["classes"]), result["writes"], result["message"])) + "\n")
    print(report)
    print(f"total {time.monotonic() - begin:.0f} s")
    failed = sum(1 for result in results if not result["pass"])
    if problems or failed or not results or len(results) != planned:
        print("RESET SKEW FAIL")
        return 1
    print("RESET SKEW PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
