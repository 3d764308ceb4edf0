# FFT reset skew: table writes and the frame count

Commit 268da90 changed the FFT's resets so that an asynchronous reset can only drop a twiddle table write, never start one or move its address, and so that the frame count's Gray code moves one step at a time while `hclk_div2` samples it. Both properties depend on the order in which flops leave their state during a reset, so a zero-delay simulation cannot break them. `scripts/reset_skew.py` checks them on a gate netlist in which every flop sees its reset at its own time. We ran it on the RTL before the change (3b6492c) and after it, on both drops. The RTL before the change fails and the RTL after it passes every point.

## What the check models

The reduced block (`FFT_REDUCED`) of each drop is synthesized by yosys 0.69 (`read_verilog`, `synth -flatten`, `dfflibmap` and `abc` on the kit's typical Liberty), with the second drop's files in place of the first drop's of the same name. The 16-entry twiddle table lies in `RM_IHPSG13_1P_256x16_c2_bm_bist`. Icarus Verilog 13 simulates the netlist with the kit's own Verilog models of the cells and of the SRAM (`FUNCTIONAL`). Every cell is wrapped in a model written at run time into the build folder:

- each output is 50 ps late, as an inertial delay, so a pulse of 50 ps or more travels on
- a flop's `RESET_B` falls 0 to 1.5 ns late, drawn for each instance and each sweep point from the seed, and rises at once

The clocks are ideal. `clk` runs at 10 ns and `hclk` at 5.1, 7.7, 10.3 or 23.9 ns, with its phase in 0.25 ns steps across its period. Stream samples are zero, since no check here looks at them.

Table points start from a full reset and a table whose contents the bench knows (all 16 entries are loaded in a run's first table point and again after a point fails). Then `rst_n` alone or `hrst_n` alone falls at a swept time in one of three states:

| case | state at the reset | reset time |
|---|---|---|
| `table_idle` | one word written and done with `run` at 0, so both toggles of the transfer are at 1 | 0 to 9.75 ns after a rising edge of `clk` |
| `table_waiting` | one word written while the stream runs, waiting for `run` to fall | as for `table_idle` |
| `table_writing` | one word written with `run` at 0 | 0 to 9.75 ns after its write enable rises at the SRAM |

The bench watches the SRAM pins. At a rising edge of `A_CLK` with `A_MEN` and `A_WEN` high, or whose write enable fell within 1.0 ns before it, the enable must have risen and the address and data must have settled more than 1.0 ns before the edge, and the word must be the last one the host wrote at that index. 1.0 ns is the setup of the kit's SRAM model and covers the slow-corner Liberty's largest setup on these pins (0.97 ns). After the reset every entry must hold what was written, except the entry of a transfer pending at `hrst_n`, which may hold the old word or the new one. After `rst_n` alone a pending word must be written once `run` is 0.

Frame count points stream 127 or 128 frames, read `STATUS` until it shows that count, and then assert `rst_n` alone or `hrst_n` alone 3 ns before to 1 ns after a rising edge of `hclk_div2`. Resets reach the flops at most 1.5 ns late, so an earlier assertion cannot change what that edge samples. The decoded output of the `hclk_div2` synchronizer and `frames_div_q` are sampled at every rising edge of `hclk` while `hrst_n` is high, and `STATUS` is read back to back from before the reset to 32 reads after `h_ready` returns. A read counts only if no host reset fell between the edge that took it and its data. Each value is classed as follows:

| class | failure |
|---|---|
| `count` | a value other than the count and 0 (a skipped code, such as 255 after 128, or a step back) |
| `cleared` | 0 after `rst_n` alone, or a count other than the one held at the end |
| `stale` | the count again after 0 was shown following `hrst_n`, or a count other than 0 at the end |

A point also fails on any setup fault: a load whose writes do not all reach the SRAM pins, a stream that stalls, a `STATUS` that never shows the count, no value judged from any of the three sources, or a timeout. The script fails if a tool or the kit is missing, if synthesis or compilation fails, if a run exits badly or prints a line it does not parse, or if fewer points report than were planned.

## What it does not model

- Real cell and wire delays, and a clock tree. Every cell is 50 ps and only the reset pins are skewed.
- Metastability. A flop that samples a changing input takes one value or the other.
- The release of a reset. Only its assertion is swept, and recovery and removal are not checked.
- Hold at the SRAM. Every input in this model moves at least one cell delay after its clock edge, so hold cannot be judged here. The slow-corner Liberty asks for close to 1 ns of hold on some of these pins.
- The full-size block, whose delay lines and other tables are in further SRAMs.
- One seed (1). Each point draws a new set of reset delays from it.

The latencies of the specification's reset rules were not measured by this check. On the RTL before the change, `cleared` and `stale` fail at every frame count point because `rst_n` cleared the count and `hrst_n` did not. Those are changes of the rules that a zero-delay bench sees as well, and they are reported here apart from the skipped codes of `count`.

## Results

| RTL | drop | sweep | points | failed | `write` | `table` | `count` | `cleared` | `stale` |
|---|---|---|---|---|---|---|---|---|---|
| 3b6492c (before) | 1 | ci | 5,912 | 565 | 293 | 7 | 7 | 136 | 136 |
| 3b6492c (before) | 2 | ci | 5,912 | 569 | 297 | 3 | 6 | 136 | 136 |
| 3b6492c (before) | 1 | full | 57,904 | 15,132 | 2,348 | 44 | 367 | 6,392 | 6,392 |
| 3b6492c (before) | 2 | full | 57,904 | 15,181 | 2,397 | 66 | 336 | 6,392 | 6,392 |
| 268da90 (after) | 1 | ci | 5,912 | 0 | 0 | 0 | 0 | 0 | 0 |
| 268da90 (after) | 2 | ci | 5,912 | 0 | 0 | 0 | 0 | 0 | 0 |
| 268da90 (after) | 1 | full | 57,904 | 0 | 0 | 0 | 0 | 0 | 0 |
| 268da90 (after) | 2 | full | 57,904 | 0 | 0 | 0 | 0 | 0 | 0 |

On the RTL before the change, `write` and `table` fail only after `rst_n` alone, in all three table cases, and never after `hrst_n` alone, where the host half of the handshake is reset and the datapath half follows it through the synchronizer. No point fails `table` without failing `write` too. In the full sweep the 4,745 failing table points lie at reset times of 5.75 to 9.5 ns after the `clk` edge, most of them between 7.0 and 8.5 ns, where the skewed resets of `request_core`, `request_seen` and `run_core` reach the next edge. In 2,192 of them a write enable rose inside the setup time, and in 2,553 the address moved under a write. `count` fails only after `rst_n` alone. From 128 the Gray register's two set bits fall apart, and the synchronizer takes 0x80 (255, 326 points) or 0x40 (127, 351 points). From 127 the count register itself clears bit by bit, and the Gray register can take a partly cleared count on a `clk` edge (26 points, showing values such as 1, 7, 15, 31 and 124). First failures of the full sweep:

```
drop 2 table_idle rst_n hclk 7.7 phase 1.25 offset 8.5: write: write enable rose 0.538 ns before the clock edge at 4901355.050 ns (address 0x03, data 0x8632)
drop 1 table_writing rst_n hclk 5.1 phase 1.5 offset 7.0: write: address moved 0.995 ns before the clock edge at 4890035.050 ns under a write (now 0x03)
drop 1 frames_128 rst_n hclk 10.3 phase 7.75 offset -2.5: count: the hclk_div2 synchronizer output shows 127 at 1126379.550 ns while the count holds 128, a skipped code or a step back
drop 1 frames_127 rst_n hclk 10.3 phase 4.0 offset -1.75: count: the hclk_div2 synchronizer output shows 31 at 832166.600 ns while the count holds 127, a skipped code or a step back
drop 1 frames_128 hrst_n hclk 5.1 phase 0.5 offset -1.5: stale: the hclk_div2 synchronizer output shows 128 again at 2658548.800 ns after it read 0 following hrst_n
```

The first version of the bench judged an SRAM edge in its own time step, and in the full sweep of 3b6492c it missed one write whose enable rose in the same 1 ps step as the edge. The table check caught that point (entry 3 held 0x05b6 where 0x75ca was written), and the bench now judges each edge 10 ps after it. The figures above come from the bench after that change.

## Sweeps and times

| sweep | table points per case and reset | frame count points per case and reset | points per drop | time, both drops |
|---|---|---|---|---|
| `ci` (`make reset-skew-ci`) | every phase with every eighth offset, shifted by one at each phase: 940 | 17 offsets, each at one phase spread over the period, for each `hclk`: 68 | 5,912 | 171 s at 8 jobs, 19 CPU minutes |
| `full` (`make reset-skew`) | every phase with all 40 offsets: 7,520 | every phase with all 17 offsets: 3,196 | 57,904 | 56 min at 7 jobs, 337 CPU minutes |

Times were taken on the 15-core machine with other work on it (load average 7 to 14). The full sweep of the RTL after the change ran beside that of the RTL before it, which took 83 min and 531 CPU minutes because its frame count points after `rst_n` cannot share a streamed count. The frame count points after `hrst_n` cost most, since each one streams 2,032 or 2,048 samples again. Consecutive points after `rst_n` alone with the same clocks share one streamed count while it survives, which the RTL after the change allows. A sweep is split into runs of about 200 s of expected work. CI runs the reduced sweep beside the flow (149 s in its step wrapper). Each run's plan, log, netlist and models stay in `build/reset_skew/`, with one line a point in `SWEEP-points.tsv`. A point can be run again with `vvp -n fft_skew.vvp +plan=FILE +seed=1` in its drop's folder, with its line of `plan_NNN.txt` in FILE. Its stream data may then differ, but its clocks and reset delays do not.

The RTL before the change was checked from an export of 3b6492c (`git archive 3b6492c blocks/fft/rtl blocks/fft2/rtl | tar -x -C DIR`, then `make reset-skew RTL=DIR`).
