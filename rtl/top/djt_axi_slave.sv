// AXI4-Lite slave on axi_aclk. It takes one transfer at a time, a waiting write before a read,
// passes it to the register file on clk as a request, and answers once the register file has
// acted. Only this handshake state is on the AXI reset. While the core is in reset the address
// channels are closed, but the slave still chooses its next transfer and takes it when they
// open. Both resets reach it through axi_aclk registers, so the bus and the slave always agree
// on a handshake.
//
// The request crosses to clk as a level that is high for exactly one axi_aclk cycle, which is
// two clk cycles because every axi_aclk edge is also a clk edge. The register file acts on the
// first clk cycle of that level (level high, its own delayed copy low), so each transfer acts
// exactly once on clk, and registers its reply at the clk edge half-way through the request.
// That reply and its busy flag are taken here at the axi_aclk edge that ends the request.
// The reply registers hold until the next request, and the address, data and strobe registers
// here hold from their handshake until the reply is taken, so every path between the two clocks
// is an ordinary single-cycle path of clk.
module djt_axi_slave (
  input  logic axi_aclk,
  input  logic axi_rst_n,
  input  logic core_open,
  input  logic scan_en,

  // AXI4-Lite
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  // Request to the register file
  output logic request,
  output logic request_write,
  output logic [9:0] request_word,
  output logic [31:0] request_data,
  output logic [3:0] request_strobe,
  input  logic reply_busy,
  input  logic [31:0] reply_data,
  input  logic reply_error
);

  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic have_address_q;
  logic have_data_q;
  logic request_q;
  logic wait_q;
  logic write_q;
  logic bvalid_q;
  logic rvalid_q;
  logic [9:0] word_q;
  logic [31:0] data_q;
  logic [3:0] strobe_q;
  logic [31:0] rdata_q;
  logic [1:0] resp_q;

  logic idle;
  logic address_taken;
  logic data_taken;
  logic read_taken;
  logic write_complete;
  logic reply_now;
  logic address_clk;
  logic data_clk;
  logic reply_clk;

  // Port handshakes
  assign s_axi_awready = awready_q & core_open & axi_rst_n;
  assign s_axi_wready = wready_q & axi_rst_n;
  assign s_axi_arready = arready_q & core_open & axi_rst_n;
  assign s_axi_bvalid = bvalid_q & axi_rst_n;
  assign s_axi_rvalid = rvalid_q & axi_rst_n;
  assign s_axi_bresp = resp_q;
  assign s_axi_rresp = resp_q;
  assign s_axi_rdata = rdata_q;

  assign address_taken = s_axi_awvalid & s_axi_awready;
  assign data_taken = s_axi_wvalid & s_axi_wready;
  assign read_taken = s_axi_arvalid & s_axi_arready;
  assign write_complete = (have_address_q | address_taken) & (have_data_q | data_taken);
  assign reply_now = (request_q | wait_q) & ~reply_busy;
  assign idle = ~(awready_q | wready_q | arready_q | have_address_q | have_data_q
                  | request_q | wait_q | bvalid_q | rvalid_q);

  // Transfer state
  always_ff @(posedge axi_aclk) begin
    if (!axi_rst_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      have_address_q <= 1'b0;
      have_data_q <= 1'b0;
      request_q <= 1'b0;
      wait_q <= 1'b0;
      write_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      resp_q <= 2'b00;
    end else begin
      request_q <= 1'b0;

      if (idle) begin
        if (s_axi_awvalid | s_axi_wvalid) begin
          awready_q <= 1'b1;
          wready_q <= 1'b1;
        end else if (s_axi_arvalid) begin
          arready_q <= 1'b1;
        end
      end

      if (address_taken) begin
        awready_q <= 1'b0;
        have_address_q <= 1'b1;
      end
      if (data_taken) begin
        wready_q <= 1'b0;
        have_data_q <= 1'b1;
      end
      if (write_complete) begin
        have_address_q <= 1'b0;
        have_data_q <= 1'b0;
        request_q <= 1'b1;
        write_q <= 1'b1;
      end
      if (read_taken) begin
        arready_q <= 1'b0;
        request_q <= 1'b1;
        write_q <= 1'b0;
      end

      if (request_q & reply_busy) begin
        wait_q <= 1'b1;
      end
      if (reply_now) begin
        wait_q <= 1'b0;
        bvalid_q <= write_q;
        rvalid_q <= ~write_q;
        resp_q <= reply_error ? 2'b10 : 2'b00;
      end

      if (s_axi_bvalid & s_axi_bready) begin
        bvalid_q <= 1'b0;
      end
      if (s_axi_rvalid & s_axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // Address, data and strobes
  djt_clock_gate u_address_gate (
    .clk(axi_aclk),
    .enable(awready_q | arready_q),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (address_taken) begin
      word_q <= s_axi_awaddr[11:2];
    end else if (read_taken) begin
      word_q <= s_axi_araddr[11:2];
    end
  end

  djt_clock_gate u_data_gate (
    .clk(axi_aclk),
    .enable(wready_q),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (data_taken) begin
      data_q <= s_axi_wdata;
      strobe_q <= s_axi_wstrb;
    end
  end

  assign request = request_q;
  assign request_write = write_q;
  assign request_word = word_q;
  assign request_data = data_q;
  assign request_strobe = strobe_q;

  // Reply
  djt_clock_gate u_reply_gate (
    .clk(axi_aclk),
    .enable(request_q | wait_q),
    .test_enable(scan_en),
    .gated_clk(reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (reply_now) begin
      rdata_q <= reply_data;
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  logic [1:0] unused_address_bits;
  assign unused_address_bits = s_axi_awaddr[1:0] ^ s_axi_araddr[1:0];
  // verilator lint_on UNUSEDSIGNAL

endmodule
