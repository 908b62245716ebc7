// =============================================================================
// a2a_egress_receiver.sv : credit-issuing receiver and packet checker
// =============================================================================

`timescale 1ns/1ps

module a2a_egress_receiver #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         up,
  input  logic         valid,
  input  logic         sop,
  input  logic         eop,
  input  logic [5:0]   dest,
  input  logic [1:0]   src,
  input  logic         kind,
  input  logic [9:0]   slot,
  input  logic [127:0] data,
  output logic         ready,
  output logic         credit
);

  import a2a_tb_pkg::*;

  int          occupancy;
  int          outstanding;
  bit          up_previous;
  bit          packet_open;
  logic [5:0]  packet_dest;
  logic [1:0]  packet_src;
  logic        packet_kind;
  int          packet_length;

  initial begin
    ready = 1'b0;
    credit = 1'b0;
    occupancy = 0;
    outstanding = 0;
    up_previous = 1'b0;
    packet_open = 1'b0;
    packet_length = 0;
  end

  function automatic void check_beat();
    // The engine sampled ready low at the edge that launched this beat
    if (!ready)
      fail($sformatf("egress %0d: beat in the cycle after ready was low, before any credit", LANE));
    if (outstanding == 0)
      fail($sformatf("egress %0d: beat without a credit (credits overdrawn)", LANE));
    else
      outstanding--;
    occupancy++;

    // Framing
    if (!packet_open) begin
      if (!sop)
        fail($sformatf("egress %0d: beat outside a packet without sop", LANE));
      packet_open = 1'b1;
      packet_dest = dest;
      packet_src = src;
      packet_kind = kind;
      packet_length = 0;
      receiver_first_sop_cycle[LANE] = cycle;
      if (packet_log_on)
        packet_log[LANE].push_back({src, dest});
    end else begin
      if (sop)
        fail($sformatf("egress %0d: sop inside an open packet", LANE));
      if (dest != packet_dest || src != packet_src || kind != packet_kind)
        fail($sformatf("egress %0d: dest, src or kind changed inside a packet", LANE));
    end
    packet_length++;
    receiver_open_length[LANE] = packet_length;
    if (packet_length > threshold_cap)
      fail($sformatf("egress %0d: packet longer than THRESHOLD %0d", LANE, threshold_cap));

    // Header fields
    if (lane_of(dest) != LANE)
      fail($sformatf("egress %0d: dest %0d belongs to lane %0d", LANE, dest, lane_of(dest)));
    if (kind == 1'b0 && slot != 0)
      fail($sformatf("egress %0d: dispatch beat with slot %03h", LANE, slot));
    if (kind == 1'b1 && src != slot[9:8])
      fail($sformatf("egress %0d: result of slot %03h from src %0d", LANE, slot, src));

    if (packet_log_on && kind == 1'b1)
      result_slot_log[LANE].push_back(slot);
    note_egress_beat(LANE, dest, src, kind, slot, data);
    receiver_beats[LANE]++;
    if (eop) begin
      if (kind == 1'b0 && dispatch_length_required > 0 && packet_length != dispatch_length_required)
        fail($sformatf("egress %0d: dispatch packet of %0d beats from src %0d dest %0d, every run must hold %0d",
                       LANE, packet_length, src, dest, dispatch_length_required));
      if (packet_log_on)
        packet_length_log[LANE].push_back({5'(packet_length), packet_src, packet_dest});
      packet_open = 1'b0;
      receiver_open_length[LANE] = 0;
    end
  endfunction

  always @(negedge clk) begin
    int uncredited;
    credit <= 1'b0;

    // The sender forgets its credits and cuts its packet when up falls
    if (!up && up_previous) begin
      outstanding = 0;
      packet_open = 1'b0;
      receiver_open_length[LANE] = 0;
    end

    if (receiver_in_reset[LANE] ||
        (cycle >= receiver_low_cycle[LANE] && cycle < receiver_low_cycle[LANE] + receiver_low_length[LANE])) begin
      if (checks_on && valid && ready)
        check_beat();
      ready <= 1'b0;
      occupancy = 0;
      outstanding = 0;
      packet_open = 1'b0;
      receiver_open_length[LANE] = 0;
    end else begin
      if (checks_on) begin
        if (valid && !up)
          fail($sformatf("egress %0d: valid while up is low", LANE));
        if (valid)
          check_beat();
        else if (packet_open && up)
          fail($sformatf("egress %0d: gap inside a packet", LANE));
      end

      // Drain and credit return
      if (occupancy > 0 && $urandom_range(99) < receiver_drain_percent[LANE])
        occupancy--;
      uncredited = receiver_depth[LANE] - occupancy - outstanding;
      if (ready && up && uncredited > 0 &&
          (!receiver_credit_hold[LANE] || receiver_credit_release[LANE] > 0)) begin
        credit <= 1'b1;
        outstanding++;
        receiver_last_credit_cycle[LANE] = cycle;
        if (receiver_credit_hold[LANE])
          receiver_credit_release[LANE]--;
      end
      ready <= 1'b1;
    end
    up_previous = up;
  end

endmodule
