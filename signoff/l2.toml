include = ["signoff/l2.limits.toml", "signoff/l2_$config.toml", "signoff/l2_$variant.toml"]
name = "l2-$config-$variant"

[vars]
variant = "base"
config = "full"

[[mode]]
name = "func"
sdc = ["flow/l2/l2_slice.sdc"]
vars = { L2_CONFIG = "$config" }

[[mode]]
name = "shift"
sdc = ["flow/l2/l2_slice.sdc"]
vars = { L2_CONFIG = "$config" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and scan_out is tied low until then; test_mode and scan_en at 0 select slice_clk and the functional data"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/models/fakeram7_64x21.v"]
