# FFT second drop after the reset mend: release run

`make release DESIGN=fft2 SIZE=full` ran in a clean clone of commit 4cac278 (package 3.1.0.dev0) on the new start (`runs/fft2-full-start.md`), with its build folder empty but for the stock flow's start, hard-linked from the period run p9.0 with the same input digest. The first drop's release run and a helper's gate-level simulations shared the machine (load average 35 to 52 on 15 cores). The defaults of a release applied: 7 rounds and 240 minutes at most.

## Steps

| step | time | result |
|---|---|---|
| baseline, judge of the start, judge of the baseline | 9, 16, 12 min | pass |
| DRC, main rules, start | 49 min | pass |
| DRC, main rules, baseline | 40 min | **fail** on the GDS merge (see `runs/fft-full-relayout.md`); rerun by hand after the fix: pass (22 min) |
| fix (`make result`) | 103 min, 7 rounds, `round_limit` | pass |
| dont-touch, judge of the result, DRC of the result | 0.1, 3, 17 min | pass |
| bars | | 40 of 40 met, after the baseline's DRC was rerun |
| signoff `power`, `ir`, `gatesim` on the result | 10, 8 min | pass, 98.77 mW |
| signoff `lvs` on the result (`make signoff-lvs`, after the release) | 13 min | pass, SRAMs as black boxes |

`make release` exited 1, on the failed baseline DRC step alone. The cause and the mend are the first drop's: the hard-linked start's layer technology named the period run's folder (`p9.0`), so the baseline's GDS lost its vias, and `stream_gds.sh` did not stop on the merge's 193,298 warnings.

## Rounds

| round | edits | worst WNS | TNS sum | hold | slew+cap | area um2 | seconds | decision |
|---|---|---|---|---|---|---|---|---|
| 0 | 0 | -0.758 | -34.835 | 408 | 28 | 403,637 | | start |
| 1 | 70 | -0.514 | -7.053 | 399 | 0 | 403,762 | 978 | accepted |
| 2 | 436 | -0.415 | -1.792 | 27 | 0 | 408,302 | 2014 | accepted |
| 3 | 67 | -0.286 | -1.809 | 0 | 0 | 408,879 | 870 | accepted |
| 4 | 25 | -0.106 | -0.603 | 0 | 0 | 409,028 | 520 | accepted (closure) |
| 5 | 10 | -0.107 | -1.048 | 0 | 0 | 409,087 | 606 | rejected |
| 6 | 15 | -0.183 | -0.381 | 0 | 0 | 409,118 | 726 | accepted (closure) |
| 7 | 5 | -0.067 | -0.255 | 0 | 0 | 409,109 | 393 | accepted (closure); stop `round_limit` |

Round 1 cleared the slew and capacitance violations with 70 edits and left most hold violations, and round 2 took most of the hold chains (436 edits, 2,014 s, the longest round). Why round 1 planned so few hold chains was not looked into. The bars were met from round 3 on; rounds 4 to 7 are closure.

## Bars

| bar | start | baseline | result |
|---|---|---|---|
| hold, worst scenario (test) | 136 | 136 | 0 |
| slew / capacitance, func slow | 9 / 4 | 9 / 4 | 0 / 0 |
| slow TNS, func / test | -17.452 / -17.336 | -17.478 / -17.364 | -0.128 (99.3%) |
| slow WNS, each mode | -0.757 | | -0.067 |
| cell area | 403,898 um2 | 403,898 | 409,610 (+1.4%) |
| router, antenna | 0, 0 | 0, 0 | 0, 0 |
| signoff checks failing | slack, clocks, electrical | the same | slack (2 items) |
| DRC, main rules | pass | pass (rerun) | pass |

signoff's electrical check passes on the result, so the second drop's capacitance violations are gone by signoff's count too.

## Setup endpoints left

Four per slow scenario, the same in both modes, each with the tool's bound:

| endpoint | slack | bound | reason |
|---|---|---|---|
| `g_stage[1].u_bf.out_im[3]` | -0.0665 ns | +1.150 ns | `regressed` |
| `g_stage[1].u_bf.out_im[11]` | -0.0580 ns | +1.075 ns | `port_skew` |
| `g_stage[1].g_mul.u_mul.out_re[2]` | -0.0017 ns | +1.902 ns | `round_limit` |
| `g_stage[1].g_mul.u_mul.out_re[3]` | -0.0013 ns | +1.924 ns | `round_limit` |

All four are within the tool's reach by their bounds, and the run ended on its round limit.

## Not run

The kit's extra DRC deck was not run on any of the three layouts.
