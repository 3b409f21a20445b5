include = ["signoff/dup.limits.toml", "signoff/dup.layout.toml"]
design = "design.json"

[files]
synth = "build/dup/synth.v"
def = "build/dup/final.def"
gds = "build/dup/dup.gds"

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
