# FFT full-size block: sizing, floorplan and period runs

These runs took the full-size FFT from RTL to a routed start. Each entry says what was seen and what was changed for the next run. Synthesis and flow figures are from ORFS on this machine; cell counts are logic cells (ABC buffers aside) unless stated.

## Sizing

| run | change | result |
|---|---|---|
| synth 1 | 16-bit twiddles, four-product multipliers, `SYNTH_ARGS = -noabc` | 128,296 cells, 2.86 mm2; without ABC the multipliers stay unmapped generic logic |
| synth 2 | ABC on (`ABC_AREA = 1`) | 98,676 cells, of which 48,628 ABC buffers; 50,048 logic cells |
| synth 3 | three-product complex multiplier, 12-bit twiddles, delay lines from span 32 in SRAM, 16-entry table in SRAM | 36,296 logic cells |
| synth 4 | twiddle width 9, 10, or sample width 12 or 14 (trials) | 28,846 / 31,026 / 25,668 / 31,823 logic cells |
| synth 5 | 8-bit twiddles (kept): samples stay 16 bits at the ports | 26,691 logic cells, 0.33 mm2 without buffers |

A 16x16 multiplier maps to about 1,650 cells here, so the four complex multipliers set the size; the sample width is the block's interface and was kept, and the twiddle width was cut instead.

## Floorplan

| run | change | result |
|---|---|---|
| fp 1 | macro placer, core 1405 x 1405 um, halo 40 | MPL-0065: the cells do not fit beside ten macros with halos |
| fp 2 | same core | MPL-0003, no valid tiling: the thin 703 x 75 um macros with 40 um halos |
| fp 3 | SRAMs placed by script in three bands (top, spine, bottom) | two tables overlapped (offset arithmetic); fixed |
| fp 4 | core 1920 x 1040 um | rows 1.08 mm2 for 0.41 mm2 of cells: 38% |
| fp 5 | core 1920 x 961 um, spine gaps 100 um (kept) | rows 0.925 mm2; after the tree 0.400 mm2 of cells |

The reorder buffer moved from two 1024x16 macros to one 1024x32 macro in fp 2, which saved one halo.

## Function

The smoke bench found that an SRAM delay line was one step too long (a read passes the macro's output stage and two registers). Every flow run before that fix was used only to size the block and choose the period.

## Period

Runs at 9.0, 9.15 and 9.3 ns after the fix reached the tree with placement-estimated WNS of -0.521, -0.371 and -0.238 ns, and -1.97, -1.61 and -2.20 ns during the repair at global route. They counted 35,239 cells at global route, above the range, of which about 1,400 were tie cells copied one per SRAM pin by the tie repair. `SKIP_REPAIR_TIE_FANOUT = 1` was set and the period runs were started again at 8.8, 9.0 and 9.2 ns.

The runs at 8.8, 9.0 and 9.2 ns with one tie cell per constant showed the same repair at global route (-2.37, -2.15 and -2.11 ns). The 9.2 ns run finished: signoff measured -5.08 ns of slow-corner WNS (128 of 2,578 endpoints failing, 157.7 ns in all) and 408,390 um2 of cells.

```
g_stage[7].u_bf.out_im[15]$_DFFE_PN0P_/Q   302.8 fF  slew 1.893 ns
place12882/X (sg13g2_buf_1)                 319.0 fF  slew 1.635 ns
_59317_/Y (sg13g2_xnor2_1)                  233.1 fF  slew 3.057 ns
```

The net of `_59317_/Y` has four pins within 133 um of half-perimeter but 200 fF of extracted capacitance, with or without metal fill. Its route runs 400 um along Metal5 to the gap at the end of a spine SRAM, climbs on Metal4 and comes back: the SRAMs block Metal1 to Metal4, Metal5 runs across, and with `MAX_ROUTING_LAYER = Metal5` no layer could cross the middle band of SRAMs upright. The global router saw the same detours, which is why the repair at global route read about 1.5 ns worse than after the tree. TopMetal1 was opened to signal routing, and the period runs were started again at 8.8, 9.0 and 9.3 ns.

With TopMetal1 open to signal routing, the runs at 8.8, 9.0, 9.3 and 10.2 ns reached the repair at global route with WNS of -1.98, -1.81, -1.22 and about -0.4 ns. The 8.8 and 9.0 ns runs were stopped to give the others the cores. The 9.3 ns run finished with signoff's slow-corner WNS at -0.601 ns in func, 6.5% of the period, inside the window of 5 to 10%, and 32,957 placed cells, inside the range of 28,000 to 35,000. It became the start (`runs/fft-full-start.md`). Its repair at global route had read 1.2 ns worse than the extraction after detailed routing.

What limits this floorplan: the fourth multiplier's 16-entry twiddle SRAM sits in the bottom band, far from the stage it feeds, so that multiplier's paths cross the block; its output registers hold all of the start's worst setup endpoints. SRAM slots in pipeline order would shorten those paths.

## Second floorplan: 65% fill, tie repair on, rows clear of the SRAMs

The first start left three faults in the block itself, found after it was frozen:

- Standard cells filled 71% of the rows left free by macros and halos (`make row-fill`: 403,024 of 567,751 um2), against about 65%.
- `SKIP_REPAIR_TIE_FANOUT = 1` had been set to stay in the cell range while the nets detoured around the middle band; with TopMetal1 open the range no longer needed it, and a start is the stock flow with every repair step on.
- The kit's main DRC rules (signoff `drc` with `signoff/fft-full-decks.toml`, 36 minutes) failed NW.b1 at 57 places, all at the left edges of the two-port SRAMs at x = 722.96 and 820.88 um. The rows there ended 2 um short of the macro, and a cell's n-well reaches 0.24 um past its edge.

```
fail rule/NW.b1: 57 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (722.08, 952.56) in fft_top, ...
```

The die grew by 32 um in height (1956 x 1028 um), which adds a full-width strip between the top band and the spine, the tie repair was turned on again, and the rows were cut 4 um from every macro (`blocks/fft/flow/tapcell.tcl`). Each run below is `make start BLOCK=full` in a clean checkout of the commit named, with only the period changed where stated, each with its own empty build folder.

| run | commit, period | flow time | row fill | signoff func slow WNS | result |
|---|---|---|---|---|---|
| a | ebe941e (taller die, ties), 9.3 ns | 124 min | 424,526 / 633,085 um2 = 67.1% | -1.057 ns (-11.4%), 152 endpoints, TNS -76.8 ns | outside the window |
| b, d | ebe941e at 9.0 ns, and at 9.3 ns with the tie repair off | | | | stopped when the DRC result came in |
| e | c86e2c5 (rows cut 4 um), 9.3 ns | 71 min | 420,396 / 633,085 um2 = 66.4% | -1.004 ns (-10.8%), 141 endpoints, TNS -63.7 ns | outside the window |
| f | c86e2c5 at 9.0 ns | | | | stopped: 9.3 ns was already too fast |

The repair at global route read -1.76 and -1.38 ns in runs a and e. The worst paths are those of the first start, from stage 7's butterfly outputs into the fourth multiplier, whose twiddle SRAM sits in the bottom band. The added height lengthens them. The period runs were started again at 9.5, 9.6 and 9.7 ns.

| run | commit, period | flow time | row fill | signoff func slow WNS | result |
|---|---|---|---|---|---|
| g9.5 | c86e2c5 at 9.5 ns | 85 min | 419,057 / 633,085 um2 = 66.2% | -1.473 ns (-15.5%), 121 endpoints, TNS -48.1 ns | outside the window |
| g9.6 | c86e2c5 at 9.6 ns | 78 min | 413,250 / 633,085 um2 = 65.3% | -0.892 ns (-9.3%), 113 endpoints, TNS -48.1 ns | inside: the start |
| g9.7 | c86e2c5 at 9.7 ns | 84 min | 411,678 / 633,085 um2 = 65.0% | -1.062 ns (-10.9%), 123 endpoints, TNS -36.9 ns | outside the window |

The three runs differ only in the period, yet their WNS is not monotonic in it: placement and the repair at global route move the worst path by several tenths of a nanosecond from run to run (its end moved from stage 7's multiplier to stage 5's in run g9.6). The 9.6 ns run was frozen in commit 77ba398; its input digest equals that commit's files, so `make start BLOCK=full` in a checkout of it reports the start as up to date.
