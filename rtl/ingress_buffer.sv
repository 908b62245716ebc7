// ============================================================================
// ingress_buffer.sv : shared 8-entry lane buffer with five queues
// ============================================================================

module ingress_buffer
  import a2a_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Beat from the input register
  input  logic              write_valid,
  input  logic [VOQS-1:0]   write_queue,
  input  logic [BEAT_W-1:0] write_beat,

  // Allocation
  output logic [VOQS-1:0]   request,
  input  logic [VOQS-1:0]   grant,
  output logic [3:0]        used_entries,

  // Read port, one cycle after the grant
  output logic              read_valid,
  output logic [VOQS-1:0]   read_queue,
  output logic [BEAT_W-1:0] read_beat
);

  localparam int DEPTH = INGRESS_DEPTH;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0]            busy;
  logic [DEPTH-1:0][DEPTH-1:0] next_entry;
  logic [VOQS-1:0][3:0]        queue_count;
  logic [VOQS-1:0]             queue_filled;
  logic [VOQS-1:0][DEPTH-1:0]  queue_head;
  logic [VOQS-1:0][DEPTH-1:0]  queue_tail;
  logic [VOQS-1:0][DEPTH-1:0]  read_candidate;
  logic [BEAT_W-1:0]           entry_beat [DEPTH];

  // ---------------------------------------------------------------------------
  // Free entry
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0] free_entry;

  always_comb begin
    free_entry = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        free_entry = DEPTH'(1) << i;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  // Every accepted beat is enqueued, and a grant dequeues the head in the same
  // edge. A beat granted while its queue is empty therefore passes through
  // without waiting, and the queue stays empty.
  logic [VOQS-1:0] enqueue;

  assign enqueue = write_queue & {VOQS{write_valid}};
  assign request = queue_filled | enqueue;

  // Everything that depends on the grant is prepared for both outcomes, so
  // that the grant only selects.
  logic [VOQS-1:0][3:0]       count_kept;
  logic [VOQS-1:0][3:0]       count_taken;
  logic [VOQS-1:0]            filled_kept;
  logic [VOQS-1:0]            filled_taken;
  logic [VOQS-1:0][DEPTH-1:0] head_taken;
  logic [VOQS-1:0][DEPTH-1:0] candidate;

  always_comb begin
    for (int q = 0; q < VOQS; q++) begin
      count_kept[q]   = queue_count[q] + 4'(enqueue[q]);
      count_taken[q]  = count_kept[q] - 4'd1;
      filled_kept[q]  = queue_filled[q] | enqueue[q];
      filled_taken[q] = count_taken[q] != 4'd0;
      head_taken[q]   = (queue_count[q] > 4'd1) ? next_of_head(queue_head[q], next_entry) : free_entry;
      candidate[q]    = queue_filled[q] ? queue_head[q] : free_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue links
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count  <= '0;
      queue_filled <= '0;
      queue_head   <= '0;
      queue_tail   <= '0;
    end else begin
      for (int q = 0; q < VOQS; q++) begin
        queue_count[q]  <= grant[q] ? count_taken[q] : count_kept[q];
        queue_filled[q] <= grant[q] ? filled_taken[q] : filled_kept[q];
        queue_head[q]   <= grant[q] ? head_taken[q] : candidate[q];
        if (enqueue[q]) begin
          queue_tail[q] <= free_entry;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_entry <= '0;
    end else begin
      for (int q = 0; q < VOQS; q++) begin
        for (int i = 0; i < DEPTH; i++) begin
          if (enqueue[q] && queue_filled[q] && queue_tail[q][i]) begin
            next_entry[i] <= free_entry;
          end
        end
      end
    end
  end

  function automatic logic [DEPTH-1:0] next_of_head(
    input logic [DEPTH-1:0]            head,
    input logic [DEPTH-1:0][DEPTH-1:0] links
  );
    logic [DEPTH-1:0] result;
    result = '0;
    for (int i = 0; i < DEPTH; i++) begin
      result = result | (links[i] & {DEPTH{head[i]}});
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Read control
  // ---------------------------------------------------------------------------

  // The grant and each queue's candidate entry are registered, and the entry
  // is selected in the read cycle. An entry stays busy through its read and
  // is freed at the edge that ends it.
  logic [DEPTH-1:0] read_select;

  always_comb begin
    read_select = '0;
    for (int q = 0; q < VOQS; q++) begin
      read_select = read_select | (read_candidate[q] & {DEPTH{read_queue[q]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy           <= '0;
      used_entries   <= '0;
      read_valid     <= 1'b0;
      read_queue     <= '0;
      read_candidate <= '0;
    end else begin
      busy           <= (busy & ~read_select) | (free_entry & {DEPTH{write_valid}});
      used_entries   <= used_entries + 4'(write_valid) - 4'(read_valid);
      read_valid     <= |grant;
      read_queue     <= grant;
      read_candidate <= candidate;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry storage
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_valid & free_entry[i]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [BEAT_W-1:0] stored_beat;

    always_ff @(posedge gated_clk) begin
      stored_beat <= write_beat;
    end

    assign entry_beat[i] = stored_beat;
  end

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------

  always_comb begin
    read_beat = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_beat = read_beat | (entry_beat[i] & {BEAT_W{read_select[i]}});
    end
  end

endmodule
