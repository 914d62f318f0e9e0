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
