include = ["signoff/dup.limits.toml", "signoff/dup.layout.toml"]
design = "design.json"
