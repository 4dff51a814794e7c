`timescale 1ns/10ps

module top_scan_sim;

  localparam int CHAINS = 8;
  localparam int HISTORY = 32768;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs stay low: with scan_en high every flop takes its scan
  // input, test_mode keeps the reset pins at the inactive rst_n and
  // ctl_rst_n, and ctl_clk_en stays low because scan_en opens the control
  // clock gate. The TAP, whose flops are not in the chains, is held in reset.
  vlsu_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ctl_clk_en     (1'b0),
    .ctl_rst_n      (1'b1),
    .vec_cmd_valid  (1'b0),
    .vec_cmd_ready  (),
    .vec_cmd_store  (1'b0),
    .vec_cmd_mode   ('0),
    .vec_cmd_addr   ('0),
    .vec_cmd_stride ('0),
    .vec_cmd_index  ('0),
    .vec_cmd_mask   ('0),
    .vec_st_data    ('0),
    .vec_st_strb    ('0),
    .vec_st_done    (),
    .vec_ld_valid   (),
    .vec_ld_ready   (1'b0),
    .vec_ld_data    (),
    .vec_ld_fault   (),
    .dma_req_valid  (1'b0),
    .dma_req_ready  (),
    .dma_req_write  (1'b0),
    .dma_req_addr   ('0),
    .dma_req_wdata  ('0),
    .dma_req_wstrb  ('0),
    .dma_wr_done    (),
    .dma_rsp_valid  (),
    .dma_rsp_ready  (1'b0),
    .dma_rsp_rdata  (),
    .dma_rsp_fault  (),
    .axi_awvalid    (1'b0),
    .axi_awready    (),
    .axi_awaddr     ('0),
    .axi_wvalid     (1'b0),
    .axi_wready     (),
    .axi_wdata      ('0),
    .axi_wstrb      ('0),
    .axi_bvalid     (),
    .axi_bready     (1'b0),
    .axi_bresp      (),
    .axi_arvalid    (1'b0),
    .axi_arready    (),
    .axi_araddr     ('0),
    .axi_rvalid     (),
    .axi_rready     (1'b0),
    .axi_rdata      (),
    .axi_rresp      (),
    .err_irq        (),
    .tck            (1'b0),
    .trst_n         (1'b0),
    .jtag_tms       (1'b1),
    .jtag_tdi       (1'b0),
    .jtag_tdo       (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  int longest;
  int failed;
  int value_read;
  logic [CHAINS-1:0] history [0:HISTORY-1];
  int compared [CHAINS];
  int errors [CHAINS];
  int unknown [CHAINS];
  logic [31:0] lfsr [CHAINS];

  initial begin
    longest = 0;
    history[0] = '0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), value_read) || value_read < 1) begin
        $fatal(1, "top scan shift: no length for chain %0d", i);
      end
      length[i] = value_read;
      longest = length[i] > longest ? length[i] : longest;
      compared[i] = 0;
      errors[i] = 0;
      unknown[i] = 0;
      lfsr[i] = 32'h1234_5678 ^ (32'h9e37_79b9 * (i + 1));
    end

    // shift three chain lengths of a pseudo-random pattern, with a run of
    // ones and a run of zeros first
    if (3 * longest + 8 >= HISTORY) begin
      $fatal(1, "top scan shift: a chain of %0d flops is longer than the history", longest);
    end
    for (int cycle = 1; cycle <= 3 * longest + 8; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        bit value;
        if (cycle <= 8) begin
          value = (cycle <= 4);
        end else begin
          lfsr[i] = {lfsr[i][30:0], lfsr[i][31] ^ lfsr[i][21] ^ lfsr[i][1] ^ lfsr[i][0]};
          value = lfsr[i][0];
        end
        scan_in[i] = value;
      end
      history[cycle] = scan_in;
      #(PERIOD / 2 - 1.0);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle > length[i]) begin
          compared[i]++;
          if ($isunknown(scan_out[i])) begin
            unknown[i]++;
          end else if (scan_out[i] !== history[cycle - length[i]][i]) begin
            errors[i]++;
            if (errors[i] <= 5) begin
              $display("chain %0d: cycle %0d gives %b, expected %b", i, cycle, scan_out[i], history[cycle - length[i]][i]);
            end
          end
        end
      end
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d unknown", i, length[i], compared[i], errors[i], unknown[i]);
      if (errors[i] || unknown[i] || compared[i] < 2 * length[i]) begin
        failed++;
      end
    end
    if (failed) begin
      $display("top scan shift: FAIL on %0d chains", failed);
    end else begin
      $display("top scan shift: PASS");
    end
    $finish;
  end

endmodule
