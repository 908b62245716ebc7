// ============================================================================
// result_queue.sv : completed combine results waiting for egress
// ============================================================================

module result_queue
  import a2a_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [4:0]         threshold,

  input  logic               push,
  input  logic [1:0]         push_lane,
  input  logic [127:0]       push_data,
  input  logic [7:0]         push_slot,
  input  logic [5:0]         push_dest,

  input  logic [3:0]         pop,
  output logic [3:0][127:0]  head_data,
  output logic [3:0][7:0]    head_slot,
  output logic [3:0][2:0]    credit,

  input  logic [3:0]         taken,
  input  logic               grant_valid,
  input  logic [1:0]         grant_lane,

  output logic [3:0]         eligible,
  output logic [3:0][3:0]    offer_length,
  output logic [3:0][5:0]    offer_dest
);

  // One queue for each egress lane, so that every lane has a result offer
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    result_fifo #(
      .DEPTH (RESULT_DEPTH / LANES)
    ) u_fifo (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .threshold    (threshold),
      .push         (push && (push_lane == 2'(l))),
      .push_data    (push_data),
      .push_slot    (push_slot),
      .push_dest    (push_dest),
      .pop          (pop[l]),
      .head_data    (head_data[l]),
      .head_slot    (head_slot[l]),
      .credit       (credit[l]),
      .taken        (taken[l]),
      .grant        (grant_valid && (grant_lane == 2'(l))),
      .eligible     (eligible[l]),
      .offer_length (offer_length[l]),
      .offer_dest   (offer_dest[l])
    );
  end

endmodule
