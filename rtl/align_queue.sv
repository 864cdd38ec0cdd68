module align_queue (
  input  logic               clk,
  input  logic               core_reset,
  input  logic               test_enable,
  input  logic               load,
  input  logic signed [16:0] result0,
  input  logic signed [16:0] result1,
  input  logic [2:0]         bcw,
  output logic signed [16:0] value0,
  output logic signed [16:0] value1,
  output logic [2:0]         value_bcw
);

  logic pair_clk;

  // both references' vertical results of one sample, with its weight index
  clock_gate u_pair_gate (
    .clk(clk),
    .enable(load | core_reset),
    .test_enable(test_enable),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    value0 <= result0;
    value1 <= result1;
    value_bcw <= bcw;
  end

endmodule
