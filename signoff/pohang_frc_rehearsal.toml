# Sign-off configuration of the metal-only rehearsal of Pohang-FRC, judged against its base layout
include = ["signoff/pohang_frc.limits.toml", "signoff/pohang_frc.common.toml"]
design = "design.json"

# The base is the final layout that the rehearsal starts from, and eco holds the stage's outputs.
# The change keeps the function, so the base's synthesis is the reference.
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
layers = ["M8", "M9"]
reason = "the rehearsal wires spare cells that the base already holds, so every cell, fill included, keeps its place, the pins and outline stay, and the supply masks M8 and M9 are not recut. M1 is left out of the layer rule because the rule counts every new VIA12 as an M1 change, and each spare pin that the change wires is an M1 cell pin reached through a new VIA12. The project's mask comparison (make metal-eco-diff) holds M1 to the base instead and reports it unchanged."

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
