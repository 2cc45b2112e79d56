include = "signoff/ajloun_hdr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ajloun_hdr/1_synth.v"
odb = "build/ajloun_hdr/6_final.odb"
gds = "build/ajloun_hdr/6_final.gds"

# SRAM macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]
