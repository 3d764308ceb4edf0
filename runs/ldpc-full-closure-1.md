# Decoder: first full-size run of setup closure

Closure is developed on the decoder, since its 183 failing endpoints per slow scenario after release 2.0 sit behind the macros' read data, where the moves and the bound both have most to show. This is the first full-size run of the closure code (closure rounds, the exclusion list, `move`, path sizing, driver clone and repeater, skew across stages and the bound), with the macro-pin margin of 56 ps.

The fix ran at commit db33c8c in a clone of its own, on the decoder start that release 2.0 rebuilt (flow folder linked, same input digest). The run configuration is the frozen one from `make eco-config DESIGN=ldpc SIZE=full ECO_ROUNDS=7 ECO_TIME=240`, so its `[limits]` keys are `max_rounds = 7` and `time_limit_min = 240.0`, the time limit set high enough that the round limit or the stop rule ends the run. The start's and baseline's judge and signoff reports were taken from release 2.0's decoder run (849ca1b). The machine was shared with six KLayout DRC runs, the first FFT start's release run, the second drop's closure run and the unit tests, with a load average of 40 to 56 on 15 cores, so the round times are no guide to the hour.

## Rounds

| round | edits | worst WNS | TNS sum | failing slow endpoints | hold | slew+cap | area um2 | seconds | decision |
|---|---|---|---|---|---|---|---|---|---|
| 0 | | -0.476 | -286.682 | | 24 | 6 | 391,017.7 | | start |
| 1 | 260 | -0.389 | -105.369 | | 2 | 2 | 393,374.6 | 1166 | accepted |
| 2 | 108 | -0.145 | -45.811 | | 0 | 4 | 395,452.1 | 912 | accepted |
| 3 | 54 | -0.139 | -14.290 | 194 | 0 | 0 | 397,277.4 | 610 | accepted, every bar met |
| 4 | 30 | -0.079 | -1.280 | 27 | 0 | 0 | 398,293.5 | 1090 | accepted on slow setup TNS |
| 5 | 8 | -0.103 | -4.162 | 96 | 0 | 0 | 398,496.7 | 619 | rejected |
| 6 | 5 | -0.103 | -4.414 | 98 | 0 | 0 | 398,436.8 | 519 | rejected, run stops (`rejected_twice`) |

Round 3 met every bar, as release 2.0's third round did (-0.138 ns, 183 endpoints). Round 4 was the first closure round. It kept 22 useful-skew cells, one skew-across-stages candidate, two moves and one upsize (`rounds/4/trials.jsonl`), and took the slow TNS per mode from -7.145 to -0.640 ns and the failing endpoints per slow scenario from 194 to 27. Its moves were mostly refused before a trial, because no free site lay 5 um nearer the driver pin (146 of 193 move tries). Path sizing, clones and repeaters found nothing to try on these paths, which run from an SRAM output straight into a register.

Rounds 5 and 6 planned only 8 and 5 edits and lost about 25 ps at some 70 read-data registers of the APP and message macros, which no edit of theirs touched. The exclusion list took the two edits of round 5 whose reroute regions held a net of those paths, round 6 refused two candidates as `regressed`, and round 6 still lost the same figure (WNS -0.103 ns in both). The cause was not traced: the rejected rounds' databases are discarded, and both rounds replay the whole change list from the start, so a loss that comes from rerouting an earlier round's nets is not named by the round's own edits. The run stopped after 83 minutes with a peak resident memory of 4.1 GB.

## Judge of the result

From `make judge VARIANT=result` (signoff and the OpenSTA judge in fresh processes):

| mode | corner | WNS | TNS | setup endpoints | hold WNS | hold violations |
|---|---|---|---|---|---|---|
| func | slow | -0.079 | -0.640 | 27 | +0.087 | 0 |
| bist | slow | -0.079 | -0.640 | 27 | +0.212 | 0 |
| func | fast | 2.630 | 0 | 0 | +0.059 | 0 |
| bist | fast | 2.630 | 0 | 0 | +0.059 | 0 |

Slew, capacitance and fanout counts are 0 at every corner. Of signoff's checks only `slack` fails, with 2 items (the worst endpoint per slow scenario) against 6 on the baseline. `sdc` passes at the block's own period. The slow TNS recovered is 99.6% against release 2.0's 95%, and the cell area grew by 1.9% (signoff 398,609 um2) against 1.4%. `make dont-touch VARIANT=result` found every dont-touch cell and net unchanged.

## Setup endpoints left

| group | endpoints per slow scenario | worst slack (ns) | bound (ns) | out of reach | reason of the rest |
|---|---|---|---|---|---|
| `u_app.read_data` | 15 | -0.078 | -0.011 to +0.007 | 11 | `no_room` (4) |
| `u_message.read_data` | 11 | -0.014 | -0.014 to -0.000 | 11 | |
| `u_bist_app.fail` | 1 | -0.079 | +2.689 | 0 | `regressed` |

Every read-data bound is limited by `skew_cell`: useful skew has already put its 350 ps on these registers, and the SRAM's clock-to-output (5.49 ns of the 5.6 ns period at the slow corner) leaves no cell to size. The bound takes the wire from the read-data pin as zero where a free site touches the register, so for a register fed by a macro pin it can be too high; a negative bound stands. The BIST's `fail` register is a logic path that a later round could reach.

## Bars

`make drc VARIANT=baseline` and `make drc VARIANT=result` (the kit's main rules, 1,381 s for the result beside other runs) passed with no marker, and `make bars DESIGN=ldpc SIZE=full` gave 40 of 40 met. signoff's `electrical` goes from fail (2 items) on the start and baseline to pass, and `slack` from 6 failing items to 2.

## Not run or not checked

- The baseline is release 2.0's (849ca1b's apply), not one made by this commit. Apply's only change since, the pin-access check, left the decoder's change list unchanged in `runs/ldpc-full-rerun-2.md`.
- gatesim, power, IR drop and LVS were not run on this result.
- The macro pins' hold losses: 2 SRAM data inputs of the message macros lost 100 ps or more (the learned cap) in round 1, over the 66 ps of guard band and margin. Later rounds planned them with the loss, and no hold violation was left.
