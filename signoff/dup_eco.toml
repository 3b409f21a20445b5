include = ["signoff/dup.limits.toml", "signoff/dup.layout.toml"]
design = "eco/design.json"

[files]
synth = "build/dup/eco/synth.v"
def = "build/dup/eco/final.def"
gds = "build/dup/eco/dup.gds"

# the change in metal alone on the routed base
[frozen]
start = "build/dup/final.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "the confidence floor is made from spare cells of the base and wired in metal and via layers alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the change's own nets (the comparison, the keep flags and the 48 gates that
# clear a half of the word) and any hold buffers, each with the tie net that it
# leaves
[[goal]]
figure = "nets_rerouted"
max = 600

# hand-off views, committed from the signed-off layout by make views-commit
[[rebuilt]]
committed = "views/dup.lef"
built = "build/dup/views/dup.lef"

[[rebuilt]]
committed = "views/dup_slow_1p08V_125C.lib"
built = "build/dup/views/dup_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/dup_fast_1p32V_m40C.lib"
built = "build/dup/views/dup_fast_1p32V_m40C.lib"

# crossing buffer words
[[retimed]]
registers = ["u_crossing.*memory*"]
reason = "each word of a crossing buffer has its own clock gate and is written in a generate loop, which synthesis names memory[word][bit] and the sign-off's reader memory[bit], so the words pair by no name; the equivalence checker proves the routed netlist equal to the RTL (make equivalence)"
