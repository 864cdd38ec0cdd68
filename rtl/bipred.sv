module bipred
  import bipred_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [255:0] ref_data,
  input  logic         ref_sel,
  input  logic         ref_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [79:0]  out_data,
  output logic [15:0]  out_tag,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic core_reset;
  logic core_retime1_n;
  logic core_reset_ahead;
  logic crossing_reset;
  logic ring_reset;
  logic test_enable;

  logic             reg_req;
  logic             reg_write;
  logic [7:0]       reg_addr;
  logic [7:0]       reg_wdata;
  logic [7:0]       reg_rdata;
  logic             mask_write;
  logic             status_write;
  logic [1:0]       status_clear;
  logic [LANES-1:0] lane_mask;
  logic [LANES-1:0] lane_mask_next;
  logic [1:0]       status;

  logic            desc_head_valid;
  logic [127:0]    desc_head_descriptor;
  logic            desc_head_malformed;
  logic [1:0][5:0] desc_head_bursts;
  logic [1:0]      desc_head_single;
  logic            desc_pop;
  logic            burst_head_valid;
  logic [255:0]    burst_head_data;
  logic            burst_head_reference;
  logic            burst_head_last;
  logic            burst_pop;
  logic            desc_error;
  logic            burst_error;

  logic [LANES-1:0] send_valid;
  logic [1:0]       send_cmd;
  logic [6:0]       send_addr;
  logic             send_descriptor;
  logic [LANES-1:0] bus_valid;
  logic [1:0]       bus_cmd;
  logic [6:0]       bus_addr;
  logic [255:0]     bus_data;
  logic [12:0]      stage_tag;

  logic [LANES-1:0][1:0]  bus_credit;
  logic [LANES-1:0]       slot_free;
  logic [LANES-1:0]       smp_valid;
  logic [LANES-1:0][9:0]  smp_data;
  logic [LANES-1:0]       smp_credit;
  logic [LANES-1:0]       tag_push;
  logic [LANES-1:0]       tag_pop;
  logic [LANES-1:0]       row_room;
  logic [LANES-1:0]       row_push;
  logic [LANES-1:0][95:0] row;
  logic [LANES-1:0]       row_pop;
  logic [LANES-1:0]       head_valid;
  logic [LANES-1:0][95:0] head_row;

  logic [LANES:0][7:0] ring_link;
  logic [LANES:0][7:0] scan_link;

  // resets and test
  reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .reset(core_reset),
    .retime1_n(core_retime1_n)
  );

  // only the port ready registers use a synchroniser's first plain stage, the core's
  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_crossing_reset_sync (
    .clk(clk),
    .rst_n(ring_rst_n),
    .reset(crossing_reset),
    .retime1_n()
  );

  reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .reset(ring_reset),
    .retime1_n()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the core reset one cycle ahead
  assign core_reset_ahead = !core_retime1_n;

  assign test_enable = scan_en || test_mode;

  // ring node and registers
  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in(ring_in),
    .ring_out(ring_link[0]),
    .clk(clk),
    .crossing_reset(crossing_reset),
    .core_reset(core_reset),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  assign mask_write = reg_req && reg_write && reg_addr == 8'h00;
  assign status_write = reg_req && reg_write && reg_addr == 8'h01;
  assign status_clear = status_write ? reg_wdata[1:0] : 2'b00;

  // lane_mask is set only at power-up, when both resets are asserted
  assign lane_mask_next = (core_reset && crossing_reset) ? '1 : (mask_write ? reg_wdata : lane_mask);

  always_ff @(posedge clk) begin
    lane_mask <= lane_mask_next;
  end

  // a bit set by the core in the cycle of its clear stays set
  always_ff @(posedge clk) begin
    if (core_reset) begin
      status <= 2'b00;
    end else begin
      status <= (status & ~status_clear) | {burst_error, desc_error};
    end
  end

  always_comb begin
    case (reg_addr)
      8'h00: reg_rdata = lane_mask;
      8'h01: reg_rdata = {6'd0, status};
      default: reg_rdata = 8'h00;
    endcase
  end

  // inputs
  desc_in u_desc_in (
    .clk(clk),
    .core_reset(core_reset),
    .core_reset_ahead(core_reset_ahead),
    .test_enable(test_enable),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .pop(desc_pop),
    .head_valid(desc_head_valid),
    .head_descriptor(desc_head_descriptor),
    .head_malformed(desc_head_malformed),
    .head_bursts(desc_head_bursts),
    .head_single(desc_head_single)
  );

  burst_in u_burst_in (
    .clk(clk),
    .core_reset(core_reset),
    .core_reset_ahead(core_reset_ahead),
    .test_enable(test_enable),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_data(ref_data),
    .ref_sel(ref_sel),
    .ref_last(ref_last),
    .pop(burst_pop),
    .head_valid(burst_head_valid),
    .head_data(burst_head_data),
    .head_reference(burst_head_reference),
    .head_last(burst_head_last)
  );

  // dispatch and broadcast
  dispatch u_dispatch (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .lane_mask_next(lane_mask_next),
    .desc_head_valid(desc_head_valid),
    .desc_head_malformed(desc_head_malformed),
    .desc_head_bursts(desc_head_bursts),
    .desc_head_single(desc_head_single),
    .desc_pop(desc_pop),
    .burst_head_valid(burst_head_valid),
    .burst_head_reference(burst_head_reference),
    .burst_head_last(burst_head_last),
    .burst_pop(burst_pop),
    .bus_credit(bus_credit),
    .slot_free(slot_free),
    .tag_pop(tag_pop),
    .tag_push(tag_push),
    .send_valid(send_valid),
    .send_cmd(send_cmd),
    .send_addr(send_addr),
    .send_descriptor(send_descriptor),
    .desc_error(desc_error),
    .burst_error(burst_error)
  );

  bcast u_bcast (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .send_valid(send_valid),
    .send_cmd(send_cmd),
    .send_addr(send_addr),
    .send_descriptor(send_descriptor),
    .descriptor(desc_head_descriptor),
    .burst(burst_head_data),
    .bus_valid(bus_valid),
    .bus_cmd(bus_cmd),
    .bus_addr(bus_addr),
    .bus_data(bus_data),
    .stage_tag(stage_tag)
  );

  // samples and output
  for (genvar lane = 0; lane < LANES; lane++) begin : g_collect
    collect u_collect (
      .clk(clk),
      .core_reset(core_reset),
      .test_enable(test_enable),
      .smp_valid(smp_valid[lane]),
      .smp_data(smp_data[lane]),
      .tag_push(tag_push[lane]),
      .tag(stage_tag),
      .tag_pop(tag_pop[lane]),
      .row_room(row_room[lane]),
      .row_push(row_push[lane]),
      .row_data(row[lane][79:0]),
      .row_tag(row[lane][95:80])
    );
  end

  reorder u_reorder (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .push(row_push),
    .push_row(row),
    .room(row_room),
    .pop(row_pop),
    .head_valid(head_valid),
    .head_row(head_row)
  );

  out_port u_out_port (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .head_valid(head_valid),
    .head_row(head_row),
    .pop(row_pop),
    .smp_credit(smp_credit),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_tag(out_tag)
  );

  // lanes; the ring and the scan chains run through them in order
  assign scan_link[0] = scan_in;

  bipred_lane u_lane0 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .bus_valid(bus_valid[0]),
    .bus_cmd(bus_cmd),
    .bus_addr(bus_addr),
    .bus_data(bus_data),
    .bus_credit(bus_credit[0]),
    .slot_free(slot_free[0]),
    .smp_valid(smp_valid[0]),
    .smp_data(smp_data[0]),
    .smp_credit(smp_credit[0]),
    .ring_in(ring_link[0]),
    .ring_out(ring_link[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_link[0]),
    .scan_out(scan_link[1])
  );

  bipred_lane u_lane1 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .bus_valid(bus_valid[1]),
    .bus_cmd(bus_cmd),
    .bus_addr(bus_addr),
    .bus_data(bus_data),
    .bus_credit(bus_credit[1]),
    .slot_free(slot_free[1]),
    .smp_valid(smp_valid[1]),
    .smp_data(smp_data[1]),
    .smp_credit(smp_credit[1]),
    .ring_in(ring_link[1]),
    .ring_out(ring_link[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_link[1]),
    .scan_out(scan_link[2])
  );

  bipred_lane u_lane2 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .bus_valid(bus_valid[2]),
    .bus_cmd(bus_cmd),
    .bus_addr(bus_addr),
    .bus_data(bus_data),
    .bus_credit(bus_credit[2]),
    .slot_free(slot_free[2]),
    .smp_valid(smp_valid[2]),
    .smp_data(smp_data[2]),
    .smp_credit(smp_credit[2]),
    .ring_in(ring_link[2]),
    .ring_out(ring_link[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_link[2]),
    .scan_out(scan_link[3])
  );

  bipred_lane u_lane3 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .bus_valid(bus_valid[3]),
    .bus_cmd(bus_cmd),
    .bus_addr(bus_addr),
    .bus_data(bus_data),
    .bus_credit(bus_credit[3]),
    .slot_free(slot_free[3]),
    .smp_valid(smp_valid[3]),
    .smp_data(smp_data[3]),
    .smp_credit(smp_credit[3]),
    .ring_in(ring_link[3]),
    .ring_out(ring_link[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_link[3]),
    .scan_out(scan_link[4])
  );

  bipred_lane u_lane4 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .bus_valid(bus_valid[4]),
    .bus_cmd(bus_cmd),
    .bus_addr(bus_addr),
    .bus_data(bus_data),
    .bus_credit(bus_credit[4]),
    .slot_free(slot_free[4]),
    .smp_valid(smp_valid[4]),
    .smp_data(smp_data[4]),
    .smp_credit(smp_credit[4]),
    .ring_in(ring_link[4]),
    .ring_out(ring_link[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_link[4]),
    .scan_out(scan_link[5])
  );

  bipred_lane u_lane5 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .bus_valid(bus_valid[5]),
    .bus_cmd(bus_cmd),
    .bus_addr(bus_addr),
    .bus_data(bus_data),
    .bus_credit(bus_credit[5]),
    .slot_free(slot_free[5]),
    .smp_valid(smp_valid[5]),
    .smp_data(smp_data[5]),
    .smp_credit(smp_credit[5]),
    .ring_in(ring_link[5]),
    .ring_out(ring_link[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_link[5]),
    .scan_out(scan_link[6])
  );

  bipred_lane u_lane6 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .bus_valid(bus_valid[6]),
    .bus_cmd(bus_cmd),
    .bus_addr(bus_addr),
    .bus_data(bus_data),
    .bus_credit(bus_credit[6]),
    .slot_free(slot_free[6]),
    .smp_valid(smp_valid[6]),
    .smp_data(smp_data[6]),
    .smp_credit(smp_credit[6]),
    .ring_in(ring_link[6]),
    .ring_out(ring_link[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_link[6]),
    .scan_out(scan_link[7])
  );

  bipred_lane u_lane7 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .bus_valid(bus_valid[7]),
    .bus_cmd(bus_cmd),
    .bus_addr(bus_addr),
    .bus_data(bus_data),
    .bus_credit(bus_credit[7]),
    .slot_free(slot_free[7]),
    .smp_valid(smp_valid[7]),
    .smp_data(smp_data[7]),
    .smp_credit(smp_credit[7]),
    .ring_in(ring_link[7]),
    .ring_out(ring_link[8]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_link[7]),
    .scan_out(scan_link[8])
  );

  assign ring_out = ring_link[LANES];
  // scan outputs held low outside shift: the chain's last flop has no reset, so an ungated output stayed unknown
  // after reset in the functional mode
  assign scan_out = scan_link[LANES] & {8{scan_en}};

endmodule
