# Ajloun-HDR, base grade: clk at 941 ps
include = ["signoff/ajloun_hdr.limits.toml", "signoff/block.toml"]
design = "design.json"

[vars]
grade = "ajloun_hdr"
views = "views"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "ajloun_hdr" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "ajloun_hdr" }
