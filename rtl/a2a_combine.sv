// ============================================================================
// a2a_combine.sv : combine unit, weighted FP32 accumulation into slots
// ============================================================================

module a2a_combine
  import a2a_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ret_valid,
  input  logic [127:0] ret_data,
  input  logic [43:0]  ret_tag,
  output logic         ret_pop,
  input  logic [3:0]   cfg_expected,
  input  logic         cfg_combine_enable,
  input  logic [127:0] cfg_dest_map,
  input  logic [2:0]   res_credit,
  output logic         res_push,
  output logic [1:0]   res_lane,
  output logic [127:0] res_data,
  output logic [7:0]   res_slot,
  output logic [5:0]   res_dest,
  output logic         sts_idle,
  output logic         sts_drop,
  output logic         sts_result
);

  localparam int PHASES  = ELEMENTS / COMBINE_LANES;
  localparam int PHASE_W = PHASES > 1 ? $clog2(PHASES) : 1;
  localparam int CREDIT_W = $clog2(RESULT_DEPTH + 1);

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  logic                f1_valid_q;
  logic                f1_first;
  logic [PHASE_W-1:0]  f1_phase;
  logic [SLOT_W-1:0]   f1_slot_q;
  logic                f1_generation_q;
  logic [DEST_W-1:0]   f1_dest_q;
  logic [1:0]          f1_lane_q;
  logic [DATA_W-1:0]   f1_data_q;
  logic [15:0]         f1_lookup_high_q;
  logic [15:0]         f1_lookup_low_q;
  logic [CREDIT_W-1:0] credits_q;
  logic                beat_ready;
  logic                same_slot;

  // A return to the slot taken in the previous cycle waits one cycle, so
  // that its add never depends on an add still in its first stage.
  if (PHASES == 1) begin : g_same_slot
    assign same_slot = f1_valid_q && ret_tag[TAG_SLOT_LO +: SLOT_W] == f1_slot_q;
  end else begin : g_no_same_slot
    assign same_slot = 1'b0;
  end

  // A return takes a credit of the result store, and its result goes to the
  // lane of its destination even if the map changes meanwhile. Credits
  // freed in this cycle are spent at once.
  logic [1:0]       ret_lane;
  logic             credit_ready;
  logic             release_credit;
  logic [1:0]       f2_lane_q;

  // The map is registered here because the lookup lies on the acceptance
  // path and the port arrives late in the cycle.
  logic [127:0] dest_map_q;

  always_ff @(posedge clk) begin
    dest_map_q <= cfg_dest_map;
  end

  assign ret_lane = dest_map_q[2*ret_tag[TAG_DEST_LO +: DEST_W] +: 2];

  assign credit_ready = credits_q != '0 || res_credit != '0 || release_credit;

  assign ret_pop = ret_valid && rst_n && credit_ready && beat_ready && !same_slot;

  // ==========================================================================
  // Beat register and phase sequencing
  // ==========================================================================

  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (ret_pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    f1_slot_q       <= ret_tag[TAG_SLOT_LO +: SLOT_W];
    f1_generation_q <= ret_tag[TAG_TYPE_HI];
    f1_dest_q       <= ret_tag[TAG_DEST_LO +: DEST_W];
    f1_lane_q       <= ret_lane;
    f1_data_q       <= ret_data;
  end

  // Slot as two one-hot digits for the state lookup, which keeps the load on
  // the slot register light for the acceptance compare.
  for (genvar digit = 0; digit < 16; digit++) begin : g_lookup_digit
    always_ff @(posedge beat_clk) begin
      f1_lookup_high_q[digit] <= ret_tag[TAG_SLOT_LO+4 +: 4] == 4'(digit);
      f1_lookup_low_q[digit]  <= ret_tag[TAG_SLOT_LO +: 4] == 4'(digit);
    end
  end

  if (PHASES == 1) begin : g_single_phase
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        f1_valid_q <= 1'b0;
      end else begin
        f1_valid_q <= ret_pop;
      end
    end

    assign f1_first    = f1_valid_q;
    assign f1_phase    = '0;
    assign beat_ready = 1'b1;
  end else begin : g_multi_phase
    logic [PHASE_W-1:0] phase_q;
    logic               f1_last;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        f1_valid_q <= 1'b0;
        phase_q    <= '0;
      end else if (ret_pop) begin
        f1_valid_q <= 1'b1;
        phase_q    <= '0;
      end else if (f1_valid_q) begin
        f1_valid_q <= !f1_last;
        phase_q    <= phase_q + 1'b1;
      end
    end

    assign f1_first    = f1_valid_q && phase_q == '0;
    assign f1_phase    = phase_q;
    assign f1_last     = phase_q == PHASE_W'(PHASES - 1);
    assign beat_ready = !f1_valid_q || f1_last;
  end

  // ==========================================================================
  // Slot state lookup and decision
  // ==========================================================================

  logic [COUNT_W-1:0] lookup_count;
  logic               lookup_generation;
  logic               f2_valid_q;
  logic [SLOT_W-1:0]  f2_slot_q;
  logic               f2_generation_q;
  logic [DEST_W-1:0]  f2_dest_q;
  logic [COUNT_W-1:0] f2_count_q;
  logic               f2_state_generation_q;
  logic               accept;
  logic [COUNT_W-1:0] count_next;
  logic               complete;
  logic               first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid_q <= 1'b0;
    end else begin
      f2_valid_q <= f1_first;
    end
  end

  always_ff @(posedge clk) begin
    if (f1_first) begin
      f2_slot_q             <= f1_slot_q;
      f2_generation_q       <= f1_generation_q;
      f2_dest_q             <= f1_dest_q;
      f2_lane_q             <= f1_lane_q;
      f2_count_q            <= lookup_count;
      f2_state_generation_q <= lookup_generation;
    end
  end

  // Configuration registers. A return taken in cycle t is decided in t + 2
  // against the port values of t + 1, which hold every register write
  // performed up to cycle t.
  logic               enable_q;
  logic [COUNT_W-1:0] last_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q     <= 1'b0;
      last_count_q <= '0;
    end else begin
      enable_q     <= cfg_combine_enable;
      last_count_q <= (cfg_expected == '0) ? '0 : cfg_expected - 1'b1;
    end
  end

  assign accept     = enable_q && f2_generation_q == f2_state_generation_q;
  assign count_next = f2_count_q + 1'b1;
  assign complete   = accept && f2_count_q >= last_count_q;
  assign first      = f2_count_q == '0;

  slot_state u_slot_state (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .lookup_high       (f1_lookup_high_q),
    .lookup_low        (f1_lookup_low_q),
    .lookup_count      (lookup_count),
    .lookup_generation (lookup_generation),
    .write_enable      (f2_valid_q && accept),
    .write_slot        (f2_slot_q),
    .write_count       (complete ? '0 : count_next),
    .write_generation  (f2_state_generation_q ^ complete)
  );

  // Decision of the latest beat, held for its later phases
  logic              decision_accept_q;
  logic              decision_complete_q;
  logic              decision_first_q;
  logic [SLOT_W-1:0] decision_slot_q;
  logic [DEST_W-1:0] decision_dest_q;
  logic [1:0]        decision_lane_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_accept_q   <= 1'b0;
      decision_complete_q <= 1'b0;
      decision_first_q    <= 1'b0;
    end else if (f2_valid_q) begin
      decision_accept_q   <= accept;
      decision_complete_q <= complete;
      decision_first_q    <= first;
    end
  end

  always_ff @(posedge clk) begin
    if (f2_valid_q) begin
      decision_slot_q <= f2_slot_q;
      decision_dest_q <= f2_dest_q;
      decision_lane_q <= f2_lane_q;
    end
  end

  // ==========================================================================
  // Result credits, open slots and status
  // ==========================================================================

  // Every taken return holds a credit until its decision shows that it does
  // not complete its slot.
  logic [SLOT_W:0]     open_slots_q;
  logic [SLOT_W:0]     open_slots_next;

  assign release_credit = f2_valid_q && !complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= CREDIT_W'(RESULT_DEPTH);
    end else begin
      credits_q <= credits_q - CREDIT_W'(ret_pop) + CREDIT_W'(release_credit) + CREDIT_W'(res_credit);
    end
  end

  // Random power-up state is not judged. The checks start once the reset
  // has been low for eight cycles in a row, longer than any reset pipeline,
  // because a random start can leave single copies of a reset low for a
  // cycle or two while the logic around this module keeps random state.
  // Synthesis drops this count with the assertions.
  logic [3:0] reset_cycles = '0;
  logic       reset_seen   = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (credits_q <= CREDIT_W'(RESULT_DEPTH));
    end
  end

  always_comb begin
    open_slots_next = open_slots_q;
    if (f2_valid_q && accept && first && !complete) begin
      open_slots_next = open_slots_q + 1'b1;
    end else if (f2_valid_q && !first && complete) begin
      open_slots_next = open_slots_q - 1'b1;
    end
  end

  // The idle status is also low from the cycle after a return reaches the
  // return register until its decision, because a register write performed
  // in that cycle may no longer reach the decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_slots_q <= '0;
      sts_idle     <= 1'b1;
      sts_drop     <= 1'b0;
      sts_result   <= 1'b0;
    end else begin
      open_slots_q <= open_slots_next;
      sts_idle     <= open_slots_next == '0 && !ret_valid && !f1_first;
      sts_drop     <= f2_valid_q && !accept;
      sts_result   <= f2_valid_q && complete;
    end
  end

  // ==========================================================================
  // Token pipeline: one phase of one beat per stage
  // ==========================================================================

  logic              t2_valid_q;
  logic [SLOT_W-1:0] t2_slot_q;
  logic              t3_valid_q;
  logic              t4_accepted_q;
  logic              t4_complete_q;
  logic              t4_writes_q;
  logic [SLOT_W-1:0] t4_slot_q;
  logic [DEST_W-1:0] t4_dest_q;
  logic [1:0]        t4_lane_q;
  logic              t5_complete_q;
  logic              t5_writes_q;
  logic [SLOT_W-1:0] t5_slot_q;
  logic [DEST_W-1:0] t5_dest_q;
  logic [1:0]        t5_lane_q;
  logic              t3_accepted;

  assign t3_accepted = t3_valid_q && decision_accept_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid_q    <= 1'b0;
      t3_valid_q    <= 1'b0;
      t4_accepted_q <= 1'b0;
      t4_complete_q <= 1'b0;
      t4_writes_q   <= 1'b0;
      t5_complete_q <= 1'b0;
      t5_writes_q   <= 1'b0;
    end else begin
      t2_valid_q    <= f1_valid_q;
      t3_valid_q    <= t2_valid_q;
      t4_accepted_q <= t3_accepted;
      t4_complete_q <= t3_accepted && decision_complete_q;
      t4_writes_q   <= t3_accepted && !decision_complete_q;
      t5_complete_q <= t4_complete_q;
      t5_writes_q   <= t4_writes_q;
    end
  end

  always_ff @(posedge clk) begin
    t2_slot_q <= f1_slot_q;
    t4_slot_q <= decision_slot_q;
    t4_dest_q <= decision_dest_q;
    t4_lane_q <= decision_lane_q;
    t5_slot_q <= t4_slot_q;
    t5_dest_q <= t4_dest_q;
    t5_lane_q <= t4_lane_q;
  end

  // Phase of each stage
  logic [PHASE_W-1:0] t2_phase;
  logic [PHASE_W-1:0] t4_phase;
  logic [PHASE_W-1:0] t5_phase;

  if (PHASES == 1) begin : g_no_phase
    assign t2_phase = '0;
    assign t4_phase = '0;
    assign t5_phase = '0;
  end else begin : g_phase
    logic [PHASE_W-1:0] t2_phase_q;
    logic [PHASE_W-1:0] t3_phase_q;
    logic [PHASE_W-1:0] t4_phase_q;
    logic [PHASE_W-1:0] t5_phase_q;

    always_ff @(posedge clk) begin
      t2_phase_q <= f1_phase;
      t3_phase_q <= t2_phase_q;
      t4_phase_q <= t3_phase_q;
      t5_phase_q <= t4_phase_q;
    end

    assign t2_phase = t2_phase_q;
    assign t4_phase = t4_phase_q;
    assign t5_phase = t5_phase_q;
  end

  // ==========================================================================
  // Forwarding
  // ==========================================================================

  // The macro read of a token is sampled two cycles before its add, and a
  // sum reaches the macro three cycles after its own add. A dependent add
  // two, three or four cycles later therefore takes the sum from the adder
  // output, the write register or the history register instead. The last
  // two are found a cycle ahead, when the token is in the beat register.
  logic first_at_t1;
  logic first_at_t2;
  logic match_adder;
  logic match_write;
  logic match_history;
  logic forward_adder;

  assign first_at_t1   = f1_first ? lookup_count == '0 : first_at_t2;
  assign first_at_t2   = f2_valid_q ? first : decision_first_q;
  assign match_adder   = t4_writes_q && t4_slot_q == t2_slot_q && t4_phase == t2_phase;
  assign match_write   = t4_writes_q && t4_slot_q == f1_slot_q && t4_phase == f1_phase;
  assign match_history = t5_writes_q && t5_slot_q == f1_slot_q && t5_phase == f1_phase;
  assign forward_adder = t2_valid_q && match_adder && !first_at_t2;

  // ==========================================================================
  // Slot macros and lanes
  // ==========================================================================

  logic [63:0]              read_data [ELEMENTS];
  logic [31:0]              lane_write_data [COMBINE_LANES];
  logic [15:0]              lane_result [COMBINE_LANES];
  logic [PHASES-1:0]        f1_phase_select;
  logic [PHASES-1:0]        t5_phase_select;

  for (genvar phase = 0; phase < PHASES; phase++) begin : g_phase_select
    assign f1_phase_select[phase] = f1_phase == PHASE_W'(phase);
    assign t5_phase_select[phase] = t5_phase == PHASE_W'(phase);
  end

  // Macro m holds element m. Row r holds slots 2r and 2r+1 in its low and
  // high halves. Write controls are registered per macro to keep the mask
  // nets local.
  for (genvar element = 0; element < ELEMENTS; element++) begin : g_macro
    localparam int LANE  = element % COMBINE_LANES;
    localparam int PHASE = element / COMBINE_LANES;

    logic                   write_enable_q;
    logic [SLOT_ADDR_W-1:0] write_address_q;
    logic                   write_high_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_enable_q <= 1'b0;
      end else begin
        write_enable_q <= t4_writes_q && t4_phase == PHASE_W'(PHASE);
      end
    end

    always_ff @(posedge clk) begin
      write_address_q <= t4_slot_q[SLOT_W-1:1];
      write_high_q    <= t4_slot_q[0];
    end

    sram_slot u_sram (
      .clk           (clk),
      .read_enable   (f1_valid_q && f1_phase_select[PHASE]),
      .read_address  (f1_slot_q[SLOT_W-1:1]),
      .read_data     (read_data[element]),
      .write_enable  (write_enable_q),
      .write_address (write_address_q),
      .write_data    ({2{lane_write_data[LANE]}}),
      .write_mask    ({{32{write_high_q}}, {32{~write_high_q}}})
    );
  end

  // Lanes, each with its own weight copy
  for (genvar lane = 0; lane < COMBINE_LANES; lane++) begin : g_lane
    logic [15:0]          weight_q;
    logic [15:0]          element;
    logic [PHASES*64-1:0] read_rows;

    always_ff @(posedge beat_clk) begin
      weight_q <= ret_tag[TAG_WEIGHT_LO +: 16];
    end

    always_comb begin
      element = '0;
      for (int phase = 0; phase < PHASES; phase++) begin
        element = element | (f1_data_q[16*(phase*COMBINE_LANES+lane) +: 16] & {16{f1_phase_select[phase]}});
      end
    end

    for (genvar phase = 0; phase < PHASES; phase++) begin : g_row
      assign read_rows[phase*64 +: 64] = read_data[phase*COMBINE_LANES+lane];
    end

    combine_lane #(
      .PHASES (PHASES)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .product_load    (f1_valid_q),
      .element         (element),
      .weight          (weight_q),
      .operand_load    (t2_valid_q),
      .read_rows       (read_rows),
      .read_phase_next     (f1_phase_select),
      .read_half_next      (f1_slot_q[0]),
      .operand_clear_next  (first_at_t1),
      .forward_recent_next (match_write),
      .forward_older_next  (match_history),
      .align_load      (t3_accepted),
      .forward_adder   (forward_adder),
      .sum_load        (t4_accepted_q),
      .history_load    (t5_writes_q),
      .write_data      (lane_write_data[lane]),
      .result          (lane_result[lane])
    );
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  logic push_next;

  assign push_next = t5_complete_q && t5_phase == PHASE_W'(PHASES - 1);

  for (genvar phase = 0; phase < PHASES; phase++) begin : g_result
    logic result_clk;

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      ((t5_complete_q && t5_phase_select[phase]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    logic [16*COMBINE_LANES-1:0] result_q;

    for (genvar lane = 0; lane < COMBINE_LANES; lane++) begin : g_element
      always_ff @(posedge result_clk) begin
        result_q[16*lane +: 16] <= lane_result[lane];
      end
    end

    assign res_data[16*COMBINE_LANES*phase +: 16*COMBINE_LANES] = result_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_push <= 1'b0;
    end else begin
      res_push <= push_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push_next) begin
      res_slot <= t5_slot_q;
      res_dest <= t5_dest_q;
      res_lane <= t5_lane_q;
    end
  end

endmodule
