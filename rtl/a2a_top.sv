// ============================================================================
// a2a_top.sv : GOETHITE-A2A top level, spine and four slices
// ============================================================================

module a2a_top
  import a2a_pkg::*;
(
  // Clocks and resets
  input  logic                   clk,
  input  logic                   axi_clk,
  input  logic                   rst_n,
  input  logic                   axi_rst_n,

  // Ingress lane 0
  input  logic                   ig0_up,
  input  logic                   ig0_valid,
  input  logic [DATA_W-1:0]      ig0_data,
  input  logic [TAG_W-1:0]       ig0_tag,
  output logic                   ig0_ready,
  output logic                   ig0_credit,

  // Ingress lane 1
  input  logic                   ig1_up,
  input  logic                   ig1_valid,
  input  logic [DATA_W-1:0]      ig1_data,
  input  logic [TAG_W-1:0]       ig1_tag,
  output logic                   ig1_ready,
  output logic                   ig1_credit,

  // Ingress lane 2
  input  logic                   ig2_up,
  input  logic                   ig2_valid,
  input  logic [DATA_W-1:0]      ig2_data,
  input  logic [TAG_W-1:0]       ig2_tag,
  output logic                   ig2_ready,
  output logic                   ig2_credit,

  // Ingress lane 3
  input  logic                   ig3_up,
  input  logic                   ig3_valid,
  input  logic [DATA_W-1:0]      ig3_data,
  input  logic [TAG_W-1:0]       ig3_tag,
  output logic                   ig3_ready,
  output logic                   ig3_credit,

  // Egress lane 0
  output logic                   eg0_up,
  output logic                   eg0_valid,
  output logic                   eg0_sop,
  output logic                   eg0_eop,
  output logic [DEST_W-1:0]      eg0_dest,
  output logic [1:0]             eg0_src,
  output logic                   eg0_kind,
  output logic [SLOT_W+1:0]      eg0_slot,
  output logic [DATA_W-1:0]      eg0_data,
  input  logic                   eg0_ready,
  input  logic                   eg0_credit,

  // Egress lane 1
  output logic                   eg1_up,
  output logic                   eg1_valid,
  output logic                   eg1_sop,
  output logic                   eg1_eop,
  output logic [DEST_W-1:0]      eg1_dest,
  output logic [1:0]             eg1_src,
  output logic                   eg1_kind,
  output logic [SLOT_W+1:0]      eg1_slot,
  output logic [DATA_W-1:0]      eg1_data,
  input  logic                   eg1_ready,
  input  logic                   eg1_credit,

  // Egress lane 2
  output logic                   eg2_up,
  output logic                   eg2_valid,
  output logic                   eg2_sop,
  output logic                   eg2_eop,
  output logic [DEST_W-1:0]      eg2_dest,
  output logic [1:0]             eg2_src,
  output logic                   eg2_kind,
  output logic [SLOT_W+1:0]      eg2_slot,
  output logic [DATA_W-1:0]      eg2_data,
  input  logic                   eg2_ready,
  input  logic                   eg2_credit,

  // Egress lane 3
  output logic                   eg3_up,
  output logic                   eg3_valid,
  output logic                   eg3_sop,
  output logic                   eg3_eop,
  output logic [DEST_W-1:0]      eg3_dest,
  output logic [1:0]             eg3_src,
  output logic                   eg3_kind,
  output logic [SLOT_W+1:0]      eg3_slot,
  output logic [DATA_W-1:0]      eg3_data,
  input  logic                   eg3_ready,
  input  logic                   eg3_credit,

  // Pass-through bus
  input  logic [PT_DATA_W-1:0]   pt_in_data,
  input  logic [PT_CTRL_W-1:0]   pt_in_ctrl,
  output logic [PT_DATA_W-1:0]   pt_out_data,
  output logic [PT_CTRL_W-1:0]   pt_out_ctrl,

  // AXI4-Lite
  input  logic [AXI_ADDR_W-1:0]  s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [AXI_DATA_W-1:0]  s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [AXI_ADDR_W-1:0]  s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [AXI_DATA_W-1:0]  s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  // Scan
  input  logic                   scan_en,
  // The spine's own chains are inserted in the layout flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_root_rst_n;
  logic axi_early_rst_n;
  logic axi_spine_rst_n;

  reset_synchronizer u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (core_root_rst_n)
  );

  reset_synchronizer u_axi_reset (
    .clk         (axi_clk),
    .async_rst_n (axi_rst_n),
    .rst_n       (axi_early_rst_n)
  );

  always_ff @(posedge axi_clk) begin
    axi_spine_rst_n <= axi_early_rst_n;
  end

  // One copy of the last spine stage per unit group, and two stages of equal
  // depth toward each slice.
  logic [LANES-1:0]  ingress_rst_n;
  logic [LANES-1:0]  egress_rst_n;
  logic              switch_rst_n;
  logic              scheduler_rst_n;
  logic              register_rst_n;
  logic [SLICES-1:0] slice_stage_rst_n;
  logic [SLICES-1:0] slice_rst_n;

  always_ff @(posedge clk) begin
    ingress_rst_n     <= {LANES{core_root_rst_n}};
    egress_rst_n      <= {LANES{core_root_rst_n}};
    switch_rst_n      <= core_root_rst_n;
    scheduler_rst_n   <= core_root_rst_n;
    register_rst_n    <= core_root_rst_n;
    slice_stage_rst_n <= {SLICES{core_root_rst_n}};
    slice_rst_n       <= slice_stage_rst_n;
  end

  // ---------------------------------------------------------------------------
  // Lane pins as arrays
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]              ingress_up;
  logic [LANES-1:0]              ingress_valid;
  logic [LANES-1:0][DATA_W-1:0]  ingress_data;
  logic [LANES-1:0][TAG_W-1:0]   ingress_tag;
  logic [LANES-1:0]              ingress_ready;
  logic [LANES-1:0]              ingress_credit;

  logic [LANES-1:0]              egress_up;
  logic [LANES-1:0]              egress_valid;
  logic [LANES-1:0]              egress_sop;
  logic [LANES-1:0]              egress_eop;
  logic [LANES-1:0][DEST_W-1:0]  egress_dest;
  logic [LANES-1:0][1:0]         egress_src;
  logic [LANES-1:0]              egress_kind;
  logic [LANES-1:0][SLOT_W+1:0]  egress_slot;
  logic [LANES-1:0][DATA_W-1:0]  egress_data;
  logic [LANES-1:0]              egress_ready;
  logic [LANES-1:0]              egress_credit;

  assign ingress_up    = {ig3_up, ig2_up, ig1_up, ig0_up};
  assign ingress_valid = {ig3_valid, ig2_valid, ig1_valid, ig0_valid};
  assign ingress_data  = {ig3_data, ig2_data, ig1_data, ig0_data};
  assign ingress_tag   = {ig3_tag, ig2_tag, ig1_tag, ig0_tag};
  assign egress_ready  = {eg3_ready, eg2_ready, eg1_ready, eg0_ready};
  assign egress_credit = {eg3_credit, eg2_credit, eg1_credit, eg0_credit};

  assign ig0_ready  = ingress_ready[0];
  assign ig0_credit = ingress_credit[0];
  assign eg0_up     = egress_up[0];
  assign eg0_valid  = egress_valid[0];
  assign eg0_sop    = egress_sop[0];
  assign eg0_eop    = egress_eop[0];
  assign eg0_dest   = egress_dest[0];
  assign eg0_src    = egress_src[0];
  assign eg0_kind   = egress_kind[0];
  assign eg0_slot   = egress_slot[0];
  assign eg0_data   = egress_data[0];

  assign ig1_ready  = ingress_ready[1];
  assign ig1_credit = ingress_credit[1];
  assign eg1_up     = egress_up[1];
  assign eg1_valid  = egress_valid[1];
  assign eg1_sop    = egress_sop[1];
  assign eg1_eop    = egress_eop[1];
  assign eg1_dest   = egress_dest[1];
  assign eg1_src    = egress_src[1];
  assign eg1_kind   = egress_kind[1];
  assign eg1_slot   = egress_slot[1];
  assign eg1_data   = egress_data[1];

  assign ig2_ready  = ingress_ready[2];
  assign ig2_credit = ingress_credit[2];
  assign eg2_up     = egress_up[2];
  assign eg2_valid  = egress_valid[2];
  assign eg2_sop    = egress_sop[2];
  assign eg2_eop    = egress_eop[2];
  assign eg2_dest   = egress_dest[2];
  assign eg2_src    = egress_src[2];
  assign eg2_kind   = egress_kind[2];
  assign eg2_slot   = egress_slot[2];
  assign eg2_data   = egress_data[2];

  assign ig3_ready  = ingress_ready[3];
  assign ig3_credit = ingress_credit[3];
  assign eg3_up     = egress_up[3];
  assign eg3_valid  = egress_valid[3];
  assign eg3_sop    = egress_sop[3];
  assign eg3_eop    = egress_eop[3];
  assign eg3_dest   = egress_dest[3];
  assign eg3_src    = egress_src[3];
  assign eg3_kind   = egress_kind[3];
  assign eg3_slot   = egress_slot[3];
  assign eg3_data   = egress_data[3];

  // ---------------------------------------------------------------------------
  // Slice ports as arrays
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0]                 wr0_valid;
  logic [SLICES-1:0][DATA_W-1:0]     wr0_data;
  logic [SLICES-1:0][TAG_W-1:0]      wr0_tag;
  logic [SLICES-1:0]                 wr0_credit;
  logic [SLICES-1:0]                 wr1_valid;
  logic [SLICES-1:0][DATA_W-1:0]     wr1_data;
  logic [SLICES-1:0][TAG_W-1:0]      wr1_tag;
  logic [SLICES-1:0]                 wr1_credit;
  logic [SLICES-1:0][LANES-1:0]      rd_offer_valid;
  logic [SLICES-1:0][LANES-1:0]      rd_offer_tag;
  logic [SLICES-1:0][LANES-1:0][3:0] rd_offer_len;
  logic [SLICES-1:0]                 rd_grant_valid;
  logic [SLICES-1:0][1:0]            rd_grant_lane;
  logic [SLICES-1:0]                 rd_valid;
  logic [SLICES-1:0]                 rd_sop;
  logic [SLICES-1:0]                 rd_eop;
  logic [SLICES-1:0]                 rd_kind;
  logic [SLICES-1:0][DEST_W-1:0]     rd_dest;
  logic [SLICES-1:0][SLOT_W-1:0]     rd_slot;
  logic [SLICES-1:0][DATA_W-1:0]     rd_data;
  logic [SLICES-1:0]                 sts_idle;
  logic [SLICES-1:0]                 sts_drop;
  logic [SLICES-1:0]                 sts_result;

  logic [LEN_W-1:0]                  cfg_threshold;
  logic [TIMER_W-1:0]                cfg_flush_timer;
  logic [COUNT_W-1:0]                cfg_expected;
  logic [2*DESTS-1:0]                cfg_dest_map;
  logic                              cfg_combine_enable;

  // ---------------------------------------------------------------------------
  // Ingress lanes
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][VOQS-1:0]   lane_request;
  logic [LANES-1:0][VOQS-1:0]   lane_grant;
  logic [LANES-1:0]             lane_read_valid;
  logic [LANES-1:0][VOQS-1:0]   lane_read_queue;
  logic [LANES-1:0][BEAT_W-1:0] lane_read_beat;
  logic [LANES-1:0]             lane_dropped;
  logic [LANES-1:0]             lane_overrun;

  for (genvar n = 0; n < LANES; n++) begin : g_ingress
    ingress_lane u_lane (
      .clk        (clk),
      .rst_n      (ingress_rst_n[n]),
      .scan_en    (scan_en),
      .ig_up      (ingress_up[n]),
      .ig_valid   (ingress_valid[n]),
      .ig_data    (ingress_data[n]),
      .ig_tag     (ingress_tag[n]),
      .ig_ready   (ingress_ready[n]),
      .ig_credit  (ingress_credit[n]),
      .request    (lane_request[n]),
      .grant      (lane_grant[n]),
      .read_valid (lane_read_valid[n]),
      .read_queue (lane_read_queue[n]),
      .read_beat  (lane_read_beat[n]),
      .dropped    (lane_dropped[n]),
      .overrun    (lane_overrun[n])
    );
  end

  // ---------------------------------------------------------------------------
  // Allocator and crossbar
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0] dispatch_ready;
  logic [SLICES-1:0] return_ready;

  switch_allocator u_allocator (
    .clk            (clk),
    .rst_n          (switch_rst_n),
    .request        (lane_request),
    .dispatch_ready (dispatch_ready),
    .return_ready   (return_ready),
    .grant          (lane_grant)
  );

  crossbar u_crossbar (
    .clk            (clk),
    .rst_n          (switch_rst_n),
    .scan_en        (scan_en),
    .read_valid     (lane_read_valid),
    .read_queue     (lane_read_queue),
    .read_beat      (lane_read_beat),
    .grant          (lane_grant),
    .dispatch_ready (dispatch_ready),
    .return_ready   (return_ready),
    .wr0_valid      (wr0_valid),
    .wr0_data       (wr0_data),
    .wr0_tag        (wr0_tag),
    .wr0_credit     (wr0_credit),
    .wr1_valid      (wr1_valid),
    .wr1_data       (wr1_data),
    .wr1_tag        (wr1_tag),
    .wr1_credit     (wr1_credit)
  );

  // ---------------------------------------------------------------------------
  // Egress
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]             receiver_ready;
  logic [LANES-1:0]             credit_pulse;
  logic [LANES-1:0]             packet_granted;
  logic [LANES-1:0][SLICES-1:0] source_select;
  logic [LANES-1:0][3:0]        lane_aborted;

  egress_scheduler u_scheduler (
    .clk            (clk),
    .rst_n          (scheduler_rst_n),
    .rd_offer_valid (rd_offer_valid),
    .rd_offer_tag   (rd_offer_tag),
    .rd_offer_len   (rd_offer_len),
    .rd_grant_valid (rd_grant_valid),
    .rd_grant_lane  (rd_grant_lane),
    .receiver_ready (receiver_ready),
    .credit_pulse   (credit_pulse),
    .packet_granted (packet_granted),
    .source_select  (source_select)
  );

  for (genvar n = 0; n < LANES; n++) begin : g_egress
    egress_lane u_lane (
      .clk            (clk),
      .rst_n          (egress_rst_n[n]),
      .scan_en        (scan_en),
      .eg_up          (egress_up[n]),
      .eg_valid       (egress_valid[n]),
      .eg_sop         (egress_sop[n]),
      .eg_eop         (egress_eop[n]),
      .eg_dest        (egress_dest[n]),
      .eg_src         (egress_src[n]),
      .eg_kind        (egress_kind[n]),
      .eg_slot        (egress_slot[n]),
      .eg_data        (egress_data[n]),
      .eg_ready       (egress_ready[n]),
      .eg_credit      (egress_credit[n]),
      .receiver_ready (receiver_ready[n]),
      .credit_pulse   (credit_pulse[n]),
      .rd_valid       (rd_valid),
      .rd_sop         (rd_sop),
      .rd_eop         (rd_eop),
      .rd_kind        (rd_kind),
      .rd_dest        (rd_dest),
      .rd_slot        (rd_slot),
      .rd_data        (rd_data),
      .source_select  (source_select[n]),
      .packet_granted (packet_granted[n]),
      .aborted        (lane_aborted[n])
    );
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic                  request;
  logic                  request_write;
  logic [AXI_ADDR_W-1:0] request_address;
  logic [AXI_DATA_W-1:0] request_wdata;
  logic [3:0]            request_strobe;
  logic                  acknowledge;
  logic                  error;
  logic [AXI_DATA_W-1:0] read_data;

  axi_lite_slave u_axi (
    .axi_clk         (axi_clk),
    .early_rst_n     (axi_early_rst_n),
    .rst_n           (axi_spine_rst_n),
    .core_rst_n      (register_rst_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .error           (error),
    .read_data       (read_data)
  );

  register_file u_registers (
    .clk                (clk),
    .rst_n              (register_rst_n),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .request_strobe     (request_strobe),
    .acknowledge        (acknowledge),
    .error              (error),
    .read_data          (read_data),
    .dropped            (lane_dropped),
    .overrun            (lane_overrun),
    .sts_drop           (sts_drop),
    .sts_result         (sts_result),
    .sts_idle           (sts_idle),
    .aborted            (lane_aborted),
    .cfg_threshold      (cfg_threshold),
    .cfg_flush_timer    (cfg_flush_timer),
    .cfg_expected       (cfg_expected),
    .cfg_dest_map       (cfg_dest_map),
    .cfg_combine_enable (cfg_combine_enable)
  );

  // ---------------------------------------------------------------------------
  // Pass-through stations
  // ---------------------------------------------------------------------------

  logic [PT_DATA_W-1:0] pt_middle_data;
  logic [PT_CTRL_W-1:0] pt_middle_ctrl;

  passthrough_station u_passthrough_west (
    .clk         (clk),
    .data_in     (pt_in_data),
    .control_in  (pt_in_ctrl),
    .data_out    (pt_middle_data),
    .control_out (pt_middle_ctrl)
  );

  passthrough_station u_passthrough_east (
    .clk         (clk),
    .data_in     (pt_middle_data),
    .control_in  (pt_middle_ctrl),
    .data_out    (pt_out_data),
    .control_out (pt_out_ctrl)
  );

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------

  // Scan chains are stitched in the layout flow, and the spine's own chains
  // are tied off until then.
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // South-west slice
  a2a_slice u_slice0 (
    .clk                (clk),
    .rst_n              (slice_rst_n[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[TOP_CHAINS + 0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out           (scan_out[TOP_CHAINS + 0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .wr0_valid          (wr0_valid[0]),
    .wr0_data           (wr0_data[0]),
    .wr0_tag            (wr0_tag[0]),
    .wr0_credit         (wr0_credit[0]),
    .wr1_valid          (wr1_valid[0]),
    .wr1_data           (wr1_data[0]),
    .wr1_tag            (wr1_tag[0]),
    .wr1_credit         (wr1_credit[0]),
    .rd_offer_valid     (rd_offer_valid[0]),
    .rd_offer_tag       (rd_offer_tag[0]),
    .rd_offer_len       (rd_offer_len[0]),
    .rd_grant_valid     (rd_grant_valid[0]),
    .rd_grant_lane      (rd_grant_lane[0]),
    .rd_valid           (rd_valid[0]),
    .rd_sop             (rd_sop[0]),
    .rd_eop             (rd_eop[0]),
    .rd_kind            (rd_kind[0]),
    .rd_dest            (rd_dest[0]),
    .rd_slot            (rd_slot[0]),
    .rd_data            (rd_data[0]),
    .cfg_threshold      (cfg_threshold),
    .cfg_flush_timer    (cfg_flush_timer),
    .cfg_expected       (cfg_expected),
    .cfg_dest_map       (cfg_dest_map),
    .cfg_combine_enable (cfg_combine_enable),
    .sts_idle           (sts_idle[0]),
    .sts_drop           (sts_drop[0]),
    .sts_result         (sts_result[0])
  );

  // North-west slice
  a2a_slice u_slice1 (
    .clk                (clk),
    .rst_n              (slice_rst_n[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[TOP_CHAINS + 1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out           (scan_out[TOP_CHAINS + 1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .wr0_valid          (wr0_valid[1]),
    .wr0_data           (wr0_data[1]),
    .wr0_tag            (wr0_tag[1]),
    .wr0_credit         (wr0_credit[1]),
    .wr1_valid          (wr1_valid[1]),
    .wr1_data           (wr1_data[1]),
    .wr1_tag            (wr1_tag[1]),
    .wr1_credit         (wr1_credit[1]),
    .rd_offer_valid     (rd_offer_valid[1]),
    .rd_offer_tag       (rd_offer_tag[1]),
    .rd_offer_len       (rd_offer_len[1]),
    .rd_grant_valid     (rd_grant_valid[1]),
    .rd_grant_lane      (rd_grant_lane[1]),
    .rd_valid           (rd_valid[1]),
    .rd_sop             (rd_sop[1]),
    .rd_eop             (rd_eop[1]),
    .rd_kind            (rd_kind[1]),
    .rd_dest            (rd_dest[1]),
    .rd_slot            (rd_slot[1]),
    .rd_data            (rd_data[1]),
    .cfg_threshold      (cfg_threshold),
    .cfg_flush_timer    (cfg_flush_timer),
    .cfg_expected       (cfg_expected),
    .cfg_dest_map       (cfg_dest_map),
    .cfg_combine_enable (cfg_combine_enable),
    .sts_idle           (sts_idle[1]),
    .sts_drop           (sts_drop[1]),
    .sts_result         (sts_result[1])
  );

  // South-east slice
  a2a_slice u_slice2 (
    .clk                (clk),
    .rst_n              (slice_rst_n[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[TOP_CHAINS + 2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out           (scan_out[TOP_CHAINS + 2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .wr0_valid          (wr0_valid[2]),
    .wr0_data           (wr0_data[2]),
    .wr0_tag            (wr0_tag[2]),
    .wr0_credit         (wr0_credit[2]),
    .wr1_valid          (wr1_valid[2]),
    .wr1_data           (wr1_data[2]),
    .wr1_tag            (wr1_tag[2]),
    .wr1_credit         (wr1_credit[2]),
    .rd_offer_valid     (rd_offer_valid[2]),
    .rd_offer_tag       (rd_offer_tag[2]),
    .rd_offer_len       (rd_offer_len[2]),
    .rd_grant_valid     (rd_grant_valid[2]),
    .rd_grant_lane      (rd_grant_lane[2]),
    .rd_valid           (rd_valid[2]),
    .rd_sop             (rd_sop[2]),
    .rd_eop             (rd_eop[2]),
    .rd_kind            (rd_kind[2]),
    .rd_dest            (rd_dest[2]),
    .rd_slot            (rd_slot[2]),
    .rd_data            (rd_data[2]),
    .cfg_threshold      (cfg_threshold),
    .cfg_flush_timer    (cfg_flush_timer),
    .cfg_expected       (cfg_expected),
    .cfg_dest_map       (cfg_dest_map),
    .cfg_combine_enable (cfg_combine_enable),
    .sts_idle           (sts_idle[2]),
    .sts_drop           (sts_drop[2]),
    .sts_result         (sts_result[2])
  );

  // North-east slice
  a2a_slice u_slice3 (
    .clk                (clk),
    .rst_n              (slice_rst_n[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[TOP_CHAINS + 3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out           (scan_out[TOP_CHAINS + 3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .wr0_valid          (wr0_valid[3]),
    .wr0_data           (wr0_data[3]),
    .wr0_tag            (wr0_tag[3]),
    .wr0_credit         (wr0_credit[3]),
    .wr1_valid          (wr1_valid[3]),
    .wr1_data           (wr1_data[3]),
    .wr1_tag            (wr1_tag[3]),
    .wr1_credit         (wr1_credit[3]),
    .rd_offer_valid     (rd_offer_valid[3]),
    .rd_offer_tag       (rd_offer_tag[3]),
    .rd_offer_len       (rd_offer_len[3]),
    .rd_grant_valid     (rd_grant_valid[3]),
    .rd_grant_lane      (rd_grant_lane[3]),
    .rd_valid           (rd_valid[3]),
    .rd_sop             (rd_sop[3]),
    .rd_eop             (rd_eop[3]),
    .rd_kind            (rd_kind[3]),
    .rd_dest            (rd_dest[3]),
    .rd_slot            (rd_slot[3]),
    .rd_data            (rd_data[3]),
    .cfg_threshold      (cfg_threshold),
    .cfg_flush_timer    (cfg_flush_timer),
    .cfg_expected       (cfg_expected),
    .cfg_dest_map       (cfg_dest_map),
    .cfg_combine_enable (cfg_combine_enable),
    .sts_idle           (sts_idle[3]),
    .sts_drop           (sts_drop[3]),
    .sts_result         (sts_result[3])
  );

endmodule
