// =============================================================================
// a2a_xcheck_tb.sv : unknown control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module a2a_xcheck_tb;

  localparam int RESET_CYCLES  = 16;
  localparam int EGRESS_DEPTH  = 16;
  localparam int INGRESS_DEPTH = 8;

  // ===========================================================================
  // Pins
  // ===========================================================================

  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  logic         ig_up     [4];
  logic         ig_valid  [4];
  logic [127:0] ig_data   [4];
  logic [43:0]  ig_tag    [4];
  logic         ig_ready  [4];
  logic         ig_credit [4];

  logic         eg_up     [4];
  logic         eg_valid  [4];
  logic         eg_sop    [4];
  logic         eg_eop    [4];
  logic [5:0]   eg_dest   [4];
  logic [1:0]   eg_src    [4];
  logic         eg_kind   [4];
  logic [9:0]   eg_slot   [4];
  logic [127:0] eg_data   [4];
  logic         eg_ready  [4];
  logic         eg_credit [4];

  logic [511:0] pt_in_data;
  logic [15:0]  pt_in_ctrl;
  logic [511:0] pt_out_data;
  logic [15:0]  pt_out_ctrl;

  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;

  // ===========================================================================
  // Clocks and watchdog
  // ===========================================================================

  real         period_ns;
  int unsigned cycle;
  int unsigned release_cycle;
  bit          checking;
  bit          failed;

  initial begin
    period_ns = 0.64;
    void'($value$plusargs("period_ns=%f", period_ns));
    cycle = 0;
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = !axi_clk;
      cycle++;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    if (cycle > 6000) begin
      $display("BENCH FAIL cycle %0d: watchdog", cycle);
      $finish;
    end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  a2a_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ig0_up        (ig_up[0]),
    .ig0_valid     (ig_valid[0]),
    .ig0_data      (ig_data[0]),
    .ig0_tag       (ig_tag[0]),
    .ig0_ready     (ig_ready[0]),
    .ig0_credit    (ig_credit[0]),
    .ig1_up        (ig_up[1]),
    .ig1_valid     (ig_valid[1]),
    .ig1_data      (ig_data[1]),
    .ig1_tag       (ig_tag[1]),
    .ig1_ready     (ig_ready[1]),
    .ig1_credit    (ig_credit[1]),
    .ig2_up        (ig_up[2]),
    .ig2_valid     (ig_valid[2]),
    .ig2_data      (ig_data[2]),
    .ig2_tag       (ig_tag[2]),
    .ig2_ready     (ig_ready[2]),
    .ig2_credit    (ig_credit[2]),
    .ig3_up        (ig_up[3]),
    .ig3_valid     (ig_valid[3]),
    .ig3_data      (ig_data[3]),
    .ig3_tag       (ig_tag[3]),
    .ig3_ready     (ig_ready[3]),
    .ig3_credit    (ig_credit[3]),
    .eg0_up        (eg_up[0]),
    .eg0_valid     (eg_valid[0]),
    .eg0_sop       (eg_sop[0]),
    .eg0_eop       (eg_eop[0]),
    .eg0_dest      (eg_dest[0]),
    .eg0_src       (eg_src[0]),
    .eg0_kind      (eg_kind[0]),
    .eg0_slot      (eg_slot[0]),
    .eg0_data      (eg_data[0]),
    .eg0_ready     (eg_ready[0]),
    .eg0_credit    (eg_credit[0]),
    .eg1_up        (eg_up[1]),
    .eg1_valid     (eg_valid[1]),
    .eg1_sop       (eg_sop[1]),
    .eg1_eop       (eg_eop[1]),
    .eg1_dest      (eg_dest[1]),
    .eg1_src       (eg_src[1]),
    .eg1_kind      (eg_kind[1]),
    .eg1_slot      (eg_slot[1]),
    .eg1_data      (eg_data[1]),
    .eg1_ready     (eg_ready[1]),
    .eg1_credit    (eg_credit[1]),
    .eg2_up        (eg_up[2]),
    .eg2_valid     (eg_valid[2]),
    .eg2_sop       (eg_sop[2]),
    .eg2_eop       (eg_eop[2]),
    .eg2_dest      (eg_dest[2]),
    .eg2_src       (eg_src[2]),
    .eg2_kind      (eg_kind[2]),
    .eg2_slot      (eg_slot[2]),
    .eg2_data      (eg_data[2]),
    .eg2_ready     (eg_ready[2]),
    .eg2_credit    (eg_credit[2]),
    .eg3_up        (eg_up[3]),
    .eg3_valid     (eg_valid[3]),
    .eg3_sop       (eg_sop[3]),
    .eg3_eop       (eg_eop[3]),
    .eg3_dest      (eg_dest[3]),
    .eg3_src       (eg_src[3]),
    .eg3_kind      (eg_kind[3]),
    .eg3_slot      (eg_slot[3]),
    .eg3_data      (eg_data[3]),
    .eg3_ready     (eg_ready[3]),
    .eg3_credit    (eg_credit[3]),
    .pt_in_data    (pt_in_data),
    .pt_in_ctrl    (pt_in_ctrl),
    .pt_out_data   (pt_out_data),
    .pt_out_ctrl   (pt_out_ctrl),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  // ===========================================================================
  // Control outputs
  // ===========================================================================

  function automatic void check_known(logic [1:0] value, string name);
    if (!failed && $isunknown(value)) begin
      failed = 1'b1;
      $display("BENCH FAIL cycle %0d (%0d after the first release): %s is unknown", cycle,
               cycle - release_cycle, name);
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      for (int lane = 0; lane < 4; lane++) begin
        check_known({1'b0, ig_ready[lane]},  $sformatf("ig%0d_ready", lane));
        check_known({1'b0, ig_credit[lane]}, $sformatf("ig%0d_credit", lane));
        check_known({1'b0, eg_up[lane]},     $sformatf("eg%0d_up", lane));
        check_known({1'b0, eg_valid[lane]},  $sformatf("eg%0d_valid", lane));
        check_known({1'b0, eg_sop[lane]},    $sformatf("eg%0d_sop", lane));
        check_known({1'b0, eg_eop[lane]},    $sformatf("eg%0d_eop", lane));
      end
      check_known({1'b0, s_axi_awready}, "s_axi_awready");
      check_known({1'b0, s_axi_wready},  "s_axi_wready");
      check_known({1'b0, s_axi_bvalid},  "s_axi_bvalid");
      check_known({1'b0, s_axi_arready}, "s_axi_arready");
      check_known({1'b0, s_axi_rvalid},  "s_axi_rvalid");
      check_known(s_axi_bresp,           "s_axi_bresp");
      check_known(s_axi_rresp,           "s_axi_rresp");
      if (failed)
        $finish;
    end
  end

  // ===========================================================================
  // Lanes and pass-through
  // ===========================================================================

  bit          sending;
  int          credits[4];
  int          outstanding[4];
  int unsigned ingress_beats;
  int unsigned egress_beats;

  function automatic logic [43:0] random_tag();
    logic [1:0] kind;
    kind = 2'($urandom_range(3));
    return {kind, 6'($urandom), 10'h0, 10'($urandom), 16'h3F80};
  endfunction

  // Inputs change at the falling edge, away from the sampling edge
  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      ig_valid[lane] <= 1'b0;
      if (!ig_ready[lane])
        credits[lane] = 0;
      if (sending && ig_ready[lane] === 1'b1 && credits[lane] > 0 && $urandom_range(3) != 0) begin
        ig_valid[lane] <= 1'b1;
        ig_data[lane] <= {$urandom, $urandom, $urandom, $urandom};
        ig_tag[lane] <= random_tag();
        credits[lane]--;
        ingress_beats++;
      end
      if (ig_credit[lane] === 1'b1 && ig_ready[lane] === 1'b1 && credits[lane] < INGRESS_DEPTH)
        credits[lane]++;

      eg_credit[lane] <= 1'b0;
      if (eg_up[lane] !== 1'b1)
        outstanding[lane] = 0;
      else begin
        if (eg_valid[lane] === 1'b1 && outstanding[lane] > 0) begin
          outstanding[lane]--;
          egress_beats++;
        end
        if (outstanding[lane] < EGRESS_DEPTH) begin
          eg_credit[lane] <= 1'b1;
          outstanding[lane]++;
        end
      end
    end
    pt_in_data <= {16{$urandom}};
    pt_in_ctrl <= 16'($urandom);
  end

  // ===========================================================================
  // AXI access
  // ===========================================================================

  // axi_clk is high at the falling clk edge that follows an axi_clk rising edge
  task automatic axi_after_edge();
    do
      @(negedge clk);
    while (!axi_clk);
  endtask

  task automatic axi_before_edge();
    do
      @(negedge clk);
    while (axi_clk);
  endtask

  int axi_stuck;

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited;
    axi_after_edge();
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    waited = 0;
    do begin
      axi_before_edge();
      waited++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < 100);
    axi_after_edge();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_bready <= 1'b1;
    do begin
      axi_before_edge();
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < 100);
    axi_after_edge();
    s_axi_bready <= 1'b0;
    if (waited >= 100)
      axi_stuck++;
  endtask

  task automatic axi_read(logic [11:0] address);
    int waited;
    axi_after_edge();
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    waited = 0;
    do begin
      axi_before_edge();
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < 100);
    axi_after_edge();
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b1;
    do begin
      axi_before_edge();
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < 100);
    axi_after_edge();
    s_axi_rready <= 1'b0;
    if (waited >= 100)
      axi_stuck++;
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pt_in_data = '0;
    pt_in_ctrl = '0;
    for (int lane = 0; lane < 4; lane++) begin
      ig_up[lane] = 1'b0;
      ig_valid[lane] = 1'b0;
      ig_data[lane] = '0;
      ig_tag[lane] = '0;
      eg_ready[lane] = 1'b0;
      eg_credit[lane] = 1'b0;
      credits[lane] = 0;
      outstanding[lane] = 0;
    end
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    sending = 1'b0;
    checking = 1'b0;
    failed = 1'b0;
    ingress_beats = 0;
    egress_beats = 0;
    axi_stuck = 0;

    // Power-up reset of both domains, held for the minimum
    cycles(RESET_CYCLES);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    release_cycle = cycle;
    checking = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      ig_up[lane] <= 1'b1;
      eg_ready[lane] <= 1'b1;
    end
    cycles(200);

    // Traffic of every beat type, results of one return each
    axi_write(12'h008, 32'd1);
    axi_write(12'h010, 32'd1);
    axi_write(12'h004, 32'd1);
    axi_read(12'h000);
    axi_write(12'h7FC, 32'hFFFF_FFFF);
    sending = 1'b1;
    cycles(300);

    // Core reset in mid-traffic, then an AXI reset alone
    rst_n <= 1'b0;
    cycles(RESET_CYCLES);
    rst_n <= 1'b1;
    cycles(100);
    axi_rst_n <= 1'b0;
    cycles(RESET_CYCLES);
    axi_rst_n <= 1'b1;
    cycles(100);
    axi_write(12'h008, 32'd1);
    axi_read(12'h004);
    cycles(200);
    sending = 1'b0;
    cycles(200);

    $display("xcheck: %0d ingress and %0d egress beats, checked from cycle %0d to %0d",
             ingress_beats, egress_beats, release_cycle, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (egress_beats == 0)
      $display("BENCH FAIL no beat left the engine");
    else if (axi_stuck != 0)
      $display("BENCH FAIL %0d AXI accesses got no response", axi_stuck);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
