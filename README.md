# sambalpuri-eco

sambalpuri-eco is a post-route timing ECO tool for routed IHP SG13G2 blocks with SRAMs. It reads a routed database, its netlist, one Liberty set per corner and one SDC per mode, extracts the layout itself, and clears hold, slew and capacitance violations in every mode and corner while it recovers slow-corner setup. Every edit goes into a replayable change list, which the tool applies incrementally with legalization, a local reroute and antenna repair. Each round is judged again after extraction, because a reroute moves nets that no edit touched. The decisions are made in Python, and OpenROAD serves as database, timer, legalizer, router and extractor through a few Tcl scripts.

The rules are in [doc/specification.rst](doc/specification.rst) and the review table in [doc/design_review.rst](doc/design_review.rst). A block owner's first run is walked through in [doc/user_guide.rst](doc/user_guide.rst). The test blocks are described in [doc/fft.rst](doc/fft.rst) and [doc/ldpc.rst](doc/ldpc.rst).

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

The run configuration is a TOML file (keys in the specification). `scripts/eco_config.py --design DESIGN --size SIZE --out FILE` writes one for a block of this project from its description, `blocks/DESIGN/block.toml`. In a flow, `mk/sambalpuri_eco.mk` adds a stage `eco` after the final one, and `sambalpuri_eco/tcl/sambalpuri_eco.tcl` defines `sambalpuri_eco_fix CONFIG OUT` for hook scripts. Bad or unsupported input ends the run with one line, `sambalpuri-eco: error: FILE: FAULT`, exit status 2 and an empty output folder.

## Tests

`.ci/run` installs what the project adds and runs `make test` (`scripts/ci_test.sh`). It checks the frozen-source manifests, builds the reduced block of the FFT's second drop through the stock flow while the unit tests (`python3 -m pytest tests`, on handwritten cases in `tests/cases/`) and the reduced benches of every block run beside it, runs the tool on that block, judges the start, the no-edit baseline and the result with signoff and the OpenSTA judge, runs the result's gate-level simulation, the layout dont-touch check, the crossing hold check and the planted faults, and ends with `make bars`. Each step's log and time go to `build/ci/fft2-ci/`.

Full-size runs are make targets outside CI, each taking `DESIGN=ldpc|fft|fft2` and `SIZE=full`: `start`, `eco-config`, `baseline`, `result`, `judge`, `drc` (`DECKS=all` adds the kit's extra and density rules), `dont-touch`, `gatesim`, `power`, `signoff-lvs` and `bars`, the last six with `VARIANT=start|baseline|result`. `make release` (`scripts/release.sh`) runs them all in order from committed files, keeps the terminal output and the exit status in `build/release/DESIGN-SIZE/`, and exits 0 only when every step passed and every bar is met. `build/` is meant to be a link to a folder under `/var/cache`, and every stage reruns when the content of its inputs changes.

## Status

Release 2.0 is commit 849ca1b (package 2.0.0), tagged `v2.0`. Its figures come from `make release` in three clean clones of that commit on one 15-core machine with empty build folders, run side by side (`runs/release-2.0-ldpc.md`, `runs/release-2.0-fft2.md`, `runs/release-2.0-fft.md`).

| block | start | bars | slow TNS recovered | slow WNS | hold, worst scenario | cell area | fix | whole release |
|---|---|---|---|---|---|---|---|---|
| LDPC decoder, Z = 24, 5.6 ns | 26,033 placed cells, six SRAMs | 40 of 40 | -143.340 to -7.671 ns, 95% | -0.476 to -0.138 ns | 8 to 0 | +1.4% | 18 min, 3 rounds | 44 min |
| FFT second drop, 9.0 ns | 32,067 placed cells, ten SRAMs | 40 of 40 | -2.074 to 0 ns, 100% | -0.872 to +0.025 ns | 135 to 0 (test fast) | +1.2% | 17 min, 2 rounds | 60 min |
| FFT first start, 9.6 ns | 34,334 placed cells, ten SRAMs | 40 of 40 | -48.142 to -1.610 ns, 97% | -0.892 to -0.174 ns | 123 to 0 (test fast) | +1.2% | 17 min, 2 rounds | 66 min |

| target | status on the three release 2.0 results |
|---|---|
| hold violations zero in every mode and corner | met, no endpoint excused as unfixable |
| slew and capacitance violations zero at every corner | met |
| at least 80% of the slow-corner TNS recovered in every mode | met: 95%, 100% and 97% |
| WNS no worse in any mode and corner | met |
| cell area growth at most 3% | met: +1.4%, +1.2%, +1.2% |
| router, antenna, logic equivalence, frozen ports and pins, dont-touch | met |
| every other signoff check no worse than the baseline | met (slack fails on the decoder and the first FFT start, with fewer items than on the baseline) |
| DRC, the kit's main rules | met: 0 markers on every start and result; release 2.0 did not run the baseline, which main's release script now does |
| DRC, the kit's extra and density rules | partly run: no finished rule has a new marker on any of the three blocks, and density fails alike on baseline and result for lack of fill; the latch-up rules LU.c/LU.c1 and most front-end extras did not finish (`runs/drc-whole-kit.md`) |
| signoff's slack check passes, or every endpoint left has its bound | open: closure is not released; main's decoder run leaves 27 endpoints per slow scenario, each with its bound (below) |
| full-size fix under an hour (aim) | met: 17 to 18 minutes |
| CI near twenty minutes (aim) | met: 467 s on an idle machine at e25730e, 1141 s at d1ab332 on a slower one; main at d8c70a2, with its closure round, took 2,104 s on a heavily loaded machine, which does not measure the aim (`runs/ci.md`) |

signoff's `lvs`, `gatesim`, `power` and `ir` pass on every release 2.0 baseline and result. Power on the results is 77.75, 98.27 and 92.27 mW against 74.95, 98.20 and 91.93 mW on the baselines (the records name the runs).

### Main since release 2.0

Main (package 2.1.0.dev0) adds setup closure: after the bars are met, closure rounds go on while a slow-corner setup endpoint fails, with moves of path cells, path sizing, driver clones and repeaters, and skew across stages with its hold chains, and every endpoint left gets a bound (specification, Planning, Closure and Bound). `run.stop_at_bars = true` keeps release 2.0's stop. The macro-pin hold margin is now 56 ps, derived from all three blocks' losses (`runs/macro-pin-losses.md`). The DRC bar compares the result with the baseline. Its full-size runs so far, each on a start rebuilt with the frozen hashes and judged in fresh processes on a heavily shared machine:

| run | commit | bars | slow TNS recovered | slow WNS | failing setup endpoints per slow scenario | cell area | record |
|---|---|---|---|---|---|---|---|
| decoder, first closure run | db33c8c | 40 of 40 | 99.6% | -0.079 ns | 27 (22 out of reach) | +1.9% | `runs/ldpc-full-closure-1.md` |
| FFT second drop, first run of the closure code | 7fcedd0 | 39 of 40 (DRC not run) | 100% | +0.020 ns | 0 | +1.3% | `runs/fft2-full-closure-heldout.md` |
| first FFT start, main before closure (`make release`, exit status 0) | 78a74bc | 40 of 40 | 97% | -0.174 ns | 22 | +1.2% | `runs/fft-full-main.md` |
| first FFT start, first run of the closure code (5 rounds) | 9771675 | 39 of 40 (DRC not run) | 99.9% | -0.021 ns | 2 (bounds +0.98 and +1.00 ns, `port_skew`) | +1.2% | `runs/fft-full-closure-heldout.md` |

Setup endpoints left on the decoder's closure run, per slow scenario (bounds from the tool's report, specification Bound):

| group | endpoints | worst slack | bound | out of reach | reason of the rest |
|---|---|---|---|---|---|
| `u_app.read_data` | 15 | -0.078 ns | -0.011 to +0.007 ns | 11 | `no_room` |
| `u_message.read_data` | 11 | -0.014 ns | -0.014 to -0.000 ns | 11 | |
| `u_bist_app.fail` | 1 | -0.079 ns | +2.689 ns | 0 | `regressed` |

The read-data registers take an SRAM's output at once, after a clock-to-output of 5.49 ns in the 5.6 ns period, and useful skew has already put its 350 ps on their clock, so the period or the RTL would have to move for them.

On the first FFT start the closure rounds took the failing endpoints from 29 to 2 per slow scenario. Both are bits of one multiplier register whose useful skew the port-skew rule refused, with bounds near +1 ns, so they are unresolved rather than out of reach.

## Known issues

- **Setup closure is not released.** Closure has run once at full size on each start: on the decoder one closure round took the failing endpoints per slow scenario from 194 to 27, the second FFT drop needed none, and on the first FFT start three closure rounds took them from 29 to 2. Release 3.0 (all three starts from one commit, each judged with its bars) is not made yet, signoff's slack check still fails on the decoder's and the first FFT start's results, and the user guide's closure section has not been tried by a new user. The closure runs took 83 and 107 minutes on a machine loaded by up to eight DRC runs, so the hour's aim with closure rounds has not been measured.
- **Closure rounds can lose setup that their own edits do not explain.** On the decoder, rounds 5 and 6 planned 8 and 5 edits and each lost about 25 ps at some 70 SRAM read-data registers that no edit touched, so both were rejected and the run stopped. The exclusion list named only the edits near those paths, and the cause was not traced (`runs/ldpc-full-closure-1.md`). Every round replays the whole change list from the start, so nets of earlier rounds are routed again each time.
- **The bound's wire term assumes a movable driver.** The shortest wire of a net is taken from the load pin to the nearest free site, so for a net driven by a macro pin it can be zero where the true shortest wire is the halo. A negative bound stands, but an endpoint behind a macro can be reported unresolved when it is out of reach. `analyze` passes no change list, so on an edited block its bound counts no skew already on the clock.
- **The macro-pin margin covers the largest loss seen, with none to spare.** Macro input pins are planned with 56 ps of margin on top of the 10 ps guard band, which covers the largest loss that release 2.0's rounds saw at an SRAM pin's tightest scenario (65.1 ps). Most of that loss is the timers' estimate of long nets that a round routes again, which is not mended (`runs/macro-pin-losses.md`). A learned margin is the largest loss over every scenario and is planned at every scenario. The closure runs saw 2 (decoder), 3 (second drop) and no (first FFT start) SRAM pins lose more than 66 ps in round 1, which the next round planned with the learned loss.
- **The hold rule for refused chains is narrow.** It acts only on a chain on the endpoint's own branch, its extra need lasts one round, and it assumes that more delay mends the loss. On the first FFT start no chain was refused that way.
- **DRC extra rules do not finish in signoff at this size.** signoff runs the extra rules flat with one thread per part, and its front-end extras and latch-up rules timed out after 180 minutes on a shared machine. The kit's own script in hierarchical mode ran the main tables in one to two hours, but its extra deck had not ended after two (`runs/drc-whole-kit.md`). Release runs therefore check the main rules alone. No block has metal fill, so the density rules fail on every baseline and result alike.
- **Port balance moves a whole clock subtree.** The chain in front of the early port registers moves every register of that subtree, which the trial times but the rule does not judge on its own. A block whose early port registers share a subtree with other port registers gets no balance, and its useful skew is refused (`port_skew`).
- **Port registers are found from the netlist.** A port that the SDC cuts belongs under `port_skew.exclude`, or the tool holds registers that signoff does not.
- **Electrical counts during planning are local.** After a what-if edit the timers count violations again only on the changed nets and one cell downstream, so a slew change that passes two cells is seen at the next round's whole count (`tests/test_timer_quiet.py`).
- **Useful skew is capped at 350 ps per cell,** so a larger need is only partly covered, and it costs clock power (+2.8 mW in the decoder's clock network).
- **The clock-slew check uses estimated wire.** A new clock net is checked with the timers' estimate and no margin, and the round rank does not count clock slew after extraction. signoff's clocks check passed on every release 2.0 result.
- **Tie-net splits aim at Liberty limits,** not at a tighter SDC limit, and a split is all or nothing when a copy finds no site.
- **The OpenSTA judge counts antenna diodes as fanout.** On the second drop's closure run a net that the start already had over its fanout limit kept 24 loads against 8 after antenna repair put diodes on it. signoff's electrical check passes it, and fanout is not one of the bars.
- **signoff misses a dropped hold exception on a crossing.** With the functional SDC's `set_false_path -hold` between `clk` and `hclk` removed, signoff's constraint checks still pass. `scripts/check_crossings.sh` times the crossings' hold paths in OpenSTA and stands in.
- **signoff empties its folder on every run,** so DRC, LVS, power and gate simulation run into folders of their own (`--out`).
- **The dont-touch layout check leaves out wires and power pins.** Apply reroutes dont-touch nets near new cells, which the check counts but passes.
- **The flow's own `make lvs` fails as installed,** so LVS runs through signoff (`make signoff-lvs`). The SRAMs are black boxes to it.
- **Why the router once left a clock port off its net is not known.** On the decoder's reduced block apply's detailed route left `clk` without its wire to the port and reported no violation. Apply now checks every wired net's pins and reroutes a net that misses one.
- **Flow settings are not in the fault draw,** and row F02 was judged equivalent by reasoning, not proved (`runs/faults.md`).
- **CI's setup recovery is small,** since its reduced block misses by only -0.268 ns over 15 endpoints.
- **A tool edit during a run reaches the run,** because the tool reads its Tcl scripts at each round's start. Full-size runs are made from a checkout of their own.

## Run records

Each record in `runs/` says what was run, on which commit, with the reports' figures. The history of the full-size work is there: the blocks' builds (`*-full-build.md`, `*-full-start.md`), the first held-out runs (`*-full-heldout.md`), the reruns (`*-full-rerun-*.md`), the macro-pin margin probes (`ldpc-full-margin-0.md`, `ldpc-full-shortfall.md`), the releases (`release-1.0.md`, `release-2.0-*.md`), CI (`ci.md`) and the planted faults (`faults.md`).
