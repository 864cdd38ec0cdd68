`timescale 1ns/1ps

`ifndef SCAN_TOP
`define SCAN_TOP bipred
`endif

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;

  // ports of both levels, so that either can stand as the design
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;
  logic         ref_valid = 1'b0;
  logic         ref_ready;
  logic [255:0] ref_data = '0;
  logic         ref_sel = 1'b0;
  logic         ref_last = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [79:0]  out_data;
  logic [15:0]  out_tag;
  logic         bus_valid = 1'b0;
  logic [1:0]   bus_cmd = '0;
  logic [6:0]   bus_addr = '0;
  logic [255:0] bus_data = '0;
  logic [1:0]   bus_credit;
  logic         slot_free;
  logic         smp_valid;
  logic [9:0]   smp_data;
  logic         smp_credit = 1'b0;
  logic [7:0]   ring_in = '0;
  logic [7:0]   ring_out;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic [31:0]  state [CHAINS];
  int           cycles;

  `SCAN_TOP dut (.*);

  // both clocks at the shift rate, in phase
  always #(PERIOD_NS / 2) clk = !clk;
  always #(PERIOD_NS / 2) ring_clk = !ring_clk;

  function automatic logic [31:0] next_state(logic [31:0] value);
    logic [31:0] shifted;
    shifted = value ^ (value << 13);
    shifted = shifted ^ (shifted >> 17);
    return shifted ^ (shifted << 5);
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN_ERROR no +cycles given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1);
    end

    // scan_in changes at each falling edge and scan_out is sampled just ahead of the next rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      #(PERIOD_NS / 2 - 1.0);
      $display("SHIFT %0d %02h %02h", cycle, scan_in, scan_out);
    end
    $display("SCAN_DONE");
    $finish;
  end

endmodule
