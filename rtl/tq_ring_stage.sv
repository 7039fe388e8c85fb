// ============================================================================
// tq_ring_stage.sv    Ring frame receive, answer and pass-through
// ============================================================================

module tq_ring_stage
  import tq_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_in_valid,
  output logic       ring_in_ready,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  input  logic       ring_out_ready,
  output logic [7:0] ring_out_data,
  output logic       access,
  output logic       access_write,
  output logic [7:0] access_address,
  output logic [7:0] access_data,
  input  logic       access_refused,
  input  logic [7:0] read_data
);

  logic       in_slice_ready;
  logic       inner_valid;
  logic       inner_ready;
  logic [7:0] inner_data;
  logic       rx_valid;
  logic       rx_ready;
  logic [7:0] rx_data;

  logic       tx_valid;
  logic       tx_ready;
  logic [7:0] tx_data;
  logic       outer_valid;
  logic       outer_ready;
  logic [7:0] outer_data;
  logic       out_slice_valid;

  logic [2:0] rx_count;
  logic [7:0] rx_bytes [4];
  logic       rx_last;
  logic       rx_take;
  logic       frame_done;

  logic       tx_busy;
  logic [2:0] tx_count;
  logic [7:0] tx_bytes [5];
  logic       tx_last;
  logic       tx_free;

  logic [2:0] frame_op;
  logic       for_node;
  logic [2:0] answer_op;
  logic [7:0] answer_data;

  // --------------------------------------------------------------------------
  // Port slices
  // --------------------------------------------------------------------------

  assign ring_in_ready = in_slice_ready && ring_rst_n;

  tq_slice_fwd #(
    .WIDTH (8)
  ) u_in_fwd (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .in_valid  (ring_in_valid && ring_rst_n),
    .in_ready  (in_slice_ready),
    .in_data   (ring_in_data),
    .out_valid (inner_valid),
    .out_ready (inner_ready),
    .out_data  (inner_data)
  );

  tq_slice_bwd #(
    .WIDTH (8)
  ) u_in_bwd (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .in_valid  (inner_valid),
    .in_ready  (inner_ready),
    .in_data   (inner_data),
    .out_valid (rx_valid),
    .out_ready (rx_ready),
    .out_data  (rx_data)
  );

  tq_slice_fwd #(
    .WIDTH (8)
  ) u_out_fwd (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .in_valid  (tx_valid),
    .in_ready  (tx_ready),
    .in_data   (tx_data),
    .out_valid (outer_valid),
    .out_ready (outer_ready),
    .out_data  (outer_data)
  );

  tq_slice_bwd #(
    .WIDTH (8)
  ) u_out_bwd (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .in_valid  (outer_valid),
    .in_ready  (outer_ready),
    .in_data   (outer_data),
    .out_valid (out_slice_valid),
    .out_ready (ring_out_ready && ring_rst_n),
    .out_data  (ring_out_data)
  );

  assign ring_out_valid = out_slice_valid && ring_rst_n;

  // --------------------------------------------------------------------------
  // Frame receive
  // --------------------------------------------------------------------------

  // A frame is answered only once its data byte is in, because a write of 0
  // changes the answer's op byte. The last byte waits until the transmit
  // buffer can take the whole frame.
  assign rx_last    = rx_count == 3'd4;
  assign tx_last    = tx_count == 3'd4;
  assign tx_free    = !tx_busy || (tx_last && tx_ready);
  assign rx_ready   = !rx_last || tx_free;
  assign rx_take    = rx_valid && rx_ready;
  assign frame_done = rx_take && rx_last;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      rx_count <= 3'd0;
    end else if (rx_take) begin
      rx_count <= rx_last ? 3'd0 : rx_count + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rx_take && !rx_last) begin
      rx_bytes[rx_count[1:0]] <= rx_data;
    end
  end

  // --------------------------------------------------------------------------
  // Register access and answer
  // --------------------------------------------------------------------------

  assign frame_op       = rx_bytes[2][7:5];
  assign for_node       = rx_bytes[0] == RING_NODE && (frame_op == OP_WRITE || frame_op == OP_READ);
  assign access         = frame_done && for_node;
  assign access_write   = frame_op == OP_WRITE;
  assign access_address = rx_bytes[3];
  assign access_data    = rx_data;

  assign answer_op   = !access_write ? OP_READ_RSP : (access_refused ? OP_REFUSED : OP_WRITE_OK);
  assign answer_data = access_write ? rx_data : read_data;

  // --------------------------------------------------------------------------
  // Frame transmit
  // --------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      tx_busy  <= 1'b0;
      tx_count <= 3'd0;
    end else if (frame_done) begin
      tx_busy  <= 1'b1;
      tx_count <= 3'd0;
    end else if (tx_valid && tx_ready) begin
      tx_busy  <= !tx_last;
      tx_count <= tx_count + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (frame_done && for_node) begin
      tx_bytes[0] <= rx_bytes[1];
      tx_bytes[1] <= RING_NODE;
      tx_bytes[2] <= {answer_op, rx_bytes[2][4:0]};
      tx_bytes[3] <= rx_bytes[3];
      tx_bytes[4] <= answer_data;
    end else if (frame_done) begin
      tx_bytes[0] <= rx_bytes[0];
      tx_bytes[1] <= rx_bytes[1];
      tx_bytes[2] <= rx_bytes[2];
      tx_bytes[3] <= rx_bytes[3];
      tx_bytes[4] <= rx_data;
    end else if (tx_valid && tx_ready) begin
      tx_bytes[0] <= tx_bytes[1];
      tx_bytes[1] <= tx_bytes[2];
      tx_bytes[2] <= tx_bytes[3];
      tx_bytes[3] <= tx_bytes[4];
    end
  end

  assign tx_valid = tx_busy;
  assign tx_data  = tx_bytes[0];

endmodule
