module dispatch
  import bipred_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   test_enable,
  input  logic [LANES-1:0]       lane_mask_next,
  input  logic                   desc_head_valid,
  input  logic                   desc_head_malformed,
  input  logic [1:0][5:0]        desc_head_bursts,
  input  logic [1:0]             desc_head_single,
  output logic                   desc_pop,
  input  logic                   burst_head_valid,
  input  logic                   burst_head_reference,
  input  logic                   burst_head_last,
  output logic                   burst_pop,
  input  logic [LANES-1:0][1:0]  bus_credit,
  input  logic [LANES-1:0]       slot_free,
  input  logic [LANES-1:0]       tag_pop,
  output logic [LANES-1:0]       tag_push,
  output logic [LANES-1:0]       send_valid,
  output logic [1:0]             send_cmd,
  output logic [6:0]             send_addr,
  output logic                   send_descriptor,
  output logic                   desc_error,
  output logic                   burst_error
);

  // The checks wait for the first reset, since registers hold random values until then in a gate-level run of the
  // lanes, whose bench simulates this module as RTL from random starts.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int ROUTE_DEPTH = 8;
  localparam int ROUTE_BITS = LANES + 9;

  logic [LANES-1:0][1:0]      credit_pulse;
  logic [LANES-1:0]           free_pulse;
  logic [LANES-1:0][3:0]      occupied;
  logic [LANES-1:0][3:0]      occupied_step;
  logic [LANES-1:0][3:0]      occupied_next;
  logic [LANES-1:0][7:0]      tags;
  logic [LANES-1:0][7:0]      tags_step;
  logic [LANES-1:0][7:0]      tags_next;
  logic [LANES-1:0]           tag_popped;
  logic [LANES-1:0]           slot_room;
  logic [LANES-1:0]           tag_room;
  logic [LANES-1:0][LANES-1:0] prefer;
  logic [LANES-1:0][LANES-1:0] prefer_next;
  logic [LANES-1:0][1:0]      next_slot;
  logic [LANES-1:0][1:0][3:0] credit;
  logic [LANES-1:0]           turn_mask;
  logic [LANES-1:0]           turn_next;

  logic [LANES-1:0] candidate;
  logic [LANES-1:0] chosen;
  logic [LANES-1:0] after_chosen;
  logic [1:0]       chosen_slot;
  logic             route_room;
  logic             desc_go;
  logic             discard_go;
  logic             load_allowed;
  logic             load;

  logic [1:0][ROUTE_BITS-1:0]                  route_push_entry;
  logic [1:0][ROUTE_DEPTH-1:0][ROUTE_BITS-1:0] route_entry;
  logic [1:0][7:0]                             route_fill;
  logic [1:0][5:0]                             route_index;
  logic [1:0]                                  route_pop;
  logic [1:0]                                  head_discard;
  logic [1:0][LANES-1:0]                       head_lane;
  logic [1:0][1:0]                             head_slot;
  logic [1:0][5:0]                             head_bursts;
  logic [1:0]                                  head_last;
  logic [1:0]                                  head_credit;
  logic [1:0][LANES-1:0]                       lane_credit;
  logic [1:0]                                  route_match;
  logic [1:0]                                  route_consume;
  logic [1:0]                                  second_last;
  logic [1:0]                                  next_single;
  logic [LANES-1:0][1:0]                       spend;

  logic             reference;
  logic [1:0]       route_slot;
  logic [4:0]       burst_index;
  logic             last_place;
  logic             consume;

  // port registers for the lanes' credits
  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_pulse <= '0;
      free_pulse <= '0;
    end else begin
      credit_pulse <= bus_credit;
      free_pulse <= slot_free;
    end
  end

  // lane choice: fewest occupied slots, then the first at or after the turn
  // Occupied slots are thermometer codes (bit k set for more than k), so every pair of lanes is compared directly. The
  // pairwise preference and each lane's slot and tag room are registered from the next counts and turn, so a load
  // decision starts from flip-flops.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_choice
    logic [LANES-1:0] wins;

    assign occupied_next[lane] = core_reset ? 4'd0 : occupied_step[lane];
    assign tags_next[lane] = core_reset ? 8'd0 : tags_step[lane];

    for (genvar other = 0; other < LANES; other++) begin : g_other
      if (other == lane) begin : g_self
        assign wins[other] = 1'b1;
        assign prefer_next[lane][other] = 1'b1;
      end else begin : g_pair
        logic fewer;
        logic more;
        logic earlier;

        assign fewer = (occupied_next[other] & ~occupied_next[lane]) != 4'd0;
        assign more = (occupied_next[lane] & ~occupied_next[other]) != 4'd0;
        if (lane < other) begin : g_below
          assign earlier = turn_next[lane] || !turn_next[other];
        end else begin : g_above
          assign earlier = turn_next[lane] && !turn_next[other];
        end
        assign prefer_next[lane][other] = fewer || (!more && earlier);
        assign wins[other] = !candidate[other] || prefer[lane][other];

        always_ff @(posedge clk) begin
          if (checks_armed && !core_reset) begin
            assert (prefer[lane][other] == ((occupied[other] & ~occupied[lane]) != 4'd0
                    || ((occupied[lane] & ~occupied[other]) == 4'd0
                    && (lane < other ? turn_mask[lane] || !turn_mask[other] : turn_mask[lane] && !turn_mask[other]))));
          end
        end
      end
    end

    // a registered tag pop already counts as room
    always_ff @(posedge clk) begin
      slot_room[lane] <= lane_mask_next[lane] && !occupied_next[lane][3];
      tag_room[lane] <= !tags_next[lane][7] || tag_pop[lane];
    end

    assign candidate[lane] = slot_room[lane] && tag_room[lane];
    assign chosen[lane] = candidate[lane] && wins == '1;

    always_ff @(posedge clk) begin
      if (checks_armed && !core_reset) begin
        assert (tag_room[lane] == (!tags[lane][7] || tag_popped[lane]));
      end
    end
  end

  always_ff @(posedge clk) begin
    occupied <= occupied_next;
    turn_mask <= turn_next;
    prefer <= prefer_next;
  end

  always_comb begin
    chosen_slot = 2'd0;
    after_chosen = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (chosen[lane]) begin
        chosen_slot = chosen_slot | next_slot[lane];
      end
      if (lane > 0) begin
        after_chosen[lane] = after_chosen[lane-1] || chosen[lane-1];
      end
    end
  end

  // a descriptor needs room in both route queues, a well-formed one a lane as well
  assign route_room = !route_fill[0][7] && !route_fill[1][7];
  assign desc_go = desc_head_valid && route_room;
  assign discard_go = desc_go && desc_head_malformed;
  assign load_allowed = desc_go && !desc_head_malformed;
  assign load = load_allowed && candidate != '0;
  assign desc_pop = discard_go || load;
  assign desc_error = discard_go;

  // burst routing
  // Each route queue decides on its own head, and the burst's reference only picks between the two answers. The head
  // keeps its lane one-hot and a registered last-burst flag, so the credit test is a single and-or.
  for (genvar r = 0; r < 2; r++) begin : g_head
    assign head_discard[r] = route_entry[r][0][ROUTE_BITS-1];
    assign head_lane[r] = route_entry[r][0][ROUTE_BITS-2:8];
    assign head_slot[r] = route_entry[r][0][7:6];
    assign head_bursts[r] = route_entry[r][0][5:0];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_credit
      assign lane_credit[r][lane] = credit[lane][r][0] || credit_pulse[lane][r];
    end

    assign head_credit[r] = (head_lane[r] & lane_credit[r]) != '0;
    assign route_match[r] = burst_head_valid && burst_head_reference == r && route_fill[r][0];
    assign route_consume[r] = route_match[r] && (head_discard[r] || (head_credit[r] && !load));
  end

  assign reference = burst_head_reference;
  assign route_slot = head_slot[reference];
  assign burst_index = reference ? route_index[1][4:0] : route_index[0][4:0];
  assign last_place = head_last[reference];
  assign consume = route_consume != 2'd0;
  assign burst_pop = consume;
  assign burst_error = consume && burst_head_last != last_place;

  // broadcast stage-0 load
  assign send_descriptor = load;
  assign send_cmd = load ? 2'd0 : {reference, !reference};
  assign send_addr = load ? {chosen_slot, 5'd0} : {route_slot, burst_index};

  // per-lane slots, write credits and turn
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic taken;

    // a chosen lane is a candidate, so its load skips the test for any candidate
    assign taken = load_allowed && chosen[lane];
    assign send_valid[lane] = taken || spend[lane] != 2'd0;

    always_comb begin
      occupied_step[lane] = occupied[lane];
      if (taken) begin
        if (!free_pulse[lane]) begin
          occupied_step[lane] = {occupied[lane][2:0], 1'b1};
        end
      end else if (free_pulse[lane]) begin
        occupied_step[lane] = {1'b0, occupied[lane][3:1]};
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        next_slot[lane] <= 2'd0;
      end else if (taken) begin
        next_slot[lane] <= next_slot[lane] + 2'd1;
      end
    end

    // Tags queued for the lane's collector, popped with each sub-block's last row. The pop is registered first and
    // taken off the count a cycle later, so the count here is the true count plus tag_popped.
    always_comb begin
      tags_step[lane] = tags[lane];
      if (taken) begin
        if (!tag_popped[lane]) begin
          tags_step[lane] = {tags[lane][6:0], 1'b1};
        end
      end else if (tag_popped[lane]) begin
        tags_step[lane] = {1'b0, tags[lane][7:1]};
      end
    end

    always_ff @(posedge clk) begin
      tags[lane] <= tags_next[lane];
    end

    // The collector writes the tag a cycle after the load, from the broadcast stage register, so its write pointer
    // starts from a flip-flop. Its first row leaves many cycles later.
    always_ff @(posedge clk) begin
      if (core_reset) begin
        tag_popped[lane] <= 1'b0;
        tag_push[lane] <= 1'b0;
      end else begin
        tag_popped[lane] <= tag_pop[lane];
        tag_push[lane] <= taken;
      end
    end

    // a burst spends the credit of its own lane, which needs no selected credit
    for (genvar r = 0; r < 2; r++) begin : g_credit
      assign spend[lane][r] = route_match[r] && !head_discard[r] && head_lane[r][lane] && lane_credit[r][lane] && !load;

      always_ff @(posedge clk) begin
        if (core_reset) begin
          credit[lane][r] <= 4'b1111;
        end else if (spend[lane][r]) begin
          if (!credit_pulse[lane][r]) begin
            credit[lane][r] <= {1'b0, credit[lane][r][3:1]};
          end
        end else if (credit_pulse[lane][r]) begin
          credit[lane][r] <= {credit[lane][r][2:0], 1'b1};
        end
      end

      always_ff @(posedge clk) begin
        if (checks_armed && !core_reset) begin
          assert (!(credit_pulse[lane][r] && credit[lane][r][3]));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (checks_armed && !core_reset) begin
        assert (!(taken && occupied[lane][3]));
        assert (taken == (load && chosen[lane]));
        assert (!tag_pop[lane] || (tag_popped[lane] ? tags[lane][1] : tags[lane][0]));
        assert (!free_pulse[lane] || occupied[lane][0]);
      end
    end
  end

  assign turn_next = core_reset ? '1 : (load ? after_chosen : turn_mask);

  // route queues, one a reference, each with its head at entry 0: (discard, lane one-hot, slot, bursts)
  // Each entry's load enable is worked out for both outcomes of the pop, which then selects one.
  for (genvar r = 0; r < 2; r++) begin : g_route
    assign route_push_entry[r] = {desc_head_malformed, chosen, chosen_slot, desc_head_bursts[r]};
    assign route_pop[r] = route_consume[r] && head_last[r];

    for (genvar slot = 0; slot < ROUTE_DEPTH; slot++) begin : g_entry
      logic                  entry_clk;
      logic                  hold_load;
      logic                  pop_load;
      logic                  above;
      logic [ROUTE_BITS-1:0] value;
      logic [ROUTE_BITS-1:0] value_next;

      if (slot == 0) begin : g_first
        assign hold_load = desc_pop && !route_fill[r][0];
      end else begin : g_other
        assign hold_load = desc_pop && route_fill[r][slot-1] && !route_fill[r][slot];
      end

      if (slot == ROUTE_DEPTH - 1) begin : g_last
        assign above = 1'b0;
        assign value_next = route_push_entry[r];
      end else begin : g_inner
        assign above = route_fill[r][slot+1];
        assign value_next = above ? route_entry[r][slot+1] : route_push_entry[r];
      end

      assign pop_load = above || (desc_pop && route_fill[r][slot]);

      clock_gate u_entry_gate (
        .clk(clk),
        .enable((route_pop[r] ? pop_load : hold_load) || core_reset),
        .test_enable(test_enable),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= value_next;
      end

      assign route_entry[r][slot] = value;
    end

    // last-burst flag of the head, for the head that the next cycle holds
    assign second_last[r] = route_index[r] + 6'd2 == head_bursts[r];
    assign next_single[r] = route_fill[r][1] ? route_entry[r][1][5:0] == 6'd1 : desc_head_single[r];

    always_ff @(posedge clk) begin
      if (core_reset) begin
        route_fill[r] <= 8'd0;
        route_index[r] <= 6'd0;
        head_last[r] <= 1'b0;
      end else begin
        if (route_pop[r]) begin
          route_fill[r] <= desc_pop ? route_fill[r] : {1'b0, route_fill[r][7:1]};
        end else if (desc_pop) begin
          route_fill[r] <= {route_fill[r][6:0], 1'b1};
        end
        if (route_consume[r]) begin
          route_index[r] <= head_last[r] ? 6'd0 : route_index[r] + 6'd1;
          head_last[r] <= head_last[r] ? next_single[r] : second_last[r];
        end else if (!route_fill[r][0]) begin
          head_last[r] <= desc_head_single[r];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (checks_armed && !core_reset) begin
        assert (!(desc_pop && !route_pop[r] && route_fill[r][7]));
        assert (!route_fill[r][0] || head_last[r] == (route_index[r] + 6'd1 == head_bursts[r]));
        assert (!route_fill[r][0] || head_discard[r] || (head_lane[r] != '0 && (head_lane[r] & (head_lane[r] - 1'b1)) == '0));
      end
    end
  end

endmodule
