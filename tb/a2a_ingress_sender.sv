// =============================================================================
// a2a_ingress_sender.sv : credit-based sender for one ingress lane
// =============================================================================

`timescale 1ns/1ps

module a2a_ingress_sender #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         ready,
  input  logic         credit,
  output logic         up,
  output logic         valid,
  output logic [127:0] data,
  output logic [43:0]  tag
);

  import a2a_tb_pkg::*;

  int          credits;
  logic        up_previous;
  logic        pair_previous;
  int unsigned pair_start_cycle;
  bit          waiting_first_credit;
  ingress_beat_t beat;

  initial begin
    up = 1'b0;
    valid = 1'b0;
    data = '0;
    tag = '0;
    credits = 0;
    up_previous = 1'b0;
    pair_previous = 1'b0;
    pair_start_cycle = 0;
    waiting_first_credit = 1'b0;
  end

  // Every step runs at the falling edge, away from the edge that samples it
  always @(negedge clk) begin
    logic up_next;
    logic pair_now;
    logic sent;
    up_next = !sender_in_reset[LANE] && sender_up_low[LANE] == 0;
    if (sender_up_low[LANE] > 0)
      sender_up_low[LANE]--;
    sent = 1'b0;
    valid <= 1'b0;

    // Credits restart from zero whenever either side is down, and are
    // forgotten in the cycle in which up falls
    if (!ready || !up_previous || !up_next)
      credits = 0;

    // First credit after the lane comes up
    pair_now = up_next && ready;
    if (pair_now && !pair_previous) begin
      pair_start_cycle = cycle;
      waiting_first_credit = 1'b1;
    end
    if (!pair_now)
      waiting_first_credit = 1'b0;
    if (waiting_first_credit && credit && ready && up_previous) begin
      waiting_first_credit = 1'b0;
      sender_first_credit_cycle[LANE] = cycle;
      if (checks_on && cycle - pair_start_cycle > 4)
        fail($sformatf("ingress %0d: first credit %0d cycles after up and ready",
                       LANE, cycle - pair_start_cycle));
    end
    if (waiting_first_credit && checks_on && cycle - pair_start_cycle > 4)
      begin
        fail($sformatf("ingress %0d: no credit within 4 cycles of up and ready", LANE));
        waiting_first_credit = 1'b0;
      end

    // An overrun beat goes out in the first cycle of up, before any credit exists
    if (up_next && !up_previous && ready && overrun_queue[LANE].size() != 0) begin
      beat = overrun_queue[LANE].pop_front();
      valid <= 1'b1;
      data <= beat.data;
      tag <= beat.tag;
      sent = 1'b1;
      expect_overrun++;
    end else if (up_next && up_previous && ready && credits > 0 && send_queue[LANE].size() != 0 &&
                 $urandom_range(99) >= sender_stall_percent[LANE]) begin
      beat = send_queue[LANE].pop_front();
      valid <= 1'b1;
      data <= beat.data;
      tag <= beat.tag;
      credits--;
      sent = 1'b1;
      note_sent(LANE, beat.tag, beat.data);
    end
    if (!sent) begin
      data <= {4{$urandom}};
      tag <= {$urandom, $urandom};
    end

    // A pulse counts whenever up is high in its cycle, also the first cycle
    // after a low, and can be spent from the next cycle
    if (credit && ready && up_next)
      credits++;
    if (credits > sender_most_credits[LANE])
      sender_most_credits[LANE] = credits;
    if (credits > 8 && checks_on)
      fail($sformatf("ingress %0d: %0d credits outstanding, the buffer holds 8", LANE, credits));

    up <= up_next;
    up_previous = up_next;
    pair_previous = pair_now;
  end

endmodule
