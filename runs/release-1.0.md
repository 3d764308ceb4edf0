# Release 1.0 on the full-size FFT

Release 1.0 is commit 91ad4a7 (package version 1.0.0). Its run was made with `scripts/release.sh full` (`make release BLOCK=full`) in a fresh clone of that commit at `/work/release`, with `build/` linked to an empty folder under `/var/cache`, on the 15-core machine with no other layout run. The fix ran from the clone (`PYTHONPATH` set to it by the script), with a time limit of 105 minutes and at most four rounds, as in the fourth attempt of `runs/fft-full-eco.md`.

## Start

`make start BLOCK=full` took 57 minutes (78 beside two other flows when the start was frozen). The rebuilt start equals the frozen one of `runs/fft-full-start.md`:

| output | comparison | result |
|---|---|---|
| `1_2_yosys.v`, `6_final.v`, `6_final.def`, `6_final.sdc`, `6_final.spef` | `diff` after the checkout's path and the date lines are made equal | identical |
| every stage's metrics (`logs/.../*.json`), run times aside | key by key | identical |
| `6_final.gds` | `strmcmp` (KLayout) | identical |

The files differ only in the source paths that Yosys writes into attributes and in dates, so the release is judged on a start that is the frozen one.

## Baseline and result

The no-edit baseline took 15 minutes and is the same layout as the baseline of `runs/fft-full-eco.md` (DEF identical apart from its date; the judge's table identical). The fix took 52 minutes, with the start's DRC and the baseline's judgement beside it for its first half. It ran two rounds and stopped with nothing left, as the fourth attempt did, and its change list (601 lines), netlist and DEF are identical to that attempt's. Only the round times differ:

| round | edits | worst WNS | TNS sum | hold | slew+cap | area um2 | seconds (fourth attempt) | decision |
|---|---|---|---|---|---|---|---|---|
| 0 | 0 | -0.892 | -96.283 | 367 | 10 | 413,015.5 | | start |
| 1 | 521 | -0.216 | -14.478 | 25 | 0 | 416,892.9 | 1,628 (1,432) | accepted |
| 2 | 80 | -0.142 | -2.820 | 0 | 0 | 417,600.5 | 1,328 (1,215) | accepted |

The run repeats because no planning phase ran out of its time share in either round (the log has no "ran out of time" line; round 1 planned the same 475 edits in 8.5 minutes, against 6.6 in the fourth attempt), and OpenROAD's legalizer, router and extraction gave the same layout and parasitics on the same inputs. A run that reaches a time share would plan fewer edits on a slower or busier machine.

The layout dont-touch check (`scripts/dont_touch_check.py`, added after the release commit and run from a later checkout on the release's databases) passes: 33 dont-touch cells and 14 dont-touch nets unchanged, 10 cell inputs driven by new hold cells, 2 dont-touch nets rerouted. `scripts/dont_touch_edits.py` finds no edit of the 601 that names a dont-touch object.
