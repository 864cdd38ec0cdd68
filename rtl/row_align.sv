module row_align (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         test_enable,
  input  logic         word_valid,
  input  logic [119:0] read_word,
  input  logic         row_load,
  output logic [329:0] row_samples
);

  logic         buffer_clk;
  logic         row_clk;
  logic [119:0] newest;
  logic [119:0] middle;
  logic [89:0]  oldest;
  logic [329:0] view;

  // word buffer, shifted whenever a word leaves the macros
  clock_gate u_buffer_gate (
    .clk(clk),
    .enable(word_valid | core_reset),
    .test_enable(test_enable),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    oldest <= middle[119:30];
    middle <= newest;
    newest <= read_word;
  end

  // last three words, samples 3 to 35
  // A word that leaves the macros in the load cycle goes straight to the filter input, which keeps the read to one cycle.
  assign view = ({330{word_valid}} & {read_word, newest, middle[119:30]}) | ({330{!word_valid}} & {newest, middle, oldest});

  // filter input register
  clock_gate u_row_gate (
    .clk(clk),
    .enable(row_load | core_reset),
    .test_enable(test_enable),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_samples <= view;
  end

endmodule
