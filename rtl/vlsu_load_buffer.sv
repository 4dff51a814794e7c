module vlsu_load_buffer
  import vlsu_pkg::*;
#(
  parameter int LANDING_DEPTH = 5
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // entry allocation as a load moves to E1
  input  logic                        alloc,
  input  logic [LANES-1:0]            alloc_lanes,
  input  logic [LANES-1:0][2:0]       alloc_bank,
  input  logic [LANES-1:0]            alloc_half,
  output logic [2:0]                  alloc_slot,
  output logic                        slot_free,

  // vector load responses
  input  logic [BANKS-1:0]            ld_valid,
  input  logic [BANKS-1:0][2:0]       ld_slot,
  input  logic [BANKS-1:0][LANES-1:0] ld_lanes,
  input  logic [BANKS-1:0][63:0]      ld_rdata,
  input  logic [BANKS-1:0][1:0]       ld_double,
  output logic [BANKS-1:0]            land_release,

  // load return
  output logic                        vec_ld_valid,
  input  logic                        vec_ld_ready,
  output logic [255:0]                vec_ld_data,
  output logic [7:0]                  vec_ld_fault,

  output logic                        idle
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

  localparam int ENTRIES = 8;
  localparam int LAND_W = 64 + 3 + LANES + 2;
  localparam int POINTER_W = $clog2(LANDING_DEPTH);

  logic [ENTRIES-1:0]                 entry_valid;
  logic [ENTRIES-1:0][LANES-1:0]      expected;
  logic [ENTRIES-1:0][LANES-1:0][2:0] lane_bank;
  logic [ENTRIES-1:0][LANES-1:0]      lane_half;
  logic [2:0]                         head;
  logic [2:0]                         tail;
  logic [3:0]                         count;
  logic [LANES-1:0]                   head_expected;
  logic [LANES-1:0][2:0]              head_bank;
  logic [LANES-1:0]                   head_half;
  logic [LANES-1:0]                   gathered;
  logic [LANES-1:0]                   offered_lanes;
  logic [LANES-1:0]                   taken_lanes;
  logic                               head_ready;
  logic                               head_complete;
  logic                               out_free;
  logic                               refill_next;
  logic                               refill_same;
  logic [LANES-1:0]                   after_expected;
  logic [LANES-1:0][2:0]              after_bank;
  logic [LANES-1:0]                   after_half;
  logic [LANES-1:0]                   stay_expected;
  logic [LANES-1:0][2:0]              stay_bank;
  logic [LANES-1:0]                   stay_half;
  logic [BANKS-1:0][LANES-1:0]        head_need;
  logic [BANKS-1:0][LANES-1:0]        after_need;
  logic [BANKS-1:0][LANES-1:0]        stay_need;
  logic [BANKS-1:0]                   bank_done;

  logic [BANKS-1:0]                   candidate_valid;
  logic [BANKS-1:0][2:0]              candidate_slot;
  logic [BANKS-1:0][LANES-1:0]        candidate_lanes;
  logic [BANKS-1:0][63:0]             candidate_data;
  logic [BANKS-1:0][1:0]              candidate_double;
  logic [BANKS-1:0]                   offer;
  logic [BANKS-1:0]                   take;

  assign out_free = !vec_ld_valid || vec_ld_ready;

  // landing queues: each bank answers in issue order, so a response waits in
  // its bank's queue until its load reaches the head
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [LAND_W-1:0]    fresh;
    logic [LAND_W-1:0]    stored [LANDING_DEPTH];
    logic [POINTER_W-1:0] read_pointer;
    logic [POINTER_W-1:0] write_pointer;
    logic [POINTER_W:0]   used;
    logic                 empty;
    logic                 push;
    logic                 pop;

    assign fresh = {ld_rdata[b], ld_slot[b], ld_lanes[b], ld_double[b]};
    assign empty = used == '0;

    assign candidate_valid[b] = !empty || ld_valid[b];
    assign {candidate_data[b], candidate_slot[b], candidate_lanes[b], candidate_double[b]} =
      empty ? fresh : stored[read_pointer];
    assign offer[b] = candidate_valid[b] && entry_valid[head] && (candidate_slot[b] == head);
    assign take[b] = offer[b] && out_free;

    assign push = ld_valid[b] && !(empty && take[b]);
    assign pop = !empty && take[b];

    // An entry takes every response at the write pointer, also one that
    // passes straight to the head, because the slot is free then. The gate's
    // enable so leaves out the take decision, which comes too late from the
    // partition's response for a clock gate.
    for (genvar i = 0; i < LANDING_DEPTH; i++) begin : g_entry
      logic              entry_clk;
      logic [LAND_W-1:0] value;

      vlsu_clock_gate u_gate (
        .clk         (clk),
        .enable      (ld_valid[b] && (write_pointer == POINTER_W'(i))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= fresh;
      end

      assign stored[i] = value;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer <= '0;
        write_pointer <= '0;
        used <= '0;
      end else begin
        if (push) begin
          write_pointer <= (write_pointer == POINTER_W'(LANDING_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= (read_pointer == POINTER_W'(LANDING_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
        used <= used + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
      end
    end

    no_landing_overflow : assert property (
      @(posedge clk) disable iff (!rst_n || !reset_seen)
      !(push && !pop && (used == (POINTER_W + 1)'(LANDING_DEPTH)))
    );
  end

  // head load, gathered in the load data register
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [31:0] half_data [2 * BANKS];
    logic        half_fault [2 * BANKS];
    logic [3:0]  source;
    logic        lane_clk;
    logic        lane_load;
    logic [31:0] lane_data;
    logic        lane_fault;
    logic [BANKS-1:0] offered;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign half_data[2*b] = candidate_data[b][31:0];
      assign half_data[2*b + 1] = candidate_data[b][63:32];
      assign half_fault[2*b] = candidate_double[b][0];
      assign half_fault[2*b + 1] = candidate_double[b][1];
      assign offered[b] = offer[b] && candidate_lanes[b][l];
    end

    assign source = {head_bank[l], head_half[l]};
    assign offered_lanes[l] = offered[head_bank[l]];

    // A lane not yet gathered loads in every cycle that the output is free,
    // so the gate's enable comes from flops and the ready pin alone and not
    // from the partition's response. Its value counts only from the cycle
    // that takes it, and lanes without an access load zero.
    assign lane_load = out_free && !gathered[l];

    vlsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_load),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= head_expected[l] ? half_data[source] : 32'b0;
    end

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_fault <= 1'b0;
      end else begin
        lane_fault <= head_expected[l] && half_fault[source];
      end
    end

    assign vec_ld_data[32*l +: 32] = lane_data;
    assign vec_ld_fault[l] = lane_fault;
  end

  // The head is complete when every bank has offered all of its lanes that
  // are still missing. The lanes are sorted by bank in registers, so the
  // partition's response passes through two AND levels rather than through
  // each lane's bank select. No slot compare is needed here. Vector requests
  // reach a bank in command order, so while the head still misses a lane of
  // a bank, that bank's next load response is the head's.
  for (genvar b = 0; b < BANKS; b++) begin : g_done
    logic [LANES-1:0] missing;

    assign missing = head_need[b] & ~gathered;
    assign bank_done[b] = (missing == '0) || (candidate_valid[b] && ((missing & ~candidate_lanes[b]) == '0));

    head_response_first : assert property (
      @(posedge clk) disable iff (!rst_n || !reset_seen)
      !(entry_valid[head] && candidate_valid[b] && (missing != '0)) || (candidate_slot[b] == head)
    );
  end

  // out_free comes late from the load ready pin, so it gates the result last
  assign head_ready = entry_valid[head] && (&bank_done);
  assign head_complete = head_ready && out_free;
  assign taken_lanes = out_free ? offered_lanes : '0;

  // entry control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
      gathered <= '0;
      vec_ld_valid <= 1'b0;
      land_release <= '0;
    end else begin
      for (int s = 0; s < ENTRIES; s++) begin
        if (alloc && (tail == 3'(s))) begin
          entry_valid[s] <= 1'b1;
        end else if (head_complete && (head == 3'(s))) begin
          entry_valid[s] <= 1'b0;
        end
      end
      if (alloc) begin
        tail <= tail + 3'd1;
      end
      if (head_complete) begin
        head <= head + 3'd1;
        gathered <= '0;
      end else begin
        gathered <= gathered | taken_lanes;
      end
      count <= count + 4'(alloc) - 4'(head_complete);
      if (out_free) begin
        vec_ld_valid <= head_complete;
      end
      land_release <= take;
    end
  end

  // entry fields are reset so that an unwritten entry never makes the
  // gathered lanes unknown
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= '0;
      lane_bank <= '0;
      lane_half <= '0;
    end else begin
      for (int s = 0; s < ENTRIES; s++) begin
        if (alloc && (tail == 3'(s))) begin
          expected[s] <= alloc_lanes;
          lane_bank[s] <= alloc_bank;
          lane_half[s] <= alloc_half;
        end
      end
    end
  end

  // registered copy of the head entry, so the lane selects come straight
  // from flops. the completion comes late, so both candidates for the next
  // head are formed first and the completion only picks one.
  assign refill_next = alloc && (tail == head + 3'd1);
  assign refill_same = alloc && (tail == head);

  always_comb begin
    if (refill_next) begin
      after_expected = alloc_lanes;
      after_bank = alloc_bank;
      after_half = alloc_half;
    end else begin
      after_expected = expected[head + 3'd1];
      after_bank = lane_bank[head + 3'd1];
      after_half = lane_half[head + 3'd1];
    end
    if (refill_same) begin
      stay_expected = alloc_lanes;
      stay_bank = alloc_bank;
      stay_half = alloc_half;
    end else begin
      stay_expected = head_expected;
      stay_bank = head_bank;
      stay_half = head_half;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_need
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign after_need[b][l] = after_expected[l] && (after_bank[l] == 3'(b));
      assign stay_need[b][l] = stay_expected[l] && (stay_bank[l] == 3'(b));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_expected <= '0;
      head_bank <= '0;
      head_half <= '0;
      head_need <= '0;
    end else if (head_complete) begin
      head_expected <= after_expected;
      head_bank <= after_bank;
      head_half <= after_half;
      head_need <= after_need;
    end else begin
      head_expected <= stay_expected;
      head_bank <= stay_bank;
      head_half <= stay_half;
      head_need <= stay_need;
    end
  end

  assign alloc_slot = tail;
  assign slot_free = count != 4'(ENTRIES);
  assign idle = (count == 4'd0) && !vec_ld_valid;

endmodule
