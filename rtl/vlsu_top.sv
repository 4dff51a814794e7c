module vlsu_top
  import vlsu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ctl_clk_en,
  input  logic          ctl_rst_n,

  // vector command
  input  logic          vec_cmd_valid,
  output logic          vec_cmd_ready,
  input  logic          vec_cmd_store,
  input  logic [1:0]    vec_cmd_mode,
  input  logic [14:0]   vec_cmd_addr,
  input  logic [15:0]   vec_cmd_stride,
  input  logic [127:0]  vec_cmd_index,
  input  logic [7:0]    vec_cmd_mask,
  input  logic [255:0]  vec_st_data,
  input  logic [31:0]   vec_st_strb,
  output logic          vec_st_done,

  // vector load return
  output logic          vec_ld_valid,
  input  logic          vec_ld_ready,
  output logic [255:0]  vec_ld_data,
  output logic [7:0]    vec_ld_fault,

  // DMA
  input  logic          dma_req_valid,
  output logic          dma_req_ready,
  input  logic          dma_req_write,
  input  logic [14:4]   dma_req_addr,
  input  logic [127:0]  dma_req_wdata,
  input  logic [15:0]   dma_req_wstrb,
  output logic          dma_wr_done,
  output logic          dma_rsp_valid,
  input  logic          dma_rsp_ready,
  output logic [127:0]  dma_rsp_rdata,
  output logic [1:0]    dma_rsp_fault,

  // AXI4-Lite on ctl_clk
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [7:0]    axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [7:0]    axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,
  output logic          err_irq,

  // TAP
  input  logic          tck,
  input  logic          trst_n,
  input  logic          jtag_tms,
  input  logic          jtag_tdi,
  output logic          jtag_tdo,

  // scan
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // landing entries per bank for load responses. an entry is held for five
  // cycles, from issue until the cycle after its response is taken, so five
  // entries let one bank take a load in every cycle, as unaligned streams need.
  localparam int LANDING_DEPTH = 5;

  // resets and control clock
  logic part_rst_n;
  logic core_rst_stage;
  logic core_rst_n;
  logic ctl_rst_sync_n;
  logic ctl_clk;

  vlsu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (part_rst_n)
  );

  // The partitions register their reset at the pin, so the top's own registers
  // take it through one more flop. Both levels then reset at the same edges,
  // however short the pulse, and no response from before a reset is sampled.
  sg13g2_dfrbp_1 u_core_reset_stage (
    .CLK     (clk),
    .D       (part_rst_n),
    .RESET_B (1'b1),
    .Q       (core_rst_stage),
    .Q_N     ()
  );

  sg13g2_mux2_1 u_core_reset_bypass (
    .A0 (core_rst_stage),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (core_rst_n)
  );

  vlsu_clock_gate u_ctl_clock (
    .clk         (clk),
    .enable      (ctl_clk_en),
    .test_enable (scan_en),
    .gated_clk   (ctl_clk)
  );

  vlsu_reset_sync u_ctl_reset (
    .clk       (ctl_clk),
    .rst_in_n  (ctl_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ctl_rst_sync_n)
  );

  // command port and lane addresses
  logic                        bist_hold;
  logic                        cmd_store;
  logic [1:0]                  cmd_mode;
  logic [14:0]                 cmd_addr;
  logic [15:0]                 cmd_stride;
  logic [127:0]                cmd_index;
  logic [7:0]                  cmd_mask;
  logic [255:0]                cmd_st_data;
  logic [31:0]                 cmd_st_strb;
  logic                        cmd_take;
  logic                        cmd_idle;
  logic                        load_slot_free;
  logic [2:0]                  load_slot;
  logic [LANES-1:0]            alloc_lanes;
  logic [LANES-1:0][2:0]       alloc_bank;
  logic [LANES-1:0]            alloc_half;

  logic                        e1_valid;
  logic                        e1_store;
  logic [2:0]                  e1_slot;
  logic [LANES-1:0]            e1_pend;
  logic [LANES-1:0][ROW_W-1:0] e1_row;
  logic [LANES-1:0]            e1_half;
  logic [BANKS-1:0][LANES-1:0] e1_group;
  logic [255:0]                e1_st_data;
  logic [31:0]                 e1_st_strb;
  logic [LANES-1:0]            lanes_issued;
  logic [BANKS-1:0]            banks_issued;
  logic                        e1_done;

  vlsu_cmd_port u_cmd_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .bist_hold      (bist_hold),
    .vec_cmd_valid  (vec_cmd_valid),
    .vec_cmd_ready  (vec_cmd_ready),
    .vec_cmd_store  (vec_cmd_store),
    .vec_cmd_mode   (vec_cmd_mode),
    .vec_cmd_addr   (vec_cmd_addr),
    .vec_cmd_stride (vec_cmd_stride),
    .vec_cmd_index  (vec_cmd_index),
    .vec_cmd_mask   (vec_cmd_mask),
    .vec_st_data    (vec_st_data),
    .vec_st_strb    (vec_st_strb),
    .cmd_store      (cmd_store),
    .cmd_mode       (cmd_mode),
    .cmd_addr       (cmd_addr),
    .cmd_stride     (cmd_stride),
    .cmd_index      (cmd_index),
    .cmd_mask       (cmd_mask),
    .cmd_st_data    (cmd_st_data),
    .cmd_st_strb    (cmd_st_strb),
    .stage_ready    (!e1_valid || e1_done),
    .load_slot_free (load_slot_free),
    .cmd_take       (cmd_take),
    .idle           (cmd_idle)
  );

  vlsu_lane_agen u_lane_agen (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cmd_take     (cmd_take),
    .cmd_store    (cmd_store),
    .cmd_mode     (cmd_mode),
    .cmd_addr     (cmd_addr),
    .cmd_stride   (cmd_stride),
    .cmd_index    (cmd_index),
    .cmd_mask     (cmd_mask),
    .cmd_st_data  (cmd_st_data),
    .cmd_st_strb  (cmd_st_strb),
    .cmd_slot     (load_slot),
    .alloc_lanes  (alloc_lanes),
    .alloc_bank   (alloc_bank),
    .alloc_half   (alloc_half),
    .e1_valid     (e1_valid),
    .e1_store     (e1_store),
    .e1_slot      (e1_slot),
    .e1_pend      (e1_pend),
    .e1_row       (e1_row),
    .e1_half      (e1_half),
    .e1_group     (e1_group),
    .e1_st_data   (e1_st_data),
    .e1_st_strb   (e1_st_strb),
    .lanes_issued (lanes_issued),
    .banks_issued (banks_issued),
    .e1_done      (e1_done)
  );

  // DMA port and scrubber
  logic                        beat_valid;
  logic                        beat_write;
  logic [14:4]                 beat_addr;
  logic [127:0]                beat_wdata;
  logic [15:0]                 beat_wstrb;
  logic [2:0]                  beat_slot;
  logic [1:0]                  beat_word_pend;
  logic [1:0]                  dma_grant;
  logic                        dma_beat_done;
  logic                        dma_idle;

  logic [BANKS-1:0]            dma_rsp_hit;
  logic [BANKS-1:0][2:0]       dma_rsp_slot;
  logic [BANKS-1:0][63:0]      dma_rsp_data;
  logic [BANKS-1:0]            dma_rsp_word_fault;

  vlsu_dma_port u_dma_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .bist_hold      (bist_hold),
    .dma_req_valid  (dma_req_valid),
    .dma_req_ready  (dma_req_ready),
    .dma_req_write  (dma_req_write),
    .dma_req_addr   (dma_req_addr),
    .dma_req_wdata  (dma_req_wdata),
    .dma_req_wstrb  (dma_req_wstrb),
    .dma_rsp_valid  (dma_rsp_valid),
    .dma_rsp_ready  (dma_rsp_ready),
    .dma_rsp_rdata  (dma_rsp_rdata),
    .dma_rsp_fault  (dma_rsp_fault),
    .beat_valid     (beat_valid),
    .beat_write     (beat_write),
    .beat_addr      (beat_addr),
    .beat_wdata     (beat_wdata),
    .beat_wstrb     (beat_wstrb),
    .beat_slot      (beat_slot),
    .beat_word_pend (beat_word_pend),
    .word_grant     (dma_grant),
    .beat_done      (dma_beat_done),
    .rsp_hit        (dma_rsp_hit),
    .rsp_slot       (dma_rsp_slot),
    .rsp_data       (dma_rsp_data),
    .rsp_word_fault (dma_rsp_word_fault),
    .idle           (dma_idle)
  );

  logic                        cfg_scrub_enable;
  logic [15:0]                 cfg_scrub_interval;
  logic                        scrub_valid;
  logic [WORD_W-1:0]           scrub_word;
  logic                        scrub_grant;
  logic [15:0]                 scrub_passes;
  logic                        scrub_idle;
  logic                        scrub_empty;

  vlsu_scrubber u_scrubber (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .enable    (cfg_scrub_enable),
    .interval  (cfg_scrub_interval),
    .hold      (bist_hold),
    .req_valid (scrub_valid),
    .req_word  (scrub_word),
    .req_grant (scrub_grant),
    .passes    (scrub_passes),
    .idle      (scrub_idle)
  );

  // request crossbar
  logic                        inject_armed;
  logic [6:0]                  inject_mask;
  logic                        inject_taken;
  logic                        credits_full;
  logic [BANKS-1:0]            land_release;

  logic [BANKS-1:0]            req_valid;
  logic [BANKS-1:0]            req_write;
  logic [BANKS-1:0][ROW_W-1:0] req_row;
  logic [BANKS-1:0][1:0]       req_half;
  logic [BANKS-1:0][63:0]      req_wdata;
  logic [BANKS-1:0][7:0]       req_wstrb;
  logic [BANKS-1:0][13:0]      req_check_flip;
  logic [BANKS-1:0][TAG_W-1:0] req_tag;
  logic [BANKS-1:0]            req_credit;

  vlsu_xbar_req #(
    .LANDING_DEPTH (LANDING_DEPTH)
  ) u_xbar_req (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .e1_valid       (e1_valid),
    .e1_store       (e1_store),
    .e1_slot        (e1_slot),
    .e1_pend        (e1_pend),
    .e1_row         (e1_row),
    .e1_half        (e1_half),
    .e1_group       (e1_group),
    .e1_st_data     (e1_st_data),
    .e1_st_strb     (e1_st_strb),
    .lanes_issued   (lanes_issued),
    .banks_issued   (banks_issued),
    .e1_done        (e1_done),
    .dma_valid      (beat_valid),
    .dma_write      (beat_write),
    .dma_addr       (beat_addr),
    .dma_wdata      (beat_wdata),
    .dma_wstrb      (beat_wstrb),
    .dma_slot       (beat_slot),
    .dma_word_pend  (beat_word_pend),
    .dma_grant      (dma_grant),
    .dma_beat_done  (dma_beat_done),
    .scrub_valid    (scrub_valid),
    .scrub_word     (scrub_word),
    .scrub_grant    (scrub_grant),
    .scrub_empty    (scrub_empty),
    .inject_armed   (inject_armed),
    .inject_mask    (inject_mask),
    .inject_taken   (inject_taken),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_row        (req_row),
    .req_half       (req_half),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .req_check_flip (req_check_flip),
    .req_tag        (req_tag),
    .req_credit     (req_credit),
    .land_release   (land_release),
    .vec_st_done    (vec_st_done),
    .dma_wr_done    (dma_wr_done),
    .credits_full   (credits_full)
  );

  // partitions, partition p holds banks p and p + 4
  logic [3:0][1:0]             part_req_valid;
  logic [3:0][1:0]             part_req_write;
  logic [3:0][2*ROW_W-1:0]     part_req_row;
  logic [3:0][3:0]             part_req_half;
  logic [3:0][127:0]           part_req_wdata;
  logic [3:0][15:0]            part_req_wstrb;
  logic [3:0][27:0]            part_req_check_flip;
  logic [3:0][2*TAG_W-1:0]     part_req_tag;
  logic [3:0][1:0]             part_req_credit;
  logic [3:0][1:0]             part_rsp_valid;
  logic [3:0][1:0]             part_rsp_write;
  logic [3:0][127:0]           part_rsp_rdata;
  logic [3:0][3:0]             part_rsp_single;
  logic [3:0][3:0]             part_rsp_double;
  logic [3:0][2*ROW_W-1:0]     part_rsp_row;
  logic [3:0][2*TAG_W-1:0]     part_rsp_tag;
  logic [3:0]                  part_idle;
  logic [3:0][3:0]             part_bist_fail;
  logic [3:0][3:0]             part_scan_in;

  logic [BANKS-1:0]            rsp_valid;
  logic [BANKS-1:0]            rsp_write;
  logic [BANKS-1:0][63:0]      rsp_rdata;
  logic [BANKS-1:0][1:0]       rsp_single;
  logic [BANKS-1:0][1:0]       rsp_double;
  logic [BANKS-1:0][ROW_W-1:0] rsp_row;
  logic [BANKS-1:0][TAG_W-1:0] rsp_tag;

  for (genvar p = 0; p < 4; p++) begin : g_part
    for (genvar k = 0; k < 2; k++) begin : g_bank
      assign part_req_valid[p][k] = req_valid[p + 4*k];
      assign part_req_write[p][k] = req_write[p + 4*k];
      assign part_req_row[p][ROW_W*k +: ROW_W] = req_row[p + 4*k];
      assign part_req_half[p][2*k +: 2] = req_half[p + 4*k];
      assign part_req_wdata[p][64*k +: 64] = req_wdata[p + 4*k];
      assign part_req_wstrb[p][8*k +: 8] = req_wstrb[p + 4*k];
      assign part_req_check_flip[p][14*k +: 14] = req_check_flip[p + 4*k];
      assign part_req_tag[p][TAG_W*k +: TAG_W] = req_tag[p + 4*k];
      assign req_credit[p + 4*k] = part_req_credit[p][k];
      assign rsp_valid[p + 4*k] = part_rsp_valid[p][k];
      assign rsp_write[p + 4*k] = part_rsp_write[p][k];
      assign rsp_rdata[p + 4*k] = part_rsp_rdata[p][64*k +: 64];
      assign rsp_single[p + 4*k] = part_rsp_single[p][2*k +: 2];
      assign rsp_double[p + 4*k] = part_rsp_double[p][2*k +: 2];
      assign rsp_row[p + 4*k] = part_rsp_row[p][ROW_W*k +: ROW_W];
      assign rsp_tag[p + 4*k] = part_rsp_tag[p][TAG_W*k +: TAG_W];
    end

    // the flow restitches the chains, these only give each partition chain a source
    assign part_scan_in[p] = {scan_in[2*p + 1], scan_in[2*p + 1], scan_in[2*p], scan_in[2*p]};
  end

  logic             bist_en;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [ROW_W-1:0] bist_addr;
  logic [1:0]       bist_pattern;
  logic             bist_compare;
  logic             bist_clear;

  vlsu_part u_part0 (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .req_valid      (part_req_valid[0]),
    .req_write      (part_req_write[0]),
    .req_row        (part_req_row[0]),
    .req_half       (part_req_half[0]),
    .req_wdata      (part_req_wdata[0]),
    .req_wstrb      (part_req_wstrb[0]),
    .req_check_flip (part_req_check_flip[0]),
    .req_tag        (part_req_tag[0]),
    .req_credit     (part_req_credit[0]),
    .rsp_valid      (part_rsp_valid[0]),
    .rsp_write      (part_rsp_write[0]),
    .rsp_rdata      (part_rsp_rdata[0]),
    .rsp_single     (part_rsp_single[0]),
    .rsp_double     (part_rsp_double[0]),
    .rsp_row        (part_rsp_row[0]),
    .rsp_tag        (part_rsp_tag[0]),
    .idle           (part_idle[0]),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .bist_fail      (part_bist_fail[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (part_scan_in[0]),
    .scan_out       ()
  );

  vlsu_part u_part1 (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .req_valid      (part_req_valid[1]),
    .req_write      (part_req_write[1]),
    .req_row        (part_req_row[1]),
    .req_half       (part_req_half[1]),
    .req_wdata      (part_req_wdata[1]),
    .req_wstrb      (part_req_wstrb[1]),
    .req_check_flip (part_req_check_flip[1]),
    .req_tag        (part_req_tag[1]),
    .req_credit     (part_req_credit[1]),
    .rsp_valid      (part_rsp_valid[1]),
    .rsp_write      (part_rsp_write[1]),
    .rsp_rdata      (part_rsp_rdata[1]),
    .rsp_single     (part_rsp_single[1]),
    .rsp_double     (part_rsp_double[1]),
    .rsp_row        (part_rsp_row[1]),
    .rsp_tag        (part_rsp_tag[1]),
    .idle           (part_idle[1]),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .bist_fail      (part_bist_fail[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (part_scan_in[1]),
    .scan_out       ()
  );

  vlsu_part u_part2 (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .req_valid      (part_req_valid[2]),
    .req_write      (part_req_write[2]),
    .req_row        (part_req_row[2]),
    .req_half       (part_req_half[2]),
    .req_wdata      (part_req_wdata[2]),
    .req_wstrb      (part_req_wstrb[2]),
    .req_check_flip (part_req_check_flip[2]),
    .req_tag        (part_req_tag[2]),
    .req_credit     (part_req_credit[2]),
    .rsp_valid      (part_rsp_valid[2]),
    .rsp_write      (part_rsp_write[2]),
    .rsp_rdata      (part_rsp_rdata[2]),
    .rsp_single     (part_rsp_single[2]),
    .rsp_double     (part_rsp_double[2]),
    .rsp_row        (part_rsp_row[2]),
    .rsp_tag        (part_rsp_tag[2]),
    .idle           (part_idle[2]),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .bist_fail      (part_bist_fail[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (part_scan_in[2]),
    .scan_out       ()
  );

  vlsu_part u_part3 (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .req_valid      (part_req_valid[3]),
    .req_write      (part_req_write[3]),
    .req_row        (part_req_row[3]),
    .req_half       (part_req_half[3]),
    .req_wdata      (part_req_wdata[3]),
    .req_wstrb      (part_req_wstrb[3]),
    .req_check_flip (part_req_check_flip[3]),
    .req_tag        (part_req_tag[3]),
    .req_credit     (part_req_credit[3]),
    .rsp_valid      (part_rsp_valid[3]),
    .rsp_write      (part_rsp_write[3]),
    .rsp_rdata      (part_rsp_rdata[3]),
    .rsp_single     (part_rsp_single[3]),
    .rsp_double     (part_rsp_double[3]),
    .rsp_row        (part_rsp_row[3]),
    .rsp_tag        (part_rsp_tag[3]),
    .idle           (part_idle[3]),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .bist_fail      (part_bist_fail[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (part_scan_in[3]),
    .scan_out       ()
  );

  assign scan_out = '0;

  // return network and load buffer
  logic [BANKS-1:0]                  ld_valid;
  logic [BANKS-1:0][2:0]             ld_slot;
  logic [BANKS-1:0][LANES-1:0]       ld_lanes;
  logic [BANKS-1:0][63:0]            ld_rdata;
  logic [BANKS-1:0][1:0]             ld_double;
  logic [BANKS-1:0][1:0]             err_single;
  logic [BANKS-1:0][1:0]             err_double;
  logic [BANKS-1:0]                  err_write;
  logic [BANKS-1:0][ROW_W-1:0]       err_row;
  logic [BANKS-1:0][1:0]             err_source;
  logic                              load_idle;

  vlsu_xbar_rsp u_xbar_rsp (
    .rsp_valid          (rsp_valid),
    .rsp_write          (rsp_write),
    .rsp_rdata          (rsp_rdata),
    .rsp_single         (rsp_single),
    .rsp_double         (rsp_double),
    .rsp_row            (rsp_row),
    .rsp_tag            (rsp_tag),
    .ld_valid           (ld_valid),
    .ld_slot            (ld_slot),
    .ld_lanes           (ld_lanes),
    .ld_rdata           (ld_rdata),
    .ld_double          (ld_double),
    .dma_rsp_hit        (dma_rsp_hit),
    .dma_rsp_slot       (dma_rsp_slot),
    .dma_rsp_data       (dma_rsp_data),
    .dma_rsp_word_fault (dma_rsp_word_fault),
    .err_single         (err_single),
    .err_double         (err_double),
    .err_write          (err_write),
    .err_row            (err_row),
    .err_source         (err_source)
  );

  vlsu_load_buffer #(
    .LANDING_DEPTH (LANDING_DEPTH)
  ) u_load_buffer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .alloc        (cmd_take && !cmd_store),
    .alloc_lanes  (alloc_lanes),
    .alloc_bank   (alloc_bank),
    .alloc_half   (alloc_half),
    .alloc_slot   (load_slot),
    .slot_free    (load_slot_free),
    .ld_valid     (ld_valid),
    .ld_slot      (ld_slot),
    .ld_lanes     (ld_lanes),
    .ld_rdata     (ld_rdata),
    .ld_double    (ld_double),
    .land_release (land_release),
    .vec_ld_valid (vec_ld_valid),
    .vec_ld_ready (vec_ld_ready),
    .vec_ld_data  (vec_ld_data),
    .vec_ld_fault (vec_ld_fault),
    .idle         (load_idle)
  );

  // error collector and registers
  logic        log_valid;
  logic [17:0] log_record;
  logic        log_ready;
  logic        count_clear;
  logic        overflow_clear;
  logic [15:0] err_single_count;
  logic [15:0] err_double_count;
  logic        err_overflow;

  vlsu_error_collect u_error_collect (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .err_single     (err_single),
    .err_double     (err_double),
    .err_write      (err_write),
    .err_row        (err_row),
    .err_source     (err_source),
    .log_valid      (log_valid),
    .log_record     (log_record),
    .log_ready      (log_ready),
    .count_clear    (count_clear),
    .overflow_clear (overflow_clear),
    .single_count   (err_single_count),
    .double_count   (err_double_count),
    .overflow       (err_overflow)
  );

  vlsu_regs u_regs (
    .clk                (clk),
    .ctl_clk            (ctl_clk),
    .ctl_rst_n          (ctl_rst_sync_n),
    .core_rst_n         (core_rst_n),
    .ctl_clk_en         (ctl_clk_en),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .err_irq            (err_irq),
    .cfg_scrub_enable   (cfg_scrub_enable),
    .cfg_scrub_interval (cfg_scrub_interval),
    .inject_armed       (inject_armed),
    .inject_mask        (inject_mask),
    .inject_taken       (inject_taken),
    .count_clear        (count_clear),
    .overflow_clear     (overflow_clear),
    .log_valid          (log_valid),
    .log_record         (log_record),
    .log_ready          (log_ready),
    .err_single_count   (err_single_count),
    .err_double_count   (err_double_count),
    .err_overflow       (err_overflow),
    .scrub_word         (scrub_word),
    .scrub_passes       (scrub_passes)
  );

  // memory BIST
  logic        datapath_idle;
  logic        mbist_start;
  logic        mbist_abort;
  logic        mbist_start_ack;
  logic        mbist_abort_ack;
  logic        mbist_done;
  logic        mbist_running;
  logic [15:0] mbist_fail;

  // the partitions report idle from a register, so the top's own state is
  // registered alongside before the controller sees it
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      datapath_idle <= 1'b0;
    end else begin
      datapath_idle <= cmd_idle && !e1_valid && dma_idle && load_idle && scrub_idle && scrub_empty && credits_full
                       && (part_idle == 4'hf);
    end
  end

  vlsu_mbist u_mbist (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .start         (mbist_start),
    .abort         (mbist_abort),
    .start_ack     (mbist_start_ack),
    .abort_ack     (mbist_abort_ack),
    .done          (mbist_done),
    .running       (mbist_running),
    .fail          (mbist_fail),
    .bist_hold     (bist_hold),
    .datapath_idle (datapath_idle),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_compare  (bist_compare),
    .bist_clear    (bist_clear),
    .bist_fail     (part_bist_fail)
  );

  vlsu_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .jtag_tms        (jtag_tms),
    .jtag_tdi        (jtag_tdi),
    .jtag_tdo        (jtag_tdo),
    .mbist_start     (mbist_start),
    .mbist_abort     (mbist_abort),
    .mbist_start_ack (mbist_start_ack),
    .mbist_abort_ack (mbist_abort_ack),
    .mbist_done      (mbist_done),
    .mbist_running   (mbist_running),
    .mbist_fail      (mbist_fail)
  );

endmodule
