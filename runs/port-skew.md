# Port skew, useful skew and the port balance

The full-size run at 77ba398 (`runs/fft-full-eco.md`) met the TNS bar with 72 useful-skew cells, but signoff's `clocks` check was worse than the baseline on both blocks. These runs decided how the tool keeps the port-skew rule and still recovers setup. All are `sambalpuri-eco fix` runs of the tool's own figures after extraction; the judged runs are in `runs/fft-full-eco.md` and `runs/ci.md`.

## The port-register set

The tool's own port-register set (a flip-flop joined combinationally to a data port, clock and asynchronous pins aside) on the full start holds 2,126 registers, which equals signoff's count in test mode (`2126 port registers` at every test-mode corner; 2,064 of `clk` and 62 of `hclk` in function mode). There are 2,170 flip-flops in all, so almost every register of the FFT is a port register, since `in_valid` reaches the enables down the pipeline.

## Reduced block without useful skew

With the rule in place (a detached checkout of 39c0944, `fix` with two rounds on the reduced start), every one of the 16 skew trials of round 1 was refused for `port_skew`. Test mode's `hclk` has 62 host registers 0.78 ns before its mean at the slow corner, and every skew cell moves the mean later, so each move takes them further out.

| round | edits | WNS (slow) | slow TNS per mode | hold | area um2 |
|---|---|---|---|---|---|
| 0 | | -0.427 | -3.192 | 118 | 103,069 |
| 1 | 151 | -0.338 | -2.529 | 0 | 104,818 |
| 2 | 7 | -0.307 | -2.299 (28% recovered) | 0 | 104,796 |

The TNS bar (80%) was missed by far. At full size the first round of the run at 277f2ab refused all 158 skew trials the same way. That run is the one below that failed.

## The port balance

The host registers are early because in test mode the host clock reaches the datapath through the clock mux and eight delay buffers, while it reaches the host registers directly. A chain of delay cells in front of the host register tree moves all 62 host registers together, so function mode, where they are alone on `hclk`, sees no change of port skew, and in test mode they come close to the mean. The same chain delays the host's launches into the datapath, which are most of the start's test-mode hold violations.

Planning alone on the full start (one round with a 400 s budget, code of 828c2af) kept the move: three delay cells (`dlygate4sd3_1`, two `dlygate4sd1_1`, about 1.1 ns at the slow corner by the estimate) in front of `clkbuf_regs_1_hclk`. The timers' test-mode hold TNS improved by 122 ns at the slow corner and 52 ns at the fast one; function mode's hold TNS fell by 0.14 ns at the fast corner, which the hold phase takes back.

The reduced block with the port balance (the code of 828c2af, two rounds):

| round | edits | WNS (slow) | slow TNS per mode | hold | area um2 |
|---|---|---|---|---|---|
| 0 | | -0.427 | -3.192 | 118 | 103,069 |
| 1 | 150 (one 376 ps delay cell in front of the host tree, 4 skew cells) | -0.078 | -0.450 | 24 | 104,609 |
| 2 | 13 | -0.041 | -0.075 (97.7% recovered) | 0 | 104,763 (+1.6%) |

## Runs that failed

1. **Full size, tool at 277f2ab.** Round 1 planned 570 edits (all 158 skew trials refused) and stopped at the end of apply after 37 minutes: `apply.tcl, 870 can't read "destroyed"`. The tool's Tcl was edited in the checkout while the run was going, and the round's apply read the edited file. Fix: full-size runs now run from a detached checkout of the commit they name, with `PYTHONPATH` set to it, and nothing is edited there.
2. **Full size, tool at 20f15c9.** Stopped by hand in round 1, after the reduced block had shown that without the port balance the TNS bar could not be met.
