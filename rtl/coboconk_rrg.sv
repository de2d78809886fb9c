// Coboconk-RRG region request generator, one flat level
module coboconk_rrg #(
  parameter int LANES = 8
) (
  input  logic        clk_core,
  input  logic        clk_ctrl,
  input  logic        clk_link,
  input  logic        rst_core_n,
  input  logic        rst_ctrl_n,
  input  logic        rst_link_n,

  input  logic        obj_valid,
  output logic        obj_ready,
  input  logic [63:0] obj_data,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        req_valid,
  input  logic        req_ready,
  output logic [63:0] req_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Domain resets
  logic core_rst_n;
  logic ctrl_rst_n;
  logic link_rst_n;

  rrg_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  rrg_reset_sync u_ctrl_reset (
    .clk       (clk_ctrl),
    .rst_pin_n (rst_ctrl_n),
    .test_mode (test_mode),
    .rst_n     (ctrl_rst_n)
  );

  rrg_reset_sync u_link_reset (
    .clk       (clk_link),
    .rst_pin_n (rst_link_n),
    .test_mode (test_mode),
    .rst_n     (link_rst_n)
  );

  // Object input
  logic        accept_object;
  logic        pipeline_idle;
  logic        sweep_busy;
  logic        sweep_drained;
  logic        table_hold;
  logic        region_rd_en;
  logic [8:0]  region_rd_addr;
  logic        object_take;
  logic [7:0]  object_z0;
  logic [6:0]  object_time;
  logic [3:0]  object_res;
  logic [1:0]  object_tag;
  logic        marker_take;
  logic [1:0]  marker_tag;
  logic        accept_idle;

  obj_in #(.LANES(LANES)) u_obj_in (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .obj_valid      (obj_valid),
    .obj_ready      (obj_ready),
    .obj_data       (obj_data),
    .accept_object  (accept_object),
    .pipeline_idle  (pipeline_idle),
    .sweep_busy     (sweep_busy),
    .table_hold     (table_hold),
    .region_rd_en   (region_rd_en),
    .region_rd_addr (region_rd_addr),
    .object_take    (object_take),
    .object_z0      (object_z0),
    .object_time    (object_time),
    .object_res     (object_res),
    .object_tag     (object_tag),
    .marker_take    (marker_take),
    .marker_tag     (marker_tag),
    .accept_idle    (accept_idle)
  );

  // Region expander
  logic         expander_busy;
  logic         const_rd_en;
  logic [8:0]   const_row_a;
  logic [8:0]   const_row_b;
  logic         group_valid;
  logic [11:0]  group_first;
  logic [3:0]   group_count;
  logic [7:0]   group_z0;
  logic [6:0]   group_time;
  logic [3:0]   group_res;
  logic [1:0]   group_tag;
  logic         group_last;
  logic         object_has_groups;
  logic         mark_valid;
  logic [8:0]   mark_first_half;
  logic [8:0]   mark_last_half;
  logic         object_cut;
  logic         table_req;
  logic         table_write;
  logic         table_select;
  logic [8:0]   table_addr;
  logic [127:0] table_wdata;
  logic         table_done;
  logic [127:0] table_rdata;
  logic         const_tbl_en;
  logic         const_tbl_write;
  logic [8:0]   const_tbl_addr;
  logic [63:0]  const_tbl_wdata;
  logic [127:0] const_tbl_rdata;

  region_expander #(.LANES(LANES)) u_region_expander (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .region_rd_en    (region_rd_en),
    .region_rd_addr  (region_rd_addr),
    .object_take     (object_take),
    .object_z0       (object_z0),
    .object_time     (object_time),
    .object_res      (object_res),
    .object_tag      (object_tag),
    .accept_object   (accept_object),
    .expander_busy   (expander_busy),
    .const_rd_en     (const_rd_en),
    .const_row_a     (const_row_a),
    .const_row_b     (const_row_b),
    .group_valid     (group_valid),
    .group_first     (group_first),
    .group_count     (group_count),
    .group_z0        (group_z0),
    .group_time      (group_time),
    .group_res       (group_res),
    .group_tag       (group_tag),
    .group_last      (group_last),
    .object_has_groups (object_has_groups),
    .mark_valid      (mark_valid),
    .mark_first_half (mark_first_half),
    .mark_last_half  (mark_last_half),
    .object_cut      (object_cut),
    .table_req       (table_req),
    .table_write     (table_write),
    .table_select    (table_select),
    .table_addr      (table_addr),
    .table_wdata     (table_wdata),
    .table_done      (table_done),
    .table_rdata     (table_rdata),
    .table_hold      (table_hold),
    .const_tbl_en    (const_tbl_en),
    .const_tbl_write (const_tbl_write),
    .const_tbl_addr  (const_tbl_addr),
    .const_tbl_wdata (const_tbl_wdata),
    .const_tbl_rdata (const_tbl_rdata)
  );

  // Constants table, two copies
  logic [63:0] row_a_data;
  logic [63:0] row_b_data;

  constants_table u_constants_table (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .rd_en      (const_rd_en),
    .row_a      (const_row_a),
    .row_b      (const_row_b),
    .tbl_en     (const_tbl_en),
    .tbl_write  (const_tbl_write),
    .tbl_addr   (const_tbl_addr),
    .tbl_wdata  (const_tbl_wdata),
    .row_a_data (row_a_data),
    .row_b_data (row_b_data),
    .tbl_rdata  (const_tbl_rdata)
  );

  // Window lanes
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][11:0] lane_module;
  logic [LANES-1:0][6:0]  lane_low;
  logic [LANES-1:0][6:0]  lane_high;
  logic [LANES-1:0][1:0]  lane_tag;
  logic [LANES-1:0]       lane_last;
  logic [LANES-1:0]       lane_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    window_lane #(.LANE(lane)) u_window_lane (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .test_mode   (test_mode),
      .group_valid (group_valid),
      .group_first (group_first),
      .group_count (group_count),
      .group_z0    (group_z0),
      .group_time  (group_time),
      .group_res   (group_res),
      .group_tag   (group_tag),
      .group_last  (group_last),
      .row_a_data  (row_a_data),
      .row_b_data  (row_b_data),
      .lane_valid  (lane_valid[lane]),
      .lane_module (lane_module[lane]),
      .lane_low    (lane_low[lane]),
      .lane_high   (lane_high[lane]),
      .lane_tag    (lane_tag[lane]),
      .lane_last   (lane_last[lane]),
      .lane_busy   (lane_busy[lane])
    );
  end

  // Lane to bank rotator
  logic [7:0]       bank_valid;
  logic [7:0][8:0]  bank_addr;
  logic [7:0][13:0] bank_window;
  logic [7:0][1:0]  bank_tag;
  logic [7:0]       bank_last;
  logic             rotator_busy;

  lane_rotator #(.LANES(LANES)) u_lane_rotator (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .lane_valid   (lane_valid),
    .lane_module  (lane_module),
    .lane_low     (lane_low),
    .lane_high    (lane_high),
    .lane_tag     (lane_tag),
    .lane_last    (lane_last),
    .bank_last    (bank_last),
    .bank_valid   (bank_valid),
    .bank_addr    (bank_addr),
    .bank_window  (bank_window),
    .bank_tag     (bank_tag),
    .rotator_busy (rotator_busy)
  );

  // Window banks
  logic        sweep_rd_en;
  logic [8:0]  sweep_rd_addr;
  logic        init_clr_en;
  logic [8:0]  init_clr_addr;
  logic [7:0][31:0] rd_word;
  logic [7:0]  bank_busy;
  logic [7:0]  last_write;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    window_bank #(.BANK(bank)) u_window_bank (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .test_mode     (test_mode),
      .in_valid      (bank_valid[bank]),
      .in_addr       (bank_addr[bank]),
      .in_window     (bank_window[bank]),
      .in_tag        (bank_tag[bank]),
      .in_last       (bank_last[bank]),
      .last_write    (last_write[bank]),
      .sweep_rd_en   (sweep_rd_en),
      .sweep_rd_addr (sweep_rd_addr),
      .init_clr_en   (init_clr_en),
      .init_clr_addr (init_clr_addr),
      .rd_word       (rd_word[bank]),
      .bank_busy     (bank_busy[bank])
    );
  end

  // Pipeline idle flag
  // The flag is registered, because the busy flags of banks across the die reached obj_ready in one cycle
  // with too little slack. A take is in flight for the cycle after a transfer, so it clears the flag too.
  logic pipeline_empty;

  assign pipeline_empty = !expander_busy && !(|lane_busy) && !rotator_busy && !(|bank_busy) && sweep_drained;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pipeline_idle <= 1'b0;
    end else begin
      pipeline_idle <= pipeline_empty && !object_take && !marker_take;
    end
  end

  // Sweep and compaction
  logic [9:0]  fifo_free;
  logic        fifo_ready;
  logic [3:0]  queue_entries;
  logic        entry_valid;
  logic [8:0]  entry_addr;
  logic [1:0]  entry_tag;
  logic        entry_last;
  logic        init_busy;
  logic        stall_cycle;
  logic        fifo_wr_en;
  logic [63:0] fifo_wr_data;
  logic [1:0]  request_count;
  logic        link_ready;

  chain_sweeper u_chain_sweeper (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .mark_valid      (mark_valid),
    .mark_first_half (mark_first_half),
    .mark_last_half  (mark_last_half),
    .marker_take     (marker_take),
    .marker_tag      (marker_tag),
    .fifo_free       (fifo_free),
    .fifo_ready      (fifo_ready),
    .queue_entries   (queue_entries),
    .sweep_rd_en     (sweep_rd_en),
    .sweep_rd_addr   (sweep_rd_addr),
    .init_clr_en     (init_clr_en),
    .init_clr_addr   (init_clr_addr),
    .entry_valid     (entry_valid),
    .entry_addr      (entry_addr),
    .entry_tag       (entry_tag),
    .entry_last      (entry_last),
    .sweep_busy      (sweep_busy),
    .sweep_drained   (sweep_drained),
    .init_busy       (init_busy),
    .stall_cycle     (stall_cycle)
  );

  request_compactor u_request_compactor (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .entry_valid   (entry_valid),
    .entry_addr    (entry_addr),
    .entry_tag     (entry_tag),
    .entry_last    (entry_last),
    .rd_word       (rd_word),
    .queue_entries (queue_entries),
    .fifo_wr_en    (fifo_wr_en),
    .fifo_wr_data  (fifo_wr_data),
    .request_count (request_count),
    .fifo_ready    (fifo_ready)
  );

  // Request FIFO, core to link
  // The sweep writes only while both FIFO sides are out of reset.
  logic fifo_write_ready;

  assign fifo_ready = fifo_write_ready && link_ready;

  request_fifo u_request_fifo (
    .clk_core       (clk_core),
    .clk_link       (clk_link),
    .rst_core_pin_n (rst_core_n),
    .rst_link_pin_n (rst_link_n),
    .test_mode      (test_mode),
    .rst_core_n     (core_rst_n),
    .rst_link_n     (link_rst_n),
    .wr_en          (fifo_wr_en),
    .wr_data        (fifo_wr_data),
    .free_words     (fifo_free),
    .wr_ready       (fifo_write_ready),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .link_ready     (link_ready)
  );

  // Trigger budget monitors
  logic        counter_clear;
  logic [7:0]  object_latency_max;
  logic [7:0]  eoe_latency_max;
  logic [15:0] event_cycles_max;

  latency_monitor u_latency_monitor (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .clear              (counter_clear),
    .object_take        (object_take),
    .object_has_groups  (object_has_groups),
    .last_write         (last_write),
    .marker_take        (marker_take),
    .marker_tag         (marker_tag),
    .fifo_wr_en         (fifo_wr_en),
    .fifo_wr_tag        (fifo_wr_data[29:28]),
    .accept_idle        (accept_idle),
    .object_latency_max (object_latency_max),
    .eoe_latency_max    (eoe_latency_max),
    .event_cycles_max   (event_cycles_max)
  );

  // Control registers
  // STATUS.SWEEP_BUSY shows event sweeps only, not the bank clear after a reset.
  logic core_ready;
  logic sweep_status;

  assign sweep_status = sweep_busy && !init_busy;

  assign core_ready = core_rst_n && !init_busy;

  ctrl_regs u_ctrl_regs (
    .clk_ctrl      (clk_ctrl),
    .rst_ctrl_n    (ctrl_rst_n),
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .table_req     (table_req),
    .table_write   (table_write),
    .table_select  (table_select),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_done    (table_done),
    .table_rdata   (table_rdata),
    .core_ready    (core_ready),
    .link_ready    (link_ready),
    .sweep_busy    (sweep_status),
    .object_take   (object_take),
    .marker_take   (marker_take),
    .object_cut    (object_cut),
    .stall_cycle   (stall_cycle),
    .request_count (request_count),
    .object_latency_max (object_latency_max),
    .eoe_latency_max    (eoe_latency_max),
    .event_cycles_max   (event_cycles_max),
    .counter_clear      (counter_clear)
  );

  // Scan chains are stitched after placement; until then the outputs are held low
  assign scan_out = '0;

endmodule
