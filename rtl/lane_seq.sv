module lane_seq (
  input  logic            clk,
  input  logic            core_reset,
  input  logic            test_enable,
  input  logic            advance,
  input  logic            next_ready,
  input  logic            next_chroma,
  input  logic [1:0][4:0] next_width,
  input  logic [1:0][4:0] next_height,
  input  logic            current_chroma,
  input  logic [2:0]      current_bcw,
  output logic [1:0]      next_slot,
  output logic [1:0]      current_slot,
  output logic            start,
  output logic            pass_end,
  output logic [1:0]      read,
  output logic [1:0][7:0] read_address,
  output logic            columns_start,
  output logic [1:0][4:0] row_offset,
  output logic [1:0]      row_load,
  output logic [1:0][4:0] row_ring,
  output logic            rows_start,
  output logic            next_row,
  output logic            first_row_load,
  output logic [1:0][4:0] vertical_base,
  output logic [2:0]      vertical_column,
  output logic            tap_load,
  output logic            product_load,
  output logic            result_load,
  output logic            align_load,
  output logic            blend_load,
  output logic            push,
  output logic [2:0]      result_bcw,
  output logic            horizontal_busy,
  output logic            vertical_busy,
  output logic            completed
);

  logic            sequence_clk;

  // horizontal pass
  logic [4:0]      row;
  logic [2:0]      phase;
  logic [4:0]      last_row;
  logic            last_cycle;
  logic [4:0]      critical_row;
  logic [1:0][4:0] width;
  logic [1:0][4:0] height;
  logic [1:0][3:0] end_sample;
  logic [1:0][1:0] new_words;
  logic [1:0][5:0] word;
  logic [1:0][4:0] ring_row;
  logic [1:0][4:0] ring_row_next;
  logic [1:0][4:0] base;
  logic [1:0]      row_valid;
  logic [1:0][5:0] end_sum;

  // vertical pass
  logic [7:0]      vertical_wait;
  logic [7:0]      vertical_limit;
  logic            vertical_start;
  logic [6:0]      sample;
  logic [2:0]      vertical_bcw;
  logic            tap_valid;
  logic            product_valid;
  logic            result_valid;
  logic            align_valid;
  logic            blend_valid;
  logic [2:0]      tap_bcw;
  logic [2:0]      product_bcw;

  // start rule
  always_comb begin
    last_cycle = horizontal_busy & (row == last_row) & (phase == 3'd7);
    vertical_limit = next_chroma ? 8'd33 : 8'd65;
    start = advance & next_ready & (!horizontal_busy | last_cycle) & (vertical_wait <= vertical_limit);
    pass_end = advance & last_cycle;
  end

  // reads, filter input loads and column restarts of each footprint row
  always_comb begin
    for (int reference = 0; reference < 2; reference++) begin
      row_valid[reference] = horizontal_busy & (row < height[reference]);
      read[reference] = advance & row_valid[reference] & (((phase == 3'd1) & (new_words[reference] == 2'd2)) | ((phase == 3'd2) & (new_words[reference] != 2'd0)));
      read_address[reference] = {current_slot, word[reference]};
      row_offset[reference] = 5'd22 + 5'(end_sample[reference]) - width[reference] - (current_chroma ? 5'd2 : 5'd0);
      row_load[reference] = advance & row_valid[reference] & (phase == 3'd4);
      row_ring[reference] = ring_row[reference];
      end_sum[reference] = 6'(end_sample[reference]) + 6'(width[reference]);
      if (horizontal_busy && phase == 3'd7 && row_valid[reference]) begin
        ring_row_next[reference] = (ring_row[reference] == 5'd23) ? 5'd0 : ring_row[reference] + 5'd1;
      end else begin
        ring_row_next[reference] = ring_row[reference];
      end
    end
    columns_start = advance & horizontal_busy & (phase == 3'd3);
  end

  // vertical pass strobes; it starts D cycles after the sub-block
  always_comb begin
    critical_row = current_chroma ? 5'd3 : 5'd7;
    rows_start = advance & horizontal_busy & (row == critical_row) & (phase == 3'd6);
    vertical_start = advance & horizontal_busy & (row == critical_row) & (phase == 3'd7);
    next_row = advance & vertical_busy & (sample[3:0] == 4'd14);
    first_row_load = vertical_start | (advance & vertical_busy & (sample[3:0] == 4'd15));
    vertical_column = sample[3:1];
    tap_load = advance & vertical_busy & !sample[0];
    product_load = advance & tap_valid;
    result_load = advance & product_valid;
    align_load = advance & result_valid;
    blend_load = advance & align_valid;
    push = advance & blend_valid;
    completed = advance & vertical_busy & (sample == 7'd127);
  end

  // every register here moves only in an advancing cycle
  clock_gate u_sequence_gate (
    .clk(clk),
    .enable(advance | core_reset),
    .test_enable(test_enable),
    .gated_clk(sequence_clk)
  );

  // horizontal pass
  always_ff @(posedge sequence_clk) begin
    if (core_reset) begin
      next_slot <= 2'd0;
      current_slot <= 2'd0;
      horizontal_busy <= 1'b0;
      row <= 5'd0;
      phase <= 3'd0;
      ring_row <= '0;
      vertical_wait <= 8'd0;
    end else begin
      ring_row <= ring_row_next;
      if (start) begin
        current_slot <= next_slot;
        next_slot <= next_slot + 2'd1;
        horizontal_busy <= 1'b1;
        row <= 5'd0;
        phase <= 3'd0;
        vertical_wait <= next_chroma ? 8'd160 : 8'd192;
      end else begin
        if (horizontal_busy) begin
          phase <= phase + 3'd1;
          if (phase == 3'd7) begin
            row <= row + 5'd1;
            if (row == last_row) begin
              horizontal_busy <= 1'b0;
            end
          end
        end
        if (vertical_wait != 8'd0) begin
          vertical_wait <= vertical_wait - 8'd1;
        end
      end
    end
  end

  // footprint geometry and read position of each reference
  always_ff @(posedge sequence_clk) begin
    if (start) begin
      last_row <= ((next_height[0] > next_height[1]) ? next_height[0] : next_height[1]) - 5'd1;
    end
    for (int reference = 0; reference < 2; reference++) begin
      if (start) begin
        width[reference] <= next_width[reference];
        height[reference] <= next_height[reference];
        base[reference] <= ring_row_next[reference];
        word[reference] <= 6'd0;
        if (next_width[reference] > 5'd12) begin
          end_sample[reference] <= 4'(next_width[reference] - 5'd13);
          new_words[reference] <= 2'd2;
        end else begin
          end_sample[reference] <= 4'(next_width[reference] - 5'd1);
          new_words[reference] <= 2'd1;
        end
      end else begin
        if (read[reference]) begin
          word[reference] <= word[reference] + 6'd1;
        end
        if (phase == 3'd7) begin
          if (end_sum[reference] >= 6'd24) begin
            end_sample[reference] <= 4'(end_sum[reference] - 6'd24);
            new_words[reference] <= 2'd2;
          end else if (end_sum[reference] >= 6'd12) begin
            end_sample[reference] <= 4'(end_sum[reference] - 6'd12);
            new_words[reference] <= 2'd1;
          end else begin
            end_sample[reference] <= 4'(end_sum[reference]);
            new_words[reference] <= 2'd0;
          end
        end
      end
    end
  end

  // vertical pass
  always_ff @(posedge sequence_clk) begin
    if (core_reset) begin
      vertical_busy <= 1'b0;
      sample <= 7'd0;
      tap_valid <= 1'b0;
      product_valid <= 1'b0;
      result_valid <= 1'b0;
      align_valid <= 1'b0;
      blend_valid <= 1'b0;
    end else begin
      if (vertical_start) begin
        vertical_busy <= 1'b1;
        sample <= 7'd0;
      end else if (vertical_busy) begin
        sample <= sample + 7'd1;
        if (sample == 7'd127) begin
          vertical_busy <= 1'b0;
        end
      end
      tap_valid <= tap_load;
      product_valid <= tap_valid;
      result_valid <= product_valid;
      align_valid <= result_valid;
      blend_valid <= align_valid;
    end
  end

  // weight index, delayed to meet its sample at the alignment register
  always_ff @(posedge sequence_clk) begin
    if (rows_start) begin
      vertical_base <= base;
      vertical_bcw <= current_bcw;
    end
    tap_bcw <= vertical_bcw;
    product_bcw <= tap_bcw;
    result_bcw <= product_bcw;
  end

endmodule
