// =============================================================================
// a2a_tb_pkg.sv : testbench state, scoreboard and slot tracker
// =============================================================================

`timescale 1ns/1ps

package a2a_tb_pkg;

  // ===========================================================================
  // Run state
  // ===========================================================================

  int unsigned cycle;
  bit          checks_on;
  int          errors;
  int          max_errors = 1;

  // Loop bounds are variables so that the simulator keeps these loops rolled
  int          destination_count = 64;
  int          stream_count      = 256;
  int          slot_total        = 1024;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // ===========================================================================
  // Beats
  // ===========================================================================

  localparam logic [1:0] TYPE_DISPATCH = 2'b00;
  localparam logic [1:0] TYPE_GEN0     = 2'b01;
  localparam logic [1:0] TYPE_DROPPED  = 2'b10;
  localparam logic [1:0] TYPE_GEN1     = 2'b11;

  typedef struct {
    logic [43:0]  tag;
    logic [127:0] data;
  } ingress_beat_t;

  function automatic logic [43:0] make_tag(logic [1:0] kind, logic [5:0] dest,
                                           logic [9:0] slot, logic [15:0] weight);
    return {kind, dest, 10'(cycle * 7), slot, weight};
  endfunction

  // ===========================================================================
  // Lane controls
  // ===========================================================================

  ingress_beat_t send_queue[4][$];
  ingress_beat_t overrun_queue[4][$];
  bit            sender_in_reset[4];
  int            sender_up_low[4];
  int            sender_most_credits[4];
  int            sender_stall_percent[4];
  int unsigned   sent_beats[4];
  int unsigned   sent_returns_to_slice[4];
  int unsigned   sender_first_credit_cycle[4];
  int unsigned   last_sent_cycle[4];

  bit            receiver_in_reset[4];
  int unsigned   receiver_low_cycle[4];
  int            receiver_low_length[4];
  int            receiver_depth[4]         = '{64, 64, 64, 64};
  int            receiver_drain_percent[4] = '{100, 100, 100, 100};
  bit            receiver_credit_hold[4];
  int            receiver_credit_release[4];
  int unsigned   receiver_beats[4];
  int unsigned   receiver_last_credit_cycle[4];
  int unsigned   receiver_first_sop_cycle[4];
  int            receiver_open_length[4];

  // Every dispatch packet must have this length while it is above 0
  int            dispatch_length_required;

  // Source and destination of every packet while logging is on, its
  // length, source and destination once it ends, and the slot of every
  // result beat
  bit            packet_log_on;
  logic [7:0]    packet_log[4][$];
  logic [12:0]   packet_length_log[4][$];
  logic [9:0]    result_slot_log[4][$];

  // ===========================================================================
  // AXI operations, served in order by the AXI master
  // ===========================================================================

  typedef struct {
    bit           write;
    bit           read;
    logic [11:0]  address;
    logic [11:0]  read_address;
    logic [31:0]  data;
    logic [3:0]   strobe;
    logic [1:0]   write_expected;
    logic [1:0]   read_expected;
    bit           check_value;
    logic [31:0]  value_expected;
    bit           lost_expected;
    bit           either_response;
    string        what;
  } axi_op_t;

  axi_op_t     axi_ops[$];
  bit          axi_busy;
  int          axi_response_delay;
  logic [1:0]  axi_last_write_response;
  logic [1:0]  axi_last_read_response;
  logic [31:0] axi_last_read_data;
  bit          axi_last_lost;
  int unsigned axi_write_handshake_cycle;

  function automatic void axi_push(bit write, bit read, logic [11:0] address,
                                   logic [11:0] read_address, logic [31:0] data,
                                   logic [3:0] strobe, logic [1:0] write_expected,
                                   logic [1:0] read_expected, bit check_value,
                                   logic [31:0] value_expected, string what,
                                   bit lost_expected = 1'b0, bit either_response = 1'b0);
    axi_op_t op;
    op.write = write;
    op.read = read;
    op.address = address;
    op.read_address = read_address;
    op.data = data;
    op.strobe = strobe;
    op.write_expected = write_expected;
    op.read_expected = read_expected;
    op.check_value = check_value;
    op.value_expected = value_expected;
    op.lost_expected = lost_expected;
    op.either_response = either_response;
    op.what = what;
    axi_ops.push_back(op);
  endfunction

  function automatic void axi_complete(axi_op_t op, bit lost, logic [1:0] write_response,
                                       logic [1:0] read_response, logic [31:0] read_data);
    axi_last_lost = lost;
    axi_last_write_response = write_response;
    axi_last_read_response = read_response;
    axi_last_read_data = read_data;
    if (lost != op.lost_expected) begin
      fail($sformatf("%s: AXI access to %03h %s", op.what, op.address,
                     lost ? "lost" : "completed, expected its response to be lost"));
      return;
    end
    if (lost)
      return;
    if (op.write && op.either_response && write_response != 2'b00 && write_response != 2'b10)
      fail($sformatf("%s: AXI write to %03h answered %02b, expected OKAY or SLVERR", op.what,
                     op.address, write_response));
    else if (op.write && !op.either_response && write_response != op.write_expected)
      fail($sformatf("%s: AXI write to %03h answered %02b, expected %02b", op.what, op.address,
                     write_response, op.write_expected));
    if (op.read && read_response != op.read_expected)
      fail($sformatf("%s: AXI read of %03h answered %02b, expected %02b", op.what,
                     op.write ? op.read_address : op.address, read_response, op.read_expected));
    if (op.read && op.check_value && read_data !== op.value_expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", op.what,
                     op.write ? op.read_address : op.address, read_data, op.value_expected));
  endfunction

  // ===========================================================================
  // Register mirror
  // ===========================================================================

  logic [31:0] dest_map_word[4] = '{32'hE4E4E4E4, 32'hE4E4E4E4, 32'hE4E4E4E4, 32'hE4E4E4E4};
  int          threshold        = 8;
  int          threshold_cap    = 8;
  int          expected_count   = 2;
  bit          combine_enable;

  function automatic int lane_of(logic [5:0] dest);
    logic [31:0] word;
    word = dest_map_word[dest[5:4]];
    return int'(word[2*dest[3:0] +: 2]);
  endfunction

  int unsigned expect_dropped;
  int unsigned expect_overrun;
  int unsigned expect_stale;
  int unsigned expect_results;

  // ===========================================================================
  // BF16 helpers for integer-valued traffic
  // ===========================================================================

  // Exact for magnitudes below 256, which every integer test value and sum is
  function automatic logic [15:0] int_to_bf16(int value);
    /* verilator no_inline_task */
    int magnitude;
    int position;
    logic [15:0] result;
    if (value == 0)
      return 16'h0000;
    magnitude = value < 0 ? -value : value;
    position = $clog2(magnitude + 1) - 1;
    result[15] = value < 0;
    result[14:7] = 8'(127 + position);
    result[6:0] = 7'((magnitude << (7 - position)) & 32'h7F);
    return result;
  endfunction

  function automatic int bf16_to_int(logic [15:0] value);
    /* verilator no_inline_task */
    int exponent;
    int magnitude;
    if (value[14:7] == 0)
      return 0;
    exponent = int'(value[14:7]) - 127;
    magnitude = (128 + int'(value[6:0])) >> (7 - exponent);
    return value[15] ? -magnitude : magnitude;
  endfunction

  // ===========================================================================
  // Dispatch scoreboard
  // ===========================================================================

  localparam int STATE_REQUIRED  = 0;
  localparam int STATE_OPTIONAL  = 1;
  localparam int STATE_ABORTABLE = 2;

  typedef struct {
    logic [127:0] data;
    int           state;
    int unsigned  sent_cycle;
  } expected_chunk_t;

  typedef struct {
    logic [5:0]   dest;
    logic [127:0] data;
    bit           check_data;
    int           state;
  } expected_result_t;

  expected_chunk_t  chunk_queue[256][$];
  expected_result_t result_queue[1024][$];
  int unsigned      chunks_pending;
  int unsigned      results_pending;
  int unsigned      chunks_lost;
  int unsigned      results_lost;
  int unsigned      chunks_received;
  int unsigned      results_received;
  int unsigned      last_chunk_sent_cycle;
  int unsigned      last_chunk_latency;
  int unsigned      shortest_chunk_latency;
  int unsigned      longest_chunk_latency;
  bit               core_reset_window;

  // Chunks sent to each ring since the last core reset, for the bank mapping
  int               ring_entries[4][64];

  // ===========================================================================
  // Slot tracker and planner
  // ===========================================================================

  int               slot_count[1024];
  bit               slot_generation[1024];
  int               slot_sum[1024][8];
  int               plan_count[1024];
  bit               plan_generation[1024];
  int               plan_expected_count = 2;
  bit               file_mode;
  logic [127:0]     file_result_data[1024][$];
  logic [5:0]       file_result_dest[1024][$];
  int unsigned      open_slots;

  function automatic bit plan_return(logic [9:0] slot);
    bit generation;
    generation = plan_generation[slot];
    plan_count[slot]++;
    if (plan_count[slot] >= plan_expected_count) begin
      plan_count[slot] = 0;
      plan_generation[slot] = !plan_generation[slot];
    end
    return generation;
  endfunction

  function automatic void sync_plan();
    for (int slot = 0; slot < slot_total; slot++) begin
      plan_count[slot] = slot_count[slot];
      plan_generation[slot] = slot_generation[slot];
    end
    plan_expected_count = expected_count;
  endfunction

  function automatic void track_return(logic [43:0] tag, logic [127:0] data);
    logic [9:0] slot;
    bit generation;
    slot = tag[25:16];
    generation = tag[43];
    if (!combine_enable || generation != slot_generation[slot]) begin
      expect_stale++;
      return;
    end

    if (slot_count[slot] == 0) begin
      open_slots++;
      for (int k = 0; k < 8; k++)
        slot_sum[slot][k] = 0;
    end
    for (int k = 0; k < 8; k++)
      slot_sum[slot][k] += bf16_to_int(data[16*k +: 16]) * bf16_to_int(tag[15:0]);
    slot_count[slot]++;
    if (slot_count[slot] >= expected_count)
      complete_slot(slot, tag[41:36]);
  endfunction

  function automatic void complete_slot(logic [9:0] slot, logic [5:0] dest);
    expected_result_t result;
    result.dest = dest;
    result.check_data = 1;
    result.state = STATE_REQUIRED;
    if (file_mode) begin
      if (file_result_data[slot].size() == 0) begin
        fail($sformatf("slot %03h completes but the model has no result for it", slot));
        result.check_data = 0;
      end else begin
        result.data = file_result_data[slot].pop_front();
        if (file_result_dest[slot].pop_front() != result.dest)
          fail($sformatf("slot %03h: model and bench disagree on the result destination", slot));
      end
    end else begin
      for (int k = 0; k < 8; k++)
        result.data[16*k +: 16] = int_to_bf16(slot_sum[slot][k]);
    end
    result_queue[slot].push_back(result);
    results_pending++;
    expect_results++;
    slot_count[slot] = 0;
    slot_generation[slot] = !slot_generation[slot];
    open_slots--;
  endfunction

  // ===========================================================================
  // Sender and receiver hooks
  // ===========================================================================

  function automatic void note_sent(int lane, logic [43:0] tag, logic [127:0] data);
    expected_chunk_t chunk;
    sent_beats[lane]++;
    last_sent_cycle[lane] = cycle;
    case (tag[43:42])
      TYPE_DISPATCH: begin
        chunk.data = data;
        chunk.state = core_reset_window ? STATE_OPTIONAL : STATE_REQUIRED;
        chunk.sent_cycle = cycle;
        chunk_queue[lane*64 + tag[41:36]].push_back(chunk);
        chunks_pending++;
        last_chunk_sent_cycle = cycle;
      end
      TYPE_DROPPED: begin
        if (!core_reset_window)
          expect_dropped++;
      end
      default: begin
        sent_returns_to_slice[tag[25:24]]++;
        if (!core_reset_window)
          track_return(tag, data);
      end
    endcase
  endfunction

  function automatic void note_egress_beat(int lane, logic [5:0] dest, logic [1:0] src,
                                           logic kind, logic [9:0] slot, logic [127:0] data);
    int skipped;
    if (kind == 1'b0) begin
      skipped = 0;
      while (chunk_queue[int'(src)*64 + int'(dest)].size() != 0 && chunk_queue[int'(src)*64 + int'(dest)][0].data != data &&
             chunk_queue[int'(src)*64 + int'(dest)][0].state != STATE_REQUIRED) begin
        void'(chunk_queue[int'(src)*64 + int'(dest)].pop_front());
        chunks_pending--;
        chunks_lost++;
        skipped++;
      end
      if (chunk_queue[int'(src)*64 + int'(dest)].size() == 0) begin
        fail($sformatf("egress %0d: unexpected dispatch beat src %0d dest %0d data %032h",
                       lane, src, dest, data));
        return;
      end
      if (chunk_queue[int'(src)*64 + int'(dest)][0].data != data) begin
        fail($sformatf("egress %0d: src %0d dest %0d carries %032h, expected %032h next",
                       lane, src, dest, data, chunk_queue[int'(src)*64 + int'(dest)][0].data));
        return;
      end
      last_chunk_latency = cycle - chunk_queue[int'(src)*64 + int'(dest)][0].sent_cycle;
      if (last_chunk_latency < shortest_chunk_latency)
        shortest_chunk_latency = last_chunk_latency;
      if (last_chunk_latency > longest_chunk_latency)
        longest_chunk_latency = last_chunk_latency;
      void'(chunk_queue[int'(src)*64 + int'(dest)].pop_front());
      chunks_pending--;
      chunks_received++;
    end else begin
      // Results to different lanes may leave in either order, so a result
      // may pass older results of its slot that wait for other lanes.
      for (int index = 1; index < result_queue[slot].size(); index++) begin
        if (lane_of(result_queue[slot][index - 1].dest) == lane)
          break;
        if (result_queue[slot][index].dest == dest && lane_of(dest) == lane &&
            (!result_queue[slot][index].check_data || result_queue[slot][index].data == data)) begin
          result_queue[slot].delete(index);
          results_pending--;
          results_received++;
          return;
        end
      end

      while (result_queue[slot].size() != 0 && result_queue[slot][0].state != STATE_REQUIRED &&
             (result_queue[slot][0].dest != dest ||
              (result_queue[slot][0].check_data && result_queue[slot][0].data != data))) begin
        void'(result_queue[slot].pop_front());
        results_pending--;
        results_lost++;
      end
      if (result_queue[slot].size() == 0) begin
        fail($sformatf("egress %0d: unexpected result of slot %03h dest %0d data %032h",
                       lane, slot, dest, data));
        return;
      end
      if (result_queue[slot][0].dest != dest)
        fail($sformatf("egress %0d: result of slot %03h has dest %0d, expected %0d",
                       lane, slot, dest, result_queue[slot][0].dest));
      else if (result_queue[slot][0].check_data && result_queue[slot][0].data != data)
        fail($sformatf("egress %0d: result of slot %03h is %032h, expected %032h",
                       lane, slot, data, result_queue[slot][0].data));
      void'(result_queue[slot].pop_front());
      results_pending--;
      results_received++;
    end
  endfunction

  // ===========================================================================
  // Reset handling
  // ===========================================================================

  function automatic void core_reset_begin();
    core_reset_window = 1;
    for (int stream = 0; stream < stream_count; stream++)
      for (int index = 0; index < chunk_queue[stream].size(); index++)
        chunk_queue[stream][index].state = STATE_OPTIONAL;
    for (int slot = 0; slot < slot_total; slot++)
      for (int index = 0; index < result_queue[slot].size(); index++)
        result_queue[slot][index].state = STATE_OPTIONAL;
  endfunction

  // Called once the engine shows that it is in reset: nothing sent before may leave
  function automatic void core_reset_purge();
    for (int stream = 0; stream < stream_count; stream++) begin
      chunk_queue[stream].delete();
      ring_entries[stream / 64][stream % 64] = 0;
    end
    for (int slot = 0; slot < slot_total; slot++) begin
      result_queue[slot].delete();
      slot_count[slot] = 0;
      slot_generation[slot] = 0;
      plan_count[slot] = 0;
      plan_generation[slot] = 0;
    end
    chunks_pending = 0;
    results_pending = 0;
    open_slots = 0;
    dest_map_word = '{32'hE4E4E4E4, 32'hE4E4E4E4, 32'hE4E4E4E4, 32'hE4E4E4E4};
    threshold = 8;
    threshold_cap = 8;
    expected_count = 2;
    plan_expected_count = 2;
    combine_enable = 0;
    expect_dropped = 0;
    expect_overrun = 0;
    expect_stale = 0;
    expect_results = 0;
    core_reset_window = 0;
  endfunction

  // Chunks and results that may be cut by a receiver reset on one lane
  function automatic void egress_abort_window(int lane);
    for (int stream = 0; stream < stream_count; stream++)
      if (lane_of(6'(stream % 64)) == lane)
        for (int index = 0; index < chunk_queue[stream].size() && index < 32; index++)
          if (chunk_queue[stream][index].state == STATE_REQUIRED)
            chunk_queue[stream][index].state = STATE_ABORTABLE;
    for (int slot = 0; slot < slot_total; slot++)
      for (int index = 0; index < result_queue[slot].size(); index++)
        if (lane_of(result_queue[slot][index].dest) == lane &&
            result_queue[slot][index].state == STATE_REQUIRED)
          result_queue[slot][index].state = STATE_ABORTABLE;
  endfunction

  function automatic int unsigned outstanding_required();
    int unsigned required;
    required = 0;
    for (int stream = 0; stream < stream_count; stream++)
      for (int index = 0; index < chunk_queue[stream].size(); index++)
        if (chunk_queue[stream][index].state == STATE_REQUIRED)
          required++;
    for (int slot = 0; slot < slot_total; slot++)
      for (int index = 0; index < result_queue[slot].size(); index++)
        if (result_queue[slot][index].state == STATE_REQUIRED)
          required++;
    return required;
  endfunction

  // Entries that are not required any more are dropped from the tails
  function automatic void settle_leftovers();
    for (int stream = 0; stream < stream_count; stream++)
      while (chunk_queue[stream].size() != 0 &&
             chunk_queue[stream][chunk_queue[stream].size() - 1].state != STATE_REQUIRED) begin
        void'(chunk_queue[stream].pop_back());
        chunks_pending--;
        chunks_lost++;
      end
    for (int slot = 0; slot < slot_total; slot++)
      while (result_queue[slot].size() != 0 &&
             result_queue[slot][result_queue[slot].size() - 1].state != STATE_REQUIRED) begin
        void'(result_queue[slot].pop_back());
        results_pending--;
        results_lost++;
      end
  endfunction

  function automatic void report_leftovers(int limit);
    int shown;
    shown = 0;
    for (int stream = 0; stream < stream_count; stream++)
      if (chunk_queue[stream].size() != 0 && shown < limit) begin
        fail($sformatf("%0d chunks from lane %0d to dest %0d never left (first sent in cycle %0d)",
                       chunk_queue[stream].size(), stream / 64, stream % 64,
                       chunk_queue[stream][0].sent_cycle));
        shown++;
      end
    for (int slot = 0; slot < slot_total; slot++)
      if (result_queue[slot].size() != 0 && shown < limit) begin
        fail($sformatf("%0d results of slot %03h never left", result_queue[slot].size(), slot));
        shown++;
      end
  endfunction

endpackage
