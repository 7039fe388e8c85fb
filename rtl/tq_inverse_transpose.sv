// ============================================================================
// tq_inverse_transpose.sv    Coefficient store between quantizer and row pass
// ============================================================================

module tq_inverse_transpose
  import tq_pkg::*;
#(
  localparam int SLOT_BITS = (BACK_SLOTS > 1) ? $clog2(BACK_SLOTS) : 1
) (
  input  logic                  clk,
  input  logic                  scan_en,

  // Beat writes
  input  logic                  write_enable,
  input  logic [SLOT_BITS-1:0]  write_slot,
  input  logic [4:0]            write_beat,
  input  logic [35:0]           write_pair,

  // Half-row reads, values two cycles after the request
  input  logic                  read_enable,
  input  logic [SLOT_BITS-1:0]  read_slot,
  input  logic [2:0]            read_row,
  input  logic                  read_half,
  output logic [3:0][INV_W-1:0] read_values
);

  logic [5:0]           write_address;
  logic [63:0]          write_data;
  logic [63:0]          write_mask;
  logic [5:0]           read_address;
  logic [63:0]          read_data;

  logic [1:0]           top_bits [BACK_SLOTS][8][8];
  logic [2:0]           write_row;
  logic [2:0]           write_column;
  logic [2:0]           write_column_odd;
  logic [SLOT_BITS-1:0] address_slot;
  logic [2:0]           address_row;
  logic                 address_half;
  logic [7:0]           top_selected;
  logic [7:0]           top_read;

  // Word address and lane mask
  assign write_row        = write_beat[2:0];
  assign write_column     = {write_beat[4:3], 1'b0};
  assign write_column_odd = {write_beat[4:3], 1'b1};
  assign write_address    = 6'({write_slot, write_row, write_beat[4]});
  assign write_data       = {2{write_pair[33:18], write_pair[15:0]}};
  assign write_mask       = write_beat[3] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};
  assign read_address     = 6'({read_slot, read_row, read_half});

  // The write port is enabled on every cycle of a block, so only the read
  // port has a gate of its own.
  tq_regfile_64x64 #(
    .WRITE_GATE (1'b0),
    .READ_GATE  (1'b1)
  ) u_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Top bits in flops
  always_ff @(posedge clk) begin
    if (write_enable) begin
      top_bits[write_slot][write_row][write_column]     <= write_pair[17:16];
      top_bits[write_slot][write_row][write_column_odd] <= write_pair[35:34];
    end
  end

  // The top bits are selected one cycle after the request, from the
  // registered address, and meet the word at the macro's output register.
  // No beat writes a row between its read request and this select.
  always_ff @(posedge clk) begin
    address_slot <= read_slot;
    address_row  <= read_row;
    address_half <= read_half;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      top_selected[2*i +: 2] = top_bits[address_slot][address_row][{address_half, 2'(i)}];
    end
  end

  always_ff @(posedge clk) begin
    top_read <= top_selected;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_values[i] = {top_read[2*i +: 2], read_data[16*i +: 16]};
    end
  end

endmodule
