# First FFT start: release run of main before closure

Main gained two rules after release 2.0 that had not run on the first FFT start: the hold rule for refused chains (specification, Hold) and apply's pin-access check (specification, Apply). This run makes `make release DESIGN=fft SIZE=full` at commit 78a74bc, the last commit before the closure code and the new macro-pin margin, in a fresh clone whose build folder was empty, so the start was rebuilt from committed files. It is also the first release run whose script runs the kit's main DRC rules on the baseline and keeps its own exit status. The run configuration's `[limits]` keys are `max_rounds = 4` and `time_limit_min = 105.0`, as in release 2.0. The machine was shared with four KLayout runs of the kit's whole DRC, the decoder's and the second drop's closure runs and the unit tests (load average 40 to 56 on 15 cores).

## Outcome

The script printed, and kept in `build/release/fft-full/release.out` and `exit_status`:

```
release fft-full: 13 steps passed; failed: none
release fft-full: exit status 0
bars fft-full: 40 of 40 met
```

The start was rebuilt in 4,658 s with release 2.0's hashes (`scripts/start_hashes.sh fft full`: `6_final.v` 72332051..., `6_final.def` 993da00b..., `6_final.spef` 4467d430...). The fix repeated release 2.0's run on this start: two rounds, WNS -0.304 and -0.174 ns, area 417,041.7 and 417,627.7 um2, and 612 edits of the same kinds (413 and 61 buffers and delay cells, 81 buffer removals, 8 resizes, 49 diodes). No hold chain was refused for lowering the hold total, so the refused-chain rule had nothing to act on, and apply's pin-access check found no pin off its wire in either round. The macro pins' learned hold losses equal release 2.0's (largest 51.2 ps, 2 of 86 pins over 44 ps).

| bar | start | baseline | result |
|---|---|---|---|
| hold, test fast | 123 | 123 | 0 |
| slow TNS (both modes) | -48.142 | -48.221 | -1.610 (97%) |
| slow WNS | -0.892 | -0.894 | -0.174 |
| cell area um2 | 413,250 | 413,250 | 418,128 (+1.2%) |
| signoff slack | fail (9) | fail (9) | fail (2) |
| DRC, kit's main rules | pass | pass | pass |

The step times reflect the load: the fix took 3,329 s (1,004 s in release 2.0), the DRC of the start 4,918 s and the whole release 104 minutes.
