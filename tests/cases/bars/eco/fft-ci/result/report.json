{
  "top": "fft_top",
  "command": "fix",
  "status": "round_limit",
  "final_round": 2,
  "counts": {
    "setup": 2
  },
  "reasons": {
    "setup_trade": 2
  },
  "violations": [
    {
      "kind": "setup",
      "scenario": "func:slow",
      "pin": "g_stage\\[1\\].g_mul.u_mul.out_im\\[0\\]$_DFFE_PN0P_/D",
      "slack_ns": -0.0733,
      "reason": "setup_trade"
    },
    {
      "kind": "setup",
      "scenario": "test:slow",
      "pin": "g_stage\\[1\\].g_mul.u_mul.out_im\\[0\\]$_DFFE_PN0P_/D",
      "slack_ns": -0.0733,
      "reason": "setup_trade"
    }
  ],
  "area": {
    "start_um2": 103068.8064,
    "final_um2": 104796.1152
  }
}
