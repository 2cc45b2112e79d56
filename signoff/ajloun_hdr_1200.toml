# Ajloun-HDR, speed grade 1200 MHz: clk at 833 ps
include = ["signoff/ajloun_hdr_1200.limits.toml", "signoff/block.toml"]
design = "design_1200.json"

[vars]
grade = "ajloun_hdr_1200"
views = "views/1200"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "ajloun_hdr_1200" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "ajloun_hdr_1200" }
