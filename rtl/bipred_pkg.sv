package bipred_pkg;

  localparam int LANES = 8;
  localparam int SCAN_CHAINS = 8;
  localparam int SAMPLE_BITS = 10;
  localparam int WORD_SAMPLES = 12;

  // luma taps, ITU-T H.266 section 8.5.6.3
  function automatic logic signed [7:0] luma_coef(input logic [3:0] phase, input logic [2:0] tap);
    logic signed [7:0] table_row [8];
    case (phase)
      4'd0: table_row = '{8'sd0, 8'sd0, 8'sd0, 8'sd64, 8'sd0, 8'sd0, 8'sd0, 8'sd0};
      4'd1: table_row = '{8'sd0, 8'sd1, -8'sd3, 8'sd63, 8'sd4, -8'sd2, 8'sd1, 8'sd0};
      4'd2: table_row = '{-8'sd1, 8'sd2, -8'sd5, 8'sd62, 8'sd8, -8'sd3, 8'sd1, 8'sd0};
      4'd3: table_row = '{-8'sd1, 8'sd3, -8'sd8, 8'sd60, 8'sd13, -8'sd4, 8'sd1, 8'sd0};
      4'd4: table_row = '{-8'sd1, 8'sd4, -8'sd10, 8'sd58, 8'sd17, -8'sd5, 8'sd1, 8'sd0};
      4'd5: table_row = '{-8'sd1, 8'sd4, -8'sd11, 8'sd52, 8'sd26, -8'sd8, 8'sd3, -8'sd1};
      4'd6: table_row = '{-8'sd1, 8'sd3, -8'sd9, 8'sd47, 8'sd31, -8'sd10, 8'sd4, -8'sd1};
      4'd7: table_row = '{-8'sd1, 8'sd4, -8'sd11, 8'sd45, 8'sd34, -8'sd10, 8'sd4, -8'sd1};
      4'd8: table_row = '{-8'sd1, 8'sd4, -8'sd11, 8'sd40, 8'sd40, -8'sd11, 8'sd4, -8'sd1};
      4'd9: table_row = '{-8'sd1, 8'sd4, -8'sd10, 8'sd34, 8'sd45, -8'sd11, 8'sd4, -8'sd1};
      4'd10: table_row = '{-8'sd1, 8'sd4, -8'sd10, 8'sd31, 8'sd47, -8'sd9, 8'sd3, -8'sd1};
      4'd11: table_row = '{-8'sd1, 8'sd3, -8'sd8, 8'sd26, 8'sd52, -8'sd11, 8'sd4, -8'sd1};
      4'd12: table_row = '{8'sd0, 8'sd1, -8'sd5, 8'sd17, 8'sd58, -8'sd10, 8'sd4, -8'sd1};
      4'd13: table_row = '{8'sd0, 8'sd1, -8'sd4, 8'sd13, 8'sd60, -8'sd8, 8'sd3, -8'sd1};
      4'd14: table_row = '{8'sd0, 8'sd1, -8'sd3, 8'sd8, 8'sd62, -8'sd5, 8'sd2, -8'sd1};
      default: table_row = '{8'sd0, 8'sd1, -8'sd2, 8'sd4, 8'sd63, -8'sd3, 8'sd1, 8'sd0};
    endcase
    return table_row[tap];
  endfunction

  // chroma taps at the standard's even 1/32 phases
  function automatic logic signed [7:0] chroma_coef(input logic [3:0] phase, input logic [1:0] tap);
    logic signed [7:0] table_row [4];
    case (phase)
      4'd0: table_row = '{8'sd0, 8'sd64, 8'sd0, 8'sd0};
      4'd1: table_row = '{-8'sd2, 8'sd62, 8'sd4, 8'sd0};
      4'd2: table_row = '{-8'sd2, 8'sd58, 8'sd10, -8'sd2};
      4'd3: table_row = '{-8'sd4, 8'sd56, 8'sd14, -8'sd2};
      4'd4: table_row = '{-8'sd4, 8'sd54, 8'sd16, -8'sd2};
      4'd5: table_row = '{-8'sd6, 8'sd52, 8'sd20, -8'sd2};
      4'd6: table_row = '{-8'sd6, 8'sd46, 8'sd28, -8'sd4};
      4'd7: table_row = '{-8'sd4, 8'sd42, 8'sd30, -8'sd4};
      4'd8: table_row = '{-8'sd4, 8'sd36, 8'sd36, -8'sd4};
      4'd9: table_row = '{-8'sd4, 8'sd30, 8'sd42, -8'sd4};
      4'd10: table_row = '{-8'sd4, 8'sd28, 8'sd46, -8'sd6};
      4'd11: table_row = '{-8'sd2, 8'sd20, 8'sd52, -8'sd6};
      4'd12: table_row = '{-8'sd2, 8'sd16, 8'sd54, -8'sd4};
      4'd13: table_row = '{-8'sd2, 8'sd14, 8'sd56, -8'sd4};
      4'd14: table_row = '{-8'sd2, 8'sd10, 8'sd58, -8'sd2};
      default: table_row = '{8'sd0, 8'sd4, 8'sd62, -8'sd2};
    endcase
    return table_row[tap];
  endfunction

  // footprint width or height: ((offset + 7 step) >> 10) + taps
  // The taps are added below the shift, so that the whole sum is one carry-save tree and one adder.
  function automatic logic [5:0] footprint_span(input logic [9:0] offset, input logic [11:0] step, input logic chroma);
    logic [15:0] last_position;
    last_position = {6'd0, offset} + {1'b0, step, 3'd0} - {4'd0, step} + (chroma ? 16'd4096 : 16'd8192);
    return last_position[15:10];
  endfunction

  // bursts of a footprint: ceil(ceil(W * H / 12) / 2) = ceil(W * H / 24)
  function automatic logic [5:0] burst_count(input logic [5:0] width, input logic [5:0] height);
    logic [11:0] samples;
    samples = width * height;
    return 6'((samples + 12'd23) / 12'd24);
  endfunction

  function automatic logic signed [4:0] bcw_weight(input logic [2:0] index);
    case (index)
      3'd0: return 5'sd4;
      3'd1: return 5'sd5;
      3'd2: return 5'sd3;
      3'd3: return 5'sd10;
      default: return -5'sd2;
    endcase
  endfunction

endpackage
