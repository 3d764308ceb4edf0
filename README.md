# sambalpuri-eco

sambalpuri-eco is a post-route timing ECO tool for routed IHP SG13G2 blocks with SRAMs. It reads a routed database, its netlist, one Liberty set per corner and one SDC per mode, extracts the layout itself, and clears hold, slew and capacitance violations in every mode and corner while it recovers slow-corner setup. Every edit goes into a replayable change list, which the tool applies incrementally with legalization, a local reroute and antenna repair. Each round is judged again after extraction, because a reroute moves nets that no edit touched. The decisions are made in Python; OpenROAD serves as database, timer, legalizer, router and extractor through a few Tcl scripts.

The specification is [doc/specification.rst](doc/specification.rst), the review table [doc/design_review.rst](doc/design_review.rst), the FFT test block is described in [doc/fft.rst](doc/fft.rst), and a block owner's first run is walked through in [doc/user_guide.rst](doc/user_guide.rst).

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

The run configuration is a TOML file (keys in the specification). `scripts/eco_config.py --block full --out FILE` writes one for the FFT block. In a flow, `mk/sambalpuri_eco.mk` adds a stage `eco` after the final one, and `sambalpuri_eco/tcl/sambalpuri_eco.tcl` defines `sambalpuri_eco_fix CONFIG OUT`.

Bad or unsupported input ends the run with one line, `sambalpuri-eco: error: FILE: FAULT`, exit status 2 and an empty output folder.

## Tests

`.ci/run` installs what the project adds and runs `make test`, which is `scripts/ci_test.sh`:

1. the frozen-source manifest of the FFT block;
2. the reduced FFT block through the stock flow (`make start BLOCK=ci`), and beside it the unit tests, `python3 -m pytest tests` (handwritten netlists, Liberty, LEF and DEF in `tests/cases/`; the OpenROAD ones build their databases on the fly), and the FFT smoke bench in Verilator, reduced configuration;
3. `fix` with two rounds, then signoff and the OpenSTA judge on the result; beside them the no-edit baseline and its judgement, the judgement of the start, the crossing hold check and the planted faults;
4. `make bars BLOCK=ci`, every bar of the specification on the start, baseline and result.

The critical path is the flow, the fix, the result's judgement and the bars. The flow places the block on 4 cores (`PLACE_CORES=4`, the same layout as on all cores, in a fraction of the time on a shared machine) and routes it on all of them. The steps beside the critical path run at a lower priority (`nice -n 5`), and the judge runs its six OpenSTA timers at once. Each step's log is in `build/ci/`, and its time and the time from the start of the run are printed as it ends.

Full-size runs are make targets outside CI: `make start BLOCK=full`, `make baseline BLOCK=full`, `make result BLOCK=full`, `make judge BLOCK=full VARIANT=start|baseline|result`, `make bars BLOCK=full` and `make row-fill BLOCK=full`. `make eco-config BLOCK=full ECO_TIME=75` sets the time limit that the recorded run used. `build/` is meant to be a link to a folder under `/var/cache`; every stage reruns when the content of its inputs changes.

## Status

Figures below name the run record in `runs/` that made them. The table of targets is the specification's (Bars), measured by signoff and the OpenSTA judge in fresh processes on signoff's own netlist and parasitics.

### Reduced FFT block (CI configuration)

From the last `make test` in `runs/ci.md` (commit 77ba398): 16 points, 8-bit samples, one complex multiplier, one SRAM, 6,169 cells after synthesis and 7,450 placed.

| target | start | result | met |
|---|---|---|---|
| hold, every mode and corner (OpenSTA count) | 39 per test-mode corner, 1 at func fast | 0 | yes |
| max transition and capacitance (signoff) | 0 | 0 | yes |
| slow-corner TNS recovered, func and test | -3.192 ns each | -0.419 ns each (87%) | yes |
| WNS no worse in any mode and corner | -0.427 ns (slow) | -0.073 ns (slow) | yes |
| cell area growth at most 3% | 103,074 um2 | 104,881 um2 (+1.8%) | yes |
| other checks no worse than the baseline | | structure, equiv, frozen, routing, antenna, electrical pass; clocks fails one test-mode port-skew item more than the baseline (0.50059 ns at typ against 0.5) | no, see known issues |

### Full-size FFT block

Start frozen at 9.6 ns (`runs/fft-full-start.md`), built by `make start BLOCK=full` from a clean checkout: 33,815 cells after synthesis, 34,334 placed, func slow WNS -0.892 ns (9.3% of the period), standard cells over 65.3% of the rows left free by macros and halos (`utilisation_pct` 67.8%), the kit's main DRC rules pass. The ECO run on it, the no-edit baseline and their judgement are in `runs/fft-full-eco.md` (tool at commit 77ba398, time limit 75 minutes, two accepted rounds in 64 minutes).

| target | start | result | met |
|---|---|---|---|
| hold, every mode and corner | 367 violations over six scenarios | 1 (test fast, -0.020 ns) | no |
| max transition and capacitance | 10 slew violations (five per slow scenario) | 0 | yes |
| slow-corner TNS recovered, func and test | -48.142 ns each | -2.117 ns each (95.6%) | yes |
| WNS no worse in any mode and corner | -0.892 ns (slow) | -0.172 ns (slow) | yes |
| cell area growth at most 3% | 413,250 um2 | 420,429 um2 (+1.7%) | yes |
| router and antenna violations | 0 | 0 | yes |
| other checks no worse than the baseline | | frozen, equiv, routing, antenna and the rest pass, electrical now passes; clocks is worse (port skew) | no, see known issues |

These are the OpenSTA judge's figures on signoff's own netlist and SPEF, equal to the tool's own, and signoff's checks. The first full-size attempt, on an earlier start at 9.3 ns that this one replaced, met only WNS, area, router and antennas (hold 289 of 381 left, TNS 22%); it was limited by planning time, which the timer change of commit f6bee2a cut tenfold (`runs/fft-full-eco.md`).
## Known issues

- **Full-size targets, second attempt.** On the frozen start the tool meets the slew, capacitance, TNS, WNS, area, router and antenna bars, but leaves one hold violation (-0.020 ns at test fast, into an SRAM's A_MEN) and signoff's `clocks` check is worse than on the baseline (see the next item). A third round cleared more setup but not that endpoint, and was rejected: the round rank compares the bars first and keeps the earlier round on a tie, where it should compare the margins (`runs/fft-full-eco.md`). This is the second of the attempts that the targets allow; the first, on the replaced start, is in the same record.
- **Port skew after useful skew.** A useful-skew cell on a datapath port register adds at most 350 ps, but the move does not look at where the register's clock already arrives, nor at the shift of the mean arrival of all port registers. On the full block a stage-7 multiplier register ends 0.517 ns after the mean in func mode at the slow corner (a new failing item), and 77 test-mode `hclk` registers are over against the baseline's 62. On the reduced block a host register that was within 0.5 ns of the mean by less than a picosecond at the typical corner ends 0.6 ps over it (`runs/ci.md`). The fix is to hold every port register's distance from the mean in the skew judgement; it is not built.
- **Test-mode port skew.** signoff's `clocks` check fails on both blocks' starts, baselines and results: in test mode the host registers sit on the early `hclk` tree and the datapath on the late one behind the clock mux. No move of the tool's changes that, so it is judged against the baseline.
- **Electrical counts during planning are local.** After a what-if edit the timers count slew, capacitance and fanout violations again only on the changed nets and one cell downstream of them; a slew change that passes two cells or more is seen at the next whole count, at the start of the next round (doc/specification.rst, "Scenarios and timers"; `tests/test_timer_quiet.py` shows the case). Every round is judged by a whole count after extraction.
- **Tie nets with many loads.** The planner leaves nets driven by a tie cell to the report (`no_candidate`) without trying them. With the flow's tie repair on, every constant pin of both starts has its own tie cell, so no such violation is left; a block whose flow shares tie nets would keep their slew violations.
- **Remaining setup endpoints.** The results keep a few setup endpoints (seven on the reduced block at -0.073 ns, 23 on the full block at -0.172 ns), so signoff's `slack` check still fails, as on the start and baseline.
- **Useful skew is capped at 350 ps per cell.** Every datapath register of the FFT takes its enable from `in_valid`, so signoff counts it as a port register and holds its clock within 500 ps of the mean arrival. A need beyond the cap is only partly covered.
- **signoff misses a dropped hold exception on a crossing.** With the functional SDC's `set_false_path -hold` between `clk` and `hclk` removed, signoff's `constrained`, `exceptions` and `sdc` checks still pass (early and whole run). `scripts/check_crossings.sh` times the crossings' hold paths in OpenSTA and stands in; it is the check of planted fault F04.
- **signoff runs share a folder per variant.** A run with other checks empties it; DRC runs therefore use `--out` of their own.
- **DRC.** Only the kit's main rules were run on the full-size blocks (`signoff/fft-full-decks.toml`); the extra rules, which a release of over 10,000 cells leaves out too, and the density rules were not. The main rules pass on the full-size start (51 minutes, `runs/fft-full-start.md`); on the first start they had found the n-well gap at the SRAMs' edges that the second floorplan removed. The ECO result and the baseline were not run through DRC.
- **Not run.** The kit's LVS (`make lvs` fails as installed), power and IR drop (no workload bench is named in the design files), and gate-level simulation.
- **The period lies near the window's edge.** The full-size start's WNS is -9.3% of the period, inside the 5 to 10% window. Of the runs at 9.5, 9.6 and 9.7 ns only 9.6 ns landed inside: the flow's result moves by several tenths of a nanosecond from run to run (`runs/fft-full-build.md`).
- **Flow settings are not in the fault draw.** A fault there needs the reduced flow to run again in its own copy; the draw covers the tool and the constraints (`runs/faults.md`). Row F02 was judged equivalent by reasoning, not proved.
- **CI time.** The reduced flow alone takes 12 to 20 minutes, so `make test` takes 25 to 33 minutes, over the twenty-minute aim (`runs/ci.md`).
- **The twiddle width is 8 bits.** It was cut from 16 to bring the full block into its cell range; the samples stay 16 bits (`runs/fft-full-build.md`).
