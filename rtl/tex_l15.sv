// Texture L1.5 cache

module tex_l15
  import tex_l15_pkg::*;
(
  // clocks and resets
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  // L1 port 0
  input  logic                   l1_0_req_valid,
  output logic                   l1_0_req_ready,
  input  logic [ADDR_W-1:0]      l1_0_req_addr,
  input  logic [ID_W-1:0]        l1_0_req_id,
  output logic                   l1_0_rsp_valid,
  input  logic                   l1_0_rsp_ready,
  output logic [ID_W-1:0]        l1_0_rsp_id,
  output logic [DATA_W-1:0]      l1_0_rsp_data,

  // L1 port 1
  input  logic                   l1_1_req_valid,
  output logic                   l1_1_req_ready,
  input  logic [ADDR_W-1:0]      l1_1_req_addr,
  input  logic [ID_W-1:0]        l1_1_req_id,
  output logic                   l1_1_rsp_valid,
  input  logic                   l1_1_rsp_ready,
  output logic [ID_W-1:0]        l1_1_rsp_id,
  output logic [DATA_W-1:0]      l1_1_rsp_data,

  // L1 port 2
  input  logic                   l1_2_req_valid,
  output logic                   l1_2_req_ready,
  input  logic [ADDR_W-1:0]      l1_2_req_addr,
  input  logic [ID_W-1:0]        l1_2_req_id,
  output logic                   l1_2_rsp_valid,
  input  logic                   l1_2_rsp_ready,
  output logic [ID_W-1:0]        l1_2_rsp_id,
  output logic [DATA_W-1:0]      l1_2_rsp_data,

  // L1 port 3
  input  logic                   l1_3_req_valid,
  output logic                   l1_3_req_ready,
  input  logic [ADDR_W-1:0]      l1_3_req_addr,
  input  logic [ID_W-1:0]        l1_3_req_id,
  output logic                   l1_3_rsp_valid,
  input  logic                   l1_3_rsp_ready,
  output logic [ID_W-1:0]        l1_3_rsp_id,
  output logic [DATA_W-1:0]      l1_3_rsp_data,

  // invalidation
  input  logic                   inv_valid,
  output logic                   inv_ready,
  input  logic [GRANULE_W-1:0]   inv_granule,
  input  logic [COUNT_W-1:0]     inv_count,

  // L2
  output logic                   l2_req_valid,
  input  logic                   l2_req_ready,
  output logic [ADDR_W-1:0]      l2_req_addr,
  output logic [ID_W-1:0]        l2_req_id,
  input  logic                   l2_fill_valid,
  output logic                   l2_fill_ready,
  input  logic [ID_W-1:0]        l2_fill_id,
  input  logic [DATA_W-1:0]      l2_fill_data,

  // AHB-Lite
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  // scan, stitched after placement
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]            scan_out
);

  // resets
  logic                                  rst_port;
  logic                                  rst_core;
  logic                                  core_open;

  // L1 ports gathered
  logic [NUM_PORTS-1:0]                  req_valid;
  logic [NUM_PORTS-1:0]                  req_ready;
  logic [NUM_PORTS-1:0][ADDR_W-1:0]      req_addr;
  logic [NUM_PORTS-1:0][ID_W-1:0]        req_id;
  logic [NUM_PORTS-1:0]                  rsp_valid;
  logic [NUM_PORTS-1:0]                  rsp_ready;
  logic [NUM_PORTS-1:0][ID_W-1:0]        rsp_id;
  logic [NUM_PORTS-1:0][DATA_W-1:0]      rsp_data;

  // port slices to crossbars
  logic [NUM_PORTS-1:0]                  head_valid;
  logic [NUM_PORTS-1:0][ADDR_W-1:0]      head_addr;
  logic [NUM_PORTS-1:0][ID_W-1:0]        head_id;
  logic [NUM_PORTS-1:0]                  head_replay;
  logic [NUM_PORTS-1:0]                  head_grant;
  logic [NUM_PORTS-1:0]                  hit_valid;
  logic [NUM_PORTS-1:0]                  offer_valid;
  logic [NUM_PORTS-1:0]                  offer_replay;
  logic [NUM_PORTS-1:0]                  offer_take;
  logic [NUM_PORTS-1:0]                  port_wanted;
  logic [NUM_PORTS-1:0]                  port_blocked;
  logic [NUM_PORTS-1:0][ID_W-1:0]        return_id;
  logic [NUM_PORTS-1:0][DATA_W-1:0]      return_data;
  logic [NUM_PORTS-1:0][2:0]             miss_count;

  // bank lookups and returns
  logic [NUM_BANKS-1:0]                  lkp_valid;
  logic [NUM_BANKS-1:0][1:0]             lkp_port;
  logic [NUM_BANKS-1:0][ID_W-1:0]        lkp_id;
  logic [NUM_BANKS-1:0]                  lkp_replay;
  logic [NUM_BANKS-1:0][ADDR_W-1:0]      lkp_addr;
  logic [NUM_BANKS-1:0]                  lookup_open;
  logic [NUM_BANKS-1:0]                  ret_valid;
  logic [NUM_BANKS-1:0][1:0]             ret_port;
  logic [NUM_BANKS-1:0][ID_W-1:0]        ret_id;
  logic [NUM_BANKS-1:0][DATA_W-1:0]      ret_data;
  logic [NUM_BANKS-1:0]                  miss_valid;
  logic [NUM_BANKS-1:0][1:0]             miss_port;
  logic [NUM_BANKS-1:0]                  dlv_valid;
  logic [NUM_BANKS-1:0]                  dlv_replay;
  logic [NUM_BANKS-1:0][1:0]             dlv_port;
  logic [NUM_BANKS-1:0][ID_W-1:0]        dlv_id;
  logic [NUM_BANKS-1:0][DATA_W-1:0]      dlv_data;
  logic [NUM_BANKS-1:0]                  dlv_ready;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]   dlv_wanted;

  // bank L2 traffic
  logic [NUM_BANKS-1:0]                  l2r_valid;
  logic [NUM_BANKS-1:0][ADDR_W-1:0]      l2r_addr;
  logic [NUM_BANKS-1:0][ENTRY_W-1:0]     l2r_entry;
  logic [NUM_BANKS-1:0]                  l2r_ready;
  logic [NUM_BANKS-1:0]                  fill_valid;
  logic [ENTRY_W-1:0]                    fill_entry;
  logic [DATA_W-1:0]                     fill_data;
  logic                                  l2_unexpected_fill;

  // invalidation
  logic                                  post_start;
  logic [GRANULE_W-1:0]                  post_first;
  logic [COUNT_W-1:0]                    post_count;
  logic [NUM_BANKS-1:0]                  walk_valid;
  logic [BLOCK_W-1:0]                    walk_block;
  logic [FILTER_BITS-1:0]                walk_mask;
  logic [NUM_BANKS-1:0]                  walk_ready;
  logic                                  walk_end;
  logic                                  walk_active;
  logic                                  sweep_all;
  logic [NUM_BANKS-1:0]                  sweep_busy;
  logic [31:0]                           seed0;
  logic [31:0]                           seed1;
  logic                                  command_busy;
  logic                                  sweep_command;

  // registers
  logic [THRESHOLD_W-1:0]                threshold;
  logic [GRANULE_W-1:0]                  staging_seed0;
  logic [GRANULE_W-1:0]                  staging_seed1;
  logic [NUM_BANKS-1:0]                  init_busy;
  logic [NUM_BANKS-1:0]                  ev_hit;
  logic [NUM_BANKS-1:0]                  ev_miss;
  logic [NUM_BANKS-1:0]                  ev_stale;
  logic [NUM_BANKS-1:0]                  ev_sweep;
  logic [NUM_BANKS-1:0]                  ev_poisoned_fill;
  logic [NUM_BANKS-1:0]                  ev_unexpected_fill;
  logic                                  reg_access;
  logic                                  reg_write;
  logic [9:0]                            reg_word;
  logic [31:0]                           reg_wdata;
  logic [31:0]                           reg_rdata;

  // register bridge
  logic                                  bridge_request;
  logic [9:0]                            bridge_word;
  logic                                  bridge_write;
  logic [31:0]                           bridge_wdata;
  logic                                  bridge_acknowledge;
  logic [31:0]                           bridge_rdata;
  logic                                  bridge_core_up;

  // Synchronize the core reset
  tex_l15_rst_sync u_rst_sync (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .rst_port    (rst_port),
    .rst_core    (rst_core)
  );

  // Open the ports after bank initialization
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_open <= 1'b0;
    end else begin
      core_open <= init_busy == '0;
    end
  end

  // Gather the L1 ports
  assign req_valid = {l1_3_req_valid, l1_2_req_valid, l1_1_req_valid, l1_0_req_valid};
  assign req_addr = {l1_3_req_addr, l1_2_req_addr, l1_1_req_addr, l1_0_req_addr};
  assign req_id = {l1_3_req_id, l1_2_req_id, l1_1_req_id, l1_0_req_id};
  assign rsp_ready = {l1_3_rsp_ready, l1_2_rsp_ready, l1_1_rsp_ready, l1_0_rsp_ready};
  assign {l1_3_req_ready, l1_2_req_ready, l1_1_req_ready, l1_0_req_ready} = req_ready;
  assign {l1_3_rsp_valid, l1_2_rsp_valid, l1_1_rsp_valid, l1_0_rsp_valid} = rsp_valid;
  assign {l1_3_rsp_id, l1_2_rsp_id, l1_1_rsp_id, l1_0_rsp_id} = rsp_id;
  assign {l1_3_rsp_data, l1_2_rsp_data, l1_1_rsp_data, l1_0_rsp_data} = rsp_data;

  // Port slices
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    tex_l15_port_slice u_port (
      .clk         (clk_core),
      .rst_port    (rst_port),
      .rst_core    (rst_core),
      .core_open   (core_open),
      .scan_en     (scan_en),
      .req_valid   (req_valid[p]),
      .req_ready   (req_ready[p]),
      .req_addr    (req_addr[p]),
      .req_id      (req_id[p]),
      .rsp_valid   (rsp_valid[p]),
      .rsp_ready   (rsp_ready[p]),
      .rsp_id      (rsp_id[p]),
      .rsp_data    (rsp_data[p]),
      .head_valid  (head_valid[p]),
      .head_addr   (head_addr[p]),
      .head_id     (head_id[p]),
      .head_replay (head_replay[p]),
      .head_grant  (head_grant[p]),
      .hit_valid   (hit_valid[p]),
      .dlv_wanted  (port_wanted[p]),
      .dlv_blocked (port_blocked[p]),
      .dlv_offer   (offer_valid[p]),
      .dlv_replay  (offer_replay[p]),
      .dlv_take    (offer_take[p]),
      .return_id   (return_id[p]),
      .return_data (return_data[p]),
      .miss_count  (miss_count[p])
    );
  end

  // Request crossbar
  tex_l15_req_xbar u_req_xbar (
    .clk         (clk_core),
    .rst         (rst_core),
    .head_valid  (head_valid),
    .head_addr   (head_addr),
    .head_id     (head_id),
    .head_replay (head_replay),
    .head_grant  (head_grant),
    .lookup_open (lookup_open),
    .lkp_valid   (lkp_valid),
    .lkp_port    (lkp_port),
    .lkp_id      (lkp_id),
    .lkp_replay  (lkp_replay),
    .lkp_addr    (lkp_addr)
  );

  // Banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    tex_l15_bank #(
      .BANK (b)
    ) u_bank (
      .clk                (clk_core),
      .rst                (rst_core),
      .lkp_valid          (lkp_valid[b]),
      .lkp_port           (lkp_port[b]),
      .lkp_id             (lkp_id[b]),
      .lkp_replay         (lkp_replay[b]),
      .lkp_addr           (lkp_addr[b]),
      .lookup_open        (lookup_open[b]),
      .ret_valid          (ret_valid[b]),
      .ret_port           (ret_port[b]),
      .ret_id             (ret_id[b]),
      .ret_data           (ret_data[b]),
      .miss_valid         (miss_valid[b]),
      .miss_port          (miss_port[b]),
      .dlv_valid          (dlv_valid[b]),
      .dlv_replay         (dlv_replay[b]),
      .dlv_port           (dlv_port[b]),
      .dlv_id             (dlv_id[b]),
      .dlv_data           (dlv_data[b]),
      .dlv_ready          (dlv_ready[b]),
      .dlv_wanted         (dlv_wanted[b]),
      .port_blocked       (port_blocked),
      .l2r_valid          (l2r_valid[b]),
      .l2r_addr           (l2r_addr[b]),
      .l2r_entry          (l2r_entry[b]),
      .l2r_ready          (l2r_ready[b]),
      .fill_valid         (fill_valid[b]),
      .fill_entry         (fill_entry),
      .fill_data          (fill_data),
      .post_start         (post_start),
      .post_first         (post_first),
      .post_count         (post_count),
      .walk_valid         (walk_valid[b]),
      .walk_block         (walk_block),
      .walk_mask          (walk_mask),
      .walk_ready         (walk_ready[b]),
      .walk_end           (walk_end),
      .walk_active        (walk_active),
      .sweep_all          (sweep_all),
      .sweep_busy         (sweep_busy[b]),
      .threshold          (threshold),
      .seed0              (seed0),
      .seed1              (seed1),
      .init_busy          (init_busy[b]),
      .ev_hit             (ev_hit[b]),
      .ev_miss            (ev_miss[b]),
      .ev_stale           (ev_stale[b]),
      .ev_sweep           (ev_sweep[b]),
      .ev_poisoned_fill   (ev_poisoned_fill[b]),
      .ev_unexpected_fill (ev_unexpected_fill[b]),
      .scan_en            (scan_en)
    );
  end

  // Return crossbar
  tex_l15_ret_xbar u_ret_xbar (
    .clk         (clk_core),
    .rst         (rst_core),
    .ret_valid   (ret_valid),
    .ret_port    (ret_port),
    .ret_id      (ret_id),
    .ret_data    (ret_data),
    .miss_valid  (miss_valid),
    .miss_port   (miss_port),
    .dlv_valid   (dlv_valid),
    .dlv_port    (dlv_port),
    .dlv_id      (dlv_id),
    .dlv_data    (dlv_data),
    .dlv_replay  (dlv_replay),
    .dlv_ready   (dlv_ready),
    .dlv_wanted  (dlv_wanted),
    .port_wanted (port_wanted),
    .hit_valid   (hit_valid),
    .offer_valid (offer_valid),
    .offer_replay(offer_replay),
    .offer_take  (offer_take),
    .return_id   (return_id),
    .return_data (return_data),
    .miss_count  (miss_count)
  );

  // L2 interface
  tex_l15_l2_if u_l2_if (
    .clk             (clk_core),
    .rst_port        (rst_port),
    .rst_core        (rst_core),
    .core_open       (core_open),
    .scan_en         (scan_en),
    .l2r_valid       (l2r_valid),
    .l2r_addr        (l2r_addr),
    .l2r_entry       (l2r_entry),
    .l2r_ready       (l2r_ready),
    .fill_valid      (fill_valid),
    .fill_entry      (fill_entry),
    .fill_data       (fill_data),
    .unexpected_fill (l2_unexpected_fill),
    .l2_req_valid    (l2_req_valid),
    .l2_req_ready    (l2_req_ready),
    .l2_req_addr     (l2_req_addr),
    .l2_req_id       (l2_req_id),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_ready   (l2_fill_ready),
    .l2_fill_id      (l2_fill_id),
    .l2_fill_data    (l2_fill_data)
  );

  // Post engine
  tex_l15_post_engine u_post_engine (
    .clk           (clk_core),
    .rst_port      (rst_port),
    .rst_core      (rst_core),
    .core_open     (core_open),
    .inv_valid     (inv_valid),
    .inv_ready     (inv_ready),
    .inv_granule   (inv_granule),
    .inv_count     (inv_count),
    .post_start    (post_start),
    .post_first    (post_first),
    .post_count    (post_count),
    .walk_valid    (walk_valid),
    .walk_block    (walk_block),
    .walk_mask     (walk_mask),
    .walk_ready    (walk_ready),
    .walk_end      (walk_end),
    .walk_active   (walk_active),
    .sweep_all     (sweep_all),
    .sweep_busy    (sweep_busy),
    .sweep_command (sweep_command),
    .staging_seed0 (staging_seed0),
    .staging_seed1 (staging_seed1),
    .seed0         (seed0),
    .seed1         (seed1),
    .command_busy  (command_busy)
  );

  // Registers and counters
  tex_l15_regs u_regs (
    .clk                (clk_core),
    .rst                (rst_core),
    .access             (reg_access),
    .write              (reg_write),
    .word               (reg_word),
    .wdata              (reg_wdata),
    .rdata              (reg_rdata),
    .threshold          (threshold),
    .staging_seed0      (staging_seed0),
    .staging_seed1      (staging_seed1),
    .sweep_command      (sweep_command),
    .command_busy       (command_busy),
    .init_busy          (init_busy),
    .walk_active        (walk_active),
    .sweep_busy         (sweep_busy),
    .ev_hit             (ev_hit),
    .ev_miss            (ev_miss),
    .ev_stale           (ev_stale),
    .ev_sweep           (ev_sweep),
    .ev_post            (post_start),
    .ev_poisoned_fill   (ev_poisoned_fill),
    .ev_unexpected_fill ({l2_unexpected_fill, ev_unexpected_fill})
  );

  // Register bridge, core side
  tex_l15_bridge_core u_bridge_core (
    .clk            (clk_core),
    .rst            (rst_core),
    .request        (bridge_request),
    .request_word   (bridge_word),
    .request_write  (bridge_write),
    .request_wdata  (bridge_wdata),
    .acknowledge    (bridge_acknowledge),
    .response_rdata (bridge_rdata),
    .core_up        (bridge_core_up),
    .access         (reg_access),
    .write          (reg_write),
    .word           (reg_word),
    .wdata          (reg_wdata),
    .rdata          (reg_rdata)
  );

  // AHB-Lite slave
  tex_l15_ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .request        (bridge_request),
    .request_word   (bridge_word),
    .request_write  (bridge_write),
    .request_wdata  (bridge_wdata),
    .acknowledge    (bridge_acknowledge),
    .response_rdata (bridge_rdata),
    .core_up        (bridge_core_up)
  );

  // Tie the scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
