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

# Reserved sideband bits
[[allow]]
what   = "constant_output"
names  = ["xb_sb[4]", "xb_sb[5]", "xb_sb[6]", "xb_sb[7]", "xb_sb[8]", "xb_sb[9]", "xb_sb[10]", "xb_sb[11]", "xb_sb[12]", "xb_sb[13]", "xb_sb[14]", "xb_sb[15]"]
reason = "sideband bits 15 to 4 are reserved and driven 0 on xb_sb (interface specification, section 3.2)"

[[allow]]
what   = "unread_input"
names  = ["lk_sb[4]", "lk_sb[5]", "lk_sb[6]", "lk_sb[7]", "lk_sb[8]", "lk_sb[9]", "lk_sb[10]", "lk_sb[11]", "lk_sb[12]", "lk_sb[13]", "lk_sb[14]", "lk_sb[15]"]
reason = "sideband bits 15 to 4 are reserved and ignored on lk_sb (interface specification, section 3.2)"

# Committed abstract and timing models, equal to the built ones
[[rebuilt]]
committed = "views/ipu/*.lef"
built     = "build/ipu/views/*.lef"

[[rebuilt]]
committed = "views/ipu/*.lib"
built     = "build/ipu/views/*.lib"
