# Sign-off configuration of release 1.2, the metal-only ECO of Pohang-FRC, judged against its base layout
include = ["signoff/pohang_frc.limits.toml", "signoff/pohang_frc.common.toml"]
design = "$source/design.json"

# The base is the final layout of release 1.1 that the ECO starts from, eco holds the ECO's outputs, and
# source the patched RTL, model and testbench with the patched RTL's synthesis
[vars]
base = "build/flow"
eco = "build/metal_eco"
source = "build/eco/source"
synth = "build/eco/flow"

[files]
synth = "$synth/1_synth.v"
def = "$eco/metal_eco.def"
gds = "$eco/metal_eco.gds"

[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["M1", "M8", "M9"]
reason = "the ECO wires spare cells that the base already holds, so every cell, fill included, keeps its place, the pins and outline stay, and the masks of M1, M8 and M9 are not recut"

# A metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The flags show from the interface's cycle: two cycles after the clipped update, one after the output beat
[[goal]]
figure = "bench_acc_saturated_cycles"
min = 2
max = 2

[[goal]]
figure = "bench_out_saturated_cycles"
min = 1
max = 1
