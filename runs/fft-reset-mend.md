# FFT reset mend: checks and new starts

A reset of one clock domain alone put the FFT's twiddle transfer out of step, and the frame count's crossing could show a count it never held. Both drops share the handshake, the table write and the frame count, so both were mended in one change (commit 268da90) and both were laid out again.

## Cause and fix

- `rst_n` reset the datapath end of the twiddle handshake (request synchronizer and acknowledge toggle) and `hrst_n` the host end, so after either reset alone the two toggles disagreed. A word could be taken as done while it was lost, `busy` could come back with nothing pending, or a finished transfer could repeat from a holding register that the host was already reloading. Both ends now follow `hrst_n`, through a reset synchronizer of their own on the datapath clock, as the schedule transfer already did.
- The table write strobe was the XOR of two flops that `rst_n` clears asynchronously, gated by a third. It is now a register, its address select is a copy without reset, and `run`'s synchronizer has no reset, so no reset changes the write's inputs between clock edges.
- The frame count was cleared by `rst_n` in one step while `hclk_div2` sampled its Gray code. It is now counted under the host reset, with the frame end sampled twice on the same clock, because the stream's reset is asynchronous to it.
- `h_ready` rose while the divided domain and its synchronizer were still in reset, so `STATUS` read 0 frames for eight host cycles. It now rises once the datapath end of the transfers (through a synchronizer) and the divided domain have left reset, and the count is defined as cleared by `hrst_n`.

## Bench, before and after

The reduced bench of each drop gained a directed test for each reported case, a latency test and a probe on the table writes (doc, FFT engine, Testbench). On the RTL before the mend (3b6492c) every new test fails, with the same results on both drops:

| test | case | on the old RTL |
|---|---|---|
| `twiddle_core_reset` | word lost after `rst_n` | frames computed with the old word (`frame 1 bin 0: got (15, -23), model (23, -12)`), 40 frame checks wrong |
| `twiddle_core_sweep` | `busy` returns, next word ignored | `STATUS overrun` at 41 of 64 reset offsets, index one behind, 78 table writes with nothing pending |
| `twiddle_core_running` | `busy` stays 1 through a run | overrun with the index one behind in 8 of 24 rounds |
| `twiddle_host_reset` | repeat after a short `hrst_n` | `busy` with nothing pending in 37 of 40 rounds, 45 repeat writes |
| `twiddle_holding` | holding register changes under a write | a repeat write in 40 of 40 clock phases, under a changing holding register in 34 |
| `frames_host_reset` | count reads 0 after `hrst_n` | `STATUS frames 7, expected 0` |

At 268da90 and after, the reduced bench passes 19 of 19 tests on the first drop and 26 of 26 on the second, seeds 1 to 40 of each new test pass, and every new test builds and passes at full size. `corrupt_latency` (every bound halved) fails as it must.

The two properties that a zero-delay simulation cannot show, a table write started or moved by a reset and a Gray code that jumps under its sampler, are checked by `make reset-skew` on the synthesized reduced blocks (`runs/fft-reset-skew.md`): on the old RTL 1,134 of the reduced sweep's 11,824 points (both drops) fail, and 30,313 of the full sweep's 115,808, among them 4,745 table points with a late write enable or a moving address and 703 frame count points with a skipped code; on the new RTL no point of either sweep fails.

## New starts

Seven period runs of the stock flow, four of the first drop and three of the second, ran side by side with 4 cores each from the RTL of 268da90 (`scripts/flow.sh DESIGN full pP P`). signoff's slack check and the OpenSTA judge measured each finished run:

| drop | run | period | func slow WNS | share | setup endpoints, TNS | placed cells | flow time | decision |
|---|---|---|---|---|---|---|---|---|
| second | p9.0 | 9.0 ns | -0.757 ns | -8.4% | 79, -17.452 ns | 32,104 | 97 min | inside the window at the old period: the start |
| second | p8.9, p9.1 | | | | | | | stopped in detailed routing once p9.0 was inside |
| first | p9.6 | 9.6 ns | -0.890 ns | -9.3% | 112, -42.170 ns | 34,669 | 115 min | inside the window at the old period: the start |
| first | p9.7 | 9.7 ns | -0.732 ns | -7.5% | 75, -23.186 ns | 34,605 | 115 min | inside, not taken |
| first | p9.8 | 9.8 ns | -0.762 ns | -7.8% | 76, -36.301 ns | 34,098 | 112 min | inside, not taken |
| first | p9.5 | | | | | | | stopped in detailed routing once the others had finished |

Each drop kept its period, so `full.mk` did not change, and the runs at the old period became the starts (`runs/fft-full-start.md`, `runs/fft2-full-start.md`). The first drop's p9.7 also shows a hold miss at func slow (2 endpoints, -0.087 ns), which the other runs do not. As before, WNS is not monotonic in the period.

The reduced second drop, which CI builds, gives -0.220 ns of func slow WNS at 6.6 ns (-3.3%, 15 endpoints, -2.480 ns TNS) against -0.268 ns before, and signoff's crossings and equivalence checks pass on it with the new crossing entries.
