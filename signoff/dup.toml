include = ["signoff/dup.limits.toml", "signoff/dup.layout.toml"]
design = "design.json"

[files]
synth = "build/dup/synth.v"
def = "build/dup/final.def"
gds = "build/dup/dup.gds"

# crossing buffer words
[[retimed]]
registers = ["u_crossing.*memory*"]
reason = "each word of a crossing buffer has its own clock gate and is written in a generate loop, which synthesis names memory[word][bit] and the sign-off's reader memory[bit], so the words pair by no name; the equivalence checker proves the routed netlist equal to the RTL (make equivalence)"
