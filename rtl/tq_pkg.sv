// ============================================================================
// tq_pkg.sv    Shared widths and constant tables
// ============================================================================

package tq_pkg;

  // Link widths
  localparam int IN_W   = 176;
  localparam int REC_W  = 88;
  localparam int LVL_W  = 136;
  localparam int NBR_W  = 120;
  localparam int CTX_W  = 5;
  localparam int QP_W   = 6;
  localparam int PIX_W  = 10;

  // Arithmetic widths
  localparam int RES_W  = 11;
  localparam int ROW_W  = 16;
  localparam int COEF_W = 18;
  localparam int MF_W   = 19;
  localparam int WGT_W  = 8;
  localparam int LVL_B  = 16;
  localparam int INV_W  = 18;

  // Register ring
  localparam logic [7:0] RING_NODE   = 8'h54;
  localparam int         FRAME_BYTES = 5;
  localparam logic [7:0] REG_COMMIT  = 8'h40;
  localparam logic [7:0] REG_STATUS  = 8'h41;
  localparam logic [7:0] REG_ROUND   = 8'h42;
  localparam logic [2:0] OP_WRITE    = 3'd0;
  localparam logic [2:0] OP_READ     = 3'd1;
  localparam logic [2:0] OP_WRITE_OK = 3'd4;
  localparam logic [2:0] OP_READ_RSP = 3'd5;
  localparam logic [2:0] OP_REFUSED  = 3'd6;
  localparam logic [7:0] FLAT_WEIGHT = 8'd16;

  // Scan
  localparam int SCAN_CHAINS = 8;

  // Lane
  localparam int BACK_SLOTS  = 2;
  localparam int PRED_SLOTS  = 4;

  // Position class of an 8x8 coefficient (v row, u column)
  function automatic logic [2:0] position_class(input logic [2:0] v, input logic [2:0] u);
    if (v[1:0] == 2'd0 && u[1:0] == 2'd0) begin
      return 3'd0;
    end
    if (v[0] && u[0]) begin
      return 3'd1;
    end
    if (v[1:0] == 2'd2 && u[1:0] == 2'd2) begin
      return 3'd2;
    end
    if ((v[1:0] == 2'd0 && u[0]) || (v[0] && u[1:0] == 2'd0)) begin
      return 3'd3;
    end
    if ((v[1:0] == 2'd0 && u[1:0] == 2'd2) || (v[1:0] == 2'd2 && u[1:0] == 2'd0)) begin
      return 3'd4;
    end
    return 3'd5;
  endfunction

  // Encoder quant scale by QP modulo 6 and class
  function automatic logic [14:0] quant_scale(input logic [2:0] m, input logic [2:0] cls);
    logic [14:0] table_row [6];
    case (m)
      3'd0:    table_row = '{15'd13107, 15'd11428, 15'd20972, 15'd12222, 15'd16777, 15'd15481};
      3'd1:    table_row = '{15'd11916, 15'd10826, 15'd19174, 15'd11058, 15'd14980, 15'd14290};
      3'd2:    table_row = '{15'd10082, 15'd9675,  15'd15978, 15'd9675,  15'd12710, 15'd11985};
      3'd3:    table_row = '{15'd9362,  15'd8943,  15'd14913, 15'd8931,  15'd11984, 15'd11259};
      3'd4:    table_row = '{15'd8192,  15'd7740,  15'd13159, 15'd7825,  15'd10486, 15'd9777};
      default: table_row = '{15'd7282,  15'd6830,  15'd11570, 15'd6997,  15'd9118,  15'd8640};
    endcase
    return table_row[cls];
  endfunction

  // Normalization factor of the 8x8 dequantizer
  function automatic logic [5:0] norm_adjust(input logic [2:0] m, input logic [2:0] cls);
    logic [5:0] table_row [6];
    case (m)
      3'd0:    table_row = '{6'd20, 6'd18, 6'd32, 6'd19, 6'd25, 6'd24};
      3'd1:    table_row = '{6'd22, 6'd19, 6'd35, 6'd21, 6'd28, 6'd26};
      3'd2:    table_row = '{6'd26, 6'd23, 6'd42, 6'd24, 6'd33, 6'd31};
      3'd3:    table_row = '{6'd28, 6'd25, 6'd45, 6'd26, 6'd35, 6'd33};
      3'd4:    table_row = '{6'd32, 6'd28, 6'd51, 6'd30, 6'd40, 6'd38};
      default: table_row = '{6'd36, 6'd32, 6'd58, 6'd34, 6'd46, 6'd43};
    endcase
    return table_row[cls];
  endfunction

  // Quantizer rounding offset: the standard intra offset (1 << qbits) / 3 for
  // R = 0, else R / 32 of a step, with qbits = 16 + shift
  function automatic logic [25:0] rounding_offset(input logic [4:0] rounding, input logic [3:0] shift);
    if (rounding != 5'd0) begin
      return (26'(rounding) << 11) << shift;
    end
    case (shift)
      4'd0:    return 26'h0005555;
      4'd1:    return 26'h000aaaa;
      4'd2:    return 26'h0015555;
      4'd3:    return 26'h002aaaa;
      4'd4:    return 26'h0055555;
      4'd5:    return 26'h00aaaaa;
      4'd6:    return 26'h0155555;
      4'd7:    return 26'h02aaaaa;
      4'd8:    return 26'h0555555;
      4'd9:    return 26'h0aaaaaa;
      default: return 26'h1555555;
    endcase
  endfunction

  // Raster index of zig-zag entry n (frame scan)
  function automatic logic [5:0] zigzag_raster(input logic [5:0] n);
    logic [5:0] order [64];
    order = '{6'd0,  6'd1,  6'd8,  6'd16, 6'd9,  6'd2,  6'd3,  6'd10,
              6'd17, 6'd24, 6'd32, 6'd25, 6'd18, 6'd11, 6'd4,  6'd5,
              6'd12, 6'd19, 6'd26, 6'd33, 6'd40, 6'd48, 6'd41, 6'd34,
              6'd27, 6'd20, 6'd13, 6'd6,  6'd7,  6'd14, 6'd21, 6'd28,
              6'd35, 6'd42, 6'd49, 6'd56, 6'd57, 6'd50, 6'd43, 6'd36,
              6'd29, 6'd22, 6'd15, 6'd23, 6'd30, 6'd37, 6'd44, 6'd51,
              6'd58, 6'd59, 6'd52, 6'd45, 6'd38, 6'd31, 6'd39, 6'd46,
              6'd53, 6'd60, 6'd61, 6'd54, 6'd47, 6'd55, 6'd62, 6'd63};
    return order[n];
  endfunction

endpackage
