module bcast
  import bipred_pkg::*;
(
  input  logic             clk,
  input  logic             core_reset,
  input  logic             test_enable,
  input  logic [LANES-1:0] send_valid,
  input  logic [1:0]       send_cmd,
  input  logic [6:0]       send_addr,
  input  logic             send_descriptor,
  input  logic [127:0]     descriptor,
  input  logic [255:0]     burst,
  output logic [LANES-1:0] bus_valid,
  output logic [1:0]       bus_cmd,
  output logic [6:0]       bus_addr,
  output logic [255:0]     bus_data,
  output logic [12:0]      stage_tag
);

  logic             stage_clk;
  logic [LANES-1:0] stage_valid;
  logic [1:0]       stage_cmd;
  logic [6:0]       stage_addr;
  logic             stage_is_descriptor;
  logic [127:0]     stage_descriptor;
  logic [255:0]     stage_burst;
  logic             centre_clk;

  // stage 0
  // The descriptor and the burst head are both taken, and the centre register picks one. The load decision then
  // drives a single register, not the select of 128 multiplexers.
  clock_gate u_stage_gate (
    .clk(clk),
    .enable(send_valid != '0 || core_reset),
    .test_enable(test_enable),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_cmd <= send_cmd;
    stage_addr <= send_addr;
    stage_is_descriptor <= send_descriptor;
    stage_descriptor <= descriptor;
    stage_burst <= burst;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= send_valid;
    end
  end

  // tag of a descriptor load, for the collectors' tag queues
  assign stage_tag = stage_descriptor[12:0];

  // centre register, drives every lane; on a descriptor load bits 255:128 carry whatever the burst head held
  clock_gate u_centre_gate (
    .clk(clk),
    .enable(stage_valid != '0 || core_reset),
    .test_enable(test_enable),
    .gated_clk(centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    bus_cmd <= stage_cmd;
    bus_addr <= stage_addr;
    bus_data[255:128] <= stage_burst[255:128];
    bus_data[127:0] <= stage_is_descriptor ? stage_descriptor : stage_burst[127:0];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= stage_valid;
    end
  end

endmodule
