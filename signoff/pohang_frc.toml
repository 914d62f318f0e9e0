# Sign-off configuration of Pohang-FRC, flat, one level
include = "signoff/pohang_frc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/pohang_frc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pohang_frc.shift.sdc"]

# macros: the kit gives LEF and Liberty, the models are our own
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]
