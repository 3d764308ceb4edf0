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

`.ci/run` installs what the project adds and runs `make test` (`scripts/ci_test.sh`). It checks the frozen-source manifests, builds the reduced block of the FFT's second drop through the stock flow while the unit tests (`python3 -m pytest tests`, on handwritten cases in `tests/cases/`), the reduced benches of every block and the reduced reset-skew sweep of the FFT run beside it, runs the tool on that block, judges the start, the no-edit baseline and the result with signoff and the OpenSTA judge, runs the result's gate-level simulation, the layout dont-touch check, the crossing hold check and the planted faults, and ends with `make bars`. Each step's log and time go to `build/ci/fft2-ci/`.

`make reset-skew` checks the FFT's resets where a zero-delay simulation cannot: it synthesizes the reduced block of both drops to kit cells with yosys and simulates the netlist in Icarus Verilog with the reset pin of every flop late by its own 0 to 1.5 ns, and fails if a reset alone starts a twiddle table write, moves its address or changes a table entry, or if the frame count shows a value it never held (`scripts/reset_skew.py`). `make reset-skew-ci` runs the reduced sweep, and `RTL=DIR` checks another checkout's RTL.

Full-size runs are make targets outside CI, each taking `DESIGN=ldpc|fft|fft2` and `SIZE=full`: `start`, `eco-config`, `baseline`, `result`, `judge`, `drc` (`DECKS=all` adds the kit's extra and density rules), `dont-touch`, `gatesim`, `power`, `signoff-lvs` and `bars`, the last six with `VARIANT=start|baseline|result`. `make release` (`scripts/release.sh`) runs them all in order from committed files, keeps the terminal output and the exit status in `build/release/DESIGN-SIZE/`, and exits 0 only when every step passed and every bar is met. `build/` is meant to be a link to a folder under `/var/cache`, and every stage reruns when the content of its inputs changes.

## Status

Release 3.0 is commit 219855e (package 3.0.0), tagged `v3.0`. It adds setup closure: after the bars are met, closure rounds go on while a slow-corner setup endpoint fails, with moves of path cells, path sizing, driver clones and repeaters, and skew across stages with its hold chains, and every endpoint left gets a bound (specification, Planning, Closure and Bound). `run.stop_at_bars = true` keeps release 2.0's stop. Its figures come from `make release` in three clean clones of that commit, run side by side on one 15-core machine with a load average of 15 to 67, each with its build folder empty but for the stock flow's start, hard-linked from an earlier build with the same input digest (`runs/release-3.0-ldpc.md`, `runs/release-3.0-fft2.md`, `runs/release-3.0-fft.md`). Each run exited 0.

| block | start | bars | slow TNS recovered | slow WNS | setup endpoints left per slow scenario | hold, worst scenario | cell area | fix | whole release |
|---|---|---|---|---|---|---|---|---|---|
| LDPC decoder, Z = 24, 5.6 ns | 26,033 placed cells, six SRAMs | 40 of 40 | -143.340 to -0.640 ns, 99.6% | -0.476 to -0.079 ns | 27 (22 out of reach) | 8 to 0 | +1.9% | 114 min, 6 rounds, `rejected_twice` | 135 min |
| FFT second drop, 9.0 ns | 32,067 placed cells, ten SRAMs | 40 of 40 | -2.074 to 0 ns, 100% | -0.872 to +0.020 ns | 0 | 135 to 0 (test fast) | +1.3% | 66 min, 2 rounds, `nothing_left` | 110 min |
| FFT first start, 9.6 ns | 34,334 placed cells, ten SRAMs | 40 of 40 | -48.142 to -0.033 ns, 99.9% | -0.892 to -0.021 ns | 2 (unresolved, `port_skew`) | 123 to 0 (test fast) | +1.3% | 163 min, 7 rounds, `rejected_twice` | 198 min |

| target | status on the three release 3.0 results |
|---|---|
| hold violations zero in every mode and corner | met, no endpoint excused as unfixable |
| slew and capacitance violations zero at every corner | met |
| at least 80% of the slow-corner TNS recovered in every mode | met: 99.6%, 100% and 99.9% |
| WNS no worse in any mode and corner | met |
| cell area growth at most 3% | met: +1.9%, +1.3%, +1.3% |
| router, antenna, logic equivalence, frozen ports and pins, dont-touch | met |
| every other signoff check no worse than the baseline | met |
| DRC, the kit's main rules, result against baseline | met: 0 markers on every start, baseline and result |
| DRC, the kit's extra and density rules | partly run, on release 2.0's results: no new marker on the decoder and the second drop, the first FFT start's extra deck unfinished (see known issues) |
| signoff's slack check passes, or every endpoint left has its bound | met: the second drop passes; the decoder's 27 and the first FFT start's 2 endpoints per slow scenario are each reported with a bound and a reason (below) |
| full-size fix under an hour (aim) | open: 66, 114 and 163 minutes with three fixes sharing the machine. Each run repeated, round for round, an earlier run of the same code on a machine loaded by other runs, which took 20 to 33% less time for the same rounds. Release 2.0, which stopped at the bars, took 17 to 18 minutes |
| CI near twenty minutes (aim) | 1,300 s (21.7 minutes) at 67dcf2d with a closure round, on a machine shared with signoff runs (`runs/ci.md`) |

signoff's `power`, `ir`, `gatesim` and `lvs` pass on every release 3.0 result. Power is 78.48, 98.28 and 92.32 mW against release 2.0's 77.75, 98.27 and 92.27 mW (the decoder's 0.7 mW more is clock power, where its extra useful-skew cells sit).

Setup endpoints left, per slow scenario, from the tool's report (specification, Bound), which gives the same endpoints as signoff's slack check:

| block | group | endpoints | worst slack | bound | out of reach | reason of the rest |
|---|---|---|---|---|---|---|
| decoder | `u_app.read_data` | 15 | -0.078 ns | -0.011 to +0.007 ns | 11 | `no_room` (4) |
| decoder | `u_message.read_data` | 11 | -0.014 ns | -0.014 to -0.000 ns | 11 | |
| decoder | `u_bist_app.fail` | 1 | -0.079 ns | +2.689 ns | 0 | `regressed` |
| first FFT start | `g_stage.g_mul.u_mul.out_re` (`g_stage[5]`, bits 0 and 1) | 2 | -0.021 ns | +0.983 and +1.000 ns | 0 | `port_skew` |

The decoder's read-data registers take an SRAM's output directly, after a clock-to-output of 5.49 ns in the 5.6 ns period, and useful skew has already put its 350 ps on their clock, so the period or the RTL would have to change for them. The two multiplier bits on the first FFT start would close with useful skew that the port-skew rule refused.

Release 2.0 (commit 849ca1b, tagged `v2.0`) stopped at the bars: 95%, 100% and 97% of the slow TNS, with 183, 0 and 22 setup endpoints left per slow scenario, in fixes of 17 to 18 minutes (`runs/release-2.0-*.md`).

### Main since release 3.0

Main is package 3.1.0.dev0.

- `make eco-config` writes the flow platform's `DONT_USE_CELLS` as `cells.dont_use`, so closure's sizing never picks a master that the stock flow was told not to use. Release 3.0's configurations had no such list, and none of its edits uses one of those masters (its resizes are to `_2`, `_4` and `_8` sizes of buffers, gates and `sg13g2_dfrbpq`).
- The user guide gained an install section and was corrected where a first run on the reduced decoder went wrong (a second `[run]` table, the report's tables, `excluded.json`, the closure reasons in the change list).
- The loss of the decoder's closure rounds 5 and 6 is traced (`runs/ldpc-closure-round-loss.md`).

## Known issues

- **The full-size fix with closure is over the hour.** The release runs took 66, 114 and 163 minutes with three fixes and DRC runs sharing 15 cores, and the first rounds alone took 25 to 42 minutes each. The fix was not timed on an idle machine. `run.stop_at_bars = true` or a lower `limits.max_rounds` bounds the time, at the cost of the closure rounds.
- **A replay reroutes a clock net that apply keeps.** Every round applies the whole change list to the start and routes once, and the router redraws the decoder's clock port net `clk` near useful-skew cells of earlier rounds, though no edit touches its pins. Round 4's database had been routed twice around an antenna diode, so each later replay brought the register clock tree about 24 ps earlier, and rounds 5 and 6 lost 20 to 38 ps at every read-data register and were rejected (`runs/ldpc-closure-round-loss.md`). The exclusion list skips clock nets, so it blamed edits that did no harm. Keeping every kept clock net's wire fixed through each detailed route removed the loss in a trial on the decoder's two rounds outside the repository, with no router or antenna violation, but it is not built, and it was not tried on the FFT blocks or in a whole run.
- **The bound's wire term assumes a movable driver.** The shortest wire of a net is taken from the load pin to the nearest free site, so for a net driven by a macro pin it can be zero where the true shortest wire is the halo. A negative bound stands, but an endpoint behind a macro can be reported unresolved when it is out of reach. `analyze` passes no change list, so on an edited block its bound counts no skew already on the clock.
- **The macro-pin margin covers the largest loss seen, with none to spare.** Macro input pins are planned with 56 ps of margin on top of the 10 ps guard band, which covers the largest loss that release 2.0's rounds saw at an SRAM pin's tightest scenario (65.1 ps). Most of that loss is the timers' estimate of long nets that a round routes again, which is not mended (`runs/macro-pin-losses.md`). A learned margin is the largest loss over every scenario and is planned at every scenario. The release 3.0 runs saw 2 (decoder), 3 (second drop, largest 72.3 ps) and no (first FFT start) SRAM pins lose more than 66 ps in round 1, which the next round planned with the learned loss.
- **The hold rule for refused chains is narrow.** It acts only on a chain on the endpoint's own branch, its extra need lasts one round, and it assumes that more delay mends the loss. On the first FFT start no chain was refused that way.
- **DRC extra rules do not finish in signoff at this size.** signoff runs the extra rules flat with one thread per part, and its front-end extras and latch-up rules timed out after 180 minutes on a shared machine, because the tie Activ of each row merges into one polygon 2.4 mm long. The kit's extra deck finished on the decoder's and the second drop's release 2.0 baselines and results when run flat in tiles, with no rule worse on the result and only tile-seam markers. On the first FFT start only the baseline finished (28.6 GB), and the result's run ran out of memory, so LU.c, LU.c1 and the front-end extras are not judged there, and no release 3.0 result has been through the extra deck (`runs/drc-whole-kit.md`). Release runs check the main rules alone. No block has metal fill, so the density rules fail on every baseline and result alike.
- **Port balance moves a whole clock subtree.** The chain in front of the early port registers moves every register of that subtree, which the trial times but the rule does not judge on its own. A block whose early port registers share a subtree with other port registers gets no balance, and its useful skew is refused (`port_skew`).
- **Port registers are found from the netlist.** A port that the SDC cuts belongs under `port_skew.exclude`, or the tool holds registers that signoff does not.
- **Electrical counts during planning are local.** After a what-if edit the timers count violations again only on the changed nets and one cell downstream, so a slew change that passes two cells is seen at the next round's whole count (`tests/test_timer_quiet.py`).
- **Useful skew is capped at 350 ps per cell,** so a larger need is only partly covered, and it costs clock power (+3.5 mW in the decoder's clock network on release 3.0's result).
- **The clock-slew check uses estimated wire.** A new clock net is checked with the timers' estimate and no margin, and the round rank does not count clock slew after extraction. signoff's clocks check passed on every release 2.0 and 3.0 result.
- **Tie-net splits aim at Liberty limits,** not at a tighter SDC limit, and a split is all or nothing when a copy finds no site.
- **The OpenSTA judge counts antenna diodes as fanout.** On the second drop's release 3.0 result a net that the start already had over its fanout limit kept 24 loads against 8 after antenna repair put diodes on it, and the tool's report lists it as left with `no_candidate`. signoff's electrical check passes it, and fanout is not one of the bars.
- **signoff misses a dropped hold exception on a crossing.** With the functional SDC's `set_false_path -hold` between `clk` and `hclk` removed, signoff's constraint checks still pass. `scripts/check_crossings.sh` times the crossings' hold paths in OpenSTA and stands in.
- **signoff empties its folder on every run,** so DRC, LVS, power and gate simulation run into folders of their own (`--out`).
- **The dont-touch layout check leaves out wires and power pins.** Apply reroutes dont-touch nets near new cells, which the check counts but passes.
- **The flow's own `make lvs` fails as installed,** so LVS runs through signoff (`make signoff-lvs`). The SRAMs are black boxes to it.
- **Why the router once left a clock port off its net is not known.** On the decoder's reduced block apply's detailed route left `clk` without its wire to the port and reported no violation. Apply now checks every wired net's pins and reroutes a net that misses one.
- **Flow settings are not in the fault draw,** and row F02 was judged equivalent by reasoning, not proved (`runs/faults.md`).
- **A setup endpoint's reason can name no object.** On a reduced decoder run with `stop_at_bars`, a read-data endpoint was reported `dont_touch` while its only trial was kept and its bound was +0.18 ns. The planner's list of unresolved violations is not written out, so the object that blocked it cannot be seen.
- **eco-config's reading of the platform's make file is partial.** It takes every `DONT_USE_CELLS` assignment as adding names, whatever its operator, and it keeps a `\` that ends the file's last line as a name and reads make's escaped `\#` as a comment. The kit's platform file uses none of these forms.
- **CI's setup recovery is small,** since its reduced block misses by only -0.268 ns over 15 endpoints.
- **A tool edit during a run reaches the run,** because the tool reads its Tcl scripts at each round's start. Full-size runs are made from a checkout of their own.

## Run records

Each record in `runs/` says what was run, on which commit, with the reports' figures. The history of the full-size work is there: the blocks' builds (`*-full-build.md`, `*-full-start.md`), the first held-out runs (`*-full-heldout.md`), the reruns (`*-full-rerun-*.md`), the macro-pin margin probes (`ldpc-full-margin-0.md`, `ldpc-full-shortfall.md`), the releases (`release-1.0.md`, `release-2.0-*.md`, `release-3.0-*.md`), the closure runs (`*-closure-*.md`, `ldpc-closure-round-loss.md`), the kit's whole DRC (`drc-whole-kit.md`), CI (`ci.md`) and the planted faults (`faults.md`).
