module bcw_blend
  import bipred_pkg::*;
(
  input  logic               clk,
  input  logic               core_reset,
  input  logic               test_enable,
  input  logic               load,
  input  logic signed [16:0] value0,
  input  logic signed [16:0] value1,
  input  logic [2:0]         bcw,
  output logic [9:0]         sample
);

  logic               sum_clk;
  logic signed [4:0]  weight1;
  logic signed [19:0] wide0;
  logic signed [19:0] wide1;
  logic signed [19:0] major0;
  logic signed [19:0] minor0;
  logic signed [19:0] major1;
  logic signed [19:0] minor1;
  logic               negate;
  logic signed [19:0] sum;
  logic signed [12:0] rounded;

  // (8 - w) v0 + w v1 as four shifted terms; a weight of -2 takes the complement and a carry in
  always_comb begin
    weight1 = bcw_weight(bcw);
    wide0 = 20'(value0);
    wide1 = 20'(value1);
    major0 = wide0 <<< 2;
    minor0 = 20'sd0;
    major1 = wide1 <<< 2;
    minor1 = 20'sd0;
    negate = 1'b0;
    case (weight1)
      5'sd5: begin
        major0 = wide0 <<< 1;
        minor0 = wide0;
        minor1 = wide1;
      end
      5'sd3: begin
        minor0 = wide0;
        major1 = wide1 <<< 1;
        minor1 = wide1;
      end
      5'sd10: begin
        major0 = ~(wide0 <<< 1);
        major1 = wide1 <<< 3;
        minor1 = wide1 <<< 1;
        negate = 1'b1;
      end
      -5'sd2: begin
        major0 = wide0 <<< 3;
        minor0 = wide0 <<< 1;
        major1 = ~(wide1 <<< 1);
        negate = 1'b1;
      end
      default: begin
      end
    endcase
  end

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(load | core_reset),
    .test_enable(test_enable),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= major0 + minor0 + major1 + minor1 + 20'(negate);
  end

  // round, shift and clip
  always_comb begin
    rounded = 13'((sum + 20'sd64) >>> 7);
    if (rounded < 13'sd0) begin
      sample = 10'd0;
    end else if (rounded > 13'sd1023) begin
      sample = 10'd1023;
    end else begin
      sample = rounded[9:0];
    end
  end

endmodule
