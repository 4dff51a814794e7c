module vlsu_xbar_req
  import vlsu_pkg::*;
#(
  parameter int LANDING_DEPTH = 5
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // vector command at E1
  input  logic                        e1_valid,
  input  logic                        e1_store,
  input  logic [2:0]                  e1_slot,
  input  logic [LANES-1:0]            e1_pend,
  input  logic [LANES-1:0][ROW_W-1:0] e1_row,
  input  logic [LANES-1:0]            e1_half,
  input  logic [BANKS-1:0][LANES-1:0] e1_group,
  input  logic [255:0]                e1_st_data,
  input  logic [31:0]                 e1_st_strb,
  output logic [LANES-1:0]            lanes_issued,
  output logic [BANKS-1:0]            banks_issued,
  output logic                        e1_done,

  // current DMA beat
  input  logic                        dma_valid,
  input  logic                        dma_write,
  input  logic [14:4]                 dma_addr,
  input  logic [127:0]                dma_wdata,
  input  logic [15:0]                 dma_wstrb,
  input  logic [2:0]                  dma_slot,
  input  logic [1:0]                  dma_word_pend,
  output logic [1:0]                  dma_grant,
  output logic                        dma_beat_done,

  // scrubber
  input  logic                        scrub_valid,
  input  logic [WORD_W-1:0]           scrub_word,
  output logic                        scrub_grant,
  output logic                        scrub_empty,

  // ECC test mask
  input  logic                        inject_armed,
  input  logic [6:0]                  inject_mask,
  output logic                        inject_taken,

  // bank request channels
  output logic [BANKS-1:0]            req_valid,
  output logic [BANKS-1:0]            req_write,
  output logic [BANKS-1:0][ROW_W-1:0] req_row,
  output logic [BANKS-1:0][1:0]       req_half,
  output logic [BANKS-1:0][63:0]      req_wdata,
  output logic [BANKS-1:0][7:0]       req_wstrb,
  output logic [BANKS-1:0][13:0]      req_check_flip,
  output logic [BANKS-1:0][TAG_W-1:0] req_tag,
  input  logic [BANKS-1:0]            req_credit,
  input  logic [BANKS-1:0]            land_release,

  output logic                        vec_st_done,
  output logic                        dma_wr_done,
  output logic                        credits_full
);

  // Registers power up at random, the core reset's three flops too, so the
  // domain can run for up to three cycles while the reset is held at the
  // pin. The assertions hold from the first reset on.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int LAND_W = $clog2(LANDING_DEPTH + 1);
  localparam int AGE_LIMIT = 8;

  logic [BANKS-1:0]            vec_want;
  logic [BANKS-1:0]            dma_want;
  logic [BANKS-1:0]            scrub_want;
  logic [BANKS-1:0]            scrub_take;
  logic [BANKS-1:0][ROW_W-1:0] scrub_row;
  logic [BANKS-1:0]            grant_vec;
  logic [BANKS-1:0]            grant_dma;
  logic [BANKS-1:0]            grant_scrub;
  logic [1:0][1:0]             dma_half;
  logic [1:0][3:0]             dma_age;
  logic [BANKS-1:0][3:0]       scrub_age;
  logic [1:0]                  dma_old;
  logic [1:0]                  dma_old_next;
  logic [BANKS-1:0]            scrub_old;
  logic [BANKS-1:0]            credit_in;
  logic [BANKS-1:0][CREDIT_W-1:0] credit_count;
  logic [BANKS-1:0][CREDIT_W-1:0] credit_next;
  logic [BANKS-1:0]            credit_avail;
  logic [BANKS-1:0]            land_ok;
  logic [BANKS-1:0][LAND_W-1:0] land_count;
  logic                        inject_now;

  // DMA words and scrub request
  for (genvar j = 0; j < 2; j++) begin : g_dma_word
    assign dma_half[j] = dma_write ? {dma_wstrb[8*j + 4 +: 4] != 4'b0, dma_wstrb[8*j +: 4] != 4'b0} : 2'b11;
    assign dma_old[j] = dma_age[j] == 4'(AGE_LIMIT);
    assign dma_old_next[j] = dma_valid && dma_word_pend[j] && !dma_grant[j] && (dma_old[j] || (dma_age[j] == 4'(AGE_LIMIT - 1)));
  end

  // scrub slots
  // Each bank holds the scrub request for its words in a slot of its own, which takes the scrubber's request
  // when it is free, so that the bank's grant sees only its own registers and no signal from the scrubber at
  // the far end of the die. The scrubber walks the banks in turn, so at interval 0 it still issues a word in
  // every cycle while each slot is emptied within its bank's wait bound.
  for (genvar b = 0; b < BANKS; b++) begin : g_scrub_slot
    assign scrub_take[b] = scrub_valid && (scrub_word[2:0] == 3'(b)) && !scrub_want[b];
  end

  assign scrub_grant = scrub_take != '0;
  assign scrub_empty = scrub_want == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_want <= '0;
    end else begin
      scrub_want <= (scrub_want & ~grant_scrub) | scrub_take;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (scrub_take[b]) begin
        scrub_row[b] <= scrub_word[11:3];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_scrub_age
    assign scrub_old[b] = scrub_age[b] == 4'(AGE_LIMIT);
  end

  // a slot's age clears with its grant, the only way out of the slot, so an aged slot holds a request
  scrub_aged_waiting : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    (scrub_old & ~scrub_want) == '0
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [LANES-1:0]       lanes_half0;
    logic [LANES-1:0]       lanes_half1;
    logic [ROW_W-1:0]       vec_row;
    logic [63:0]            vec_wdata;
    logic [7:0]             vec_wstrb;
    logic                   vec_ready;
    logic                   dma_aged;
    logic                   scrub_aged;

    // vector lanes, grouped by word at E1
    assign lanes_half0 = e1_group[b] & ~e1_half;
    assign lanes_half1 = e1_group[b] & e1_half;
    assign vec_want[b] = e1_group[b] != '0;

    // every lane of the group is in the same row
    always_comb begin
      vec_row = '0;
      for (int l = 0; l < LANES; l++) begin
        vec_row = vec_row | ({ROW_W{e1_group[b][l]}} & e1_row[l]);
      end
    end

    // byte merge, the highest lane with the strobe set wins
    for (genvar h = 0; h < 2; h++) begin : g_half
      for (genvar k = 0; k < 4; k++) begin : g_byte
        logic [LANES-1:0] candidate;
        logic [2:0]       winner;
        logic [7:0]       merged;

        for (genvar l = 0; l < LANES; l++) begin : g_lane
          assign candidate[l] = (h == 0 ? lanes_half0[l] : lanes_half1[l]) && e1_st_strb[4*l + k];
        end

        always_comb begin
          winner = '0;
          for (int l = 0; l < LANES; l++) begin
            if (candidate[l]) begin
              winner = 3'(l);
            end
          end
        end

        assign merged = e1_st_data[32*winner + 8*k +: 8];
        assign vec_wstrb[4*h + k] = candidate != '0;
        assign vec_wdata[32*h + 8*k +: 8] = merged;
      end
    end

    // arbitration: aged DMA, aged scrub, vector, scrub, DMA. the scrubber
    // walks the banks in turn, so it goes ahead of DMA in a free slot; the
    // other way round random DMA beats can keep it from its bank until it ages
    // and takes a slot from an aligned vector stream
    assign dma_want[b] = dma_valid && dma_word_pend[b % 2] && (dma_addr[5:4] == 2'(b / 2));
    assign land_ok[b] = (land_count[b] != LAND_W'(LANDING_DEPTH)) || land_release[b];

    // The aged term is a flop loaded with next cycle's dma_want && dma_old, which takes main_beat off the vector
    // grant. A word left ungranted keeps its beat, so the value is exact while scan_en is low.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dma_aged <= 1'b0;
      end else begin
        dma_aged <= dma_old_next[b % 2] && (dma_addr[5:4] == 2'(b / 2));
      end
    end

    dma_aged_exact : assert property (
      @(posedge clk) disable iff (!rst_n || !reset_seen)
      dma_aged == (dma_want[b] && dma_old[b % 2])
    );

    assign scrub_aged = scrub_old[b];
    assign vec_ready = vec_want[b] && (e1_store || land_ok[b]);
    assign grant_dma[b] = credit_avail[b] && dma_want[b] && (dma_aged || (!vec_ready && !scrub_want[b]));
    assign grant_scrub[b] = credit_avail[b] && scrub_want[b] && !dma_aged && (scrub_aged || !vec_ready);
    assign grant_vec[b] = credit_avail[b] && vec_ready && !dma_aged && !scrub_aged;

    // request channel
    assign req_valid[b] = grant_vec[b] || grant_dma[b] || grant_scrub[b];
    assign req_write[b] = grant_vec[b] ? e1_store : (grant_dma[b] && dma_write);
    assign req_row[b] = grant_vec[b] ? vec_row : grant_dma[b] ? dma_addr[14:6] : scrub_row[b];
    assign req_half[b] = grant_vec[b] ? {lanes_half1 != '0, lanes_half0 != '0} : grant_dma[b] ? dma_half[b % 2] : 2'b11;
    assign req_wdata[b] = grant_vec[b] ? vec_wdata : dma_wdata[64*(b % 2) +: 64];
    assign req_wstrb[b] = !req_write[b] ? 8'b0 : grant_vec[b] ? vec_wstrb : dma_wstrb[8*(b % 2) +: 8];
    assign req_tag[b] = grant_vec[b] ? {SOURCE_VECTOR, e1_slot, lanes_half1, lanes_half0}
                      : grant_dma[b] ? {SOURCE_DMA, dma_slot, 16'b0} : {SOURCE_SCRUB, 19'b0};
  end

  always_comb begin
    lanes_issued = '0;
    for (int b = 0; b < BANKS; b++) begin
      lanes_issued = lanes_issued | ({LANES{grant_vec[b]}} & e1_group[b]);
    end
  end

  assign banks_issued = grant_vec;
  assign e1_done = e1_valid && ((e1_pend & ~lanes_issued) == '0);

  assign dma_grant[0] = grant_dma[{dma_addr[5:4], 1'b0}];
  assign dma_grant[1] = grant_dma[{dma_addr[5:4], 1'b1}];
  assign dma_beat_done = dma_valid && ((dma_word_pend & ~dma_grant) == 2'b0);

  // the ECC test mask goes to every half written in the first cycle with a write
  assign inject_now = inject_armed && ((req_valid & req_write) != '0);

  for (genvar b = 0; b < BANKS; b++) begin : g_flip
    logic [1:0] written;

    assign written = (inject_now && req_write[b]) ? req_half[b] : 2'b0;
    assign req_check_flip[b] = {written[1] ? inject_mask : 7'b0, written[0] ? inject_mask : 7'b0};
  end

  // taken pulse to vlsu_regs, one cycle after the injection; inject_armed
  // already reads low in that cycle unless the register was written again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_taken <= 1'b0;
    end else begin
      inject_taken <= inject_now;
    end
  end

  // waiting time of DMA words and the scrub slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_age <= '0;
      scrub_age <= '0;
    end else begin
      for (int j = 0; j < 2; j++) begin
        if (!dma_valid || !dma_word_pend[j] || dma_grant[j]) begin
          dma_age[j] <= '0;
        end else if (!dma_old[j]) begin
          dma_age[j] <= dma_age[j] + 4'd1;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        if (!scrub_want[b] || grant_scrub[b]) begin
          scrub_age[b] <= '0;
        end else if (!scrub_old[b]) begin
          scrub_age[b] <= scrub_age[b] + 4'd1;
        end
      end
    end
  end

  // bank queue credits. the returned pulse passes a register here so that it
  // does not cross the die twice in one cycle, and whether a credit is left
  // is kept in a flop to take the count off the issue path.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_next[b] = credit_count[b] + CREDIT_W'(credit_in[b]) - CREDIT_W'(req_valid[b]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= '0;
      credit_avail <= '1;
      for (int b = 0; b < BANKS; b++) begin
        credit_count[b] <= CREDIT_W'(QUEUE_DEPTH);
      end
    end else begin
      credit_in <= req_credit;
      credit_count <= credit_next;
      for (int b = 0; b < BANKS; b++) begin
        credit_avail[b] <= (credit_next[b] != '0) || req_credit[b];
      end
    end
  end

  // load buffer landing entries, held from issue until the response is
  // taken at the head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_count <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        land_count[b] <= land_count[b] + LAND_W'(grant_vec[b] && !e1_store) - LAND_W'(land_release[b]);
      end
    end
  end

  always_comb begin
    credits_full = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (credit_count[b] != CREDIT_W'(QUEUE_DEPTH) || credit_in[b]) begin
        credits_full = 1'b0;
      end
    end
  end

  // completion pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_st_done <= 1'b0;
      dma_wr_done <= 1'b0;
    end else begin
      vec_st_done <= e1_done && e1_store;
      dma_wr_done <= dma_beat_done && dma_write;
    end
  end

endmodule
