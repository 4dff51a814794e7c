`timescale 1ns/10ps

module mbist_sim;

  localparam real PERIOD = 8.68;
  localparam real TCK_PERIOD = 100.0;
  localparam int CYCLE_LIMIT = 50000;
  localparam logic [31:0] IDCODE = 32'h1565_3001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic ctl_clk_en = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  wire  jtag_tdo;
  wire  vec_cmd_ready;
  wire  dma_req_ready;

  // the functional ports stay quiet and every ready input is high
  vlsu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_clk_en     (ctl_clk_en),
    .ctl_rst_n      (ctl_rst_n),
    .vec_cmd_valid  (1'b0),
    .vec_cmd_ready  (vec_cmd_ready),
    .vec_cmd_store  (1'b0),
    .vec_cmd_mode   (2'b00),
    .vec_cmd_addr   ('0),
    .vec_cmd_stride ('0),
    .vec_cmd_index  ('0),
    .vec_cmd_mask   ('0),
    .vec_st_data    ('0),
    .vec_st_strb    ('0),
    .vec_st_done    (),
    .vec_ld_valid   (),
    .vec_ld_ready   (1'b1),
    .vec_ld_data    (),
    .vec_ld_fault   (),
    .dma_req_valid  (1'b0),
    .dma_req_ready  (dma_req_ready),
    .dma_req_write  (1'b0),
    .dma_req_addr   ('0),
    .dma_req_wdata  ('0),
    .dma_req_wstrb  ('0),
    .dma_wr_done    (),
    .dma_rsp_valid  (),
    .dma_rsp_ready  (1'b1),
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
    .axi_bready     (1'b1),
    .axi_bresp      (),
    .axi_arvalid    (1'b0),
    .axi_arready    (),
    .axi_araddr     ('0),
    .axi_rvalid     (),
    .axi_rready     (1'b1),
    .axi_rdata      (),
    .axi_rresp      (),
    .err_irq        (),
    .tck            (tck),
    .trst_n         (trst_n),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // clocks
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(37.3);
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  always @(posedge clk) begin
    #(1.0);
    ctl_clk_en <= ~ctl_clk_en;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // broadcast to the partitions
  // All four partitions must enter and leave BIST mode together and see the
  // same number of macro accesses, which shows that the sixteen macros are
  // marched in parallel.
  wire [3:0] part_bist_en = {dut.u_part3.bist_en, dut.u_part2.bist_en, dut.u_part1.bist_en, dut.u_part0.bist_en};
  wire [3:0] part_bist_men = {dut.u_part3.bist_men, dut.u_part2.bist_men, dut.u_part1.bist_men, dut.u_part0.bist_men};
  longint any_bist_cycles = 0;
  longint all_bist_cycles = 0;
  longint access_cycles [4];

  initial
    for (int p = 0; p < 4; p++) access_cycles[p] = 0;

  always @(posedge clk) begin
    if ((|part_bist_en) === 1'b1) any_bist_cycles <= any_bist_cycles + 1;
    if (part_bist_en === 4'b1111) all_bist_cycles <= all_bist_cycles + 1;
    for (int p = 0; p < 4; p++)
      if (part_bist_en[p] === 1'b1 && part_bist_men[p] === 1'b1) access_cycles[p] <= access_cycles[p] + 1;
  end

  // port closure around the test
  longint start_cycle = -1;
  longint closed_cycle = -1;
  longint reopened_cycle = -1;

  always @(posedge clk) begin
    if (start_cycle >= 0 && closed_cycle < 0 && vec_cmd_ready === 1'b0 && dma_req_ready === 1'b0)
      closed_cycle <= cycle;
    if (closed_cycle >= 0 && reopened_cycle < 0 && vec_cmd_ready === 1'b1 && dma_req_ready === 1'b1)
      reopened_cycle <= cycle;
  end

  // tap access
  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_ir(input logic [3:0] instruction);
    logic tdo;
    logic [3:0] captured;
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    if (captured !== 4'b0001)
      $fatal(1, "mbist: Capture-IR loaded %b, expected 0001", captured);
  endtask

  task automatic tap_dr(input logic [31:0] value, input int length, output logic [31:0] captured);
    logic tdo;
    captured = '0;
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  function automatic string macro_name(int index);
    int p = index / 4;
    int m = index % 4;
    return $sformatf("u_part%0d bank %0d %s", p, p + 4 * (m / 2), m % 2 ? "check" : "data");
  endfunction

  logic        jtag_bit;
  logic [31:0] captured;
  logic [17:0] status;
  int failed;

  initial begin
    // resets
    repeat (20) @(posedge clk);
    #(2.0);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (40) @(posedge clk);

    // tap sanity
    tap_step(0, 0, jtag_bit);
    tap_dr('0, 32, captured);
    if (captured !== IDCODE)
      $fatal(1, "mbist: IDCODE reads %h, expected %h", captured, IDCODE);
    if (vec_cmd_ready !== 1'b1 || dma_req_ready !== 1'b1)
      $fatal(1, "mbist: ports not open before the test (vec_cmd_ready %b, dma_req_ready %b)", vec_cmd_ready, dma_req_ready);

    // start
    tap_ir(IR_MBIST_CTRL);
    tap_dr(32'h1, 2, captured);
    start_cycle = cycle;
    tap_dr(32'h0, 2, captured);

    // poll until done
    tap_ir(IR_MBIST_STATUS);
    do begin
      tap_dr('0, 18, captured);
      status = captured[17:0];
      if ($isunknown(status))
        $fatal(1, "mbist: MBIST_STATUS reads %b at cycle %0d", status, cycle - start_cycle);
    end while (!status[0] && cycle - start_cycle < CYCLE_LIMIT);
    // done rises a cycle before running falls, so one capture may show both
    if (status[1]) begin
      tap_dr('0, 18, captured);
      status = captured[17:0];
    end
    repeat (20) @(posedge clk);

    // results
    $display("mbist: start at cycle %0d, ports closed after %0d cycles, reopened after %0d cycles, done seen after %0d cycles",
      start_cycle, closed_cycle - start_cycle, reopened_cycle - start_cycle, cycle - start_cycle);
    $display("mbist: BIST mode %0d cycles in all four partitions, %0d in any, macro accesses per partition %0d %0d %0d %0d",
      all_bist_cycles, any_bist_cycles, access_cycles[0], access_cycles[1], access_cycles[2], access_cycles[3]);
    $display("mbist: MBIST_STATUS %05h (done %b, running %b, fail %04h)", status, status[0], status[1], status[17:2]);
    failed = 0;
    for (int i = 0; i < 16; i++) begin
      $display("macro %2d %-24s %s", i, macro_name(i), status[2 + i] ? "FAIL" : "pass");
      failed += status[2 + i];
    end
    if (!status[0] || status[1]) begin
      $display("mbist: FAIL, the test did not finish within %0d cycles", CYCLE_LIMIT);
    end else if (reopened_cycle < 0 || reopened_cycle - start_cycle > CYCLE_LIMIT) begin
      $display("mbist: FAIL, the ports did not reopen within %0d cycles", CYCLE_LIMIT);
    end else if (all_bist_cycles == 0 || all_bist_cycles != any_bist_cycles
                 || access_cycles[1] != access_cycles[0] || access_cycles[2] != access_cycles[0] || access_cycles[3] != access_cycles[0]) begin
      $display("mbist: FAIL, the partitions were not marched together");
    end else if (failed) begin
      $display("mbist: FAIL on %0d macros, fail bits %04h", failed, status[17:2]);
    end else begin
      $display("mbist: PASS, %0d cycles from start to reopened ports", reopened_cycle - start_cycle);
    end
    $finish;
  end

  // guard against a stuck tap clock or testbench
  initial begin
    #(PERIOD * (CYCLE_LIMIT + 20000));
    $display("mbist: FAIL, simulation time limit reached");
    $finish;
  end

endmodule
