include = "signoff/djt_top.limits.toml"
design = "design.json"
patience = 4

# The AXI clock is the core clock divided by two outside the block
related_clocks = [["clk", "axi_aclk"]]

[files]
synth = "build/flow/djt_top/synth/djt_top.v"
def = "build/flow/djt_top/final.def"
gds = "build/flow/djt_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/djt_top_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/djt_top_scan_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/cells/fakeram7_256x256.sv"]

[[macro]]
name = "djt_tile"
lef = "build/flow/djt_tile/views/djt_tile.lef"
gds = "build/flow/djt_tile/final.gds"
lib = { slow = "build/flow/djt_tile/views/djt_tile_SS.lib", typical = "build/flow/djt_tile/views/djt_tile_TT.lib", fast = "build/flow/djt_tile/views/djt_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "asynchronous resets, each into its own two-stage synchronizer"
