# Sign-off configuration of the metal-only ECO of Pohang-FRC, judged against its base layout
include = ["signoff/pohang_frc.limits.toml", "signoff/pohang_frc.common.toml"]
design = "design.json"

# The base is the final layout that the ECO starts from, and eco holds the ECO's outputs
[vars]
base = "build/flow"
eco = "build/metal_eco"

[files]
synth = "$base/1_synth.v"
def = "$eco/metal_eco.def"
gds = "$eco/metal_eco.gds"

[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "the ECO wires spare cells that the base already holds, so every cell, fill included, keeps its place and only signal metal changes"
