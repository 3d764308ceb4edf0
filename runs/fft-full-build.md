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
