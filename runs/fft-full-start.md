# Full-size FFT start, frozen at 9.6 ns

The start is the stock flow's final database of the full-size FFT (1024 points, 16-bit samples, 8-bit twiddles, four complex multipliers, ten SRAMs) on a die of 1956 x 1028 um, at a `clk` and `hclk` period of 9.6 ns. It is the period run p9.6 of the relayout after the reset mend (`runs/fft-reset-mend.md`), made from the RTL of commit 268da90, whose flow inputs are unchanged since then. Its results were hard-linked to the flow variant `base` and stamped with the input digest `4a3d3a5f...`, so that `make start BLOCK=full` finds it up to date. The period in `full.mk` stayed at 9.6 ns, and the manifest `blocks/fft/frozen.sha256` is checked in CI. The period runs that chose this floorplan and period are in `runs/fft-full-build.md`. The start that this one replaced (same period, RTL before the mend) is in the history of this file.

![placement](fft-full-start.png)

Blue: SRAMs; orange: standard cells; red: buffers and delay cells.

## Figures

signoff on the start (the release run's `judge-start` at 4cac278, the checks that bear on a layout), the OpenSTA judge on signoff's own netlist and SPEF, and `make row-fill`:

| figure | value |
|---|---|
| cells after synthesis (`synth_cells`; logic cells without buffers and ties) | 33,865 (26,644) |
| placed cells after routing (`placed_cells`) | 34,669 |
| registers | 2,179 |
| cell area, no fill or macros (`cell_area_um2`) | 417,651 um2 |
| macro area | 876,647 um2 |
| core | 1,901,967 um2 |
| signoff `utilisation_pct` (cells, taps and macros over the core) | 68.1% |
| cells over the rows left free by macros and 40 um halos (`make row-fill`) | 417,651 / 633,085 um2 = 66.0% |
| wire length | 1,100,760 um |
| func slow WNS, as a share of the period | -0.890 ns, -9.3% |
| flow time, seven full-size flows sharing 15 cores | 115 minutes |

| mode | corner | WNS | TNS | setup | hold WNS | hold TNS | hold | slew | cap | fanout |
|---|---|---|---|---|---|---|---|---|---|---|
| func | slow | -0.890 | -42.170 | 112 | 0.008 | 0 | 0 | 3 | 1 | 1 |
| test | slow | -0.890 | -42.170 | 112 | -1.717 | -175.025 | 125 | 3 | 1 | 1 |
| func | typ | 3.219 | 0 | 0 | 0.073 | 0 | 0 | 0 | 1 | 1 |
| test | typ | 3.219 | 0 | 0 | -1.123 | -117.401 | 125 | 0 | 1 | 1 |
| func | fast | 4.841 | 0 | 0 | -0.007 | -0.007 | 1 | 0 | 0 | 1 |
| test | fast | 4.861 | 0 | 0 | -0.809 | -85.184 | 126 | 0 | 0 | 1 |

signoff checks: size, structure, placement, equiv, crossings, grid, macros, parasitics, corners, antenna, constrained, exceptions, sdc and routing pass. Three fail, as a start of an ECO is expected to:

```
fail setup/func/slow_1p08V_125C: -0.88988 ns (at least 0), step[2]$_DFFE_PN0P_/Q to g_stage[1].u_bf.out_re[14]$_DFFE_PN0P_/D; 112 of 2585 endpoints miss, by 42.17 ns in all
fail hold/func/fast_1p32V_m40C: -0.007066 ns (at least 0), g_stage[0].u_bf.out_im[0]$_DFFE_PN0P_/Q to ...g_256x32.u_macro/A_DIN[0]; 1 of 2509 endpoints miss
fail slew/func/slow_1p08V_125C: 3 pins over; worst ...g_64x32.u_macro/A_DIN[30] 0.654 ns (at most 0.5952)
fail capacitance/func/slow_1p08V_125C: 1 pins over; worst ...g_64x32.u_macro/B_DOUT[6] 72.3 fF (at most 64)
fail hold/test/slow_1p08V_125C: -1.7172 ns (at least 0), u_host.transfer_data[2]$_DFFE_PP_/Q to ...g_256x16.u_macro/A_DIN[2]; 106 of 2585 endpoints miss
fail output_hold/test/slow_1p08V_125C: -1.0263 ns (at least 0), host_ready_q$_DFF_PN0_/Q to h_ready; 19 of 53 endpoints miss
fail port_skew/test/slow_1p08V_125C/hclk: 1.4453 ns (at most 0.5), u_host.transfer_table[0]$_DFFE_PP_/CLK at 0.7464, mean 2.192; 62 of 2119 port registers over
```

- The worst setup path now runs from the stream position into stage 1's butterfly (stage 5's multiplier before); the mended control logic has no path near the limit.
- The test-mode hold misses are the crossings that functional mode bounds with `set_max_delay` and no hold check: in test mode the host registers sit on the early `hclk` tree and the datapath and SRAMs behind the clock mux on the late one. The stock flow times only the functional SDC, so it never saw them.
- The test-mode port skew follows from the same two trees. No ECO move of the tool's changes it, so it is compared with the baseline.
- One functional hold miss at the fast corner (-7 ps) is new against the replaced start.

## DRC

The kit's main DRC rules pass on the start (the release run's `drc-start`, `make drc DESIGN=fft SIZE=full VARIANT=start`: 3 of 3 items, 2172 s beside the other release run). The kit's extra rules were not run on this start (`runs/drc-whole-kit.md`).

## Not run or not passed

- LVS, power and IR drop were run on the result of the release run (`runs/fft-full-relayout.md`), not on the start.
- Three period runs at 9.6, 9.7 and 9.8 ns were all inside the window, and the one at the old period was taken (`runs/fft-reset-mend.md`).
