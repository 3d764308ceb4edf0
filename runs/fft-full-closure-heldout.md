# First FFT start: first full-size run of the closure code

This is the first run of the closure code on the first FFT start, made before any change fitted to this start and recorded as it came. The fix ran at commit 9771675 (the closure code of the decoder's run, db33c8c, with only records and tests added) in a clone of its own, on the start that `runs/fft-full-main.md` rebuilt (flow folder linked, same input digest), with the frozen run configuration from `make eco-config DESIGN=fft SIZE=full ECO_ROUNDS=5 ECO_TIME=240` (`[limits]` keys `max_rounds = 5` and `time_limit_min = 240.0`). The round limit was set to five so that the run would end within the session. The start's and baseline's reports are those of `runs/fft-full-main.md`. The machine was shared with six runs of the kit's DRC script and the unit tests.

## Rounds

| round | edits | worst WNS | TNS sum | failing slow endpoints | hold | area um2 | seconds | decision |
|---|---|---|---|---|---|---|---|---|
| 0 | | -0.892 | -96.283 | | 367 | 413,015.5 | | start |
| 1 | 558 | -0.310 | -16.162 | 55 | 24 | 417,444.5 | 1520 | accepted |
| 2 | 75 | -0.163 | -3.943 | 29 | 0 | 418,019.6 | 1632 | accepted, every bar met |
| 3 | 25 | -0.126 | -2.334 | 23 | 0 | 418,126.7 | 1082 | accepted on slow setup TNS |
| 4 | 20 | -0.050 | -0.617 | 15 | 0 | 418,172.0 | 1188 | accepted on slow setup TNS |
| 5 | 13 | -0.021 | -0.067 | 2 | 0 | 418,150.3 | 851 | accepted on slow setup TNS |

The run stopped on its round limit (`round_limit`) after 107 minutes, with a peak resident memory of 5.1 GB. Rounds 1 and 2 differ from release 2.0's (-0.304 and -0.174 ns) because hold now plans macro pins with the 56 ps margin. The three closure rounds kept 10, 6 and 4 moves of path cells, a driver clone in rounds 3 and 4, 2 to 4 buffer removals each, three useful-skew cells and twelve hold cells in all (`rounds/N/trials.jsonl`). No round was rejected, and no macro pin lost more than the 66 ps of guard band and margin (largest 51.2 ps).

The slow TNS per mode went from -48.142 to -0.033 ns (99.9%, release 2.0: 97%), the failing endpoints per slow scenario from 22 after release 2.0 to 2, and the area grew by 1.2%. Two endpoints are left, bits 0 and 1 of stage 5's multiplier output register `out_re`, at -0.013 and -0.021 ns. Their bounds are +1.000 and +0.983 ns, so they are unresolved, not out of reach, and their reason is `port_skew`: the useful skew that would close them would take a port register past the port-skew limit. A longer run might close them with other moves.

## Judge

`make judge VARIANT=result` (signoff and the OpenSTA judge in fresh processes) gives the same figures as the tool: slow WNS -0.021 ns and TNS -0.033 ns with 2 setup endpoints per slow scenario, hold 0 in every scenario (worst +0.021 ns at the test-mode fast corner), and slew, capacitance and fanout 0. Of signoff's 18 checks only `slack` fails, on its 2 slow-corner items against 9 on the baseline. With the start's and baseline's DRC reports of `runs/fft-full-main.md`, `make bars DESIGN=fft SIZE=full` met 39 of 40 bars: every bar but DRC, which was not run on this result. `make dont-touch VARIANT=result` found every dont-touch cell and net unchanged.

## Not run

DRC, gatesim, power and LVS were not run on this result within the session.
