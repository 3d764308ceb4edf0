include = ["signoff/fft-full.limits.toml", "signoff/variants/fft-full-$variant.toml"]
name = "fft-full-$variant"
design = "blocks/fft/design-full.json"

[vars]
variant = "start"
period = "9.6"   # FFT_PERIOD_NS in blocks/fft/flow/full.mk

[[mode]]
name = "func"
sdc = ["blocks/fft/sdc/fft_func.sdc"]
vars = { FFT_PERIOD_NS = "$period" }

[[mode]]
name = "test"
sdc = ["blocks/fft/sdc/fft_test.sdc"]
vars = { FFT_PERIOD_NS = "$period" }

# POWER
# The workload takes its clk period from the SDC's, so that power follows
# -D period. The design's own 10.0 ns still drives every other run.
[power]
workload = "test=workload,hclk_ratio=1 +period_ns=$period"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_64x32_c2"
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["frames_gray_q", "request_seen", "u_host.request", "u_host.run", "u_rst_transfer.stage2"]
reason = "run and the transfer toggles cross to the datapath, the acknowledge back to hclk, the Gray frame count to hclk_div2, and the release of the datapath transfer reset to hclk for h_ready"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hrst_n"]
reason = "outside pins, each released through a reset synchronizer per domain"

[[crossing]]
scheme = "qualified"
from = ["u_host.transfer_data", "u_host.transfer_table", "u_host.transfer_index"]
gated_by = ["table_write_q", "table_select_q"]
reason = "held in hclk until the registered strobe, set from the synchronized transfer request, writes them into a twiddle table"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["h_rdata"]
reason = "the upper read-data bits of the host port are unused and read as zero"

[[allow]]
what = "unread_input"
names = ["h_wdata"]
reason = "the upper write-data bits of the host port are unused"
