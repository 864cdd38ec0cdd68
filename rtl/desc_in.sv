module desc_in
  import bipred_pkg::*;
(
  input  logic              clk,
  input  logic              core_reset,
  input  logic              core_reset_ahead,
  input  logic              test_enable,
  input  logic              desc_valid,
  output logic              desc_ready,
  input  logic [127:0]      desc_data,
  input  logic              pop,
  output logic              head_valid,
  output logic [127:0]      head_descriptor,
  output logic              head_malformed,
  output logic [1:0][5:0]   head_bursts,
  output logic [1:0]        head_single
);

  // The checks wait for the first reset, since registers hold random values until then in a gate-level run of the
  // lanes, whose bench simulates this module as RTL from random starts.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int FIELD_BITS = 105;
  localparam int ENTRY_BITS = FIELD_BITS + 1 + 16;

  logic             transfer;
  logic             port_clk;
  logic             port_valid;
  logic [127:0]     port_data;
  logic [3:0][11:0] port_step;
  logic [3:0]       step_outside;
  logic             port_malformed;
  logic [1:0][5:0]  port_width;
  logic [1:0][5:0]  port_height;

  logic                  decode_clk;
  logic                  decode_valid;
  logic [FIELD_BITS-1:0] decode_fields;
  logic                  decode_malformed;
  logic [1:0][5:0]       decode_width;
  logic [1:0][5:0]       decode_height;
  logic [1:0][11:0]      decode_samples;
  logic [1:0][7:0]       decode_thirds;

  logic [3:0]                 fill;
  logic [3:0]                 hold_filled;
  logic [3:0]                 pop_filled;
  logic                       hold_held;
  logic                       pop_held;
  logic [3:0][ENTRY_BITS-1:0] entry;
  logic [ENTRY_BITS-1:0]      head_entry;
  logic [FIELD_BITS-1:0]      head_fields;
  logic [1:0][7:0]            head_thirds;
  logic [1:0][16:0]           head_scaled;

  // port register
  assign transfer = desc_valid && desc_ready;

  clock_gate u_port_gate (
    .clk(clk),
    .enable(transfer || core_reset),
    .test_enable(test_enable),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= desc_data;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= transfer;
    end
  end

  // format check and footprint sizes
  assign port_step = {port_data[99:88], port_data[87:76], port_data[55:44], port_data[43:32]};

  for (genvar axis = 0; axis < 4; axis++) begin : g_step
    assign step_outside[axis] = port_step[axis] < 12'd128 || port_step[axis] > 12'd2048;
  end

  assign port_malformed = port_data[16:14] > 3'd4 || port_data[31:17] != 15'd0 || port_data[127:120] != 8'd0 || step_outside != 4'd0;

  assign port_width[0] = footprint_span(port_data[65:56], port_data[43:32], port_data[13]);
  assign port_height[0] = footprint_span(port_data[75:66], port_data[55:44], port_data[13]);
  assign port_width[1] = footprint_span(port_data[109:100], port_data[87:76], port_data[13]);
  assign port_height[1] = footprint_span(port_data[119:110], port_data[99:88], port_data[13]);

  // decode register; reserved fields are dropped, since a descriptor that reaches a lane has them at 0
  clock_gate u_decode_gate (
    .clk(clk),
    .enable(port_valid || core_reset),
    .test_enable(test_enable),
    .gated_clk(decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_fields <= {port_data[119:32], port_data[16:0]};
    decode_malformed <= port_malformed;
    decode_width <= port_width;
    decode_height <= port_height;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= port_valid;
    end
  end

  // The burst count, ceil(W * H / 24), is too deep for one cycle. This stage keeps (W * H + 23) / 8, the count in thirds of a burst, and the queue's head divides it by 3.
  // The product is written as its partial products, so that they are summed as a tree.
  for (genvar reference = 0; reference < 2; reference++) begin : g_thirds
    logic [5:0][11:0] partial;

    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_partial
      assign partial[bit_index] = decode_height[reference][bit_index] ? 12'(decode_width[reference]) << bit_index : 12'd0;
    end

    assign decode_samples[reference] = ((partial[0] + partial[1]) + (partial[2] + partial[3])) + ((partial[4] + partial[5]) + 12'd23);
    assign decode_thirds[reference] = decode_samples[reference][10:3];
  end

  // queue of (thirds, malformed, fields) with its head at entry 0; fill is a thermometer code of the entries held
  // Each load enable and the ready are worked out for both outcomes of the pop, which then selects one.
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic                  entry_clk;
    logic                  hold_load;
    logic                  pop_load;
    logic                  above;
    logic [ENTRY_BITS-1:0] value;
    logic [ENTRY_BITS-1:0] value_next;

    if (index == 0) begin : g_first
      assign hold_load = decode_valid && !fill[0];
    end else begin : g_other
      assign hold_load = decode_valid && fill[index-1] && !fill[index];
    end

    if (index == 3) begin : g_last
      assign above = 1'b0;
      assign value_next = {decode_thirds, decode_malformed, decode_fields};
    end else begin : g_inner
      assign above = fill[index+1];
      assign value_next = above ? entry[index+1] : {decode_thirds, decode_malformed, decode_fields};
    end

    assign pop_load = above || (decode_valid && fill[index]);

    clock_gate u_entry_gate (
      .clk(clk),
      .enable((pop ? pop_load : hold_load) || core_reset),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= value_next;
    end

    assign entry[index] = value;
  end

  assign hold_filled = decode_valid ? {fill[2:0], 1'b1} : fill;
  assign pop_filled = decode_valid ? fill : {1'b0, fill[3:1]};

  // ready while the queue and the two stages in front of it hold at most three
  assign hold_held = hold_filled[3] || (hold_filled[2] && (transfer || port_valid)) || (hold_filled[1] && transfer && port_valid);
  assign pop_held = pop_filled[3] || (pop_filled[2] && (transfer || port_valid)) || (pop_filled[1] && transfer && port_valid);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill <= 4'd0;
    end else begin
      fill <= pop ? pop_filled : hold_filled;
    end
  end

  // the ready falls a cycle ahead of the core reset, so that no transfer completes while the queue is in reset
  always_ff @(posedge clk) begin
    if (core_reset || core_reset_ahead) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= pop ? !pop_held : !hold_held;
    end
  end

  // head
  assign head_valid = fill[0];
  assign head_entry = entry[0];
  assign head_fields = head_entry[FIELD_BITS-1:0];
  assign head_malformed = head_entry[FIELD_BITS];
  assign head_thirds = head_entry[ENTRY_BITS-1:FIELD_BITS+1];
  assign head_descriptor = {8'd0, head_fields[FIELD_BITS-1:17], 15'd0, head_fields[16:0]};

  // division by 3 as (thirds * 171) >> 9, exact below 512; one burst is at most 24 samples, below six thirds
  for (genvar reference = 0; reference < 2; reference++) begin : g_bursts
    assign head_scaled[reference] = head_thirds[reference] * 9'd171;
    assign head_bursts[reference] = head_scaled[reference][14:9];
    assign head_single[reference] = head_thirds[reference] < 8'd6;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !core_reset) begin
      assert (!(decode_valid && !pop && fill[3]));
      assert (!head_valid || (head_single[0] == (head_bursts[0] == 6'd1) && head_single[1] == (head_bursts[1] == 6'd1)));
      assert (!pop || head_valid);
      assert (!decode_valid || decode_thirds[0] / 8'd3 == 8'(burst_count(decode_width[0], decode_height[0])));
      assert (!decode_valid || decode_thirds[1] / 8'd3 == 8'(burst_count(decode_width[1], decode_height[1])));
    end
  end

endmodule
