# Calibration on the full-size start

`sambalpuri-eco calibrate build/eco/fft-full/eco.toml --signoff build/signoff/fft-full-start` checked signoff's netlist (`layout/final.v` of the signoff run on the frozen start) against the database, then compared the tool's six timers on its own extraction with the same timers reading signoff's SPEF (`parasitics/*.spef`), per scenario: WNS, the hold slack of every endpoint with hold slack under 50 ps, and the slew and load of the 100 longest nets.

| scenario | WNS (ps) | hold, largest difference (ps) | endpoints under 50 ps | slew (ps) | load (fF) | nets |
|---|---|---|---|---|---|---|
| func:slow | 0.0 | 0.0 | 8 | 0.0 | 0.0 | 100 |
| func:typ | 0.0 | 0.0 | 5 | 0.0 | 0.0 | 100 |
| func:fast | 0.0 | 0.0 | 33 | 0.0 | 0.0 | 100 |
| test:slow | 0.0 | 0.0 | 129 | 0.0 | 0.0 | 100 |
| test:typ | 0.0 | 0.0 | 126 | 0.0 | 0.0 | 100 |
| test:fast | 0.0 | 0.0 | 154 | 0.0 | 0.0 | 100 |

The differences are zero because the tool repeats signoff's recipe exactly (cut resistances from the technology LEF, `IHP_rcx_patterns.rules`, capacitance scaled by the SPEF's unit at 1.12 and 0.88): on the reduced block its SPEF was byte-identical to signoff's apart from the date lines. The guard bands therefore stay at their floors, 10 ps for hold and 5 ps for setup.

What this does not cover: both sides are OpenSTA in OpenROAD with the same Liberty, so a fault shared by them would not show here. The judge's separate `sta` process gives the same worst slacks as signoff to 0.1 ps on the reduced block, and the tool's start figures on the full block (-0.601 ns func slow WNS, 381 hold violations over the six scenarios) agree with the judge's.
