# Sign-off configuration of Pohang-FRC, flat, one level
include = ["signoff/pohang_frc.limits.toml", "signoff/pohang_frc.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"
