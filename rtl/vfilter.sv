module vfilter (
  input  logic               clk,
  input  logic               core_reset,
  input  logic               test_enable,
  input  logic               first_row_load,
  input  logic [4:0]         base,
  input  logic signed [4:0]  row_integer,
  input  logic [7:0][7:0]    row_coefficients,
  input  logic               tap_load,
  input  logic               product_load,
  input  logic               result_load,
  input  logic [7:0][15:0]   taps,
  output logic [4:0]         first_row,
  output logic signed [16:0] result
);

  logic               row_clk;
  logic               tap_clk;
  logic               product_clk;
  logic               result_clk;
  logic signed [6:0]  row_sum;
  logic [4:0]         ring_row;

  logic signed [15:0] tap0;
  logic signed [15:0] tap1;
  logic signed [15:0] tap2;
  logic signed [15:0] tap3;
  logic signed [15:0] tap4;
  logic signed [15:0] tap5;
  logic signed [15:0] tap6;
  logic signed [15:0] tap7;

  // coefficient magnitudes; taps 0, 2, 5 and 7 are never positive, the others never negative
  logic               coefficient0;
  logic [2:0]         coefficient1;
  logic [3:0]         coefficient2;
  logic [6:0]         coefficient3;
  logic [5:0]         coefficient4;
  logic [3:0]         coefficient5;
  logic [2:0]         coefficient6;
  logic               coefficient7;

  logic signed [15:0] product0;
  logic signed [18:0] product1;
  logic signed [19:0] product2;
  logic signed [22:0] product3;
  logic signed [21:0] product4;
  logic signed [19:0] product5;
  logic signed [18:0] product6;
  logic signed [15:0] product7;
  logic signed [22:0] total;

  // first ring row of the output row
  always_comb begin
    row_sum = 7'(base) + 7'(row_integer);
    if (row_sum[6]) begin
      ring_row = 5'(row_sum + 7'sd24);
    end else if (row_sum >= 7'sd24) begin
      ring_row = 5'(row_sum - 7'sd24);
    end else begin
      ring_row = 5'(row_sum);
    end
  end

  clock_gate u_row_gate (
    .clk(clk),
    .enable(first_row_load | core_reset),
    .test_enable(test_enable),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    first_row <= ring_row;
  end

  // tap select
  clock_gate u_tap_gate (
    .clk(clk),
    .enable(tap_load | core_reset),
    .test_enable(test_enable),
    .gated_clk(tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap0 <= taps[0];
    tap1 <= taps[1];
    tap2 <= taps[2];
    tap3 <= taps[3];
    tap4 <= taps[4];
    tap5 <= taps[5];
    tap6 <= taps[6];
    tap7 <= taps[7];
    coefficient0 <= 1'(-row_coefficients[0]);
    coefficient1 <= 3'(row_coefficients[1]);
    coefficient2 <= 4'(-row_coefficients[2]);
    coefficient3 <= 7'(row_coefficients[3]);
    coefficient4 <= 6'(row_coefficients[4]);
    coefficient5 <= 4'(-row_coefficients[5]);
    coefficient6 <= 3'(row_coefficients[6]);
    coefficient7 <= 1'(-row_coefficients[7]);
  end

  // multiply; the outer taps are masked so that rows outside the sub-block never reach the sum
  clock_gate u_product_gate (
    .clk(clk),
    .enable(product_load | core_reset),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product0 <= coefficient0 ? tap0 : 16'sd0;
    product1 <= (coefficient1[0] ? 19'(tap1) : 19'sd0) + (coefficient1[1] ? 19'(tap1) <<< 1 : 19'sd0) + (coefficient1[2] ? 19'(tap1) <<< 2 : 19'sd0);
    product2 <= tap2 * $signed({1'b0, coefficient2});
    product3 <= tap3 * $signed({1'b0, coefficient3});
    product4 <= tap4 * $signed({1'b0, coefficient4});
    product5 <= tap5 * $signed({1'b0, coefficient5});
    product6 <= (coefficient6[0] ? 19'(tap6) : 19'sd0) + (coefficient6[1] ? 19'(tap6) <<< 1 : 19'sd0) + (coefficient6[2] ? 19'(tap6) <<< 2 : 19'sd0);
    product7 <= coefficient7 ? tap7 : 16'sd0;
  end

  // sum and shift
  always_comb begin
    total = 23'(product1) + 23'(product3) + 23'(product4) + 23'(product6) - 23'(product0) - 23'(product2) - 23'(product5) - 23'(product7);
  end

  clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load | core_reset),
    .test_enable(test_enable),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= total[22:6];
  end

endmodule
