module window_ram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x64 u_ram_lo (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(address),
    .wd_in(write_data[63:0]),
    .rd_out(read_data[63:0])
  );

  fakeram_256x64 u_ram_hi (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(address),
    .wd_in(write_data[127:64]),
    .rd_out(read_data[127:64])
  );

endmodule
