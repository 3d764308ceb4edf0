include = ["signoff/ldpc-ci.limits.toml", "signoff/variants/ldpc-ci-$variant.toml"]
name = "ldpc-ci-$variant"
design = "blocks/ldpc/design-ci.json"

[vars]
variant = "start"
period = "6.0"   # LDPC_PERIOD_NS in blocks/ldpc/flow/ci.mk

[[mode]]
name = "func"
sdc = ["blocks/ldpc/sdc/ldpc_func.sdc"]
vars = { LDPC_PERIOD_NS = "$period" }

[[mode]]
name = "bist"
sdc = ["blocks/ldpc/sdc/ldpc_bist.sdc"]
vars = { LDPC_PERIOD_NS = "$period" }

# POWER
# The bench runs clk at the design file's 10 ns unless a run names its own
# period, so the workload is the decode run at the period being signed off.
[power]
workload = "test=decode,frames=channel +period_ns=$period"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "outside pin, released through the reset synchronizer"
