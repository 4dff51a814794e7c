`timescale 1ns/1ps

module vlsu_tb;

  import vlsu_tb_bench_pkg::*;
  import vlsu_tb_tests_pkg::*;

  vlsu_tb_if bus ();

  // clocks
  real period_ns = 8.68;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) bus.clk = ~bus.clk;
  end

  initial begin
    #(37.3);
    forever #(50.0) bus.tck = ~bus.tck;
  end

  // control clock phase from the clock controller
  always @(posedge bus.clk) begin
    #(DRIVE_NS);
    bus.ctl_clk_en = ~bus.ctl_clk_en;
  end

  assert property (@(posedge bus.clk) disable iff (bus.cycle < 2) bus.ctl_clk_en != $past(bus.ctl_clk_en))
    else $error("ctl_clk_en was high or low in two core cycles running");

  // inputs of dut, copied from the interface whenever one changes. a write through a virtual
  // interface wakes an event control, but verilator 5.046 does not re-evaluate combinational
  // logic after it, so the dut must not read the interface directly.
  logic           rst_n;
  logic           ctl_rst_n;
  logic           vec_cmd_valid;
  logic           vec_cmd_store;
  logic [1:0]     vec_cmd_mode;
  logic [14:0]    vec_cmd_addr;
  logic [15:0]    vec_cmd_stride;
  logic [127:0]   vec_cmd_index;
  logic [7:0]     vec_cmd_mask;
  logic [255:0]   vec_st_data;
  logic [31:0]    vec_st_strb;
  logic           vec_ld_ready;
  logic           dma_req_valid;
  logic           dma_req_write;
  logic [14:4]    dma_req_addr;
  logic [127:0]   dma_req_wdata;
  logic [15:0]    dma_req_wstrb;
  logic           dma_rsp_ready;
  logic           axi_awvalid;
  logic [7:0]     axi_awaddr;
  logic           axi_wvalid;
  logic [31:0]    axi_wdata;
  logic [3:0]     axi_wstrb;
  logic           axi_bready;
  logic           axi_arvalid;
  logic [7:0]     axi_araddr;
  logic           axi_rready;
  logic           trst_n;
  logic           jtag_tms;
  logic           jtag_tdi;
  logic           scan_en;
  logic           test_mode;
  logic [7:0]     scan_in;

  initial
    forever begin
      rst_n = bus.rst_n;
      ctl_rst_n = bus.ctl_rst_n;
      vec_cmd_valid = bus.vec_cmd_valid;
      vec_cmd_store = bus.vec_cmd_store;
      vec_cmd_mode = bus.vec_cmd_mode;
      vec_cmd_addr = bus.vec_cmd_addr;
      vec_cmd_stride = bus.vec_cmd_stride;
      vec_cmd_index = bus.vec_cmd_index;
      vec_cmd_mask = bus.vec_cmd_mask;
      vec_st_data = bus.vec_st_data;
      vec_st_strb = bus.vec_st_strb;
      vec_ld_ready = bus.vec_ld_ready;
      dma_req_valid = bus.dma_req_valid;
      dma_req_write = bus.dma_req_write;
      dma_req_addr = bus.dma_req_addr;
      dma_req_wdata = bus.dma_req_wdata;
      dma_req_wstrb = bus.dma_req_wstrb;
      dma_rsp_ready = bus.dma_rsp_ready;
      axi_awvalid = bus.axi_awvalid;
      axi_awaddr = bus.axi_awaddr;
      axi_wvalid = bus.axi_wvalid;
      axi_wdata = bus.axi_wdata;
      axi_wstrb = bus.axi_wstrb;
      axi_bready = bus.axi_bready;
      axi_arvalid = bus.axi_arvalid;
      axi_araddr = bus.axi_araddr;
      axi_rready = bus.axi_rready;
      trst_n = bus.trst_n;
      jtag_tms = bus.jtag_tms;
      jtag_tdi = bus.jtag_tdi;
      scan_en = bus.scan_en;
      test_mode = bus.test_mode;
      scan_in = bus.scan_in;
      @(bus.rst_n or bus.ctl_rst_n or bus.vec_cmd_valid or bus.vec_cmd_store or bus.vec_cmd_mode or
        bus.vec_cmd_addr or bus.vec_cmd_stride or bus.vec_cmd_index or bus.vec_cmd_mask or bus.vec_st_data or
        bus.vec_st_strb or bus.vec_ld_ready or bus.dma_req_valid or bus.dma_req_write or bus.dma_req_addr or
        bus.dma_req_wdata or bus.dma_req_wstrb or bus.dma_rsp_ready or bus.axi_awvalid or bus.axi_awaddr or
        bus.axi_wvalid or bus.axi_wdata or bus.axi_wstrb or bus.axi_bready or bus.axi_arvalid or
        bus.axi_araddr or bus.axi_rready or bus.trst_n or bus.jtag_tms or bus.jtag_tdi or bus.scan_en or
        bus.test_mode or bus.scan_in);
    end

  vlsu_top dut (
    .clk            (bus.clk),
    .rst_n          (rst_n),
    .ctl_clk_en     (bus.ctl_clk_en),
    .ctl_rst_n      (ctl_rst_n),
    .vec_cmd_valid  (vec_cmd_valid),
    .vec_cmd_ready  (bus.vec_cmd_ready),
    .vec_cmd_store  (vec_cmd_store),
    .vec_cmd_mode   (vec_cmd_mode),
    .vec_cmd_addr   (vec_cmd_addr),
    .vec_cmd_stride (vec_cmd_stride),
    .vec_cmd_index  (vec_cmd_index),
    .vec_cmd_mask   (vec_cmd_mask),
    .vec_st_data    (vec_st_data),
    .vec_st_strb    (vec_st_strb),
    .vec_st_done    (bus.vec_st_done),
    .vec_ld_valid   (bus.vec_ld_valid),
    .vec_ld_ready   (vec_ld_ready),
    .vec_ld_data    (bus.vec_ld_data),
    .vec_ld_fault   (bus.vec_ld_fault),
    .dma_req_valid  (dma_req_valid),
    .dma_req_ready  (bus.dma_req_ready),
    .dma_req_write  (dma_req_write),
    .dma_req_addr   (dma_req_addr),
    .dma_req_wdata  (dma_req_wdata),
    .dma_req_wstrb  (dma_req_wstrb),
    .dma_wr_done    (bus.dma_wr_done),
    .dma_rsp_valid  (bus.dma_rsp_valid),
    .dma_rsp_ready  (dma_rsp_ready),
    .dma_rsp_rdata  (bus.dma_rsp_rdata),
    .dma_rsp_fault  (bus.dma_rsp_fault),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (bus.axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (bus.axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (bus.axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (bus.axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (bus.axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (bus.axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (bus.axi_rdata),
    .axi_rresp      (bus.axi_rresp),
    .err_irq        (bus.err_irq),
    .tck            (bus.tck),
    .trst_n         (trst_n),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (bus.jtag_tdo),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (bus.scan_out)
  );

  vlsu_tests bench;

  // drivers one step after each rising edge, monitors at the falling edge
  always @(posedge bus.clk) begin
    #(DRIVE_NS);
    if (bench != null)
      bench.drive();
  end

  always @(negedge bus.clk)
    if (bench != null && bench.judging)
      bench.monitor();

  // a control reset pulse may fall between two falling edges of clk
  always @(negedge bus.ctl_rst_n)
    if (bench != null)
      bench.axi_control_reset();

  always @(posedge bus.clk)
    if (bench != null && bus.cycle == bench.watchdog_cycles)
      bench.watchdog();

  initial begin
    bench = new(bus);
    bench.run();
  end

endmodule
