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

## Judges, DRC and bars

signoff and the OpenSTA judge gave the start, the baseline and the result the same tables and the same check verdicts as in `runs/fft-full-start.md` and `runs/fft-full-eco.md` (the judge's tables are identical line for line). On the result every check passes but `slack`, which keeps 2 failing items (26 setup endpoints per slow scenario, worst -0.142 ns), against 9 on the start and the baseline. The kit's main DRC rules pass on the start (3,003 s) and on the result (2,205 s), with no marker in any category. The extra rules and density were not run, as signoff leaves them out above 10,000 cells, and the SRAMs are black boxes to the deck.

`make bars BLOCK=full` met all 40 bars:

| bar | start | baseline | result |
|---|---|---|---|
| hold, six scenarios | 367 (121, 121 and 123 in test mode; 2 at func fast) | 367 | 0 (worst +0.022 ns, test fast) |
| slew and capacitance | 10 slew (5 per slow scenario) | 10 | 0 |
| slow TNS, func and test | -48.142 ns | -48.221 ns | -1.410 ns (97% recovered) |
| WNS at slow, func and test | -0.892 ns | -0.894 ns | -0.142 ns |
| cell area | 413,250 um2 | 413,250 um2 | 418,145 um2 (+1.2%) |
| router and antenna violations | 0 | 0 | 0 |
| equiv and frozen | pass, n/a | pass, n/a | pass, pass |
| clocks | fails 3 items | fails 3 items | passes |
| electrical | fails 2 items | fails 2 items | passes |
| slack | fails 9 items | fails 9 items | fails 2 items |
| DRC, kit's main rules | pass | not run in the release | pass |

Every other signoff check passes on all three. Step times of the release run, in minutes: start 57, the start's judge 9, baseline 15, the baseline's judge 9, the start's DRC 50, the fix 52, the result's judge 7, the result's DRC 37; 161 minutes in all.

## Not run

LVS (the flow's `make lvs` fails as installed), power and IR drop (no workload bench is named in the design files), gate-level simulation, and the kit's extra and density DRC rules. The dont-touch check above was run on the release's databases from a later checkout, since it was written after the release commit.
