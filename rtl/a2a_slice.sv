// ============================================================================
// a2a_slice.sv : hardened slice with rings, combine and packet offers
// ============================================================================

module a2a_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains are stitched in the layout flow
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic         wr0_valid,
  input  logic [127:0] wr0_data,
  /* verilator lint_off UNUSEDSIGNAL */
  // Rings keep only the destination of a dispatch tag
  input  logic [43:0]  wr0_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         wr0_credit,

  input  logic         wr1_valid,
  input  logic [127:0] wr1_data,
  input  logic [43:0]  wr1_tag,
  output logic         wr1_credit,

  output logic [3:0]   rd_offer_valid,
  output logic [3:0]   rd_offer_tag,
  output logic [15:0]  rd_offer_len,
  input  logic         rd_grant_valid,
  input  logic [1:0]   rd_grant_lane,
  output logic         rd_valid,
  output logic         rd_sop,
  output logic         rd_eop,
  output logic         rd_kind,
  output logic [5:0]   rd_dest,
  output logic [7:0]   rd_slot,
  output logic [127:0] rd_data,

  input  logic [4:0]   cfg_threshold,
  input  logic [15:0]  cfg_flush_timer,
  input  logic [3:0]   cfg_expected,
  input  logic [127:0] cfg_dest_map,
  input  logic         cfg_combine_enable,

  output logic         sts_idle,
  output logic         sts_drop,
  output logic         sts_result
);

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset pipeline
  // ---------------------------------------------------------------------------

  logic [7:0] reset_n;

  slice_reset_pipeline #(
    .COPIES (8)
  ) u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_out (reset_n)
  );

  // ---------------------------------------------------------------------------
  // Configuration port registers
  // ---------------------------------------------------------------------------

  // The threshold, flush timer and destination map feed logic ahead of
  // their first registers in the queue manager, flush timer and combine
  // unit, which left that logic no time after the port budget. They are
  // registered once at the port, so a change takes effect one cycle later.
  logic [4:0]   threshold_port;
  logic [15:0]  flush_timer_port;
  logic [127:0] dest_map_port;

  always_ff @(posedge clk) begin
    threshold_port   <= cfg_threshold;
    flush_timer_port <= cfg_flush_timer;
    dest_map_port    <= cfg_dest_map;
  end

  // ---------------------------------------------------------------------------
  // Dispatch port
  // ---------------------------------------------------------------------------

  logic         dispatch_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  // The destination reaches the queue manager through its own key register
  logic [133:0] dispatch_head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         dispatch_pop;
  logic [5:0]   dispatch_dest;

  write_port_fifo #(
    .WIDTH (134)
  ) u_dispatch_fifo (
    .clk        (clk),
    .rst_n      (reset_n[0]),
    .scan_en    (scan_en),
    .in_valid   (wr0_valid),
    .in_data    ({wr0_tag[41:36], wr0_data}),
    .head_valid (dispatch_valid),
    .head_data  (dispatch_head),
    .head_key   (dispatch_dest),
    .pop        (dispatch_pop),
    .credit     (wr0_credit)
  );

  // ---------------------------------------------------------------------------
  // Return port
  // ---------------------------------------------------------------------------

  logic         return_fifo_valid;
  logic [171:0] return_fifo_head;
  logic         return_fifo_pop;
  logic         ret_valid;
  logic [171:0] ret_beat;
  logic         ret_pop;

  /* verilator lint_off UNUSEDSIGNAL */
  // The return port needs no head key
  logic         return_fifo_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  write_port_fifo #(
    .WIDTH   (172),
    .KEY_LSB (0),
    .KEY_W   (1)
  ) u_return_fifo (
    .clk        (clk),
    .rst_n      (reset_n[1]),
    .scan_en    (scan_en),
    .in_valid   (wr1_valid),
    .in_data    ({wr1_tag, wr1_data}),
    .head_valid (return_fifo_valid),
    .head_data  (return_fifo_head),
    .head_key   (return_fifo_unused),
    .pop        (return_fifo_pop),
    .credit     (wr1_credit)
  );

  return_register #(
    .WIDTH (172)
  ) u_return_register (
    .clk        (clk),
    .rst_n      (reset_n[1]),
    .scan_en    (scan_en),
    .fifo_valid (return_fifo_valid),
    .fifo_data  (return_fifo_head),
    .fifo_pop   (return_fifo_pop),
    .ret_valid  (ret_valid),
    .ret_data   (ret_beat),
    .ret_pop    (ret_pop)
  );

  // ---------------------------------------------------------------------------
  // Combine unit
  // ---------------------------------------------------------------------------

  logic [2:0]   result_credit;
  logic         result_push;
  logic [1:0]   result_push_lane;
  logic [127:0] result_push_data;
  logic [7:0]   result_push_slot;
  logic [5:0]   result_push_dest;

  a2a_combine u_combine (
    .clk                (clk),
    .rst_n              (reset_n[2]),
    .scan_en            (scan_en),
    .ret_valid          (ret_valid),
    .ret_data           (ret_beat[127:0]),
    .ret_tag            (ret_beat[171:128]),
    .ret_pop            (ret_pop),
    .cfg_expected       (cfg_expected),
    .cfg_combine_enable (cfg_combine_enable),
    .cfg_dest_map       (dest_map_port),
    .res_credit         (result_credit),
    .res_push           (result_push),
    .res_lane           (result_push_lane),
    .res_data           (result_push_data),
    .res_slot           (result_push_slot),
    .res_dest           (result_push_dest),
    .sts_idle           (sts_idle),
    .sts_drop           (sts_drop),
    .sts_result         (sts_result)
  );

  // ---------------------------------------------------------------------------
  // Queue manager and write ordering
  // ---------------------------------------------------------------------------

  logic [4:0]         threshold;
  logic               write_stall;
  logic               order_full;
  logic [3:0]         order_index;
  logic [3:0]         issue_push;
  logic [7:0]         issue_address;
  logic [3:0]         issue_index;
  logic [127:0]       issue_data;
  logic [1:0]         retire_valid;
  logic [1:0][5:0]    retire_ring;
  logic               grant_valid;
  logic [1:0]         grant_lane;
  logic [3:0][63:0]   ring_taken;
  logic [3:0]         result_taken;
  logic [3:0][3:0]    offer_length;
  logic               expire_valid;
  logic [5:0]         expire_ring;
  logic [63:0]        ring_pending;
  logic [63:0]        ring_closed;
  logic [63:0]        stamp_load;
  logic [3:0][63:0]   ring_eligible;
  logic [63:0][3:0]   ring_length;
  logic [63:0][4:0]   ring_head;
  logic [3:0][4:0]    head_after;
  logic [3:0]         perform_valid;
  logic [3:0][3:0]    perform_index;
  logic [3:0][2:0]    queue_count;

  queue_manager u_queue_manager (
    .clk              (clk),
    .rst_n            (reset_n[3]),
    .scan_en          (scan_en),
    .cfg_threshold    (threshold_port),
    .cfg_dest_map     (dest_map_port),
    .threshold        (threshold),
    .head_valid       (dispatch_valid),
    .head_dest        (dispatch_dest),
    .head_data        (dispatch_head[127:0]),
    .pop              (dispatch_pop),
    .write_stall      (write_stall),
    .order_index      (order_index),
    .issue_push       (issue_push),
    .issue_address    (issue_address),
    .issue_index      (issue_index),
    .issue_data       (issue_data),
    .retire_valid     (retire_valid),
    .retire_ring      (retire_ring),
    .grant_valid      (grant_valid),
    .grant_lane       (grant_lane),
    .grant_head_after (head_after),
    .offer_taken      (ring_taken),
    .expire_valid     (expire_valid),
    .expire_ring      (expire_ring),
    .ring_pending     (ring_pending),
    .ring_closed      (ring_closed),
    .stamp_load       (stamp_load),
    .ring_eligible    (ring_eligible),
    .ring_length      (ring_length),
    .ring_head        (ring_head)
  );

  write_order_queue u_write_order (
    .clk           (clk),
    .rst_n         (reset_n[3]),
    .alloc_valid   (dispatch_pop),
    .alloc_ring    (dispatch_dest),
    .alloc_index   (order_index),
    .full          (order_full),
    .perform_valid (perform_valid),
    .perform_index (perform_index),
    .retire_valid  (retire_valid),
    .retire_ring   (retire_ring)
  );

  flush_timer u_flush_timer (
    .clk             (clk),
    .rst_n           (reset_n[4]),
    .scan_en         (scan_en),
    .cfg_flush_timer (flush_timer_port),
    .stamp_load      (stamp_load),
    .ring_pending    (ring_pending),
    .ring_closed     (ring_closed),
    .expire_valid    (expire_valid),
    .expire_ring     (expire_ring)
  );

  // A queue at three entries may still receive the write in flight and the
  // one popped now, so popping stops there.
  always_comb begin
    write_stall = order_full;
    for (int b = 0; b < 4; b++) begin
      write_stall = write_stall || (queue_count[b] >= 3'd3);
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [3:0]         read_valid;
  logic [3:0][7:0]    read_address;
  logic [3:0][127:0]  bank_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         write_valid;
    logic [139:0] write_entry;
    logic         write_take;
    logic         macro_enable;
    logic         macro_write;
    logic [7:0]   macro_address;
    logic [127:0] macro_write_data;
    logic [127:0] macro_read_data;

    bank_write_queue #(
      .WIDTH (140)
    ) u_write_queue (
      .clk        (clk),
      .rst_n      (reset_n[5]),
      .scan_en    (scan_en),
      .push       (issue_push[b]),
      .push_data  ({issue_index, issue_address, issue_data}),
      .head_valid (write_valid),
      .head_data  (write_entry),
      .take       (write_take),
      .count      (queue_count[b])
    );

    bank_arbiter u_arbiter (
      .clk              (clk),
      .rst_n            (reset_n[5]),
      .scan_en          (scan_en),
      .read_valid       (read_valid[b]),
      .read_address     (read_address[b]),
      .write_valid      (write_valid),
      .write_address    (write_entry[135:128]),
      .write_data       (write_entry[127:0]),
      .write_index      (write_entry[139:136]),
      .write_take       (write_take),
      .perform_valid    (perform_valid[b]),
      .perform_index    (perform_index[b]),
      .macro_enable     (macro_enable),
      .macro_write      (macro_write),
      .macro_address    (macro_address),
      .macro_write_data (macro_write_data),
      .macro_read_data  (macro_read_data),
      .read_data        (bank_data[b])
    );

    sram_bank u_bank (
      .clk          (clk),
      .chip_enable  (macro_enable),
      .write_enable (macro_write),
      .address      (macro_address),
      .write_data   (macro_write_data),
      .read_data    (macro_read_data)
    );
  end

  // ---------------------------------------------------------------------------
  // Result queue
  // ---------------------------------------------------------------------------

  logic               result_pop;
  logic [1:0]         result_lane;
  logic [127:0]       result_data;
  logic [7:0]         result_slot;
  logic [3:0]         result_eligible;
  logic [3:0][3:0]    result_length;
  logic [3:0][5:0]    result_dest;

  result_queue u_result_queue (
    .clk          (clk),
    .rst_n        (reset_n[6]),
    .scan_en      (scan_en),
    .threshold    (threshold),
    .push         (result_push),
    .push_lane    (result_push_lane),
    .push_data    (result_push_data),
    .push_slot    (result_push_slot),
    .push_dest    (result_push_dest),
    .pop          (result_pop),
    .pop_lane     (result_lane),
    .head_data    (result_data),
    .head_slot    (result_slot),
    .taken        (result_taken),
    .eligible     (result_eligible),
    .offer_length (result_length),
    .offer_dest   (result_dest)
  );

  // ---------------------------------------------------------------------------
  // Offers and read path
  // ---------------------------------------------------------------------------

  logic [3:0]         offer_result;
  logic [3:0][5:0]    offer_dest;
  logic [3:0][3:0]    offer_head;

  offer_select u_offer_select (
    .clk               (clk),
    .rst_n             (reset_n[7]),
    .ring_eligible     (ring_eligible),
    .ring_length       (ring_length),
    .ring_head         (ring_head),
    .result_eligible   (result_eligible),
    .result_length     (result_length),
    .result_dest       (result_dest),
    .grant_valid       (grant_valid),
    .grant_lane        (grant_lane),
    .offer_valid       (rd_offer_valid),
    .offer_tag         (rd_offer_tag),
    .offer_length      (offer_length),
    .offer_length_out  (rd_offer_len),
    .offer_result      (offer_result),
    .offer_dest        (offer_dest),
    .offer_head        (offer_head),
    .head_after        (head_after),
    .ring_taken_lane   (ring_taken),
    .result_taken_lane (result_taken)
  );

  // A granted result run frees its entries to the combine unit a cycle
  // after the slice registers the grant. A return taken with such a credit
  // pushes its result no earlier than seven edges later, when the run's last
  // beat (read six edges after the grant register) has freed its entry.
  always_ff @(posedge clk) begin
    if (!reset_n[6]) begin
      result_credit <= '0;
    end else if (grant_valid && offer_result[grant_lane]) begin
      result_credit <= 3'(offer_length[grant_lane]) + 3'd1;
    end else begin
      result_credit <= '0;
    end
  end

  read_path u_read_path (
    .clk            (clk),
    .rst_n          (reset_n[7]),
    .scan_en        (scan_en),
    .rd_grant_valid (rd_grant_valid),
    .rd_grant_lane  (rd_grant_lane),
    .offer_result   (offer_result),
    .offer_dest     (offer_dest),
    .offer_head     (offer_head),
    .offer_length   (offer_length),
    .grant_valid    (grant_valid),
    .grant_lane     (grant_lane),
    .read_valid     (read_valid),
    .read_address   (read_address),
    .bank_data      (bank_data),
    .result_pop     (result_pop),
    .result_lane    (result_lane),
    .result_data    (result_data),
    .result_slot    (result_slot),
    .rd_valid       (rd_valid),
    .rd_sop         (rd_sop),
    .rd_eop         (rd_eop),
    .rd_kind        (rd_kind),
    .rd_dest        (rd_dest),
    .rd_slot        (rd_slot),
    .rd_data        (rd_data)
  );

endmodule
