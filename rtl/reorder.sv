module reorder
  import bipred_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   test_enable,
  input  logic [LANES-1:0]       push,
  input  logic [LANES-1:0][95:0] push_row,
  output logic [LANES-1:0]       room,
  input  logic [LANES-1:0]       pop,
  output logic [LANES-1:0]       head_valid,
  output logic [LANES-1:0][95:0] head_row
);

  // two rows a lane, each {tag, row, samples}
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0][95:0] entry;
    logic             write_pointer;
    logic             read_pointer;
    logic [1:0]       count;

    for (genvar index = 0; index < 2; index++) begin : g_entry
      logic        entry_load;
      logic        entry_clk;
      logic [95:0] value;

      assign entry_load = push[lane] && write_pointer == index;

      clock_gate u_entry_gate (
        .clk(clk),
        .enable(entry_load || core_reset),
        .test_enable(test_enable),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= push_row[lane];
      end

      assign entry[index] = value;
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        count <= 2'd0;
      end else begin
        write_pointer <= write_pointer ^ push[lane];
        read_pointer <= read_pointer ^ pop[lane];
        count <= count + {1'b0, push[lane]} - {1'b0, pop[lane]};
      end
    end

    assign room[lane] = !count[1] || pop[lane];
    assign head_valid[lane] = count != 2'd0;
    assign head_row[lane] = entry[read_pointer];

    always_ff @(posedge clk) begin
      if (!core_reset) begin
        assert (!pop[lane] || head_valid[lane]);
      end
    end
  end

endmodule
