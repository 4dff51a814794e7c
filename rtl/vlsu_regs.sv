module vlsu_regs (
  input  logic        clk,
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        core_rst_n,
  input  logic        ctl_clk_en,

  // AXI4-Lite on ctl_clk
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        err_irq,

  // core-side configuration
  output logic        cfg_scrub_enable,
  output logic [15:0] cfg_scrub_interval,
  output logic        inject_armed,
  output logic [6:0]  inject_mask,
  input  logic        inject_taken,
  output logic        count_clear,
  output logic        overflow_clear,

  // error collector
  input  logic        log_valid,
  input  logic [17:0] log_record,
  output logic        log_ready,
  input  logic [15:0] err_single_count,
  input  logic [15:0] err_double_count,
  input  logic        err_overflow,

  // scrubber status
  input  logic [11:0] scrub_word,
  input  logic [15:0] scrub_passes
);

  localparam logic [5:0] REG_ID = 6'd0;
  localparam logic [5:0] REG_CTRL = 6'd1;
  localparam logic [5:0] REG_SCRUB_INTERVAL = 6'd2;
  localparam logic [5:0] REG_SCRUB_STATUS = 6'd3;
  localparam logic [5:0] REG_ECC_INJECT = 6'd4;
  localparam logic [5:0] REG_ERR_COUNT = 6'd5;
  localparam logic [5:0] REG_ERR_STATUS = 6'd6;
  localparam logic [5:0] REG_ERR_LOG = 6'd7;
  localparam logic [5:0] REG_ERR_CLEAR = 6'd8;

  localparam logic [31:0] ID_VALUE = 32'h5653_0100;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // control clock phase
  // ctl_clk_en alternates, so its registered copy is high in the first core
  // cycle of every control cycle. core registers take control-domain events
  // only in that cycle, because a control register holds for two core cycles.
  logic ctl_cycle_start;

  always_ff @(posedge clk)
    ctl_cycle_start <= ctl_clk_en;

  // write address and data channels
  logic        aw_held;
  logic        w_held;
  logic [5:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        aw_take;
  logic        w_take;
  logic        b_take;
  logic        write_now;

  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign b_take = axi_bvalid & axi_bready;
  assign write_now = aw_held & w_held & !axi_bvalid;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n)
    if (!ctl_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      aw_held <= aw_take | (aw_held & !b_take);
      w_held <= w_take | (w_held & !b_take);
      axi_awready <= !(aw_take | (aw_held & !b_take));
      axi_wready <= !(w_take | (w_held & !b_take));
    end

  always_ff @(posedge ctl_clk)
    if (aw_take)
      write_index <= axi_awaddr[7:2];

  always_ff @(posedge ctl_clk)
    if (w_take) begin
      write_data <= axi_wdata;
      write_strb <= axi_wstrb;
    end

  // write response
  always_ff @(posedge ctl_clk or negedge ctl_rst_n)
    if (!ctl_rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else if (write_now) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= (write_index > REG_ERR_CLEAR) ? RESP_SLVERR : RESP_OKAY;
    end else if (b_take) begin
      axi_bvalid <= 1'b0;
    end

  // control-domain registers
  logic irq_enable;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n)
    if (!ctl_rst_n)
      irq_enable <= 1'b0;
    else if (write_now & (write_index == REG_CTRL) & write_strb[0])
      irq_enable <= write_data[1];

  // core-side configuration
  logic core_write;

  assign core_write = write_now & ctl_cycle_start;

  always_ff @(posedge clk or negedge ctl_rst_n)
    if (!ctl_rst_n)
      cfg_scrub_enable <= 1'b0;
    else if (core_write & (write_index == REG_CTRL) & write_strb[0])
      cfg_scrub_enable <= write_data[0];

  always_ff @(posedge clk or negedge ctl_rst_n)
    if (!ctl_rst_n) begin
      cfg_scrub_interval <= 16'h03ff;
    end else if (core_write & (write_index == REG_SCRUB_INTERVAL)) begin
      if (write_strb[0])
        cfg_scrub_interval[7:0] <= write_data[7:0];
      if (write_strb[1])
        cfg_scrub_interval[15:8] <= write_data[15:8];
    end

  // inject_taken comes a cycle after the injection, so a pulse just after a
  // write belongs to the earlier mask and leaves the new one armed. In the
  // pulse's cycle without such a write, inject_armed_q still shows the mask
  // that was taken: inject_armed, which the request path and the read see,
  // is the register's state after the injection.
  logic inject_write;
  logic inject_written;
  logic inject_armed_q;

  assign inject_write = core_write & (write_index == REG_ECC_INJECT) & write_strb[0];
  assign inject_armed = inject_armed_q & ~(inject_taken & ~inject_written);

  always_ff @(posedge clk or negedge ctl_rst_n)
    if (!ctl_rst_n) begin
      inject_mask <= 7'd0;
      inject_armed_q <= 1'b0;
      inject_written <= 1'b0;
    end else begin
      inject_written <= inject_write;
      if (inject_write) begin
        inject_mask <= write_data[6:0];
        inject_armed_q <= |write_data[6:0];
      end else if (inject_taken & !inject_written) begin
        inject_armed_q <= 1'b0;
      end
    end

  // clear pulses to the collector
  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      count_clear <= 1'b0;
      overflow_clear <= 1'b0;
    end else begin
      count_clear <= core_write & (write_index == REG_ERR_CLEAR) & write_strb[0] & write_data[0];
      overflow_clear <= core_write & (write_index == REG_ERR_STATUS) & write_strb[0] & write_data[1];
    end

  // error log
  logic [17:0] log_entry [16];
  logic [3:0]  log_write_pointer;
  logic [3:0]  log_read_pointer;
  logic [4:0]  log_count;
  logic        log_open;
  logic        log_push;
  logic        log_pop;
  logic        log_not_empty;

  // the log takes a record only at a core edge that is also a control edge
  assign log_ready = log_open & !log_count[4] & !ctl_cycle_start;
  assign log_push = log_valid & log_ready;
  assign log_not_empty = log_count != 5'd0;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n)
    if (!ctl_rst_n) begin
      log_open <= 1'b0;
      log_write_pointer <= 4'd0;
      log_read_pointer <= 4'd0;
      log_count <= 5'd0;
    end else begin
      log_open <= 1'b1;
      if (log_push)
        log_write_pointer <= log_write_pointer + 4'd1;
      if (log_pop)
        log_read_pointer <= log_read_pointer + 4'd1;
      log_count <= log_count + {4'd0, log_push} - {4'd0, log_pop};
    end

  always_ff @(posedge ctl_clk)
    if (log_push)
      log_entry[log_write_pointer] <= log_record;

  // read channel
  logic        ar_held;
  logic [5:0]  read_index;
  logic        ar_take;
  logic        r_take;
  logic        read_now;
  logic [31:0] read_value;
  logic        read_error;

  assign ar_take = axi_arvalid & axi_arready;
  assign r_take = axi_rvalid & axi_rready;
  assign read_now = ar_held & !axi_rvalid;
  assign log_pop = read_now & (read_index == REG_ERR_LOG) & log_not_empty;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n)
    if (!ctl_rst_n) begin
      ar_held <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      ar_held <= ar_take | (ar_held & !r_take);
      axi_arready <= !(ar_take | (ar_held & !r_take));
    end

  always_ff @(posedge ctl_clk)
    if (ar_take)
      read_index <= axi_araddr[7:2];

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    case (read_index)
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value = {30'd0, irq_enable, cfg_scrub_enable};
      REG_SCRUB_INTERVAL: read_value = {16'd0, cfg_scrub_interval};
      REG_SCRUB_STATUS: read_value = {scrub_passes, 4'd0, scrub_word};
      REG_ECC_INJECT: read_value = {inject_armed, 24'd0, inject_mask};
      REG_ERR_COUNT: read_value = {err_double_count, err_single_count};
      REG_ERR_STATUS: read_value = {19'd0, log_count, 6'd0, err_overflow, log_not_empty};
      REG_ERR_LOG: read_value = log_not_empty ? {1'b1, 13'd0, log_entry[log_read_pointer]} : 32'd0;
      REG_ERR_CLEAR: read_value = 32'd0;
      default: read_error = 1'b1;
    endcase
  end

  always_ff @(posedge ctl_clk or negedge ctl_rst_n)
    if (!ctl_rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= 32'd0;
    end else if (read_now) begin
      axi_rvalid <= 1'b1;
      axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
      axi_rdata <= read_value;
    end else if (r_take) begin
      axi_rvalid <= 1'b0;
    end

  // interrupt
  always_ff @(posedge ctl_clk or negedge ctl_rst_n)
    if (!ctl_rst_n)
      err_irq <= 1'b0;
    else
      err_irq <= irq_enable & (log_not_empty | err_overflow);

endmodule
