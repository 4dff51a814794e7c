module vlsu_error_collect
  import vlsu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // error events from the bank responses
  input  logic [BANKS-1:0][1:0]       err_single,
  input  logic [BANKS-1:0][1:0]       err_double,
  input  logic [BANKS-1:0]            err_write,
  input  logic [BANKS-1:0][ROW_W-1:0] err_row,
  input  logic [BANKS-1:0][1:0]       err_source,

  // error log
  output logic                        log_valid,
  output logic [17:0]                 log_record,
  input  logic                        log_ready,

  // counters
  input  logic                        count_clear,
  input  logic                        overflow_clear,
  output logic [15:0]                 single_count,
  output logic [15:0]                 double_count,
  output logic                        overflow
);

  localparam int SLOTS = 2 * BANKS;

  logic [SLOTS-1:0]             event_single;
  logic [SLOTS-1:0]             event_double;
  logic [BANKS-1:0]             event_write;
  logic [BANKS-1:0][ROW_W-1:0]  event_row;
  logic [BANKS-1:0][1:0]        event_source;
  logic                         event_any;
  logic                         event_clk;

  logic [SLOTS-1:0]             double_rmw;
  logic [SLOTS-1:0][1:0]        double_source;
  logic [SLOTS-1:0][ROW_W-1:0]  double_row;
  logic [SLOTS-1:0][3:0]        double_half;
  logic [3:0]                   double_head;
  logic [3:0]                   double_tail;
  logic [4:0]                   double_used;
  logic [4:0]                   double_free;
  logic [4:0]                   double_accepted;
  logic                         double_pop;
  logic [SLOTS-1:0]             arrivals;
  logic [4:0]                   arrival_count;
  logic [SLOTS-1:0][3:0]        arrival_rank;
  logic [SLOTS-1:0][3:0]        event_rank;
  logic [SLOTS-1:0]             double_take;
  logic [SLOTS/4-1:0][2:0]      group_count;
  logic [SLOTS/4-1:0][4:0]      group_base;
  logic [SLOTS-1:0]             entry_write;
  logic [SLOTS-1:0][SLOTS-1:0]  entry_pick;
  logic [SLOTS-1:0][ROW_W+2:0]  entry_record;
  logic [SLOTS-1:0][3:0]        entry_half;
  logic                         single_valid;
  logic [17:0]                  single_record;

  logic                         out_free;
  logic                         single_drain;
  logic                         record_next_valid;
  logic [17:0]                  record_next;
  logic [SLOTS-1:0]             single_pick;
  logic [17:0]                  single_new;
  logic                         single_lost;
  logic                         double_lost;
  logic [4:0]                   single_events;
  logic [4:0]                   double_events;

  // arrival ranks
  // Each double's place among those of its cycle is counted ahead of the
  // event register, in groups of four, so that the entries' writes after it
  // need only a compare.
  assign arrivals = err_double;

  always_comb begin
    for (int g = 0; g < SLOTS / 4; g++) begin
      group_count[g] = 3'(arrivals[4 * g]) + 3'(arrivals[4 * g + 1]) + 3'(arrivals[4 * g + 2])
                       + 3'(arrivals[4 * g + 3]);
    end
    group_base[0] = '0;
    group_base[1] = 5'(group_count[0]);
    group_base[2] = 5'(group_count[0]) + 5'(group_count[1]);
    group_base[3] = 5'(group_count[0]) + 5'(group_count[1]) + 5'(group_count[2]);
    arrival_count = group_base[3] + 5'(group_count[3]);
    for (int i = 0; i < SLOTS; i++) begin
      arrival_rank[i] = 4'(group_base[i / 4]);
      for (int j = 4 * (i / 4); j < i; j++) begin
        arrival_rank[i] = arrival_rank[i] + 4'(arrivals[j]);
      end
    end
  end

  // event register
  assign event_any = (err_single != '0) || (err_double != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_single <= '0;
      event_double <= '0;
      double_events <= '0;
    end else begin
      event_single <= err_single;
      event_double <= err_double;
      double_events <= arrival_count;
    end
  end

  vlsu_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_any),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_write <= err_write;
    event_row <= err_row;
    event_source <= err_source;
    event_rank <= arrival_rank;
  end

  // drain order: oldest double first, then the single record
  assign out_free = !log_valid || log_ready;
  assign double_pop = out_free && (double_used != '0);

  always_comb begin
    single_drain = 1'b0;
    record_next_valid = 1'b0;
    record_next = '0;
    if (double_used != '0) begin
      record_next_valid = 1'b1;
      record_next = {double_rmw[double_head] ? KIND_RMW_DOUBLE : KIND_READ_DOUBLE, double_source[double_head],
                     double_row[double_head], double_half[double_head]};
    end else if (single_valid) begin
      single_drain = out_free;
      record_next_valid = 1'b1;
      record_next = single_record;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
    end else if (out_free) begin
      log_valid <= record_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && record_next_valid) begin
      log_record <= record_next;
    end
  end

  // double records queue in arrival order, the lowest bank half first within
  // a cycle, and are lost only while all entries are taken. an entry that the
  // log takes in the same cycle is not counted free, so the log's ready stays
  // out of the entry writes.
  always_comb begin
    double_free = 5'(SLOTS) - double_used;
    for (int i = 0; i < SLOTS; i++) begin
      double_take[i] = event_double[i] && (5'(event_rank[i]) < double_free);
    end
    double_lost = double_events > double_free;
    double_accepted = double_lost ? double_free : double_events;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      double_head <= '0;
      double_tail <= '0;
      double_used <= '0;
    end else begin
      double_head <= double_head + 4'(double_pop);
      double_tail <= double_tail + 4'(double_accepted);
      double_used <= double_used - 5'(double_pop) + double_accepted;
    end
  end

  // each arrival goes to its own entry, so an entry takes at most one. the
  // two halves of a bank share its row and source, so an entry selects a bank.
  for (genvar e = 0; e < SLOTS; e++) begin : g_entry
    logic [3:0] place;

    assign place = 4'(e) - double_tail;

    always_comb begin
      for (int i = 0; i < SLOTS; i++) begin
        entry_pick[e][i] = double_take[i] && (event_rank[i] == place);
      end
      entry_write[e] = entry_pick[e] != '0;
      entry_record[e] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (entry_pick[e][2 * b] || entry_pick[e][2 * b + 1]) begin
          entry_record[e] = entry_record[e] | {event_write[b], event_source[b], event_row[b]};
        end
      end
      entry_half[e] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (entry_pick[e][i]) begin
          entry_half[e] = entry_half[e] | 4'(i);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (entry_write[e]) begin
        {double_rmw[e], double_source[e], double_row[e]} <= entry_record[e];
        double_half[e] <= entry_half[e];
      end
    end
  end

  // one pending single, the lowest bank half wins
  always_comb begin
    single_pick = event_single & ~(event_single - SLOTS'(1));
    single_new = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (single_pick[i]) begin
        single_new = {KIND_CORRECTED, event_source[i / 2], event_row[i / 2], 4'(i)};
      end
    end
    single_lost = (event_single != single_pick) || ((event_single != '0) && single_valid && !single_drain);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      single_valid <= 1'b0;
    end else if (event_single != '0 && (!single_valid || single_drain)) begin
      single_valid <= 1'b1;
    end else if (single_drain) begin
      single_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (event_single != '0 && (!single_valid || single_drain)) begin
      single_record <= single_new;
    end
  end

  // counters
  always_comb begin
    single_events = '0;
    for (int i = 0; i < SLOTS; i++) begin
      single_events = single_events + 5'(event_single[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      single_count <= '0;
      double_count <= '0;
      overflow <= 1'b0;
    end else begin
      if (count_clear) begin
        single_count <= 16'(single_events);
        double_count <= 16'(double_events);
      end else begin
        single_count <= ({1'b0, single_count} + 17'(single_events) > 17'hffff) ? 16'hffff
                        : single_count + 16'(single_events);
        double_count <= ({1'b0, double_count} + 17'(double_events) > 17'hffff) ? 16'hffff
                        : double_count + 16'(double_events);
      end
      if (single_lost || double_lost) begin
        overflow <= 1'b1;
      end else if (overflow_clear) begin
        overflow <= 1'b0;
      end
    end
  end

endmodule
