# sambalpuri-eco on the full-size FFT start

`sambalpuri-eco fix build/eco/fft-full/eco.toml` (written by `scripts/eco_config.py --block full --max-rounds 2 --time-limit 40`) on the frozen start of `runs/fft-full-start.md`, the no-edit baseline (`make baseline BLOCK=full`, 13 min), and `scripts/judge.sh full VARIANT 9.3` on all three. Runs are in the order made; each failed one is followed by its fix.

## Runs that failed

1. **Fix 1** (tool at commit d0c04d6, time limit 55 min). Start as the tool read it: worst WNS -0.601 ns (func slow), 381 hold and 8,058 slew or capacitance violations over the six scenarios, 402,768 um2. Planning ran 12 minutes and planned no edit: the electrical phase spent the whole planning time on the shared tie nets of the SRAMs (about 1,340 pins per scenario), and setup and hold got none. The run stopped with "nothing_left" and wrote round 0. Fix: nets driven by a tie cell carry no timing and are reported without what-if trials, and planning gets a quarter of the time limit instead of five seconds a minute (commit 9c0dbc0).
2. **Fix 2** (commit 9c0dbc0). Planning 14 minutes: 379 edits, 84 violations left unresolved, setup and hold stopped by their time shares. Apply refused the first edit, a buffer on a site left of an SRAM: "the cell would leave the row". Apply kept one row segment per y, and rows cut by a macro have several. Fix: all segments are kept (commit 1182b32). The run wrote round 0.

## The run

**Fix 3** (commit 1182b32, time limit 40 min, so planning had 10 minutes). Round 1 planned 270 edits in 10 minutes with setup and hold both stopped by their time shares, applied them with 22 antenna diodes in 24 minutes (router 0, antenna 0 after one repair pass, 108,470 metal fill shapes drawn again), and was accepted; the run then stopped on its time limit after 36.7 minutes. The change list holds 292 lines: 228 hold cells, 22 buffer removals, 22 diodes, 15 load splits, 3 upsizes and 2 buffers before SRAM pins.

The tool's own figures after its extraction (ns):

| scenario | start WNS | WNS | start TNS | TNS | hold WNS | hold | slew | cap |
|---|---|---|---|---|---|---|---|---|
| func:slow | -0.601 | -0.551 | -25.974 | -20.190 | -0.044 | 4 | 1333 | 0 |
| test:slow | -0.601 | -0.551 | -25.974 | -20.190 | -1.363 | 73 | 1333 | 0 |
| func:typ | 3.190 | 3.229 | 0 | 0 | 0.004 | 0 | 1348 | 0 |
| test:typ | 3.190 | 3.229 | 0 | 0 | -0.954 | 86 | 1348 | 0 |
| func:fast | 4.803 | 4.786 | 0 | 0 | -0.027 | 7 | 1347 | 0 |
| test:fast | 4.809 | 4.794 | 0 | 0 | -0.710 | 119 | 1347 | 0 |

| round | edits | worst WNS | TNS sum | hold | slew+cap | area um2 | seconds | decision |
|---|---|---|---|---|---|---|---|---|
| 0 | 0 | -0.601 | -51.949 | 381 | 8058 | 402,768 | | start |
| 1 | 292 | -0.551 | -40.380 | 289 | 8056 | 405,972 (+0.8%) | 2072 | accepted |

Bars, by the tool's report: hold not met (289 left of 381), slew and capacitance not met (the tie nets, left by design to the report, and the nine capacitance violations at SRAM outputs cleared), slow-corner TNS recovered 22% in each mode (bar 80%), WNS better than the start in every scenario, area +0.8% (bar 3%), router and antenna clean. Violations left by reason: round_limit 8,505 (the tie-net pins and the hold and setup endpoints that planning did not reach in its time share), setup_trade 52, no_candidate 12.

What limits it: time, at this size. A what-if trial updates six timers of 33,000 cells each, and the planner reached only part of the 381 hold endpoints and 109 setup endpoints per mode in its ten minutes; the round then needed 24 minutes to apply and route, so the 40-minute limit allowed one round. The reduced block, where planning is cheap, met every bar in one round (`runs/ci.md`).

## Judge of the result

`scripts/judge.sh full result 9.3`: signoff on the result, then the OpenSTA counts on signoff's own netlist and SPEF. They equal the tool's figures above.

| mode | corner | WNS | TNS | setup | hold WNS | hold TNS | hold | slew | cap | fanout |
|---|---|---|---|---|---|---|---|---|---|---|
| func | slow | -0.551 | -20.190 | 106 | -0.044 | -0.085 | 4 | 1333 | 0 | 2 |
| test | slow | -0.551 | -20.190 | 106 | -1.363 | -55.542 | 73 | 1333 | 0 | 2 |
| func | typ | 3.229 | 0 | 0 | 0.004 | 0 | 0 | 1348 | 0 | 2 |
| test | typ | 3.229 | 0 | 0 | -0.954 | -40.264 | 86 | 1348 | 0 | 2 |
| func | fast | 4.787 | 0 | 0 | -0.027 | -0.091 | 7 | 1347 | 0 | 2 |
| test | fast | 4.794 | 0 | 0 | -0.710 | -33.089 | 119 | 1347 | 0 | 2 |

| check | start | baseline | result |
|---|---|---|---|
| size, structure, placement, crossings, grid, equiv, parasitics, corners, antenna, macros, exceptions, constrained, sdc, routing | pass | pass | pass |
| frozen (only sizes, buffers and like-pin swaps differ from the start) | n/a | n/a | pass |
| electrical | 9 of 19 | 9 of 19 | 13 of 19 (capacitance clear; tie-net slew left) |
| slack | fail | fail | fail (better in every scenario) |
| clocks | test-mode hclk port skew, 3 corners | same | same (1.496 ns at slow) |
| cell area (um2) | 403,024 | 403,024 | 406,350 (+0.8%) |

```
figures: cell_area_um2=4.0635e+05 wire_length_um=1.0227e+06 period_ns=9.3 setup_slack_ns=-0.55066 hold_slack_ns=-1.3625
fail port_skew/test/slow_1p08V_125C/hclk: 1.4962 ns (at most 0.5), _63012_/CLK at 0.7471, mean 2.243; 62 of 2126 port registers over
```

No check is worse than on the baseline. Not run on the result: the kit's DRC and LVS, power and IR drop. The kit's DRC on the start (`signoff run ... --only drc -j 4 --out build/signoff/fft-full-start-drc`) ran for 75 minutes at low priority beside the ECO runs and was stopped unfinished, so no DRC figure exists for any full-size variant.

## Baseline

The no-edit rerun (fill and metal fill taken out and drawn again, an incremental global and detailed route, antenna check) judged like the start:

| mode | corner | WNS | TNS | setup | hold WNS | hold TNS | hold | slew | cap | fanout |
|---|---|---|---|---|---|---|---|---|---|---|
| func | slow | -0.601 | -25.977 | 109 | -0.044 | -0.084 | 4 | 1322 | 9 | 3 |
| test | slow | -0.601 | -25.977 | 109 | -2.016 | -166.563 | 125 | 1322 | 9 | 3 |
| func | typ | 3.190 | 0 | 0 | 0.004 | 0 | 0 | 1346 | 4 | 3 |
| test | typ | 3.190 | 0 | 0 | -1.299 | -113.614 | 121 | 1346 | 4 | 3 |
| func | fast | 4.803 | 0 | 0 | -0.027 | -0.087 | 6 | 1348 | 0 | 3 |
| test | fast | 4.810 | 0 | 0 | -0.921 | -84.022 | 127 | 1348 | 0 | 3 |

signoff on the baseline passes and fails the same checks as on the start (fails: electrical, slack, clocks).

## Planning time after the timer change (old start)

The run above was limited by planning. A profile of one timer on this start showed where a what-if trial went: an edit took 2 ms and the timing update 25 ms, but each edit and each undo was answered with a summary whose whole-design slew, capacitance and fanout report took 0.75 to 0.85 s, and a candidate of four hold cells sent eight of them. Edit and undo together took about 5.5 s on six timers.

After commit f6bee2a (only a candidate's last edit is summarized, undos are quiet, and an edit's electrical count is redone only around the changed nets), the same trial took 0.55 s. One planning round alone on the same start and timers, with a budget of 600 s (the run above had 600 s):

| | tool at 1182b32 (run above) | tool at f6bee2a |
|---|---|---|
| planning time | 600 s, setup and hold stopped by their shares | 290 s, no phase stopped |
| edits planned | 270 | 668 (550 hold cells, 67 buffer removals, 30 useful-skew cells, 15 load splits, 4 upsizes, 2 SRAM-pin buffers) |
| left unresolved | 54 | 51 (48 setup_trade, 3 no_candidate) |
| slow TNS per mode, timers' estimate after planning | not recorded | -25.974 to -3.532 ns (86%) |
| hold violations, timers' estimate | not recorded | 381 to 1 |

These are the planning timers' figures with estimated wire on new nets, before apply, routing and extraction; only a full run gives the judged figures. The electrical counts after 150 kept edits of the change list above equalled a whole-design count in every scenario.

## Rehearsal on the taller floorplan (run e at 9.3 ns, not the frozen start)

While the period runs of the second floorplan were going, `make result BLOCK=full` (time limit 60 minutes, at low priority beside three flows and a DRC run) was run on run e of `runs/fft-full-build.md`, whose WNS of -1.004 ns lies outside the period window. It is recorded for what it decided, not as a result.

1. **First try** (commit c86e2c5). Planning took 5 minutes (601 edits, 188 left), then apply stopped at line 423 of the round: `insert_buffer: h_rdata[4] is not on net eco_r1_362_net`. The second delay cell of a hold chain in front of output port `h_rdata[4]` named the first cell's new net, on which the planner and the timers hold the port, while apply keeps a port on its own net. Fix: apply and the precondition check map the planner's names within a round (commit 300053c, with `tests/test_apply_port_chain.py`).
2. **Second try**, the same inputs. One round in 40 minutes (apply and routing 33 of them, slowed by the other jobs), accepted; the run then stopped on its time limit.

| figure (tool's own, after extraction) | start | round 1 |
|---|---|---|
| worst WNS (func and test slow) | -1.003 ns | -0.486 ns |
| slow TNS per mode | -63.73 ns | -14.95 ns (77% recovered) |
| hold violations, six scenarios | 369 | 17 (15 of them at test fast) |
| slew, capacitance and fanout violations | 14 | 1 |
| cell area | 420,179 um2 | 426,752 um2 (+1.6%) |
| router and antenna violations | 0 | 0 |

Of the violations left, 182 setup endpoint-scenario pairs were left by the planner as `setup_trade` (no move kept the other scenarios whole), and 13 hold and 14 setup ones were new after the reroute and had no second round (`round_limit`).

## The run on the frozen 9.6 ns start

`make eco-config BLOCK=full ECO_TIME=75`, then `make result BLOCK=full` (tool at commit 77ba398) on the start of `runs/fft-full-start.md`, with `make baseline BLOCK=full` (14.5 minutes), the judge of start and baseline, a DRC run and `make test` beside it. The run is the second full-size attempt at the bars; the first is the run on the old start above.

| round | edits | worst WNS | slow TNS per mode | hold | slew, cap, fanout | area um2 | seconds | decision |
|---|---|---|---|---|---|---|---|---|
| 0 | 0 | -0.892 | -48.142 | 367 | 22 | 413,016 | | start |
| 1 | 646 | -0.203 | -6.372 | 10 | 0 | 419,419 (+1.6%) | 1,529 | accepted |
| 2 | 64 | -0.172 | -2.117 | 1 | 0 | 419,961 (+1.7%) | 1,175 | accepted |
| 3 | 17 | -0.054 | -0.247 | 1 | 0 | 420,113 (+1.7%) | 1,017 | rejected |

Round 1 planned 614 edits in 5.3 minutes (no phase stopped) and applied them with 32 antenna diodes in 18 minutes; round 2 planned 53 in 1.7 minutes. The run stopped on its round limit after 64 minutes and wrote round 2. Round 3 was better in WNS, TNS and hold WNS, but it was rejected because the rank compares the bars first (one hold violation in both rounds, every other bar met in both) and keeps the earlier round on a tie; a tie should be broken by the margins. This is listed in the README's known issues.

The OpenSTA judge on signoff's own netlist and SPEF of the result (`make judge BLOCK=full VARIANT=result`), equal to the tool's round-2 figures:

| mode | corner | WNS | TNS | setup | hold WNS | hold TNS | hold | slew | cap | fanout |
|---|---|---|---|---|---|---|---|---|---|---|
| func | slow | -0.172 | -2.117 | 23 | 0.100 | 0 | 0 | 0 | 0 | 0 |
| test | slow | -0.172 | -2.117 | 23 | 0.100 | 0 | 0 | 0 | 0 | 0 |
| func | typ | 3.190 | 0 | 0 | 0.061 | 0 | 0 | 0 | 0 | 0 |
| test | typ | 3.205 | 0 | 0 | 0.056 | 0 | 0 | 0 | 0 | 0 |
| func | fast | 4.597 | 0 | 0 | 0.012 | 0 | 0 | 0 | 0 | 0 |
| test | fast | 4.606 | 0 | 0 | -0.020 | -0.020 | 1 | 0 | 0 | 0 |

The baseline's figures equal the start's within 3 ps (func slow WNS -0.894 ns, TNS -48.221 ns, 367 hold violations, five slew and two fanout violations per slow scenario).

| check | start | baseline | result |
|---|---|---|---|
| size, structure, placement, crossings, equiv, antenna, grid, parasitics, corners, macros, exceptions, constrained, sdc, routing | pass | pass | pass |
| frozen | n/a | n/a | pass |
| electrical | fail (5 slew per slow scenario) | same | pass |
| slack | fail | fail | fail (23 setup endpoints, one hold endpoint at test fast) |
| clocks | test-mode `hclk` port skew at three corners, 62 registers over | same | worse: test slow 77 registers over, and a new item at func slow |
| cell area (`cell_area_um2`) | 413,250 | 413,250 | 420,429 (+1.7%) |

```
fail hold/test/fast_1p32V_m40C: -0.020394 ns, u_host.transfer_table[1] to g_stage[7].g_mul.u_mul.u_table...g_256x16.u_macro/A_MEN; 1 of 2577 endpoints miss
fail port_skew/func/slow_1p08V_125C/clk: 0.51697 ns (at most 0.5), g_stage[7].g_mul.u_mul.out_re[5]$_DFFE_PN0P_/CLK at 2.521, mean 2.004; 6 of 2064 port registers over
fail port_skew/test/slow_1p08V_125C/hclk: 1.4472 ns (at most 0.5), u_host.transfer_data[5]$_DFFE_PP_/CLK at 0.7603, mean 2.208; 77 of 2126 port registers over
```

Bars: slew and capacitance met, TNS recovered 95.6% in each mode (bar 80%), WNS better in every mode, area +1.7% (bar 3%), router and antenna 0. Not met: one hold violation is left at test fast (-0.020 ns, into an SRAM's A_MEN), and signoff's `clocks` check is worse than on the baseline. The useful-skew cells on stage 7's multiplier output registers (port registers, since their enable comes from `in_valid`) hold each cell to 350 ps, but a register that already sat late moved past 0.5 ns from the mean, and the moved registers shifted the mean of the test-mode `hclk` registers too. Not run on the result: the kit's DRC and LVS, power and IR drop.

## Third attempt: port-skew rule, port balance, hold margins (commit 828c2af)

`make eco-config BLOCK=full ECO_TIME=90 ECO_ROUNDS=4`, then `make result BLOCK=full`, run from a detached checkout of 828c2af with `PYTHONPATH` set to it (the reasons are in `runs/port-skew.md`, with the two full-size runs that failed before this one). The start, baseline and their judgement are those of the run above; the baseline's DRC was run in this attempt. Changed since the run at 77ba398: the port-skew rule of useful skew and the port balance, hold margins learned from each round's reroute, clock nets left out of the neighbourhood reroute, the rank of rounds on the margins, trial records, and dont-touch on the FFT's synchronizers, clock mux and divided-clock buffer.

| round | edits | worst WNS | slow TNS per mode | hold | slew, cap, fanout | area um2 | seconds | decision |
|---|---|---|---|---|---|---|---|---|
| 0 | | -0.892 | -48.142 | 367 | 22 | 413,016 | | start |
| 1 | 461 | -0.223 | -7.531 | 30 | 0 | 416,343 (+0.8%) | 1,902 | accepted |
| 2 | 83 | -0.153 | -1.197 | 1 | 0 | 417,076 (+1.0%) | 906 | accepted |
| 3 | 23 | -0.052 | -0.190 | 1 | 0 | 417,156 (+1.0%) | 1,086 | rejected |

Round 1 planned 420 edits in 4.5 minutes and applied them with 41 antenna diodes; its first move was the port balance, three delay cells in front of `clkbuf_regs_1_hclk`, and 43 useful-skew cells then passed the port-skew rule. The host clock now reaches the host registers 1.08 ns later at the slow corner (signoff: `u_host.transfer_data[5]` at 1.837 ns against 0.757 ns in the start). Round 3 cut TNS further but left the one hold violation at -0.024 ns against round 2's -0.002 ns, so on the tie of the bars it ranked below round 2 on hold TNS (23.9 ps against 2.0 ps) and was rejected. The run then stopped on its 90-minute limit after 67 minutes, since the slowest round had taken 32 minutes, and wrote round 2.

`make judge BLOCK=full VARIANT=result`, the OpenSTA judge on signoff's netlist and SPEF, equal to the tool's round-2 figures:

| mode | corner | WNS | TNS | setup | hold WNS | hold TNS | hold | slew | cap | fanout |
|---|---|---|---|---|---|---|---|---|---|---|
| func | slow | -0.153 | -1.197 | 21 | 0.117 | 0 | 0 | 0 | 0 | 0 |
| test | slow | -0.153 | -1.197 | 21 | 0.117 | 0 | 0 | 0 | 0 | 0 |
| func | typ | 3.243 | 0 | 0 | 0.067 | 0 | 0 | 0 | 0 | 0 |
| test | typ | 3.238 | 0 | 0 | 0.067 | 0 | 0 | 0 | 0 | 0 |
| func | fast | 4.685 | 0 | 0 | 0.017 | 0 | 0 | 0 | 0 | 0 |
| test | fast | 4.682 | 0 | 0 | -0.002 | -0.002 | 1 | 0 | 0 | 0 |

signoff on the result passes 17 checks and fails `slack` only (21 setup endpoints and the one hold endpoint). The `clocks` check passes, where the start and the baseline fail three test-mode items:

```
fail hold/test/fast_1p32V_m40C: -0.001967 ns (at least 0), u_host.transfer_data[2]$_DFFE_PP_/Q to g_stage[5].g_mul.u_mul.u_table.g_sram.u_ram.genblk1.g_256x16.u_macro/A_DIN[2]; 1 of 2577 endpoints miss
pass port_skew/test/slow_1p08V_125C/hclk 0.47821 ns (at most 0.5), g_stage[5].g_mul.u_mul.out_re[5]$_DFFE_PN0P_/CLK at 2.67, mean 2.192; 0 of 2126 port registers over
pass port_skew/func/slow_1p08V_125C/clk 0.46725 ns (at most 0.5), g_stage[5].g_mul.u_mul.out_re[5]$_DFFE_PN0P_/CLK at 2.47, mean 2.003; 0 of 2064 port registers over
```

### Dont-touch

`python3 scripts/dont_touch_edits.py build/eco/fft-full/eco.toml build/eco/fft-full/result/changes.jsonl`: `544 edits read, 0 touch a dont-touch object (6 cell and 2 net patterns)`. Sixteen hold-delay edits drive the D input of a synchronizer's first stage (`u_sync_run`, `u_sync_request` and the eight bits of `u_sync_frames`), which the dont-touch rule allows; none buffers the net between two stages, and no synchronizer flop, the clock mux or the divided clock's buffer is resized, moved or removed. The script reads the names that an edit spells out, so a clone whose driven net is dont-touch would pass it unseen; the result holds no clone.

The layout check, run later on the same databases, compares the start with the result instead of reading the change list: `python3 scripts/dont_touch_check.py build/eco/fft-full/eco.toml` with the start and `result-828c2af/design.odb` gives `33 dont-touch (6 cell patterns, 0 marked in the database), 33 unchanged, 0 changed, 10 inputs driven by new cells` for cells and `14 dont-touch (2 net patterns, 0 marked in the database), 14 unchanged, 0 changed, 2 unchanged ones with another wire length` for nets, exit status 0. The ten inputs are the first stages' D pins behind the hold chains above. The two rerouted nets (`u_sync_frames.stage1\[0\]` from 9.7 to 11.8 um, `u_sync_request.stage1\[0\]` from 7.1 to 5.0 um) start at a first stage whose D input got a hold cell a few sites away, and apply reroutes every signal net with a pin within 10 sites of a new cell.

### The last hold violation

The endpoint left is another SRAM data pin, not the `A_MEN` pin of the run above, which round 1 fixed. Round 2's reroute took 27 ps from it (its margin in `rounds/2/hold_margins.json`, which holds 168 endpoints, largest 100 ps), and round 3 planned it to the guard band plus that margin with a `buf_1` beside the pin. The timers saw the endpoint pass after the edit (test-mode fast hold WNS from -2 ps to +9.5 ps), but after round 3's reroute it was at -24 ps: a buffer beside an SRAM input sharpens the slew at the pin and its new net is only estimated until extraction, and the estimate at SRAM pins was off by more than the margin. A fourth round did not fit the time limit. The endpoint is reported `regressed`, not `unfixable_hold`, since setup at the pin has room.

| bar | start | baseline | result | met |
|---|---|---|---|---|
| hold, every mode and corner | 367 | 367 | 1 (test fast, -0.002 ns) | no |
| slew and capacitance | 10 | 10 | 0 | yes |
| slow TNS, func and test | -48.142 ns | -48.221 ns | -1.197 ns (97.5% recovered) | yes |
| WNS, every mode and corner | -0.892 ns (slow) | -0.894 ns | -0.153 ns (slow) | yes |
| cell area (`cell_area_um2`) | 413,250 um2 | 413,250 um2 | 417,588 um2 (+1.0%) | yes |
| router and antenna | 0 | 0 | 0 | yes |
| other checks against the baseline | | | clocks and electrical now pass, slack fails fewer items, the rest pass | yes |
| DRC against the start (kit's main rules) | pass, 0 markers | pass, 0 markers | pass, 0 markers | yes |

### DRC

`make drc BLOCK=full VARIANT=baseline|result` (the result's and baseline's GDS merged from their databases by `scripts/stream_gds.sh`, then signoff's `drc` with `signoff/fft-full-decks.toml`), beside the start's run of `runs/fft-full-start.md`. Each ran 590 rule categories of the kit's main deck; the markers were counted per category in signoff's `front`, `back` and `wells` reports.

| variant | signoff `drc` | gds/wires, gds/cells | markers | time |
|---|---|---|---|---|
| start | pass, 3 of 3 items | pass | 0 in every category | 3,078 s |
| baseline | pass, 3 of 3 items | pass | 0 in every category | 2,416 s |
| result (third attempt, 828c2af) | pass, 3 of 3 items | pass | 0 in every category | 2,572 s |

No rule fails on the result, so nothing in apply needed a fix. The extra rules and the density rules were not run on any variant.

### Bars

`make bars BLOCK=full` on the judge's and signoff's reports of start, baseline and result (40 rows, shortened here):

```
| hold                         | test/fast        | 123       | 123       | 1               | not met |
| slow TNS, 80% recovered      | func/slow        | -48.142   | -48.221   | -1.197 (98%)    | met     |
| cell area, +3% at most       | um2              | 413,250   | 413,250   | 417,588 (+1.0%) | met     |
| check no worse than baseline | clocks           | fail (3)  | fail (3)  | pass            | met     |
| DRC no worse than start      | kit deck         | pass      | pass      | pass            | met     |

bars fft-full: 39 of 40 met; missed: hold test/fast
```

## Fourth attempt: a hold floor at macro pins (commit 7c727f0)

The third attempt's last hold miss was an SRAM input, as was the miss of the run at 77ba398, and SRAM inputs near new cells had moved by 27 to 44 ps from one round to the next. Commit 7c727f0 plans every macro input pin with a hold margin of at least 30 ps from round 1 on. `scripts/eco_config.py --block full --max-rounds 4 --time-limit 105` and `sambalpuri-eco fix`, run from a detached checkout of 7c727f0; the time limit was raised so that a fourth round could run after a 32-minute first round. Outputs were written to `result4` and moved to `build/eco/fft-full/result` for the judge, and the third attempt's to `result-828c2af`.

| round | edits | worst WNS | slow TNS per mode | hold | slew, cap, fanout | area um2 | seconds | decision |
|---|---|---|---|---|---|---|---|---|
| 0 | | -0.892 | -48.142 | 367 | 22 | 413,016 | | start |
| 1 | 521 | -0.216 | -7.239 | 25 | 0 | 416,893 (+0.9%) | 1,432 | accepted |
| 2 | 80 | -0.142 | -1.410 | 0 | 0 | 417,600 (+1.1%) | 1,215 | accepted |

Round 1 planned 475 edits (55 more hold cells than the third attempt, at SRAM inputs) and round 2 planned 69. After round 2 every bar was met by the tool's own figures, so the run stopped with `nothing_left` after 46 minutes. The 52 violations left are setup endpoints (44 `setup_trade`, 4 `port_skew`, 4 `no_candidate`). `scripts/dont_touch_edits.py` on its change list: `601 edits read, 0 touch a dont-touch object`. `make dont-touch BLOCK=full VARIANT=result`, run later: 33 dont-touch cells and 14 dont-touch nets, none changed, 10 inputs driven by new cells, and 2 nets rerouted (`u_sync_frames.stage1\[7\]` and `u_sync_request.stage1\[0\]`); the baseline has the same objects unchanged with no net rerouted.

`make judge BLOCK=full VARIANT=result`, equal to the tool's round-2 figures:

| mode | corner | WNS | TNS | setup | hold WNS | hold TNS | hold | slew | cap | fanout |
|---|---|---|---|---|---|---|---|---|---|---|
| func | slow | -0.142 | -1.410 | 26 | 0.117 | 0 | 0 | 0 | 0 | 0 |
| test | slow | -0.142 | -1.410 | 26 | 0.117 | 0 | 0 | 0 | 0 | 0 |
| func | typ | 3.244 | 0 | 0 | 0.083 | 0 | 0 | 0 | 0 | 0 |
| test | typ | 3.240 | 0 | 0 | 0.083 | 0 | 0 | 0 | 0 | 0 |
| func | fast | 4.687 | 0 | 0 | 0.040 | 0 | 0 | 0 | 0 | 0 |
| test | fast | 4.684 | 0 | 0 | 0.022 | 0 | 0 | 0 | 0 | 0 |

signoff passes 17 checks and fails `slack` on setup only (26 endpoints per slow scenario, -1.41 ns in all). `clocks` passes:

```
pass port_skew/func/slow_1p08V_125C/clk 0.46786 ns (at most 0.5), g_stage[5].g_mul.u_mul.out_re[3]$_DFFE_PN0P_/CLK at 2.471, mean 2.004; 0 of 2064 port registers over
pass port_skew/test/slow_1p08V_125C/hclk 0.47888 ns (at most 0.5), g_stage[5].g_mul.u_mul.out_re[3]$_DFFE_PN0P_/CLK at 2.671, mean 2.192; 0 of 2126 port registers over
pass port_skew/func/slow_1p08V_125C/hclk 0.0084159 ns (at most 0.5), u_host.transfer_data[5]$_DFFE_PP_/CLK at 1.837, mean 1.845; 0 of 62 port registers over
```

| bar | start | baseline | result | met |
|---|---|---|---|---|
| hold, every mode and corner | 367 | 367 | 0 (worst +0.022 ns, test fast) | yes |
| slew and capacitance | 10 | 10 | 0 | yes |
| slow TNS, func and test | -48.142 ns | -48.221 ns | -1.410 ns (97.1% recovered) | yes |
| WNS, every mode and corner | -0.892 ns (slow) | -0.894 ns | -0.142 ns (slow) | yes |
| cell area (`cell_area_um2`) | 413,250 um2 | 413,250 um2 | 418,145 um2 (+1.2%) | yes |
| router and antenna | 0 | 0 | 0 | yes |
| other checks against the baseline | | | clocks and electrical now pass, slack fails 2 items against 9, the rest pass | yes |
| DRC against the start (kit's main rules) | pass, 0 markers | pass, 0 markers | pass (0 markers) | yes |

`make drc BLOCK=full VARIANT=result` on this result: `PASS drc 3 of 3 items passed, 2280 s`, 0 markers in all 590 categories, as on the start and baseline.

`make bars BLOCK=full`: `bars fft-full: 40 of 40 met` (exit 0). Every bar of the specification is met on the full-size block by this result, judged in fresh processes by signoff and the OpenSTA judge.
