# Release 3.0 on the decoder

Release 3.0 is commit 219855e (package version 3.0.0). This run is `make release DESIGN=ldpc SIZE=full` (`scripts/release.sh ldpc full`) in a fresh clone of that commit at `/work/rel3-ldpc`, with `build/` linked to an empty folder under `/var/cache`. Only the stock flow's start folder was put in first, hard-linked from release 2.0's build of the same start, so `make start` found its input digest unchanged and took 2 s. The hashes are those of "Decoder full-size start and baseline" (`runs/ldpc-full-start.md`). The FFT's two release runs (`runs/release-3.0-fft2.md`, `runs/release-3.0-fft.md`) ran beside it, together with KLayout DRC runs and a reduced-block flow, with a load average of 40 to 67 on 15 cores, so every step time is that of a shared machine.

```
37a3f40f366f78e443db5677a534d51862323794d5416cf24fa04e4edfa60a05  6_final.v
95baddaba0b23437e268c3caa394d96ea753e820171f44ab16b499cc7515dea3  6_final.def
ca09f7b9bd589b2bec2bec4f5fa94314163ec6fd6efc38a76cdd9238bf4bee22  6_final.spef
```

The run configuration differs from the package's defaults in the two keys of the release's run limits, `max_rounds = 7` and `time_limit_min = 240.0` (specification, Budgets). Every other key is the block's frozen description (`blocks/ldpc/block.toml`) or the package's default.

`build/release/ldpc-full/release.out` ends with:

```
bars ldpc-full: 40 of 40 met
release ldpc-full: 13 steps passed; failed: none
release ldpc-full: exit status 0
```

## Steps

| step | seconds | done at (min:s) |
|---|---|---|
| start (digest unchanged) | 2 | 0:04 |
| judge of the start | 442 | 7:29 |
| baseline (empty change list) | 724 | 12:11 |
| DRC of the start (kit's main rules) | 1,077 | 18:04 |
| judge of the baseline | 598 | 22:09 |
| DRC of the baseline | 1,081 | 30:12 |
| fix (`result`) | 6,820 | 125:51 |
| dont-touch check of the result | 5 | 125:56 |
| judge of the result | 201 | 129:12 |
| DRC of the result | 570 | 135:21 |
| bars | 0 | 135:21 |

## Rounds

| round | edits | worst WNS | TNS sum | failing slow endpoints | hold | slew+cap | area um2 | seconds | decision |
|---|---|---|---|---|---|---|---|---|---|
| 0 | | -0.476 | -286.682 | 393 | 24 | 6 | 391,017.7 | | start |
| 1 | 260 | -0.389 | -105.369 | 385 | 2 | 2 | 393,374.6 | 1,903 | accepted |
| 2 | 108 | -0.145 | -45.811 | 281 | 0 | 4 | 395,452.1 | 1,422 | accepted |
| 3 | 54 | -0.139 | -14.290 | 194 | 0 | 0 | 397,277.4 | 889 | accepted, every bar met |
| 4 | 30 | -0.079 | -1.280 | 27 | 0 | 0 | 398,293.5 | 1,364 | accepted on slow setup TNS |
| 5 | 8 | -0.103 | -4.162 | 96 | 0 | 0 | 398,496.7 | 668 | rejected |
| 6 | 5 | -0.103 | -4.414 | 98 | 0 | 0 | 398,436.8 | 471 | rejected, run stops (`rejected_twice`) |

The fix stopped after 114 minutes on the stop rule `rejected_twice`, before its round limit of 7 and far from its time limit of 240 minutes. Every round's figures equal those of the decoder's first closure run (`runs/ldpc-full-closure-1.md`, db33c8c), whose planner and apply are the same code, so the fix repeats itself from the same start; only the round times differ.

Round 3 met every bar, as release 2.0's last round did. Round 4 is the closure round that the run keeps. It took the failing endpoints per slow scenario from 194 to 27 with 22 useful-skew cells, one skew-across-stages candidate of 3 cells, two moves and one upsize. Rounds 5 and 6 lost about 25 ps at some 70 read-data registers of the APP and message macros that none of their edits touched, as in the first closure run. The cause is traced in `runs/ldpc-closure-round-loss.md`: every replay of round 4's change list reroutes the clock port net `clk`, whose wire apply means to keep, and the new route brings the register clock tree about 24 ps earlier than in round 4's database, which had been routed twice around an antenna diode. Round 5's exclusion list (`rounds/5/excluded.json`) holds two edits, among them a move whose reroute region held `u_app.g_macro[1].u_ram.read_data[1]`, the data net of a regressed endpoint (27.9 ps lost).

Of the 452 edits, 210 are useful-skew cells, 198 hold-delay cells, 12 load splits, 10 antenna diodes, 7 load isolations, 5 buffers beside macro pins, 4 upsizes, 3 skew-across-stages cells, 2 moves and 1 driver resize. Two SRAM input pins learned a hold loss over the 66 ps of guard band and margin in round 1 (at the learned cap of 100 ps), and later rounds planned them with it.

## Bars

`make bars DESIGN=ldpc SIZE=full` on the release's reports (start, baseline and result judged by signoff and the OpenSTA judge in fresh processes):

| bar | where | start | baseline | result | met |
|---|---|---|---|---|---|
| hold | func slow, typ, fast | 8, 6, 8 | 8, 6, 8 | 0, 0, 0 | yes |
| hold | bist slow, typ, fast | 0, 0, 2 | 0, 0, 2 | 0, 0, 0 | yes |
| slew / capacitance | func and bist slow | 3 / 0 each | 3 / 0 each | 0 / 0 | yes |
| slew / capacitance | typ and fast | 0 / 0 | 0 / 0 | 0 / 0 | yes |
| slow TNS, 80% recovered | func and bist | -143.340 ns each | -142.866 ns | -0.640 ns (99.6%) each | yes |
| WNS no worse than start | func and bist slow | -0.476 ns | -0.475 ns | -0.079 ns | yes |
| WNS no worse than start | typ; fast | 1.521; 2.500 ns | 1.521; 2.500 ns | 1.716; 2.630 ns | yes |
| cell area, +3% at most | um2 | 391,279 | 391,279 | 398,609 (+1.9%) | yes |
| router violations | signoff | 0 | 0 | 0 | yes |
| antenna violations | nets | 0 | 0 | 0 | yes |
| logic | equiv and frozen | pass, n/a | pass, n/a | pass, pass | yes |
| checks no worse than the baseline | clocks, constrained, corners, crossings, exceptions, grid, macros, parasitics, placement, routing, sdc, size, structure | pass | pass | pass | yes |
| checks no worse than the baseline | electrical | fail (2) | fail (2) | pass | yes |
| checks no worse than the baseline | slack | fail (6) | fail (6) | fail (2) | yes |
| DRC no worse than the baseline | kit's main rules | pass | pass | pass | yes |

No hold endpoint was excused as unfixable. The layout dont-touch check passes, with its 3 dont-touch cells and 1 dont-touch net unchanged.

## Setup endpoints left

signoff's slack check fails in two items, setup at the slow corner in each mode: `-0.078654 ns ... u_bist_app.expect_due$_DFF_PN0_/Q to u_bist_app.fail$_DFFE_PN0P_/D; 27 of 3764 endpoints miss, by 0.6402 ns in all` (func; bist alike). The tool's report gives the same 27 endpoints per slow scenario, each with its bound (specification, Planning, Bound):

| group | endpoints | worst slack | bound | out of reach | reason of the rest |
|---|---|---|---|---|---|
| `u_app.read_data` | 15 | -0.078 ns | -0.011 to +0.007 ns | 11 | `no_room` (4) |
| `u_message.read_data` | 11 | -0.014 ns | -0.014 to -0.000 ns | 11 | |
| `u_bist_app.fail` | 1 | -0.079 ns | +2.689 ns | 0 | `regressed` |

Every read-data bound is limited by `skew_cell`. These registers take an SRAM's output directly, after a clock-to-output of 5.49 ns in the 5.6 ns period at the slow corner, and useful skew has already put its 350 ps on their clock. The four `no_room` endpoints have bounds of +0.5 to +7.3 ps, within the tool's reach only by a move that found no free site. The bound takes the read-data wire as zero where a free site touches the register, which is optimistic behind a macro pin (README, known issues), so these four may be out of reach too. The BIST's `fail` register is a logic path. Round 5's move for it went on the exclusion list, and its later candidates were refused as `regressed`.

## Against release 2.0

| figure | release 2.0 (`runs/release-2.0-ldpc.md`) | release 3.0 |
|---|---|---|
| slow TNS per mode | -7.671 ns (95%) | -0.640 ns (99.6%) |
| slow WNS | -0.138 ns | -0.079 ns |
| failing setup endpoints per slow scenario | 183 | 27 (22 out of reach) |
| cell area | +1.4% | +1.9% |
| fix | 18 min, 3 rounds, `nothing_left` | 114 min, 6 rounds, `rejected_twice` |

## signoff's power, gatesim and lvs

`make power`, `make gatesim` and `make signoff-lvs` with `VARIANT=result` ran signoff's `power`, `ir`, `gatesim` and `lvs` on the result after the release, from the release clone, each with its own `--out`. Release 2.0's figures are those of its record.

| check | release 2.0 result | release 3.0 result |
|---|---|---|
| power (decode workload at 5.6 ns, 63,767 ns, typical corner) | 77.75 mW | 78.48 mW |
| of which clock power; macros | 26.86 mW; 7.90 mW | 27.56 mW; 7.90 mW |
| IR drop, static | 0.261% (3.128 mV) | 0.261% (3.133 mV) |
| gatesim (`make gatesim`) | pass, 16 of 16 | pass, 16 of 16 |
| lvs (`make signoff-lvs`, SRAMs as black boxes) | pass, 11 of 11 | pass, 11 of 11, 399 s |

The result draws 0.9% more than release 2.0's and 4.7% more than the baseline (74.95 mW), nearly all of the difference in the clock network, where the 210 useful-skew cells and 3 skew-across-stages cells sit. No bar bounds power.

## Not run

Peak memory was not sampled in this run (4.1 GB for the fix in `runs/ldpc-full-closure-1.md`). The kit's density and extra DRC rules were not run on this result.
