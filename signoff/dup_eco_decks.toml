# The kit's extra DRC rules on the change's layout (release 1.2.1). The
# release bars leave them out at this size, and dup.layout.toml sets them off
# for every other run, so this configuration runs drc alone with them:
#   signoff run signoff/dup_eco_decks.toml --only drc
include = ["signoff/dup.limits.toml"]
design = "eco/design.json"

[files]
synth = "build/dup/eco/synth.v"
def = "build/dup/eco/final.def"
gds = "build/dup/eco/dup.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[decks]
extra_rules = true
