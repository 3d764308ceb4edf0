# The kit's whole DRC on the full-size baselines and results

Release runs check the kit's main DRC rules only. Here the density and extra rules were run as well, on the baseline and the result of each full-size block, to see whether the tool's edits break any of them. The bar is no new marker against the baseline: none of the blocks has metal fill, so the density rules can fail on both alike.

The variants are release 2.0's decoder (849ca1b) and the second FFT drop's result on 85fd0b1, whose change list is release 2.0's, with the baselines of those runs. For the first FFT start we used the baseline and result of main before closure (78a74bc, `runs/fft-full-main.md`), which repeat release 2.0's rounds. Every run shared the machine with full-size fixes, judges and CI, with a load average of 17 to 56 on 15 cores.

## signoff's run

`make drc DECKS=all` runs signoff's `drc` with `[decks] density = true` and `extra_rules = true`. signoff splits the extra rules into six parts and runs them in KLayout's flat mode with one thread each. On the decoder, two parts did not finish within signoff's time-out of 180 minutes: `extra0`, which holds 179 front-end rules (NW, PWB, NBL, Act, AFil, TGO, Gat and others), and `extra4`, with the latch-up rules LU.c and LU.c1. The check then ended as an error, `klayout had not finished after 180 minutes`. On the second drop `extra0` finished after about two hours, but `extra4` timed out in the same way. We stopped the first FFT start's two runs after about an hour, when only the baseline's density part had finished, so that the kit's own script below could use the cores. signoff cannot serve for the extra rules at this size on a shared machine.

`scripts/drc_counts.py` sets the markers of each part's `.lyrdb` report side by side:

| part | rules | decoder baseline / result | second drop baseline / result |
|---|---|---|---|
| main: front, back, wells | 590 | 0 / 0 | 0 / 0 |
| density | 13 | 6 / 6 | 10 / 10 |
| extra0 (front-end extras) | 179 | timed out | 0 / 0 |
| extra1, extra2, extra3 | 3 | 0 / 0 | 0 / 0 |
| extra4 (LU.c, LU.c1) | 2 | timed out | timed out |
| extra5 | 88 | 0 / 0 | 0 / 0 |

The density markers are the same rules on both variants: the global minimum densities of Activ and Metal1 to Metal5 (AFil.g, M1.j to M5.j, 35%), and on the second drop M2Fil.h as well, with 5 markers on each. A block without fill fails these, and the edits add none.

## The kit's own script

The kit's `run_drc.py` ran the main tables and the extra rules in KLayout's hierarchical (deep) mode with three parts (`--run_mode=deep --mp=3`), on signoff's checked GDS of the decoder and the second drop without density (signoff's density part had finished), and on the first FFT start's GDS as `make drc` streams it, with density. Its 37 rule tables (590 rules) finished on every variant in one to two hours:

| block | rules | baseline markers | result markers | rules with more on the result |
|---|---|---|---|---|
| decoder | 590 | 0 | 0 | none |
| second drop | 590 | 0 | 0 | none |
| first FFT start, with density | 603 | 1,034 | 1,034 | none |

On the first FFT start the markers are the density rules above (AFil.g, M1.j, M2.j, M3.j, M5.j, and 5 of M2Fil.h) and 1,024 of `metal1_pin_Offgrid`, Metal1 pin shapes off the grid in the streamed GDS, on both variants alike. The latch-up table holds LU.b. The kit's extra deck (`sg13g2_maximal.drc`, which holds LU.c, LU.c1 and the front-end extras) had not ended on any variant after two hours, and the session closed with it running.

## What stands

- No finished rule has a new marker on the result of any of the three blocks.
- LU.c and LU.c1 were not judged on any block, and the front-end extras were judged on the second drop only (by signoff, 0 against 0). Neither tool finished them at this size on a shared machine.
- The first FFT start's rules were judged by the kit's script alone, on the streamed GDS, whose 1,024 off-grid Metal1 pin markers the runs on signoff's checked GDS of the other two blocks do not show; they are the same on the baseline and the result.
