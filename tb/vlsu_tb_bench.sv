`timescale 1ns/1ps

package vlsu_tb_bench_pkg;

  import vlsu_pkg::*;
  import vlsu_model_pkg::*;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_SCRUB_INTERVAL = 8'h08;
  localparam logic [7:0] REG_SCRUB_STATUS = 8'h0C;
  localparam logic [7:0] REG_ECC_INJECT = 8'h10;
  localparam logic [7:0] REG_ERR_COUNT = 8'h14;
  localparam logic [7:0] REG_ERR_STATUS = 8'h18;
  localparam logic [7:0] REG_ERR_LOG = 8'h1C;
  localparam logic [7:0] REG_ERR_CLEAR = 8'h20;
  localparam logic [7:0] REG_UNMAPPED = 8'h44;

  localparam logic [31:0] ID_VALUE = 32'h5653_0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h1565_3001;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // bist limit of the specification, in core cycles
  localparam int MBIST_LIMIT = 50000;

  // a dma or scrub request that has waited 8 cycles takes the next slot of its bank
  localparam int AGING_CYCLES = 8;

  localparam realtime DRIVE_NS = 1.0;

  class vlsu_bench;

    virtual vlsu_tb_if bus;
    longint watchdog_cycles = 40000;

    function new(virtual vlsu_tb_if bus);
      this.bus = bus;
      model = new;
      clear_pending();
    endfunction

    // failures
    int    error_count = 0;
    string test_name = "workload";

    function void fail(string message);
      error_count++;
      if (error_count <= 40)
        $display("ERROR %s cycle %0d: %s", test_name, bus.cycle, message);
      if (error_count >= 200) begin
        $display("BENCH FAIL %s: %0d errors, stopped", test_name, error_count);
        $finish;
      end
    endfunction

    function void watchdog();
      fail($sformatf("watchdog: the run did not finish in %0d cycles", watchdog_cycles));
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    endfunction

    // random numbers of the bench, seeded per run
    int unsigned random_state = 32'h2545_f491;

    function int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(random32() % limit);
    endfunction

    function logic [255:0] random256();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32 * i +: 32] = random32();
      return value;
    endfunction

    vlsu_model model;

    // bench state
    bit judging = 0;
    bit core_quiet = 0;
    bit ctl_quiet = 0;
    bit traffic_paused = 0;
    bit tap_at_reset = 1;

    vector_command_t vector_queue [$];
    vector_command_t vector_current;
    bit              vector_presenting = 0;
    load_expectation load_expected [$];
    vector_command_t store_outstanding [$];

    dma_request_t    dma_queue [$];
    dma_request_t    dma_current;
    bit              dma_presenting = 0;
    longint          dma_present_cycle = 0;
    dma_expectation  dma_read_expected [$];
    longint          dma_read_presented [$];
    dma_request_t    dma_write_outstanding [$];
    longint          dma_write_presented [$];

    int vector_write_pending [ELEMENTS];
    int vector_read_pending [ELEMENTS];
    int dma_write_pending [ELEMENTS];
    int dma_read_pending [ELEMENTS];

    // statistics
    longint stream_first_cycle = -1;
    longint stream_last_cycle = -1;
    longint stream_elements = 0;
    realtime stream_first_time = 0;
    realtime stream_last_time = 0;
    longint loads_checked = 0;
    longint stores_done = 0;
    longint dma_reads_checked = 0;
    longint dma_writes_done = 0;
    int     load_latency_max = 0;
    int     load_latency_min = 1000000;
    int     dma_write_latency_last = 0;
    int     dma_read_latency_last = 0;
    int     dma_outstanding_max = 0;

    // recent handshakes and pulses, for the directed cases
    longint vector_accepted [$];
    longint dma_accepted [$];
    longint store_done_cycle = -1;
    longint load_return_cycle = -1;
    longint dma_write_done_cycle = -1;
    longint vector_not_before = 0;

    // random traffic settings
    bit vector_random_on = 0;
    int vector_region_first = 0;
    int vector_region_count = 1024;
    int vector_store_percent = 50;
    int vector_idle_percent = 0;
    bit vector_partial_on = 0;
    bit vector_aligned_only = 0;
    bit dma_random_on = 0;
    int dma_region_first_beat = 0;
    int dma_region_beats = 256;
    int dma_write_percent = 50;
    int dma_idle_percent = 0;
    bit dma_partial_on = 0;
    int load_ready_percent = 100;
    int dma_ready_percent = 100;

    // bist bookkeeping
    int     bist_action = 0;
    int     ports_closed_run = 0;
    int     ports_closed_longest = 0;
    longint ports_reopened_cycle = -1;

    // element bookkeeping for ordering between the ports

    function bit lane_writes(vector_command_t command, int lane);
      return command.mask[lane] && (!command.store || command.strb[4 * lane +: 4] != 0);
    endfunction

    function void vector_touch(vector_command_t command, int delta);
      for (int l = 0; l < 8; l++)
        if (lane_writes(command, l)) begin
          int e;
          e = model.lane_element(command, l);
          if (command.store)
            vector_write_pending[e] += delta;
          else
            vector_read_pending[e] += delta;
        end
    endfunction

    function bit vector_blocked(vector_command_t command);
      for (int l = 0; l < 8; l++)
        if (lane_writes(command, l)) begin
          int e;
          e = model.lane_element(command, l);
          if (dma_write_pending[e] > 0)
            return 1;
          if (command.store && dma_read_pending[e] > 0)
            return 1;
        end
      return 0;
    endfunction

    function bit slot_used(dma_request_t request, int slot);
      return !request.write || request.strb[4 * slot +: 4] != 0;
    endfunction

    function void dma_touch(dma_request_t request, int delta);
      for (int i = 0; i < 4; i++)
        if (slot_used(request, i)) begin
          int e;
          e = 4 * int'(request.beat) + i;
          if (request.write)
            dma_write_pending[e] += delta;
          else
            dma_read_pending[e] += delta;
        end
    endfunction

    function bit dma_blocked(dma_request_t request);
      for (int i = 0; i < 4; i++)
        if (slot_used(request, i)) begin
          int e;
          e = 4 * int'(request.beat) + i;
          if (vector_write_pending[e] > 0)
            return 1;
          if (request.write && vector_read_pending[e] > 0)
            return 1;
        end
      return 0;
    endfunction

    function void clear_pending();
      for (int e = 0; e < ELEMENTS; e++) begin
        vector_write_pending[e] = 0;
        vector_read_pending[e] = 0;
        dma_write_pending[e] = 0;
        dma_read_pending[e] = 0;
      end
    endfunction

    // command builders

    function vector_command_t unit_command(bit store, int element, logic [7:0] mask);
      vector_command_t command;
      command = '0;
      command.store = store;
      command.mode = 2'b00;
      command.addr = 15'(element * 4);
      command.mask = mask;
      command.data = random256();
      command.strb = '1;
      return command;
    endfunction

    function vector_command_t lane_command(bit store, int element, logic [31:0] data, logic [3:0] strobe);
      vector_command_t command;
      command = unit_command(store, element, 8'h01);
      command.data[31:0] = data;
      command.strb = {28'h0, strobe};
      return command;
    endfunction

    function vector_command_t strided_command(bit store, int element, int stride_bytes, logic [7:0] mask);
      vector_command_t command;
      command = unit_command(store, element, mask);
      command.mode = 2'b01;
      command.stride = 16'(stride_bytes);
      return command;
    endfunction

    function vector_command_t indexed_command(bit store, logic [14:0] base, int element [8], logic [7:0] mask);
      vector_command_t command;
      command = unit_command(store, 0, mask);
      command.mode = (random_below(2) == 0) ? 2'b10 : 2'b11;
      command.addr = base;
      for (int l = 0; l < 8; l++) begin
        logic [15:0] offset;
        offset = 16'(element[l] * 4) - 16'(base) + 16'(random_below(4));
        offset[15] = random32() & 1;
        command.index[16 * l +: 16] = offset;
      end
      return command;
    endfunction

    function dma_request_t dma_command(bit write, int beat);
      dma_request_t request;
      request.write = write;
      request.beat = 11'(beat);
      request.data = {random32(), random32(), random32(), random32()};
      request.strb = write ? 16'hffff : 16'h0000;
      return request;
    endfunction

    function logic [3:0] random_strobe();
      int choice;
      choice = random_below(20);
      if (choice == 0)
        return 4'b0000;
      if (choice < 6)
        return 4'(1 + random_below(14));
      return 4'b1111;
    endfunction

    function bit inside_region(vector_command_t command, int first, int count);
      for (int l = 0; l < 8; l++)
        if (command.mask[l]) begin
          int e;
          e = model.lane_element(command, l);
          if (e < first || e >= first + count)
            return 0;
        end
      return 1;
    endfunction

    function vector_command_t random_vector_command();
      vector_command_t command;
      int first;
      int count;
      first = vector_region_first;
      count = vector_region_count;
      for (int attempt = 0; attempt < 40; attempt++) begin
        int kind;
        bit store;
        logic [7:0] mask;
        store = random_below(100) < vector_store_percent;
        mask = (random_below(5) == 0) ? 8'(random32()) : 8'hff;
        kind = vector_aligned_only ? 0 : random_below(10);
        if (kind < 4) begin
          int base;
          base = first + random_below(count - 7);
          if (vector_aligned_only || kind == 0)
            base = base & ~7;
          command = unit_command(store, base, mask);
          command.addr[1:0] = 2'(random32());
        end else if (kind < 7) begin
          int stride;
          int span;
          int base;
          case (random_below(6))
            0: stride = 0;
            1: stride = 4 * (random_below(9) - 4);
            2: stride = 64 * (random_below(5) - 2);
            3: stride = random_below(41) - 20;
            4: stride = 8;
            default: stride = 4 * (random_below(33) - 16);
          endcase
          span = (stride * 7) / 4;
          if (span < 0)
            span = -span;
          if (span + 2 >= count)
            continue;
          base = first + random_below(count - span - 1);
          if (stride < 0)
            base = base + span;
          command = strided_command(store, base, stride, mask);
          command.addr[1:0] = 2'(random32());
        end else begin
          int element [8];
          for (int l = 0; l < 8; l++) begin
            if (l > 0 && random_below(4) == 0)
              element[l] = element[random_below(l)];
            else
              element[l] = first + random_below(count);
          end
          command = indexed_command(store, 15'(random32()), element, mask);
        end
        if (store && vector_partial_on)
          for (int l = 0; l < 8; l++)
            command.strb[4 * l +: 4] = random_strobe();
        if (inside_region(command, first, count))
          return command;
      end
      return unit_command(0, first, 8'hff);
    endfunction

    function dma_request_t random_dma_command();
      dma_request_t request;
      request = dma_command(random_below(100) < dma_write_percent, dma_region_first_beat + random_below(dma_region_beats));
      if (request.write && dma_partial_on)
        for (int i = 0; i < 4; i++)
          request.strb[4 * i +: 4] = random_strobe();
      return request;
    endfunction

    // drivers, one step after each core clock edge

    function void drive();
      drive_vector();
      drive_dma();
      bus.vec_ld_ready = random_below(100) < load_ready_percent;
      bus.dma_rsp_ready = random_below(100) < dma_ready_percent;
    endfunction

    function void drive_vector();
      if (!vector_presenting && vector_random_on && !traffic_paused && vector_queue.size() == 0)
        if (random_below(100) >= vector_idle_percent)
          vector_queue.push_back(random_vector_command());
      if (!vector_presenting && !traffic_paused && vector_queue.size() > 0 && bus.cycle >= vector_not_before
          && !vector_blocked(vector_queue[0])) begin
        vector_current = vector_queue.pop_front();
        vector_touch(vector_current, 1);
        vector_presenting = 1;
      end
      if (vector_presenting) begin
        bus.vec_cmd_valid = 1'b1;
        bus.vec_cmd_store = vector_current.store;
        bus.vec_cmd_mode = vector_current.mode;
        bus.vec_cmd_addr = vector_current.addr;
        bus.vec_cmd_stride = vector_current.stride;
        bus.vec_cmd_index = vector_current.index;
        bus.vec_cmd_mask = vector_current.mask;
        bus.vec_st_data = vector_current.data;
        bus.vec_st_strb = vector_current.strb;
      end else begin
        bus.vec_cmd_valid = 1'b0;
        bus.vec_cmd_store = random32() & 1;
        bus.vec_cmd_addr = 15'(random32());
        bus.vec_cmd_mask = 8'(random32());
        bus.vec_st_data[31:0] = random32();
        bus.vec_st_strb = random32();
      end
    endfunction

    function void drive_dma();
      if (!dma_presenting && dma_random_on && !traffic_paused && dma_queue.size() == 0)
        if (random_below(100) >= dma_idle_percent)
          dma_queue.push_back(random_dma_command());
      if (!dma_presenting && !traffic_paused && dma_queue.size() > 0 && !dma_blocked(dma_queue[0])) begin
        dma_current = dma_queue.pop_front();
        dma_touch(dma_current, 1);
        dma_presenting = 1;
        dma_present_cycle = bus.cycle;
      end
      if (dma_presenting) begin
        bus.dma_req_valid = 1'b1;
        bus.dma_req_write = dma_current.write;
        bus.dma_req_addr = dma_current.beat;
        bus.dma_req_wdata = dma_current.data;
        bus.dma_req_wstrb = dma_current.strb;
      end else begin
        bus.dma_req_valid = 1'b0;
        bus.dma_req_write = random32() & 1;
        bus.dma_req_addr = 11'(random32());
        bus.dma_req_wdata[31:0] = random32();
        bus.dma_req_wstrb = 16'(random32());
      end
    endfunction

    // monitors, at the falling edge: a handshake seen here completes at the next rising edge

    bit           load_held = 0;
    logic [255:0] load_held_data;
    logic [7:0]   load_held_fault;
    bit           response_held = 0;
    logic [127:0] response_held_data;
    logic [1:0]   response_held_fault;

    // AXI4-Lite responses, at the ports in every test, sampled where the master samples them: in the last core
    // cycle of each control cycle. A response that the master has not taken keeps its valid and its payload,
    // each write whose address and data were both taken gets one write response, and each read address one read
    // response. A control reset ends the transfers in flight without a response.
    int          axi_aw_taken = 0;
    int          axi_w_taken = 0;
    int          axi_ar_taken = 0;
    int          axi_b_taken = 0;
    int          axi_r_taken = 0;
    bit          axi_b_waiting = 0;
    logic [1:0]  axi_b_waiting_resp;
    bit          axi_r_waiting = 0;
    logic [33:0] axi_r_waiting_payload;

    function void axi_control_reset();
      axi_aw_taken = 0;
      axi_w_taken = 0;
      axi_ar_taken = 0;
      axi_b_taken = 0;
      axi_r_taken = 0;
      axi_b_waiting = 0;
      axi_r_waiting = 0;
    endfunction

    function void check_axi_responses();
      int writes;
      if (!bus.ctl_rst_n) begin
        axi_control_reset();
        return;
      end
      if (!bus.ctl_clk_en)
        return;
      if (axi_b_waiting && (!bus.axi_bvalid || bus.axi_bresp != axi_b_waiting_resp))
        fail($sformatf("axi write response dropped or changed before bready: bvalid %b bresp %b, was bresp %b",
                       bus.axi_bvalid, bus.axi_bresp, axi_b_waiting_resp));
      if (axi_r_waiting && (!bus.axi_rvalid || {bus.axi_rresp, bus.axi_rdata} != axi_r_waiting_payload))
        fail($sformatf("axi read response dropped or changed before rready: rvalid %b rresp %b rdata %08h, was %b %08h",
                       bus.axi_rvalid, bus.axi_rresp, bus.axi_rdata, axi_r_waiting_payload[33:32],
                       axi_r_waiting_payload[31:0]));
      writes = axi_aw_taken < axi_w_taken ? axi_aw_taken : axi_w_taken;
      if (bus.axi_bvalid && axi_b_taken >= writes)
        fail($sformatf("axi write response valid with none owed: %0d writes taken, %0d responses taken",
                       writes, axi_b_taken));
      if (bus.axi_rvalid && axi_r_taken >= axi_ar_taken)
        fail($sformatf("axi read response valid with none owed: %0d read addresses taken, %0d responses taken",
                       axi_ar_taken, axi_r_taken));
      if (bus.axi_bvalid && bus.axi_bready)
        axi_b_taken++;
      if (bus.axi_rvalid && bus.axi_rready)
        axi_r_taken++;
      axi_b_waiting = bus.axi_bvalid && !bus.axi_bready;
      axi_b_waiting_resp = bus.axi_bresp;
      axi_r_waiting = bus.axi_rvalid && !bus.axi_rready;
      axi_r_waiting_payload = {bus.axi_rresp, bus.axi_rdata};
      if (bus.axi_awvalid && bus.axi_awready)
        axi_aw_taken++;
      if (bus.axi_wvalid && bus.axi_wready)
        axi_w_taken++;
      if (bus.axi_arvalid && bus.axi_arready)
        axi_ar_taken++;
    endfunction

    function void monitor();
      if (core_quiet && (bus.vec_cmd_ready || bus.dma_req_ready || bus.vec_ld_valid || bus.dma_rsp_valid || bus.vec_st_done || bus.dma_wr_done))
        fail($sformatf("core port active in reset: cmd_ready %b dma_ready %b ld_valid %b rsp_valid %b st_done %b wr_done %b",
                       bus.vec_cmd_ready, bus.dma_req_ready, bus.vec_ld_valid, bus.dma_rsp_valid, bus.vec_st_done, bus.dma_wr_done));
      if (ctl_quiet && (bus.axi_awready || bus.axi_wready || bus.axi_arready || bus.axi_bvalid || bus.axi_rvalid || bus.err_irq))
        fail($sformatf("control port active in reset: awready %b wready %b arready %b bvalid %b rvalid %b err_irq %b",
                       bus.axi_awready, bus.axi_wready, bus.axi_arready, bus.axi_bvalid, bus.axi_rvalid, bus.err_irq));

      check_axi_responses();
      track_closure();

      if (bus.vec_cmd_valid && bus.vec_cmd_ready)
        accept_vector();
      if (bus.vec_st_done)
        store_done();
      check_load_hold();
      if (bus.vec_ld_valid && bus.vec_ld_ready)
        load_return();

      if (bus.dma_req_valid && bus.dma_req_ready)
        accept_dma();
      if (bus.dma_wr_done)
        dma_write_done();
      check_response_hold();
      if (bus.dma_rsp_valid && bus.dma_rsp_ready)
        dma_response();
    endfunction

    function void track_closure();
      if (!bus.vec_cmd_ready && !bus.dma_req_ready) begin
        ports_closed_run++;
        if (ports_closed_run > ports_closed_longest)
          ports_closed_longest = ports_closed_run;
        return;
      end
      if (bist_action != 0 && ports_closed_run >= 500) begin
        if (bist_action == 1)
          model.bist_complete();
        else
          model.forget_all();
        bist_action = 0;
        ports_reopened_cycle = bus.cycle;
      end
      ports_closed_run = 0;
    endfunction

    function void note_cycle(ref longint history [$]);
      history.push_back(bus.cycle);
      if (history.size() > 64)
        void'(history.pop_front());
    endfunction

    function void accept_vector();
      load_expectation expectation;
      expectation = model.vector_command(vector_current, bus.cycle);
      if (expectation != null)
        load_expected.push_back(expectation);
      else
        store_outstanding.push_back(vector_current);
      vector_presenting = 0;
      note_cycle(vector_accepted);
      if (stream_first_cycle < 0) begin
        stream_first_cycle = bus.cycle;
        stream_first_time = $realtime;
      end
      stream_last_cycle = bus.cycle;
      stream_last_time = $realtime;
      stream_elements += $countones(vector_current.mask);
    endfunction

    function void store_done();
      vector_command_t command;
      if (store_outstanding.size() == 0) begin
        fail("vec_st_done pulsed with no store outstanding");
        return;
      end
      command = store_outstanding.pop_front();
      vector_touch(command, -1);
      store_done_cycle = bus.cycle;
      stores_done++;
    endfunction

    function void check_element(string where, element_expectation expected, logic [31:0] seen, bit seen_fault);
      if (!expected.known) begin
        fail($sformatf("%s: the bench read element %0d before writing it", where, expected.element));
        return;
      end
      if (expected.fault) begin
        if (!seen_fault)
          fail($sformatf("%s: element %0d holds a double error but no fault was returned", where, expected.element));
        return;
      end
      if (seen_fault) begin
        fail($sformatf("%s: element %0d returned a fault without an uncorrectable error", where, expected.element));
        return;
      end
      if (!expected.allows(seen)) begin
        fail($sformatf("%s: element %0d returned %08h, expected %s", where, expected.element, seen, expected.describe()));
        return;
      end
      if (expected.count > 1)
        model.collapse(expected.element, seen, expected.version);
    endfunction

    function void load_return();
      load_expectation expected;
      int latency;
      if (load_expected.size() == 0) begin
        fail("vec_ld_valid with no load outstanding");
        return;
      end
      expected = load_expected.pop_front();
      for (int l = 0; l < 8; l++) begin
        logic [31:0] seen;
        seen = bus.vec_ld_data[32 * l +: 32];
        if (!expected.lane[l].enabled) begin
          if (seen != 0 || bus.vec_ld_fault[l])
            fail($sformatf("load lane %0d is masked off but returned %08h fault %b", l, seen, bus.vec_ld_fault[l]));
          continue;
        end
        check_element($sformatf("load lane %0d", l), expected.lane[l], seen, bus.vec_ld_fault[l]);
      end
      vector_touch(expected.command, -1);
      latency = int'(bus.cycle - expected.accepted_cycle);
      load_return_cycle = bus.cycle;
      if (latency > load_latency_max)
        load_latency_max = latency;
      if (latency < load_latency_min)
        load_latency_min = latency;
      loads_checked++;
    endfunction

    function void check_load_hold();
      if (load_held && (!bus.vec_ld_valid || bus.vec_ld_data != load_held_data || bus.vec_ld_fault != load_held_fault))
        fail("vec_ld_valid fell or the load data changed while vec_ld_ready was low");
      load_held = bus.vec_ld_valid && !bus.vec_ld_ready;
      load_held_data = bus.vec_ld_data;
      load_held_fault = bus.vec_ld_fault;
    endfunction

    function void accept_dma();
      dma_expectation expectation;
      expectation = model.dma_request(dma_current, bus.cycle);
      if (expectation != null) begin
        dma_read_expected.push_back(expectation);
        dma_read_presented.push_back(dma_present_cycle);
        if (dma_read_expected.size() > dma_outstanding_max)
          dma_outstanding_max = dma_read_expected.size();
      end else begin
        dma_write_outstanding.push_back(dma_current);
        dma_write_presented.push_back(dma_present_cycle);
      end
      dma_presenting = 0;
      note_cycle(dma_accepted);
    endfunction

    function void dma_write_done();
      dma_request_t request;
      longint presented;
      if (dma_write_outstanding.size() == 0) begin
        fail("dma_wr_done pulsed with no write outstanding");
        return;
      end
      request = dma_write_outstanding.pop_front();
      presented = dma_write_presented.pop_front();
      dma_touch(request, -1);
      dma_write_latency_last = int'(bus.cycle - presented);
      dma_write_done_cycle = bus.cycle;
      dma_writes_done++;
    endfunction

    function void dma_response();
      dma_expectation expected;
      longint presented;
      if (dma_read_expected.size() == 0) begin
        fail("dma_rsp_valid with no read outstanding");
        return;
      end
      expected = dma_read_expected.pop_front();
      presented = dma_read_presented.pop_front();
      if (bus.dma_rsp_fault != expected.fault)
        fail($sformatf("dma read of beat %0d returned fault %b, expected %b", expected.request.beat, bus.dma_rsp_fault, expected.fault));
      for (int i = 0; i < 4; i++)
        if (!expected.fault[i / 2])
          check_element($sformatf("dma read beat %0d element %0d", expected.request.beat, i), expected.slot[i],
                        bus.dma_rsp_rdata[32 * i +: 32], 1'b0);
      dma_touch(expected.request, -1);
      dma_read_latency_last = int'(bus.cycle - presented);
      dma_reads_checked++;
    endfunction

    function void check_response_hold();
      if (response_held && (!bus.dma_rsp_valid || bus.dma_rsp_rdata != response_held_data || bus.dma_rsp_fault != response_held_fault))
        fail("dma_rsp_valid fell or the read data changed while dma_rsp_ready was low");
      response_held = bus.dma_rsp_valid && !bus.dma_rsp_ready;
      response_held_data = bus.dma_rsp_rdata;
      response_held_fault = bus.dma_rsp_fault;
    endfunction

    // waiting

    task cycles(int count);
      repeat (count) @(posedge bus.clk);
      #(DRIVE_NS);
    endtask

    function bit traffic_idle();
      return vector_queue.size() == 0 && !vector_presenting && load_expected.size() == 0 && store_outstanding.size() == 0
          && dma_queue.size() == 0 && !dma_presenting && dma_read_expected.size() == 0 && dma_write_outstanding.size() == 0;
    endfunction

    task wait_idle(int limit = 6000);
      int waited;
      waited = 0;
      while (!traffic_idle()) begin
        @(posedge bus.clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("traffic did not drain in %0d cycles: %0d commands queued, %0d loads, %0d stores, %0d dma reads, %0d dma writes outstanding",
                         limit, vector_queue.size() + dma_queue.size(), load_expected.size(), store_outstanding.size(),
                         dma_read_expected.size(), dma_write_outstanding.size()));
          finish();
        end
      end
      #(DRIVE_NS);
    endtask

    task wait_vector_sent(int limit = 6000);
      int waited;
      waited = 0;
      while (vector_queue.size() > 0 || vector_presenting) begin
        @(posedge bus.clk);
        waited++;
        if (waited > limit) begin
          fail("vector commands were not accepted");
          finish();
        end
      end
      #(DRIVE_NS);
    endtask

    task stop_random_traffic();
      vector_random_on = 0;
      dma_random_on = 0;
      wait_idle();
    endtask

    task finish();
      if (traffic_idle() == 0)
        fail("traffic still outstanding at the end of the run");
      $display("run %s: %0d loads and %0d dma reads checked, %0d stores and %0d dma writes done, %0d errors",
               test_name, loads_checked, dma_reads_checked, stores_done, dma_writes_done, error_count);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      $finish;
    endtask

    // axi4-lite on the control clock

    task ctl_sample();
      do
        @(negedge bus.clk);
      while (!bus.ctl_clk_en);
    endtask

    task ctl_drive();
      @(posedge bus.clk);
      #(DRIVE_NS);
    endtask

    task axi_write(input logic [7:0] address, input logic [31:0] value, input logic [3:0] strobe,
                             input int order, output logic [1:0] response);
      axi_write_held(address, value, strobe, order, 0, response);
    endtask

    // bready stays low for ready_delay control cycles of a valid response before it is taken
    task axi_write_held(input logic [7:0] address, input logic [31:0] value, input logic [3:0] strobe,
                        input int order, input int ready_delay, output logic [1:0] response);
      bit aw_done;
      bit w_done;
      bit b_done;
      int waited;
      aw_done = 0;
      w_done = 0;
      b_done = 0;
      waited = 0;
      response = 2'bxx;
      ctl_sample();
      ctl_drive();
      while (!b_done) begin
        bit both;
        bus.axi_awvalid = !aw_done && (order != 2 || w_done);
        bus.axi_awaddr = address;
        bus.axi_wvalid = !w_done && (order != 1 || aw_done);
        bus.axi_wdata = value;
        bus.axi_wstrb = strobe;
        bus.axi_bready = ready_delay == 0;
        ctl_sample();
        both = aw_done && w_done;
        if (bus.axi_awvalid && bus.axi_awready)
          aw_done = 1;
        if (bus.axi_wvalid && bus.axi_wready)
          w_done = 1;
        if (bus.axi_bvalid) begin
          if (!both)
            fail($sformatf("axi write response to %02h before its address and data were taken", address));
          if (bus.axi_bready) begin
            response = bus.axi_bresp;
            b_done = 1;
          end else begin
            ready_delay--;
          end
        end
        ctl_drive();
        waited++;
        if (waited > 400) begin
          fail($sformatf("axi write to %02h got no response", address));
          finish();
        end
      end
      bus.axi_awvalid = 1'b0;
      bus.axi_wvalid = 1'b0;
      bus.axi_bready = 1'b0;
    endtask

    task axi_read(input logic [7:0] address, input int ready_delay, output logic [31:0] value, output logic [1:0] response);
      bit ar_done;
      bit r_done;
      bit held;
      logic [31:0] held_data;
      int waited;
      ar_done = 0;
      r_done = 0;
      held = 0;
      waited = 0;
      ctl_sample();
      ctl_drive();
      while (!r_done) begin
        bus.axi_arvalid = !ar_done;
        bus.axi_araddr = address;
        bus.axi_rready = ready_delay == 0;
        ctl_sample();
        if (held && (!bus.axi_rvalid || bus.axi_rdata != held_data))
          fail($sformatf("axi read data of %02h changed before rready", address));
        if (bus.axi_arvalid && bus.axi_arready)
          ar_done = 1;
        if (bus.axi_rvalid && bus.axi_rready) begin
          value = bus.axi_rdata;
          response = bus.axi_rresp;
          r_done = 1;
        end
        held = bus.axi_rvalid && !bus.axi_rready;
        held_data = bus.axi_rdata;
        if (ar_done && ready_delay > 0)
          ready_delay--;
        ctl_drive();
        waited++;
        if (waited > 400) begin
          fail($sformatf("axi read of %02h got no response", address));
          finish();
        end
      end
      bus.axi_arvalid = 1'b0;
      bus.axi_rready = 1'b0;
    endtask

    task reg_write(input logic [7:0] address, input logic [31:0] value);
      logic [1:0] response;
      axi_write(address, value, 4'hf, 0, response);
      if (response != RESP_OKAY)
        fail($sformatf("write of register %02h answered %b", address, response));
    endtask

    task reg_read(input logic [7:0] address, output logic [31:0] value);
      logic [1:0] response;
      axi_read(address, 0, value, response);
      if (response != RESP_OKAY)
        fail($sformatf("read of register %02h answered %b", address, response));
    endtask

    task reg_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
      logic [31:0] value;
      reg_read(address, value);
      if ((value & mask) != (expected & mask))
        fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
    endtask

    task scrub_position(output longint position);
      logic [31:0] value;
      reg_read(REG_SCRUB_STATUS, value);
      position = longint'(value[31:16]) * WORDS + longint'(value[11:0]);
    endtask

    // jtag

    task tap_step(input bit tms, input bit tdi, output bit tdo);
      @(negedge bus.tck);
      bus.jtag_tms = tms;
      bus.jtag_tdi = tdi;
      @(posedge bus.tck);
      tdo = bus.jtag_tdo;
    endtask

    task tap_leave_reset();
      bit unused;
      if (tap_at_reset)
        tap_step(0, 0, unused);
      tap_at_reset = 0;
    endtask

    task tap_ir(input logic [3:0] instruction);
      bit unused;
      logic [3:0] captured;
      tap_leave_reset();
      tap_step(1, 0, unused);
      tap_step(1, 0, unused);
      tap_step(0, 0, unused);
      tap_step(0, 0, unused);
      for (int i = 0; i < 4; i++)
        tap_step(i == 3, instruction[i], captured[i]);
      tap_step(1, 0, unused);
      tap_step(0, 0, unused);
      if (captured != 4'b0001)
        fail($sformatf("Capture-IR loaded %b, expected 0001", captured));
    endtask

    task tap_dr(input logic [63:0] value, input int length, output logic [63:0] captured);
      bit unused;
      tap_leave_reset();
      captured = '0;
      tap_step(1, 0, unused);
      tap_step(0, 0, unused);
      tap_step(0, 0, unused);
      for (int i = 0; i < length; i++)
        tap_step(i == length - 1, value[i], captured[i]);
      tap_step(1, 0, unused);
      tap_step(0, 0, unused);
    endtask

    task check_idcode(string when);
      logic [63:0] captured;
      tap_dr(64'h0, 32, captured);
      if (captured[31:0] != IDCODE_VALUE)
        fail($sformatf("%s: IDCODE reads %08h, expected %08h", when, captured[31:0], IDCODE_VALUE));
    endtask

    task check_bypass();
      logic [63:0] captured;
      logic [63:0] pattern;
      pattern = {random32(), random32()};
      tap_ir(IR_BYPASS);
      tap_dr(pattern, 40, captured);
      if (captured[0] != 1'b0 || captured[39:1] != pattern[38:0])
        fail($sformatf("BYPASS returned %010h for %010h", captured[39:0], pattern[39:0]));
    endtask

    task mbist_status(output logic [17:0] status);
      logic [63:0] captured;
      tap_dr(64'h0, 18, captured);
      status = captured[17:0];
    endtask

    // resets

    task reset_all();
      bus.rst_n = 1'b0;
      bus.ctl_rst_n = 1'b0;
      bus.trst_n = 1'b0;
      tap_at_reset = 1;
      repeat (3) @(posedge bus.clk);
      #(DRIVE_NS);
      judging = 1;
      core_quiet = 1;
      repeat (5) @(posedge bus.clk);
      #(DRIVE_NS);
      ctl_quiet = 1;
      repeat (8) @(posedge bus.clk);
      #(2.7);
      bus.trst_n = 1'b1;
      #(1.9);
      bus.ctl_rst_n = 1'b1;
      ctl_quiet = 0;
      @(posedge bus.clk);
      #(3.3);
      bus.rst_n = 1'b1;
      core_quiet = 0;
      wait_ports_open(40, "after reset");
      reg_expect(REG_ID, '1, ID_VALUE, "after reset");
    endtask

    task wait_ports_open(int limit, string when);
      int waited;
      waited = 0;
      while (!(bus.vec_cmd_ready && bus.dma_req_ready)) begin
        @(negedge bus.clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: vec_cmd_ready and dma_req_ready not both high within %0d cycles", when, limit));
          return;
        end
      end
    endtask

    // discard what a core reset drops: loads and dma reads in flight never answer
    function void core_reset_acted();
      model.core_reset(bus.cycle, 128);
      load_expected.delete();
      store_outstanding.delete();
      dma_read_expected.delete();
      dma_read_presented.delete();
      dma_write_outstanding.delete();
      dma_write_presented.delete();
      clear_pending();
      if (vector_presenting)
        vector_touch(vector_current, 1);
      if (dma_presenting)
        dma_touch(dma_current, 1);
      load_held = 0;
      response_held = 0;
    endfunction

    // memory setup

    task fill_memory(int vector_first, int vector_count, int dma_first_beat, int dma_beats);
      for (int k = 0; k < vector_count / 8; k++)
        vector_queue.push_back(unit_command(1, vector_first + 8 * k, 8'hff));
      for (int k = 0; k < dma_beats; k++)
        dma_queue.push_back(dma_command(1, dma_first_beat + k));
      wait_idle();
    endtask

    task fill_all();
      fill_memory(0, 5632, 1408, 640);
    endtask

    task read_back(int first, int count);
      for (int k = 0; k < count / 8; k++)
        vector_queue.push_back(unit_command(0, first + 8 * k, 8'hff));
      wait_idle();
    endtask

    task read_back_dma(int first_beat, int beats);
      for (int k = 0; k < beats; k++)
        dma_queue.push_back(dma_command(0, first_beat + k));
      wait_idle();
    endtask

    // error log

    error_record_t log_records [$];

    function string record_text(error_record_t record);
      return $sformatf("kind %0d source %0d element %0d", record.kind, record.source, record.element);
    endfunction

    task drain_log(output logic [31:0] status, output logic [31:0] counts);
      logic [31:0] value;
      reg_read(REG_ERR_STATUS, status);
      reg_read(REG_ERR_COUNT, counts);
      log_records.delete();
      for (int i = 0; i < 20; i++) begin
        reg_read(REG_ERR_LOG, value);
        if (!value[31])
          break;
        log_records.push_back(error_record_t'(value[17:0]));
      end
      if (int'(status[12:8]) != log_records.size())
        fail($sformatf("ERR_STATUS counted %0d log entries, %0d were read", status[12:8], log_records.size()));
      if (status[0] != (log_records.size() > 0))
        fail($sformatf("ERR_STATUS not-empty bit %b with %0d entries", status[0], log_records.size()));
    endtask

    task clear_errors();
      reg_write(REG_ERR_STATUS, 32'h2);
      reg_write(REG_ERR_CLEAR, 32'h1);
      cycles(8);
      reg_expect(REG_ERR_COUNT, '1, 32'h0, "after ERR_CLEAR");
      reg_expect(REG_ERR_STATUS, 32'h0000_1f03, 32'h0, "after overflow clear");
      model.events.delete();
    endtask

    // compares the log and counters with the model's events; singles beyond the first pending one may be only counted
    task check_errors(string what, bit irq_on = 0, bit double_first = 0);
      logic [31:0] status;
      logic [31:0] counts;
      error_record_t expected_doubles [$];
      error_record_t expected_singles [$];
      int single_records;
      wait_idle();
      cycles(40);
      foreach (model.events[i])
        if (model.events[i].kind == KIND_CORRECTED)
          expected_singles.push_back(model.events[i]);
        else
          expected_doubles.push_back(model.events[i]);
      if (irq_on && bus.err_irq != (expected_singles.size() + expected_doubles.size() > 0))
        fail($sformatf("%s: err_irq is %b with %0d errors logged", what, bus.err_irq, model.events.size()));
      drain_log(status, counts);
      if (counts[15:0] != 16'(expected_singles.size()))
        fail($sformatf("%s: corrected count %0d, expected %0d", what, counts[15:0], expected_singles.size()));
      if (counts[31:16] != 16'(expected_doubles.size()))
        fail($sformatf("%s: uncorrectable count %0d, expected %0d", what, counts[31:16], expected_doubles.size()));
      single_records = 0;
      foreach (log_records[i]) begin
        bit found;
        found = 0;
        if (log_records[i].kind == KIND_CORRECTED) begin
          single_records++;
          foreach (expected_singles[j])
            if (!found && expected_singles[j] == log_records[i]) begin
              expected_singles.delete(j);
              found = 1;
            end
        end else begin
          foreach (expected_doubles[j])
            if (!found && expected_doubles[j] == log_records[i]) begin
              expected_doubles.delete(j);
              found = 1;
            end
        end
        if (!found)
          fail($sformatf("%s: unexpected log record %s", what, record_text(log_records[i])));
      end
      foreach (expected_doubles[j])
        fail($sformatf("%s: missing log record %s", what, record_text(expected_doubles[j])));
      if (single_records == 0 && expected_singles.size() > 0)
        fail($sformatf("%s: %0d corrected errors and no record of any", what, expected_singles.size()));
      if (status[1] != (expected_singles.size() > 0))
        fail($sformatf("%s: overflow bit %b with %0d corrected errors not logged", what, status[1], expected_singles.size()));
      if (double_first && log_records.size() >= 2 && log_records[0].kind == KIND_CORRECTED)
        fail($sformatf("%s: a corrected record was logged ahead of an uncorrectable one", what));
      reg_write(REG_ERR_STATUS, 32'h2);
      reg_write(REG_ERR_CLEAR, 32'h1);
      cycles(8);
      if (irq_on && bus.err_irq)
        fail($sformatf("%s: err_irq still high after the log was emptied", what));
      reg_expect(REG_ERR_COUNT, '1, 32'h0, {what, ", after clearing"});
      reg_expect(REG_ERR_STATUS, 32'h0000_1f03, 32'h0, {what, ", after clearing"});
      model.events.delete();
    endtask

    // writes one command with the ecc test mask armed; every request of the command must issue in one cycle
    task inject_vector(logic [6:0] flips, vector_command_t command);
      wait_idle();
      reg_write(REG_ECC_INJECT, {25'h0, flips});
      reg_expect(REG_ECC_INJECT, 32'h8000_007f, {1'b1, 24'h0, flips}, "armed test mask");
      cycles(8);
      model.arm(flips);
      vector_queue.push_back(command);
      wait_idle();
      cycles(4);
      reg_expect(REG_ECC_INJECT, 32'h8000_0000, 32'h0, "test mask after its store");
    endtask

    task inject_dma(logic [6:0] flips, dma_request_t request);
      wait_idle();
      reg_write(REG_ECC_INJECT, {25'h0, flips});
      reg_expect(REG_ECC_INJECT, 32'h8000_007f, {1'b1, 24'h0, flips}, "armed test mask");
      cycles(8);
      model.arm(flips);
      dma_queue.push_back(request);
      wait_idle();
      cycles(4);
      reg_expect(REG_ECC_INJECT, 32'h8000_0000, 32'h0, "test mask after its dma write");
    endtask

  endclass

endpackage
