// ============================================================================
// axi_lite_slave.sv : AXI4-Lite handshake in the AXI clock domain
// ============================================================================

module axi_lite_slave
  import a2a_pkg::*;
(
  input  logic                    axi_clk,
  input  logic                    early_rst_n,
  input  logic                    rst_n,
  input  logic                    core_rst_n,

  // AXI4-Lite pins
  input  logic [AXI_ADDR_W-1:0]   s_axi_awaddr,
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [AXI_DATA_W-1:0]   s_axi_wdata,
  input  logic [3:0]              s_axi_wstrb,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  output logic [1:0]              s_axi_bresp,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  input  logic [AXI_ADDR_W-1:0]   s_axi_araddr,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  output logic [AXI_DATA_W-1:0]   s_axi_rdata,
  output logic [1:0]              s_axi_rresp,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,

  // Request to the core domain
  output logic                    request,
  output logic                    request_write,
  output logic [AXI_ADDR_W-1:0]   request_address,
  output logic [AXI_DATA_W-1:0]   request_wdata,
  output logic [3:0]              request_strobe,
  input  logic                    acknowledge,
  input  logic                    error,
  input  logic [AXI_DATA_W-1:0]   read_data
);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic                  write_address_valid;
  logic                  write_data_valid;
  logic                  read_address_valid;
  logic [AXI_ADDR_W-1:0] write_address;
  logic [AXI_DATA_W-1:0] write_data;
  logic [3:0]            write_strobe;
  logic [AXI_ADDR_W-1:0] read_address;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      write_address_valid <= 1'b0;
      write_data_valid    <= 1'b0;
      read_address_valid  <= 1'b0;
    end else begin
      write_address_valid <= s_axi_awvalid;
      write_data_valid    <= s_axi_wvalid;
      read_address_valid  <= s_axi_arvalid;
    end
  end

  always_ff @(posedge axi_clk) begin
    write_address <= s_axi_awaddr;
    write_data    <= s_axi_wdata;
    write_strobe  <= s_axi_wstrb;
    read_address  <= s_axi_araddr;
  end

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------

  // A ready is raised for one cycle only after its valid was seen, and the
  // master must hold valid and payload until then, so the transfer happens
  // in that cycle and the input registers still hold its payload.
  logic idle;
  logic accept_write;
  logic accept_read;

  assign idle         = ~request & ~acknowledge & ~s_axi_bvalid & ~s_axi_rvalid & ~s_axi_awready & ~s_axi_arready & core_rst_n;
  assign accept_write = idle & write_address_valid & write_data_valid;
  assign accept_read  = idle & read_address_valid & ~(write_address_valid & write_data_valid);

  // The ready registers take the earlier reset stage, so a ready is already
  // low in the cycle before the handshake state is reset, and every transfer
  // that the master sees accepted reaches the core.
  always_ff @(posedge axi_clk) begin
    if (!early_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= accept_write;
      s_axi_arready <= accept_read;
    end
  end

  assign s_axi_wready = s_axi_awready;

  // ---------------------------------------------------------------------------
  // Core request
  // ---------------------------------------------------------------------------

  logic complete;
  logic abandon;

  assign complete = request & acknowledge;
  assign abandon  = request & ~acknowledge & ~core_rst_n;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (s_axi_awready || s_axi_arready) begin
      request <= 1'b1;
    end else if (complete || abandon) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awready) begin
      request_write   <= 1'b1;
      request_address <= write_address;
      request_wdata   <= write_data;
      request_strobe  <= write_strobe;
    end else if (s_axi_arready) begin
      request_write   <= 1'b0;
      request_address <= read_address;
    end
  end

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------

  // A core reset that catches a request before the core performed it ends
  // the transfer with SLVERR and read data 0.
  always_ff @(posedge axi_clk) begin
    if (!early_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      if ((complete || abandon) && request_write) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if ((complete || abandon) && !request_write) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // Only OKAY (00) and SLVERR (10) are answered, and one transaction is in
  // flight, so one register holds the upper bit for both channels.
  logic response_error;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      response_error <= 1'b0;
    end else if (complete) begin
      response_error <= error;
    end else if (abandon) begin
      response_error <= 1'b1;
    end
  end

  assign s_axi_bresp = {response_error, 1'b0};
  assign s_axi_rresp = {response_error, 1'b0};

  always_ff @(posedge axi_clk) begin
    if (complete) begin
      s_axi_rdata <= read_data;
    end else if (abandon) begin
      s_axi_rdata <= '0;
    end
  end

endmodule
