`timescale 1ns/1ps

interface vlsu_tb_if;

  // clocks
  logic   clk = 1'b0;
  logic   tck = 1'b0;
  logic   ctl_clk_en = 1'b0;
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ports of vlsu_top
  logic          rst_n = 1'b0;
  logic          ctl_rst_n = 1'b0;
  logic          vec_cmd_valid = 1'b0;
  logic          vec_cmd_ready;
  logic          vec_cmd_store = 1'b0;
  logic [1:0]    vec_cmd_mode = '0;
  logic [14:0]   vec_cmd_addr = '0;
  logic [15:0]   vec_cmd_stride = '0;
  logic [127:0]  vec_cmd_index = '0;
  logic [7:0]    vec_cmd_mask = '0;
  logic [255:0]  vec_st_data = '0;
  logic [31:0]   vec_st_strb = '0;
  logic          vec_st_done;
  logic          vec_ld_valid;
  logic          vec_ld_ready = 1'b1;
  logic [255:0]  vec_ld_data;
  logic [7:0]    vec_ld_fault;
  logic          dma_req_valid = 1'b0;
  logic          dma_req_ready;
  logic          dma_req_write = 1'b0;
  logic [14:4]   dma_req_addr = '0;
  logic [127:0]  dma_req_wdata = '0;
  logic [15:0]   dma_req_wstrb = '0;
  logic          dma_wr_done;
  logic          dma_rsp_valid;
  logic          dma_rsp_ready = 1'b1;
  logic [127:0]  dma_rsp_rdata;
  logic [1:0]    dma_rsp_fault;
  logic          axi_awvalid = 1'b0;
  logic          axi_awready;
  logic [7:0]    axi_awaddr = '0;
  logic          axi_wvalid = 1'b0;
  logic          axi_wready;
  logic [31:0]   axi_wdata = '0;
  logic [3:0]    axi_wstrb = '0;
  logic          axi_bvalid;
  logic          axi_bready = 1'b0;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid = 1'b0;
  logic          axi_arready;
  logic [7:0]    axi_araddr = '0;
  logic          axi_rvalid;
  logic          axi_rready = 1'b0;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic          err_irq;
  logic          trst_n = 1'b0;
  logic          jtag_tms = 1'b1;
  logic          jtag_tdi = 1'b0;
  logic          jtag_tdo;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;


endinterface
