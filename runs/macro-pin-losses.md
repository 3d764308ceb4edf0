# Hold losses at macro pins between planning and extraction

Release 2.0's rounds learned hold losses above the 44 ps that the guard band and the macro-pin margin cover together at SRAM input pins: up to 77.3 ps on the decoder (3 of 138 pins), 65.1 ps on the FFT's second drop (8 of 113) and 51.2 ps on the first FFT start (2 of 86). We traced where these losses come from on the kept runs and checked the margin default against them.

## Method

For each round we built three views of every macro input pin in the round's `hold_margins.json`, each in the tool's own timers (one `openroad` process per scenario, so one corner per session):

* input: the round's input database and SPEF (the start, or the previous round's result);
* plan: the same, with the round's edits from `changes.jsonl` replayed on the timers (antenna diodes left out, since apply adds them after planning), which is the state that the planner's forecast is taken from;
* after: the round's own database and SPEF.

The plan and after views reproduce every learned margin of the eight rounds read (872 pin entries) to the 0.1 ps of the file. For each pin we took `report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins fanout}` in all three views and split the change of slack between plan and after over the stages of the data path, the launch and capture clock arrivals and the SRAM's library hold time. A stage is a driver and its output net. Its net is a split net when an edit of the round moved loads off it (the hold chain's `net`), a chain net when the round created it, and otherwise a net that no edit of the round touched. Wire figures come from both SPEF files and the design dumps (pins, routed length).

## What changed on the paths

Every large loss is wire capacitance or wire delay that a rerouted long net no longer has. No traced pin lost hold through its SRAM clock. The clock slew at every traced SRAM clock pin moved by 0.6 ps or less, and the capture clock moved against the launch clock by 6 ps or less, in the direction that gives hold slack back at every pin but one (0.1 ps).

* Split net. The hold chain is placed near its SRAM pins, so the net from the original driver to the chain's first cell stays long. The timers keep that net's extracted wire and move it only by the change of half-perimeter, and give the new load a straight-wire Elmore delay at the resistance of Metal2 and Metal3. Apply destroys the net and routes it again. On the FFT's second drop the start had routed these nets to the multiplier tables' SRAMs 31% to 52% longer than their half-perimeter (662 um for 439 um), and the new routes follow the half-perimeter, so the net lost 35 to 54 fF of the 77 to 101 fF that the timers kept. On the decoder the routed length did not change (218 to 210 um for `write_data[7]` of message macro 0), but 19 fF of coupling (slow corner) to `write_data[10]` on the next Metal5 track disappeared, because both nets were split in the same round and rerouted apart. On the 577 um net of APP macro 2's `A_DIN[61]` the straight-wire Elmore delay was the error (51 ps planned, 21 ps extracted at the typical corner). The lighter net speeds its driver and sharpens the slew into the chain's first cell, whose delay falls by 10 to 29 ps.
* Chain nets. A chain that serves the same table bit of two or three SRAMs ends in a buffer that drives a long new net (280 to 730 um). The timers estimate it as a lumped load at the Metal2 and Metal3 capacitance per um, and its extracted wire came out at 0.56 to 0.69 times that (on the longest, 124 fF of load planned and 76 fF extracted). The sharper slew at the SRAM pin raised the hold requirement by 18 to 24 ps.
* Nets that no edit of the round touched. On the decoder, long nets of the SRAM data paths lost 3 to 12 fF with an unchanged wire, after a neighbour was rerouted away. In rounds 2 and 3, nets that round 1 had split were rerouted again, because every round replays the whole change list on the start database (`net9823` went from 104 to 71 fF between round 1 and round 2 with the same length).
* Hold requirement. In the kit's SRAM Liberty the requirement at `A_DIN` falls by 0.85 ps for each ps of data slew (256x16, 256x32, 256x64 and 1024x16, fast and slow corners alike) and rises by 0.16 ps (fast) to 0.26 ps (slow) for each ps of clock slew. Its move is therefore a consequence of the wire at the pin, not a separate cause.

The split net's driver and load lines on the path to `A_ADDR[2]` of the FFT's stage 7 table, test mode, fast corner (plan, then after):

```
     1    0.1008    0.0728    0.0935    1.1599 ^ place12111/X (sg13g2_buf_4)
                    0.0885    0.0246    1.1845 ^ eco_r1_189/A (sg13g2_dlygate4sd3_1)

     1    0.0469    0.0423    0.0773    1.1423 ^ place12111/X (sg13g2_buf_4)
                    0.0438    0.0059    1.1482 ^ eco_r1_189/A (sg13g2_dlygate4sd3_1)
```

## Traced pins

Every pin whose learned loss is over 44 ps. The loss columns split the slack lost between plan and after at the scenario where the pin learned its margin (positive is lost slack). The split net's column holds its driver, its wire and the first chain cell.

| run, round | SRAM, pin | scenario | learned (ps) | loss (ps) | split net load (fF) | slew into chain (ps) | slew at pin (ps) | split net (ps) | chain nets (ps) | other nets (ps) | clocks (ps) | requirement (ps) |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| decoder, 1 | message 0, `A_DIN[7]` | func slow | 77.3 | 110.3 | 36.5 to 21.2 | 237 to 146 | 75 to 67 | 98.3 | 6.1 | 0.3 | -1.3 | 7.1 |
| decoder, 1 | APP 2, `A_DIN[61]` | func typ | 44.7 | 44.7 | 114.2 to 104.2 | 142 to 102 | 35 to 31 | 38.1 | 2.1 | 2.9 | -1.0 | 2.8 |
| decoder, 1 | message 0, `A_DIN[10]` | func slow | 44.4 | 57.5 | 34.2 to 25.9 | 224 to 172 | 66 to 61 | 51.7 | 2.8 | 0.2 | -1.3 | 4.4 |
| decoder margin 0, 1 | APP 2, `A_DIN[61]` | func slow | 57.6 | 57.6 | 127.4 to 116.2 | 215 to 172 | 63 to 56 | 49.8 | 0.0 | 3.2 | -1.4 | 6.0 |
| FFT drop 2, 1 | stage 7 table, `A_DIN[8]` | test fast | 65.1 | 65.1 | 88.5 to 53.6 | 86 to 48 | 98 to 75 | 37.1 | 12.3 | -0.4 | -3.6 | 19.8 |
| FFT drop 2, 1 | stage 5 table, `A_DIN[8]` | test fast | 63.8 | 63.8 | 88.5 to 53.6 | 86 to 48 | 98 to 75 | 37.1 | 11.2 | -0.4 | -3.6 | 19.7 |
| FFT drop 2, 1 | stage 7 table, `A_DIN[11]` | test fast | 62.5 | 62.5 | 77.3 to 34.7 | 108 to 53 | 26 to 25 | 61.8 | 2.6 | 0.1 | -3.6 | 1.7 |
| FFT drop 2, 1 | stage 7 table, `A_ADDR[2]` | test fast | 51.2 | 51.2 | 100.8 to 46.9 | 88 to 44 | 34 to 33 | 54.0 | -0.2 | -0.3 | -3.6 | 1.3 |
| FFT drop 2, 1 | stage 7 table, `A_DIN[6]` | test fast | 50.4 | 50.4 | 81.2 to 35.1 | 113 to 54 | 27 to 26 | 49.6 | 2.1 | 0.9 | -3.6 | 1.6 |
| FFT drop 2, 1 | stage 7 table, `A_ADDR[0]` | test fast | 50.3 | 50.3 | 99.8 to 56.2 | 91 to 48 | 36 to 34 | 50.5 | 2.0 | -0.1 | -3.6 | 2.0 |
| FFT drop 2, 1 | stage 7 table, `A_ADDR[1]` | test fast | 45.3 | 45.3 | 99.6 to 50.3 | 79 to 38 | 26 to 24 | 47.8 | -0.1 | -0.2 | -3.6 | 1.6 |
| FFT drop 2, 2 | stage 1 line, `A_DIN[11]` | func fast | 53.5 | 53.5 | 50.2 to 43.3 | 69 to 36 | 30 to 26 | 35.8 | 0.0 | 14.3 | 0.1 | 3.3 |

The decoder's three release pins learned their losses at the slow and typical corners, where they had been planned 94 to 143 ps above zero. At their tightest scenario (function mode, fast corner) they lost 37.3, 34.9 and 19.8 ps. `A_DIN[7]` lost 110.3 ps at the slow corner, and the file holds 77.3 ps because the forecast records slacks only up to the guard band plus 100 ps.

Over all 52 pin-rounds whose loss at the tightest scenario is above 20 ps, the split nets give 55% of the summed loss, the chain nets with the requirement that their slew moves 38%, the nets that no edit of the round touched 15%, and the clocks -7%. The split net is the largest part in 24 of them, a chain net in 18 (all on the FFT), and an untouched net in 10 (all on the decoder).

## Whether a planning rule removes it

One cause dominates: the timers' estimate of long wires that a round routes anew is too heavy. Hold planning trusts that estimate, so delay that the chain was credited with is gone after extraction. We tried the two corrections that the split nets suggest in the timers' estimate of an existing net, on a copy of the package used only for this analysis: the old route's detour is dropped (wire times half-perimeter after the edit over routed length before), and the straight-wire Elmore delay of a new load is scaled by the ratio of extracted to straight-wire Elmore of the net's old loads. Replayed on the same rounds, they cut the FFT drop's losses over 44 ps at the tightest scenario from 8 to 4 and the decoder's `A_DIN[61]` from 34.9 to 7.9 ps. They do nothing for the coupling losses (decoder `A_DIN[7]` 37.3 to 35.0 ps) or the chain nets, they make the `A_DIN[8]` pair worse (65.1 to 70.6 ps), and some estimates become up to 32 ps too light. The remedy is a better wire estimate in the timers for nets over a few hundred um, which is outside the hold planner, so no rule was added to the hold planner and the margin was derived again instead.

## Margin

The margin must cover the loss at the scenario that the planner plans to the guard band plus the margin, which for a macro pin is its tightest scenario (the fast corner at 668 of the 673 decoder pin-rounds and at all 168 of the FFT drop's). These are the timers' figures after extraction, so they hold the requirement's move. Pins planned under 110 ps at their tightest scenario, each round counted:

| run | pin-rounds | median loss (ps) | 95th percentile (ps) | largest (ps) | over 44 ps |
|---|---|---|---|---|---|
| decoder, release 2.0 (margin 34) | 337 | -0.1 | 15.3 | 37.3 | 0 |
| decoder, margin 0 | 336 | 0.4 | 10.9 | 35.5 | 0 |
| FFT drop 2 (margin 34) | 168 | 4.2 | 43.5 | 65.1 | 8 |

The first FFT start's result is not kept, so only its learned figures are known (largest 51.2 ps, 2 of 86 over 44 ps). The learned figure is the largest loss over all scenarios, so it is at least the loss at the tightest one.

Share of these losses within the guard band plus each margin:

| margin (ps) | covers (ps) | decoder | FFT drop 2 |
|---|---|---|---|
| 34 | 44 | 100% | 95.2% (8 missed) |
| 44 | 54 | 100% | 98.2% (3 missed) |
| 54 | 64 | 100% | 99.4% (1 missed) |
| 56 | 66 | 100% | 100% |

By the rule of the specification (extraction difference plus the larger of the reroute's move and the requirement's move, less the guard band), the figure is 0 + 65.1 - 10 = 55.1 ps, so 56 ps. Seven of the eight losses over 44 ps came in round 1 of the FFT drop, which inserted long chains for 590 to 800 ps of test-mode hold at the multiplier tables, and the eighth (53.5 ps in round 2) was at a pin planned 97.8 ps above zero. In the last round of each run the largest loss at the tightest scenario was 18.2 ps (decoder release), 18.5 ps (margin 0) and 53.5 ps on the FFT drop. Of the FFT drop's last-round pins planned under 70 ps, none lost more than 16.0 ps. The two FFT pins that fell below zero after round 1 (`A_DIN[8]` of stages 5 and 7, -0.8 and -1.6 ps) were planned again with their learned margins in round 2. Without the margin (the decoder probe), four pins fell below zero after the extractions of rounds 1 and 2 (worst -18.1 ps). The default in the code stays at 34 ps. A full-size run of the three starts at 56 ps must show its cost in delay cells and slow TNS before the default moves.

## What was read and what was not

Read: rounds 1 to 3 of the decoder's release 2.0 result and of the margin-0 probe, rounds 1 and 2 of the FFT second drop's result on 85fd0b1 (release 2.0's change list), their start databases and every round's database, SPEF, `changes.jsonl` and `hold_margins.json`, and the SRAM Liberty files of the kit. Every timer session loaded one corner.

Not read: the first FFT start (its result was not kept, and the new one was not waited for), the judge's netlist and SPEF (all figures are the tool's extraction, which `calibrate` found equal to signoff's on the first FFT start), and the decoder's baseline. The per-stage split is exact for the stage delays. The share that the split net passes to the chain's first cell through its slew is taken as that cell's whole change, since the cell's own load moved by 0.8 fF or less. The estimate corrections were tried only in the analysis copy and were not run through a full round.

Not resolved by this record:

* The timers' wire estimate for long nets (split nets, new chain nets) at the Metal2 and Metal3 figures, and the replay that reroutes earlier rounds' nets again in every round.
* A learned margin is the largest loss over every scenario and is then applied to every scenario of the pin, so the decoder's 77.3 ps from the slow corner is planned at the fast corner too.
