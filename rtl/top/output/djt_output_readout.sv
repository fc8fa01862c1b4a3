// Level-1 readout. Requests wait in a queue of eight, and when one leaves it the
// newest merged crossing N is taken as it is in that cycle. The next two cycles
// give the age (N - xid) mod 3564, the status and the address, and then the eight
// SRAMs are read at once into the read buffer, which all 16 data beats come from.
module djt_output_readout
  import djt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_enable,

  // Level-1 accept
  input  logic l1a_valid,
  output logic l1a_ready,
  input  logic [XID_W-1:0] l1a_xid,

  // Readout port
  output logic ro_valid,
  input  logic ro_ready,
  output logic ro_last,
  output logic [63:0] ro_data,

  // Readout buffer
  input  logic [XID_W-1:0] newest_xid,
  input  logic [8:0] newest_seq,
  input  logic [9:0] merged_total,
  output logic read_request,
  output logic [7:0] read_address,
  output logic read_half,
  input  logic write_busy,
  input  logic [TILES*TILE_SLOTS*CAND_W-1:0] read_words
);

  localparam int QUEUE_DEPTH = 8;
  localparam int AGE_LIMIT = 509;
  localparam int DATA_BEATS = 16;

  // Request queue. The accepted ID is registered first, then written.
  logic taken_request;
  logic accepted_q;
  logic [XID_W-1:0] accepted_xid_q;
  logic [3:0] pending_q;
  logic [3:0] pending_next;
  logic [3:0] stored_q;
  logic [3:0] stored_next;
  logic ready_q;
  logic available_q;
  logic [2:0] write_place_q;
  logic [2:0] read_place_q;
  logic [XID_W-1:0] entry_q [QUEUE_DEPTH];
  logic queue_clk;
  logic dequeue;

  assign l1a_ready = ready_q & port_enable;
  assign taken_request = l1a_valid & l1a_ready;
  assign pending_next = pending_q + 4'(taken_request) - 4'(dequeue);
  assign stored_next = stored_q + 4'(accepted_q) - 4'(dequeue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_q <= 1'b0;
      pending_q <= '0;
      stored_q <= '0;
      ready_q <= 1'b1;
      available_q <= 1'b0;
      write_place_q <= '0;
      read_place_q <= '0;
    end else begin
      accepted_q <= taken_request;
      pending_q <= pending_next;
      stored_q <= stored_next;
      ready_q <= pending_next != 4'(QUEUE_DEPTH);
      available_q <= stored_next != '0;
      if (accepted_q) begin
        write_place_q <= write_place_q + 1'b1;
      end
      if (dequeue) begin
        read_place_q <= read_place_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    accepted_xid_q <= l1a_xid;
  end

  djt_clock_gate u_queue_gate (
    .clk(clk),
    .enable(accepted_q),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    entry_q[write_place_q] <= accepted_xid_q;
  end

  // Sequence: one-hot states
  typedef enum logic [7:0] {
    IDLE   = 8'b0000_0001,
    TAKE   = 8'b0000_0010,
    AGE    = 8'b0000_0100,
    STATUS = 8'b0000_1000,
    READ   = 8'b0001_0000,
    HEADER = 8'b0010_0000,
    SEND   = 8'b0100_0000
  } state_t;

  state_t state_q;
  state_t state_next;
  logic beat_taken;
  logic [4:0] beat_q;
  logic out_valid_q;

  // The port enable is left out of the beat handshake, because it is only low in a
  // reset, which clears this state, and it would lengthen the late path from ro_ready.
  assign beat_taken = out_valid_q & ro_ready;
  assign dequeue = state_q == TAKE;

  always_comb begin
    state_next = state_q;
    unique case (state_q)
      IDLE: if (available_q) state_next = TAKE;
      TAKE: state_next = AGE;
      AGE: state_next = STATUS;
      STATUS: state_next = READ;
      READ: if (!read_request || !write_busy) state_next = HEADER;
      HEADER: state_next = SEND;
      SEND: if (beat_taken && beat_q == 5'(DATA_BEATS)) state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // Decision. N, its number and the merged count are taken as they are in the
  // cycle that takes the request. The SRAMs are read two or three cycles later,
  // so at most one pair write falls in between; it can overwrite ages 510 and
  // 511 but not 509, which is why the two oldest crossings count as expired.
  logic [XID_W-1:0] request_xid_q;
  logic [XID_W-1:0] request_newest_q;
  logic [8:0] request_seq_q;
  logic [9:0] request_total_q;
  logic [XID_W-1:0] age_q;
  logic [1:0] status_q;
  logic [8:0] wanted_seq;
  logic [1:0] status;
  logic take_clk;
  logic age_clk;
  logic status_clk;

  djt_clock_gate u_take_gate (
    .clk(clk),
    .enable(state_q[1]),
    .test_enable(scan_en),
    .gated_clk(take_clk)
  );

  always_ff @(posedge take_clk) begin
    request_xid_q <= entry_q[read_place_q];
    request_newest_q <= newest_xid;
    request_seq_q <= newest_seq;
    request_total_q <= merged_total;
  end

  djt_clock_gate u_age_gate (
    .clk(clk),
    .enable(state_q[2]),
    .test_enable(scan_en),
    .gated_clk(age_clk)
  );

  // Age (N - xid) mod 3564, with the wrapped and the plain difference formed side by side
  logic [XID_W:0] plain_age;
  logic [XID_W-1:0] wrapped_age;

  assign plain_age = {1'b0, request_newest_q} - {1'b0, request_xid_q};
  assign wrapped_age = request_newest_q + XID_W'(XID_WRAP) - request_xid_q;

  always_ff @(posedge age_clk) begin
    age_q <= plain_age[XID_W] ? wrapped_age : plain_age[XID_W-1:0];
  end

  // Status: 2 when older than the window or not yet closed, 3 when closed
  // before the reset or before F, 1 when N is the first of its pair, else 0
  always_comb begin
    if (age_q > XID_W'(AGE_LIMIT)) begin
      status = 2'd2;
    end else if (age_q >= XID_W'(request_total_q)) begin
      status = 2'd3;
    end else if (age_q == '0 && !request_seq_q[0]) begin
      status = 2'd1;
    end else begin
      status = 2'd0;
    end
  end

  assign wanted_seq = request_seq_q - age_q[8:0];

  djt_clock_gate u_status_gate (
    .clk(clk),
    .enable(state_q[3]),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_q <= status;
    read_address <= wanted_seq[8:1];
    read_half <= wanted_seq[0];
  end

  assign read_request = (state_q == READ) && (status_q == 2'd0);

  // Response
  logic [63:0] header;
  logic [63:0] data_beat;
  logic [63:0] next_data;
  logic sending_data;
  logic out_gate_q;
  logic out_clk;

  assign header = {36'd0, request_newest_q, 2'd0, status_q, request_xid_q};
  assign data_beat = (status_q == 2'd0) ? read_words[beat_q[3:0]*64 +: 64] : '0;
  assign sending_data = (state_q == SEND) && (beat_q != 5'(DATA_BEATS));

  // Between responses the register loads 0, which is also how the reset clears it
  // behind its open gate
  always_comb begin
    if (state_q == HEADER) begin
      next_data = header;
    end else if (state_q == SEND && !ro_ready) begin
      next_data = ro_data;
    end else if (sending_data) begin
      next_data = data_beat;
    end else begin
      next_data = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      ro_last <= 1'b0;
      beat_q <= '0;
    end else begin
      if (state_q == HEADER) begin
        out_valid_q <= 1'b1;
        ro_last <= 1'b0;
        beat_q <= '0;
      end else if (state_q == SEND && beat_taken) begin
        if (beat_q == 5'(DATA_BEATS)) begin
          out_valid_q <= 1'b0;
          ro_last <= 1'b0;
        end else begin
          ro_last <= beat_q == 5'(DATA_BEATS - 1);
          beat_q <= beat_q + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    out_gate_q <= state_next[5] | state_next[6] | ~rst_n;
  end

  djt_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_gate_q),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    ro_data <= next_data;
  end

  assign ro_valid = out_valid_q & port_enable;

endmodule
