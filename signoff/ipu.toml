# ==========================================================================
# ipu.toml : sign-off configuration of the ipu tile, base revision
# ==========================================================================

include = "signoff/ipu.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/ipu/synth.v"
odb   = "build/ipu/final.odb"
gds   = "build/ipu/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Macros
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/fakeram7_64x28.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into chains after global placement"
