# Tie-net split

These runs decided that a tie net over its limits is split among copies of its tie cell rather than behind buffers.

## signoff accepts an added tie cell

On the reduced start, a hand-written change list cloned tie cell `u_host.transfer_data\[0\]$_DFFE_PP__85` (`sg13g2_tiehi`, net `net84`) as `eco_r1_1`. `sambalpuri-eco apply` placed and routed it (router 0, antenna 0, placement legal), and `signoff run signoff/fft-ci.toml -D variant=tietrial -D period=7.6 --only frozen,equiv` on the result (a variant file made for the trial and not kept) gave:

```
PASS  equiv        6 of 6 items passed, 11 s
PASS  frozen       4 of 4 items passed, 21 s
```

Equivalence proved 805 of 805 registers and 90 of 90 macro inputs, and `frozen` counted one added cell. Every tie net of the reduced block has a single load, so the trial left the original tie cell with no load, which the planner never does; the `structure` check was not run on it.

## A start with shared tie nets

The first full-size start at 9.3 ns (flow variant t9.3 of `runs/fft-full-build.md`, made with the tie repair off) has two tie nets of 367 and 1,032 loads, which gave 1,322 to 1,348 slew violations per scenario. The electrical phase planned 320 tie copies in 81 s (2,448 um2 with 17 buffers planned beside them), and the precondition replay found no fault. Applying the 320 copies alone left 1, 0 and 0 slew violations at the slow, typical and fast corners; the one left is a logic net into an SRAM pin. Router and antenna counts were 0 with one diode added. This was run on the tie-split code before it was joined with the rule that a new cell may drive a dont-touch cell's input (commit c981b6c holds both); no load of those two nets is on a dont-touch cell.

The frozen 9.6 ns start was built with the tie repair on and has no tie net over a limit, so the full-size run of `runs/fft-full-eco.md` does not exercise the split.
