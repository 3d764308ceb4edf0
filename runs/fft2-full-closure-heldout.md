# FFT second drop: first full-size run of the closure code

This is the first run of the closure code on the FFT's second drop, made before any change fitted to this start and recorded as it came. The fix ran at commit 7fcedd0 in a clone of its own, on the start that an earlier release run on this machine rebuilt (flow folder linked, same input digest), with the frozen run configuration from `make eco-config DESIGN=fft2 SIZE=full ECO_ROUNDS=7 ECO_TIME=240` (`[limits]` keys `max_rounds = 7` and `time_limit_min = 240.0`) and the tool's default macro-pin margin of 56 ps. The start's and baseline's reports came from that earlier run (85fd0b1, whose change list equals release 2.0's). The machine was shared with the decoder's closure run, the first FFT start's release run and up to seven KLayout DRC runs.

## Rounds

| round | edits | worst WNS | TNS sum | hold | slew+cap | area um2 | seconds | decision |
|---|---|---|---|---|---|---|---|---|
| 0 | | -0.872 | -4.148 | 404 | 6 | 401,241.9 | | start |
| 1 | 432 | -0.193 | -0.385 | 25 | 0 | 405,462.2 | 1348 | accepted |
| 2 | 97 | +0.020 | 0 | 0 | 0 | 406,062.7 | 1210 | accepted |

After round 2 every bar was met and no setup endpoint failed at a slow corner, so the run stopped with `nothing_left` after 44 minutes (peak resident memory 4.9 GB). No closure round ran, so this run tests the new stop rule and the larger macro-pin margin on this start, not the closure moves. Release 2.0 also closed every setup endpoint here (WNS +0.025 ns).

## Judge and bars

`make judge VARIANT=result` and `make bars DESIGN=fft2 SIZE=full` gave 39 of 40 bars met: hold 0 in every scenario (135 at the test-mode fast corner on the start), slew and capacitance 0, 100% of the slow TNS recovered, WNS no worse anywhere, area +1.3% (signoff 406,661 um2), router and antenna 0, and every other signoff check no worse than the baseline. The missed bar is DRC, which was not run on the baseline or the result of this run (`not run`).

The OpenSTA judge counts one fanout violation per scenario at `place13105/X` (24 loads against 8), which the start also had and which signoff's `electrical` check does not count. Round 1 split the net's loads behind two buffers, and apply's antenna repair then put diodes on the remaining net, whose pins the judge counts as loads: the change list holds 32 diode lines on that net against 12 in release 2.0's. Fanout is not one of the bars.

## Macro-pin hold losses

Three SRAM input pins lost more than the 66 ps of guard band and margin in round 1 (the largest at the learned cap of 100 ps). Round 2 planned them with the learned loss, and no hold violation was left.
