# Release 3.0 on the FFT's second netlist drop

Release 3.0 is commit 219855e (package version 3.0.0). This run is `make release DESIGN=fft2 SIZE=full` (`scripts/release.sh fft2 full`) in a fresh clone of that commit at `/work/rel3-fft2`, with `build/` linked to an empty folder under `/var/cache`. Only the stock flow's start folder was put in first, hard-linked from an earlier build of the same start, so `make start` found its input digest unchanged and took 2 s. The hashes below are those of "FFT second drop: full-size start and baseline" (`runs/fft2-full-start.md`). The decoder's and the first FFT start's release runs (`runs/release-3.0-ldpc.md`, `runs/release-3.0-fft.md`) ran beside it from their own clones, together with KLayout DRC runs and a reduced-block flow, with a load average of 40 to 67 on 15 cores, so every step time is that of a shared machine.

```
6e547b4d73a3b19d71d878c5ee8d0a7a590fcecae9b69faeb00b10c3be2f3960  6_final.v
445acfca59fed34017c19d71d26d06c4be40249418e0f39a18ac0d424bd172d5  6_final.def
ee535849e16166128b234b756d806e5a0ce3d79151622e9c81e6a41e781bfcc3  6_final.spef
```

The run configuration differs from the package's defaults in the two keys of the release's run limits, `max_rounds = 7` and `time_limit_min = 240.0` (specification, Budgets). Every other key is the block's frozen description (`blocks/fft2/block.toml`) or the package's default.

`build/release/fft2-full/release.out` ends with:

```
bars fft2-full: 40 of 40 met
release fft2-full: 13 steps passed; failed: none
release fft2-full: exit status 0
```

## Steps

| step | seconds | done at (min:s) |
|---|---|---|
| start (digest unchanged) | 2 | 0:04 |
| judge of the start | 526 | 8:53 |
| baseline (empty change list) | 809 | 13:36 |
| judge of the baseline | 980 | 29:56 |
| DRC of the start, of the baseline (kit's main rules) | 2,595, 2,492 | 43:22, 55:08 |
| fix (`result`) | 3,936 | 79:12 |
| dont-touch check of the result | 8 | 79:20 |
| judge of the result | 644 | 89:56 |
| DRC of the result | 1,817 | 109:29 |
| bars | 0 | 109:29 |

## Rounds

| round | edits | worst WNS | TNS sum | failing slow endpoints | hold | slew+cap | area um2 | seconds | decision |
|---|---|---|---|---|---|---|---|---|---|
| 0 | | -0.872 | -4.148 | 19 | 404 | 6 | 401,241.9 | | start |
| 1 | 432 | -0.193 | -0.385 | 1 | 25 | 0 | 405,462.2 | 2,299 | accepted |
| 2 | 97 | +0.020 | 0 | 0 | 0 | 0 | 406,062.7 | 1,521 | accepted, every bar met |

After round 2 every bar was met and no setup endpoint failed at a slow corner, so the fix stopped with `nothing_left` after 65 minutes, well inside its round limit. No closure round was needed. Every round's figures equal those of the first run of the closure code on this start (`runs/fft2-full-closure-heldout.md`, 7fcedd0), whose planner and apply are the same code; only the round times differ. The rounds took 38 and 25 minutes on this machine, against 9 and 7 minutes in release 2.0 with the same kinds of edit, so the fix time here measures the load more than the tool.

Of the 529 edits, 414 are hold-delay cells, 69 antenna diodes, 18 buffer removals, 12 load isolations, 9 load splits, 3 port-balance cells, 2 upsizes, 1 buffer beside a macro pin and 1 useful-skew cell. Three SRAM input pins learned a hold loss over the 66 ps of guard band and margin in round 1 (largest 72.3 ps), and round 2 planned them with it.

The report's only violations left are the six fanout entries of `place13105/X` (24 loads against 8, reason `no_candidate`), a net that the start had over its limit and whose remaining loads after round 1's split are antenna diodes. Fanout is not one of the bars, and signoff's electrical check passes the result.

## Bars

`make bars DESIGN=fft2 SIZE=full` on the release's reports (start, baseline and result judged by signoff and the OpenSTA judge in fresh processes):

| bar | where | start | baseline | result | met |
|---|---|---|---|---|---|
| hold | func slow, typ, fast | 0, 1, 3 | 0, 1, 3 | 0, 0, 0 | yes |
| hold | test slow, typ, fast | 132, 133, 135 | 132, 133, 135 | 0, 0, 0 | yes |
| slew / capacitance | func and test slow | 1 / 1 each | 1 / 1 each | 0 / 0 | yes |
| slew / capacitance | func and test typ | 0 / 1 each | 0 / 1 each | 0 / 0 | yes |
| slew / capacitance | fast | 0 / 0 | 0 / 0 | 0 / 0 | yes |
| slow TNS, 80% recovered | func and test | -2.074 ns each | -2.072 ns | 0.000 (100%) each | yes |
| WNS no worse than start | func and test slow | -0.872 ns | -0.872 ns | +0.020 ns | yes |
| WNS no worse than start | func, test typ | 2.859, 2.885 ns | 2.859, 2.887 ns | 2.670, 2.673 ns | yes |
| WNS no worse than start | func, test fast | 4.285, 4.301 ns | 4.285, 4.301 ns | 4.139, 4.142 ns | yes |
| cell area, +3% at most | um2 | 401,465 | 401,465 | 406,661 (+1.3%) | yes |
| router violations | signoff | 0 | 0 | 0 | yes |
| antenna violations | nets | 0 | 0 | 0 | yes |
| logic | equiv and frozen | pass, n/a | pass, n/a | pass, pass | yes |
| checks no worse than the baseline | constrained, corners, crossings, exceptions, grid, macros, parasitics, placement, routing, sdc, size, structure | pass | pass | pass | yes |
| checks no worse than the baseline | clocks | fail (3) | fail (3) | pass | yes |
| checks no worse than the baseline | electrical | fail (6) | fail (6) | pass | yes |
| checks no worse than the baseline | slack | fail (10) | fail (10) | pass | yes |
| DRC no worse than the baseline | kit's main rules | pass | pass | pass | yes |

No hold endpoint was excused as unfixable. signoff's slack check passes on the result, so no setup endpoint is left to bound. The layout dont-touch check passes: 40 dont-touch cells and 17 dont-touch nets unchanged, 11 cell inputs driven by new cells, and 2 dont-touch nets rerouted with another wire length.

## signoff's power, gatesim and lvs

`make power`, `make gatesim` and `make signoff-lvs` with `VARIANT=result` ran signoff's `power`, `ir`, `gatesim` and `lvs` on the result after the release, from the release clone, each with its own `--out`. Release 2.0's figures are those of its record.

| check | release 2.0 result | release 3.0 result |
|---|---|---|
| power (workload test at 9.0 ns, `hclk` at the same period, 37,011 ns of activity, typical corner) | 98.27 mW | 98.28 mW |
| of which clock power; macros | 12.22 mW; 52.99 mW | 12.22 mW; 52.99 mW |
| IR drop, static | 0.251% (3.014 mV) | 0.251% (3.014 mV) |
| gatesim (`make gatesim`) | pass, 24 of 24 | pass, 24 of 24, 680 s |
| lvs (`make signoff-lvs`, SRAMs as black boxes) | pass, 15 of 15 | pass, 15 of 15, 1,011 s |

The two results draw the same power within 0.01 mW, 0.08% more than the baseline (98.20 mW). No bar bounds power.

## Not run

Peak memory was not sampled in this run (4.9 GB for the fix in `runs/fft2-full-closure-heldout.md`). The kit's density and extra DRC rules were not run on this result.
