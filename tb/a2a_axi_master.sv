// =============================================================================
// a2a_axi_master.sv : AXI4-Lite master with handshake checks
// =============================================================================

`timescale 1ns/1ps

module a2a_axi_master (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  import a2a_tb_pkg::*;

  typedef enum int {IDLE, ADDRESS, RESPONSE, READ_ADDRESS, READ_DATA} state_t;

  axi_op_t     op;
  logic [1:0]  write_response;
  bit          accepted;

  state_t      state;
  int          wait_cycles;
  int          delay_left;
  int          reset_cycles;
  bit          handshake_aw;
  bit          handshake_w;
  bit          handshake_ar;
  bit          handshake_b;
  bit          handshake_r;
  bit          response_seen;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
    state = IDLE;
    accepted = 1'b0;
    reset_cycles = 0;
    wait_cycles = 0;
  end

  // ===========================================================================
  // Sampling before each axi_clk rising edge
  // ===========================================================================

  // axi_clk is low in the core cycle whose closing edge is an axi_clk rising edge
  always @(negedge clk) begin
    if (!axi_clk) begin
      handshake_aw = awvalid && awready;
      handshake_w  = wvalid && wready;
      handshake_ar = arvalid && arready;
      handshake_b  = bready && bvalid;
      handshake_r  = rready && rvalid;
      if (handshake_aw && handshake_w)
        axi_write_handshake_cycle = cycle;
      if (!axi_rst_n) begin
        if (checks_on && (awready || wready || arready || bvalid || rvalid) && reset_cycles > 3)
          fail("AXI ready or valid output high during the AXI reset");
      end else if (checks_on) begin
        if (handshake_aw != handshake_w)
          fail("AXI awready and wready not raised together");
        if ((handshake_aw || handshake_w) && handshake_ar)
          fail("AXI read accepted together with a write");
        if (arready && arvalid && state == ADDRESS)
          fail("AXI read accepted ahead of a waiting write");
        if (arready && state == RESPONSE)
          fail("AXI read accepted while a write response is outstanding");
        if ((awready || wready) && state == READ_DATA)
          fail("AXI write accepted while a read response is outstanding");
        if (response_seen && state == RESPONSE && !bvalid)
          fail("AXI bvalid dropped before bready");
        if (response_seen && state == READ_DATA && !rvalid)
          fail("AXI rvalid dropped before rready");
      end
    end
  end

  // ===========================================================================
  // Driving after each axi_clk rising edge
  // ===========================================================================

  always @(negedge clk) begin
    if (axi_clk) begin
      if (!axi_rst_n) begin
        awvalid <= 1'b0;
        wvalid <= 1'b0;
        arvalid <= 1'b0;
        bready <= 1'b0;
        rready <= 1'b0;
        if (state != IDLE) begin
          axi_complete(op, 1'b1, 2'b00, 2'b00, 32'h0);
          state = IDLE;
          accepted = 1'b0;
          axi_busy = 1'b0;
        end
        reset_cycles++;
      end else begin
        reset_cycles = 0;
        wait_cycles = state == IDLE ? 0 : wait_cycles + 1;
        if (wait_cycles > 400) begin
          fail($sformatf("AXI transaction to %03h stuck in state %s", op.address, state.name()));
          wait_cycles = 0;
        end
        case (state)
          IDLE: begin
            if (axi_ops.size() != 0) begin
              op = axi_ops.pop_front();
              axi_busy = 1'b1;
              accepted = 1'b0;
              response_seen = 1'b0;
              if (op.write) begin
                awaddr <= op.address;
                awvalid <= 1'b1;
                wdata <= op.data;
                wstrb <= op.strobe;
                wvalid <= 1'b1;
              end
              if (op.read) begin
                araddr <= op.write ? op.read_address : op.address;
                arvalid <= 1'b1;
              end
              state = op.write ? ADDRESS : READ_ADDRESS;
              wait_cycles = 0;
            end
          end
          ADDRESS: begin
            if (handshake_aw && handshake_w) begin
              awvalid <= 1'b0;
              wvalid <= 1'b0;
              accepted = 1'b1;
              delay_left = axi_response_delay;
              bready <= axi_response_delay == 0;
              state = RESPONSE;
              wait_cycles = 0;
            end
          end
          RESPONSE: begin
            if (bvalid)
              response_seen = 1'b1;
            if (wait_cycles > 4 + axi_response_delay && !response_seen)
              fail("AXI write response later than 4 axi_clk cycles");
            if (handshake_b) begin
              bready <= 1'b0;
              write_response = bresp;
              accepted = 1'b0;
              if (op.read) begin
                state = READ_ADDRESS;
                wait_cycles = 0;
              end else begin
                axi_complete(op, 1'b0, bresp, 2'b00, 32'h0);
                state = IDLE;
                axi_busy = 1'b0;
              end
            end else if (delay_left > 0) begin
              delay_left--;
              if (delay_left == 0)
                bready <= 1'b1;
            end
          end
          READ_ADDRESS: begin
            if (handshake_ar) begin
              arvalid <= 1'b0;
              accepted = 1'b1;
              response_seen = 1'b0;
              delay_left = axi_response_delay;
              rready <= axi_response_delay == 0;
              state = READ_DATA;
              wait_cycles = 0;
            end
          end
          READ_DATA: begin
            if (rvalid)
              response_seen = 1'b1;
            if (wait_cycles > 4 + axi_response_delay && !response_seen)
              fail("AXI read response later than 4 axi_clk cycles");
            if (handshake_r) begin
              rready <= 1'b0;
              accepted = 1'b0;
              axi_complete(op, 1'b0, write_response, rresp, rdata);
              state = IDLE;
              axi_busy = 1'b0;
            end else if (delay_left > 0) begin
              delay_left--;
              if (delay_left == 0)
                rready <= 1'b1;
            end
          end
          default: state = IDLE;
        endcase
      end
    end
  end

endmodule
