include = ["signoff/cpu.limits.toml", "signoff/cpu_$config.toml", "signoff/cpu_$variant.toml"]
name = "cpu-$config-$variant"

[vars]
variant = "base"
config = "full"

[[mode]]
name = "func"
sdc = ["flow/cpu/cpu_core.sdc"]
vars = { CPU_CONFIG = "$config" }

[[mode]]
name = "shift"
sdc = ["flow/cpu/cpu_core.sdc"]
vars = { CPU_CONFIG = "$config" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; test_mode and scan_en select the functional clocks and data"

[[allow]]
what = "constant_output"
names = ["bus_req_addr[0]", "bus_req_addr[1]"]
reason = "bus addresses are word addresses, so bits 1:0 are always zero"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/models/fakeram7_64x21.v"]
