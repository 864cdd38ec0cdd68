module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset,
  output logic retime1_n
);

  logic hold1_n;
  logic hold2_n;
  logic retime2_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold1_n <= 1'b0;
      hold2_n <= 1'b0;
    end else begin
      hold1_n <= 1'b1;
      hold2_n <= hold1_n;
    end
  end

  // two plain stages so that assertion, too, reaches every synchronous reset on a clock edge; the first is an output,
  // 0 one cycle ahead of reset, so that a registered ready can be 0 in the reset's first cycle
  always_ff @(posedge clk) begin
    retime1_n <= hold2_n;
    retime2_n <= retime1_n;
  end

  assign reset = !retime2_n;

endmodule
