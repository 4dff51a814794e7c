module vlsu_dma_port
  import vlsu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        bist_hold,

  // DMA pins
  input  logic                        dma_req_valid,
  output logic                        dma_req_ready,
  input  logic                        dma_req_write,
  input  logic [14:4]                 dma_req_addr,
  input  logic [127:0]                dma_req_wdata,
  input  logic [15:0]                 dma_req_wstrb,
  output logic                        dma_rsp_valid,
  input  logic                        dma_rsp_ready,
  output logic [127:0]                dma_rsp_rdata,
  output logic [1:0]                  dma_rsp_fault,

  // current beat at the crossbar
  output logic                        beat_valid,
  output logic                        beat_write,
  output logic [14:4]                 beat_addr,
  output logic [127:0]                beat_wdata,
  output logic [15:0]                 beat_wstrb,
  output logic [2:0]                  beat_slot,
  output logic [1:0]                  beat_word_pend,
  input  logic [1:0]                  word_grant,
  input  logic                        beat_done,

  // read responses
  input  logic [BANKS-1:0]            rsp_hit,
  input  logic [BANKS-1:0][2:0]       rsp_slot,
  input  logic [BANKS-1:0][63:0]      rsp_data,
  input  logic [BANKS-1:0]            rsp_word_fault,

  output logic                        idle
);

  localparam int ENTRIES = 8;
  localparam int BEAT_W = 1 + 11 + 128 + 16 + 3;

  logic              skid_valid;
  logic [BEAT_W-1:0] pin_beat;
  logic [BEAT_W-1:0] skid_beat;
  logic [BEAT_W-1:0] main_beat;
  logic              accept;
  logic              read_alloc;
  logic              main_load;
  logic              skid_load;
  logic              skid_valid_next;
  logic [1:0]        word_issued;
  logic [1:0]        word_access;
  logic              main_clk;
  logic              skid_clk;

  logic [ENTRIES-1:0]                 entry_valid;
  logic [ENTRIES-1:0][1:0]            entry_pair;
  logic [ENTRIES-1:0][1:0]            entry_done;
  logic [ENTRIES-1:0][1:0][63:0]      entry_data;
  logic [ENTRIES-1:0][1:0]            entry_fault;
  logic [ENTRIES-1:0][1:0]            hit;
  logic [2:0]                         head;
  logic [2:0]                         tail;
  logic [3:0]                         count;
  logic [3:0]                         count_next;
  logic                               out_free;
  logic                               pop;
  logic                               out_clk;

  // request entry and skid entry
  assign accept = dma_req_valid && dma_req_ready;
  assign read_alloc = accept && !dma_req_write;
  assign pin_beat = {dma_req_write, dma_req_addr, dma_req_wdata, dma_req_wstrb, tail};
  assign {beat_write, beat_addr, beat_wdata, beat_wstrb, beat_slot} = main_beat;

  assign main_load = (beat_done && skid_valid) || (accept && (!beat_valid || beat_done));
  assign skid_load = accept && beat_valid && !beat_done;
  assign skid_valid_next = skid_valid ? !beat_done : skid_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      word_issued <= '0;
    end else begin
      if (main_load) begin
        beat_valid <= 1'b1;
        word_issued <= '0;
      end else begin
        if (beat_done) begin
          beat_valid <= 1'b0;
        end
        word_issued <= word_issued | word_grant;
      end
      skid_valid <= skid_valid_next;
    end
  end

  vlsu_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  vlsu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_beat <= skid_valid ? skid_beat : pin_beat;
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= pin_beat;
  end

  // a write word without strobes makes no access
  assign word_access[0] = !beat_write || (beat_wstrb[7:0] != 8'b0);
  assign word_access[1] = !beat_write || (beat_wstrb[15:8] != 8'b0);
  assign beat_word_pend = beat_valid ? (word_access & ~word_issued) : 2'b0;

  // return entries are taken when the read is accepted, so ready also
  // waits for a free entry
  assign out_free = !dma_rsp_valid || dma_rsp_ready;
  assign pop = entry_valid[head] && (entry_done[head] == 2'b11) && out_free;
  assign count_next = count + 4'(read_alloc) - 4'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_req_ready <= 1'b0;
    end else begin
      dma_req_ready <= !skid_valid_next && !bist_hold && (count_next != 4'(ENTRIES));
    end
  end

  // word j of a beat always lands in a bank of parity j
  for (genvar j = 0; j < 2; j++) begin : g_word
    logic [63:0] pair_data [4];
    logic        pair_fault [4];

    for (genvar p = 0; p < 4; p++) begin : g_pair
      assign pair_data[p] = rsp_data[2*p + j];
      assign pair_fault[p] = rsp_word_fault[2*p + j];
    end

    for (genvar s = 0; s < ENTRIES; s++) begin : g_entry
      logic [3:0]  slot_match;
      logic        word_clk;
      logic [63:0] stored_data;
      logic        stored_fault;

      for (genvar p = 0; p < 4; p++) begin : g_pair
        assign slot_match[p] = rsp_hit[2*p + j] && (rsp_slot[2*p + j] == 3'(s));
      end

      assign hit[s][j] = slot_match != '0;

      vlsu_clock_gate u_gate (
        .clk         (clk),
        .enable      (hit[s][j]),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored_data <= pair_data[entry_pair[s]];
        stored_fault <= pair_fault[entry_pair[s]];
      end

      assign entry_data[s][j] = stored_data;
      assign entry_fault[s][j] = stored_fault;
    end
  end

  // return entry control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_done <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      for (int s = 0; s < ENTRIES; s++) begin
        if (read_alloc && (tail == 3'(s))) begin
          entry_valid[s] <= 1'b1;
          entry_done[s] <= '0;
        end else begin
          if (pop && (head == 3'(s))) begin
            entry_valid[s] <= 1'b0;
          end
          entry_done[s] <= entry_done[s] | hit[s];
        end
      end
      if (read_alloc) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < ENTRIES; s++) begin
      if (read_alloc && (tail == 3'(s))) begin
        entry_pair[s] <= dma_req_addr[5:4];
      end
    end
  end

  // read data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_rsp_valid <= 1'b0;
    end else if (out_free) begin
      dma_rsp_valid <= entry_valid[head] && (entry_done[head] == 2'b11);
    end
  end

  vlsu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    dma_rsp_rdata <= entry_data[head];
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_rsp_fault <= '0;
    end else begin
      dma_rsp_fault <= entry_fault[head];
    end
  end

  assign idle = !beat_valid && (count == 4'd0) && !dma_rsp_valid;

endmodule
