// =============================================================================
// a2a_passthrough_checker.sv : random pass-through traffic and delay check
// =============================================================================

`timescale 1ns/1ps

module a2a_passthrough_checker (
  input  logic         clk,
  output logic [511:0] in_data,
  output logic [15:0]  in_ctrl,
  input  logic [511:0] out_data,
  input  logic [15:0]  out_ctrl
);

  import a2a_tb_pkg::*;

  localparam int HISTORY = 6;

  logic [527:0] history[HISTORY];
  int           driven;
  int           latency;
  int unsigned  checked;

  initial begin
    in_data = '0;
    in_ctrl = '0;
    driven = 0;
    latency = -1;
    checked = 0;
    for (int index = 0; index < HISTORY; index++)
      history[index] = '0;
  end

  // history[k] was driven k + 1 cycles before the current one
  always @(negedge clk) begin
    logic [527:0] word;
    int match;
    if (driven > HISTORY + 1) begin
      match = -1;
      for (int index = HISTORY - 1; index >= 0; index--)
        if ({out_ctrl, out_data} == history[index])
          match = index + 1;
      if (match < 0)
        fail("pass-through output matches no recent input");
      else if (latency >= 0 && match != latency)
        fail($sformatf("pass-through delay moved from %0d to %0d cycles", latency, match));
      else begin
        if (latency < 0 && match != 2)
          fail($sformatf("pass-through delay is %0d cycles, not 2", match));
        latency = match;
        checked++;
      end
    end

    for (int index = 0; index < 16; index++)
      word[32*index +: 32] = $urandom;
    word[527:512] = 16'($urandom);
    for (int index = HISTORY - 1; index > 0; index--)
      history[index] = history[index - 1];
    history[0] = word;
    in_data <= word[511:0];
    in_ctrl <= word[527:512];
    driven++;
  end

endmodule
