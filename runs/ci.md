# Reduced FFT block: CI configuration, start, baseline and result

The reduced block (`FFT_REDUCED`: 16 points, 8-bit samples, one complex multiplier, one 256x16 twiddle SRAM, both modes) runs through the stock flow at 7.6 ns in every CI run. Figures are from `make test` pieces run on this machine at commit edc1281 (tool) with the flow settings of 6f17b97, judged by `scripts/judge.sh` (signoff, then the OpenSTA counts on signoff's own netlist and SPEF).

| figure | value |
|---|---|
| cells after synthesis (signoff `synth_cells`) | 6,169 (5,707 logic cells) |
| placed cells after routing (signoff `placed_cells`) | 7,078 |
| utilisation (signoff `utilisation_pct`) | 55.3% |
| stock flow time | 736 s alone on 3 cores; 1,409 s with three full-size flows beside it |

## Judge

OpenSTA counts per scenario (WNS, TNS in ns):

| variant | mode | corner | WNS | TNS | setup | hold WNS | hold | slew |
|---|---|---|---|---|---|---|---|---|
| start | func | slow | -0.393 | -4.290 | 16 | 0.097 | 0 | 17 |
| start | test | slow | -0.393 | -4.290 | 16 | -1.363 | 39 | 17 |
| start | test | typ | 2.562 | 0 | 0 | -0.864 | 39 | 17 |
| start | func | fast | 4.122 | 0 | 0 | -0.002 | 1 | 17 |
| start | test | fast | 4.124 | 0 | 0 | -0.602 | 39 | 17 |
| baseline | func | slow | -0.393 | -4.290 | 16 | 0.095 | 0 | 17 |
| baseline | test | slow | -0.393 | -4.290 | 16 | -1.366 | 39 | 17 |
| baseline | func | fast | 4.122 | 0 | 0 | -0.004 | 1 | 17 |
| baseline | test | fast | 4.124 | 0 | 0 | -0.605 | 39 | 17 |
| result | func | slow | -0.026 | -0.042 | 4 | 0.224 | 0 | 0 |
| result | test | slow | -0.026 | -0.042 | 4 | 0.105 | 0 | 0 |
| result | test | typ | 2.820 | 0 | 0 | 0.050 | 0 | 0 |
| result | func | fast | 4.020 | 0 | 0 | 0.066 | 0 | 0 |
| result | test | fast | 4.023 | 0 | 0 | 0.012 | 0 | 0 |

No capacitance or fanout violation in any variant. The 17 slew violations of the start are the shared tie-high net on the SRAM's bit-mask pins (2.9 ns against 0.595 ns).

signoff, checks that bear on a changed layout:

| check | start | baseline | result |
|---|---|---|---|
| structure, equiv, placement, macros, grid, routing, antenna, crossings, constrained, exceptions, sdc, parasitics, corners | pass | pass | pass |
| frozen | n/a | n/a | pass |
| electrical | fail (17 slew) | fail (17 slew) | pass |
| slack | fail | fail | fail (4 setup endpoints at -0.026 ns) |
| clocks | fail: test-mode hclk port skew 0.773 ns | same | same |
| cell area (um2) | 100,438 | 100,438 | 102,327 (+1.9%) |

The tool ran one round (the stop rule "nothing left") in 296 s: 162 edits, of which the hold cells and buffers on the test-mode transfer paths and host outputs, three useful-skew cells on the multiplier's output registers, buffer removals, and the buffers that split the tie net.

## Runs that decided something

- First run of the tool on the reduced block (old flow settings, before the useful skew): three rounds in 9.5 min cleared the 117 hold violations and recovered 27% of the TNS, leaving six slew violations at SRAM inputs from hold chains that ended in a delay cell. Fix: chains into SRAM pins end in a buffer, new nets keep 20% slew margin, and the useful-skew move was added.
- First `make test`: every step passed up to `judge-result`, where signoff found output ports driven from both sides of a hold cell (loops, fighting drivers, equivalence and frozen-logic failures), 102 shorts between new wires and the start's metal fill, and one port register moved 577 ps from the mean clock arrival by a skew cell; the OpenSTA judge refused the SPEF (30 partly annotated nets). Fixes: a buffer with a port among its loads drives the port's net, metal fill is redrawn after routing, and one skew cell adds at most 350 ps. The rerun's result is the one above.

## Not checked here

The kit's DRC and LVS decks, power and IR drop (the design file names no workload bench), and gate-level simulation were not run on the reduced block.

## Last full `make test` before landing

All steps passed but the unit tests, where one apply test still expected the old port connection; it was corrected with the specification and passes (8 of 8 in `tests/test_apply.py`). Times with the machine otherwise idle: unit tests 167 s, stock flow 861 s, fix 403 s beside the baseline (204 s), the judge on the start (103 s) and the faults (59 s), then the judges on baseline and result (91 s); about 28 minutes in all. Since the planner leaves tie nets to the report, the result keeps the start's 17 slew violations (WNS -0.027 ns and TNS -0.043 ns at slow, hold clear everywhere).

## `make test` at commit 77ba398 (tie repair on, rows cut 4 um from the SRAM)

The flow now keeps the tie repair, so the start has no slew violation. All 12 steps passed, run beside the full-size ECO run, its baseline and a DRC run: unit tests 362 s, reduced flow 1,176 s, fix 296 s, judges 107 to 118 s; about 33 minutes in all on the loaded machine. The reduced start has 6,169 cells after synthesis and 7,450 placed (`utilisation_pct` 56.4%).

| variant | mode | corner | WNS | TNS | setup | hold WNS | hold | slew, cap, fanout |
|---|---|---|---|---|---|---|---|---|
| start | func, test | slow | -0.427 | -3.192 | 8 | 0.145 / -1.355 | 0 / 39 | 0 |
| start | func, test | fast | 3.975 | 0 | 0 | -0.006 / -0.596 | 1 / 39 | 0 |
| baseline | func, test | slow | -0.427 | -3.193 | 8 | 0.146 / -1.354 | 0 / 39 | 0 |
| result | func, test | slow | -0.073 | -0.419 | 7 | 0.216 / 0.111 | 0 / 0 | 0 |
| result | func, test | typ | 2.768 | 0 | 0 | 0.119 / 0.052 | 0 / 0 | 0 |
| result | func, test | fast | 3.967 | 0 | 0 | 0.062 / 0.019 | 0 / 0 | 0 |

The tool ran one round in 268 s and stopped with every bar met: hold 118 to 0, slow TNS -3.192 to -0.419 ns in each mode (87% recovered), WNS -0.427 to -0.073 ns, cell area 103,074 to 104,881 um2 (+1.8%), router and antenna 0.

signoff passes the same checks on the result as on the baseline (frozen passes too) and fails slack, where seven endpoints are left, and clocks. In clocks the result fails one item more than the baseline:

```
fail port_skew/test/typ_1p20V_25C/hclk: 0.50059 ns (at most 0.5), u_host.transfer_table[0]$_DFFE_PP_/CLK at 0.3646, mean 0.8652; 1 of 761 port registers over
```

The host register sits on the early `hclk` tree and was within 0.5 ns of the mean at the typical corner by less than a picosecond. The useful-skew cells on datapath port registers raise the mean arrival of all port registers, and that pushed it over. The skew move holds each moved register within its cap but does not count the shift of the mean for the others; this is listed in the README's known issues.

## `make test` at commit acbcdac (bars in CI, placement on 4 cores)

`make test` now runs the unit tests and the smoke bench beside the reduced flow, the baseline and its judgement beside the fix, and ends with `make bars BLOCK=ci`, so the critical path is the flow, the fix, the result's judgement and the bars. It was run from a clean clone with an empty `build/` at `nice -n 5`, once at commit 2a4d688 (before the placement change) and once at acbcdac, on the machine shared with other layout runs. Times in seconds:

| step | 2a4d688 | acbcdac |
|---|---|---|
| manifest | 0 | 0 |
| bench, beside the flow | 27 | 49 |
| unit tests, beside the flow | 314 | 320 |
| reduced flow (`start`) | 1,035 | 964 |
| eco-config | 1 | 3 |
| crossings | 2 | 3 |
| faults | 146 | 223 |
| judge of the start | 190 | 308 |
| baseline | 359 | 610 |
| fix (`result`) | 391 | 625 |
| judge of the baseline | 164 | 239 |
| judge of the result | 168 | 239 |
| bars | 1 | 1 |
| whole run | 1,596 (26.6 min) | 1,832 (30.5 min) |
| load average (1 min): at the start, over the run | 0.8, 6 to 36 | 22, 9 to 46 |

In both runs 12 steps passed and `bars` failed on the one bar that the known port-skew issue breaks: the clocks check, where `port_skew/test/typ_1p20V_25C/hclk` fails (0.50059 ns against 0.5) and `port_skew/test/slow_1p08V_125C/hclk` grew from 0.78025 to 0.7858 ns. Every other bar is met. The judge's figures, signoff's figures and every signoff item were the same in both runs and the same as in the run at 77ba398 above, and the two flows' final DEF files are byte-identical. We found no figure that moves from run to run.

Global placement of the reduced block spent most of its time waiting on its own threads: on all 15 cores it took 152 s (656 s of CPU) in the first run and 248 s (747 s of CPU) in the run at 77ba398, against 37 to 43 s (61 to 64 s of CPU) on 4 cores. The whole flow on 4 cores gives a final DEF, netlist and SPEF identical to the flow on 15 cores (compared apart from the SPEF's date), so CI now sets `PLACE_CORES=4` for the stages up to placement and routes on all cores. The detailed router needs the cores: it used the same CPU time (about 25 min) on 4 and on 15.

In the second run the fix took 625 s against 296 s in the run at 77ba398, and its single-threaded database dump 28 s against 10 s: the load average rose from 15 to 44 while it ran, partly from the baseline's reroute beside it, which is the same work as the fix's. The twenty-minute aim was not reached on this machine. Without the unit tests on the critical path and with placement on 4 cores, the critical path of the earlier near-idle run (flow 861 s, fix 403 s, judge 91 s) would come to about 20 minutes, but no run on an idle machine was made. The round limit stays at two: the fix stops after one round (nothing left), so a lower limit would change no figure now, and a second round is spent only when it is needed.

## `make test` at commit 828c2af (port-skew rule and port balance)

From a clean clone with an empty `build/`, at `nice -n 5`, while the full-size run of the same commit and other runs loaded the machine (load average about 20): 13 steps passed and none failed, in 1,541 s (25.7 min). The step times were unit tests 467 s and bench 28 s beside the reduced flow (773 s), the fix 674 s, the judge of the result 93 s and bars under a second.

The tool ran two rounds on the reduced start. In round 1 the port balance put one delay cell (376 ps at the slow corner) in front of the host register tree, and useful skew was allowed again under the port-skew rule. `make bars BLOCK=ci` met all 40 bars:

| bar | start | baseline | result |
|---|---|---|---|
| hold, six scenarios | 118 (39 per test-mode corner, 1 at func fast) | 118 | 0 |
| slew and capacitance | 0 | 0 | 0 |
| slow TNS, func and test | -3.192 ns | -3.193 ns | -0.075 ns (98% recovered) |
| WNS at slow, func and test | -0.427 ns | -0.427 ns | -0.042 ns |
| cell area | 103,074 um2 | 103,074 um2 | 104,769 um2 (+1.6%) |
| router and antenna violations | 0 | 0 | 0 |
| clocks | fails one item | fails one item | passes |
| slack | fails 9 items | fails 9 items | fails 2 items |

Every other signoff check passes on all three. The clocks check now passes on the result, where the baseline fails `port_skew/test/slow_1p08V_125C/hclk` (0.78 ns): the host registers that sat 0.78 ns before the test-mode mean now sit near it. The twenty-minute aim was again not reached on the loaded machine.

## `make test` at commit c623d1f (macro-pin hold floor)

From a clean clone with an empty `build/`, at `nice -n 5`, beside the full-size DRC run (`-j 3`) only: 13 steps passed and none failed, in 1,261 s (21.0 min). The critical path was the reduced flow 665 s, the fix 502 s, the judge of the result 92 s and bars 1 s; the unit tests (379 s) and bench ran beside the flow. `make bars BLOCK=ci` met all 39 bars (the DRC row, which has no bar on this block, no longer counts): hold 118 to 0, slow TNS -3.192 to -0.083 ns in each mode (97%), WNS -0.427 to -0.045 ns, cell area 103,074 to 104,531 um2 (+1.4%), router and antenna 0, clocks passes against the baseline's one failing item, slack fails 2 items against 9. The twenty-minute aim was missed by one minute on a machine that was not idle.

## `make test` at commit b78630f on an idle machine

`.ci/run` with an empty `HOME`, from a clean clone with an empty `build/`, with no other job on the machine (load average 0.8 at the start): 14 steps passed and none failed, in 1,519 s (25.3 min) after the package install. The reduced start, the change list and the result's DEF are identical to those of the run at c623d1f (DEF compared apart from dates and the checkout's path), and `make bars BLOCK=ci` met all 39 bars with the same figures. The new layout dont-touch step passed (33 cells and 14 nets unchanged).

| step | c623d1f, beside a DRC run (s) | b78630f, idle (s) |
|---|---|---|
| unit tests, beside the flow | 379 | 438 |
| reduced flow (`start`) | 665 | 790 |
| of which the macro placer (`2_2_floorplan_macro`) | 81 | 189 |
| baseline, beside the fix | 239 | 335 |
| fix (`result`) | 502 | 635 |
| judge of the result | 92 | 92 |
| whole run | 1,261 | 1,519 |

The idle run was slower than the loaded one. The judge, which is single-threaded, took the same time in both, while the multi-threaded steps took 20 to 30% longer. Most of the flow's difference is the macro placer, which places the one SRAM in 31 to 189 s from run to run with nearly all of it system time. Alone on the idle machine it took 98 s (21 s user, 87 s system), and `strace -f -c` counted 279,551 threads created (`clone3`) in that one step, so it is bound by thread creation and scales badly with whatever else runs. With 1 and 2 cores instead of 4 it took 102 s and placed the SRAM at the same place, so the thread count does not help. Each of the fix's two reroutes took a minute longer than at c623d1f on the same edits. The twenty-minute aim was not met. Placing the SRAM by a script instead of the macro placer would save one to three minutes, but it changes the flow files under the frozen-source manifest, whose digest also names the full-size start; we left the flow as it is.

## CI on the second drop's reduced block (3a8338c)

CI now builds the reduced block of the FFT's second netlist drop, whose one SRAM a script places (`blocks/fft2/flow/ci_macros.tcl`) instead of the macro placer, and it runs the reduced benches of the FFT's first and second drops and of the decoder beside the flow. `.ci/run` in a clean clone of 3a8338c, with an empty build folder and an empty `HOME`, on the 15-core machine while the second drop's full-size flow and a decoder DRC run took most of the cores:

```
ci fft2-ci: 16 steps passed; failed: none
CI time: 589 s
```

| step | 3a8338c, loaded (s) |
|---|---|
| benches: FFT first drop, second drop, decoder (each with its build) | 16, 18, 18 |
| reduced flow (`start`) | 279 |
| unit tests (685), beside the flow | 358 |
| planted faults | 45 |
| baseline, beside the fix | 99 |
| fix (`result`) | 278 |
| judge of the result | 30 |
| whole run | 589 |

`make bars DESIGN=fft2 SIZE=ci` met all 39 bars: test-mode hold 44 per test scenario to 0, area 106,041 to 107,569 um2 (+1.4%), router and antenna 0. The twenty-minute aim is met on a loaded machine; no idle run was made at this commit.

The run shows a loss of coverage. The second drop's reduced block has no setup violation at the first drop's reduced period of 7.6 ns (signoff's func slow WNS +0.443 ns, 6,597 cells after synthesis), so its TNS bars pass with nothing to recover and CI no longer exercises setup recovery end to end, as the first drop's reduced block did (-3.192 ns recovered by 97%). The second drop needs its own reduced period inside the 5 to 10% window; that changes its flow files and so rebuilds its starts.

## The second drop's reduced period (70aefff)

With the reduced block's period moved to 6.6 ns, `.ci/run` in a clean clone of 70aefff, with an empty build folder and an empty `HOME`, passed 16 of 16 steps in 763 s while the second drop's full-size held-out run and a rebuild of its start took most of the cores. `make bars DESIGN=fft2 SIZE=ci` met all 39 bars: slow TNS -2.289 to -0.380 ns in each mode (83%), WNS -0.268 to -0.145 ns, test-mode hold 44 per test scenario to 0, area 108,314 to 109,755 um2 (+1.3%). CI again exercises setup recovery, with less TNS than the first drop's reduced block gave (-3.192 ns). Step times: flow 394 s, unit tests 421 s beside it, fix 322 s, judge of the result 44 s.

## CI of bc8da9b on the CI service

The CI service ran `.ci/run` on bc8da9b (the second drop's held-out record) and passed, printing `CI time: 545 s`. Its step times and its machine's load are not on record here; the service keeps the output only of a run that fails. The 545 s include the decoder's reduced bench (Z = 8), which CI has run beside the flow since 3a8338c.

## `.ci/run` at e25730e on an idle machine

`.ci/run` with `HOME` set to a new empty folder, from a clean clone of e25730e with an empty `build/`, on the 15-core machine with nothing else running (load average 0.7 at the start; the three release runs of release 2.0 had just ended): 16 of 16 steps passed, `CI time: 467 s` (7.8 minutes), exit status 0. The twenty-minute aim is met on an idle machine; the b78630f run of 25.3 minutes above was the first drop's reduced block with the macro placer.

| step | e25730e, idle (s) |
|---|---|
| benches: FFT first drop, second drop, decoder (Z = 8), each with its build | 11, 11, 13 |
| reduced flow (`start`), SRAM placed by script | 231 |
| unit tests (691 passed), beside the flow | 242 |
| planted faults | 29 |
| baseline, beside the fix | 73 |
| fix (`result`) | 204 |
| judge of the result | 30 |
| whole run | 467 |

`make bars DESIGN=fft2 SIZE=ci` met all 39 bars with the figures of the 70aefff run: slow TNS -2.289 to -0.380 ns in each mode (83%), test-mode hold 44 per test scenario to 0, area 108,314 to 109,755 um2 (+1.3%).

## `.ci/run` at b5ca312 with signoff's gate simulation

After CI gained the `gatesim` step (signoff's gate simulation of the bench on the reduced result's synthesized and final netlists), `.ci/run` in a clean clone of b5ca312 with an empty build folder and a new empty `HOME` passed 17 of 17 steps, `CI time: 475 s`, exit status 0. The machine ran two full-size signoff jobs of the first FFT start at a lower priority beside it. The new step took 16 s beside the judge of the result; on the bench of e25730e the same check fails 0 of 24 (`runs/release-2.0-fft2.md`).

## `.ci/run` at 85fd0b1, beside a full-size release

With the hold rule for refused chains, `.ci/run` in a clean clone of 85fd0b1 with an empty build folder and a new empty `HOME` passed 17 of 17 steps, `CI time: 1434 s`, exit status 0. The machine was not idle: the second FFT drop's full-size stock flow (`make release` of 85fd0b1) ran beside it from start to end (load average 16 to 18 on 15 cores), so the time says nothing about the twenty-minute aim, for which the idle figures above stand. The reduced flow took 836 s and the unit tests (696 passed) 1,038 s. `make bars DESIGN=fft2 SIZE=ci` met all 39 bars with the same figures as before: slow TNS -2.289 to -0.380 ns (83%), test-mode hold 44 to 0, area +1.3%.

## `.ci/run` at d1ab332 on an idle replacement machine

`.ci/run` in a clean clone of d1ab332 (the tool of 85fd0b1) with an empty build folder and a new empty `HOME`, with nothing else running (load average 0.65 at the start): 17 of 17 steps passed, `CI time: 1141 s` (19.0 minutes), exit status 0. Every step took two to three times as long as at e25730e, the stock flow too, which runs no code of the tool:

| step | e25730e, idle (s) | d1ab332, idle (s) |
|---|---|---|
| reduced flow (`start`) | 231 | 680 |
| unit tests, beside the flow | 242 | 691 |
| baseline | 73 | 153 |
| fix (`result`) | 204 | 400 |
| judge of the result | 30 | 55 |
| whole run | 467 | 1141 |

The machine was replaced between the two runs, and the stock flow's threefold time points to a slower machine; no benchmark was run on both. The fix made 139 edits, with the same change list as the 85fd0b1 run above (SHA-256 beginning aa4ce373d996a62e), and the bars were the same 39 of 39. The aim of twenty minutes is met here with one minute to spare.

## `.ci/run` at d8c70a2 with a closure round, on a loaded machine

CI now runs the reduced fix through the stock flow's `eco` stage (`make flow-eco`) with three rounds, so that one closure round runs after round 2 meets every bar. `.ci/run` in a clean clone of d8c70a2 with an empty build folder and a new empty `HOME` passed 17 of 17 steps in 2,104 s (35 minutes), exit status 0. The machine was heavily loaded: eight KLayout DRC runs, two full-size fixes and their judges ran beside it (load average 40 to 56 on 15 cores), so the time says nothing about the twenty-minute aim. The stock flow took 904 s, the unit tests 1,112 s (beside the flow) and the fix 965 s.

| round | edits | worst WNS | TNS sum | hold | area um2 | decision |
|---|---|---|---|---|---|---|
| 1 | 139 | -0.159 | -0.873 | 24 | 109,749.4 | accepted |
| 2 | 15 | -0.149 | -0.783 | 0 | 109,885.5 | accepted, every bar met |
| 3 | 7 | -0.126 | -0.677 | 0 | 109,889.1 | accepted on slow setup TNS |

Round 3 kept three moves, a driver clone, two buffer removals and one hold cell. `make bars DESIGN=fft2 SIZE=ci` met all 39 bars: 85% of the slow TNS recovered (83% before closure), WNS -0.268 to -0.126 ns, test-mode hold to 0, area +1.5%. The six setup endpoints left are in one multiplier's output register, each with the reason `setup_trade` and a bound of +0.93 to +1.04 ns, so the report counts them as within reach of the moves.

## `.ci/run` at 67dcf2d, after release 3.0

`.ci/run` in a clean clone of 67dcf2d (release 3.0's tool with `cells.dont_use` written by `make eco-config`) with an empty build folder and a new empty `HOME` passed 17 of 17 steps, `CI time: 1300 s` (21.7 minutes), exit status 0. The machine was shared with signoff's LVS and gate simulation of the release results and a KLayout DRC run (load average 8 to 26 on 15 cores). The stock flow took 677 s, the unit tests 723 s beside it (903 passed) and the fix 565 s. The rounds are those of d8c70a2 above, edit for edit (139, 15 and 7), and `make bars` met all 39 bars with 85% of the slow TNS recovered. The run configuration held the four masters of `cells.dont_use`, and no edit uses one of them, so the table changed nothing there. The twelve unit tests of `cells.dont_use` came in the next commit and did not run in this CI.

## `.ci/run` at b2ce2ac, after the FFT relayout

`.ci/run` in a clean clone of b2ce2ac with an empty build folder and a new empty `HOME` passed all 18 steps in 914 s (15.2 minutes), exit status 0, while full-size reset-skew simulations shared the machine. New since the last record: the RTL of both FFT drops after the reset mend, so the reduced start is new (stock flow 526 s), the benches' reset tests (19 of 19 on the first drop, 26 of 26 on the second, 108 and 110 s with their builds) and the reduced reset-skew sweep of both drops (429 s, beside the flow). The unit tests passed 915 of 915 in 707 s.

The fix stopped after two rounds with `nothing_left`: 96 and 19 edits, slow TNS -2.480 to 0 ns in each mode (100%), WNS -0.220 to +0.002 ns, test-mode hold 45 per slow scenario to 0, area 107,051 to 108,385 um2 (+1.2%). `make bars` met 39 of 39. The new reduced start closes in its second round, so CI no longer runs a closure round, which the README lists as a known issue.
