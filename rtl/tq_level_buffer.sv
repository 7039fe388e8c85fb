// ============================================================================
// tq_level_buffer.sv    Level rows of two blocks
// ============================================================================

module tq_level_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         reserve,
  input  logic         reserve_half,
  input  logic [4:0]   reserve_ctx,
  output logic [1:0]   level_free,

  input  logic         write_valid,
  input  logic [4:0]   write_beat,
  input  logic         write_half,
  input  logic [15:0]  write_level [2],

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_levels,
  output logic [4:0]   out_ctx,
  output logic [2:0]   out_row
);

  // ==========================================================================
  // Storage, one half per block
  // ==========================================================================

  // A block owns a half from its column start until its row 7 leaves, so the
  // column pass never waits for room in the middle of a block.

  logic [127:0] rows [2][8];
  logic [3:0]   done_count [2];
  logic [1:0]   reserved;
  logic [4:0]   half_ctx [2];

  logic [1:0]   write_pair;
  logic [2:0]   write_row;

  assign write_pair = write_beat[4:3];
  assign write_row  = write_beat[2:0];
  assign level_free = ~reserved;

  always_ff @(posedge clk) begin
    if (write_valid) begin
      rows[write_half][{write_pair, 1'b0}][16*write_row +: 16] <= write_level[0];
      rows[write_half][{write_pair, 1'b1}][16*write_row +: 16] <= write_level[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      half_ctx[reserve_half] <= reserve_ctx;
    end
  end

  // ==========================================================================
  // Row output
  // ==========================================================================

  logic       read_half;
  logic [2:0] read_row;
  logic       head_valid;
  logic       head_ready;
  logic       pop;

  assign head_valid = ({1'b0, read_row} < done_count[read_half]);
  assign pop        = head_valid && head_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_half  <= 1'b0;
      read_row   <= 3'd0;
      reserved   <= 2'b00;
      done_count <= '{4'd0, 4'd0};
    end else begin
      if (pop) begin
        read_row <= read_row + 3'd1;
        if (read_row == 3'd7) begin
          read_half <= !read_half;
        end
      end
      for (int half = 0; half < 2; half++) begin
        if (pop && read_row == 3'd7 && read_half == 1'(half)) begin
          reserved[half]   <= 1'b0;
          done_count[half] <= 4'd0;
        end else begin
          if (reserve && reserve_half == 1'(half)) begin
            reserved[half] <= 1'b1;
          end
          if (write_valid && write_half == 1'(half) && write_row == 3'd7) begin
            done_count[half] <= done_count[half] + 4'd2;
          end
        end
      end
    end
  end

  tq_slice_fwd #(
    .WIDTH (136)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (head_valid),
    .in_ready  (head_ready),
    .in_data   ({read_row, half_ctx[read_half], rows[read_half][read_row]}),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  ({out_row, out_ctx, out_levels})
  );

endmodule
