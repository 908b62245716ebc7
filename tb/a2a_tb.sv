// =============================================================================
// a2a_tb.sv : top-level self-checking testbench
// =============================================================================

`timescale 1ns/1ps

module a2a_tb;

  import a2a_tb_pkg::*;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [11:0] ADDRESS_ID             = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL        = 12'h004;
  localparam logic [11:0] ADDRESS_THRESHOLD      = 12'h008;
  localparam logic [11:0] ADDRESS_FLUSH_TIMER    = 12'h00C;
  localparam logic [11:0] ADDRESS_EXPECTED_COUNT = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS         = 12'h014;
  localparam logic [11:0] ADDRESS_DEST_MAP       = 12'h020;
  localparam logic [11:0] ADDRESS_DROPPED        = 12'h040;
  localparam logic [11:0] ADDRESS_OVERRUN        = 12'h044;
  localparam logic [11:0] ADDRESS_STALE          = 12'h048;
  localparam logic [11:0] ADDRESS_RESULTS        = 12'h04C;
  localparam logic [11:0] ADDRESS_ABORTS         = 12'h050;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ===========================================================================
  // Pins
  // ===========================================================================

  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  logic         ig_up     [4];
  logic         ig_valid  [4];
  logic [127:0] ig_data   [4];
  logic [43:0]  ig_tag    [4];
  logic         ig_ready  [4];
  logic         ig_credit [4];

  logic         eg_up     [4];
  logic         eg_valid  [4];
  logic         eg_sop    [4];
  logic         eg_eop    [4];
  logic [5:0]   eg_dest   [4];
  logic [1:0]   eg_src    [4];
  logic         eg_kind   [4];
  logic [9:0]   eg_slot   [4];
  logic [127:0] eg_data   [4];
  logic         eg_ready  [4];
  logic         eg_credit [4];

  logic [511:0] pt_in_data;
  logic [15:0]  pt_in_ctrl;
  logic [511:0] pt_out_data;
  logic [15:0]  pt_out_ctrl;

  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;

  // ===========================================================================
  // Clocks and watchdog
  // ===========================================================================

  real         period_ns;
  int unsigned watchdog_cycles;

  initial begin
    period_ns = 0.64;
    void'($value$plusargs("period_ns=%f", period_ns));
    watchdog_cycles = 60000;
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    void'($value$plusargs("max_errors=%d", max_errors));
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = !axi_clk;
      cycle++;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      $finish;
    end
    if (errors >= max_errors) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  a2a_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ig0_up        (ig_up[0]),
    .ig0_valid     (ig_valid[0]),
    .ig0_data      (ig_data[0]),
    .ig0_tag       (ig_tag[0]),
    .ig0_ready     (ig_ready[0]),
    .ig0_credit    (ig_credit[0]),
    .ig1_up        (ig_up[1]),
    .ig1_valid     (ig_valid[1]),
    .ig1_data      (ig_data[1]),
    .ig1_tag       (ig_tag[1]),
    .ig1_ready     (ig_ready[1]),
    .ig1_credit    (ig_credit[1]),
    .ig2_up        (ig_up[2]),
    .ig2_valid     (ig_valid[2]),
    .ig2_data      (ig_data[2]),
    .ig2_tag       (ig_tag[2]),
    .ig2_ready     (ig_ready[2]),
    .ig2_credit    (ig_credit[2]),
    .ig3_up        (ig_up[3]),
    .ig3_valid     (ig_valid[3]),
    .ig3_data      (ig_data[3]),
    .ig3_tag       (ig_tag[3]),
    .ig3_ready     (ig_ready[3]),
    .ig3_credit    (ig_credit[3]),
    .eg0_up        (eg_up[0]),
    .eg0_valid     (eg_valid[0]),
    .eg0_sop       (eg_sop[0]),
    .eg0_eop       (eg_eop[0]),
    .eg0_dest      (eg_dest[0]),
    .eg0_src       (eg_src[0]),
    .eg0_kind      (eg_kind[0]),
    .eg0_slot      (eg_slot[0]),
    .eg0_data      (eg_data[0]),
    .eg0_ready     (eg_ready[0]),
    .eg0_credit    (eg_credit[0]),
    .eg1_up        (eg_up[1]),
    .eg1_valid     (eg_valid[1]),
    .eg1_sop       (eg_sop[1]),
    .eg1_eop       (eg_eop[1]),
    .eg1_dest      (eg_dest[1]),
    .eg1_src       (eg_src[1]),
    .eg1_kind      (eg_kind[1]),
    .eg1_slot      (eg_slot[1]),
    .eg1_data      (eg_data[1]),
    .eg1_ready     (eg_ready[1]),
    .eg1_credit    (eg_credit[1]),
    .eg2_up        (eg_up[2]),
    .eg2_valid     (eg_valid[2]),
    .eg2_sop       (eg_sop[2]),
    .eg2_eop       (eg_eop[2]),
    .eg2_dest      (eg_dest[2]),
    .eg2_src       (eg_src[2]),
    .eg2_kind      (eg_kind[2]),
    .eg2_slot      (eg_slot[2]),
    .eg2_data      (eg_data[2]),
    .eg2_ready     (eg_ready[2]),
    .eg2_credit    (eg_credit[2]),
    .eg3_up        (eg_up[3]),
    .eg3_valid     (eg_valid[3]),
    .eg3_sop       (eg_sop[3]),
    .eg3_eop       (eg_eop[3]),
    .eg3_dest      (eg_dest[3]),
    .eg3_src       (eg_src[3]),
    .eg3_kind      (eg_kind[3]),
    .eg3_slot      (eg_slot[3]),
    .eg3_data      (eg_data[3]),
    .eg3_ready     (eg_ready[3]),
    .eg3_credit    (eg_credit[3]),
    .pt_in_data    (pt_in_data),
    .pt_in_ctrl    (pt_in_ctrl),
    .pt_out_data   (pt_out_data),
    .pt_out_ctrl   (pt_out_ctrl),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  // ===========================================================================
  // Lane models, AXI master and pass-through checker
  // ===========================================================================

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    a2a_ingress_sender #(.LANE(lane)) u_sender (
      .clk    (clk),
      .ready  (ig_ready[lane]),
      .credit (ig_credit[lane]),
      .up     (ig_up[lane]),
      .valid  (ig_valid[lane]),
      .data   (ig_data[lane]),
      .tag    (ig_tag[lane])
    );

    a2a_egress_receiver #(.LANE(lane)) u_receiver (
      .clk    (clk),
      .up     (eg_up[lane]),
      .valid  (eg_valid[lane]),
      .sop    (eg_sop[lane]),
      .eop    (eg_eop[lane]),
      .dest   (eg_dest[lane]),
      .src    (eg_src[lane]),
      .kind   (eg_kind[lane]),
      .slot   (eg_slot[lane]),
      .data   (eg_data[lane]),
      .ready  (eg_ready[lane]),
      .credit (eg_credit[lane])
    );
  end

  a2a_axi_master u_axi (
    .clk       (clk),
    .axi_clk   (axi_clk),
    .axi_rst_n (axi_rst_n),
    .awaddr    (s_axi_awaddr),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .wdata     (s_axi_wdata),
    .wstrb     (s_axi_wstrb),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .bresp     (s_axi_bresp),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .araddr    (s_axi_araddr),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready)
  );

  a2a_passthrough_checker u_passthrough (
    .clk      (clk),
    .in_data  (pt_in_data),
    .in_ctrl  (pt_in_ctrl),
    .out_data (pt_out_data),
    .out_ctrl (pt_out_ctrl)
  );

  // ===========================================================================
  // Control outputs must be known once the reset has acted
  // ===========================================================================

  always @(negedge clk) begin
    if (checks_on && rst_n && axi_rst_n) begin
      for (int lane = 0; lane < 4; lane++)
        if ($isunknown({ig_ready[lane], ig_credit[lane], eg_up[lane], eg_valid[lane]}))
          fail($sformatf("unknown lane control output on lane %0d", lane));
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("unknown AXI control output");
    end
  end

  // ===========================================================================
  // AXI access
  // ===========================================================================

  task automatic axi_sync();
    wait (axi_ops.size() == 0 && !axi_busy);
  endtask

  function automatic void axi_write_queued(logic [11:0] address, logic [31:0] data,
                                           logic [1:0] expected = OKAY, logic [3:0] strobe = 4'hF);
    axi_push(1'b1, 1'b0, address, 12'h0, data, strobe, expected, OKAY, 1'b0, 32'h0, "AXI write");
  endfunction

  function automatic void axi_expect_queued(logic [11:0] address, logic [31:0] expected,
                                            string what);
    axi_push(1'b0, 1'b1, address, 12'h0, 32'h0, 4'h0, OKAY, OKAY, 1'b1, expected, what);
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [1:0] expected = OKAY, input logic [3:0] strobe = 4'hF);
    axi_write_queued(address, data, expected, strobe);
    axi_sync();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value,
                          input logic [1:0] expected = OKAY);
    axi_push(1'b0, 1'b1, address, 12'h0, 32'h0, 4'h0, OKAY, expected, 1'b0, 32'h0, "AXI read");
    axi_sync();
    value = axi_last_read_data;
  endtask

  task automatic axi_expect(input logic [11:0] address, input logic [31:0] expected,
                            input string what);
    axi_expect_queued(address, expected, what);
    axi_sync();
  endtask

  // ===========================================================================
  // Configuration helpers
  // ===========================================================================

  int flush_timer = 1024;

  task automatic set_threshold(int value);
    axi_write(ADDRESS_THRESHOLD, 32'(value));
    threshold = value;
    if (value > threshold_cap)
      threshold_cap = value;
  endtask

  task automatic set_flush_timer(int value);
    axi_write(ADDRESS_FLUSH_TIMER, 32'(value));
    flush_timer = value;
  endtask

  task automatic set_control(bit enable);
    axi_write(ADDRESS_CONTROL, {31'b0, enable});
    combine_enable = enable;
  endtask

  task automatic set_expected_count(int value);
    axi_write(ADDRESS_EXPECTED_COUNT, 32'(value));
    expected_count = value;
    plan_expected_count = value;
  endtask

  task automatic set_dest_map(int word, logic [31:0] value);
    axi_write(ADDRESS_DEST_MAP + 12'(4 * word), value);
    dest_map_word[word] = value;
  endtask

  // ===========================================================================
  // Traffic generation
  // ===========================================================================

  localparam int KIND_UNIFORM      = 0;
  localparam int KIND_INORDER      = 1;
  localparam int KIND_RET_DISTINCT = 2;
  localparam int KIND_RET_ALTERNATE = 3;
  localparam int KIND_RET_SAME     = 4;
  localparam int KIND_RET_SPREAD   = 5;
  localparam int KIND_BANK_ZERO    = 6;
  localparam int KIND_ALL_TO_ALL   = 7;
  localparam int KIND_RET_CONTEND  = 8;
  localparam int KIND_ROTATING     = 9;
  localparam int KIND_RET_RANDOM   = 10;

  bit          traffic_on[4];
  int          traffic_kind[4];
  int          return_percent;
  int          dropped_percent;
  int          fill_level = 6;
  int unsigned chunk_serial;
  int unsigned traffic_step[4];
  int          slot_owner[1024];
  int          result_dest_lane[4] = '{0, 1, 2, 3};
  bit          result_lanes_spread;
  int          destination_order[4][64];
  bit          shuffle_order = 1'b1;
  int          result_lane_count = 1;
  int          previous_slot[4];

  function automatic logic [127:0] chunk_data(int lane, int dest);
    chunk_serial++;
    return {$urandom, $urandom, 8'(lane), 8'(dest), 16'($urandom), chunk_serial};
  endfunction

  function automatic void enqueue_dispatch(int lane, int dest);
    ingress_beat_t beat;
    beat.tag = make_tag(TYPE_DISPATCH, 6'(dest), 10'($urandom), 16'($urandom));
    beat.data = chunk_data(lane, dest);
    ring_entries[lane][dest] = (ring_entries[lane][dest] + 1) % 16;
    send_queue[lane].push_back(beat);
  endfunction

  function automatic void enqueue_dropped(int lane);
    ingress_beat_t beat;
    beat.tag = make_tag(TYPE_DROPPED, 6'($urandom), 10'($urandom), 16'($urandom));
    beat.data = {4{$urandom}};
    send_queue[lane].push_back(beat);
  endfunction

  function automatic logic [15:0] random_weight();
    case ($urandom_range(2))
      0: return 16'h3F80;
      1: return 16'hBF80;
      default: return 16'h4000;
    endcase
  endfunction

  function automatic logic [127:0] random_elements();
    logic [127:0] data;
    for (int k = 0; k < 8; k++)
      data[16*k +: 16] = int_to_bf16($urandom_range(30) - 15);
    return data;
  endfunction

  // Results of a slot go to a destination on the requested egress lane
  function automatic int dest_for_lane(int lane);
    int dest;
    for (int attempt = 0; attempt < 4 * destination_count; attempt++) begin
      dest = $urandom_range(63);
      if (lane_of(6'(dest)) == lane)
        return dest;
    end
    return lane;
  endfunction

  // Spread results rotate over the egress lanes, so every slice feeds every lane in turn
  function automatic int result_lane(int lane, int step);
    return result_lanes_spread ? (lane + step) % 4 : result_dest_lane[lane];
  endfunction

  function automatic void enqueue_return(int lane, logic [9:0] slot, int dest);
    ingress_beat_t beat;
    bit generation;
    generation = plan_return(slot);
    slot_owner[slot] = lane;
    beat.tag = make_tag(generation ? TYPE_GEN1 : TYPE_GEN0, 6'(dest), slot, random_weight());
    beat.data = random_elements();
    send_queue[lane].push_back(beat);
  endfunction

  // Fisher-Yates shuffle of one lane's destination order
  function automatic void shuffle_destinations(int lane);
    int pick;
    int held;
    for (int index = destination_count - 1; index > 0; index--) begin
      pick = $urandom_range(index);
      held = destination_order[lane][index];
      destination_order[lane][index] = destination_order[lane][pick];
      destination_order[lane][pick] = held;
    end
  endfunction

  // Every open slot gets the returns that complete it, from its own lane, one slot after another
  function automatic void complete_open_slots();
    bit open;
    do begin
      open = 1'b0;
      for (int slot = 0; slot < slot_total; slot++)
        if (plan_count[slot] != 0) begin
          enqueue_return(slot_owner[slot], 10'(slot), dest_for_lane($urandom_range(3)));
          open = 1'b1;
        end
    end while (open);
  endfunction

  function automatic void enqueue_traffic(int lane);
    int step;
    int dest;
    int pick;
    logic [1:0] slice;
    step = int'(traffic_step[lane]);
    traffic_step[lane]++;
    case (traffic_kind[lane])
      KIND_INORDER:
        enqueue_dispatch(lane, step % 64);
      KIND_ROTATING:
        enqueue_dispatch(lane, (step + lane) % 64);
      // One of 16 slots of the lane's own slice, never the one before, with
      // results on result_lane_count egress lanes from the lane's own
      KIND_RET_RANDOM: begin
        pick = $urandom_range(14);
        if (pick >= previous_slot[lane])
          pick++;
        previous_slot[lane] = pick;
        enqueue_return(lane, {2'(lane), 8'(pick)},
                       dest_for_lane((lane + $urandom_range(result_lane_count - 1)) % 4));
      end
      KIND_ALL_TO_ALL: begin
        if (step % 64 == 0 && shuffle_order)
          shuffle_destinations(lane);
        enqueue_dispatch(lane, destination_order[lane][step % 64]);
      end
      KIND_RET_DISTINCT:
        enqueue_return(lane, {2'(lane), 8'(step % 8)}, dest_for_lane(result_lane(lane, step)));
      KIND_RET_ALTERNATE:
        enqueue_return(lane, {2'(lane), 8'(64 + step % 2)}, dest_for_lane(result_dest_lane[lane]));
      KIND_RET_SAME:
        enqueue_return(lane, {2'(lane), 8'd96}, dest_for_lane(result_dest_lane[lane]));
      KIND_RET_SPREAD: begin
        slice = 2'($urandom_range(3));
        enqueue_return(lane, {slice, 6'($urandom_range(63)), 2'(lane)},
                       dest_for_lane($urandom_range(3)));
      end
      // Lane 0 mixes one return in eight with in-order chunks, the other lanes send returns only, all to slice 1
      KIND_RET_CONTEND: begin
        if (lane != 0)
          enqueue_return(lane, {2'd1, 8'(8 * lane + step % 8)}, dest_for_lane(step % 4));
        else if (step % 8 == 7)
          enqueue_return(lane, {2'd1, 8'((step / 8) % 8)}, dest_for_lane(step % 4));
        else
          enqueue_dispatch(lane, (step - step / 8) % 64);
      end
      KIND_BANK_ZERO: begin
        dest = $urandom_range(63);
        for (int attempt = 0; attempt < destination_count; attempt++)
          if ((ring_entries[lane][(dest + attempt) % 64] + (dest + attempt) % 64) % 4 == 0) begin
            dest = (dest + attempt) % 64;
            break;
          end
        enqueue_dispatch(lane, dest);
      end
      default: begin
        if ($urandom_range(99) < return_percent) begin
          slice = 2'($urandom_range(3));
          enqueue_return(lane, {slice, 6'($urandom_range(63)), 2'(lane)},
                         dest_for_lane($urandom_range(3)));
        end else if ($urandom_range(99) < dropped_percent)
          enqueue_dropped(lane);
        else
          enqueue_dispatch(lane, $urandom_range(63));
      end
    endcase
  endfunction

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      while (traffic_on[lane] && send_queue[lane].size() < fill_level)
        enqueue_traffic(lane);
  end

  // Slot k of a rotating pool starts k returns ahead, so that completions come evenly
  function automatic void stagger_slots(int lane, int kind);
    if (kind == KIND_RET_DISTINCT)
      for (int round = 1; round < 8; round++)
        for (int slot = round; slot < 8; slot++)
          enqueue_return(lane, {2'(lane), 8'(slot)}, dest_for_lane(result_lane(lane, slot)));
    if (kind == KIND_RET_ALTERNATE)
      for (int count = 0; count < 4; count++)
        enqueue_return(lane, {2'(lane), 8'd64}, dest_for_lane(result_dest_lane[lane]));
  endfunction

  task automatic traffic_all(int kind);
    for (int lane = 0; lane < 4; lane++) begin
      traffic_kind[lane] = kind;
      traffic_step[lane] = 0;
      stagger_slots(lane, kind);
      traffic_on[lane] = 1'b1;
    end
  endtask

  task automatic traffic_stop();
    for (int lane = 0; lane < 4; lane++)
      traffic_on[lane] = 1'b0;
  endtask

  // ===========================================================================
  // Waiting and draining
  // ===========================================================================

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_senders_idle(int timeout);
    int waited;
    waited = 0;
    while (send_queue[0].size() + send_queue[1].size() + send_queue[2].size() +
           send_queue[3].size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("senders still hold %0d beats after %0d cycles",
                       send_queue[0].size() + send_queue[1].size() + send_queue[2].size() +
                       send_queue[3].size(), timeout));
        return;
      end
    end
  endtask

  // Stops traffic, completes open slots and waits until every required beat has left
  task automatic drain(int timeout, bit complete_slots = 1'b1);
    int waited;
    traffic_stop();
    if (complete_slots)
      complete_open_slots();
    if (flush_timer == 0 || flush_timer > 64)
      set_flush_timer(64);
    wait_senders_idle(timeout);
    waited = 0;
    while (outstanding_required() != 0) begin
      cycles(8);
      waited += 8;
      if (waited > timeout) begin
        report_leftovers(8);
        return;
      end
    end
    cycles(40);
    settle_leftovers();
    threshold_cap = threshold;
  endtask

  task automatic check_counters(input string what, input int unsigned aborts = 0);
    axi_expect_queued(ADDRESS_DROPPED, expect_dropped, {what, ": DROPPED_BEATS"});
    axi_expect_queued(ADDRESS_OVERRUN, expect_overrun, {what, ": OVERRUN_BEATS"});
    axi_expect_queued(ADDRESS_STALE, expect_stale, {what, ": STALE_RETURNS"});
    axi_expect_queued(ADDRESS_RESULTS, expect_results, {what, ": RESULTS"});
    axi_expect_queued(ADDRESS_ABORTS, aborts, {what, ": EGRESS_ABORTS"});
    axi_expect_queued(ADDRESS_STATUS, open_slots == 0 ? 32'h1 : 32'h0, {what, ": STATUS"});
    axi_sync();
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Ports must show the reset once it has had time to act
  localparam int RESET_ACT_CYCLES = 14;

  task automatic check_core_in_reset(int held);
    if (held < RESET_ACT_CYCLES)
      return;
    for (int lane = 0; lane < 4; lane++) begin
      if (ig_ready[lane] !== 1'b0)
        fail($sformatf("ig%0d_ready not low during core reset", lane));
      if (eg_up[lane] !== 1'b0)
        fail($sformatf("eg%0d_up not low during core reset", lane));
      if (eg_valid[lane] !== 1'b0)
        fail($sformatf("eg%0d_valid not low during core reset", lane));
    end
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
      fail("AXI ready high during core reset");
  endtask

  task automatic core_reset(int length, bit first_access);
    @(negedge clk);
    rst_n <= 1'b0;
    core_reset_begin();
    for (int held = 1; held <= length; held++) begin
      @(negedge clk);
      check_core_in_reset(held);
      if (held == RESET_ACT_CYCLES)
        core_reset_purge();
    end
    rst_n <= 1'b1;
    flush_timer = 1024;
    if (first_access)
      axi_expect(ADDRESS_CONTROL, 32'h0, "first access after core reset");
  endtask

  task automatic axi_reset(int length);
    @(negedge clk);
    axi_rst_n <= 1'b0;
    repeat (length) @(negedge clk);
    axi_rst_n <= 1'b1;
  endtask

  // ===========================================================================
  // Throughput windows
  // ===========================================================================

  int unsigned window_sent[4];
  int unsigned window_slice[4];
  int unsigned window_egress[4];

  task automatic measure(int warmup, int window);
    int unsigned sent_start[4];
    int unsigned slice_start[4];
    int unsigned egress_start[4];
    cycles(warmup);
    sent_start = sent_beats;
    slice_start = sent_returns_to_slice;
    egress_start = receiver_beats;
    cycles(window);
    for (int lane = 0; lane < 4; lane++) begin
      window_sent[lane] = sent_beats[lane] - sent_start[lane];
      window_slice[lane] = sent_returns_to_slice[lane] - slice_start[lane];
      window_egress[lane] = receiver_beats[lane] - egress_start[lane];
    end
  endtask

  function automatic int unsigned milli(int unsigned count, int window);
    return (count * 1000) / window;
  endfunction

  // ===========================================================================
  // test=workload
  // ===========================================================================

  // Random DEST_MAP with exactly 16 destinations on every egress lane
  task automatic set_balanced_dest_map();
    int lane_of_dest[64];
    int pick;
    int held;
    logic [31:0] word;
    for (int dest = 0; dest < destination_count; dest++)
      lane_of_dest[dest] = dest % 4;
    for (int index = destination_count - 1; index > 0; index--) begin
      pick = $urandom_range(index);
      held = lane_of_dest[index];
      lane_of_dest[index] = lane_of_dest[pick];
      lane_of_dest[pick] = held;
    end
    for (int index = 0; index < 4; index++) begin
      word = '0;
      for (int entry = 0; entry < 16; entry++)
        word[2*entry +: 2] = 2'(lane_of_dest[16*index + entry]);
      set_dest_map(index, word);
    end
  endtask

  task automatic test_workload();
    int unsigned total;
    int unsigned rate;

    // Reset map (lane d mod 4), and each lane visiting all 64 destinations
    // in ascending order from its own starting point
    shuffle_order = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      for (int dest = 0; dest < destination_count; dest++)
        destination_order[lane][dest] = (dest + 16 * lane) % destination_count;

    traffic_all(KIND_ALL_TO_ALL);
    measure(1000, 3000);
    total = window_sent[0] + window_sent[1] + window_sent[2] + window_sent[3];
    rate = milli(total, 3000);
    $display("workload: all-to-all beats per lane %0d %0d %0d %0d in 3000 cycles", window_sent[0],
             window_sent[1], window_sent[2], window_sent[3]);
    $display("FIGURE dispatch_milli_beats_per_cycle %0d", rate);
    if (rate < 4000)
      fail($sformatf("dispatch sustains %0d milli-beats per cycle, below 4000", rate));

    // A fresh random order every 64 chunks, for information only
    shuffle_order = 1'b1;
    measure(1000, 3000);
    total = window_sent[0] + window_sent[1] + window_sent[2] + window_sent[3];
    $display("workload: shuffled beats per lane %0d %0d %0d %0d in 3000 cycles", window_sent[0],
             window_sent[1], window_sent[2], window_sent[3]);
    $display("FIGURE dispatch_shuffled_milli_beats_per_cycle %0d", milli(total, 3000));

    // Independent random destinations, same map, for information only
    for (int lane = 0; lane < 4; lane++)
      traffic_kind[lane] = KIND_UNIFORM;
    measure(1000, 3000);
    total = window_sent[0] + window_sent[1] + window_sent[2] + window_sent[3];
    $display("workload: random beats per lane %0d %0d %0d %0d in 3000 cycles", window_sent[0],
             window_sent[1], window_sent[2], window_sent[3]);
    $display("FIGURE dispatch_random_milli_beats_per_cycle %0d", milli(total, 3000));
    drain(4000);
    check_counters("workload");
  endtask

  // ===========================================================================
  // test=inorder
  // ===========================================================================

  // Destination d on egress lane (d + turn) mod 4
  localparam logic [31:0] ROTATED_DEST_MAP[4] = '{32'hE4E4_E4E4, 32'h3939_3939, 32'h4E4E_4E4E,
                                                  32'h9393_9393};

  task automatic test_inorder();
    int unsigned rate;
    set_flush_timer(0);
    traffic_all(KIND_INORDER);
    measure(1000, 2000);
    rate = milli(window_sent[0] + window_sent[1] + window_sent[2] + window_sent[3], 2000);
    $display("inorder: %0d milli-beats per cycle with destinations 0 to 63 in turn", rate);
    if (rate < 4000)
      fail($sformatf("in-order destinations reach only %0d milli-beats per cycle", rate));
    drain(3000);
    check_counters("inorder");

    // Every chunk is read right after its write
    core_reset(16, 1'b1);
    set_threshold(1);
    for (int dest = 0; dest < destination_count; dest++)
      enqueue_dispatch(0, dest);
    drain(2000);

    // Every ring of every slice leaves on every egress lane, from a head in
    // the lower half of the ring
    for (int turn = 0; turn < 4; turn++) begin
      for (int word = 0; word < 4; word++)
        set_dest_map(word, ROTATED_DEST_MAP[turn]);
      for (int dest = 0; dest < destination_count; dest++)
        for (int lane = 0; lane < 4; lane++)
          enqueue_dispatch(lane, dest);
      drain(2000);
    end
    for (int word = 0; word < 4; word++)
      set_dest_map(word, ROTATED_DEST_MAP[0]);
    check_counters("inorder threshold 1");

    closing_runs();
    check_counters("inorder closing");
    rotating_rate();
    check_counters("inorder rotating");
  endtask

  // With the timer off every packet holds exactly THRESHOLD chunks. A ring
  // of slice 0 gets a burst of THRESHOLD chunks, 2 to 9 idle cycles and a
  // burst of twice as many, while the first run is read, starting at ring
  // 21 and at a head in each bank. Every lane then sends two runs to each of
  // eight destinations in a random order, at every THRESHOLD from 2 to 15.
  // Each step drains before THRESHOLD changes, because a run keeps the
  // length it closed with.
  task automatic closing_runs();
    int bursts[3] = '{4, 8, 12};
    int order[$];
    int dest;
    bit ok;
    set_flush_timer(0);
    foreach (bursts[index])
      for (int bank = 0; bank < 4; bank++)
        for (int gap = 2; gap <= 9; gap++) begin
          set_threshold(bursts[index]);
          dispatch_length_required = bursts[index];
          dest = 21;
          for (int step = 0; step < destination_count && (ring_entries[0][dest] + dest) % 4 != bank; step++)
            dest = (dest + 1) % destination_count;
          repeat (bursts[index])
            enqueue_dispatch(0, dest);
          cycles(bursts[index] + gap);
          repeat (2 * bursts[index])
            enqueue_dispatch(0, dest);
          wait_senders_idle(1000);
          wait_chunks_left(300, ok);
          if (!ok)
            fail($sformatf("closing: THRESHOLD %0d with the timer off holds back %0d chunks of ring %0d",
                           bursts[index], chunks_pending, dest));
        end

    for (int run_length = 2; run_length <= 15; run_length++) begin
      set_threshold(run_length);
      dispatch_length_required = run_length;
      for (int lane = 0; lane < 4; lane++) begin
        order.delete();
        for (int index = 0; index < 8; index++)
          for (int chunk = 0; chunk < 2 * run_length; chunk++)
            order.push_back((8 * lane + 17 * index + run_length) % destination_count);
        order.shuffle();
        foreach (order[index])
          enqueue_dispatch(lane, order[index]);
      end
      wait_senders_idle(2000);
      wait_chunks_left(600, ok);
      if (!ok)
        fail($sformatf("closing: THRESHOLD %0d with the timer off holds back %0d chunks of mixed traffic",
                       run_length, chunks_pending));
    end
    dispatch_length_required = 0;
    set_threshold(8);
    drain(2000);
  endtask

  // Lane n sends destination (k + n) mod 64 in cycle k. The rings absorb an
  // egress shortfall for about 2,000 cycles before they stop the ingress
  // lanes, so the window opens only after that.
  task automatic rotating_rate();
    localparam int WINDOW = 1000;
    int unsigned rate;
    set_threshold(7);
    set_flush_timer(0);
    traffic_all(KIND_ROTATING);
    measure(3000, WINDOW);
    rate = milli(window_sent[0] + window_sent[1] + window_sent[2] + window_sent[3], WINDOW);
    $display("inorder: rotating destinations at THRESHOLD 7 take %0d and send %0d milli-beats per cycle",
             rate, milli(window_egress[0] + window_egress[1] + window_egress[2] + window_egress[3],
                         WINDOW));
    if (rate < 4000)
      fail($sformatf("rotating destinations at THRESHOLD 7 reach only %0d milli-beats per cycle", rate));
    drain(3000);
    set_threshold(8);
  endtask

  // ===========================================================================
  // test=combine
  // ===========================================================================

  logic [191:0] combine_ops[0:1023];
  logic [159:0] combine_results[0:1023];

  task automatic barrier(string what);
    int waited;
    wait_senders_idle(2000);
    waited = 0;
    while (results_pending != 0 && waited < 2000) begin
      cycles(4);
      waited += 4;
    end
    if (results_pending != 0)
      report_leftovers(4);
    cycles(30);
    axi_expect(ADDRESS_STATUS, open_slots == 0 ? 32'h1 : 32'h0, {what, ": STATUS"});
  endtask

  task automatic run_combine_vectors();
    logic [191:0] operation;
    logic [159:0] result;
    logic [11:0] argument;
    int lane;
    ingress_beat_t beat;
    int index;
    for (int slot = 0; slot < slot_total; slot++) begin
      file_result_data[slot].delete();
      file_result_dest[slot].delete();
    end
    for (int line = 0; line < slot_total; line++)
      combine_results[line] = '0;
    $readmemh("tests/cases/combine_results.hex", combine_results);
    $readmemh("tests/cases/combine_ops.hex", combine_ops);
    for (int line = 0; line < slot_total && combine_results[line][128] === 1'b1; line++) begin
      result = combine_results[line];
      file_result_data[result[159:150]].push_back(result[127:0]);
      file_result_dest[result[159:150]].push_back(result[149:144]);
    end
    if (combine_ops[0][191:188] !== 4'h5)
      fail("tests/cases/combine_ops.hex is missing or malformed");

    file_mode = 1'b1;
    index = 0;
    forever begin
      operation = combine_ops[index];
      index++;
      argument = operation[183:172];
      lane = int'(operation[187:184]);
      case (operation[191:188])
        4'h1: set_expected_count(int'(argument));
        4'h2: begin
          beat.tag = operation[171:128];
          beat.data = operation[127:0];
          send_queue[lane].push_back(beat);
          if (send_queue[lane].size() > 16)
            wait_senders_idle(1000);
        end
        4'h3: barrier("combine vectors");
        4'h4: begin
          if (expect_stale != 32'(argument))
            fail($sformatf("bench counts %0d stale returns, the model %0d", expect_stale, argument));
          axi_expect(ADDRESS_STALE, 32'(argument), "combine vectors: STALE_RETURNS");
          axi_write(ADDRESS_STALE, 32'h0);
          expect_stale = 0;
        end
        4'h5: set_control(argument[0]);
        4'hF: break;
        default: begin
          fail($sformatf("combine vectors: bad operation at line %0d", index - 1));
          break;
        end
      endcase
      if (index >= 1024)
        break;
    end
    for (int slot = 0; slot < slot_total; slot++)
      if (file_result_data[slot].size() != 0)
        fail($sformatf("model result of slot %03h never completed in the bench", slot));
    file_mode = 1'b0;
    sync_plan();
  endtask

  task automatic test_combine();
    int unsigned distinct[4];
    int unsigned alternate[4];
    int unsigned same[4];
    int unsigned lowest;
    int lanes;
    int expected_same;
    localparam int WINDOW = 1000;

    run_combine_vectors();
    check_counters("combine vectors");

    // Rates at eight returns a slot, each lane feeding its own slice
    set_expected_count(8);
    set_control(1'b1);
    traffic_all(KIND_RET_DISTINCT);
    measure(300, WINDOW);
    distinct = window_slice;
    drain(3000);
    traffic_all(KIND_RET_ALTERNATE);
    measure(300, WINDOW);
    alternate = window_slice;
    drain(3000);
    traffic_all(KIND_RET_SAME);
    measure(300, WINDOW);
    same = window_slice;
    drain(3000);

    lowest = 1000;
    for (int slice = 0; slice < 4; slice++) begin
      $display("combine: slice %0d accepts %0d %0d %0d milli-returns per cycle (distinct, alternating, same slot)",
               slice, milli(distinct[slice], WINDOW), milli(alternate[slice], WINDOW),
               milli(same[slice], WINDOW));
      if (milli(distinct[slice], WINDOW) < lowest)
        lowest = milli(distinct[slice], WINDOW);
      if (milli(alternate[slice], WINDOW) < lowest)
        lowest = milli(alternate[slice], WINDOW);
    end

    // Lane count as built, from the design's package
    lanes = a2a_pkg::COMBINE_LANES;
    $display("FIGURE combine_lanes %0d", lanes);
    $display("FIGURE combine_milli_beats_per_cycle %0d", lowest);
    if (lanes < 2 || lanes > 8)
      fail($sformatf("COMBINE_LANES is %0d, outside 2 to 8", lanes));
    if (lowest < 125 * lanes)
      fail($sformatf("combine accepts %0d milli-returns per cycle at %0d lanes, below %0d", lowest,
                     lanes, 125 * lanes));

    // Back to back to one slot costs one more cycle than a return otherwise takes
    expected_same = 1000 * lanes / (8 + lanes);
    for (int slice = 0; slice < 4; slice++)
      if (milli(same[slice], WINDOW) + 10 < expected_same ||
          milli(same[slice], WINDOW) > expected_same + 10)
        fail($sformatf("slice %0d takes same-slot returns at %0d milli, expected %0d", slice,
                       milli(same[slice], WINDOW), expected_same));

    // Returns from every lane spread over every slice
    traffic_all(KIND_RET_SPREAD);
    measure(300, WINDOW);
    $display("combine: spread returns accepted per slice %0d %0d %0d %0d milli-returns per cycle",
             milli(window_slice[0], WINDOW), milli(window_slice[1], WINDOW),
             milli(window_slice[2], WINDOW), milli(window_slice[3], WINDOW));
    drain(6000);
    check_counters("combine rates");

    // A return that loses slice 1's port to another lane must not hold up
    // the dispatch chunks behind it, which the allocator's second iteration
    // moves in the same cycle. Lane 0 must then take a beat in every cycle.
    traffic_all(KIND_RET_CONTEND);
    measure(300, WINDOW);
    $display("combine: lanes 0 to 3 beside a busy return port take %0d %0d %0d %0d milli-beats per cycle",
             milli(window_sent[0], WINDOW), milli(window_sent[1], WINDOW),
             milli(window_sent[2], WINDOW), milli(window_sent[3], WINDOW));
    if (window_sent[0] != WINDOW)
      fail($sformatf("combine: lane 0 takes %0d milli-beats per cycle beside a busy return port, expected 1000",
                     milli(window_sent[0], WINDOW)));
    drain(6000);
    check_counters("combine contended port");
  endtask

  // Each lane sends returns to 16 slots of its own slice in random order,
  // never one slot twice in a row, with results on one, two or four egress
  // lanes. Receivers of 16 entries return every credit at once.
  task automatic combine_result_lanes();
    localparam int WINDOW = 300;
    int spreads[3] = '{1, 2, 4};
    int counts[3] = '{2, 4, 8};
    int unsigned rate;
    int unsigned lowest;
    for (int lane = 0; lane < 4; lane++) begin
      receiver_depth[lane] = 16;
      receiver_in_reset[lane] = 1'b1;
    end
    cycles(8);
    for (int lane = 0; lane < 4; lane++)
      receiver_in_reset[lane] = 1'b0;

    foreach (spreads[spread])
      foreach (counts[count]) begin
        set_expected_count(counts[count]);
        result_lane_count = spreads[spread];
        traffic_all(KIND_RET_RANDOM);
        measure(150, WINDOW);
        lowest = 1000;
        for (int slice = 0; slice < 4; slice++) begin
          rate = milli(window_slice[slice], WINDOW);
          lowest = rate < lowest ? rate : lowest;
        end
        $display("combine: results on %0d lanes, EXPECTED_COUNT %0d: slices accept %0d %0d %0d %0d milli-returns per cycle",
                 spreads[spread], counts[count], milli(window_slice[0], WINDOW),
                 milli(window_slice[1], WINDOW), milli(window_slice[2], WINDOW),
                 milli(window_slice[3], WINDOW));
        if (lowest < 125 * a2a_pkg::COMBINE_LANES)
          fail($sformatf("combine: a slice accepts %0d milli-returns per cycle with results on %0d lanes at EXPECTED_COUNT %0d, expected %0d",
                         lowest, spreads[spread], counts[count], 125 * a2a_pkg::COMBINE_LANES));
        drain(3000);
      end
    result_lane_count = 1;
    for (int lane = 0; lane < 4; lane++)
      receiver_depth[lane] = 64;
    check_counters("combine result lanes");
  endtask

  // ===========================================================================
  // test=latency
  // ===========================================================================

  task automatic wait_received(int unsigned count_before, int timeout, output bit ok);
    int waited;
    waited = 0;
    ok = 1'b1;
    while (chunks_received == count_before) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        ok = 1'b0;
        return;
      end
    end
  endtask

  // First ring of a slice whose next entry lies in the given bank, on a lane other than avoid_lane
  function automatic int ring_in_bank(int slice, int bank, int avoid_lane);
    for (int dest = 0; dest < destination_count; dest++)
      if ((ring_entries[slice][dest] + dest) % 4 == bank && lane_of(6'(dest)) != avoid_lane)
        return dest;
    return -1;
  endfunction

  // A write must keep its latency while the slice reads another bank in the
  // same cycle, because the two accesses do not contend. The read is a
  // one-beat packet held for a credit, and its credit is released at several
  // offsets around the write, so that the read meets the write's bank
  // arbitration in one of them.
  task automatic write_beside_read(input int lone_latency[4][4], input int read_latency[4][4]);
    localparam int OFFSETS = 3;
    int read_dest;
    int write_dest;
    int read_lane;
    int write_lane;
    int unsigned count_before;
    int write_end_to_end;
    int read_measured;
    int checked;

    // Lane by bits 3:2 of the destination, so that rings of every bank lie on every lane
    for (int word = 0; word < 4; word++)
      set_dest_map(word, 32'hFFAA_5500);
    hold_egress_credits();
    checked = 0;
    for (int slice = 0; slice < 4; slice++)
      for (int write_bank = 0; write_bank < 4; write_bank++)
        for (int read_bank = 0; read_bank < 4; read_bank++)
          for (int offset = 0; offset < OFFSETS; offset++) begin
            if (read_bank == write_bank)
              continue;
            read_dest = ring_in_bank(slice, read_bank, -1);
            read_lane = read_dest < 0 ? -1 : lane_of(6'(read_dest));
            write_dest = ring_in_bank(slice, write_bank, read_lane);
            if (read_dest < 0 || write_dest < 0) begin
              fail($sformatf("latency: slice %0d has no ring pair for banks %0d and %0d", slice,
                             read_bank, write_bank));
              return;
            end
            write_lane = lane_of(6'(write_dest));

            // Read packet closed and waiting, one credit ready for the write's packet
            count_before = chunks_received;
            enqueue_dispatch(slice, read_dest);
            receiver_credit_release[write_lane] = 1;
            cycles(16);

            enqueue_dispatch(slice, write_dest);
            cycles(offset + 1);
            receiver_credit_release[read_lane] = 1;
            for (int waited = 0; chunks_received < count_before + 2 && waited < 100; waited++)
              @(posedge clk);
            if (chunks_received < count_before + 2) begin
              fail($sformatf("latency: slice %0d write to bank %0d beside a read of bank %0d never left",
                             slice, write_bank, read_bank));
              return;
            end
            write_end_to_end = int'(receiver_first_sop_cycle[write_lane] - last_sent_cycle[slice]);
            read_measured = int'(receiver_first_sop_cycle[read_lane] -
                                 receiver_last_credit_cycle[read_lane]) - 2;
            if (write_end_to_end != lone_latency[slice][write_bank])
              fail($sformatf("latency: slice %0d write to bank %0d beside a read of bank %0d takes %0d cycles end to end, %0d alone",
                             slice, write_bank, read_bank, write_end_to_end,
                             lone_latency[slice][write_bank]));
            if (read_measured != read_latency[slice][read_bank])
              fail($sformatf("latency: slice %0d read of bank %0d beside a write to bank %0d takes %0d cycles, %0d alone",
                             slice, read_bank, write_bank, read_measured,
                             read_latency[slice][read_bank]));
            checked++;
            cycles(4);
          end
    $display("latency: %0d writes checked beside a read of another bank of their slice", checked);
    for (int lane = 0; lane < 4; lane++)
      receiver_credit_hold[lane] = 1'b0;
    for (int word = 0; word < 4; word++)
      set_dest_map(word, 32'hE4E4_E4E4);
  endtask

  task automatic test_latency();
    int read_latency[4][4];
    int lone_latency[4][4];
    int write_latency[4][4][4];
    int read_max;
    int read_min;
    int write_max;
    int write_min;
    int dest;
    int lane;
    int unsigned count_before;
    int unsigned credit_cycle;
    bit ok;

    // Receivers hold their credits from the start, so every packet waits for one
    set_threshold(1);
    threshold_cap = 1;
    for (int slice = 0; slice < 4; slice++)
      for (int bank = 0; bank < 4; bank++) begin
        dest = bank;
        lane = lane_of(6'(dest));
        if ((ring_entries[slice][dest] + dest) % 4 != bank)
          fail("latency: ring entry does not map to the bank under test");
        count_before = chunks_received;
        enqueue_dispatch(slice, dest);
        cycles(60);
        if (chunks_received != count_before)
          fail("latency: a packet left without a credit");
        receiver_credit_release[lane] = 1;
        credit_cycle = 0;
        wait_received(count_before, 200, ok);
        if (!ok) begin
          fail($sformatf("latency: slice %0d bank %0d never left after its credit", slice, bank));
          return;
        end
        credit_cycle = receiver_last_credit_cycle[lane];
        read_latency[slice][bank] = int'(receiver_first_sop_cycle[lane] - credit_cycle) - 2;
        cycles(5);
      end

    // Write latency from the end-to-end time of a fresh ring. Each bank is
    // written at four phases one cycle apart, because the latency must not
    // depend on the cycle in which a write arrives.
    for (int lane_index = 0; lane_index < 4; lane_index++)
      receiver_credit_hold[lane_index] = 1'b0;
    cycles(100);
    for (int phase = 0; phase < 4; phase++)
      for (int slice = 0; slice < 4; slice++)
        for (int bank = 0; bank < 4; bank++) begin
          dest = 4 + 4 * phase + bank;
          if ((ring_entries[slice][dest] + dest) % 4 != bank)
            fail("latency: ring entry does not map to the bank under test");
          count_before = chunks_received;
          enqueue_dispatch(slice, dest);
          wait_received(count_before, 200, ok);
          if (!ok) begin
            fail($sformatf("latency: slice %0d bank %0d chunk never left", slice, bank));
            return;
          end

          // Closed one cycle after the write, granted three later, then the read path
          write_latency[phase][slice][bank] = int'(last_chunk_latency) - 4 -
                                              read_latency[slice][bank];
          if (phase == 0) begin
            lone_latency[slice][bank] = int'(last_chunk_latency);
            $display("latency: slice %0d bank %0d end-to-end %0d, read %0d, write %0d", slice,
                     bank, last_chunk_latency, read_latency[slice][bank],
                     write_latency[phase][slice][bank]);
          end else if (write_latency[phase][slice][bank] != write_latency[0][slice][bank])
            $display("latency: slice %0d bank %0d write %0d at phase %0d", slice, bank,
                     write_latency[phase][slice][bank], phase);
          cycles(4 + phase);
        end

    read_max = 0;
    read_min = 1000;
    write_max = 0;
    write_min = 1000;
    foreach (read_latency[slice, bank]) begin
      read_max = read_latency[slice][bank] > read_max ? read_latency[slice][bank] : read_max;
      read_min = read_latency[slice][bank] < read_min ? read_latency[slice][bank] : read_min;
    end
    foreach (write_latency[phase, slice, bank]) begin
      write_max = write_latency[phase][slice][bank] > write_max ?
                  write_latency[phase][slice][bank] : write_max;
      write_min = write_latency[phase][slice][bank] < write_min ?
                  write_latency[phase][slice][bank] : write_min;
    end
    $display("FIGURE write_latency_cycles %0d", write_max);
    $display("FIGURE write_latency_spread_cycles %0d", write_max - write_min);
    $display("FIGURE read_latency_cycles %0d", read_max);
    $display("FIGURE read_latency_spread_cycles %0d", read_max - read_min);
    if (write_max > 7 || write_min < 1)
      fail($sformatf("write latency %0d to %0d cycles, bound 7", write_min, write_max));
    if (read_max > 9 || read_min < 1)
      fail($sformatf("read latency %0d to %0d cycles, bound 9", read_min, read_max));
    if (write_max != write_min || read_max != read_min)
      fail("latency differs between banks");
    write_beside_read(lone_latency, read_latency);
    drain(1000);
    check_counters("latency");

    // Pass-through across both resets
    traffic_all(KIND_UNIFORM);
    cycles(100);
    core_reset(20, 1'b1);
    cycles(100);
    axi_reset(20);
    axi_expect(ADDRESS_ID, 32'hA2A00001, "first access after AXI reset");
    cycles(100);
    drain(2000);
    if (u_passthrough.checked < 500)
      fail("pass-through checked on too few cycles");
    $display("FIGURE passthrough_latency_cycles %0d", u_passthrough.latency);
    check_counters("latency resets");
  endtask

  // ===========================================================================
  // test=onebeat
  // ===========================================================================

  // Egress receivers go through a short reset, so that the engine forgets their credits
  task automatic hold_egress_credits();
    for (int lane = 0; lane < 4; lane++) begin
      receiver_credit_hold[lane] = 1'b1;
      receiver_credit_release[lane] = 0;
      receiver_in_reset[lane] = 1'b1;
    end
    cycles(8);
    for (int lane = 0; lane < 4; lane++)
      receiver_in_reset[lane] = 1'b0;
    cycles(4);
  endtask

  // Releases held credits and measures once every lane has started
  task automatic release_egress_credits(int window, int warmup = 12);
    int unsigned count_before[4];
    count_before = receiver_beats;
    for (int lane = 0; lane < 4; lane++)
      receiver_credit_hold[lane] = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      while (receiver_beats[lane] == count_before[lane])
        @(posedge clk);
    measure(warmup, window);
  endtask

  task automatic test_onebeat();
    localparam int WINDOW = 150;

    // Uniform backlog of one-beat packets, 48 per slice and egress lane
    set_threshold(1);
    threshold_cap = 1;
    for (int chunk = 0; chunk < 3 * destination_count; chunk++)
      for (int lane = 0; lane < 4; lane++)
        enqueue_dispatch(lane, (chunk % 4) + 4 * ((chunk / 4) % 16));
    wait_senders_idle(2000);
    cycles(80);
    release_egress_credits(WINDOW);
    for (int lane = 0; lane < 4; lane++) begin
      $display("onebeat: egress %0d carries %0d dispatch beats in %0d cycles of backlog", lane,
               window_egress[lane], WINDOW);
      if (window_egress[lane] != WINDOW)
        fail($sformatf("egress %0d idles under a backlog of one-beat packets", lane));
    end
    drain(2000);

    // Backlog of one-beat results, every slice rotating over every egress lane
    set_control(1'b1);
    set_expected_count(1);
    hold_egress_credits();
    result_lanes_spread = 1'b1;
    traffic_all(KIND_RET_DISTINCT);
    cycles(150);

    // The per-lane result queues refill from the returns in flight, so the
    // window opens once the start of the stream has passed.
    release_egress_credits(WINDOW, 300);
    for (int lane = 0; lane < 4; lane++) begin
      $display("onebeat: egress %0d carries %0d result beats in %0d cycles of backlog", lane,
               window_egress[lane], WINDOW);
      if (window_egress[lane] != WINDOW)
        fail($sformatf("egress %0d idles under a backlog of one-beat results", lane));
    end
    drain(2000);

    // Every result of a slice on one lane, for information
    result_lanes_spread = 1'b0;
    traffic_all(KIND_RET_DISTINCT);
    measure(200, 300);
    for (int lane = 0; lane < 4; lane++)
      $display("onebeat: slice %0d with every result on egress %0d takes %0d returns and sends %0d results in 300 cycles",
               lane, result_dest_lane[lane], window_slice[lane], window_egress[lane]);
    drain(2000);
    check_counters("onebeat");
    uniform_backlogs();
    result_runs();
  endtask

  // Every ingress lane fills every ring of its slice with two closed runs,
  // in random order, while receivers of 32 entries hold their credits. Once
  // they return them, every egress lane must carry a beat in every cycle of
  // a window of 48 x THRESHOLD cycles, which the backlog covers.
  task automatic uniform_backlogs();
    int lengths[4] = '{3, 5, 6, 7};
    int order[$];
    int window;
    int idle;
    for (int lane = 0; lane < 4; lane++)
      receiver_depth[lane] = 32;
    foreach (lengths[index]) begin
      set_flush_timer(0);
      set_threshold(lengths[index]);
      hold_egress_credits();
      for (int lane = 0; lane < 4; lane++) begin
        order.delete();
        for (int dest = 0; dest < destination_count; dest++)
          for (int chunk = 0; chunk < 2 * lengths[index]; chunk++)
            order.push_back(dest);
        order.shuffle();
        foreach (order[entry])
          enqueue_dispatch(lane, order[entry]);
      end
      wait_senders_idle(3000);
      cycles(40);
      window = 48 * lengths[index];
      release_egress_credits(window);
      idle = 0;
      for (int lane = 0; lane < 4; lane++)
        idle += window - int'(window_egress[lane]);
      $display("onebeat: runs of %0d leave %0d of %0d lane-cycles idle under a uniform backlog",
               lengths[index], idle, 4 * window);
      if (idle != 0)
        fail($sformatf("egress lanes idle in %0d of %0d lane-cycles under a uniform backlog of runs of %0d",
                       idle, 4 * window, lengths[index]));
      drain(3000);
    end
    for (int lane = 0; lane < 4; lane++)
      receiver_depth[lane] = 64;
    set_threshold(8);
    check_counters("onebeat uniform backlogs");
  endtask

  // Every slice queues 16 results for one egress lane while the lane holds
  // its credits, in runs of one destination, each run to a different
  // destination from the one before. The first four runs are single
  // results, so they fill the four offers that can wait for a grant before
  // any longer run is complete. Every later offer is built from the full
  // store after the credits return, and each run must leave as packets of
  // min(THRESHOLD, 4) beats and a remainder, in completion order. Slice n
  // sends to egress lane (n + r) mod 4 in rotation r, at THRESHOLD 2 and at
  // one larger THRESHOLD, so that every slice and lane pair sees both.
  task automatic result_runs();
    int thresholds[8] = '{4, 2, 3, 2, 8, 2, 3, 2};
    int later_runs[8][5] = '{'{3, 1, 2, 4, 2}, '{3, 1, 2, 4, 2}, '{2, 4, 1, 3, 2},
                             '{3, 1, 2, 4, 2}, '{5, 1, 2, 4, 0}, '{3, 1, 2, 4, 2},
                             '{2, 4, 1, 3, 2}, '{3, 1, 2, 4, 2}};
    int runs[$];
    int lane_dests[$];
    int expected_lengths[4][$];
    int expected_dests[4][$];
    logic [9:0] expected_slots[4][$];
    int rotation;
    int slice;
    int cap;
    int dest;
    int serial;
    int waited;
    string what;
    string seen[4];
    string expected;
    string line;

    set_control(1'b1);
    set_expected_count(1);
    foreach (thresholds[index]) begin
      rotation = index / 2;
      what = $sformatf("result runs at THRESHOLD %0d from slice n to egress (n + %0d) mod 4",
                       thresholds[index], rotation);
      set_threshold(thresholds[index]);
      threshold_cap = thresholds[index];
      cap = thresholds[index] < 4 ? thresholds[index] : 4;
      hold_egress_credits();

      // Returns and expected packets
      for (int lane = 0; lane < 4; lane++) begin
        slice = (lane + 4 - rotation) % 4;
        lane_dests.delete();
        for (int candidate = 0; candidate < destination_count; candidate++)
          if (lane_of(6'(candidate)) == lane && lane_dests.size() < 2 + lane % 2)
            lane_dests.push_back(candidate);
        runs = '{1, 1, 1, 1};
        for (int position = 0; position < 5; position++)
          if (later_runs[index][(position + lane) % 5] != 0)
            runs.push_back(later_runs[index][(position + lane) % 5]);
        expected_lengths[lane].delete();
        expected_dests[lane].delete();
        expected_slots[lane].delete();
        serial = 0;
        foreach (runs[run]) begin
          dest = lane_dests[run % lane_dests.size()];
          for (int result = 0; result < runs[run]; result++) begin
            expected_slots[lane].push_back({2'(slice), 8'(128 + 16 * index + serial)});
            enqueue_return(slice, {2'(slice), 8'(128 + 16 * index + serial)}, dest);
            serial++;
          end
          for (int left = runs[run]; left > 0; left -= cap) begin
            expected_lengths[lane].push_back(left < cap ? left : cap);
            expected_dests[lane].push_back(dest);
          end
        end
      end
      wait_senders_idle(500);
      cycles(40);

      // Release and log
      for (int lane = 0; lane < 4; lane++) begin
        packet_length_log[lane].delete();
        result_slot_log[lane].delete();
      end
      packet_log_on = 1'b1;
      for (int lane = 0; lane < 4; lane++)
        receiver_credit_hold[lane] = 1'b0;
      waited = 0;
      while (results_pending != 0 && waited < 500) begin
        @(posedge clk);
        waited++;
      end
      cycles(4);
      packet_log_on = 1'b0;
      if (results_pending != 0)
        report_leftovers(4);

      // Packets and slot order on each lane
      for (int lane = 0; lane < 4; lane++) begin
        slice = (lane + 4 - rotation) % 4;
        seen[lane] = "";
        line = "";
        for (int packet = 0; packet < packet_length_log[lane].size(); packet++) begin
          seen[lane] = $sformatf("%s %0d", seen[lane], packet_length_log[lane][packet][12:8]);
          line = $sformatf("%s %0d/%0d", line, packet_length_log[lane][packet][12:8],
                           packet_length_log[lane][packet][5:0]);
          if (packet_length_log[lane][packet][7:6] != 2'(slice))
            fail($sformatf("%s: egress %0d got a packet from slice %0d", what, lane,
                           packet_length_log[lane][packet][7:6]));
        end
        expected = "";
        for (int packet = 0; packet < expected_lengths[lane].size(); packet++)
          expected = $sformatf("%s %0d/%0d", expected, expected_lengths[lane][packet],
                               expected_dests[lane][packet]);
        if (line != expected)
          fail($sformatf("%s: egress %0d sent packets (beats/dest)%s, expected%s", what, lane, line,
                         expected));
        for (int position = 0; position < expected_slots[lane].size(); position++)
          if (position >= result_slot_log[lane].size() ||
              result_slot_log[lane][position] != expected_slots[lane][position]) begin
            fail($sformatf("%s: result %0d on egress %0d is not slot %03h, the next to complete",
                           what, position, lane, expected_slots[lane][position]));
            break;
          end
      end
      $display("onebeat: %s leave in packets of%s |%s |%s |%s beats on egress 0 to 3", what,
               seen[0], seen[1], seen[2], seen[3]);
      if (results_pending != 0)
        break;
    end
    set_threshold(8);
    drain(1000);
    check_counters("onebeat result runs");
  endtask

  // ===========================================================================
  // test=backpressure
  // ===========================================================================

  task automatic test_backpressure();
    set_control(1'b1);
    return_percent = 25;
    for (int lane = 0; lane < 4; lane++)
      sender_stall_percent[lane] = 20;
    traffic_all(KIND_UNIFORM);
    cycles(3000);
    for (int lane = 0; lane < 4; lane++)
      $display("backpressure: lane %0d sent %0d beats, egress %0d received %0d", lane,
               sent_beats[lane], lane, receiver_beats[lane]);
    drain(6000);
    check_counters("backpressure");
  endtask

  // ===========================================================================
  // test=core_reset
  // ===========================================================================

  task automatic wait_open_packet(int timeout);
    for (int waited = 0; waited < timeout; waited++) begin
      @(posedge clk);
      if (receiver_open_length[0] + receiver_open_length[1] + receiver_open_length[2] +
          receiver_open_length[3] != 0)
        return;
    end
    fail("no packet open on any egress lane");
  endtask

  task automatic core_reset_case(int length);
    int unsigned stale_before;
    set_control(1'b1);
    return_percent = 30;
    traffic_all(KIND_UNIFORM);
    cycles(600);

    // Returns wait in every sender when the reset arrives
    wait_open_packet(200);
    traffic_stop();
    for (int lane = 0; lane < 4; lane++)
      for (int count = 0; count < 30; count++)
        enqueue_return(lane, {2'(count % 4), 6'(count), 2'(lane)}, dest_for_lane(lane));
    core_reset(length, 1'b1);

    // Everything sent after the reset: returns are dropped until software enables combining
    return_percent = 0;
    traffic_all(KIND_UNIFORM);
    cycles(300);
    traffic_stop();
    wait_senders_idle(1000);
    cycles(60);
    if (expect_stale == 0)
      fail("core reset: no return was left in the senders");
    axi_expect(ADDRESS_STALE, expect_stale, "core reset: STALE_RETURNS while disabled");
    axi_expect(ADDRESS_CONTROL, 32'h0, "core reset: CONTROL");
    stale_before = expect_stale;

    set_control(1'b1);
    return_percent = 30;
    traffic_all(KIND_UNIFORM);
    cycles(500);
    drain(3000);
    check_counters($sformatf("core reset of %0d cycles", length));
  endtask

  task automatic test_core_reset();
    core_reset_case(16);
    core_reset_case(200);
  endtask

  // ===========================================================================
  // test=axi_reset
  // ===========================================================================

  task automatic test_axi_reset();
    logic [31:0] saved[12];
    logic [11:0] addresses[12];
    addresses = '{ADDRESS_CONTROL, ADDRESS_THRESHOLD, ADDRESS_FLUSH_TIMER, ADDRESS_EXPECTED_COUNT,
                  ADDRESS_DEST_MAP, ADDRESS_DEST_MAP + 12'h4, ADDRESS_DEST_MAP + 12'h8,
                  ADDRESS_DEST_MAP + 12'hC, ADDRESS_ID, ADDRESS_ID, ADDRESS_ID, ADDRESS_ID};
    set_control(1'b1);
    set_threshold(6);
    set_expected_count(3);
    for (int word = 0; word < 4; word++)
      set_dest_map(word, $urandom);
    return_percent = 30;
    dropped_percent = 5;
    traffic_all(KIND_UNIFORM);
    cycles(400);
    for (int index = 0; index < 12; index++)
      axi_read(addresses[index], saved[index]);

    // A write accepted just before the reset is performed, and its response is lost
    axi_push(1'b1, 1'b0, ADDRESS_FLUSH_TIMER, 12'h0, 32'h1FF, 4'hF, OKAY, OKAY, 1'b0, 32'h0,
             "AXI reset: write in flight", 1'b1);
    wait (u_axi.accepted && u_axi.state == 2);
    axi_reset(24);
    axi_sync();
    flush_timer = 32'h1FF;
    saved[2] = 32'h1FF;
    axi_expect(ADDRESS_THRESHOLD, 32'h6, "first access after AXI reset");
    cycles(400);
    for (int index = 0; index < 12; index++)
      axi_expect_queued(addresses[index], saved[index], "AXI reset: register changed");
    axi_sync();
    drain(3000);
    check_counters("AXI reset");

    // Reset while idle, then a write in the first cycle after it
    axi_reset(20);
    set_threshold(7);
    axi_expect(ADDRESS_THRESHOLD, 32'h7, "AXI reset: write after reset");
  endtask

  // ===========================================================================
  // test=lane_resets
  // ===========================================================================

  task automatic test_lane_resets();
    int unsigned count_before;
    int unsigned lost_before;
    int unsigned lowest;
    logic [31:0] aborts;
    int unsigned rise_cycle;
    set_control(1'b1);
    set_flush_timer(0);
    return_percent = 20;
    traffic_all(KIND_UNIFORM);
    cycles(500);

    // Ingress sender reset alone
    sender_in_reset[1] = 1'b1;
    cycles(20);
    sender_in_reset[1] = 1'b0;
    rise_cycle = cycle;
    measure(12, 200);
    lowest = window_sent[0];
    for (int lane = 0; lane < 4; lane++)
      if (lane != 1)
        lowest = window_sent[lane] < lowest ? window_sent[lane] : lowest;
    $display("lane resets: after the sender reset lane 1 sends %0d beats in 200 cycles, others at least %0d",
             window_sent[1], lowest);
    if (window_sent[1] + 4 < lowest)
      fail($sformatf("ingress 1 sends %0d beats in 200 cycles after its reset, other lanes %0d",
                     window_sent[1], lowest));
    if (sender_first_credit_cycle[1] < rise_cycle)
      fail("ingress 1 got no credit after its reset");

    // Egress receiver reset in the middle of a long packet
    set_threshold(16);
    set_flush_timer(0);
    traffic_all(KIND_UNIFORM);
    count_before = cycle;
    while (receiver_open_length[2] < 3 && cycle - count_before < 3000)
      @(posedge clk);
    if (receiver_open_length[2] < 3)
      fail("no long packet seen on egress 2");
    @(negedge clk);
    egress_abort_window(2);
    lost_before = chunks_lost + results_lost;
    receiver_in_reset[2] = 1'b1;
    cycles(20);
    receiver_in_reset[2] = 1'b0;
    cycles(600);
    drain(4000);
    axi_read(ADDRESS_ABORTS, aborts);
    $display("lane resets: EGRESS_ABORTS %0d, %0d beats cut", aborts,
             chunks_lost + results_lost - lost_before);
    // Every packet between its grant and the pins is cut and counted. The
    // read path holds 8 cycles of grants and a lane takes at most one grant
    // a cycle, so one reset cuts the open packet and at most 8 more.
    if (aborts < 1 || aborts > 9)
      fail($sformatf("EGRESS_ABORTS reads %0d after one receiver reset in mid-packet", aborts));
    if (chunks_lost + results_lost - lost_before < 1 ||
        chunks_lost + results_lost - lost_before > 16 * aborts)
      fail($sformatf("%0d beats lost to %0d aborted packets", chunks_lost + results_lost -
                     lost_before, aborts));
    check_counters("lane resets", aborts);
    axi_write(ADDRESS_ABORTS, 32'h0);

    short_sender_resets();
    check_counters("lane resets short sender resets");
    ninth_credit();
    check_counters("lane resets ninth credit");
    egress_cuts();
  endtask

  // Each sender sends dropped beats at full rate, so that a credit comes
  // back in every cycle, and its up falls for one to three cycles around
  // its last beat. The sender counts every pulse seen while up is high and
  // fails when it holds more than 8 credits.
  task automatic short_sender_resets();
    int lows[3] = '{1, 2, 3};
    int reach;
    foreach (lows[index])
      for (int lane = 0; lane < 4; lane++) begin
        reach = lows[index] == 1 ? 3 : 1;
        for (int offset = -reach; offset <= reach; offset++) begin
          repeat (16)
            enqueue_dropped(lane);
          while (send_queue[lane].size() > (offset < 0 ? -offset : 0))
            @(posedge clk);
          if (offset > 0)
            cycles(offset);
          sender_up_low[lane] = lows[index];
          cycles(lows[index] + 20);
        end
      end
    $display("lane resets: after short sender resets the senders held at most %0d %0d %0d %0d credits",
             sender_most_credits[0], sender_most_credits[1], sender_most_credits[2],
             sender_most_credits[3]);
  endtask

  // A ring of each slice fills behind a stalled egress lane, and further
  // chunks fill the slice's dispatch queue, while the ingress buffer stays
  // empty and the sender keeps its 8 credits. A one-cycle low of up then
  // comes with 9 chunks for that ring to send. None may be lost. The room
  // behind the buffer is measured first, as the chunks that a lane takes
  // beyond its 8 credits.
  task automatic ninth_credit();
    int lane;
    int egress;
    int dest;
    int room;
    int unsigned sent_before;
    bit ok;
    set_threshold(8);
    set_flush_timer(64);
    hold_egress_lane(1);
    sent_before = sent_beats[0];
    repeat (48)
      enqueue_dispatch(0, 1);
    cycles(150);
    room = int'(sent_beats[0] - sent_before) - 8;
    receiver_credit_hold[1] = 1'b0;
    wait_chunks_left(600, ok);
    $display("lane resets: a stalled ring and its slice hold %0d chunks", room);

    for (int offset = 0; offset < 8; offset++) begin
      lane = offset % 4;
      egress = (lane + 1) % 4;
      dest = egress + 4 * (lane + 2);
      hold_egress_lane(egress);
      repeat (room)
        enqueue_dispatch(lane, dest);
      wait_senders_idle(200);
      cycles(offset);
      sender_up_low[lane] = 1;
      repeat (9)
        enqueue_dispatch(lane, dest);
      cycles(60);
      receiver_credit_hold[egress] = 1'b0;
      wait_chunks_left(600, ok);
      if (!ok)
        fail($sformatf("lane resets: %0d of %0d chunks from lane %0d never left after a one-cycle low of up %0d cycles after the last",
                       chunks_pending, room + 9, lane, offset));
    end
  endtask

  // One 8-beat packet waits for the credits of its receiver, which then
  // holds ready low for some cycles from a chosen beat on. Every cut counts
  // once in EGRESS_ABORTS, and no beat of the cut packet may follow.
  int cut_first_delay[4];

  task automatic egress_cut(int egress, int position, int length);
    int slice;
    int dest;
    int unsigned release_cycle;
    slice = (egress + 2) % 4;
    dest = egress + 4 * (4 + slice);
    hold_egress_lane(egress);
    axi_write(ADDRESS_ABORTS, 32'h0);
    repeat (8)
      enqueue_dispatch(slice, dest);
    cycles(40);
    if (length > 0)
      egress_abort_window(egress);

    @(posedge clk);
    release_cycle = cycle;
    receiver_credit_release[egress] = 8;
    if (cut_first_delay[egress] > 0) begin
      receiver_low_cycle[egress] = release_cycle + cut_first_delay[egress] + position;
      receiver_low_length[egress] = length;
    end
    cycles(40);
    if (cut_first_delay[egress] == 0)
      cut_first_delay[egress] = int'(receiver_first_sop_cycle[egress] - release_cycle);

    // Beats of the cut packet that never left may not leave later
    settle_leftovers();
    receiver_low_length[egress] = 0;
    receiver_credit_hold[egress] = 1'b0;
    cycles(40);
    axi_expect(ADDRESS_ABORTS, length > 0 ? 32'h1 : 32'h0,
               $sformatf("egress %0d ready low for %0d cycles from cycle %0d of an 8-beat packet: EGRESS_ABORTS",
                         egress, length, position));
  endtask

  // Ready low for one cycle anywhere from the cycle before the first beat to
  // the last beat, for two and three cycles at a few of those places, and
  // from the last two beats for two to six cycles
  task automatic egress_cuts();
    int positions[3] = '{-1, 3, 7};
    set_threshold(8);
    set_flush_timer(0);
    for (int egress = 0; egress < 4; egress++)
      egress_cut(egress, 0, 0);
    $display("lane resets: first beat %0d %0d %0d %0d cycles after the first of 8 credits",
             cut_first_delay[0], cut_first_delay[1], cut_first_delay[2], cut_first_delay[3]);
    for (int position = -1; position < 8; position++)
      egress_cut((position + 4) % 4, position, 1);
    foreach (positions[index])
      for (int length = 2; length <= 3; length++)
        egress_cut(length, positions[index], length);
    for (int position = 6; position < 8; position++)
      for (int length = 2; length <= 6; length++)
        egress_cut(length % 4, position, length);
    drain(2000);
    axi_write(ADDRESS_ABORTS, 32'h0);
    check_counters("lane resets egress cuts");
  endtask

  // ===========================================================================
  // test=malformed
  // ===========================================================================

  // Sends one dropped beat on every lane in the same cycle; parity picks the edge
  task automatic dropped_on_all_lanes(bit on_axi_edge, int count);
    int unsigned sent_cycle;
    do
      @(posedge clk);
    while (axi_clk != !on_axi_edge);
    for (int lane = 0; lane < 4; lane++)
      for (int beat = 0; beat < count; beat++)
        enqueue_dropped(lane);
    cycles(count + 4);
    sent_cycle = last_sent_cycle[0];
    for (int lane = 1; lane < 4; lane++)
      if (last_sent_cycle[lane] != sent_cycle)
        fail("malformed: lanes did not send in the same cycle");
  endtask

  task automatic test_malformed();
    ingress_beat_t beat;
    cycles(30);

    // axi_clk low in the sending cycle: the sampling edge is an axi_clk rising edge
    dropped_on_all_lanes(1'b1, 1);
    cycles(10);
    dropped_on_all_lanes(1'b0, 1);
    cycles(10);
    dropped_on_all_lanes(1'b1, 5);
    cycles(20);
    if (expect_dropped != 28)
      fail($sformatf("malformed: %0d dropped beats sent, 28 planned", expect_dropped));
    axi_expect(ADDRESS_DROPPED, 32'd28, "malformed: DROPPED_BEATS");
    axi_write(ADDRESS_DROPPED, 32'hFFFF_FFFF);
    expect_dropped = 0;
    axi_expect(ADDRESS_DROPPED, 32'd0, "malformed: DROPPED_BEATS after clear");

    // Mixed with dispatch traffic
    dropped_percent = 10;
    traffic_all(KIND_UNIFORM);
    cycles(500);
    drain(2000);
    check_counters("malformed in traffic");

    // Overrun beats in the first cycle of up, before any credit
    for (int lane = 0; lane < 4; lane++) begin
      beat.tag = make_tag(TYPE_DISPATCH, 6'(lane), 10'h0, 16'h0);
      beat.data = {32'hDEAD_0000 + 32'(lane), 96'h0};
      overrun_queue[lane].push_back(beat);
      sender_in_reset[lane] = 1'b1;
    end
    cycles(6);
    for (int lane = 0; lane < 4; lane++)
      sender_in_reset[lane] = 1'b0;
    cycles(5);
    for (int lane = 0; lane < 4; lane += 2) begin
      beat.tag = make_tag(TYPE_DISPATCH, 6'(lane + 8), 10'h0, 16'h0);
      beat.data = {32'hDEAD_0100 + 32'(lane), 96'h0};
      overrun_queue[lane].push_back(beat);
      sender_in_reset[lane] = 1'b1;
      cycles(5 + lane / 2);
      sender_in_reset[lane] = 1'b0;
      cycles(3);
    end
    traffic_all(KIND_UNIFORM);
    cycles(300);
    drain(2000);
    check_counters("overrun");
  endtask

  // ===========================================================================
  // test=registers
  // ===========================================================================

  task automatic test_registers();
    logic [11:0] hole;
    logic [11:0] holes[6] = '{12'h018, 12'h01C, 12'h030, 12'h054, 12'h7FC, 12'hFFC};

    // Reset values
    axi_expect_queued(ADDRESS_ID, 32'hA2A00001, "reset value");
    axi_expect_queued(ADDRESS_CONTROL, 32'h0, "reset value");
    axi_expect_queued(ADDRESS_THRESHOLD, 32'h8, "reset value");
    axi_expect_queued(ADDRESS_FLUSH_TIMER, 32'h400, "reset value");
    axi_expect_queued(ADDRESS_EXPECTED_COUNT, 32'h2, "reset value");
    axi_expect_queued(ADDRESS_STATUS, 32'h1, "reset value");
    for (int word = 0; word < 4; word++)
      axi_expect_queued(ADDRESS_DEST_MAP + 12'(4 * word), 32'hE4E4E4E4, "reset value");
    for (logic [11:0] address = ADDRESS_DROPPED; address <= ADDRESS_ABORTS; address += 4)
      axi_expect_queued(address, 32'h0, "reset value");

    // Saturation and unused bits
    axi_write_queued(ADDRESS_THRESHOLD, 32'h0);
    axi_expect_queued(ADDRESS_THRESHOLD, 32'h1, "THRESHOLD 0");
    axi_write_queued(ADDRESS_THRESHOLD, 32'd17);
    axi_expect_queued(ADDRESS_THRESHOLD, 32'd16, "THRESHOLD 17");
    axi_write_queued(ADDRESS_THRESHOLD, 32'h1F);
    axi_expect_queued(ADDRESS_THRESHOLD, 32'd16, "THRESHOLD 31");
    axi_write_queued(ADDRESS_THRESHOLD, 32'hFFFF_FFE5);
    axi_expect_queued(ADDRESS_THRESHOLD, 32'd5, "THRESHOLD unused bits");
    axi_write_queued(ADDRESS_EXPECTED_COUNT, 32'h0);
    axi_expect_queued(ADDRESS_EXPECTED_COUNT, 32'h1, "EXPECTED_COUNT 0");
    axi_write_queued(ADDRESS_EXPECTED_COUNT, 32'd9);
    axi_expect_queued(ADDRESS_EXPECTED_COUNT, 32'd8, "EXPECTED_COUNT 9");
    axi_write_queued(ADDRESS_EXPECTED_COUNT, 32'hFFFF_FFF3);
    axi_expect_queued(ADDRESS_EXPECTED_COUNT, 32'd3, "EXPECTED_COUNT unused bits");
    axi_write_queued(ADDRESS_FLUSH_TIMER, 32'hFFFF_FFFF);
    axi_expect_queued(ADDRESS_FLUSH_TIMER, 32'h0000_FFFF, "FLUSH_TIMER unused bits");
    axi_write_queued(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    axi_expect_queued(ADDRESS_CONTROL, 32'h1, "CONTROL unused bits");
    axi_write_queued(ADDRESS_CONTROL, 32'h0);
    axi_write_queued(ADDRESS_DEST_MAP + 12'h4, 32'h1234_5678);
    axi_expect_queued(ADDRESS_DEST_MAP + 12'h4, 32'h1234_5678, "DEST_MAP1");

    // Byte strobes
    axi_write_queued(ADDRESS_DEST_MAP + 12'h8, 32'h0);
    axi_write_queued(ADDRESS_DEST_MAP + 12'h8, 32'hAABB_CCDD, OKAY, 4'b0101);
    axi_expect_queued(ADDRESS_DEST_MAP + 12'h8, 32'h00BB_00DD, "DEST_MAP2 strobes 0101");
    axi_write_queued(ADDRESS_DEST_MAP + 12'h8, 32'hFFFF_FFFF, OKAY, 4'b0000);
    axi_expect_queued(ADDRESS_DEST_MAP + 12'h8, 32'h00BB_00DD, "DEST_MAP2 no strobes");
    axi_write_queued(ADDRESS_DEST_MAP + 12'h8, 32'h1100_0000, OKAY, 4'b1000);
    axi_expect_queued(ADDRESS_DEST_MAP + 12'h8, 32'h11BB_00DD, "DEST_MAP2 strobes 1000");
    axi_write_queued(ADDRESS_FLUSH_TIMER, 32'h0000_ABCD, OKAY, 4'b0010);
    axi_expect_queued(ADDRESS_FLUSH_TIMER, 32'h0000_ABFF, "FLUSH_TIMER strobe 0010");
    axi_write_queued(ADDRESS_THRESHOLD, 32'h0000_0C09, OKAY, 4'b0010);
    axi_expect_queued(ADDRESS_THRESHOLD, 32'h5, "THRESHOLD strobe on an unused byte");

    // Read-only registers and holes
    axi_write_queued(ADDRESS_ID, 32'h0);
    axi_expect_queued(ADDRESS_ID, 32'hA2A00001, "ID after a write");
    axi_write_queued(ADDRESS_STATUS, 32'h0);
    axi_expect_queued(ADDRESS_STATUS, 32'h1, "STATUS after a write");
    foreach (holes[index]) begin
      hole = holes[index];
      axi_push(1'b0, 1'b1, hole, 12'h0, 32'h0, 4'h0, OKAY, SLVERR, 1'b1, 32'h0, "unmapped read");
      axi_write_queued(hole, 32'hFFFF_FFFF, SLVERR);
    end

    // Write wins over a read presented in the same cycle, and the read sees it
    axi_push(1'b1, 1'b1, ADDRESS_THRESHOLD, ADDRESS_THRESHOLD, 32'd9, 4'hF, OKAY, OKAY, 1'b1,
             32'd9, "write and read together");
    axi_sync();
    axi_response_delay = 3;
    axi_expect_queued(ADDRESS_THRESHOLD, 32'd9, "read with a late rready");
    axi_write_queued(ADDRESS_THRESHOLD, 32'd8);
    axi_sync();
    axi_response_delay = 0;
    threshold = 8;
    axi_write_queued(ADDRESS_FLUSH_TIMER, 32'h100);
    for (int word = 0; word < 4; word++)
      set_dest_map(word, 32'hE4E4E4E4);
    axi_sync();

    // EXPECTED_COUNT is refused while a slot is open
    set_expected_count(2);
    set_control(1'b1);
    enqueue_return(1, 10'h012, 5);
    cycles(40);
    axi_expect(ADDRESS_STATUS, 32'h0, "STATUS with a slot open");
    axi_write(ADDRESS_EXPECTED_COUNT, 32'd5, SLVERR);
    axi_expect(ADDRESS_EXPECTED_COUNT, 32'd2, "EXPECTED_COUNT after a refused write");
    enqueue_return(1, 10'h012, 5);
    wait_senders_idle(100);
    barrier("registers");
    set_expected_count(5);
    axi_expect(ADDRESS_EXPECTED_COUNT, 32'd5, "EXPECTED_COUNT once idle");
    set_expected_count(2);

    // Counters clear on a write of any value
    enqueue_dropped(0);
    enqueue_dropped(2);
    enqueue_dropped(3);
    set_control(1'b0);
    enqueue_return(2, 10'h2A2, 9);
    enqueue_return(2, 10'h2A2, 9);
    wait_senders_idle(100);
    cycles(40);
    check_counters("registers");
    for (logic [11:0] address = ADDRESS_DROPPED; address <= ADDRESS_ABORTS; address += 4) begin
      axi_write_queued(address, 32'h0000_5A5A);
      axi_expect_queued(address, 32'h0, "counter after a write");
    end
    axi_sync();
    expect_dropped = 0;
    expect_stale = 0;
    expect_results = 0;
    sync_plan();
    check_counters("registers cleared");
    expected_count_race();
  endtask

  // EXPECTED_COUNT is written to 1 while the first return to an idle slot
  // is on its way, from 2 and from 3. The return leaves lane 0 at offsets
  // around the write, so that the write's handshake sweeps the core cycles
  // before and after the return's. Taken with OKAY, the write must apply to
  // that return, which completes the slot alone. Refused with SLVERR, the
  // slot completes on the returns that the old count needs.
  task automatic expected_count_race();
    int starts[2] = '{2, 3};
    int unsigned push_cycle;
    int offset;
    int trial;
    logic [9:0] slot;
    logic [5:0] dest;
    ingress_beat_t beat;
    bit covered[int];
    string responses;
    trial = 0;
    set_control(1'b1);
    foreach (starts[index]) begin
      responses = "";
      for (int delay = -6; delay <= 12; delay++) begin
        set_expected_count(starts[index]);
        sync_plan();
        slot = {2'(trial % 4), 8'(160 + trial)};
        dest = 6'(dest_for_lane(trial % 4));
        trial++;

        // Return and write, the later one delay cycles after the earlier
        @(posedge clk);
        if (delay < 0) begin
          enqueue_return(0, slot, dest);
          cycles(-delay);
        end
        axi_push(1'b1, 1'b0, ADDRESS_EXPECTED_COUNT, 12'h0, 32'd1, 4'hF, OKAY, OKAY, 1'b0, 32'h0,
                 "EXPECTED_COUNT written beside a return", 1'b0, 1'b1);
        if (delay >= 0) begin
          cycles(delay);
          enqueue_return(0, slot, dest);
        end
        axi_sync();
        wait_senders_idle(100);
        offset = int'(axi_write_handshake_cycle) - int'(last_sent_cycle[0]);
        covered[offset] = 1'b1;
        responses = {responses, $sformatf(" %0d:", offset)};
        if (axi_last_write_response == OKAY)
          responses = {responses, "OKAY"};
        else
          responses = {responses, "SLVERR"};

        // The one order of events that the response names
        if (axi_last_write_response == OKAY) begin
          expected_count = 1;
          if (slot_count[slot] != 0)
            complete_slot(slot, dest);
        end
        sync_plan();
        beat.tag = make_tag(TYPE_GEN0, dest, slot, random_weight());
        beat.data = random_elements();
        send_queue[0].push_back(beat);
        wait_senders_idle(100);
        sync_plan();
        complete_open_slots();
        barrier($sformatf("EXPECTED_COUNT %0d to 1, handshake %0d cycles after the return",
                          starts[index], offset));
      end
      $display("registers: EXPECTED_COUNT %0d to 1, handshake cycles after the return and response:%s",
               starts[index], responses);
    end
    if (!covered.exists(4) || !covered.exists(5))
      fail("registers: the EXPECTED_COUNT sweep missed handshakes 4 and 5 cycles after the return");
    set_expected_count(2);
    check_counters("registers EXPECTED_COUNT beside a return");
  endtask

  // ===========================================================================
  // test=bankconflict
  // ===========================================================================

  // One egress receiver goes through a short reset and then keeps its credits
  task automatic hold_egress_lane(int lane);
    receiver_in_reset[lane] = 1'b1;
    receiver_credit_hold[lane] = 1'b1;
    receiver_credit_release[lane] = 0;
    cycles(20);
    receiver_in_reset[lane] = 1'b0;
  endtask

  // Waits until every chunk sent so far has left
  task automatic wait_chunks_left(int timeout, output bit ok);
    int waited;
    waited = 0;
    while (chunks_pending != 0 && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    ok = (chunks_pending == 0);
  endtask

  task automatic hold_all_egress_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      receiver_in_reset[lane] = 1'b1;
      receiver_credit_hold[lane] = 1'b1;
      receiver_credit_release[lane] = 0;
    end
    cycles(20);
    for (int lane = 0; lane < 4; lane++)
      receiver_in_reset[lane] = 1'b0;
  endtask

  // A ring's logged packets on its lane must be one full run and then the remainder
  function automatic void check_run_lengths(int lane, int slice, int dest, int remainder);
    int lengths[$];
    foreach (packet_length_log[lane][index])
      if (packet_length_log[lane][index][7:6] == 2'(slice) &&
          packet_length_log[lane][index][5:0] == 6'(dest))
        lengths.push_back(int'(packet_length_log[lane][index][12:8]));
    if (lengths.size() != 2 || lengths[0] != 4 || lengths[1] != remainder)
      fail($sformatf("ring %0d of slice %0d left in packets of %p beats, expected 4 then %0d",
                     dest, slice, lengths, remainder));
  endfunction

  // Trickle length in rounds over all rings, and the egress queueing allowed
  // on top of the timer window
  localparam int TRICKLE_ROUNDS = 4;
  localparam int TRICKLE_QUEUE  = 128;

  task automatic test_bankconflict();
    int unsigned end_to_end;
    int unsigned count_before;
    int unsigned started;
    int unsigned sent_cycle;
    int unsigned delay;
    int unsigned early_latency;
    bit ok;
    bit early_ok;
    int remainder;
    int timers[3] = '{100, 37, 300};

    // Flush timer within its first period after reset
    set_flush_timer(200);
    count_before = chunks_received;
    enqueue_dispatch(0, 40);
    wait_received(count_before, 500, early_ok);
    early_latency = last_chunk_latency;

    // Every write and every read of every slice hits bank 0
    set_threshold(1);
    traffic_all(KIND_BANK_ZERO);
    measure(200, 600);
    $display("bankconflict: bank 0 traffic sends %0d %0d %0d %0d beats in 600 cycles",
             window_sent[0], window_sent[1], window_sent[2], window_sent[3]);
    drain(3000);

    // End-to-end reference for the flush timer window
    count_before = chunks_received;
    enqueue_dispatch(1, 9);
    wait_received(count_before, 200, ok);
    end_to_end = last_chunk_latency;
    delay = early_latency - (end_to_end - 1);
    if (!early_ok)
      fail("flush timer never closed a run after reset");
    else if (delay < 200 || delay > 264)
      fail($sformatf("flush timer 200 closed a run after %0d cycles, just after reset", delay));
    $display("bankconflict: flush timer 200 closes a run %0d cycles after its write, after reset",
             delay);

    // Full ring: lane 0 fills ring 1 while egress 1 gives no credits
    set_threshold(16);
    hold_egress_lane(1);
    for (int chunk = 0; chunk < 18; chunk++)
      enqueue_dispatch(0, 1);
    cycles(60);
    set_control(1'b1);
    set_expected_count(1);
    count_before = results_received;
    for (int count = 0; count < 4; count++)
      enqueue_return(0, {2'd2, 8'(count)}, 0);
    started = cycle;
    while (results_received - count_before < 4 && cycle - started < 300)
      @(posedge clk);
    if (results_received - count_before < 4)
      fail("returns did not pass dispatch chunks waiting for a full ring");
    count_before = chunks_received;
    for (int chunk = 0; chunk < 20; chunk++)
      enqueue_dispatch(0, 1);
    cycles(200);
    if (chunks_received != count_before)
      fail("chunks for a full ring left without egress credits");
    receiver_credit_hold[1] = 1'b0;
    drain(2000);

    // Short run behind a waiting packet. Ring 5 of slice 0 waits for egress
    // 1 with a full run of four while two more chunks close by the timer
    // behind it, and the two must leave as a packet of their own.
    set_threshold(4);
    set_flush_timer(64);
    hold_egress_lane(1);
    for (int chunk = 0; chunk < 6; chunk++)
      enqueue_dispatch(0, 5);
    cycles(200);
    receiver_credit_hold[1] = 1'b0;
    cycles(100);

    // Four results of one destination queue up in slice 0 behind a waiting
    // packet. Returns to that lane must still be taken once they have left.
    hold_egress_lane(1);
    for (int chunk = 0; chunk < 4; chunk++)
      enqueue_dispatch(0, 5);
    cycles(40);
    for (int count = 0; count < 4; count++)
      enqueue_return(0, {2'd0, 8'(16 + count)}, 9);
    cycles(100);
    receiver_credit_hold[1] = 1'b0;
    cycles(100);
    for (int count = 0; count < 8; count++)
      enqueue_return(0, {2'd0, 8'(24 + count)}, 9);
    drain(2000);

    // Round robin among full runs. Rings 0, 1 and 2 of slice 0 go to egress
    // 2, and each holds two full runs when the lane gets its credits, so
    // every three packets in a row come from three different rings.
    set_threshold(8);
    set_flush_timer(0);
    set_dest_map(0, 32'hE4E4_E4EA);
    hold_egress_lane(2);
    for (int chunk = 0; chunk < 48; chunk++)
      enqueue_dispatch(0, chunk % 3);
    wait_senders_idle(500);
    cycles(40);
    packet_log[2].delete();
    packet_log_on = 1'b1;
    receiver_credit_hold[2] = 1'b0;
    started = cycle;
    while (packet_log[2].size() < 6 && cycle - started < 300)
      @(posedge clk);
    packet_log_on = 1'b0;
    if (packet_log[2].size() < 6)
      fail("three full rings of one lane did not leave");
    else begin
      $display("bankconflict: full runs leave from rings %0d %0d %0d %0d %0d %0d",
               packet_log[2][0][5:0], packet_log[2][1][5:0], packet_log[2][2][5:0],
               packet_log[2][3][5:0], packet_log[2][4][5:0], packet_log[2][5][5:0]);
      for (int index = 0; index + 2 < 6; index++)
        if (packet_log[2][index] == packet_log[2][index + 1] ||
            packet_log[2][index] == packet_log[2][index + 2] ||
            packet_log[2][index + 1] == packet_log[2][index + 2])
          fail($sformatf("full run of ring %0d offered out of turn",
                         packet_log[2][index + 2][5:0]));
    end
    drain(2000);
    set_dest_map(0, 32'hE4E4_E4E4);

    // Flush timer window at three settings and varied start phases
    foreach (timers[index]) begin
      set_flush_timer(timers[index]);
      for (int chunk = 0; chunk < 6; chunk++) begin
        count_before = chunks_received;
        enqueue_dispatch(chunk % 4, 20 + chunk);
        wait_received(count_before, timers[index] + 300, ok);
        delay = last_chunk_latency - (end_to_end - 1);
        if (!ok)
          fail("flush timer never closed a run");
        else if (delay < timers[index] || delay > timers[index] + 64)
          fail($sformatf("flush timer %0d closed a run after %0d cycles", timers[index], delay));
        cycles(chunk * 13);
      end
    end

    // Flush timer on every ring of every slice. The packets close together
    // and queue for the egress lanes, so only the earliest close is bounded.
    set_flush_timer(300);
    count_before = chunks_received;
    shortest_chunk_latency = '1;
    for (int dest = 0; dest < destination_count; dest++)
      for (int lane = 0; lane < 4; lane++)
        enqueue_dispatch(lane, dest);
    started = cycle;
    while (chunks_received - count_before < 256 && cycle - started < 1000)
      @(posedge clk);
    delay = shortest_chunk_latency - (end_to_end - 1);
    if (chunks_received - count_before < 256)
      fail("flush timer did not close every ring");
    else if (delay < 300)
      fail($sformatf("flush timer 300 closed a run after %0d cycles, on one of 256 rings", delay));
    $display("bankconflict: flush timer 300 closes the first of 256 rings after %0d cycles", delay);

    // A ring written again before its timer expires still closes on its
    // oldest chunk
    set_flush_timer(200);
    count_before = chunks_received;
    for (int chunk = 0; chunk < 3; chunk++) begin
      enqueue_dispatch(0, 30);
      if (chunk < 2)
        cycles(70);
    end
    wait_received(count_before, 500, ok);
    delay = last_chunk_latency - (end_to_end - 1);
    if (!ok)
      fail("flush timer never closed a run written three times");
    else if (delay < 200 || delay > 264)
      fail($sformatf("flush timer 200 closed a run written three times after %0d cycles", delay));
    $display("bankconflict: flush timer 200 closes a run written three times after %0d cycles",
             delay);

    // The same on every ring of slice 0. Each ring is written twice, 180
    // cycles apart, and every first chunk must leave within the window of
    // its own write, plus the queueing of 64 short packets at egress. The
    // later chunks of ring 30 are still in flight, so the wait is on the
    // scoreboard and not on a count of arrivals.
    wait_chunks_left(500, ok);
    longest_chunk_latency = 0;
    for (int dest = 0; dest < destination_count; dest++)
      enqueue_dispatch(0, dest);
    cycles(180);
    for (int dest = 0; dest < destination_count; dest++)
      enqueue_dispatch(0, dest);
    wait_chunks_left(1000, ok);
    delay = longest_chunk_latency - (end_to_end - 1);
    if (!ok)
      fail("rings written twice did not all close");
    else if (delay > 264 + 64)
      fail($sformatf("a ring written twice closed %0d cycles after its oldest chunk", delay));
    $display("bankconflict: rings written twice leave their oldest chunk within %0d cycles", delay);

    // Steady trickle on every ring of every slice. Each ring gets a chunk
    // every 192 cycles, under a timer of 256 and far from THRESHOLD 16, so
    // every run closes by the timer of its oldest chunk. A stamp taken from
    // a later chunk would hold its ring open for as long as the trickle
    // lasts.
    set_threshold(16);
    set_flush_timer(256);
    longest_chunk_latency = 0;
    for (int step = 0; step < TRICKLE_ROUNDS * destination_count; step++) begin
      for (int lane = 0; lane < 4; lane++)
        enqueue_dispatch(lane, (step + 16 * lane) % destination_count);
      cycles(3);
    end
    wait_chunks_left(1000, ok);
    delay = longest_chunk_latency - (end_to_end - 1);
    if (!ok)
      fail("a trickle of chunks did not close on every ring");
    else if (delay > 256 + 64 + TRICKLE_QUEUE)
      fail($sformatf("under a trickle a ring closed %0d cycles after its oldest chunk", delay));
    $display("bankconflict: a trickle on 256 rings leaves every oldest chunk within %0d cycles",
             delay);

    // Run length after a grant, on every ring of every slice. In each round
    // every slice holds THRESHOLD plus k closed chunks, k from 1 to 3 and
    // closed by the timer, in one ring of each egress lane, and the lanes
    // then get exactly the credits of those beats. Each such ring is the
    // only one of its lane with a run, so its remainder is offered right
    // after the grant and must leave as a packet of exactly k beats.
    set_threshold(4);
    set_flush_timer(32);
    hold_all_egress_lanes();
    for (int round = 0; round < destination_count / 4; round++) begin
      remainder = 1 + round % 3;
      for (int lane = 0; lane < 4; lane++)
        for (int egress = 0; egress < 4; egress++)
          for (int chunk = 0; chunk < 4 + remainder; chunk++)
            enqueue_dispatch(lane, 4 * round + egress);
      wait_senders_idle(200);
      cycles(32 + 64 + 16);
      for (int egress = 0; egress < 4; egress++)
        packet_length_log[egress].delete();
      packet_log_on = 1'b1;
      for (int egress = 0; egress < 4; egress++)
        receiver_credit_release[egress] = 4 * (4 + remainder);
      wait_chunks_left(300, ok);
      packet_log_on = 1'b0;
      if (!ok) begin
        fail($sformatf("run length round %0d: chunks did not leave with the credits of their beats",
                       round));
        break;
      end
      for (int egress = 0; egress < 4; egress++)
        for (int slice = 0; slice < 4; slice++)
          check_run_lengths(egress, slice, 4 * round + egress, remainder);
    end
    for (int egress = 0; egress < 4; egress++)
      receiver_credit_hold[egress] = 1'b0;
    $display("bankconflict: packet after a grant checked on 256 rings in 16 rounds");
    set_threshold(8);

    // A timer of 0 never closes a run
    set_flush_timer(0);
    count_before = chunks_received;
    enqueue_dispatch(2, 33);
    wait_received(count_before, 700, ok);
    if (ok)
      fail("FLUSH_TIMER 0 still closed a run");
    set_threshold(1);
    wait_received(count_before, 200, ok);
    if (!ok)
      fail("THRESHOLD 1 did not close a waiting chunk");
    drain(2000);
    check_counters("bankconflict");
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    string test;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int lane = 0; lane < 4; lane++) begin
      sender_in_reset[lane] = 1'b1;
      receiver_in_reset[lane] = 1'b1;
    end
    if (!$value$plusargs("test=%s", test))
      test = "workload";

    // Per-run receivers
    if (test == "latency" || test == "onebeat")
      for (int lane = 0; lane < 4; lane++)
        receiver_credit_hold[lane] = 1'b1;
    if (test == "backpressure")
      for (int lane = 0; lane < 4; lane++) begin
        receiver_depth[lane] = 8;
        receiver_drain_percent[lane] = 35;
      end

    // Power-up reset of both domains
    for (int held = 1; held <= 20; held++) begin
      @(negedge clk);
      if (held == 16) begin
        checks_on = 1'b1;
        core_reset_purge();
        for (int lane = 0; lane < 4; lane++) begin
          sender_in_reset[lane] = 1'b0;
          receiver_in_reset[lane] = 1'b0;
        end
      end
      check_core_in_reset(held);
    end
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;

    case (test)
      "workload":     test_workload();
      "inorder":      test_inorder();
      "combine":      test_combine();
      "result_lanes": begin
        set_control(1'b1);
        combine_result_lanes();
      end
      "latency":      test_latency();
      "onebeat":      test_onebeat();
      "backpressure": test_backpressure();
      "core_reset":   test_core_reset();
      "axi_reset":    test_axi_reset();
      "lane_resets":  test_lane_resets();
      "malformed":    test_malformed();
      "registers":    test_registers();
      "bankconflict": test_bankconflict();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    cycles(10);
    $display("test %s: %0d chunks and %0d results checked, %0d cut by resets", test,
             chunks_received, results_received, chunks_lost + results_lost);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && chunks_received + results_received == 0 && test != "registers")
      fail("no beat was checked");
    if (errors != 0)
      $display("BENCH FAIL %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
