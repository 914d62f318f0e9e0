# Sign-off configuration of Pohang-FRC, flat, one level
include = ["signoff/pohang_frc.limits.toml", "signoff/pohang_frc.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# The saturation flags show from the interface's cycle: two cycles after the clipped update, one after the output beat
[[goal]]
figure = "bench_acc_saturated_cycles"
min = 2
max = 2

[[goal]]
figure = "bench_out_saturated_cycles"
min = 1
max = 1

# Release 3.2 recovers power without the whole timing margin: setup keeps 20 ps at SS in every
# path class, and the tree's skew stays within release 3.1's and its mean latency below it
# (19.83 ps and 295.6 ps, run r21)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "clock_skew_ns"
max = 0.01983

[[goal]]
figure = "clock_latency_ns"
max = 0.2956
