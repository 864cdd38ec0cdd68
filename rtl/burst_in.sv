module burst_in (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         core_reset_ahead,
  input  logic         test_enable,
  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [255:0] ref_data,
  input  logic         ref_sel,
  input  logic         ref_last,
  input  logic         pop,
  output logic         head_valid,
  output logic [255:0] head_data,
  output logic         head_reference,
  output logic         head_last
);

  // The checks wait for the first reset, since registers hold random values until then in a gate-level run of the
  // lanes, whose bench simulates this module as RTL from random starts.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      checks_armed <= 1'b1;
    end
  end

  logic              transfer;
  logic              port_clk;
  logic              port_valid;
  logic [255:0]      port_data;
  logic [1:0]        port_flags;
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [2:0][255:0] entry;
  logic [2:0]        fill;
  logic [2:0]        hold_filled;
  logic [2:0]        pop_filled;
  logic              idle_ready;
  logic              busy_ready;
  logic [2:0][1:0]   flags;

  // port register
  assign transfer = ref_valid && ref_ready;

  clock_gate u_port_gate (
    .clk(clk),
    .enable(transfer || core_reset),
    .test_enable(test_enable),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= ref_data;
    port_flags <= {ref_last, ref_sel};
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= transfer;
    end
  end

  // The skid buffer has three entries. Ready is count + port <= 2, so a fourth burst never arrives.
  for (genvar index = 0; index < 3; index++) begin : g_entry
    logic         entry_load;
    logic         entry_clk;
    logic [255:0] value;

    assign entry_load = port_valid && write_pointer == index;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load || core_reset),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= port_data;
    end

    assign entry[index] = value;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      if (port_valid) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
    end
  end

  // The reference and last flags also move through a small queue with its head at entry 0, which keeps them off the read multiplexer in the routing path. fill is a thermometer code of the bursts held.
  // Each load enable and the ready are worked out for both outcomes of the pop, which then selects one.
  for (genvar index = 0; index < 3; index++) begin : g_flags
    logic       hold_load;
    logic       pop_load;
    logic       above;
    logic [1:0] value;
    logic [1:0] value_next;

    if (index == 0) begin : g_first
      assign hold_load = port_valid && !fill[0];
    end else begin : g_other
      assign hold_load = port_valid && fill[index-1] && !fill[index];
    end

    if (index == 2) begin : g_last
      assign above = 1'b0;
      assign value_next = port_flags;
    end else begin : g_inner
      assign above = fill[index+1];
      assign value_next = above ? flags[index+1] : port_flags;
    end

    assign pop_load = above || (port_valid && fill[index]);

    always_ff @(posedge clk) begin
      if (pop ? pop_load : hold_load) begin
        value <= value_next;
      end
    end

    assign flags[index] = value;
  end

  assign hold_filled = port_valid ? {fill[1:0], 1'b1} : fill;
  assign pop_filled = port_valid ? fill : {1'b0, fill[2:1]};

  // ready while the buffer and the port register hold at most two
  // The ready is worked out with and without a transfer, so ref_valid, which arrives late from the west edge, only
  // selects the answer.
  assign idle_ready = pop ? !pop_filled[2] : !hold_filled[2];
  assign busy_ready = pop ? !pop_filled[1] : !hold_filled[1];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill <= 3'd0;
    end else begin
      fill <= pop ? pop_filled : hold_filled;
    end
  end

  // the ready falls a cycle ahead of the core reset, so that no transfer completes while the buffer is in reset
  always_ff @(posedge clk) begin
    if (core_reset || core_reset_ahead) begin
      ref_ready <= 1'b0;
    end else begin
      ref_ready <= transfer ? busy_ready : idle_ready;
    end
  end

  // head
  assign head_valid = fill[0];
  assign head_data = entry[read_pointer];
  assign head_reference = flags[0][0];
  assign head_last = flags[0][1];

  always_ff @(posedge clk) begin
    if (checks_armed && !core_reset) begin
      assert (!(port_valid && !pop && fill[2]));
      assert (!pop || head_valid);
    end
  end

endmodule
