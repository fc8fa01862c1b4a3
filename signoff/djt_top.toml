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

# Clock and reset ports, and the scan ends
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "axi_aclk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "axi_aresetn"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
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

# Registers are word aligned, and the interface ignores the two low address bits
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "AXI4-Lite registers are word aligned; the specification ignores the two low address bits"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "asynchronous resets, each into its own two-stage synchronizer"
