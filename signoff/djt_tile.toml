include = "signoff/djt_tile.limits.toml"
design = "designs/djt_tile.json"
patience = 2

[files]
synth = "build/flow/djt_tile/synth/djt_tile.v"
def = "build/flow/djt_tile/final.def"
gds = "build/flow/djt_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/djt_tile_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/djt_tile_scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched after placement"
