# FFT second drop: full-size start

The start is the stock flow's final database of the FFT's second netlist drop at full size (1024 points, 16-bit samples, 8-bit twiddles, four complex multipliers, ten SRAMs) on the first drop's floorplan (1956 x 1028 um), at a `clk` and `hclk` period of 9.0 ns. It is the period run p9.0 of the relayout after the reset mend (`runs/fft-reset-mend.md`), made from the RTL of commit 268da90, whose flow inputs are unchanged since then. Its results were hard-linked to the flow variant `base` and stamped with the input digest `f7c77db1...`, so that `make start DESIGN=fft2 SIZE=full` finds it up to date. The period in `blocks/fft2/flow/full.mk` stayed at 9.0 ns. The start that this one replaced (same period, RTL before the mend) is in the history of this file.

![placement](fft2-full-start.png)

Blue: SRAMs; orange: standard cells; red: buffers and delay cells.

## Figures

signoff on the start (the release run's `judge-start` at 4cac278), the OpenSTA judge on signoff's netlist and SPEF, and `make row-fill`:

| figure | value |
|---|---|
| cells after synthesis (logic cells without buffers and ties) | 33,303 (25,754) |
| placed cells after routing, inside the range of 28,000 to 35,000 | 32,104 |
| registers | 2,270 |
| cell area, no fill or macros | 403,898 um2 |
| cells over the rows left free by macros and 40 um halos | 403,898 / 633,085 um2 = 63.8% |
| signoff `utilisation_pct` | 67.3% |
| wire length | 1,164,717 um |
| func slow WNS, as a share of the period | -0.757 ns, -8.4% |
| flow time, seven full-size flows sharing 15 cores | 97 minutes |

| mode | corner | WNS | TNS | setup | hold WNS | hold TNS | hold | slew | cap | fanout |
|---|---|---|---|---|---|---|---|---|---|---|
| func | slow | -0.757 | -17.452 | 79 | 0.120 | 0 | 0 | 9 | 4 | 1 |
| test | slow | -0.757 | -17.336 | 79 | -1.720 | -167.878 | 136 | 9 | 4 | 1 |
| func | typ | 2.539 | 0 | 0 | 0.043 | 0 | 0 | 0 | 1 | 1 |
| test | typ | 2.549 | 0 | 0 | -1.131 | -114.198 | 136 | 0 | 1 | 1 |
| func | fast | 4.089 | 0 | 0 | 0.015 | 0 | 0 | 0 | 0 | 1 |
| test | fast | 4.101 | 0 | 0 | -0.803 | -83.660 | 136 | 0 | 0 | 1 |

signoff fails slack, electrical and clocks on the start, as on every start; size, structure, equiv, placement, crossings, grid, antenna, macros, parasitics, corners, exceptions, constrained, sdc and routing pass.

```
fail setup/func/slow_1p08V_125C: -0.75752 ns (at least 0), step[2]$_DFFE_PN0P_/Q to g_stage[1].u_bf.out_im[11]$_DFFE_PN0P_/D; 79 of 2677 endpoints miss, by 17.46 ns in all
fail slew/func/slow_1p08V_125C: 9 pins over; worst ...g_64x32.u_macro/A_DIN[29] 0.7096 ns (at most 0.5952)
fail capacitance/func/slow_1p08V_125C: 4 pins over; worst ...g_256x32.u_macro/B_DOUT[31] 74.18 fF (at most 64)
fail hold/test/slow_1p08V_125C: -1.7195 ns (at least 0), u_host.transfer_data[8]$_DFFE_PP_/Q to ...g_1024x16.u_macro/A_DIN[8]; 117 of 2676 endpoints miss
fail port_skew/test/slow_1p08V_125C/hclk: 1.3416 ns (at most 0.5), u_host.scale[5]$_DFFE_PN1P_/CLK at 0.8291, mean 2.171; 73 of 2195 port registers over
```

- The setup TNS (-17.45 ns over 79 endpoints) is larger than the replaced start's -2.074 ns over 19, with a similar WNS (-0.872 ns then). The worst path now runs from the stream position into stage 1's butterfly; placement moved it, not the mended control logic, which has no path near the limit.
- Test mode's hold misses are the host's paths into the datapath under the clock mux, as before.
- Four SRAM outputs drive more than their Liberty limit of 64 fF, against one before.
