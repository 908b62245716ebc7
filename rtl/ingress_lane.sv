// ============================================================================
// ingress_lane.sv : ingress input register, credit receiver and buffer
// ============================================================================

module ingress_lane
  import a2a_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Lane pins
  input  logic              ig_up,
  input  logic              ig_valid,
  input  logic [DATA_W-1:0] ig_data,
  input  logic [TAG_W-1:0]  ig_tag,
  output logic              ig_ready,
  output logic              ig_credit,

  // Allocation
  output logic [VOQS-1:0]   request,
  input  logic [VOQS-1:0]   grant,

  // Read port toward the crossbar
  output logic              read_valid,
  output logic [VOQS-1:0]   read_queue,
  output logic [BEAT_W-1:0] read_beat,

  // Events
  output logic              dropped,
  output logic              overrun
);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic              sender_up;
  logic              beat_valid;
  logic [BEAT_W-1:0] beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sender_up  <= 1'b0;
      beat_valid <= 1'b0;
      ig_ready   <= 1'b0;
    end else begin
      sender_up  <= ig_up;
      beat_valid <= ig_valid;
      ig_ready   <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    beat <= {ig_tag, ig_data};
  end

  // ---------------------------------------------------------------------------
  // Classification
  // ---------------------------------------------------------------------------

  logic [1:0]      beat_type;
  logic [1:0]      beat_slice;
  logic            accepted;
  logic            is_drop;
  logic [VOQS-1:0] beat_queue;

  assign beat_type  = beat[DATA_W + TAG_TYPE_LO +: 2];
  assign beat_slice = beat[DATA_W + TAG_SLOT_HI - 1 +: 2];
  assign is_drop    = beat_type == TYPE_DROP;

  always_comb begin
    beat_queue    = '0;
    beat_queue[0] = beat_type == TYPE_DISPATCH;
    for (int s = 0; s < SLICES; s++) begin
      beat_queue[1 + s] = beat_type[0] & (beat_slice == 2'(s));
    end
  end

  // ---------------------------------------------------------------------------
  // Credit receiver
  // ---------------------------------------------------------------------------

  logic [3:0] outstanding;
  logic [3:0] outstanding_next;
  logic       holds_credit;
  logic [3:0] used_entries;
  logic [4:0] committed;
  logic       issue;

  assign accepted  = beat_valid & holds_credit;
  assign committed = 5'(outstanding) + 5'(used_entries);
  assign issue     = sender_up & ig_ready & (committed < 5'(INGRESS_DEPTH));

  // Credits issued and not yet seen are forgotten while the sender is down.
  // The pulse now on the pin is kept, because sender_up lags the pin and the
  // sender counts that pulse if up is already high again. It is forgotten a
  // cycle later if up stays low. Beats already held stay in the buffer.
  always_comb begin
    if (!sender_up) begin
      outstanding_next = 4'(ig_credit);
    end else begin
      outstanding_next = outstanding + 4'(issue) - 4'(accepted);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding  <= '0;
      holds_credit <= 1'b0;
      ig_credit    <= 1'b0;
      dropped      <= 1'b0;
      overrun      <= 1'b0;
    end else begin
      outstanding  <= outstanding_next;
      holds_credit <= outstanding_next != 4'd0;
      ig_credit    <= issue;
      dropped      <= accepted & is_drop;
      overrun      <= beat_valid & ~holds_credit;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer
  // ---------------------------------------------------------------------------

  ingress_buffer u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_valid  (accepted & ~is_drop),
    .write_queue  (beat_queue),
    .write_beat   (beat),
    .request      (request),
    .grant        (grant),
    .used_entries (used_entries),
    .read_valid   (read_valid),
    .read_queue   (read_queue),
    .read_beat    (read_beat)
  );

endmodule
