# ==========================================================================
# ipu_eco.toml : sign-off configuration of the ipu tile, ECO revision
# ==========================================================================

include = "signoff/ipu_eco.limits.toml"
design  = "design.json"
patience = 4

# The ECO is proved equal to the base's final netlist, which holds the
# scan chains already
[files]
synth = "build/ipu/views/ipu.v"
odb   = "build/ipu_eco/final.odb"
gds   = "build/ipu_eco/final.gds"

# Modes, each with the ECO's hold uncertainty and data slew limit
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "eco/margins.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "eco/margins.sdc"]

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
stage  = "synthesis"
reason = "the base's final netlist, against which the ECO is proved, holds the scan chains that layout added"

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
committed = "views/ipu_eco/*.lef"
built     = "build/ipu_eco/views/*.lef"

[[rebuilt]]
committed = "views/ipu_eco/*.lib"
built     = "build/ipu_eco/views/*.lib"

# Frozen since the base's final layout. Cells may be added, resized and
# moved, so placement is not held, and scripts/macro_places.tcl holds the
# macros in place. The repair's buffers and sizes are changes that logic
# allows, and on the layout of run eco-trial every kind below found none,
# so nothing is excepted.
[frozen]
start  = "build/ipu/final.odb"
keep   = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
