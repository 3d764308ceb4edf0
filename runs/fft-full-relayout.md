# First FFT start after the reset mend: release run

`make release DESIGN=fft SIZE=full` ran in a clean clone of commit 4cac278 (package 3.1.0.dev0) on the new start (`runs/fft-full-start.md`), with its build folder empty but for the stock flow's start, hard-linked from the period run p9.6 with the same input digest. The second drop's release run and a helper's gate-level simulations shared the machine (load average 35 to 52 on 15 cores). The defaults of a release applied: 7 rounds and 240 minutes at most.

## Steps

| step | time | result |
|---|---|---|
| judge of the start, baseline, judge of the baseline | 7, 8, 7 min | pass |
| DRC, main rules, start | 36 min | pass |
| DRC, main rules, baseline | 31 min | **fail**, see below; rerun by hand after the fix: pass (22 min) |
| fix (`make result`) | 53.7 min, 3 rounds, `nothing_left` | pass |
| dont-touch, judge of the result, DRC of the result | 0.1, 4, 21 min | pass |
| bars | | 40 of 40 met, after the baseline's DRC was rerun |
| signoff `power`, `ir`, `gatesim` on the result (`make power`, `make gatesim`) | 7, 4 min | pass, 92.47 mW |
| signoff `lvs` on the result (`make signoff-lvs`, after the result's DRC) | 14 min | pass, SRAMs as black boxes |

`make release` exited 1, on the failed baseline DRC step alone.

## The baseline's DRC

signoff's `drc` failed the baseline on `gds/wires` (373,265 shapes of the database missing from the GDS) and on thousands of M2.a, M3.a and M4.a markers. The merge log of `scripts/stream_gds.sh` held 193,298 lines `Warning: Invalid via name`. The flow's layer technology (`objects/.../base/klayout.lyt`) names its technology LEF by a path relative to the results folder, and that path still named the period run's folder (`p9.6`), which the clean clone did not have, so the merge read no via definitions. A start rebuilt by `make start` names `base`; this path came from hard-linking the period run to `base` by hand. The path was corrected in the clone, and the baseline's DRC was rerun and passed. The second drop's release run failed the same way and was mended the same way.

`stream_gds.sh` should have stopped there. Its check piped `grep` into `grep -q` under `pipefail`, and in a 14 MB log the first `grep` died of the broken pipe, which hid the match. The check now collects the warnings first (commit 4eab363); on the reduced block with the technology LEF made missing it fails on 44,282 warnings, where the old script passed.

## Rounds

| round | edits | worst WNS | TNS sum | hold | slew+cap | area um2 | seconds | decision |
|---|---|---|---|---|---|---|---|---|
| 0 | 0 | -0.890 | -84.341 | 377 | 10 | 417,455 | | start |
| 1 | 543 | -0.052 | -0.446 | 25 | 0 | 421,904 | 1563 | accepted |
| 2 | 82 | -0.012 | -0.050 | 0 | 0 | 422,474 | 810 | accepted |
| 3 | 9 | +0.005 | 0 | 0 | 0 | 422,467 | 775 | accepted; stop `nothing_left` |

No violation is left in the tool's report, and signoff's slack check passes.

## Bars

| bar | start | baseline | result |
|---|---|---|---|
| hold, worst scenario (test fast) | 126 | 126 | 0 |
| slew / capacitance, func slow (OpenSTA judge) | 3 / 1 | 3 / 1 | 0 / 0 |
| slow TNS, each mode | -42.170 | -42.276 | 0 (100%) |
| slow WNS, each mode | -0.890 | -0.883 | +0.005 |
| cell area | 417,651 um2 | 417,651 | 423,104 (+1.3%) |
| router, antenna | 0, 0 | 0, 0 | 0, 0 |
| signoff checks failing | slack, clocks, electrical | the same | electrical (2 items) |
| DRC, main rules | pass | pass (rerun) | pass |

## A capacitance violation that only signoff sees

signoff's electrical check fails the result on one pin at the slow corner, in both modes:

```
fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_stage[3].u_bf.u_line.g_sram.u_mem.g_sram.u_ram.g_64x32.u_macro/B_DOUT[10] 64.37 fF (at most 64)
```

No edit touched that net (`g_stage[3].u_bf.u_line.g_sram.ram_data[10]`, one SRAM output to one `sg13g2_nor2_1`). The start did not have it over the limit, so a reroute of a neighbouring edit lengthened it. The tool's own extraction of its last round put it under 64 fF, and so it reported no violation. The OpenSTA judge, on signoff's own netlist and SPEF, counts no capacitance violation either, although `report_net` in the same OpenSTA gives the net 64.3 to 64.4 fF in all (2.8 fF of pin and 61.5 fF of wire); why its `report_check_types` does not list the pin was not found. The bars table takes its counts from that judge, so it shows 0, and its check-by-check row passes because the baseline fails electrical on more items (6). By signoff's count the capacitance target is missed on this result by 0.37 fF at one pin. It is in the README's known issues.

## Not run

The kit's extra DRC deck (see `runs/drc-whole-kit.md`) was not run: it needs about 29 GB and over two hours per layout on this block, alone on the machine. `make drc` and `make signoff-lvs` on one variant both write its GDS, so LVS was started only once the result's DRC had ended; a first start of it beside that DRC was stopped before it wrote anything.
