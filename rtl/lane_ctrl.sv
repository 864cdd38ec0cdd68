module lane_ctrl
  import bipred_pkg::*;
(
  input  logic              clk,
  input  logic              core_reset,
  input  logic              test_enable,
  input  logic              bus_valid,
  input  logic [1:0]        bus_cmd,
  input  logic [6:0]        bus_addr,
  input  logic [255:0]      bus_data,
  output logic [1:0]        bus_credit,
  output logic              slot_free,
  input  logic [1:0]        next_slot,
  input  logic [1:0]        current_slot,
  input  logic              pass_end,
  input  logic [1:0]        read,
  input  logic [1:0][7:0]   read_address,
  output logic              next_ready,
  output logic              next_chroma,
  output logic [1:0][4:0]   next_width,
  output logic [1:0][4:0]   next_height,
  output logic              current_chroma,
  output logic [2:0]        current_bcw,
  output logic [1:0][9:0]   current_offset_x,
  output logic [1:0][11:0]  current_step_x,
  output logic [1:0][9:0]   current_offset_y,
  output logic [1:0][11:0]  current_step_y,
  output logic [1:0]        window_ce,
  output logic [1:0]        window_we,
  output logic [1:0][7:0]   window_address,
  output logic [1:0][119:0] window_data,
  output logic [1:0]        word_valid,
  input  logic [7:0]        reg_addr,
  output logic [7:0]        reg_rdata,
  input  logic              output_held,
  input  logic              horizontal_busy,
  input  logic              vertical_busy,
  input  logic              completed
);

  localparam int SLOTS = 4;

  // port registers; bits 127:120 of each word carry no sample
  logic                         port_valid;
  logic [1:0]                   port_cmd;
  logic [6:0]                   port_addr;
  logic [1:0][119:0]            port_word;

  // descriptor entries
  logic                         descriptor_load;
  logic [1:0]                   load_slot;
  logic [1:0][4:0]              load_width;
  logic [1:0][4:0]              load_height;
  logic [SLOTS-1:0]             entry_chroma;
  logic [SLOTS-1:0][2:0]        entry_bcw;
  logic [SLOTS-1:0][1:0][9:0]   entry_offset_x;
  logic [SLOTS-1:0][1:0][11:0]  entry_step_x;
  logic [SLOTS-1:0][1:0][9:0]   entry_offset_y;
  logic [SLOTS-1:0][1:0][11:0]  entry_step_y;
  logic [SLOTS-1:0][1:0][4:0]   entry_width;
  logic [SLOTS-1:0][1:0][4:0]   entry_height;
  logic [SLOTS-1:0][1:0][4:0]   entry_last_burst;
  logic [SLOTS-1:0]             loaded;
  logic [2*SLOTS-1:0]           written;
  logic [1:0]                   next_written;
  logic [SLOTS-1:0]             current_select;
  logic [SLOTS-1:0]             next_select;

  // burst count pipeline
  logic                         size_valid;
  logic [1:0]                   size_slot;
  logic                         area_valid;
  logic [1:0]                   area_slot;
  logic [1:0][8:0]              area;
  logic [1:0][4:0]              size_width;
  logic [1:0][4:0]              size_height;

  // write buffers
  logic [1:0]                   footprint_done;
  logic [1:0][1:0]              done_slot;

  logic [2:0]                   occupied;
  logic [7:0]                   lane_count;

  // port registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= bus_valid;
    end
    port_cmd <= bus_cmd;
    port_addr <= bus_addr;
    port_word[0] <= bus_data[119:0];
    port_word[1] <= bus_data[247:128];
  end

  // descriptor decode
  always_comb begin
    descriptor_load = port_valid & (port_cmd == 2'd0);
    load_slot = port_addr[6:5];
    for (int reference = 0; reference < 2; reference++) begin
      load_width[reference] = 5'(footprint_span(port_word[0][56 + 44 * reference +: 10], port_word[0][32 + 44 * reference +: 12], port_word[0][13]));
      load_height[reference] = 5'(footprint_span(port_word[0][66 + 44 * reference +: 10], port_word[0][44 + 44 * reference +: 12], port_word[0][13]));
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic            entry_clk;
    logic            burst_clk;
    logic            chroma;
    logic [2:0]      bcw;
    logic [1:0][9:0]  offset_x;
    logic [1:0][11:0] step_x;
    logic [1:0][9:0]  offset_y;
    logic [1:0][11:0] step_y;
    logic [1:0][4:0]  width;
    logic [1:0][4:0]  height;
    logic [1:0][4:0]  last_burst;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable((descriptor_load & (load_slot == 2'(slot))) | core_reset),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      chroma <= port_word[0][13];
      bcw <= port_word[0][16:14];
      for (int reference = 0; reference < 2; reference++) begin
        step_x[reference] <= port_word[0][32 + 44 * reference +: 12];
        step_y[reference] <= port_word[0][44 + 44 * reference +: 12];
        offset_x[reference] <= port_word[0][56 + 44 * reference +: 10];
        offset_y[reference] <= port_word[0][66 + 44 * reference +: 10];
      end
      width <= load_width;
      height <= load_height;
    end

    // index of the last burst, ceil(W * H / 24) - 1
    clock_gate u_burst_gate (
      .clk(clk),
      .enable((area_valid & (area_slot == 2'(slot))) | core_reset),
      .test_enable(test_enable),
      .gated_clk(burst_clk)
    );

    always_ff @(posedge burst_clk) begin
      for (int reference = 0; reference < 2; reference++) begin
        last_burst[reference] <= 5'((area[reference] - 9'd1) / 9'd24);
      end
    end

    assign entry_chroma[slot] = chroma;
    assign entry_bcw[slot] = bcw;
    assign entry_offset_x[slot] = offset_x;
    assign entry_step_x[slot] = step_x;
    assign entry_offset_y[slot] = offset_y;
    assign entry_step_y[slot] = step_y;
    assign entry_width[slot] = width;
    assign entry_height[slot] = height;
    assign entry_last_burst[slot] = last_burst;
  end

  // footprint areas, one cycle after the load
  always_ff @(posedge clk) begin
    if (core_reset) begin
      size_valid <= 1'b0;
      area_valid <= 1'b0;
    end else begin
      size_valid <= descriptor_load;
      area_valid <= size_valid;
    end
    size_slot <= load_slot;
    area_slot <= size_slot;
    for (int reference = 0; reference < 2; reference++) begin
      area[reference] <= 9'(size_width[reference] * size_height[reference]);
    end
  end

  always_comb begin
    size_width = entry_width[size_slot];
    size_height = entry_height[size_slot];
  end

  // write buffers and window ports
  for (genvar reference = 0; reference < 2; reference++) begin : g_reference
    localparam logic [1:0] BURST_CMD = 2'(reference + 1);

    logic                   burst_push;
    logic [1:0]             write_pointer;
    logic [1:0]             read_pointer;
    logic [2:0]             count;
    logic                   half;
    logic                   write_go;
    logic                   pop;
    logic [3:0][1:0]        buffer_slot;
    logic [3:0][4:0]        buffer_index;
    logic [7:0][119:0]      buffer_word;
    logic [1:0]             head_slot;
    logic [4:0]             head_index;
    logic [7:0]             head_select;
    logic [7:0]             head_select_n;
    logic [1:0]             next_read_pointer;
    logic                   next_half;
    logic [119:0]           head_word;
    logic [1:0][4:0]        head_last_burst;
    logic                   port_clk;
    logic                   data_clk;
    logic                   read_port;
    logic                   port_we;
    logic [7:0]             port_address;
    logic [119:0]           port_data;

    assign burst_push = port_valid & (port_cmd == BURST_CMD);

    for (genvar index = 0; index < 4; index++) begin : g_entry
      logic              buffer_clk;
      logic [1:0]        slot;
      logic [4:0]        burst;
      logic [1:0][119:0] words;

      clock_gate u_buffer_gate (
        .clk(clk),
        .enable((burst_push & (write_pointer == 2'(index))) | core_reset),
        .test_enable(test_enable),
        .gated_clk(buffer_clk)
      );

      always_ff @(posedge buffer_clk) begin
        slot <= port_addr[6:5];
        burst <= port_addr[4:0];
        words <= port_word;
      end

      assign buffer_slot[index] = slot;
      assign buffer_index[index] = burst;
      assign buffer_word[2 * index] = words[0];
      assign buffer_word[2 * index + 1] = words[1];
    end

    // head word, by a registered one-hot select of entry and half
    // The select is decoded a cycle early from the pointer's next value and held in two copies, one of them inverted
    // so that synthesis keeps both: each drives half of the word's bits. Decoded after the pointer, one select net
    // drove all 120 bits and set the lane's worst setup path (read_pointer to port_data, lane sign-off run 4).
    always_comb begin
      logic [119:0] selected;
      selected = 120'd0;
      for (int index = 0; index < 8; index++) begin
        selected = selected | ({{60{!head_select_n[index]}}, {60{head_select[index]}}} & buffer_word[index]);
      end
      head_word = selected;
    end

    // reads win the port; the head's two words go in free cycles
    always_comb begin
      head_slot = buffer_slot[read_pointer];
      head_index = buffer_index[read_pointer];
      head_last_burst = entry_last_burst[head_slot];
      write_go = (count != 3'd0) & !read[reference];
      pop = write_go & half;
      footprint_done[reference] = pop & (head_index == head_last_burst[reference]);
      done_slot[reference] = head_slot;
    end

    always_comb begin
      next_read_pointer = read_pointer + {1'b0, pop};
      next_half = half ^ write_go;
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        head_select <= 8'd1;
        head_select_n <= 8'hfe;
      end else begin
        for (int index = 0; index < 8; index++) begin
          head_select[index] <= (next_read_pointer == 2'(index / 2)) & (next_half == 1'(index % 2));
          head_select_n[index] <= !((next_read_pointer == 2'(index / 2)) & (next_half == 1'(index % 2)));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        count <= 3'd0;
        half <= 1'b0;
        bus_credit[reference] <= 1'b0;
        window_ce[reference] <= 1'b0;
        read_port <= 1'b0;
        word_valid[reference] <= 1'b0;
      end else begin
        if (burst_push) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 2'd1;
        end
        count <= count + {2'd0, burst_push} - {2'd0, pop};
        if (write_go) begin
          half <= !half;
        end
        bus_credit[reference] <= pop;
        window_ce[reference] <= read[reference] | write_go;
        read_port <= read[reference];
        word_valid[reference] <= read_port;
      end
    end

    clock_gate u_port_gate (
      .clk(clk),
      .enable(read[reference] | write_go | core_reset),
      .test_enable(test_enable),
      .gated_clk(port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_we <= !read[reference];
      if (read[reference]) begin
        port_address <= read_address[reference];
      end else begin
        port_address <= {head_slot, head_index, half};
      end
    end

    clock_gate u_data_gate (
      .clk(clk),
      .enable(write_go | core_reset),
      .test_enable(test_enable),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      port_data <= head_word;
    end

    // buffer bound, kept by the top's credits
    // The check waits for the first reset, since the count holds a random value until then in a gate-level run.
    logic bound_armed = 1'b0;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        bound_armed <= 1'b1;
      end
      if (bound_armed && !core_reset) begin
        assert (!(burst_push && count == 3'd4));
      end
    end

    assign window_we[reference] = port_we;
    assign window_address[reference] = port_address;
    assign window_data[reference] = port_data;
  end

  // slot marks
  always_ff @(posedge clk) begin
    if (core_reset) begin
      loaded <= '0;
      written <= '0;
      slot_free <= 1'b0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (descriptor_load && load_slot == 2'(slot)) begin
          loaded[slot] <= 1'b1;
          written[2 * slot] <= 1'b0;
          written[2 * slot + 1] <= 1'b0;
        end else begin
          if (pass_end && current_slot == 2'(slot)) begin
            loaded[slot] <= 1'b0;
          end
          for (int reference = 0; reference < 2; reference++) begin
            if (footprint_done[reference] && done_slot[reference] == 2'(slot)) begin
              written[2 * slot + reference] <= 1'b1;
            end
          end
        end
      end
      slot_free <= pass_end;
    end
  end

  // next and current sub-block, by one-hot slot selects
  always_comb begin
    logic            chroma;
    logic [2:0]      bcw;
    logic [1:0][9:0]  offset_x;
    logic [1:0][11:0] step_x;
    logic [1:0][9:0]  offset_y;
    logic [1:0][11:0] step_y;
    logic            following_chroma;
    logic [1:0][4:0] following_width;
    logic [1:0][4:0] following_height;
    chroma = 1'b0;
    bcw = 3'd0;
    offset_x = '0;
    step_x = '0;
    offset_y = '0;
    step_y = '0;
    following_chroma = 1'b0;
    following_width = '0;
    following_height = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      current_select[slot] = (current_slot == 2'(slot));
      next_select[slot] = (next_slot == 2'(slot));
      chroma = chroma | (current_select[slot] & entry_chroma[slot]);
      bcw = bcw | ({3{current_select[slot]}} & entry_bcw[slot]);
      offset_x = offset_x | ({20{current_select[slot]}} & entry_offset_x[slot]);
      step_x = step_x | ({24{current_select[slot]}} & entry_step_x[slot]);
      offset_y = offset_y | ({20{current_select[slot]}} & entry_offset_y[slot]);
      step_y = step_y | ({24{current_select[slot]}} & entry_step_y[slot]);
      following_chroma = following_chroma | (next_select[slot] & entry_chroma[slot]);
      following_width = following_width | ({10{next_select[slot]}} & entry_width[slot]);
      following_height = following_height | ({10{next_select[slot]}} & entry_height[slot]);
    end
    current_chroma = chroma;
    current_bcw = bcw;
    current_offset_x = offset_x;
    current_step_x = step_x;
    current_offset_y = offset_y;
    current_step_y = step_y;
    next_chroma = following_chroma;
    next_width = following_width;
    next_height = following_height;
  end

  always_comb begin
    next_written = written[2 * next_slot +: 2];
    next_ready = loaded[next_slot] & next_written[0] & next_written[1];
  end

  // lane registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane_count <= 8'd0;
    end else if (completed) begin
      lane_count <= lane_count + 8'd1;
    end
  end

  always_comb begin
    occupied = 3'(loaded[0]) + 3'(loaded[1]) + 3'(loaded[2]) + 3'(loaded[3]);
    case (reg_addr)
      8'h00: reg_rdata = {2'b00, vertical_busy, horizontal_busy, output_held, occupied};
      8'h01: reg_rdata = lane_count;
      default: reg_rdata = 8'h00;
    endcase
  end

endmodule
