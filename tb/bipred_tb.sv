module bipred_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // the power-up reset is asserted before the first edge, so outputs are judged from a few
  // edges later.
  localparam int FIRST_CYCLE = -20;
  localparam int FIRST_CHECKED_CYCLE = -16;
  localparam int POWER_UP_RELEASE_CYCLE = -1;
  localparam int FIRST_CHECKED_RING_CYCLE = 5;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic desc_valid;
  logic desc_ready;
  logic [127:0] desc_data;
  logic ref_valid;
  logic ref_ready;
  logic [255:0] ref_data;
  logic ref_sel;
  logic ref_last;
  logic out_valid;
  logic out_ready;
  logic [79:0] out_data;
  logic [15:0] out_tag;
  logic [7:0] ring_in;
  logic [7:0] ring_out;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  bipred dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .ref_valid  (ref_valid),
    .ref_ready  (ref_ready),
    .ref_data   (ref_data),
    .ref_sel    (ref_sel),
    .ref_last   (ref_last),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_tag    (out_tag),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string case_name;
  real period;
  int watchdog;
  int last_cycle;
  bit have_watchdog;
  bit have_last_cycle;

  // descriptor and burst records
  int desc_gap[$];
  int desc_phase[$];
  logic [127:0] desc_word[$];
  int burst_gap[$];
  int burst_phase[$];
  logic burst_sel[$];
  logic burst_last[$];
  logic [255:0] burst_word[$];

  // output stalls, resets and ring frames sent
  int stall_cycle[$];
  int stall_length[$];
  bit output_stalled[];
  int reset_cycle[$];
  int reset_length[$];
  int reset_hold[$];
  int ring_reset_cycle[$];
  int ring_reset_length[$];
  int sent_frame_cycle[$];
  logic [63:0] sent_frame_bytes[$];

  // expected rows, cycle counts and returned frames
  int row_cycle[$];
  logic [15:0] row_tag[$];
  logic [79:0] row_data[$];
  logic [15:0] cycle_count_tag[$];
  int cycle_count[$];
  bit cycle_count_seen[$];
  int returned_frame_cycle[$];
  logic [63:0] returned_frame_bytes[$];

  // link state
  int desc_next;
  int desc_base;
  int desc_active_phase;
  int burst_next;
  int burst_base;
  int burst_active_phase;

  // sub-blocks in flight
  logic [12:0] pending_tag[$];
  int pending_cycle[$];

  // checking state
  int row_next;
  int returned_next;
  int sent_next;
  int rows_seen;
  int first_row_cycle;
  int last_row_cycle;
  bit output_was_held;
  logic [15:0] held_tag;
  logic [79:0] held_data;

  // $finish lets the calling process run on to its next delay, so it waits here.
  task automatic stop();
    $finish;
    forever #(1000.0);
  endtask

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    stop();
  endtask

  task automatic wait_until(input real moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  function automatic string strip(input string text);
    int length;
    length = text.len();
    while (length > 0 && (text[length - 1] == "\n" || text[length - 1] == "\r" || text[length - 1] == " "))
      length--;
    if (length == 0)
      return "";
    return text.substr(0, length - 1);
  endfunction

  function automatic bit descriptor_malformed(input logic [127:0] word);
    logic [11:0] steps [4];
    bit malformed;
    steps[0] = word[43:32];
    steps[1] = word[55:44];
    steps[2] = word[87:76];
    steps[3] = word[99:88];
    malformed = (word[16:14] > 3'd4) || (word[31:17] != 0) || (word[127:120] != 0);
    for (int index = 0; index < 4; index++)
      if (steps[index] < 12'd128 || steps[index] > 12'd2048)
        malformed = 1;
    return malformed;
  endfunction

  task automatic read_frame(input string fields, input int number, output int ring_cycle, output logic [63:0] bytes);
    logic [63:0] value [8];
    int count;
    count = $sscanf(fields, "%d %h %h %h %h %h %h %h %h", ring_cycle,
                    value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7]);
    if (count != 9)
      fail($sformatf("case file line %0d: frame record needs a ring cycle and eight bytes", number));
    for (int index = 0; index < 8; index++) begin
      if (value[index] > 64'hff)
        fail($sformatf("case file line %0d: frame byte %0d is above 0xff", number, index));
      bytes[8 * index +: 8] = value[index][7:0];
    end
  endtask

  task automatic read_case();
    string path;
    string line;
    string fields;
    int handle;
    int number;
    int count;
    int phase;
    int cycle;
    int length;
    int hold;
    int gap;
    int select;
    int last;
    logic [255:0] word;
    logic [79:0] data;
    logic [15:0] tag;
    logic [63:0] bytes;

    path = {"tests/cases/", case_name, ".txt"};
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"cannot open ", path});
    number = 0;
    phase = 0;
    while ($fgets(line, handle) > 0) begin
      number++;
      line = strip(line);
      if (line.len() == 0 || line[0] == "#")
        continue;
      if (line.len() > 2)
        fields = line.substr(2, line.len() - 1);
      else
        fields = "";
      if (line.len() > 1 && line[1] != " ")
        fail($sformatf("case file line %0d: unknown record '%s'", number, line));

      case (line[0])
        "L": begin
          count = $sscanf(fields, "%d", watchdog);
          if (count != 1)
            fail($sformatf("case file line %0d: L needs a cycle count", number));
          have_watchdog = 1;
        end
        "D": begin
          count = $sscanf(fields, "%d %h", gap, word);
          if (count != 2 || gap < 0)
            fail($sformatf("case file line %0d: D needs a gap and a descriptor", number));
          desc_gap.push_back(gap);
          desc_phase.push_back(phase);
          desc_word.push_back(word[127:0]);
        end
        "B": begin
          count = $sscanf(fields, "%d %d %d %h", gap, select, last, word);
          if (count != 4 || gap < 0 || select > 1 || last > 1)
            fail($sformatf("case file line %0d: B needs a gap, ref_sel, ref_last and a burst", number));
          burst_gap.push_back(gap);
          burst_phase.push_back(phase);
          burst_sel.push_back(select[0]);
          burst_last.push_back(last[0]);
          burst_word.push_back(word);
        end
        "S": begin
          count = $sscanf(fields, "%d %d", cycle, length);
          if (count != 2 || cycle < 0 || length < 0)
            fail($sformatf("case file line %0d: S needs a cycle and a length", number));
          stall_cycle.push_back(cycle);
          stall_length.push_back(length);
        end
        "R": begin
          // an optional third field counts the cycles from the reset's start for which both links go on driving
          count = $sscanf(fields, "%d %d %d", cycle, length, hold);
          if (count != 3) begin
            count = $sscanf(fields, "%d %d", cycle, length);
            hold = 0;
          end
          if (count < 2 || cycle < 0 || length < 1 || hold < 0 || hold > length)
            fail($sformatf("case file line %0d: R needs a cycle, a length and at most a hold up to the length", number));
          if (reset_cycle.size() > 0 && cycle < reset_cycle[$] + reset_length[$])
            fail($sformatf("case file line %0d: R starts before the previous reset ends", number));
          reset_cycle.push_back(cycle);
          reset_length.push_back(length);
          reset_hold.push_back(hold);
        end
        "P": begin
          if (reset_cycle.size() <= phase)
            fail($sformatf("case file line %0d: P has no R record before it", number));
          phase++;
        end
        "G": begin
          count = $sscanf(fields, "%d %d", cycle, length);
          if (count != 2 || cycle < 2 || length < 1)
            fail($sformatf("case file line %0d: G needs a ring cycle from 2 and a length", number));
          ring_reset_cycle.push_back(cycle);
          ring_reset_length.push_back(length);
        end
        "F": begin
          read_frame(fields, number, cycle, bytes);
          if (sent_frame_cycle.size() > 0 && cycle < sent_frame_cycle[$] + 8)
            fail($sformatf("case file line %0d: F overlaps the previous frame", number));
          sent_frame_cycle.push_back(cycle);
          sent_frame_bytes.push_back(bytes);
        end
        "O": begin
          count = $sscanf(fields, "%d %h %h", cycle, tag, data);
          if (count != 3)
            fail($sformatf("case file line %0d: O needs a cycle, a tag and a row", number));
          if (row_cycle.size() > 0 && cycle <= row_cycle[$])
            fail($sformatf("case file line %0d: O records are not in cycle order", number));
          row_cycle.push_back(cycle);
          row_tag.push_back(tag);
          row_data.push_back(data);
        end
        "K": begin
          count = $sscanf(fields, "%h %d", tag, cycle);
          if (count != 2)
            fail($sformatf("case file line %0d: K needs a tag and a cycle count", number));
          cycle_count_tag.push_back(tag);
          cycle_count.push_back(cycle);
          cycle_count_seen.push_back(0);
        end
        "Q": begin
          read_frame(fields, number, cycle, bytes);
          if (returned_frame_cycle.size() > 0 && cycle < returned_frame_cycle[$] + 8)
            fail($sformatf("case file line %0d: Q overlaps the previous frame", number));
          returned_frame_cycle.push_back(cycle);
          returned_frame_bytes.push_back(bytes);
        end
        "E": begin
          count = $sscanf(fields, "%d", last_cycle);
          if (count != 1 || last_cycle < 0)
            fail($sformatf("case file line %0d: E needs a cycle count", number));
          have_last_cycle = 1;
        end
        default:
          fail($sformatf("case file line %0d: unknown record '%s'", number, line));
      endcase
    end
    $fclose(handle);

    if (!have_watchdog)
      fail({path, " has no L record"});
    if (!have_last_cycle)
      fail({path, " has no E record"});

    // out_ready per cycle
    length = (watchdog > last_cycle ? watchdog : last_cycle) + 1;
    output_stalled = new[length];
    foreach (output_stalled[index])
      output_stalled[index] = 0;
    foreach (stall_cycle[index])
      for (int offset = 0; offset < stall_length[index]; offset++)
        if (stall_cycle[index] + offset < length)
          output_stalled[stall_cycle[index] + offset] = 1;
  endtask

  function automatic bit in_core_reset(input int cycle);
    if (cycle < POWER_UP_RELEASE_CYCLE)
      return 1;
    foreach (reset_cycle[index])
      if (cycle >= reset_cycle[index] && cycle < reset_cycle[index] + reset_length[index])
        return 1;
    return 0;
  endfunction

  // the links drive nothing before the power-up release, nor while rst_n is low once a reset's hold has passed
  function automatic bit links_stopped(input int cycle);
    if (cycle < POWER_UP_RELEASE_CYCLE)
      return 1;
    foreach (reset_cycle[index])
      if (cycle >= reset_cycle[index] + reset_hold[index] && cycle < reset_cycle[index] + reset_length[index])
        return 1;
    return 0;
  endfunction

  // desc_ready and ref_ready low from c+2, and out_valid from c+3 (first), to c+len+4
  function automatic bit ports_quiet(input int cycle, input int first);
    if (cycle >= FIRST_CHECKED_CYCLE && cycle <= POWER_UP_RELEASE_CYCLE + 4)
      return 1;
    foreach (reset_cycle[index])
      if (cycle >= reset_cycle[index] + first && cycle <= reset_cycle[index] + reset_length[index] + 4)
        return 1;
    return 0;
  endfunction

  function automatic bit in_ring_reset(input int ring_cycle);
    foreach (ring_reset_cycle[index])
      if (ring_cycle >= ring_reset_cycle[index] && ring_cycle < ring_reset_cycle[index] + ring_reset_length[index])
        return 1;
    return 0;
  endfunction

  // drop what the reset cut off and start the next phase at the release
  task automatic start_reset(input int index);
    while (desc_next < desc_gap.size() && desc_phase[desc_next] <= index)
      desc_next++;
    while (burst_next < burst_gap.size() && burst_phase[burst_next] <= index)
      burst_next++;
    desc_active_phase = index + 1;
    burst_active_phase = index + 1;
    desc_base = reset_cycle[index] + reset_length[index];
    burst_base = reset_cycle[index] + reset_length[index];
  endtask

  task automatic drive_cycle(input int cycle);
    rst_n = !in_core_reset(cycle);
    foreach (reset_cycle[index]) begin
      if (cycle == reset_cycle[index] + reset_hold[index])
        start_reset(index);
      // sub-blocks in flight are lost
      if (cycle == reset_cycle[index] + reset_length[index]) begin
        pending_tag.delete();
        pending_cycle.delete();
      end
    end

    if (cycle < 0 || cycle >= output_stalled.size())
      out_ready = 1;
    else
      out_ready = !output_stalled[cycle];

    if (desc_next < desc_gap.size() && desc_phase[desc_next] == desc_active_phase &&
        cycle >= desc_base + desc_gap[desc_next] && !links_stopped(cycle)) begin
      desc_valid = 1;
      desc_data = desc_word[desc_next];
    end else begin
      desc_valid = 0;
      desc_data = 0;
    end

    if (burst_next < burst_gap.size() && burst_phase[burst_next] == burst_active_phase &&
        cycle >= burst_base + burst_gap[burst_next] && !links_stopped(cycle)) begin
      ref_valid = 1;
      ref_sel = burst_sel[burst_next];
      ref_last = burst_last[burst_next];
      ref_data = burst_word[burst_next];
    end else begin
      ref_valid = 0;
      ref_sel = 0;
      ref_last = 0;
      ref_data = 0;
    end
  endtask

  task automatic finish_sub_block(input logic [12:0] tag, input int cycle);
    int found;
    int measured;
    logic [15:0] expected_tag;
    found = -1;
    foreach (pending_tag[index])
      if (found < 0 && pending_tag[index] == tag)
        found = index;
    if (found < 0)
      fail($sformatf("cycle %0d: last row of tag 0x%04h, which no outstanding descriptor carries", cycle, {tag, 3'd0}));
    measured = cycle - pending_cycle[found];
    pending_tag.delete(found);
    pending_cycle.delete(found);

    found = -1;
    foreach (cycle_count_tag[index]) begin
      expected_tag = cycle_count_tag[index];
      if (found < 0 && !cycle_count_seen[index] && expected_tag[15:3] == tag)
        found = index;
    end
    if (found < 0)
      fail($sformatf("cycle %0d: sub-block tag 0x%04h finished in %0d cycles and has no K record", cycle, {tag, 3'd0}, measured));
    if (measured != cycle_count[found])
      fail($sformatf("cycle %0d: sub-block tag 0x%04h took %0d cycles, expected %0d", cycle, {tag, 3'd0}, measured, cycle_count[found]));
    cycle_count_seen[found] = 1;
  endtask

  task automatic sample_cycle(input int cycle);
    if (cycle < FIRST_CHECKED_CYCLE)
      return;
    if ($isunknown({desc_ready, ref_ready, out_valid}))
      fail($sformatf("cycle %0d: unknown control output, desc_ready %b ref_ready %b out_valid %b", cycle, desc_ready, ref_ready, out_valid));

    if (ports_quiet(cycle, 2) && (desc_ready || ref_ready))
      fail($sformatf("cycle %0d: core in reset, expected desc_ready 0 ref_ready 0, seen %b %b", cycle, desc_ready, ref_ready));
    if (ports_quiet(cycle, 3) && out_valid)
      fail($sformatf("cycle %0d: core in reset, expected out_valid 0, seen 1", cycle));

    // held row
    if (output_was_held && !ports_quiet(cycle, 3) && (!out_valid || out_tag !== held_tag || out_data !== held_data))
      fail($sformatf("cycle %0d: row tag 0x%04h data 0x%020h was not held, seen out_valid %b tag 0x%04h data 0x%020h",
                     cycle, held_tag, held_data, out_valid, out_tag, out_data));
    output_was_held = out_valid && !out_ready;
    held_tag = out_tag;
    held_data = out_data;

    // descriptor link
    if (desc_valid && desc_ready) begin
      if (!descriptor_malformed(desc_data)) begin
        pending_tag.push_back(desc_data[12:0]);
        pending_cycle.push_back(cycle);
      end
      desc_next++;
      desc_base = cycle + 1;
    end

    // burst link
    if (ref_valid && ref_ready) begin
      burst_next++;
      burst_base = cycle + 1;
    end

    // output link
    if (out_valid && out_ready) begin
      if (row_next >= row_cycle.size())
        fail($sformatf("cycle %0d: unexpected row tag 0x%04h data 0x%020h after the last expected row", cycle, out_tag, out_data));
      if (row_cycle[row_next] != cycle)
        fail($sformatf("cycle %0d: unexpected row tag 0x%04h data 0x%020h, expected the next row in cycle %0d with tag 0x%04h",
                       cycle, out_tag, out_data, row_cycle[row_next], row_tag[row_next]));
      if (out_tag !== row_tag[row_next] || out_data !== row_data[row_next])
        fail($sformatf("cycle %0d: expected row tag 0x%04h data 0x%020h, seen tag 0x%04h data 0x%020h",
                       cycle, row_tag[row_next], row_data[row_next], out_tag, out_data));
      row_next++;
      if (rows_seen == 0)
        first_row_cycle = cycle;
      last_row_cycle = cycle;
      rows_seen++;
      if (out_tag[2:0] == 3'd7)
        finish_sub_block(out_tag[15:3], cycle);
    end else if (row_next < row_cycle.size() && row_cycle[row_next] == cycle) begin
      fail($sformatf("cycle %0d: expected row tag 0x%04h data 0x%020h, none transferred (out_valid %b out_ready %b)",
                     cycle, row_tag[row_next], row_data[row_next], out_valid, out_ready));
    end
  endtask

  task automatic finish_run();
    longint samples;
    longint span;
    if (row_next < row_cycle.size())
      fail($sformatf("end in cycle %0d: row tag 0x%04h expected in cycle %0d was not transferred", last_cycle, row_tag[row_next], row_cycle[row_next]));
    foreach (cycle_count_tag[index])
      if (!cycle_count_seen[index])
        fail($sformatf("end in cycle %0d: sub-block tag 0x%04h of a K record did not finish", last_cycle, cycle_count_tag[index]));
    if (returned_next < returned_frame_cycle.size())
      fail($sformatf("end in cycle %0d: frame expected on ring_out in ring cycle %0d was not seen", last_cycle, returned_frame_cycle[returned_next]));
    if (desc_next < desc_gap.size())
      fail($sformatf("end in cycle %0d: descriptor %0d of %0d was not transferred", last_cycle, desc_next, desc_gap.size()));
    if (burst_next < burst_gap.size())
      fail($sformatf("end in cycle %0d: burst %0d of %0d was not transferred", last_cycle, burst_next, burst_gap.size()));

    if (case_name == "workload") begin
      if (rows_seen < 2)
        fail("workload run transferred fewer than two rows");
      samples = 8 * longint'(rows_seen);
      span = longint'(last_row_cycle) - longint'(first_row_cycle) + 1;
      $display("FIGURE samples_per_kcycle %0d", samples * 1000 / span);
      $display("FIGURE first_row_ns %0d", longint'((21 + first_row_cycle) * period));
      $display("FIGURE last_row_ns %0d", longint'((22 + last_row_cycle) * period));
    end
    $display("FIGURE cycles %0d", last_cycle);
    $display("BENCH PASS");
    stop();
  endtask

  // core clock rises at every whole period from 1
  task automatic run_core_clock();
    for (longint edge_number = 1; ; edge_number++) begin
      wait_until(edge_number * period);
      clk = 1;
      wait_until((edge_number + 0.5) * period);
      clk = 0;
    end
  endtask

  // ring clock rises at 10k + 3.5 periods
  task automatic run_ring_clock();
    for (longint ring_cycle = 0; ; ring_cycle++) begin
      wait_until((10.0 * ring_cycle + 3.5) * period);
      ring_clk = 1;
      wait_until((10.0 * ring_cycle + 8.5) * period);
      ring_clk = 0;
    end
  endtask

  // register ring master and frame check
  task automatic run_ring();
    logic [63:0] frame;
    for (int ring_cycle = 0; ; ring_cycle++) begin
      wait_until((10.0 * ring_cycle + 3.6) * period);
      if (ring_cycle >= 2)
        ring_rst_n = !in_ring_reset(ring_cycle);
      while (sent_next < sent_frame_cycle.size() && ring_cycle >= sent_frame_cycle[sent_next] + 8)
        sent_next++;
      if (sent_next < sent_frame_cycle.size() && ring_cycle >= sent_frame_cycle[sent_next]) begin
        frame = sent_frame_bytes[sent_next];
        ring_in = frame[8 * (ring_cycle - sent_frame_cycle[sent_next]) +: 8];
      end else begin
        ring_in = 0;
      end
      if (ring_cycle == 1) begin
        wait_until(20.1 * period);
        ring_rst_n = 1;
      end

      wait_until((10.0 * ring_cycle + 13.4) * period);
      if (ring_cycle >= FIRST_CHECKED_RING_CYCLE && $isunknown(ring_out))
        fail($sformatf("ring cycle %0d: ring_out is unknown", ring_cycle));
      if (returned_next < returned_frame_cycle.size() && ring_cycle >= returned_frame_cycle[returned_next]) begin
        int byte_index;
        logic [7:0] expected;
        byte_index = ring_cycle - returned_frame_cycle[returned_next];
        frame = returned_frame_bytes[returned_next];
        expected = frame[8 * byte_index +: 8];
        if (ring_out !== expected)
          fail($sformatf("ring cycle %0d: frame of ring cycle %0d byte %0d, expected 0x%02h, seen 0x%02h",
                         ring_cycle, returned_frame_cycle[returned_next], byte_index, expected, ring_out));
        if (byte_index == 7)
          returned_next++;
      end else if (ring_cycle >= FIRST_CHECKED_RING_CYCLE && ring_out !== 8'h00) begin
        fail($sformatf("ring cycle %0d: ring_out 0x%02h where no frame is expected", ring_cycle, ring_out));
      end
    end
  endtask

  // core stimulus and checks
  initial begin
    clk = 0;
    ring_clk = 0;
    rst_n = 0;
    ring_rst_n = 0;
    ring_in = 0;
    desc_valid = 0;
    desc_data = 0;
    ref_valid = 0;
    ref_data = 0;
    ref_sel = 0;
    ref_last = 0;
    out_ready = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    have_watchdog = 0;
    have_last_cycle = 0;
    desc_next = 0;
    desc_base = 0;
    desc_active_phase = 0;
    burst_next = 0;
    burst_base = 0;
    burst_active_phase = 0;
    row_next = 0;
    returned_next = 0;
    sent_next = 0;
    rows_seen = 0;
    first_row_cycle = 0;
    last_row_cycle = 0;
    output_was_held = 0;
    held_tag = 0;
    held_data = 0;

    if (!$value$plusargs("case=%s", case_name))
      fail("no +case=NAME given");
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    read_case();

    fork
      run_core_clock();
      run_ring_clock();
      run_ring();
    join_none

    for (int cycle = FIRST_CYCLE; ; cycle++) begin
      wait_until((21.1 + cycle) * period);
      drive_cycle(cycle);
      wait_until((21.9 + cycle) * period);
      sample_cycle(cycle);
      if (cycle == last_cycle)
        finish_run();
      if (cycle == watchdog)
        fail($sformatf("watchdog: the run has not ended by cycle %0d", watchdog));
    end
  end

endmodule
