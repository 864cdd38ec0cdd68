module hfilter (
  input  logic               clk,
  input  logic               core_reset,
  input  logic               test_enable,
  input  logic               advance,
  input  logic               row_load,
  input  logic [4:0]         row_ring,
  input  logic [329:0]       row_samples,
  input  logic [4:0]         column_shift,
  input  logic [7:0][7:0]    column_coefficients,
  output logic               write,
  output logic [4:0]         write_row,
  output logic [2:0]         write_column,
  output logic signed [15:0] write_value
);

  logic        control_clk;
  logic        select_clk;
  logic        product_clk;
  logic        result_clk;

  logic        select_valid;
  logic [2:0]  select_column;
  logic [4:0]  select_row;
  logic [3:0]  select_coarse;
  logic [7:0]  select_fine;
  logic        product_valid;
  logic [2:0]  product_column;
  logic [4:0]  product_row;
  logic        result_valid;

  // coefficient magnitudes; taps 0, 2, 5 and 7 are never positive, the others never negative
  logic        coefficient0;
  logic [2:0]  coefficient1;
  logic [3:0]  coefficient2;
  logic [6:0]  coefficient3;
  logic [5:0]  coefficient4;
  logic [3:0]  coefficient5;
  logic [2:0]  coefficient6;
  logic        coefficient7;

  logic [38:0][9:0] padded;
  logic [14:0][9:0] coarse;
  logic [7:0][9:0]  taps;

  logic [9:0]  product0;
  logic [12:0] product1;
  logic [13:0] product2;
  logic [16:0] product3;
  logic [15:0] product4;
  logic [13:0] product5;
  logic [12:0] product6;
  logic [9:0]  product7;
  logic signed [18:0] total;

  // valid bits
  clock_gate u_control_gate (
    .clk(clk),
    .enable(advance | core_reset),
    .test_enable(test_enable),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      select_valid <= 1'b0;
      product_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      select_valid <= row_load | (select_valid & (select_column != 3'd7));
      product_valid <= select_valid;
      result_valid <= product_valid;
    end
  end

  // column select: shift and coefficients of the next column
  clock_gate u_select_gate (
    .clk(clk),
    .enable((advance & (row_load | select_valid)) | core_reset),
    .test_enable(test_enable),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (row_load) begin
      select_column <= 3'd0;
      select_row <= row_ring;
    end else begin
      select_column <= select_column + 3'd1;
    end
    for (int index = 0; index < 4; index++) begin
      select_coarse[index] <= (column_shift[4:3] == 2'(index));
    end
    for (int index = 0; index < 8; index++) begin
      select_fine[index] <= (column_shift[2:0] == 3'(index));
    end
    coefficient0 <= 1'(-column_coefficients[0]);
    coefficient1 <= 3'(column_coefficients[1]);
    coefficient2 <= 4'(-column_coefficients[2]);
    coefficient3 <= 7'(column_coefficients[3]);
    coefficient4 <= 6'(column_coefficients[4]);
    coefficient5 <= 4'(-column_coefficients[5]);
    coefficient6 <= 3'(column_coefficients[6]);
    coefficient7 <= 1'(-column_coefficients[7]);
  end

  // tap select by one-hot selects of the shift's upper and lower bits, zero past the row's end
  assign padded = {60'd0, row_samples};

  always_comb begin
    for (int index = 0; index < 15; index++) begin
      logic [9:0] selected;
      selected = 10'd0;
      for (int group = 0; group < 4; group++) begin
        selected = selected | ({10{select_coarse[group]}} & padded[8 * group + index]);
      end
      coarse[index] = selected;
    end
  end

  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      logic [9:0] selected;
      selected = 10'd0;
      for (int index = 0; index < 8; index++) begin
        selected = selected | ({10{select_fine[index]}} & coarse[tap + index]);
      end
      taps[tap] = selected;
    end
  end

  // multiply; the outer taps are masked so that unused samples never reach the sum
  clock_gate u_product_gate (
    .clk(clk),
    .enable((advance & select_valid) | core_reset),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_column <= select_column;
    product_row <= select_row;
    product0 <= coefficient0 ? taps[0] : 10'd0;
    product1 <= (coefficient1[0] ? 13'(taps[1]) : 13'd0) + (coefficient1[1] ? 13'({taps[1], 1'b0}) : 13'd0) + (coefficient1[2] ? 13'({taps[1], 2'b0}) : 13'd0);
    product2 <= taps[2] * coefficient2;
    product3 <= taps[3] * coefficient3;
    product4 <= taps[4] * coefficient4;
    product5 <= taps[5] * coefficient5;
    product6 <= (coefficient6[0] ? 13'(taps[6]) : 13'd0) + (coefficient6[1] ? 13'({taps[6], 1'b0}) : 13'd0) + (coefficient6[2] ? 13'({taps[6], 2'b0}) : 13'd0);
    product7 <= coefficient7 ? taps[7] : 10'd0;
  end

  // sum and shift to 14-bit precision in a 16-bit entry
  always_comb begin
    total = 19'(product1) + 19'(product3) + 19'(product4) + 19'(product6) - 19'(product0) - 19'(product2) - 19'(product5) - 19'(product7);
  end

  clock_gate u_result_gate (
    .clk(clk),
    .enable((advance & product_valid) | core_reset),
    .test_enable(test_enable),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    write_column <= product_column;
    write_row <= product_row;
    write_value <= total[17:2];
  end

  assign write = advance & result_valid;

endmodule
