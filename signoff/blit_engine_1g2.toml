# Sign-off of the blit engine's 1.2 GHz grade, on the same layout as the 1.0 GHz grade
include = ["signoff/blit_engine_1g2.limits.toml", "signoff/blit_engine.common.toml"]
design = "design_1g2.json"

[[mode]]
name = "func"
sdc = ["constraints/blit_engine_1g2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blit_engine.shift.sdc"]
