`timescale 1ns/1ps

module xprop_tb;

  logic         clk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         ctl_clk_en = 1'b0;
  logic [7:0]   scan_out;
  logic [22:0]  control;
  integer       unknown = 0;

  always #4.34 clk = ~clk;
  always #50 tck = ~tck;

  always @(posedge clk) begin
    ctl_clk_en <= ~ctl_clk_en;
  end

  // every data input is left unknown, so only the resets can make a
  // control output known
  vlsu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_clk_en     (ctl_clk_en),
    .ctl_rst_n      (ctl_rst_n),
    .vec_cmd_valid  (1'b0),
    .vec_cmd_ready  (control[0]),
    .vec_cmd_store  (1'bx),
    .vec_cmd_mode   (2'bxx),
    .vec_cmd_addr   ('x),
    .vec_cmd_stride ('x),
    .vec_cmd_index  ('x),
    .vec_cmd_mask   ('x),
    .vec_st_data    ('x),
    .vec_st_strb    ('x),
    .vec_st_done    (control[1]),
    .vec_ld_valid   (control[2]),
    .vec_ld_ready   (1'b1),
    .vec_ld_data    (),
    .vec_ld_fault   (control[20:13]),
    .dma_req_valid  (1'b0),
    .dma_req_ready  (control[3]),
    .dma_req_write  (1'bx),
    .dma_req_addr   ('x),
    .dma_req_wdata  ('x),
    .dma_req_wstrb  ('x),
    .dma_wr_done    (control[4]),
    .dma_rsp_valid  (control[5]),
    .dma_rsp_ready  (1'b1),
    .dma_rsp_rdata  (),
    .dma_rsp_fault  (control[22:21]),
    .axi_awvalid    (1'b0),
    .axi_awready    (control[6]),
    .axi_awaddr     ('x),
    .axi_wvalid     (1'b0),
    .axi_wready     (control[7]),
    .axi_wdata      ('x),
    .axi_wstrb      ('x),
    .axi_bvalid     (control[8]),
    .axi_bready     (1'b1),
    .axi_bresp      (),
    .axi_arvalid    (1'b0),
    .axi_arready    (control[9]),
    .axi_araddr     ('x),
    .axi_rvalid     (control[10]),
    .axi_rready     (1'b1),
    .axi_rdata      (),
    .axi_rresp      (),
    .err_irq        (control[11]),
    .tck            (tck),
    .trst_n         (trst_n),
    .jtag_tms       (1'b1),
    .jtag_tdi       (1'bx),
    .jtag_tdo       (control[12]),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('x),
    .scan_out       (scan_out)
  );

  // resets held for 20 core cycles, then released, then 50 cycles of checks
  initial begin
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (10) @(posedge clk);
    repeat (50) begin
      @(negedge clk);
      for (int i = 0; i < 23; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          unknown = unknown + 1;
          $display("XPROP unknown control output %0d at %0t", i, $time);
        end
      end
    end
    if (unknown == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL %0d unknown samples", unknown);
    end
    $finish;
  end

endmodule
