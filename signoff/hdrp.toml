include = ["signoff/hdrp.limits.toml", "signoff/hdrp.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/hdrp/1_synth.v"
odb = "build/hdrp/6_final.odb"
gds = "build/hdrp/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"
