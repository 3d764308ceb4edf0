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

## The kit's extra deck

`sg13g2_maximal.drc` holds 272 rules. Before its first rule it builds about 475 derived layers. We ran it directly in KLayout 0.30.8 batch mode, so that its per-rule lines could be watched, first on the second drop's reduced block (520 by 520 µm), then on the decoder. Note that the deck prints its `Rule X: N error(s)` lines with Ruby's `puts`, which KLayout buffers until the run ends, so the kit's log shows nothing after the run mode line however far the run has got. That silence is what the earlier runs showed. Our copy of the deck writes a time stamp to stderr after every derived layer and every rule, and turns on KLayout's `verbose` and `profile` output.

### Why it does not finish

The standard cells carry tie Activ along both rails, so in a placed row the ties merge into one polygon per row. On the decoder the largest P+ Activ polygons run 2,435 µm along their rows and have about 14,000 vertices each. The derived layer `Abut_PWell_Tie_NAct = NAct.ext_interacting(Abut_PWell_Tie)`, which LU.c1 needs, is a universal DRC operation, and each N+ Activ shape along a row is checked against the whole row polygon. The cost therefore grows with the square of the row length. LU.c and LU.c1 run more such operations on polygons grown along the rows.

| run | layout | mode | `Abut_PWell_Tie_NAct` | whole deck |
|---|---|---|---|---|
| reduced block | 520 µm rows | flat | 108 s | 21 min |
| reduced block | 520 µm rows | deep, 6 threads | 107 s | 25 min |
| decoder baseline | 2,471 µm rows | flat | not done after 24 min, stopped | not done |
| decoder baseline | 2,471 µm rows | flat, 200 µm tiles | 178 s | 43 min |

In the flat run on the decoder the 446 derived layers before this one took 13 minutes. Deep mode brings no gain, because the rails merge into row polygons at the top cell there as well. This is also the derived layer that signoff's `extra4` part builds for LU.c and LU.c1, and that part timed out on both blocks. The other slow steps are linear in size. They are the deck's `ext_enlarge_inside`, which grows shapes in steps of 0.21 µm (6 µm for `size_Cont`, LU.c, LU.c1 and LU.d1) or 0.1 µm (20 µm for LU.a), with one sizing and one AND per step, 316 steps in all. On the decoder `size_Cont` took 6.5 minutes and LU.a 6 minutes.

### Tiled runs

Tiling bounds the row length that any one operation sees. A copy of the deck in the build folder adds these lines after its run mode switch, and changes no rule:

```
tiles($tile_size.to_f.um)
tile_borders($tile_border.to_f.um)
threads($threads.to_i)
```

The border of 25 µm covers the longest reach of any rule on layers that the blocks draw, which is the 20 µm of LU.a. Only the LBE and pad rules reach further, and the blocks have neither layer. Each variant ran on its own with

```
nice -n 10 klayout -b -r sg13g2_maximal_tiled.drc -rd input=GDS -rd topcell=TOP \
    -rd report=DIR/maximal.lyrdb -rd log=DIR/maximal.log -rd run_mode=flat \
    -rd threads=6 -rd no_recommended=false -rd tile_size=200 -rd tile_border=25
```

with two runs at a time. The decoder ran at a load average of 40 to 60 on 15 cores, and the FFT blocks on a quieter machine. The inputs are the same files as above.

| block | variant | run time | rules | markers | markers within 1 µm of a tile seam | rules with more on the result |
|---|---|---|---|---|---|---|
| decoder | baseline | 43 min | 272 | 251 (pSD.d 242, pSD.d1 9) | 251 | |
| decoder | result | 38 min | 272 | 244 (pSD.d 235, pSD.d1 9) | 244 | none |
| second drop | baseline | 33 min | 272 | 2,135 (pSD.d) | 2,135 | |
| second drop | result | 33 min | 272 | 2,133 (pSD.d) | 2,133 | none |

The first FFT start's two runs did not finish. The result's run was killed by the kernel's out-of-memory killer after 34 minutes at 22 GB of resident memory, with a second run and signoff's LVS beside it, and left no report. The baseline's run finished alone afterwards in 136 minutes at 28.6 GB, with 2,620 markers, all of pSD.d, so there is no result to compare it with. These layouts are streamed by `make drc` rather than signoff's checked GDS, and they need more memory than the machine could give two runs at once.

`scripts/drc_counts.py` compared each baseline and result, and every rule has as many or fewer markers on the result. LU.a, LU.c, LU.c1, LU.d and LU.d1 have no marker on any variant.

### Seam markers

Tiling cuts polygons at the tile edges, and a few rules then flag the cut pieces. pSD.d and pSD.d1 see touch points between pSD and N+ Activ where a tile edge splits an edge, and pSD.e sees slivers of cut overlaps. We counted the markers that lie within 1 µm of a seam of the tile grid, which KLayout centres on the layout's bounding box. Every marker of the tiled runs lies on a seam. The reduced block shows the same behaviour against untiled runs. Flat and deep mode report no marker there, while the tiled run reports 4 of pSD.d and 12 of pSD.e, all on the seams at 160 µm and 360 µm. On the second drop, signoff's untiled runs of the front-end extras and of LU.a, LU.d and LU.d1 found 0 markers on both variants, including pSD.d, pSD.d1 and pSD.e. We read the seam markers as products of tiling, not as faults in the layouts. The seams fall on the same places in the baseline and the result of a block, so both variants carry them alike. A rule that has more markers on the result would have to be checked off the seams.

## What stands

- No finished rule has a new marker on the result of any of the three blocks.
- The kit's extra deck, LU.c and LU.c1 included, finished on the decoder and the second drop when run flat in tiles of 200 µm with a 25 µm border, in 33 to 43 minutes per variant. Its only markers lie on tile seams, and there are no more on either result than on its baseline.
- On the first FFT start the extra deck finished on the baseline only (2,620 pSD.d markers, 136 minutes, 28.6 GB), and the result's run was killed for lack of memory, so no comparison is made there.
- The first FFT start's main rules were judged by the kit's script alone, on the streamed GDS, whose 1,024 off-grid Metal1 pin markers the runs on signoff's checked GDS of the other two blocks do not show. They are the same on the baseline and the result.
- The layouts judged are those of release 2.0 and of main before closure, not release 3.0's results.
- Both FFT drops have since been laid out again after a reset mend in their RTL (`runs/fft-reset-mend.md`), so the FFT layouts judged here are replaced ones. The extra deck has not been run on the new starts, baselines or results. On the first drop it needs the machine to itself for about five hours (two runs of over two hours near 29 GB each).
