module transpose_buf (
  input  logic               clk,
  input  logic               core_reset,
  input  logic               test_enable,
  input  logic               write,
  input  logic [4:0]         write_row,
  input  logic [2:0]         write_column,
  input  logic signed [15:0] write_value,
  input  logic [4:0]         first_row,
  input  logic [2:0]         read_column,
  output logic [7:0][15:0]   taps
);

  localparam int ROWS = 24;

  logic [7:0]                 column_select;
  logic [2:0]                 group_select;
  logic [7:0]                 shift_select;
  logic [ROWS-1:0][15:0]      column_data;
  logic [14:0][15:0]          group;

  // one-hot selects, which map to and-or cells
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      column_select[index] = (read_column == 3'(index));
      shift_select[index] = (first_row[2:0] == 3'(index));
    end
    for (int index = 0; index < 3; index++) begin
      group_select[index] = (first_row[4:3] == 2'(index));
    end
  end

  // one clock gate an entry
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [7:0][15:0] row_values;

    for (genvar column = 0; column < 8; column++) begin : g_column
      logic        entry_clk;
      logic [15:0] value;

      clock_gate u_entry_gate (
        .clk(clk),
        .enable((write & (write_row == 5'(row)) & (write_column == 3'(column))) | core_reset),
        .test_enable(test_enable),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= write_value;
      end

      assign row_values[column] = value;
    end

    // column read
    always_comb begin
      logic [15:0] selected;
      selected = 16'd0;
      for (int column = 0; column < 8; column++) begin
        selected = selected | ({16{column_select[column]}} & row_values[column]);
      end
      column_data[row] = selected;
    end
  end

  // eight ring rows from first_row: a group of fifteen by its upper bits, then a shift by its lower bits
  always_comb begin
    for (int index = 0; index < 15; index++) begin
      group[index] = ({16{group_select[0]}} & column_data[index]) | ({16{group_select[1]}} & column_data[8 + index]) | ({16{group_select[2]}} & column_data[(16 + index) % ROWS]);
    end
  end

  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      logic [15:0] selected;
      selected = 16'd0;
      for (int index = 0; index < 8; index++) begin
        selected = selected | ({16{shift_select[index]}} & group[tap + index]);
      end
      taps[tap] = selected;
    end
  end

endmodule
