# Decoder closure run: the loss of rounds 5 and 6 at the read-data registers

In the decoder's closure run (record "Decoder: first full-size run of setup closure", section Rounds) round 4 was accepted, and rounds 5 and 6 were rejected because the registers that capture the read data of the APP and message SRAMs lost about 25 ps of setup slack at the slow corner. No edit of either round was on those paths. We rebuilt the rounds' databases and traced the loss to the wire of the clock port net `clk`, which the detailed router laid differently in every replay of round 4's change list than in round 4's own apply. The edits of rounds 5 and 6 have no part in it.

## What was rebuilt

Each rebuild called the tool's own `apply_changes` and `extract` from a small script outside the repository, with the run's configuration, the start database and the edits of the round's `apply.request.json`, at 4 threads instead of the run's 15. Timing used one OpenSTA session at the slow corner in function mode, with the run's Liberty, SDC and propagated clocks, and reports `report_checks -format full_clock_expanded`.

| database | edits | how | func:slow WNS (ns) | TNS (ns) | failing |
|---|---|---|---|---|---|
| round 4, as run | 451 | first route, antenna repair adds `ANTENNA_58`, second route | -0.0787 | -0.640 | 27 |
| round 4, rebuilt | 451 | the same request | -0.0787 | -0.640 | 27 |
| round 4's change list | 452 | round 4's accepted list, the diode as an edit, one route | -0.1034 | -2.442 | 113 |
| round 5, rebuilt | 460 | round 4's list and round 5's 8 edits, one route | -0.1035 | -2.081 | 96 |

The rebuilds are exact. The rebuilt round 4 gives a slow SPEF identical to the kept one but for its date line, and the rebuilt round 5 repeats the original's apply log line for line (violations after each router iteration, wire length, via count, fill shapes). Round 5's figures are those of its `round.json`. The router is therefore deterministic here, also across thread counts, and nothing in the loss is noise.

The third line is the decisive one. Round 4's accepted change list, replayed exactly as every later round replays it, loses the same 25 ps at the same registers without any edit of round 5. Measured against that replay, round 5's own edits gained 0.36 ns of TNS and 17 failing endpoints.

## What changed on the paths

Every one of the 384 read-data registers (64 per macro, each fed straight from an `A_DOUT` pin) lost slack between round 4 and the replay of its list, and all by a similar amount. Round 5's edits moved them by less than 9 ps, except for the few registers that they targeted.

| macro | registers | slack change, round 4 to replay (ps) | replay to round 5 (ps) | failing in round 4, replay, round 5 |
|---|---|---|---|---|
| APP 0 | 64 | -26.8 (-38.1 to -20.7) | 0.0 | 6, 9, 9 |
| APP 1 | 64 | -25.2 (-33.9 to -21.3) | -1.2 | 3, 35, 32 |
| APP 2 | 64 | -28.2 (-32.4 to -20.3) | 0.9 | 6, 35, 28 |
| message 0 | 64 | -27.5 (-28.7 to -22.5) | -0.5 | 0, 5, 2 |
| message 1 | 64 | -28.5 (-31.5 to -22.5) | 1.9 | 11, 20, 17 |
| message 2 | 64 | -28.7 (-30.6 to -24.8) | 0.6 | 0, 7, 7 |

Medians, with the range in parentheses. The loss is a clock skew between the two clock trees. The clock port `clk` drives two buffers: `delaybuf_0_clk`, near the port, heads the delay chain and the macro tree (every `A_CLK`), and `clkbuf_regs_0_clk`, 1.2 mm away, heads the register tree. In the replay the register tree's root gets its clock earlier while the macro tree gets it slightly later:

| clock arrival, slow corner (ps) | round 4 | replay of round 4's list | round 5 |
|---|---|---|---|
| `A_CLK` of the six SRAMs, late | 2081.0 to 2107.8 | 2087.6 to 2114.6 | 2087.6 to 2114.7 |
| register clock pins, median late | 2158.3 | 2135.0 | 2134.9 |
| register clock pins, median early | 1952.7 | 1931.7 | 1931.6 |

The stages of the worst path into `u_app.read_data[65]` (APP macro 1, `A_DOUT[1]`), the endpoint that the exclusion step charged with 27.9 ps. Only the lines that moved by 0.5 ps or more are shown, round 4 first:

```
launch   clk (in)                   delay  291.4 ->  299.8 (+8.4)
launch   A_DOUT[1]                  delay 5476.5 -> 5477.2 (+0.7)
capture  clk (in)                   delay  332.9 ->  318.5 (-14.4)
capture  clkbuf_regs_0_clk/A        slew    492  ->  464
capture  clkbuf_regs_0_clk/X        delay  240.7 ->  234.7 (-6.0)
capture  read_data[65]/CLK          time  7941.0 -> 7920.7 (-20.3)
slack                                       20.2 ->  -7.7
```

The data arrives 7.7 ps later and the capture clock 20.3 ps earlier. Both come from the net `clk` alone. With the port's driving cell, OpenSTA folds the wire of the port net into the `clk (in)` line, so its delay differs by load pin. The data net (`u_app.g_macro[1].u_ram.read_data[1]`, 5 um) and every other net of the path kept their extracted figures.

## The wire of `clk`

`clk` is a 1.87 mm net with the clock tree's non-default rule. Its branch to `clkbuf_regs_0_clk` leaves the port's route near `delaybuf_0_clk` (355680, 86940), climbs from the row above APP macro 0 to y = 310 um and runs on Metal3 to the register tree's root. In the start the climb is one Metal2 wire along x = 386.4 um. Rounds 3 and 4 kept it there with short detours between y = 89 and 101 um, two more cuts each. In every replay of round 4's list it is one Metal4 wire along x = 382.6 um:

| database | Metal2 (um) | Metal4 (um) | vias | R (ohm) | C (fF) | Elmore to `clkbuf_regs_0_clk/A` (ps) | to `delaybuf_0_clk/A` (ps) |
|---|---|---|---|---|---|---|---|
| start | 271.3 | 109.6 | 21 | 1245 | 212.0 | 134.2 | 72.5 |
| round 3 | 260.0 | 121.0 | 23 | 1287 | 211.6 | 140.1 | 72.7 |
| round 4 | 272.8 | 109.6 | 23 | 1287 | 212.4 | 140.5 | 72.7 |
| replay of round 4's list | 76.4 | 302.8 | 15 | 1125 | 209.2 | 116.8 | 71.7 |
| round 5 | 76.4 | 302.8 | 15 | 1125 | 209.2 | 116.8 | 71.7 |

Slow-corner SPEF, Elmore delay over the extracted RC tree from the port. The total length hardly moves (1873.7, 1876.6 and 1869.8 um). The resistance that goes is in the cuts: the replay's route has 8 fewer Via2 cuts than round 4's, and each cut is extracted at the technology LEF's 20 ohm, which makes the 162 ohm. With less resistance between them, the port's driver also sees more of the far capacitance, and its delay to the near load `delaybuf_0_clk` grows by 8 ps.

Round 6 was not rebuilt, but its design dump gives `clk` the same routed length and segment count as round 5 (1869.84 um, 34 segments, against 1876.56 um and 52 in round 4), and its slow WNS is the same to 0.01 ps. It took the same route.

## Why the router moved it

Apply never destroys the wire of `clk`. It keeps every clock net whose pins no edit changed (specification, section Apply, step 4), and no edit of any round is on `clk`. The detailed router changed the wire all the same:

* The router's repair iterations rip up and route again the nets that take part in a violation within their window, and a kept net is no exception. The climb of `clk` passes the useful-skew cells that rounds 1 to 3 placed above APP macro 0 (`eco_r1_105` at (386400, 98280), `eco_r1_118`, `eco_r2_58`, `eco_r2_59`, `eco_r3_38`, `eco_r3_39`), and the nets within 10 sites of them are routed anew in every replay. The route of `clk` there is the router's answer to its neighbours of the moment.
* Even the baseline apply, with no edit and no wire destroyed, rewrote the wires of all 20 clock nets with the non-default rule, by up to 2 um at their pins. `clk` kept its route and its 134.2 ps there, and so did rounds 1 and 2 (134.2 and 134.4 ps).
* Round 4's database came out of two routes, the second after antenna repair had placed `ANTENNA_58` at (89280, 86940). Every replay of its list, rounds 5 and 6 included, places that diode as an edit before the first route and routes once. The router's input differs, and its route of `clk` 300 um away differs with it. We did not trace which step of the router carries the change so far, only that the replay of the same list gives the same route every time.

So the accepted round 4 sat on a route of `clk` that no later round reproduced, and the rejected rounds paid for the replay. The exclusion step, which leaves clock nets out because apply keeps their wires (specification, section Rounds and acceptance), charged the loss to the data nets and put three harmless edits on the list (`move` of `eco_r2_7` and `insert_buffer` `eco_r5_10` in round 5, `move` of `place10194` in round 6).

The same mechanism moved the register tree's root in round 3 (134.2 to 140.1 ps). There it was 6 ps in the read-data paths' favour, and round 4 kept it.

## Holding the kept clock wires

A rule that removes the cause is for apply to hold the wire of every clock net that it keeps as fixed wiring through every detailed route of the round (the first route, the routes after antenna repair and the pin-access reroute), so that the router routes the new nets around it. The router takes a net as fixed when the first path of its wire has the wire type `FIXED`. We tried this on a copy of `apply.tcl` kept outside the repository: after the incremental global route it put a one-point `FIXED` path in front of the wire of each of the 513 clock nets that still had one (the nets whose pins an edit changed had lost their wires and were routed as before). The marker was left in the written databases, which were only extracted and timed.

| database, clock wires held | router | antenna | diodes | Elmore to `clkbuf_regs_0_clk/A` (ps) | func:slow WNS (ns) | TNS (ns) | failing |
|---|---|---|---|---|---|---|---|
| round 4's request | 0 | 0 | 1 | 133.6 | -0.0857 | -0.952 | 50 |
| round 5's request | 0 | 0 | 1 | 134.0 | -0.0831 | -0.692 | 34 |

Both applies ended clean, though the router needed more iterations to get there (16 in round 5's apply over its two routes, against 5 in the run's single route). Antenna repair placed its diode on another net than in the run (`net8694` at (406080, 90720)), so round 5's request also had two routes here. `clk` kept the start's 134.2 ps to within 0.6 ps. Between the two, the read-data registers moved by 0.6 ps at the median (-8.6 to 12.6 ps, leaving out the registers that round 5 targeted), the `A_CLK` arrivals by 0.3 to 0.7 ps and the register clock pins by 0.6 ps. Judged this way, round 5 ranks better than round 4 on slow setup TNS and would have been accepted. Round 4 itself comes out 8.2 ps worse at the read-data registers than as run, since its own route of `clk` had 6.9 ps more Elmore delay to the register tree than the start's.

A check belongs with the rule. After the last route, apply compares each kept clock net's wire segments with the start's and reports every net that differs, as a failure. The unchanged apply fails it on round 4's list (`clk`) and even on the baseline (the 20 clock nets with the non-default rule). With the wires held it should pass, which the trial checked for `clk` only. Until apply holds the wires, the exclusion step could at least leave the edits alone when the regressed endpoints' clock arrivals moved with a kept clock net, since the edits are then not the cause.

## Not checked

* The trial changed only the routing and was run on the two requests above. It was not run on the FFT blocks, on a whole fix run, or through signoff's DRC.
* Round 6 was not rebuilt or timed. Its case rests on its dump and its figures.
* Only function mode at the slow corner was timed. The rounds' `round.json` give bist:slow the same WNS and TNS. The fall of func:fast hold WNS from 59.3 to 41.6 ps in rounds 5 and 6 fits a register tree that clocks earlier against the SRAMs, but it was not traced.
* Which part of the detailed router turns the earlier diode into a different route of `clk` was not traced.
