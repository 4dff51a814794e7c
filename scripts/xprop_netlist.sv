`timescale 1ns/10ps

module xprop_netlist;

  localparam real PERIOD = 8.68;
  localparam int CONTROLS = 27;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic ctl_clk_en = 1'b0;
  wire  [7:0] vec_ld_fault;
  wire  [1:0] dma_rsp_fault;
  wire  [1:0] axi_bresp;
  wire  [1:0] axi_rresp;
  wire  vec_cmd_ready, vec_st_done, vec_ld_valid;
  wire  dma_req_ready, dma_wr_done, dma_rsp_valid;
  wire  axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  wire  err_irq, jtag_tdo;

  always #(PERIOD / 2) clk = ~clk;
  always #50 tck = ~tck;

  always @(posedge clk) begin
    #(1.0);
    ctl_clk_en <= ~ctl_clk_en;
  end

  // Every data input is unknown and every valid input low, so only the
  // resets can make a control output known.
  vlsu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_clk_en     (ctl_clk_en),
    .ctl_rst_n      (ctl_rst_n),
    .vec_cmd_valid  (1'b0),
    .vec_cmd_ready  (vec_cmd_ready),
    .vec_cmd_store  (1'bx),
    .vec_cmd_mode   (2'bxx),
    .vec_cmd_addr   ('x),
    .vec_cmd_stride ('x),
    .vec_cmd_index  ('x),
    .vec_cmd_mask   ('x),
    .vec_st_data    ('x),
    .vec_st_strb    ('x),
    .vec_st_done    (vec_st_done),
    .vec_ld_valid   (vec_ld_valid),
    .vec_ld_ready   (1'b1),
    .vec_ld_data    (),
    .vec_ld_fault   (vec_ld_fault),
    .dma_req_valid  (1'b0),
    .dma_req_ready  (dma_req_ready),
    .dma_req_write  (1'bx),
    .dma_req_addr   ('x),
    .dma_req_wdata  ('x),
    .dma_req_wstrb  ('x),
    .dma_wr_done    (dma_wr_done),
    .dma_rsp_valid  (dma_rsp_valid),
    .dma_rsp_ready  (1'b1),
    .dma_rsp_rdata  (),
    .dma_rsp_fault  (dma_rsp_fault),
    .axi_awvalid    (1'b0),
    .axi_awready    (axi_awready),
    .axi_awaddr     ('x),
    .axi_wvalid     (1'b0),
    .axi_wready     (axi_wready),
    .axi_wdata      ('x),
    .axi_wstrb      ('x),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (1'b1),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (1'b0),
    .axi_arready    (axi_arready),
    .axi_araddr     ('x),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (1'b1),
    .axi_rdata      (),
    .axi_rresp      (axi_rresp),
    .err_irq        (err_irq),
    .tck            (tck),
    .trst_n         (trst_n),
    .jtag_tms       (1'b1),
    .jtag_tdi       (1'bx),
    .jtag_tdo       (jtag_tdo),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('x),
    .scan_out       ()
  );

  wire [CONTROLS-1:0] control = {
    jtag_tdo, err_irq, axi_rresp, axi_rvalid, axi_arready, axi_bresp, axi_bvalid, axi_wready, axi_awready,
    dma_rsp_fault, dma_rsp_valid, dma_wr_done, dma_req_ready, vec_ld_fault, vec_ld_valid, vec_st_done, vec_cmd_ready};

  function automatic string control_name(int index);
    string names [CONTROLS];
    names = '{"vec_cmd_ready", "vec_st_done", "vec_ld_valid",
              "vec_ld_fault[0]", "vec_ld_fault[1]", "vec_ld_fault[2]", "vec_ld_fault[3]",
              "vec_ld_fault[4]", "vec_ld_fault[5]", "vec_ld_fault[6]", "vec_ld_fault[7]",
              "dma_req_ready", "dma_wr_done", "dma_rsp_valid", "dma_rsp_fault[0]", "dma_rsp_fault[1]",
              "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp[0]", "axi_bresp[1]",
              "axi_arready", "axi_rvalid", "axi_rresp[0]", "axi_rresp[1]", "err_irq", "jtag_tdo"};
    return names[index];
  endfunction

  int unknown = 0;
  int samples = 0;
  logic [CONTROLS-1:0] reported = '0;

  task automatic check(string phase, int cycles);
    repeat (cycles) begin
      @(negedge clk);
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          unknown++;
          if (!reported[i])
            $display("xprop: %s is %b %s (first at %0t)", control_name(i), control[i], phase, $time);
          reported[i] = 1'b1;
        end
      end
    end
  endtask

  // The power-up reset asserts all three resets at once. Each reset is then
  // applied alone and released, and the outputs are checked in the last
  // cycles of every reset and for 60 cycles after its release.
  initial begin
    repeat (40) @(posedge clk);
    check("in the power-up reset", 10);
    #(1.3);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    trst_n = 1'b1;
    check("after the power-up reset", 60);

    rst_n = 1'b0;
    repeat (30) @(posedge clk);
    check("in rst_n", 10);
    #(1.3);
    rst_n = 1'b1;
    check("after rst_n", 60);

    ctl_rst_n = 1'b0;
    repeat (30) @(posedge clk);
    check("in ctl_rst_n", 10);
    #(1.3);
    ctl_rst_n = 1'b1;
    check("after ctl_rst_n", 60);

    trst_n = 1'b0;
    repeat (30) @(posedge clk);
    check("in trst_n", 10);
    #(1.3);
    trst_n = 1'b1;
    check("after trst_n", 60);

    if (unknown == 0)
      $display("XPROP PASS, %0d control outputs known in %0d samples", CONTROLS, samples);
    else
      $display("XPROP FAIL, %0d unknown of %0d samples", unknown, samples * CONTROLS);
    $finish;
  end

endmodule
