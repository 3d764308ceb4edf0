include = ["signoff/fft-full.limits.toml", "signoff/variants/fft-full-$variant.toml"]
name = "fft-full-$variant"
design = "blocks/fft/design-full.json"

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
