module bipred_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         bus_valid,
  input  logic [1:0]   bus_cmd,
  input  logic [6:0]   bus_addr,
  input  logic [255:0] bus_data,
  output logic [1:0]   bus_credit,
  output logic         slot_free,
  output logic         smp_valid,
  output logic [9:0]   smp_data,
  input  logic         smp_credit,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic                   core_reset;
  logic                   crossing_reset;
  logic                   ring_reset;
  logic                   test_enable;
  logic                   hold;
  logic                   advance;

  // control
  logic [1:0]             next_slot;
  logic [1:0]             current_slot;
  logic                   start;
  logic                   pass_end;
  logic                   next_ready;
  logic                   next_chroma;
  logic [1:0][4:0]        next_width;
  logic [1:0][4:0]        next_height;
  logic                   current_chroma;
  logic [2:0]             current_bcw;
  logic [1:0][9:0]        current_offset_x;
  logic [1:0][11:0]       current_step_x;
  logic [1:0][9:0]        current_offset_y;
  logic [1:0][11:0]       current_step_y;
  logic                   horizontal_busy;
  logic                   vertical_busy;
  logic                   completed;
  logic                   reg_req;
  logic                   reg_write;
  logic [7:0]             reg_addr;
  logic [7:0]             reg_wdata;
  logic [7:0]             reg_rdata;

  // windows
  logic [1:0]             read;
  logic [1:0][7:0]        read_address;
  logic [1:0]             window_ce;
  logic [1:0]             window_we;
  logic [1:0][7:0]        window_address;
  logic [1:0][119:0]      window_data;
  logic [1:0][127:0]      window_read;
  logic [1:0]             word_valid;

  // horizontal pass
  logic                   columns_start;
  logic [1:0][4:0]        row_offset;
  logic [1:0]             row_load;
  logic [1:0][4:0]        row_ring;
  logic [1:0][329:0]      row_samples;
  logic [1:0][4:0]        column_shift;
  logic [1:0][7:0][7:0]   column_coefficients;
  logic [1:0]             transpose_write;
  logic [1:0][4:0]        transpose_row;
  logic [1:0][2:0]        transpose_column;
  logic [1:0][15:0]       transpose_value;

  // vertical pass
  logic                   rows_start;
  logic                   next_row;
  logic                   first_row_load;
  logic [1:0][4:0]        vertical_base;
  logic [2:0]             vertical_column;
  logic [1:0][4:0]        row_integer;
  logic [1:0][7:0][7:0]   row_coefficients;
  logic [1:0][4:0]        first_row;
  logic [1:0][7:0][15:0]  taps;
  logic [1:0][16:0]       result;
  logic                   tap_load;
  logic                   product_load;
  logic                   result_load;
  logic                   align_load;
  logic                   blend_load;
  logic                   push;
  logic [2:0]             result_bcw;
  logic signed [16:0]     value0;
  logic signed [16:0]     value1;
  logic [2:0]             value_bcw;
  logic [9:0]             sample;

  // resets and test
  // a synchroniser's first plain stage serves only the top's port ready registers
  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reset(core_reset),
    .retime1_n()
  );

  reset_sync u_crossing_reset (
    .clk(clk),
    .rst_n(ring_rst_n),
    .reset(crossing_reset),
    .retime1_n()
  );

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .reset(ring_reset),
    .retime1_n()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign test_enable = scan_en | test_mode;
  assign advance = !hold;

  // the flow stitches the chains
  assign scan_out = 8'd0;

  // bus, descriptors, write buffers and lane registers
  lane_ctrl u_control (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .bus_valid(bus_valid),
    .bus_cmd(bus_cmd),
    .bus_addr(bus_addr),
    .bus_data(bus_data),
    .bus_credit(bus_credit),
    .slot_free(slot_free),
    .next_slot(next_slot),
    .current_slot(current_slot),
    .pass_end(pass_end),
    .read(read),
    .read_address(read_address),
    .next_ready(next_ready),
    .next_chroma(next_chroma),
    .next_width(next_width),
    .next_height(next_height),
    .current_chroma(current_chroma),
    .current_bcw(current_bcw),
    .current_offset_x(current_offset_x),
    .current_step_x(current_step_x),
    .current_offset_y(current_offset_y),
    .current_step_y(current_step_y),
    .window_ce(window_ce),
    .window_we(window_we),
    .window_address(window_address),
    .window_data(window_data),
    .word_valid(word_valid),
    .reg_addr(reg_addr),
    .reg_rdata(reg_rdata),
    .output_held(hold),
    .horizontal_busy(horizontal_busy),
    .vertical_busy(vertical_busy),
    .completed(completed)
  );

  // sub-block schedule
  lane_seq u_sequencer (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .advance(advance),
    .next_ready(next_ready),
    .next_chroma(next_chroma),
    .next_width(next_width),
    .next_height(next_height),
    .current_chroma(current_chroma),
    .current_bcw(current_bcw),
    .next_slot(next_slot),
    .current_slot(current_slot),
    .start(start),
    .pass_end(pass_end),
    .read(read),
    .read_address(read_address),
    .columns_start(columns_start),
    .row_offset(row_offset),
    .row_load(row_load),
    .row_ring(row_ring),
    .rows_start(rows_start),
    .next_row(next_row),
    .first_row_load(first_row_load),
    .vertical_base(vertical_base),
    .vertical_column(vertical_column),
    .tap_load(tap_load),
    .product_load(product_load),
    .result_load(result_load),
    .align_load(align_load),
    .blend_load(blend_load),
    .push(push),
    .result_bcw(result_bcw),
    .horizontal_busy(horizontal_busy),
    .vertical_busy(vertical_busy),
    .completed(completed)
  );

  // reference 0
  window_ram u_window0 (
    .clk(clk),
    .ce(window_ce[0]),
    .we(window_we[0]),
    .address(window_address[0]),
    .write_data({8'd0, window_data[0]}),
    .read_data(window_read[0])
  );

  pos_step u_position0 (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .advance(advance),
    .chroma(current_chroma),
    .columns_start(columns_start),
    .offset_x(current_offset_x[0]),
    .step_x(current_step_x[0]),
    .row_offset(row_offset[0]),
    .column_shift(column_shift[0]),
    .column_coefficients(column_coefficients[0]),
    .rows_start(rows_start),
    .next_row(next_row),
    .offset_y(current_offset_y[0]),
    .step_y(current_step_y[0]),
    .row_integer(row_integer[0]),
    .row_coefficients(row_coefficients[0])
  );

  row_align u_row_align0 (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .word_valid(word_valid[0]),
    .read_word(window_read[0][119:0]),
    .row_load(row_load[0]),
    .row_samples(row_samples[0])
  );

  hfilter u_horizontal0 (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .advance(advance),
    .row_load(row_load[0]),
    .row_ring(row_ring[0]),
    .row_samples(row_samples[0]),
    .column_shift(column_shift[0]),
    .column_coefficients(column_coefficients[0]),
    .write(transpose_write[0]),
    .write_row(transpose_row[0]),
    .write_column(transpose_column[0]),
    .write_value(transpose_value[0])
  );

  transpose_buf u_transpose0 (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .write(transpose_write[0]),
    .write_row(transpose_row[0]),
    .write_column(transpose_column[0]),
    .write_value(transpose_value[0]),
    .first_row(first_row[0]),
    .read_column(vertical_column),
    .taps(taps[0])
  );

  vfilter u_vertical0 (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .first_row_load(first_row_load),
    .base(vertical_base[0]),
    .row_integer(row_integer[0]),
    .row_coefficients(row_coefficients[0]),
    .tap_load(tap_load),
    .product_load(product_load),
    .result_load(result_load),
    .taps(taps[0]),
    .first_row(first_row[0]),
    .result(result[0])
  );

  // reference 1
  window_ram u_window1 (
    .clk(clk),
    .ce(window_ce[1]),
    .we(window_we[1]),
    .address(window_address[1]),
    .write_data({8'd0, window_data[1]}),
    .read_data(window_read[1])
  );

  pos_step u_position1 (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .advance(advance),
    .chroma(current_chroma),
    .columns_start(columns_start),
    .offset_x(current_offset_x[1]),
    .step_x(current_step_x[1]),
    .row_offset(row_offset[1]),
    .column_shift(column_shift[1]),
    .column_coefficients(column_coefficients[1]),
    .rows_start(rows_start),
    .next_row(next_row),
    .offset_y(current_offset_y[1]),
    .step_y(current_step_y[1]),
    .row_integer(row_integer[1]),
    .row_coefficients(row_coefficients[1])
  );

  row_align u_row_align1 (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .word_valid(word_valid[1]),
    .read_word(window_read[1][119:0]),
    .row_load(row_load[1]),
    .row_samples(row_samples[1])
  );

  hfilter u_horizontal1 (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .advance(advance),
    .row_load(row_load[1]),
    .row_ring(row_ring[1]),
    .row_samples(row_samples[1]),
    .column_shift(column_shift[1]),
    .column_coefficients(column_coefficients[1]),
    .write(transpose_write[1]),
    .write_row(transpose_row[1]),
    .write_column(transpose_column[1]),
    .write_value(transpose_value[1])
  );

  transpose_buf u_transpose1 (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .write(transpose_write[1]),
    .write_row(transpose_row[1]),
    .write_column(transpose_column[1]),
    .write_value(transpose_value[1]),
    .first_row(first_row[1]),
    .read_column(vertical_column),
    .taps(taps[1])
  );

  vfilter u_vertical1 (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .first_row_load(first_row_load),
    .base(vertical_base[1]),
    .row_integer(row_integer[1]),
    .row_coefficients(row_coefficients[1]),
    .tap_load(tap_load),
    .product_load(product_load),
    .result_load(result_load),
    .taps(taps[1]),
    .first_row(first_row[1]),
    .result(result[1])
  );

  // blend and output
  align_queue u_align_queue (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .load(align_load),
    .result0(result[0]),
    .result1(result[1]),
    .bcw(result_bcw),
    .value0(value0),
    .value1(value1),
    .value_bcw(value_bcw)
  );

  bcw_blend u_blend (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .load(blend_load),
    .value0(value0),
    .value1(value1),
    .bcw(value_bcw),
    .sample(sample)
  );

  lane_out u_output (
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .push(push),
    .sample(sample),
    .smp_credit(smp_credit),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .hold(hold)
  );

  // register ring
  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .clk(clk),
    .crossing_reset(crossing_reset),
    .core_reset(core_reset),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  // twelve-cycle bound
  // The counters below serve only the assertion, so synthesis removes them. The first sample of every
  // sub-block must be pushed into lane_out at the end of the ninth advancing cycle after the read of the
  // last footprint row that its first output row needs, which puts it on smp_data eleven cycles after that read.
  logic [3:0] bound_rows;
  logic [8:0] bound_reads;
  logic [5:0] bound_samples;
  logic       critical_read;

  assign critical_read = row_load[0] & (bound_rows == (current_chroma ? 4'd3 : 4'd7));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bound_rows <= 4'd0;
      bound_reads <= 9'd0;
      bound_samples <= 6'd0;
    end else if (advance) begin
      if (start) begin
        bound_rows <= 4'd0;
      end else if (row_load[0] && bound_rows != 4'd15) begin
        bound_rows <= bound_rows + 4'd1;
      end
      bound_reads <= {bound_reads[7:0], critical_read};
      if (push) begin
        bound_samples <= bound_samples + 6'd1;
      end
    end
  end

  // The check waits for the first reset, since the counters hold random values until then in a gate-level run.
  logic bound_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bound_armed <= 1'b1;
    end
    if (bound_armed && !core_reset && advance) begin
      assert ((push && bound_samples == 6'd0) == bound_reads[8]);
    end
  end

endmodule
