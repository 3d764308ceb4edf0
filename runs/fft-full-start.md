# Full-size FFT start, frozen at 9.6 ns

The start is the stock flow's final database of the full-size FFT (1024 points, 16-bit samples, 8-bit twiddles, four complex multipliers, ten SRAMs) on a die of 1956 x 1028 um, at a `clk` and `hclk` period of 9.6 ns. It was built by `make start BLOCK=full` in a clean checkout of commit c86e2c5 with the period in `full.mk` set to 9.6 ns, with an empty build folder, and frozen in commit 77ba398, whose files have the same input digest (`0edd5dfa...`), so that `make start BLOCK=full` in a checkout of it finds the start up to date. The manifest `blocks/fft/frozen.sha256` is checked in CI. The period runs, and the first start at 9.3 ns that this one replaced, are in `runs/fft-full-build.md`.

![placement](fft-full-start.png)

Blue: SRAMs; orange: standard cells; red: buffers and delay cells.

## Figures

signoff (`make judge BLOCK=full VARIANT=start`, the checks that bear on a layout), the OpenSTA judge on signoff's own netlist and SPEF, and `make row-fill`:

| figure | value |
|---|---|
| cells after synthesis (`synth_cells`; logic cells without buffers and ties) | 33,815 (26,601) |
| placed cells after routing (`placed_cells`) | 34,334 |
| cell area, no fill or macros (`cell_area_um2`) | 413,250 um2 |
| macro area | 876,647 um2 |
| core | 1,901,967 um2 |
| signoff `utilisation_pct` (cells, taps and macros over the core) | 67.8% |
| cells over the rows left free by macros and 40 um halos (`make row-fill`) | 413,250 / 633,085 um2 = 65.3% |
| wire length | 1,111,800 um |
| func slow WNS, as a share of the period | -0.892 ns, -9.3% |
| flow time, clean checkout, beside two other flows | 78 minutes |

| mode | corner | WNS | TNS | setup | hold WNS | hold TNS | hold | slew | cap | fanout |
|---|---|---|---|---|---|---|---|---|---|---|
| func | slow | -0.892 | -48.142 | 113 | 0.017 | 0 | 0 | 5 | 0 | 2 |
| test | slow | -0.892 | -48.142 | 113 | -1.864 | -163.000 | 121 | 5 | 0 | 2 |
| func | typ | 3.102 | 0 | 0 | 0.066 | 0 | 0 | 0 | 0 | 2 |
| test | typ | 3.102 | 0 | 0 | -1.210 | -110.069 | 121 | 0 | 0 | 2 |
| func | fast | 4.875 | 0 | 0 | -0.019 | -0.024 | 2 | 0 | 0 | 2 |
| test | fast | 4.879 | 0 | 0 | -0.856 | -80.296 | 123 | 0 | 0 | 2 |

signoff checks: size, structure, placement, equiv, crossings, grid, macros, parasitics, corners, antenna, constrained, exceptions, sdc and routing pass. Three fail, as a start of an ECO is expected to:

```
fail slew/func/slow_1p08V_125C: 5 pins over; worst ...g_256x32.u_macro/A_DIN[16] 0.7522 ns (at most 0.5952), ...
fail setup/func/slow_1p08V_125C: -0.89172 ns, g_stage[5].u_bf.out_re[0] to g_stage[5].g_mul.u_mul.out_im[10]; 113 of 2577 endpoints miss, by 48.14 ns in all
fail hold/test/slow_1p08V_125C: -1.8644 ns, u_host.transfer_index[9] to ...g_1024x16.u_macro/A_ADDR[9]; 102 of 2577 endpoints miss
fail output_hold/test/slow_1p08V_125C: -0.99428 ns, u_host.h_rdata[0] to h_rdata[0]; 19 of 53 endpoints miss
fail port_skew/test/slow_1p08V_125C/hclk: 1.4337 ns (at most 0.5), u_host.transfer_data[5]/CLK at 0.7571, mean 2.191; 62 of 2126 port registers over
```

- With the tie repair on, each SRAM BIST and unused pin has its own tie cell, and the slew violations left are five SRAM data inputs at the slow corner.
- The test-mode hold misses are the crossings that functional mode bounds with `set_max_delay` and no hold check: in test mode the host registers sit on the early `hclk` tree and the datapath and SRAMs behind the clock mux on the late one. The stock flow times only the functional SDC, so it never saw them.
- The test-mode port skew follows from the same two trees; no ECO move of the tool's changes it, so it is compared with the baseline.

## DRC

The kit's main DRC rules pass on the start (`signoff run signoff/fft-full-decks.toml -D variant=start -D period=9.6 --only drc -j 3 --out build/signoff/fft-full-start-drc`: `PASS drc 3 of 3 items passed, 3078 s`, beside the ECO run). They passed on run e of the same floorplan at 9.3 ns too (44 minutes). On the first start they failed NW.b1 at the two-port SRAMs' left edges, which the row cut of the second floorplan removed. The kit's extra rules were not run: over 10,000 cells a release leaves them out too.

## Not run or not passed

- LVS, power and IR drop were not run: `make lvs` fails as installed, and the design file names no workload bench.
- The period window was met by one of three runs at 9.5, 9.6 and 9.7 ns; the others landed at -15.5% and -10.9%.
