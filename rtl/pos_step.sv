module pos_step
  import bipred_pkg::*;
(
  input  logic              clk,
  input  logic              core_reset,
  input  logic              test_enable,
  input  logic              advance,
  input  logic              chroma,
  input  logic              columns_start,
  input  logic [9:0]        offset_x,
  input  logic [11:0]       step_x,
  input  logic [4:0]        row_offset,
  output logic [4:0]        column_shift,
  output logic [7:0][7:0]   column_coefficients,
  input  logic              rows_start,
  input  logic              next_row,
  input  logic [9:0]        offset_y,
  input  logic [11:0]       step_y,
  output logic signed [4:0] row_integer,
  output logic [7:0][7:0]   row_coefficients
);

  logic        column_clk;
  logic        row_clk;
  logic [13:0] column_position;
  logic [11:0] column_step;
  logic [4:0]  column_offset;
  logic        column_chroma;
  logic [13:0] row_position;
  logic [11:0] row_step;
  logic        row_chroma;

  // chroma runs on the four centre taps
  function automatic logic [7:0] coefficient(input logic is_chroma, input logic [3:0] phase, input int tap);
    if (!is_chroma) begin
      return luma_coef(phase, 3'(tap));
    end
    if (tap >= 2 && tap <= 5) begin
      return chroma_coef(phase, 2'(tap - 2));
    end
    return 8'd0;
  endfunction

  // columns: one a cycle, restarted for every footprint row
  clock_gate u_column_gate (
    .clk(clk),
    .enable(advance | core_reset),
    .test_enable(test_enable),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (columns_start) begin
      column_position <= {4'd0, offset_x};
      column_step <= step_x;
      column_offset <= row_offset;
      column_chroma <= chroma;
    end else begin
      column_position <= column_position + {2'd0, column_step};
    end
  end

  assign column_shift = column_offset + {1'b0, column_position[13:10]};

  for (genvar tap = 0; tap < 8; tap++) begin : g_column_tap
    assign column_coefficients[tap] = coefficient(column_chroma, column_position[9:6], tap);
  end

  // rows: one every sixteen cycles of the vertical pass
  clock_gate u_row_gate (
    .clk(clk),
    .enable(rows_start | next_row | core_reset),
    .test_enable(test_enable),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (rows_start) begin
      row_position <= {4'd0, offset_y};
      row_step <= step_y;
      row_chroma <= chroma;
    end else begin
      row_position <= row_position + {2'd0, row_step};
    end
  end

  assign row_integer = $signed({1'b0, row_position[13:10]}) - (row_chroma ? 5'sd2 : 5'sd0);

  for (genvar tap = 0; tap < 8; tap++) begin : g_row_tap
    assign row_coefficients[tap] = coefficient(row_chroma, row_position[9:6], tap);
  end

endmodule
