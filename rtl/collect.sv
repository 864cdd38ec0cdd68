module collect (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_enable,
  input  logic        smp_valid,
  input  logic [9:0]  smp_data,
  input  logic        tag_push,
  input  logic [12:0] tag,
  output logic        tag_pop,
  input  logic        row_room,
  output logic        row_push,
  output logic [79:0] row_data,
  output logic [15:0] row_tag
);

  // The checks wait for the first reset, since registers hold random values until then in a gate-level run of the
  // lanes, whose bench simulates this module as RTL from random starts.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      checks_armed <= 1'b1;
    end
  end

  logic             sample_valid;
  logic [9:0]       sample_data;
  logic             row_clk;
  logic [3:0]       count;
  logic             full;
  logic [2:0]       row_number;
  logic [7:0][12:0] tag_entry;
  logic [2:0]       tag_write_pointer;
  logic [2:0]       tag_read_pointer;

  // port register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= smp_data;
  end

  // Samples shift in from the top, so the row's first sample ends in bits 9:0.
  clock_gate u_row_gate (
    .clk(clk),
    .enable(sample_valid || core_reset),
    .test_enable(test_enable),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= {sample_data, row_data[79:10]};
  end

  assign full = count[3];
  assign row_push = full && row_room;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count <= 4'd0;
      row_number <= 3'd0;
    end else begin
      count <= (row_push ? 4'd0 : count) + {3'd0, sample_valid};
      row_number <= row_number + {2'd0, row_push};
    end
  end

  // tag queue; the dispatcher counts the tags held
  for (genvar index = 0; index < 8; index++) begin : g_tag
    logic        tag_load;
    logic        tag_clk;
    logic [12:0] value;

    assign tag_load = tag_push && tag_write_pointer == index;

    clock_gate u_tag_gate (
      .clk(clk),
      .enable(tag_load || core_reset),
      .test_enable(test_enable),
      .gated_clk(tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      value <= tag;
    end

    assign tag_entry[index] = value;
  end

  assign tag_pop = row_push && row_number == 3'd7;
  assign row_tag = {tag_entry[tag_read_pointer], row_number};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag_write_pointer <= 3'd0;
      tag_read_pointer <= 3'd0;
    end else begin
      if (tag_push) begin
        tag_write_pointer <= tag_write_pointer + 3'd1;
      end
      tag_read_pointer <= tag_read_pointer + {2'd0, tag_pop};
    end
  end

  // the lane's credits keep a ninth sample away from a full row that cannot leave
  always_ff @(posedge clk) begin
    if (checks_armed && !core_reset) begin
      assert (!sample_valid || !full || row_room);
    end
  end

endmodule
