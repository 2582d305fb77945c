include = "signoff/mini.limits.toml"
name = "mini-$variant"
design = "designs/mini.json"

[vars]
variant = "base"

[files]
synth = "build/mini/results/asap7/mini/place/1_synth.v"
odb = "build/mini/results/asap7/mini/$variant/6_final.odb"
gds = "build/mini/results/asap7/mini/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["tests/cases/mini/mini.sdc"]

[[mode]]
name = "shift"
sdc = ["tests/cases/mini/mini.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; test_mode and scan_en select the functional clocks and data"

[[macro]]
name = "fakeram7_64x21"
