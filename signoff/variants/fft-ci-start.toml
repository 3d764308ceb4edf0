[files]
synth = "build/flow/ci/results/ihp-sg13g2/fft_ci/base/1_2_yosys.v"
odb = "build/flow/ci/results/ihp-sg13g2/fft_ci/base/6_final.odb"
gds = "build/flow/ci/results/ihp-sg13g2/fft_ci/base/6_final.gds"
