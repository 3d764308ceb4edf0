include = ["signoff/fft-ci.limits.toml", "signoff/variants/fft-ci-$variant.toml"]
name = "fft-ci-$variant"
design = "blocks/fft/design-ci.json"

[vars]
variant = "start"
period = "10.0"

[[mode]]
name = "func"
sdc = ["blocks/fft/sdc/fft_func.sdc"]
vars = { FFT_PERIOD_NS = "$period" }

[[mode]]
name = "test"
sdc = ["blocks/fft/sdc/fft_test.sdc"]
vars = { FFT_PERIOD_NS = "$period" }

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
