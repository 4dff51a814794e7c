module vlsu_bank
  import vlsu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               req_valid,
  input  logic               req_write,
  input  logic [ROW_W-1:0]   req_row,
  input  logic [1:0]         req_half,
  input  logic [63:0]        req_wdata,
  input  logic [7:0]         req_wstrb,
  input  logic [13:0]        req_check_flip,
  input  logic [TAG_W-1:0]   req_tag,
  output logic               credit,

  output logic               rsp_valid,
  output logic               rsp_write,
  output logic [63:0]        rsp_rdata,
  output logic [1:0]         rsp_single,
  output logic [1:0]         rsp_double,
  output logic [ROW_W-1:0]   rsp_row,
  output logic [TAG_W-1:0]   rsp_tag,

  output logic               idle,

  input  logic               bist_en,
  input  logic               bist_men,
  input  logic               bist_wen,
  input  logic               bist_ren,
  input  logic [ROW_W-1:0]   bist_addr,
  input  logic [1:0]         bist_pattern,
  input  logic               bist_compare,
  input  logic               bist_clear,
  output logic [1:0]         bist_fail
);

  localparam int ENTRY_W = 1 + ROW_W + 2 + 64 + 8 + 14 + TAG_W;

  // queue and candidate
  logic               queue_push;
  logic               queue_pop;
  logic               queue_empty;
  logic [ENTRY_W-1:0] head;

  logic               candidate_valid;
  logic               candidate_write;
  logic [ROW_W-1:0]   candidate_row;
  logic [1:0]         candidate_half;
  logic [63:0]        candidate_wdata;
  logic [7:0]         candidate_wstrb;
  logic [13:0]        candidate_flip;
  logic [TAG_W-1:0]   candidate_tag;
  logic [1:0]         candidate_partial;
  logic               candidate_merge;
  logic               candidate_store;
  logic [1:0]         candidate_check;

  logic               busy;
  logic               issue;

  // macro access
  logic               writeback_now;
  logic               macro_men;
  logic               macro_wen;
  logic               macro_ren;
  logic [ROW_W-1:0]   macro_addr;
  logic [1:0]         macro_half;
  logic [63:0]        macro_wdata;
  logic [13:0]        macro_flip;
  logic [6:0]         encoded [2];
  logic [63:0]        data_dout;
  logic [15:0]        check_dout;
  logic [1:0]         half_written;
  logic [1:0]         hit_e3;
  logic [1:0]         hit_e4;

  // pipeline stages
  logic               e3_valid;
  logic               e3_merge;
  logic [ROW_W-1:0]   e3_row;
  logic [1:0]         e3_half;
  logic [1:0]         e3_check;
  logic [1:0]         e3_behind_one;
  logic [1:0]         e3_behind_two;
  logic [TAG_W-1:0]   e3_tag;

  logic               e4_valid;
  logic               e4_merge;
  logic [ROW_W-1:0]   e4_row;
  logic [1:0]         e4_half;
  logic [1:0]         e4_check;
  logic [1:0]         e4_behind_one;
  logic [1:0]         e4_behind_two;
  logic [1:0]         e4_overwritten;
  logic [TAG_W-1:0]   e4_tag;
  logic [63:0]        e4_data;
  logic [15:0]        e4_check_bits;

  logic [1:0]         e5_write;
  logic [1:0]         e5_found;
  logic [1:0]         e6_found;

  logic               merge_clk;
  logic [63:0]        merge_wdata;
  logic [7:0]         merge_wstrb;
  logic [13:0]        merge_flip;

  // decode
  logic [31:0]        corrected [2];
  logic [1:0]         single;
  logic [1:0]         double;
  logic [1:0]         found;
  logic [1:0]         covered;
  logic [63:0]        merged;
  logic               writeback_clk;
  logic [63:0]        writeback_data;

  logic               bist_macro_en [2];
  logic               bist_macro_men [2];
  logic               bist_macro_wen [2];
  logic               bist_macro_ren [2];
  logic [8:0]         bist_macro_addr [2];
  logic [63:0]        bist_data_din;
  logic [63:0]        bist_data_bm;
  logic [15:0]        bist_check_din;
  logic [15:0]        bist_check_bm;

  // store-and-replay queue
  vlsu_bank_queue #(
    .WIDTH (ENTRY_W)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data ({req_write, req_row, req_half, req_wdata, req_wstrb, req_check_flip, req_tag}),
    .pop       (queue_pop),
    .head_data (head),
    .empty     (queue_empty)
  );

  // oldest request first
  assign candidate_valid = !queue_empty || req_valid;

  always_comb begin
    if (queue_empty) begin
      {candidate_write, candidate_row, candidate_half, candidate_wdata, candidate_wstrb, candidate_flip, candidate_tag} =
        {req_write, req_row, req_half, req_wdata, req_wstrb, req_check_flip, req_tag};
    end else begin
      {candidate_write, candidate_row, candidate_half, candidate_wdata, candidate_wstrb, candidate_flip, candidate_tag} = head;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_partial
    assign candidate_partial[h] = candidate_half[h] && candidate_wstrb[4*h +: 4] != 4'hf;
  end

  assign candidate_merge = candidate_write && |candidate_partial;
  assign candidate_store = candidate_write && !candidate_merge;
  assign candidate_check = candidate_write ? candidate_partial : candidate_half;

  // bank closed by an E6 write or a read-modify-write
  assign busy = |e5_write || (rsp_valid && rsp_write) || e3_merge || e4_merge;
  assign issue = candidate_valid && !busy;

  assign queue_pop = issue && !queue_empty;
  assign queue_push = req_valid && !(issue && queue_empty);
  assign credit = issue;

  // macro inputs
  assign writeback_now = |e5_write;

  always_comb begin
    if (writeback_now) begin
      macro_addr = rsp_row;
      macro_half = e5_write;
      macro_wdata = writeback_data;
      macro_flip = rsp_write ? merge_flip : '0;
    end else begin
      macro_addr = candidate_row;
      macro_half = candidate_half;
      macro_wdata = candidate_wdata;
      macro_flip = candidate_flip;
    end
  end

  assign macro_men = rst_n && (issue || writeback_now);
  assign macro_wen = writeback_now || candidate_store;
  assign macro_ren = !writeback_now && !candidate_store;

  for (genvar h = 0; h < 2; h++) begin : g_encode
    vlsu_ecc_encode u_encode (
      .data  (macro_wdata[32*h +: 32]),
      .check (encoded[h])
    );
  end

  // a read-modify-write counts as a write of its halves from the edge that
  // reads them, so an older write-back of the same half is dropped
  assign half_written = {2{macro_men && (macro_wen || candidate_merge)}} & macro_half;

  for (genvar h = 0; h < 2; h++) begin : g_hit
    assign hit_e3[h] = half_written[h] && macro_addr == e3_row;
    assign hit_e4[h] = half_written[h] && macro_addr == e4_row;
  end

  // macros
  vlsu_sram_data u_data (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (macro_men),
    .wen       (macro_wen),
    .ren       (macro_ren),
    .addr      (macro_addr),
    .din       (macro_wdata),
    .bm        ({{32{macro_half[1]}}, {32{macro_half[0]}}}),
    .dout      (data_dout),
    .bist_en   (bist_macro_en[0]),
    .bist_men  (bist_macro_men[0]),
    .bist_wen  (bist_macro_wen[0]),
    .bist_ren  (bist_macro_ren[0]),
    .bist_addr (bist_macro_addr[0]),
    .bist_din  (bist_data_din),
    .bist_bm   (bist_data_bm)
  );

  vlsu_sram_check u_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (macro_men),
    .wen       (macro_wen),
    .ren       (macro_ren),
    .addr      (macro_addr),
    .din       ({1'b0, encoded[1] ^ macro_flip[13:7], 1'b0, encoded[0] ^ macro_flip[6:0]}),
    .bm        ({{8{macro_half[1]}}, {8{macro_half[0]}}}),
    .dout      (check_dout),
    .bist_en   (bist_macro_en[1]),
    .bist_men  (bist_macro_men[1]),
    .bist_wen  (bist_macro_wen[1]),
    .bist_ren  (bist_macro_ren[1]),
    .bist_addr (bist_macro_addr[1]),
    .bist_din  (bist_check_din),
    .bist_bm   (bist_check_bm)
  );

  // merge operands, held from the read to the E6 write
  vlsu_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (issue && candidate_merge),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_wdata <= candidate_wdata;
    merge_wstrb <= candidate_wstrb;
    merge_flip <= candidate_flip;
  end

  // E3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
      e3_merge <= 1'b0;
    end else begin
      e3_valid <= issue && !candidate_store;
      e3_merge <= issue && candidate_merge;
    end
  end

  always_ff @(posedge clk) begin
    e3_row <= candidate_row;
    e3_half <= candidate_half;
    e3_check <= candidate_check;
    e3_tag <= candidate_tag;
  end

  // an older read of the half with no write in between has already reported the
  // single error that this read will find, so this read neither reports nor writes it back
  for (genvar h = 0; h < 2; h++) begin : g_behind
    always_ff @(posedge clk) begin
      e3_behind_one[h] <= e3_valid && e3_check[h] && e3_row == candidate_row;
      e3_behind_two[h] <= e4_valid && e4_check[h] && !e4_overwritten[h] && e4_row == candidate_row;
    end
  end

  // E4 takes A_DOUT with nothing in between, because the macro's
  // clock-to-output uses most of the cycle
  always_ff @(posedge clk) begin
    e4_data <= data_dout;
    e4_check_bits <= check_dout;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
      e4_merge <= 1'b0;
    end else begin
      e4_valid <= e3_valid;
      e4_merge <= e3_merge;
    end
  end

  always_ff @(posedge clk) begin
    e4_row <= e3_row;
    e4_half <= e3_half;
    e4_check <= e3_check;
    e4_behind_one <= e3_behind_one;
    e4_behind_two <= e3_behind_two;
    e4_overwritten <= hit_e3;
    e4_tag <= e3_tag;
  end

  // E5 syndrome, correction and byte merge
  for (genvar h = 0; h < 2; h++) begin : g_decode
    vlsu_ecc_decode u_decode (
      .data        (e4_data[32*h +: 32]),
      .check       (e4_check_bits[8*h +: 7]),
      .syndrome    (),
      .corrected   (corrected[h]),
      .single      (single[h]),
      .check_error (),
      .double      (double[h])
    );
  end

  for (genvar k = 0; k < 8; k++) begin : g_merge
    assign merged[8*k +: 8] = e4_merge && merge_wstrb[k] ? merge_wdata[8*k +: 8] : corrected[k / 4][8*(k % 4) +: 8];
  end

  assign found = {2{e4_valid}} & e4_check & single;
  assign covered = e4_behind_one & e5_found | e4_behind_two & e6_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_write <= 1'b0;
      rsp_single <= '0;
      rsp_double <= '0;
      e5_write <= '0;
      e5_found <= '0;
      e6_found <= '0;
    end else begin
      rsp_valid <= e4_valid;
      rsp_write <= e4_merge;
      rsp_single <= found & ~covered;
      rsp_double <= {2{e4_valid}} & e4_check & double;
      if (e4_merge) begin
        e5_write <= e4_half & ~(e4_check & double);
      end else begin
        e5_write <= found & ~covered & ~e4_overwritten & ~hit_e4;
      end
      e5_found <= found;
      e6_found <= e5_found;
    end
  end

  always_ff @(posedge clk) begin
    rsp_rdata <= merged;
    rsp_row <= e4_row;
    rsp_tag <= e4_tag;
  end

  // The write-back takes its own copy of the response word, loaded only
  // when E5 holds a read. A shared register drove both the output port and
  // the macro's write path, and could be placed close to neither.
  vlsu_clock_gate u_writeback_gate (
    .clk         (clk),
    .enable      (e4_valid),
    .test_enable (scan_en),
    .gated_clk   (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_data <= merged;
  end

  assign idle = !req_valid && queue_empty && !e3_valid && !e4_valid && !rsp_valid;

  // memory test
  vlsu_bist_collar #(
    .WIDTH (64)
  ) u_data_collar (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .macro_bist_en   (bist_macro_en[0]),
    .macro_bist_men  (bist_macro_men[0]),
    .macro_bist_wen  (bist_macro_wen[0]),
    .macro_bist_ren  (bist_macro_ren[0]),
    .macro_bist_addr (bist_macro_addr[0]),
    .macro_bist_din  (bist_data_din),
    .macro_bist_bm   (bist_data_bm),
    .data            (e4_data),
    .fail            (bist_fail[0])
  );

  vlsu_bist_collar #(
    .WIDTH (16)
  ) u_check_collar (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .macro_bist_en   (bist_macro_en[1]),
    .macro_bist_men  (bist_macro_men[1]),
    .macro_bist_wen  (bist_macro_wen[1]),
    .macro_bist_ren  (bist_macro_ren[1]),
    .macro_bist_addr (bist_macro_addr[1]),
    .macro_bist_din  (bist_check_din),
    .macro_bist_bm   (bist_check_bm),
    .data            (e4_check_bits),
    .fail            (bist_fail[1])
  );

endmodule
