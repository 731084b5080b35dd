# Sign-off of the blit engine's 1.0 GHz grade
include = ["signoff/blit_engine.limits.toml", "signoff/blit_engine.common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/blit_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blit_engine.shift.sdc"]
