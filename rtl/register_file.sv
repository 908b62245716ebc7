// ============================================================================
// register_file.sv : control, status and counter registers, core domain
// ============================================================================

module register_file
  import a2a_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Request from the AXI domain
  input  logic                          request,
  input  logic                          request_write,
  // The byte offset within a word selects nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_ADDR_W-1:0]         request_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [AXI_DATA_W-1:0]         request_wdata,
  input  logic [3:0]                    request_strobe,
  output logic                          acknowledge,
  output logic                          error,
  output logic [AXI_DATA_W-1:0]         read_data,

  // Events and status
  input  logic [LANES-1:0]              dropped,
  input  logic [LANES-1:0]              overrun,
  input  logic [SLICES-1:0]             sts_drop,
  input  logic [SLICES-1:0]             sts_result,
  input  logic [SLICES-1:0]             sts_idle,
  input  logic [LANES-1:0][3:0]         aborted,

  // Configuration
  output logic [LEN_W-1:0]              cfg_threshold,
  output logic [TIMER_W-1:0]            cfg_flush_timer,
  output logic [COUNT_W-1:0]            cfg_expected,
  output logic [2*DESTS-1:0]            cfg_dest_map,
  output logic                          cfg_combine_enable
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [9:0] WORD_ID             = 10'h000;
  localparam logic [9:0] WORD_CONTROL        = 10'h001;
  localparam logic [9:0] WORD_THRESHOLD      = 10'h002;
  localparam logic [9:0] WORD_FLUSH_TIMER    = 10'h003;
  localparam logic [9:0] WORD_EXPECTED_COUNT = 10'h004;
  localparam logic [9:0] WORD_STATUS         = 10'h005;
  localparam logic [9:0] WORD_DEST_MAP0      = 10'h008;
  localparam logic [9:0] WORD_DEST_MAP1      = 10'h009;
  localparam logic [9:0] WORD_DEST_MAP2      = 10'h00A;
  localparam logic [9:0] WORD_DEST_MAP3      = 10'h00B;
  localparam logic [9:0] WORD_DROPPED_BEATS  = 10'h010;
  localparam logic [9:0] WORD_OVERRUN_BEATS  = 10'h011;
  localparam logic [9:0] WORD_STALE_RETURNS  = 10'h012;
  localparam logic [9:0] WORD_RESULTS        = 10'h013;
  localparam logic [9:0] WORD_EGRESS_ABORTS  = 10'h014;

  localparam logic [31:0] ID_VALUE = 32'hA2A0_0001;

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------

  // The request is registered in the core domain before it is decoded, so
  // that the crossing from the AXI domain is a plain register-to-register
  // path. The AXI side holds every field stable while the request is high.
  logic                  pending;
  logic                  pending_write;
  logic [9:0]            word;
  logic [AXI_DATA_W-1:0] wdata;
  logic [3:0]            strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= request;
    end
  end

  always_ff @(posedge clk) begin
    pending_write <= request_write;
    word          <= request_address[AXI_ADDR_W-1:2];
    wdata         <= request_wdata;
    strobe        <= request_strobe;
  end

  logic perform;
  logic write;
  logic slots_idle;

  assign perform    = pending & ~acknowledge;
  assign write      = perform & pending_write;
  assign slots_idle = &sts_idle;

  logic mapped;

  always_comb begin
    case (word)
      WORD_ID, WORD_CONTROL, WORD_THRESHOLD, WORD_FLUSH_TIMER, WORD_EXPECTED_COUNT, WORD_STATUS,
      WORD_DEST_MAP0, WORD_DEST_MAP1, WORD_DEST_MAP2, WORD_DEST_MAP3,
      WORD_DROPPED_BEATS, WORD_OVERRUN_BEATS, WORD_STALE_RETURNS, WORD_RESULTS, WORD_EGRESS_ABORTS: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  logic [LEN_W-1:0]   threshold_written;
  logic [COUNT_W-1:0] expected_written;

  always_comb begin
    if (wdata[LEN_W-1:0] == '0) begin
      threshold_written = LEN_W'(1);
    end else if (wdata[LEN_W-1:0] > LEN_W'(RING_DEPTH)) begin
      threshold_written = LEN_W'(RING_DEPTH);
    end else begin
      threshold_written = wdata[LEN_W-1:0];
    end
    if (wdata[COUNT_W-1:0] == '0) begin
      expected_written = COUNT_W'(1);
    end else if (wdata[COUNT_W-1:0] > COUNT_W'(8)) begin
      expected_written = COUNT_W'(8);
    end else begin
      expected_written = wdata[COUNT_W-1:0];
    end
  end

  logic [3:0][31:0] dest_map;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_combine_enable <= 1'b0;
      cfg_threshold      <= LEN_W'(8);
      cfg_flush_timer    <= TIMER_W'(16'h0400);
      cfg_expected       <= COUNT_W'(2);
      dest_map           <= {4{32'hE4E4_E4E4}};
    end else if (write) begin
      if (word == WORD_CONTROL && strobe[0]) begin
        cfg_combine_enable <= wdata[0];
      end
      if (word == WORD_THRESHOLD && strobe[0]) begin
        cfg_threshold <= threshold_written;
      end
      if (word == WORD_FLUSH_TIMER) begin
        for (int b = 0; b < 2; b++) begin
          if (strobe[b]) begin
            cfg_flush_timer[8*b +: 8] <= wdata[8*b +: 8];
          end
        end
      end
      if (word == WORD_EXPECTED_COUNT && strobe[0] && slots_idle) begin
        cfg_expected <= expected_written;
      end
      for (int m = 0; m < 4; m++) begin
        if (word == WORD_DEST_MAP0 + 10'(m)) begin
          for (int b = 0; b < 4; b++) begin
            if (strobe[b]) begin
              dest_map[m][8*b +: 8] <= wdata[8*b +: 8];
            end
          end
        end
      end
    end
  end

  assign cfg_dest_map = dest_map;

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  logic [4:0][COUNTER_W-1:0] counter;
  logic [4:0]                counter_clear;
  logic [5:0]                aborted_total;

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      counter_clear[c] = write & (word == WORD_DROPPED_BEATS + 10'(c));
    end
    aborted_total = '0;
    for (int l = 0; l < LANES; l++) begin
      aborted_total = aborted_total + 6'(aborted[l]);
    end
  end

  event_counter #(.INCREMENT_W(3)) u_dropped_beats (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (counter_clear[0]),
    .increment (population(dropped)),
    .count     (counter[0])
  );

  event_counter #(.INCREMENT_W(3)) u_overrun_beats (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (counter_clear[1]),
    .increment (population(overrun)),
    .count     (counter[1])
  );

  event_counter #(.INCREMENT_W(3)) u_stale_returns (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (counter_clear[2]),
    .increment (population(sts_drop)),
    .count     (counter[2])
  );

  event_counter #(.INCREMENT_W(3)) u_results (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (counter_clear[3]),
    .increment (population(sts_result)),
    .count     (counter[3])
  );

  event_counter #(.INCREMENT_W(6)) u_egress_aborts (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (counter_clear[4]),
    .increment (aborted_total),
    .count     (counter[4])
  );

  function automatic logic [2:0] population(input logic [3:0] events);
    return 3'(events[0]) + 3'(events[1]) + 3'(events[2]) + 3'(events[3]);
  endfunction

  // ---------------------------------------------------------------------------
  // Read data and response
  // ---------------------------------------------------------------------------

  logic [AXI_DATA_W-1:0] selected;

  always_comb begin
    case (word)
      WORD_ID:             selected = ID_VALUE;
      WORD_CONTROL:        selected = 32'(cfg_combine_enable);
      WORD_THRESHOLD:      selected = 32'(cfg_threshold);
      WORD_FLUSH_TIMER:    selected = 32'(cfg_flush_timer);
      WORD_EXPECTED_COUNT: selected = 32'(cfg_expected);
      WORD_STATUS:         selected = 32'(slots_idle);
      WORD_DEST_MAP0:      selected = dest_map[0];
      WORD_DEST_MAP1:      selected = dest_map[1];
      WORD_DEST_MAP2:      selected = dest_map[2];
      WORD_DEST_MAP3:      selected = dest_map[3];
      WORD_DROPPED_BEATS:  selected = counter[0];
      WORD_OVERRUN_BEATS:  selected = counter[1];
      WORD_STALE_RETURNS:  selected = counter[2];
      WORD_RESULTS:        selected = counter[3];
      WORD_EGRESS_ABORTS:  selected = counter[4];
      default:             selected = '0;
    endcase
  end

  // The acknowledge follows the registered request one cycle later, so each
  // request is performed in exactly one core cycle however long the AXI side
  // holds it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      error       <= 1'b0;
      read_data   <= '0;
    end else begin
      acknowledge <= pending;
      if (perform) begin
        error     <= ~mapped | (pending_write & (word == WORD_EXPECTED_COUNT) & ~slots_idle);
        read_data <= selected;
      end
    end
  end

endmodule
