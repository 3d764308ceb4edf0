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
- Hold at the SRAM. Every input in this model moves at least one cell delay after its clock edge, so hold cannot be judged here. The slow-corner Liberty asks for up to about 0.9 ns of hold on these pins.
- The full-size block, whose delay lines and other tables are in further SRAMs.
- One seed (1). Each point draws a new set of reset delays from it.

The latencies of the specification's reset rules were not measured by this check. Item 1 (the toggles left out of step by a reset of one domain) and the stale count after a host reset are seen only as the classes `cleared` and `stale`.

## Results

| RTL | drop | sweep | points | failed | `write` | `table` | `count` | `cleared` | `stale` |
|---|---|---|---|---|---|---|---|---|---|
| 3b6492c (before) | 1 | ci | 5,912 | 562 | 290 | 7 | 7 | 136 | 136 |
| 3b6492c (before) | 2 | ci | 5,912 | 568 | 296 | 3 | 6 | 136 | 136 |
| 268da90 (after) | 1 | ci | 5,912 | 0 | 0 | 0 | 0 | 0 | 0 |
| 268da90 (after) | 2 | ci | 5,912 | 0 | 0 | 0 | 0 | 0 | 0 |
| 268da90 (after) | 1 | full | 57,904 | 0 | 0 | 0 | 0 | 0 | 0 |
| 268da90 (after) | 2 | full | 57,904 | 0 | 0 | 0 | 0 | 0 | 0 |

On the RTL before the change, `write` and `table` fail only after `rst_n` alone, in all three table cases, and never after `hrst_n` alone, where the host half of the handshake is reset and the datapath half follows it through the synchronizer. `count` fails only after `rst_n` alone. The failing table points lie at reset times of 5 to 9.75 ns after the `clk` edge, most of them between 6.5 and 8.5 ns, where the skewed resets of `request_core`, `request_seen` and `run_core` reach the next edge. Of the 586 table points that fail in the reduced sweep, 245 have a write enable that rose inside the setup time and 341 a write whose address moved under it. First failures from the reduced sweep:

```
drop 1 table_idle rst_n hclk 7.7 phase 1.0 offset 9.0: write: write enable rose 0.255 ns before the clock edge at 260725.050 ns (address 0x03, data 0x8b59)
drop 1 table_writing rst_n hclk 7.7 phase 1.25 offset 7.25: write: address moved 0.438 ns before the clock edge at 272925.050 ns under a write (now 0x03)
drop 1 frames_128 rst_n hclk 23.9 phase 4.0 offset -2.25: count: the hclk_div2 synchronizer output shows 255 at 230978.600 ns, ...
drop 2 frames_127 rst_n hclk 7.7 phase 2.25 offset -1.75: count: the hclk_div2 synchronizer output shows 31 at 82928.550 ns, ...
drop 1 frames_128 hrst_n hclk 7.7 phase 0.25 offset -2.75: stale: the hclk_div2 synchronizer output shows 128 again at 124883.850 ns after it read 0 following hrst_n
```

From 127 the count register itself clears bit by bit, and the Gray register can take a partly cleared count on a `clk` edge (31 and 2 were seen). From 128 the Gray register's two set bits fall apart and the synchronizer takes 0x80 (255) or 0x40 (127).

## Sweeps and times

| sweep | table points per case and reset | frame count points per case and reset | points per drop | time, both drops |
|---|---|---|---|---|
| `ci` (`make reset-skew-ci`) | every phase with every eighth offset, shifted by one at each phase: 940 | 17 offsets, each at one phase spread over the period, for each `hclk`: 68 | 5,912 | 247 s at 8 jobs, 22 CPU minutes |
| `full` (`make reset-skew`) | every phase with all 40 offsets: 7,520 | every phase with all 17 offsets: 3,196 | 57,904 | 57 min at 12 jobs, 368 CPU minutes |

All times were taken on the 15-core machine while other work kept its load average between 25 and 38. The frame count points after `hrst_n` cost most, because each one streams 2,032 or 2,048 samples again. Consecutive points after `rst_n` alone with the same clocks share one streamed count while it survives, which the RTL after the change allows and the RTL before it does not. CI runs the reduced sweep beside the flow. Each run's plan, log, netlist and models stay in `build/reset_skew/`, with one line a point in `SWEEP-points.tsv`. A point can be run again with `vvp -n fft_skew.vvp +plan=FILE +seed=1` in its drop's folder, with its line of `plan_NNN.txt` in FILE.

The RTL before the change was checked from an export of 3b6492c (`git archive 3b6492c blocks/fft/rtl blocks/fft2/rtl | tar -x -C DIR`, then `make reset-skew-ci RTL=DIR`).
