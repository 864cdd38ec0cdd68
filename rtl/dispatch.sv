module dispatch
  import bipred_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   test_enable,
  input  logic [LANES-1:0]       lane_mask,
  input  logic                   desc_head_valid,
  input  logic                   desc_head_malformed,
  input  logic [1:0][5:0]        desc_head_bursts,
  output logic                   desc_pop,
  input  logic                   burst_head_valid,
  input  logic                   burst_head_reference,
  input  logic                   burst_head_last,
  output logic                   burst_pop,
  input  logic [LANES-1:0][1:0]  bus_credit,
  input  logic [LANES-1:0]       slot_free,
  input  logic [LANES-1:0]       tag_room,
  output logic [LANES-1:0]       tag_push,
  output logic [LANES-1:0]       send_valid,
  output logic [1:0]             send_cmd,
  output logic [6:0]             send_addr,
  output logic                   send_descriptor,
  output logic                   desc_error,
  output logic                   burst_error
);

  localparam int ROUTE_DEPTH = 8;
  localparam int ROUTE_BITS = 12;

  logic [LANES-1:0][1:0]      credit_pulse;
  logic [LANES-1:0]           free_pulse;
  logic [LANES-1:0][3:0]      occupied;
  logic [LANES-1:0][1:0]      next_slot;
  logic [LANES-1:0][1:0][3:0] credit;
  logic [LANES-1:0]           turn_mask;

  logic [LANES-1:0] candidate;
  logic [LANES-1:0] chosen;
  logic [LANES-1:0] after_chosen;
  logic [2:0]       chosen_lane;
  logic [1:0]       chosen_slot;
  logic             route_room;
  logic             desc_go;
  logic             discard_go;
  logic             load;

  logic [1:0][ROUTE_BITS-1:0]                  route_push_entry;
  logic [1:0][ROUTE_DEPTH-1:0][ROUTE_BITS-1:0] route_entry;
  logic [1:0][7:0]                             route_fill;
  logic [1:0][7:0]                             route_fill_next;
  logic [1:0][5:0]                             route_index;
  logic [1:0]                                  route_pop;
  logic [1:0]                                  head_discard;
  logic [1:0][LANES-1:0]                       head_lane;
  logic [1:0][1:0]                             head_slot;
  logic [1:0]                                  head_last;
  logic [1:0]                                  head_credit;
  logic [1:0][LANES-1:0]                       lane_credit;
  logic [1:0]                                  route_ready;

  logic             reference;
  logic             route_discard;
  logic [LANES-1:0] route_lane;
  logic [1:0]       route_slot;
  logic [4:0]       burst_index;
  logic             have_route;
  logic             last_place;
  logic             credit_ok;
  logic             send;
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
  // Occupied slots and credits are thermometer codes (bit k set for more than k), so every pair of lanes is compared directly, which is shallower than a minimum followed by a priority search.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_choice
    logic [LANES-1:0] wins;

    assign candidate[lane] = lane_mask[lane] && !occupied[lane][3] && tag_room[lane];

    for (genvar other = 0; other < LANES; other++) begin : g_other
      if (other == lane) begin : g_self
        assign wins[other] = 1'b1;
      end else begin : g_pair
        logic fewer;
        logic more;
        logic earlier;

        assign fewer = (occupied[other] & ~occupied[lane]) != 4'd0;
        assign more = (occupied[lane] & ~occupied[other]) != 4'd0;
        if (lane < other) begin : g_below
          assign earlier = turn_mask[lane] || !turn_mask[other];
        end else begin : g_above
          assign earlier = turn_mask[lane] && !turn_mask[other];
        end
        assign wins[other] = !candidate[other] || fewer || (!more && earlier);
      end
    end

    assign chosen[lane] = candidate[lane] && wins == '1;
  end

  always_comb begin
    chosen_lane = 3'd0;
    chosen_slot = 2'd0;
    after_chosen = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (chosen[lane]) begin
        chosen_lane = chosen_lane | 3'(lane);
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
  assign load = desc_go && !desc_head_malformed && candidate != '0;
  assign desc_pop = discard_go || load;
  assign desc_error = discard_go;
  assign tag_push = load ? chosen : '0;

  // burst routing, with each route queue's head examined before the burst's reference selects one
  for (genvar r = 0; r < 2; r++) begin : g_head
    logic [2:0] lane;

    assign route_ready[r] = route_fill[r][0];
    assign head_discard[r] = route_entry[r][0][ROUTE_BITS-1];
    assign lane = route_entry[r][0][10:8];
    assign head_slot[r] = route_entry[r][0][7:6];
    assign head_last[r] = route_index[r] + 6'd1 == route_entry[r][0][5:0];
    assign head_credit[r] = lane_credit[r][lane];

    for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_lane_select
      assign head_lane[r][lane_index] = lane == lane_index;
      assign lane_credit[r][lane_index] = credit[lane_index][r][0] || credit_pulse[lane_index][r];
    end
  end

  assign reference = burst_head_reference;
  assign route_discard = head_discard[reference];
  assign route_lane = head_lane[reference];
  assign route_slot = head_slot[reference];
  assign burst_index = reference ? route_index[1][4:0] : route_index[0][4:0];
  assign last_place = head_last[reference];
  assign credit_ok = head_credit[reference];
  assign have_route = burst_head_valid && route_ready[reference];
  assign send = have_route && !route_discard && credit_ok && !load;
  assign consume = have_route && (route_discard || (credit_ok && !load));
  assign burst_pop = consume;
  assign burst_error = consume && burst_head_last != last_place;

  // broadcast stage-0 load
  assign send_descriptor = load;
  assign send_valid = load ? chosen : (send ? route_lane : '0);
  assign send_cmd = load ? 2'd0 : {reference, !reference};
  assign send_addr = load ? {chosen_slot, 5'd0} : {route_slot, burst_index};

  // per-lane slots, write credits and turn
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic taken;

    assign taken = load && chosen[lane];

    always_ff @(posedge clk) begin
      if (core_reset) begin
        occupied[lane] <= 4'd0;
        next_slot[lane] <= 2'd0;
      end else begin
        if (taken && !free_pulse[lane]) begin
          occupied[lane] <= {occupied[lane][2:0], 1'b1};
        end else if (free_pulse[lane] && !taken) begin
          occupied[lane] <= {1'b0, occupied[lane][3:1]};
        end
        next_slot[lane] <= next_slot[lane] + {1'b0, taken};
      end
    end

    for (genvar r = 0; r < 2; r++) begin : g_credit
      logic spend;

      assign spend = send && route_lane[lane] && reference == r;

      always_ff @(posedge clk) begin
        if (core_reset) begin
          credit[lane][r] <= 4'b1111;
        end else if (credit_pulse[lane][r] && !spend) begin
          credit[lane][r] <= {credit[lane][r][2:0], 1'b1};
        end else if (spend && !credit_pulse[lane][r]) begin
          credit[lane][r] <= {1'b0, credit[lane][r][3:1]};
        end
      end

      always_ff @(posedge clk) begin
        if (!core_reset) begin
          assert (!(credit_pulse[lane][r] && credit[lane][r][3]));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!core_reset) begin
        assert (!(taken && occupied[lane][3]));
        assert (!free_pulse[lane] || occupied[lane][0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      turn_mask <= '1;
    end else if (load) begin
      turn_mask <= after_chosen;
    end
  end

  // route queues, one a reference, each with its head at entry 0: (discard, lane, slot, bursts)
  for (genvar r = 0; r < 2; r++) begin : g_route
    assign route_push_entry[r] = {desc_head_malformed, chosen_lane, chosen_slot, desc_head_bursts[r]};
    assign route_pop[r] = consume && last_place && reference == r;
    assign route_fill_next[r] = route_pop[r] ? {1'b0, route_fill[r][7:1]} : route_fill[r];

    for (genvar slot = 0; slot < ROUTE_DEPTH; slot++) begin : g_entry
      logic                  entry_clk;
      logic                  take_push;
      logic                  shift;
      logic [ROUTE_BITS-1:0] value;
      logic [ROUTE_BITS-1:0] value_next;

      if (slot == 0) begin : g_first
        assign take_push = desc_pop && !route_fill_next[r][0];
      end else begin : g_other
        assign take_push = desc_pop && route_fill_next[r][slot-1] && !route_fill_next[r][slot];
      end

      if (slot == ROUTE_DEPTH - 1) begin : g_last
        assign shift = 1'b0;
        assign value_next = route_push_entry[r];
      end else begin : g_inner
        assign shift = route_pop[r] && route_fill[r][slot+1];
        assign value_next = route_fill[r][slot+1] ? route_entry[r][slot+1] : route_push_entry[r];
      end

      clock_gate u_entry_gate (
        .clk(clk),
        .enable(take_push || shift || core_reset),
        .test_enable(test_enable),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= value_next;
      end

      assign route_entry[r][slot] = value;
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        route_fill[r] <= 8'd0;
        route_index[r] <= 6'd0;
      end else begin
        route_fill[r] <= desc_pop ? {route_fill_next[r][6:0], 1'b1} : route_fill_next[r];
        if (consume && reference == r) begin
          route_index[r] <= last_place ? 6'd0 : route_index[r] + 6'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!core_reset) begin
        assert (!(desc_pop && route_fill_next[r][7]));
      end
    end
  end

endmodule
