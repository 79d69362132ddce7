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

[[coverage.exclude]]
module = "hdrp_dec_model"
text = ["sum <= total[32] ? 32'hFFFF_FFFF : total[31:0];"]
reason = "a band sum saturates only past 2^32 of error, which takes tens of millions of pixels and no short run reaches"

[[coverage.exclude]]
module = "hdrp_param_engine"
text = ["high_smooth <= 11'(high_smooth) < high_floor ? high_floor[9:0] : high_smooth;"]
reason = "the plan's correction of hi_s is not seen to act: smoothing with alpha up to 256 keeps hi_s - lo_s at least 64 in a sweep of the smoothing arithmetic that was run once and is not kept; the guard stays as specified"
