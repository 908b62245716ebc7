// ============================================================================
// flush_timer.sv : write time stamps and ring age scanner
// ============================================================================

module flush_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] cfg_flush_timer,

  input  logic [63:0] stamp_load,
  input  logic [63:0] ring_pending,
  input  logic [63:0] ring_closed,

  output logic        expire_valid,
  output logic [5:0]  expire_ring
);

  localparam int RINGS = 64;

  // The stamp and the age run on 17 bits, so an age up to the longest
  // timer plus one scan round never wraps.
  logic [16:0] now;
  logic [16:0] check_time;
  logic [16:0] limit;
  logic        timer_on;

  // The compare runs on its own counter, one ahead of the stamp counter, so
  // that the wide stamp fan-out stays off the compare path. The close follows
  // the compare by two cycles, so the limit is one below the programmed
  // timer, counting that lead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now        <= '0;
      check_time <= 17'd1;
      limit      <= '0;
      timer_on   <= 1'b0;
    end else begin
      now        <= now + 17'd1;
      check_time <= check_time + 17'd1;
      timer_on   <= (cfg_flush_timer != 16'd0);
      if (cfg_flush_timer < 16'd2) begin
        limit <= '0;
      end else begin
        limit <= {1'b0, cfg_flush_timer - 16'd1};
      end
    end
  end

  // Stamps
  logic [RINGS-1:0][16:0] stamp;

  for (genvar d = 0; d < RINGS; d++) begin : g_stamp
    logic        stamp_clk;
    logic [16:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stamp_load[d]),
      .test_enable (scan_en),
      .gated_clk   (stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
      value <= now;
    end

    assign stamp[d] = value;
  end

  // Deadline of the next cycle's check. A stamp at or before it is old
  // enough, and a stamp after the check time has wrapped. Both compares
  // then run beside each other in place of a subtraction and a compare.
  logic [16:0] deadline;
  logic        deadline_wrapped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deadline         <= 17'd1;
      deadline_wrapped <= 1'b0;
    end else begin
      {deadline_wrapped, deadline} <= {1'b0, check_time + 17'd1} - {1'b0, limit};
    end
  end

  // Scanner, one ring a cycle
  logic [5:0]  scan_ring;
  logic        check_valid;
  logic [5:0]  check_ring;
  logic [16:0] check_stamp;
  logic        stamp_wrapped;
  logic        stamp_due;
  logic        old_enough;

  assign stamp_wrapped = check_stamp > check_time;
  assign stamp_due     = check_stamp <= deadline;
  assign old_enough    = deadline_wrapped ? (stamp_wrapped && stamp_due) : (stamp_wrapped || stamp_due);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_ring    <= '0;
      check_valid  <= 1'b0;
      expire_valid <= 1'b0;
    end else begin
      scan_ring    <= scan_ring + 6'd1;
      check_valid  <= timer_on && ring_pending[scan_ring];
      expire_valid <= check_valid && !ring_closed[check_ring] && old_enough;
    end
  end

  always_ff @(posedge clk) begin
    check_ring  <= scan_ring;
    check_stamp <= stamp[scan_ring];
    expire_ring <= check_ring;
  end

endmodule
