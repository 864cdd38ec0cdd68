module out_port
  import bipred_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   test_enable,
  input  logic [LANES-1:0]       head_valid,
  input  logic [LANES-1:0][95:0] head_row,
  output logic [LANES-1:0]       pop,
  output logic [LANES-1:0]       smp_credit,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [79:0]            out_data,
  output logic [15:0]            out_tag
);

  logic [LANES-1:0] turn_mask;
  logic [LANES-1:0] grant;
  logic [LANES-1:0] after_grant;
  logic             take;
  logic [95:0]      row;
  logic             ready;
  logic             skid_clk;
  logic             skid_valid;
  logic [95:0]      skid_row;
  logic             output_clk;

  // arbiter over complete rows, lanes in turn from the one after the last taken
  for (genvar lane = 0; lane < LANES; lane++) begin : g_grant
    logic [LANES-1:0] clear;

    for (genvar other = 0; other < LANES; other++) begin : g_other
      if (other == lane) begin : g_self
        assign clear[other] = 1'b1;
      end else if (other < lane) begin : g_below
        assign clear[other] = !head_valid[other] || (!turn_mask[other] && turn_mask[lane]);
      end else begin : g_above
        assign clear[other] = !head_valid[other] || !turn_mask[other] || turn_mask[lane];
      end
    end

    assign grant[lane] = head_valid[lane] && clear == '1;
  end

  assign take = !skid_valid && head_valid != '0;
  assign pop = take ? grant : '0;

  always_comb begin
    row = '0;
    after_grant = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        row = row | head_row[lane];
      end
      if (lane > 0) begin
        after_grant[lane] = after_grant[lane-1] || grant[lane-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      turn_mask <= '1;
      smp_credit <= '0;
    end else begin
      if (take) begin
        turn_mask <= after_grant;
      end
      smp_credit <= pop;
    end
  end

  // out_ready enables the output register directly, without a port register
  assign ready = !out_valid || out_ready;

  clock_gate u_output_gate (
    .clk(clk),
    .enable((ready && (skid_valid || take)) || core_reset),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    {out_tag, out_data} <= skid_valid ? skid_row : row;
  end

  clock_gate u_skid_gate (
    .clk(clk),
    .enable((!ready && take) || core_reset),
    .test_enable(test_enable),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_row <= row;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (ready) begin
        out_valid <= skid_valid || take;
      end
      skid_valid <= !ready && (skid_valid || take);
    end
  end

endmodule
