# sambalpuri-eco

sambalpuri-eco is a post-route timing ECO tool for routed IHP SG13G2 blocks with SRAMs. It reads a routed database, its netlist, one Liberty set per corner and one SDC per mode, extracts the layout itself, and clears hold, slew and capacitance violations in every mode and corner while it recovers slow-corner setup. Every edit goes into a replayable change list, which the tool applies incrementally with legalization, a local reroute and antenna repair. Each round is judged again after extraction, because a reroute moves nets that no edit touched. The decisions are made in Python; OpenROAD serves as database, timer, legalizer, router and extractor through a few Tcl scripts.

The specification is [doc/specification.rst](doc/specification.rst), the review table [doc/design_review.rst](doc/design_review.rst), and the FFT test block is described in [doc/fft.rst](doc/fft.rst).

## Install

The tool needs Python 3.11 and the tools of the machine it runs on: `openroad` (26Q2), `sta`, `yosys`, `verilator`, `signoff`, ORFS in `$FLOW_HOME` and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

```
python3 -m pip install -e ".[test]"
```

## Use

```
sambalpuri-eco check   run.toml --out DIR        # read and check every input
sambalpuri-eco analyze run.toml --out DIR        # time every scenario, report every violation
sambalpuri-eco fix     run.toml --out DIR        # the whole job
sambalpuri-eco make-changes run.toml --out empty.jsonl
sambalpuri-eco apply   run.toml --changes FILE --out DIR   # replay; an empty list gives the no-edit rerun
sambalpuri-eco calibrate run.toml --signoff build/signoff/NAME --out DIR
```

The run configuration is a TOML file (keys in the specification). `scripts/eco_config.py --block full --out FILE` writes one for the FFT block. In a flow, `mk/sambalpuri_eco.mk` adds a stage `eco` after the final one, and `tcl/sambalpuri_eco.tcl` defines `sambalpuri_eco_fix CONFIG OUT`.

Bad or unsupported input ends the run with one line, `sambalpuri-eco: error: FILE: FAULT`, exit status 2 and an empty output folder.

## Tests

`.ci/run` installs what the project adds and runs `make test`, which is `scripts/ci_test.sh`:

1. the frozen-source manifest of the FFT block;
2. the unit tests, `python3 -m pytest tests` (handwritten netlists, Liberty, LEF and DEF in `tests/cases/`; the OpenROAD ones build their databases on the fly);
3. the FFT smoke bench in Verilator, reduced configuration;
4. the reduced FFT block through the stock flow (`make start BLOCK=ci`);
5. side by side: the no-edit baseline, `fix` with two rounds, signoff and the OpenSTA judge on the start, the crossing hold check, and the planted faults;
6. signoff and the OpenSTA judge on the result.

Full-size runs are make targets outside CI: `make start BLOCK=full`, `make baseline BLOCK=full`, `make result BLOCK=full` and `make judge BLOCK=full VARIANT=start|baseline|result`. `build/` is meant to be a link to a folder under `/var/cache`; every stage reruns when the content of its inputs changes.

## Status

Figures below name the run record in `runs/` that made them. The table of targets is the specification's (Bars), measured by signoff and the OpenSTA judge in fresh processes on signoff's own netlist and parasitics.

### Reduced FFT block (CI configuration)

From `runs/ci.md`, commit noted there: 16 points, 8-bit samples, one complex multiplier, one SRAM, about 6,200 cells after synthesis.

| target | start | result | met |
|---|---|---|---|
| hold, every mode and corner (OpenSTA count) | 39 per test-mode corner, 1 at func fast | 0 | yes |
| max transition and capacitance (signoff) | 17 slew violations per corner | 0 at commit edc1281; 17 since commit 9c0dbc0, which leaves tie nets to the report | no |
| slow-corner TNS recovered, func and test | -4.290 ns each | -0.042 ns each (99%) | yes |
| WNS no worse in any mode and corner | -0.393 ns (slow) | -0.026 ns (slow) | yes |
| cell area growth at most 3% | 100,416 um2 | 102,305 um2 (+1.9%) | yes |
| other checks no worse than the baseline | | structure, equiv, frozen, routing, antenna pass; clocks fails on the same test-mode item as the start | see known issues |

### Full-size FFT block

Start frozen at 9.3 ns (`runs/fft-full-start.md`): 32,957 placed cells, func slow WNS -0.601 ns (6.5% of the period), standard cells over 71% of the rows left free by macros and halos. The ECO run on it, the no-edit baseline and their judgement are in `runs/fft-full-eco.md`.

| target | start | result (one round, 40-minute limit) | met |
|---|---|---|---|
| hold, every mode and corner | 381 violations over six scenarios | 289 | no |
| max transition and capacitance | 8,058 (tie nets and nine SRAM outputs) | 8,056 (tie nets) | no |
| slow-corner TNS recovered, func and test | -25.974 ns each | -20.190 ns each (22%) | no |
| WNS no worse in any mode and corner | -0.601 ns (slow) | -0.551 ns (slow) | yes |
| cell area growth at most 3% | 402,768 um2 | 405,972 um2 (+0.8%) | yes |
| router and antenna violations | 0 | 0 | yes |

These are the OpenSTA judge's figures on signoff's own netlist and SPEF, equal to the tool's own; signoff finds no check worse than on the no-edit baseline, and passes equivalence, frozen logic, routing and antennas on the result (`runs/fft-full-eco.md`). Figures from commit 1182b32.

## Known issues

- **Full-size targets.** The full-size run meets the WNS, area, router and antenna bars but not hold (289 of 381 left), slew (the tie nets), or TNS recovery (22% against 80%). At 33,000 cells a what-if trial updates six large timers, so the planner reached only part of the endpoints in its ten-minute share, and one apply with routing took 24 minutes, so a 40-minute limit allowed one round (`runs/fft-full-eco.md`). Two earlier full-size runs failed and were fixed: one planned nothing because the tie nets used up the planning time, one was stopped by apply's site check on rows cut by macros. A longer time limit, cheaper batch trials and the tie-net split are the next steps; this is the first of the attempts that the targets allow before a target is listed as missed with its best figure.
- **Tie nets.** The full block's start has about 1,330 slew violations per corner on the shared tie nets that hold the SRAMs' BIST and unused pins (one tie cell per constant keeps the block in its cell range). The planner leaves nets driven by a tie cell to the report (`no_candidate`) without trying them, because a split of a net with hundreds of loads costs a what-if trial per buffer on every timer. Before that change the ordinary split cleared the reduced block's 17; since it, the slew bar is not met on either block. A split that builds a buffer tree for constant nets without timer trials is the fix, not yet built.
- **Test-mode port skew.** signoff's `clocks` check fails on both blocks' starts, baselines and results: in test mode the host registers sit on the early `hclk` tree and the datapath on the late one behind the clock mux. No move of the tool's changes that, so it is judged against the baseline.
- **Remaining setup endpoints on the reduced block.** Four endpoints stay at -0.026 ns after the run (99% of the TNS recovered); signoff's `slack` check therefore still fails, as it does on the start and baseline.
- **Useful skew is capped at 350 ps per cell.** Every datapath register of the FFT takes its enable from `in_valid`, so signoff counts it as a port register and holds its clock within 500 ps of the mean arrival. A need beyond the cap is only partly covered.
- **signoff misses a dropped hold exception on a crossing.** With the functional SDC's `set_false_path -hold` between `clk` and `hclk` removed, signoff's `constrained`, `exceptions` and `sdc` checks still pass (early and whole run). `scripts/check_crossings.sh` times the crossings' hold paths in OpenSTA and stands in; it is the check of planted fault F04.
- **signoff runs share a folder per variant.** A run with other checks empties it; DRC runs therefore use `--out` of their own.
- **Not run.** The kit's LVS (`make lvs` fails as installed), power and IR drop (no workload bench is named in the design files), gate-level simulation, and a handwritten apply test of a long new net that breaks the antenna rule before repair (review row R1 stays open). The kit's DRC on the full-size start was stopped unfinished, so no full-size DRC figure exists (`runs/fft-full-start.md`).
- **Flow settings are not in the fault draw.** A fault there needs the reduced flow to run again in its own copy; the draw covers the tool and the constraints (`runs/faults.md`). Row F02 was judged equivalent by reasoning, not proved.
- **CI time.** The reduced flow alone takes about 12 minutes, so `make test` takes about 25 minutes, over the twenty-minute aim (`runs/ci.md`).
- **The twiddle width is 8 bits.** It was cut from 16 to bring the full block into its cell range; the samples stay 16 bits (`runs/fft-full-build.md`).
