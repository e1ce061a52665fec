# Sign-off configuration of level jse
include = "signoff/jse.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/jse/synth/jse.v"
def = "build/jse/final/jse.def"
gds = "build/jse/final/jse.gds"

[[mode]]
name = "func"
sdc = ["constraints/jse.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jse.sdc"]

# SRAM macros, simulated by our own zero-delay models
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement"

# The SRAM views set a 0.04 ns slew limit on address and mask pins that no
# cell of the kit can drive; those pins are held to the SDC's limit instead.
[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the macro's 0.04 ns input slew limit is below what any kit cell drives; the SDC's max_transition applies"
