# Release 3.0 on the first FFT start

Release 3.0 is commit 219855e (package version 3.0.0). This run is `make release DESIGN=fft SIZE=full` (`scripts/release.sh fft full`) in a fresh clone of that commit at `/work/rel3-fft`, with `build/` linked to an empty folder under `/var/cache`. Only the stock flow's start folder was put in first, hard-linked from the build of the same start that `runs/fft-full-main.md` made, so `make start` found its input digest unchanged and took 1 s. The hashes are those of that start. The decoder's and the second drop's release runs (`runs/release-3.0-ldpc.md`, `runs/release-3.0-fft2.md`) ran beside it for its first two hours, together with KLayout DRC runs and a reduced-block flow, with a load average of 40 to 67 on 15 cores, later 15 to 26.

```
723320516656233bdf36815061b58e6581276a3229d695de9de3ec9f2770f062  6_final.v
993da00b129a199d11873c5281693df9e392981eca766e2ee8f21fdf6ba4822c  6_final.def
4467d4303acba648942fd23e3fd27ad204eca8d3cb9624f10f94bed545218c2b  6_final.spef
```

The run configuration differs from the package's defaults in the two keys of the release's run limits, `max_rounds = 7` and `time_limit_min = 240.0` (specification, Budgets). Every other key is the block's frozen description (`blocks/fft/block.toml`) or the package's default.

`build/release/fft-full/release.out` ends with:

```
bars fft-full: 40 of 40 met
release fft-full: 13 steps passed; failed: none
release fft-full: exit status 0
```

## Steps

| step | seconds | done at (min:s) |
|---|---|---|
| start (digest unchanged) | 1 | 0:03 |
| judge of the start | 544 | 9:12 |
| baseline (empty change list) | 815 | 13:43 |
| judge of the baseline | 995 | 30:18 |
| DRC of the start, of the baseline (kit's main rules) | 2,653, 2,477 | 44:21, 55:00 |
| fix (`result`) | 9,773 | 176:36 |
| dont-touch check of the result | 6 | 176:42 |
| judge of the result | 210 | 180:06 |
| DRC of the result | 1,307 | 198:23 |
| bars | 0 | 198:23 |

## Rounds

| round | edits | worst WNS | TNS sum | failing slow endpoints | hold | slew+cap | area um2 | seconds | decision |
|---|---|---|---|---|---|---|---|---|---|
| 0 | | -0.892 | -96.283 | 113 | 367 | 10 | 413,015.5 | | start |
| 1 | 558 | -0.310 | -16.162 | 55 | 24 | 0 | 417,444.5 | 2,535 | accepted |
| 2 | 75 | -0.163 | -3.943 | 29 | 0 | 0 | 418,019.6 | 2,431 | accepted, every bar met |
| 3 | 25 | -0.126 | -2.334 | 23 | 0 | 0 | 418,126.7 | 1,387 | accepted on slow setup TNS |
| 4 | 20 | -0.050 | -0.617 | 15 | 0 | 0 | 418,172.0 | 693 | accepted on slow setup TNS |
| 5 | 13 | -0.021 | -0.067 | 2 | 0 | 0 | 418,150.3 | 850 | accepted on slow setup TNS |
| 6 | 9 | -0.019 | -0.072 | 3 | 0 | 0 | 418,173.8 | 976 | rejected on failing slow endpoints |
| 7 | 8 | -0.051 | -0.244 | 6 | 0 | 0 | 418,164.8 | 755 | rejected, run stops (`rejected_twice`) |

The fix ran its whole round limit of 7 and stopped after 163 minutes with `rejected_twice`, the stop rule that the seventh round met, far from its time limit of 240 minutes. Rounds 1 to 5 have the figures of the first run of the closure code on this start (`runs/fft-full-closure-heldout.md`, 9771675, same planner and apply), which its limit of 5 rounds ended. Round 6 gained 2 ps of WNS but failed one endpoint more, and round 7 lost 30 ps, so the run keeps round 5. The first two rounds took 40 to 42 minutes each while three fixes shared the machine, and the closure rounds 12 to 23 minutes, so the fix time measures the load as much as the tool.

The three closure rounds kept took the failing endpoints per slow scenario from 29 to 2. Of the 691 edits, 413 are hold-delay cells, 87 buffer removals, 74 useful-skew cells, 53 antenna diodes, 20 load isolations, 20 moves, 10 upsizes, 5 buffers beside macro pins, 4 load splits, 3 port-balance cells and 2 driver clones. No macro pin lost more than the 66 ps of guard band and margin (largest 51.2 ps).

## Bars

`make bars DESIGN=fft SIZE=full` on the release's reports (start, baseline and result judged by signoff and the OpenSTA judge in fresh processes):

| bar | where | start | baseline | result | met |
|---|---|---|---|---|---|
| hold | func slow, typ, fast | 0, 0, 2 | 0, 0, 2 | 0, 0, 0 | yes |
| hold | test slow, typ, fast | 121, 121, 123 | 121, 121, 123 | 0, 0, 0 | yes |
| slew / capacitance | func and test slow | 5 / 0 each | 5 / 0 each | 0 / 0 | yes |
| slew / capacitance | typ and fast | 0 / 0 | 0 / 0 | 0 / 0 | yes |
| slow TNS, 80% recovered | func and test | -48.142 ns each | -48.221 ns | -0.033 ns (99.9%) each | yes |
| WNS no worse than start | func and test slow | -0.892 ns | -0.894 ns | -0.021 ns | yes |
| WNS no worse than start | func, test typ | 3.102, 3.102 ns | 3.099, 3.099 ns | 3.285, 3.280 ns | yes |
| WNS no worse than start | func, test fast | 4.875, 4.879 ns | 4.876, 4.881 ns | 4.711, 4.708 ns | yes |
| cell area, +3% at most | um2 | 413,250 | 413,250 | 418,673 (+1.3%) | yes |
| router violations | signoff | 0 | 0 | 0 | yes |
| antenna violations | nets | 0 | 0 | 0 | yes |
| logic | equiv and frozen | pass, n/a | pass, n/a | pass, pass | yes |
| checks no worse than the baseline | constrained, corners, crossings, exceptions, grid, macros, parasitics, placement, routing, sdc, size, structure | pass | pass | pass | yes |
| checks no worse than the baseline | clocks | fail (3) | fail (3) | pass | yes |
| checks no worse than the baseline | electrical | fail (2) | fail (2) | pass | yes |
| checks no worse than the baseline | slack | fail (9) | fail (9) | fail (2) | yes |
| DRC no worse than the baseline | kit's main rules | pass | pass | pass | yes |

No hold endpoint was excused as unfixable. The layout dont-touch check passes: 33 dont-touch cells and 14 dont-touch nets unchanged, 10 cell inputs driven by new cells, and 2 dont-touch nets rerouted with another wire length.

## Setup endpoints left

signoff's slack check fails in two items, setup at the slow corner in each mode: `-0.020535 ns ... g_stage[5].u_bf.out_im[1]$_DFFE_PN0P_/Q to g_stage[5].g_mul.u_mul.out_re[1]$_DFFE_PN0P_/D; 2 of 2577 endpoints miss, by 0.03334 ns in all` (func; test alike). The tool's report gives the same two endpoints per slow scenario:

| group | endpoints | worst slack | bound | out of reach | reason |
|---|---|---|---|---|---|
| `g_stage.g_mul.u_mul.out_re` | 2 (`g_stage[5]`, bits 0 and 1) | -0.021 ns | +0.983 and +1.000 ns | 0 | `port_skew` |

Both are unresolved, not out of reach. Their bounds are near +1 ns and limited by `skew_cell`, so useful skew on their capture clock would close them, but the port-skew rule refused it.

## Against release 2.0

| figure | release 2.0 (`runs/release-2.0-fft.md`) | release 3.0 |
|---|---|---|
| slow TNS per mode | -1.610 ns (97%) | -0.033 ns (99.9%) |
| slow WNS | -0.174 ns | -0.021 ns |
| failing setup endpoints per slow scenario | 22 | 2 (both unresolved, `port_skew`) |
| cell area | +1.2% | +1.3% |
| fix | 17 min, 2 rounds, `nothing_left` | 163 min, 7 rounds, `rejected_twice` |

## signoff's power, gatesim and lvs

Run after the release from the release clone, each with its own `--out` (`make power`, `make gatesim`, `make signoff-lvs` with `VARIANT=result`). Release 2.0's figures are those of its record.

| check | release 2.0 result | release 3.0 result |
|---|---|---|
| power (workload test at 9.6 ns, 39,478 ns of activity, typical corner) | 92.27 mW | 92.32 mW |
| of which clock power; macros | 11.47 mW; 49.66 mW | 11.50 mW; 49.66 mW |
| IR drop, static | 0.276% (3.308 mV) | 0.275% (3.303 mV) |
| gatesim | pass, 18 of 18 | pass, 18 of 18 |
| lvs (SRAMs as black boxes) | pass, 15 of 15 | pass, 15 of 15, 1,221 s |

The result draws 0.05% more than release 2.0's and 0.4% more than the baseline (91.93 mW). No bar bounds power.

## Not run

Peak memory was not sampled in this run (5.1 GB for the fix in `runs/fft-full-closure-heldout.md`). The kit's density and extra DRC rules were not run on this result.
