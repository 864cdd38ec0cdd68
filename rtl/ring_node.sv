module ring_node (
  input  logic       ring_clk,
  input  logic       ring_reset,
  input  logic [7:0] ring_in,
  output logic [7:0] ring_out,
  input  logic       clk,
  input  logic       crossing_reset,
  input  logic       core_reset,
  output logic       reg_req,
  output logic       reg_write,
  output logic [7:0] reg_addr,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata
);

  logic [7:0] in_byte;
  logic [7:0] out_byte;
  logic [7:0] out_next;
  logic [1:0] ignore_count;
  logic       byte_counted;
  logic [3:0] idle_count;
  logic       in_step;
  logic       in_frame;
  logic [2:0] position;
  logic       serving;
  logic       frame_write;
  logic       asked;
  logic       header;
  logic       hold_load;
  logic [7:0] held_address;
  logic [7:0] held_data;
  logic       request_toggle;
  logic       acknowledge_ring;
  logic       core_reset_ring;
  logic       done;
  logic [7:0] status_byte;
  logic [7:0] read_byte;

  logic       request_core;
  logic       ring_reset_core;
  logic       acknowledge_toggle;
  logic       new_request;
  logic       response_in_reset;
  logic [7:0] response_data;

  // frame parser: bytes taken at the first three edges after reset are not counted, then eight idle bytes put the node in step
  assign in_step = idle_count[3];
  assign header = in_step && !in_frame && in_byte[7];
  assign hold_load = in_frame && serving && position == 3'd2;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ignore_count <= 2'd3;
      byte_counted <= 1'b0;
      idle_count <= 4'd0;
    end else begin
      if (ignore_count != 2'd0) begin
        ignore_count <= ignore_count - 2'd1;
      end
      byte_counted <= ignore_count == 2'd0;
      if (!in_step) begin
        idle_count <= (byte_counted && in_byte == 8'h00) ? idle_count + 4'd1 : 4'd0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_frame <= 1'b0;
    end else if (header) begin
      in_frame <= 1'b1;
    end else if (position == 3'd7) begin
      in_frame <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header) begin
      position <= 3'd1;
      serving <= !in_byte[5] && in_byte[3:0] == 4'd0;
      frame_write <= in_byte[6];
    end else begin
      position <= position + 3'd1;
    end
  end

  // request toggle, skipped while the core is in reset
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request_toggle <= 1'b0;
    end else if (hold_load && !core_reset_ring) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (hold_load) begin
      asked <= !core_reset_ring;
    end
  end

  // address and data held for the core; byte 1 is still in the output register
  always_ff @(posedge ring_clk) begin
    if (hold_load) begin
      held_address <= out_byte;
      held_data <= in_byte;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk(ring_clk),
    .async_in(acknowledge_toggle),
    .sync_out(acknowledge_ring)
  );

  sync_2ff u_core_reset_sync (
    .clk(ring_clk),
    .async_in(core_reset),
    .sync_out(core_reset_ring)
  );

  // answer bytes
  assign done = acknowledge_ring == request_toggle;
  assign status_byte = {6'd0, done && (!asked || response_in_reset), done && asked && !response_in_reset};
  assign read_byte = (done && asked) ? response_data : 8'h00;

  // out of step the node drives idle, so a frame is lost whole rather than served further down the ring
  always_comb begin
    out_next = in_step ? in_byte : 8'h00;
    if (header && !in_byte[5]) begin
      if (in_byte[3:0] == 4'd0) begin
        out_next[5] = 1'b1;
      end else begin
        out_next[3:0] = in_byte[3:0] - 4'd1;
      end
    end
    if (in_frame && serving && position == 3'd6) begin
      out_next = status_byte;
    end
    if (in_frame && serving && position == 3'd7) begin
      out_next = read_byte;
    end
  end

  // port registers
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_byte <= 8'h00;
      out_byte <= 8'h00;
    end else begin
      in_byte <= ring_in;
      out_byte <= out_next;
    end
  end

  assign ring_out = out_byte;

  // core side of the crossing
  sync_2ff u_request_sync (
    .clk(clk),
    .async_in(request_toggle),
    .sync_out(request_core)
  );

  sync_2ff u_ring_reset_sync (
    .clk(clk),
    .async_in(ring_reset),
    .sync_out(ring_reset_core)
  );

  // The acknowledge toggle is cleared by the ring side's own reset, seen through a synchroniser, so that both toggles clear on the same event. crossing_reset only holds requests off: after a short ring reset it is released before the ring side has cleared its toggle.
  assign new_request = !crossing_reset && !ring_reset_core && request_core != acknowledge_toggle;

  always_ff @(posedge clk) begin
    if (ring_reset_core) begin
      acknowledge_toggle <= 1'b0;
    end else if (new_request) begin
      acknowledge_toggle <= request_core;
    end
  end

  assign reg_req = new_request && !core_reset;
  assign reg_write = frame_write;
  assign reg_addr = held_address;
  assign reg_wdata = held_data;

  // response held for the ring
  always_ff @(posedge clk) begin
    if (new_request) begin
      response_in_reset <= core_reset;
      response_data <= (core_reset || frame_write) ? 8'h00 : reg_rdata;
    end
  end

  // the acknowledge returns before byte 6
  always_ff @(posedge ring_clk) begin
    if (!ring_reset) begin
      assert (!(in_frame && serving && position == 3'd6) || done);
    end
  end

endmodule
