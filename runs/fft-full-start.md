# Full-size FFT start, frozen at 9.3 ns

The start is the stock flow's final database of the full-size FFT (1024 points, 16-bit samples, 8-bit twiddles, four complex multipliers, ten SRAMs) at a `clk` and `hclk` period of 9.3 ns. It was built as flow variant `t9.3` with the period on make's command line, at the sources, flow settings and SDC of commit 6f17b97 (the comment in `config.mk` about the tie nets was corrected afterwards; no setting changed), and adopted as `base` when the period was frozen in commit d0c04d6, whose manifest `blocks/fft/frozen.sha256` CI checks. `make start BLOCK=full` rebuilds it from a clean checkout.

![placement](fft-full-start.png)

Blue: SRAMs; orange: standard cells; red: buffers and delay cells.

## Figures

signoff (`scripts/judge.sh full start 9.3`, checks that bear on a layout) and the OpenSTA judge on signoff's own netlist and SPEF:

| figure | value |
|---|---|
| cells after synthesis (`synth_cells`; logic cells without buffers and ties) | 33,815 (26,601) |
| placed cells after routing (`placed_cells`) | 32,957 |
| cell area, no fill or macros (`cell_area_um2`) | 403,024 um2 |
| macro area | 876,647 um2 |
| core | 1,836,632 um2 |
| signoff `utilisation_pct` (cells, taps and macros over the core) | 69.7% |
| cells over the rows left free by macros and 40 um halos (own count) | 403,024 / 567,751 um2 = 71% |
| wire length | 1,016,916 um, of which 22,140 um on TopMetal1 |
| func slow WNS, as a share of the period | -0.601 ns, -6.5% |

| mode | corner | WNS | TNS | setup | hold WNS | hold TNS | hold | slew | cap | fanout |
|---|---|---|---|---|---|---|---|---|---|---|
| func | slow | -0.601 | -25.974 | 109 | -0.044 | -0.083 | 3 | 1322 | 9 | 3 |
| test | slow | -0.601 | -25.974 | 109 | -2.014 | -166.516 | 124 | 1322 | 9 | 3 |
| func | typ | 3.190 | 0 | 0 | 0.004 | 0 | 0 | 1346 | 4 | 3 |
| test | typ | 3.190 | 0 | 0 | -1.297 | -113.519 | 121 | 1346 | 4 | 3 |
| func | fast | 4.803 | 0 | 0 | -0.026 | -0.086 | 6 | 1348 | 0 | 3 |
| test | fast | 4.810 | 0 | 0 | -0.919 | -83.928 | 127 | 1348 | 0 | 3 |

signoff checks: size, structure, placement, equiv, crossings, grid, macros, parasitics, corners, antenna, constrained, exceptions, sdc and routing pass. Three fail, as a start of an ECO is expected to:

```
fail slew/func/slow_1p08V_125C: 1322 pins over; worst ...g_256x16.u_macro/A_BIST_DIN[15] 6.31 ns (at most 0.5952)
fail capacitance/func/slow_1p08V_125C: 9 pins over; worst ...g_256x32.u_macro/B_DOUT[22] 78.56 fF (at most 64)
fail setup/func/slow_1p08V_125C: -0.60057 ns, g_stage[7].u_bf.out_im[0] to g_stage[7].g_mul.u_mul.out_re[1]; 109 of 2578 endpoints miss, by 25.97 ns in all
fail hold/test/slow_1p08V_125C: -2.0141 ns, u_host.transfer_data[1] to ...g_256x16.u_macro/A_DIN[1]; 105 of 2577 endpoints miss
fail output_hold/test/slow_1p08V_125C: -1.0992 ns, u_host.h_rdata[12] to h_rdata[12]; 19 of 53 endpoints miss
fail port_skew/test/slow_1p08V_125C/hclk: 1.4958 ns (at most 0.5), _63012_/CLK at 0.754, mean 2.25; 62 of 2126 port registers over
```

- The slew violations are the shared tie nets on the SRAMs' BIST and unused port pins (one tie cell per constant, see `runs/fft-full-build.md`); the flow's repair leaves tie nets alone.
- The test-mode hold misses are the crossings that functional mode bounds with `set_max_delay` and no hold check: in test mode the host registers sit on the early `hclk` tree and the datapath and SRAMs behind the clock mux on the late one. The stock flow times only the functional SDC, so it never saw them.
- The test-mode port skew follows from the same two trees; no ECO move of the tool's changes it, so it is compared with the baseline.

## Not run or not passed

- The kit's DRC deck (signoff `drc`) was started on this GDS at low priority and stopped unfinished after 75 minutes; no DRC figure exists for the start.
- LVS, power and IR drop were not run: `make lvs` fails as installed, and the design file names no workload bench.
- The period window was met by the third set of period runs only; earlier sets and why they failed are in `runs/fft-full-build.md`.
