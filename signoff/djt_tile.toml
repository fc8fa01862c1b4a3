include = "signoff/djt_tile.limits.toml"
design = "designs/djt_tile.json"
patience = 2

[files]
synth = "build/flow/djt_tile/synth/djt_tile.v"
def = "build/flow/djt_tile/final.def"
gds = "build/flow/djt_tile/final.gds"

# The tile is tested where it stands in the top's bench, which holds the SRAMs
[[macro]]
name = "fakeram7_256x256"
model = ["tb/cells/fakeram7_256x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/djt_tile_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/djt_tile_scan_shift.sdc"]

# Port budgets of the tile, derived from the top's floorplan in the tile's
# functional constraints: the top's registers sit one wire run from the edge
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "cone_*"
modes = ["func"]
input_ns = [0.0, 0.260]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 0.260]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.260]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.260]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.260]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.230]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.230]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched after placement"
