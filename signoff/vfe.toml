include = "signoff/vfe.limits.toml"
design = "design.json"
name = "vfe-$variant"

[vars]
variant = "base"

[files]
synth = "build/$variant/synth/vfe.v"
odb = "build/$variant/final/vfe.odb"
gds = "build/$variant/final/vfe.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/vfe.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/vfe.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
