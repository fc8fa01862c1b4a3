// Reset synchronizers of both clocks and the core reset pipeline out to the tiles.
// The core reset leaves its synchronizer in the west strip, takes one trunk register there and
// then one register for each tile column in the centre channel, one for the east logic band and
// one for the west strip's own logic, so every rst_n is two cycles behind the synchronizer. The
// ports are opened again only once every tile has had time to release its own flops. The AXI
// side gets its enables from axi_aclk registers only, so the slave and the bus see each
// handshake alike however the resets fall within a cycle.
module djt_top_reset
  import djt_pkg::*;
(
  input  logic clk,
  input  logic axi_aclk,
  input  logic rst_n,
  input  logic axi_aresetn,

  // Core resets, by place
  output logic core_rst_n,
  output logic [TILES/2-1:0] column_rst_n,
  output logic output_rst_n,

  // Reset released in every tile
  output logic released,

  // Port enables
  output logic output_port_enable,
  output logic axi_core_open,

  // AXI reset, registered
  output logic axi_rst_n
);

  // Pipeline depths, counted in clk cycles from the synchronizer's output:
  //   trunk register (west strip)            1
  //   column, east and west registers        2, the tile's rst_n port
  //   tile's own port register               3
  //   tile's reset tree, up to two stages    5
  // The ports open one cycle after that, at 6.
  localparam int RELEASE_DEPTH = 6;

  logic core_sync_n;
  logic core_axi_sync_n;
  logic axi_sync_n;
  logic trunk_q;
  logic [TILES/2-1:0] column_q;
  logic east_q;
  logic west_q;
  logic [RELEASE_DEPTH-1:0] release_q;
  logic output_open_q;
  logic axi_open_q;
  logic axi_run_q;

  // Synchronizers
  djt_reset_sync u_core_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(core_sync_n)
  );

  // The core reset has its own synchronizer on axi_aclk to close the AXI address channels
  djt_reset_sync u_core_axi_sync (
    .clk(axi_aclk),
    .async_rst_n(rst_n),
    .sync_rst_n(core_axi_sync_n)
  );

  djt_reset_sync u_axi_sync (
    .clk(axi_aclk),
    .async_rst_n(axi_aresetn),
    .sync_rst_n(axi_sync_n)
  );

  // Core reset pipeline
  always_ff @(posedge clk) begin
    trunk_q <= core_sync_n;
    column_q <= {(TILES/2){trunk_q}};
    east_q <= trunk_q;
    west_q <= trunk_q;
  end

  assign core_rst_n = west_q;
  assign column_rst_n = column_q;
  assign output_rst_n = east_q;

  // Release count
  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      release_q <= '0;
    end else begin
      release_q <= {release_q[RELEASE_DEPTH-2:0], 1'b1};
    end
  end

  assign released = release_q[RELEASE_DEPTH-1];

  // Output port enable. The synchronizer's output closes the ports in the cycle the reset
  // comes, and the open register near djt_output times the reopening.
  always_ff @(posedge clk) begin
    output_open_q <= released;
  end

  assign output_port_enable = core_sync_n & output_open_q;

  // AXI enables. Both synchronizer outputs fall at any time in a cycle, so they are registered
  // here and reach the slave only at an axi_aclk edge. The core reset closes the address
  // channels at the first edge that sees it, and released times the reopening.
  always_ff @(posedge axi_aclk) begin
    axi_open_q <= core_axi_sync_n & released;
    axi_run_q <= axi_sync_n;
  end

  assign axi_core_open = axi_open_q;
  assign axi_rst_n = axi_run_q;

endmodule
