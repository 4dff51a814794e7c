`timescale 1ns/1ps

package vlsu_tb_tests_pkg;

  import vlsu_pkg::*;
  import vlsu_model_pkg::*;
  import vlsu_tb_bench_pkg::*;

  class vlsu_tests extends vlsu_bench;

    function new(virtual vlsu_tb_if bus);
      super.new(bus);
    endfunction

    // a directed case holds only when its commands meet at the intended distance
    function void expect_distance(string what, longint earlier, longint later, int distance);
      if (later - earlier != distance)
        fail($sformatf("bench: %s came %0d cycles after the handshake or pulse before it, the case needs %0d", what,
                       later - earlier, distance));
    endfunction

    function void expect_taken(string what, int count, int taken);
      if (taken != count)
        fail($sformatf("bench: %s: %0d commands taken, %0d expected", what, taken, count));
    endfunction

    // peak workload

    task run_workload();
      longint scrub_before;
      longint scrub_after;
      longint cycle_before;
      longint cycle_after;
      longint span;
      real    rate;
      int     commands;
      commands = 512;
      fill_all();
      reg_write(REG_SCRUB_INTERVAL, 32'h0);
      reg_write(REG_CTRL, 32'h1);
      scrub_position(scrub_before);
      cycle_before = bus.cycle;

      dma_region_first_beat = 1024;
      dma_region_beats = 1024;
      dma_write_percent = 50;
      dma_idle_percent = 0;
      dma_partial_on = 0;
      dma_random_on = 1;
      cycles(16);

      stream_first_cycle = -1;
      stream_elements = 0;
      for (int k = 0; k < commands; k++)
        vector_queue.push_back(unit_command(random_below(2), 8 * k, 8'hff));
      wait_vector_sent();
      dma_random_on = 0;
      wait_idle();
      scrub_position(scrub_after);
      cycle_after = bus.cycle;
      reg_write(REG_CTRL, 32'h0);

      span = stream_last_cycle - stream_first_cycle + 1;
      rate = real'(stream_elements) / real'(span);
      $display("FIGURE stream_elements_per_cycle %0.3f", rate);
      $display("FIGURE workload_start_ns %0d", longint'(stream_first_time));
      $display("FIGURE workload_end_ns %0d", longint'(stream_last_time));
      if (stream_elements != 8 * commands || span != commands)
        fail($sformatf("aligned stream took %0d cycles for %0d commands, a stall", span, commands));
      check_scrub_progress("workload", scrub_before, scrub_after, cycle_after - cycle_before);
      check_errors("workload");
    endtask

    // each scrub request waits at most 8 cycles, one more slot for an aged dma request, and its own slot
    task check_scrub_progress(string what, longint first_position, longint last_position, longint span);
      longint least;
      least = span / (AGING_CYCLES + 3) - 2;
      $display("%s: scrubber read %0d words in %0d cycles", what, last_position - first_position, span);
      if (last_position - first_position < least)
        fail($sformatf("%s: scrubber read %0d words in %0d cycles, at least %0d expected", what,
                       last_position - first_position, span, least));
    endtask

    // load to use

    int latency_worst = 0;

    task measure_load(vector_command_t command, string what);
      load_latency_max = 0;
      load_latency_min = 1000000;
      vector_queue.push_back(command);
      wait_idle();
      cycles(12);
      if (load_latency_max > 7)
        fail($sformatf("%s: load to use %0d cycles", what, load_latency_max));
      if (load_latency_max > latency_worst)
        latency_worst = load_latency_max;
    endtask

    task run_latency();
      int element [8];
      fill_memory(0, 1024, 0, 0);
      cycles(30);

      measure_load(unit_command(0, 0, 8'hff), "aligned unit-stride");
      measure_load(unit_command(0, 520, 8'hff), "aligned unit-stride");
      measure_load(unit_command(0, 3, 8'hff), "unaligned unit-stride");
      measure_load(unit_command(0, 501, 8'hff), "unaligned unit-stride");
      measure_load(unit_command(0, 64, 8'h81), "masked unit-stride");
      measure_load(unit_command(0, 77, 8'h10), "single lane");
      measure_load(strided_command(0, 32, 8, 8'hff), "stride 8 bytes");
      measure_load(strided_command(0, 200, -8, 8'hff), "stride -8 bytes");
      measure_load(strided_command(0, 333, 0, 8'hff), "stride 0");
      for (int l = 0; l < 8; l++)
        element[l] = 16 * random_below(64) + 2 * l + random_below(2);
      measure_load(indexed_command(0, 15'(random32()), element, 8'hff), "indexed, one lane per bank");

      load_latency_max = 0;
      for (int k = 0; k < 16; k++)
        vector_queue.push_back(unit_command(0, 8 * k, 8'hff));
      wait_idle();
      if (load_latency_max > 7)
        fail($sformatf("back-to-back aligned loads: load to use %0d cycles", load_latency_max));
      if (load_latency_max > latency_worst)
        latency_worst = load_latency_max;
      cycles(12);

      load_latency_max = 0;
      for (int k = 0; k < 8; k++)
        vector_queue.push_back(unit_command(0, 8 * k + 1, 8'hff));
      wait_idle();
      if (load_latency_max > 7)
        fail($sformatf("back-to-back unaligned loads: load to use %0d cycles", load_latency_max));
      if (load_latency_max > latency_worst)
        latency_worst = load_latency_max;

      $display("FIGURE load_to_use_cycles %0d", latency_worst);
      run_aged_dma_neighbour();
      check_errors("latency");
    endtask

    // A DMA word that has waited 8 cycles takes its own bank ahead of the vector lanes, and no other bank. A strided
    // store puts its eight lanes in bank 7 in eight cycles running, and a one-lane load of bank 5 follows it. A DMA
    // write of bank 7's word (pair 3, word 1) is offered -2 to +14 cycles from the store, so that at one offset it
    // waits the eight cycles of the store's lanes and ages in the load's first cycle. The load's data must follow the
    // store's done pulse by the same number of cycles at every offset.
    task aged_dma_case(int offset, bit with_dma, int row, output int gap, output int dma_wait);
      vector_command_t store;
      dma_request_t    request;
      longint          start;
      store = strided_command(1, 16 * row + 14, 64, 8'hff);
      request = dma_command(1, 4 * (row + 16) + 3);
      request.strb = 16'hff00;
      wait_idle();
      cycles(6);
      start = bus.cycle;
      vector_not_before = start + 4;
      vector_queue.push_back(store);
      vector_queue.push_back(lane_command(0, 16 * (row + 24) + 10, 0, 4'h0));
      if (with_dma) begin
        cycles(4 + offset);
        dma_queue.push_back(request);
      end
      wait_idle();
      gap = int'(load_return_cycle - store_done_cycle);
      dma_wait = with_dma ? dma_write_latency_last : 0;
    endtask

    task run_aged_dma_neighbour();
      dma_request_t request;
      int gap_alone;
      int wait_alone;
      int gap;
      int dma_wait;
      int aged;
      // the load's element, row 324 of bank 5, is written first; the DMA word alone gives its wait at an idle port
      vector_queue.push_back(lane_command(1, 16 * 324 + 10, random32(), 4'hf));
      wait_idle();
      request = dma_command(1, 4 * 316 + 3);
      request.strb = 16'hff00;
      dma_queue.push_back(request);
      wait_idle();
      wait_alone = dma_write_latency_last;
      aged_dma_case(0, 0, 300, gap_alone, dma_wait);
      aged = 0;
      for (int offset = -2; offset <= 14; offset++) begin
        aged_dma_case(offset, 1, 300, gap, dma_wait);
        if (dma_wait >= wait_alone + 8)
          aged++;
        if (gap != gap_alone)
          fail($sformatf("a bank-5 load behind a bank-7 store, DMA word of bank 7 offered at %0d: its data came %0d cycles after the store's done pulse, %0d without the DMA word",
                         offset, gap, gap_alone));
      end
      $display("load of bank 5 behind a bank-7 store: %0d cycles from the store's done pulse to its data without DMA; the DMA word alone waited %0d cycles and waited its 8 more at %0d offsets",
               gap_alone, wait_alone, aged);
      if (aged == 0)
        fail("bench: at no offset did the DMA word of bank 7 wait its 8 cycles");
    endtask

    // lane conflicts, masks, strides and the wait bound of dma and scrub requests

    function vector_command_t as_load(vector_command_t command);
      command.store = 0;
      return command;
    endfunction

    task store_and_load(vector_command_t command);
      vector_queue.push_back(command);
      vector_queue.push_back(as_load(command));
      if (command.mode != 2'b00 || command.addr[4:2] != 0) begin
        vector_command_t wide;
        wide = as_load(command);
        wide.mask = 8'hff;
        vector_queue.push_back(wide);
      end
    endtask

    task run_access();
      vector_command_t command;
      int element [8];
      fill_all();

      command = strided_command(1, 100, 0, 8'hff);
      for (int l = 0; l < 8; l++)
        command.strb[4 * l +: 4] = 4'b0001 << (l % 4);
      store_and_load(command);

      command = strided_command(1, 101, 0, 8'h81);
      command.strb = {4'b0001, 24'h0, 4'b1111};
      store_and_load(command);

      command = strided_command(1, 102, 0, 8'b0110_0100);
      command.strb = {4'b0000, 4'b0100, 4'b0010, 8'h0, 4'b0010, 8'h0};
      store_and_load(command);

      for (int l = 0; l < 8; l++)
        element[l] = 310 + 3 * l;
      element[5] = element[1];
      element[3] = element[2];
      command = indexed_command(1, 15'h1234, element, 8'hff);
      command.strb[4 * 1 +: 4] = 4'b0011;
      command.strb[4 * 5 +: 4] = 4'b0110;
      command.strb[4 * 2 +: 4] = 4'b1111;
      command.strb[4 * 3 +: 4] = 4'b1000;
      store_and_load(command);

      store_and_load(strided_command(1, 512, 64, 8'hff));
      store_and_load(strided_command(1, 700, 16'h4000, 8'hff));
      store_and_load(strided_command(1, 3, -36, 8'hff));
      store_and_load(strided_command(1, 8180, 36, 8'hff));
      store_and_load(strided_command(1, 900, 5, 8'hff));
      store_and_load(strided_command(1, 950, -4, 8'hff));
      for (int l = 0; l < 8; l++)
        element[l] = (l < 4) ? 8188 + l : l;
      store_and_load(indexed_command(1, 15'h7ff0, element, 8'hff));
      store_and_load(unit_command(1, 1200, 8'h00));
      command = unit_command(1, 1208, 8'hff);
      command.strb = '0;
      store_and_load(command);
      store_and_load(strided_command(0, 1300, 0, 8'hff));
      wait_idle();

      // lanes 1 and 6 of an indexed store on one element
      for (int l = 0; l < 8; l++)
        element[l] = 1700 + 5 * l;
      element[6] = element[1];
      command = indexed_command(1, 15'h0321, element, 8'hff);
      command.strb[4 * 1 +: 4] = 4'b0001;
      command.strb[4 * 6 +: 4] = 4'b0010;
      store_and_load(command);
      store_and_load(indexed_command(1, 15'h4567, element, 8'hff));
      wait_idle();

      run_held_load();

      vector_region_first = 0;
      vector_region_count = ELEMENTS;
      vector_partial_on = 1;
      vector_store_percent = 50;
      load_ready_percent = 70;
      vector_random_on = 1;
      cycles(700);
      stop_random_traffic();
      load_ready_percent = 100;

      run_wait_bound();
      check_errors("access");
    endtask

    // the first load is held for 50 cycles with a stride-64 load, all lanes in bank 0, and a store behind it
    task run_held_load();
      longint loads_before;
      longint released;
      load_ready_percent = 0;
      vector_accepted.delete();
      loads_before = loads_checked;
      vector_queue.push_back(unit_command(0, 0, 8'hff));
      vector_queue.push_back(strided_command(0, 0, 64, 8'hff));
      vector_queue.push_back(unit_command(1, 8, 8'hff));
      while (vector_accepted.size() == 0)
        @(posedge bus.clk);
      while (bus.cycle < vector_accepted[0] + 57)
        @(posedge bus.clk);
      #(DRIVE_NS);
      if (!bus.vec_ld_valid || loads_checked != loads_before)
        fail("bench: the first load was not held with vec_ld_ready low");
      load_ready_percent = 100;
      released = bus.cycle;
      wait_idle(100);
      expect_taken("held load, stride-64 load and store", 3, vector_accepted.size());
      $display("held load: the store behind it was done %0d cycles after vec_ld_ready rose", store_done_cycle - released);
      vector_queue.push_back(unit_command(0, 8, 8'hff));
      vector_queue.push_back(strided_command(0, 0, 64, 8'hff));
      wait_idle();
    endtask

    task wait_dma_idle(int limit = 2000);
      int waited;
      waited = 0;
      while (dma_queue.size() > 0 || dma_presenting || dma_read_expected.size() > 0 || dma_write_outstanding.size() > 0) begin
        @(posedge bus.clk);
        waited++;
        if (waited > limit) begin
          fail("dma traffic did not drain");
          finish();
        end
      end
      #(DRIVE_NS);
    endtask

    int write_quiet;
    int read_quiet;

    task run_wait_bound();
      int write_worst;
      int read_worst;
      write_quiet = 0;
      read_quiet = 0;
      for (int i = 0; i < 6; i++) begin
        dma_queue.push_back(dma_command(1, 1600 + 2 * i));
        wait_dma_idle();
        if (dma_write_latency_last > write_quiet)
          write_quiet = dma_write_latency_last;
        dma_queue.push_back(dma_command(0, 1600 + 2 * i));
        wait_dma_idle();
        if (dma_read_latency_last > read_quiet)
          read_quiet = dma_read_latency_last;
      end

      reg_write(REG_SCRUB_INTERVAL, 32'h0);
      reg_write(REG_CTRL, 32'h1);
      write_worst = 0;
      read_worst = 0;
      for (int kind = 0; kind < 2; kind++) begin
        longint scrub_before;
        longint scrub_after;
        longint cycle_before;
        int beat;
        real rate;
        for (int k = 0; k < 360; k++)
          if (kind == 0)
            vector_queue.push_back(unit_command(random_below(2), 8 * k + 1, 8'hff));
          else
            vector_queue.push_back(strided_command(random_below(2), 16 * (k % 250) + (k / 250) % 2, 8, 8'hff));
        stream_first_cycle = -1;
        stream_elements = 0;
        scrub_position(scrub_before);
        cycle_before = bus.cycle;
        beat = 1024;
        while (vector_queue.size() > 40) begin
          dma_queue.push_back(dma_command(1, beat));
          wait_dma_idle();
          if (dma_write_latency_last > write_worst)
            write_worst = dma_write_latency_last;
          if (dma_write_latency_last > write_quiet + AGING_CYCLES + 1)
            fail($sformatf("dma write to beat %0d beside a %s stream was done after %0d cycles, bound %0d", beat,
                           kind == 0 ? "unaligned" : "stride-2", dma_write_latency_last, write_quiet + AGING_CYCLES + 1));
          dma_queue.push_back(dma_command(0, beat));
          wait_dma_idle();
          if (dma_read_latency_last > read_worst)
            read_worst = dma_read_latency_last;
          if (dma_read_latency_last > read_quiet + AGING_CYCLES + 1)
            fail($sformatf("dma read of beat %0d beside a %s stream returned after %0d cycles, bound %0d", beat,
                           kind == 0 ? "unaligned" : "stride-2", dma_read_latency_last, read_quiet + AGING_CYCLES + 1));
          beat = beat + 2;
        end
        wait_vector_sent();
        scrub_position(scrub_after);
        check_scrub_progress(kind == 0 ? "unaligned stream" : "stride-2 stream", scrub_before, scrub_after, bus.cycle - cycle_before);
        rate = real'(stream_elements) / real'(stream_last_cycle - stream_first_cycle + 1);
        if (kind == 0)
          $display("FIGURE unaligned_elements_per_cycle %0.3f", rate);
        else
          $display("FIGURE stride2_elements_per_cycle %0.3f", rate);
        wait_idle();
      end
      reg_write(REG_CTRL, 32'h0);
      $display("dma beside an idle vector port: write done after %0d cycles, read data after %0d", write_quiet, read_quiet);
      $display("FIGURE dma_write_wait_cycles %0d", write_worst);
      $display("FIGURE dma_read_wait_cycles %0d", read_worst);
    endtask

    // error detection, logging and counting

    task run_registers();
      logic [31:0] value;
      logic [1:0]  response;
      reg_expect(REG_ID, '1, ID_VALUE, "reset value");
      reg_expect(REG_CTRL, '1, 32'h0, "reset value");
      reg_expect(REG_SCRUB_INTERVAL, 32'h0000_ffff, 32'h0000_03ff, "reset value");
      reg_expect(REG_SCRUB_STATUS, 32'hffff_0fff, 32'h0, "reset value");
      reg_expect(REG_ECC_INJECT, 32'h8000_007f, 32'h0, "reset value");
      reg_expect(REG_ERR_STATUS, 32'h0000_1f03, 32'h0, "reset value");
      reg_expect(REG_ERR_LOG, 32'h8000_0000, 32'h0, "empty log");

      axi_read(REG_UNMAPPED, 0, value, response);
      if (response != RESP_SLVERR || value != 0)
        fail($sformatf("unmapped read answered %b with %08h", response, value));
      axi_write(REG_UNMAPPED, 32'hffff_ffff, 4'hf, 0, response);
      if (response != RESP_SLVERR)
        fail($sformatf("unmapped write answered %b", response));
      axi_write(REG_ID, 32'h0, 4'hf, 0, response);
      if (response != RESP_OKAY)
        fail($sformatf("write of ID answered %b", response));
      reg_expect(REG_ID, '1, ID_VALUE, "after a write");

      axi_write(REG_SCRUB_INTERVAL, 32'hffff_1234, 4'b0001, 0, response);
      reg_expect(REG_SCRUB_INTERVAL, 32'h0000_ffff, 32'h0000_0334, "byte 0 written alone");
      axi_write(REG_SCRUB_INTERVAL, 32'h0000_5600, 4'b0010, 1, response);
      reg_expect(REG_SCRUB_INTERVAL, 32'h0000_ffff, 32'h0000_5634, "byte 1 written alone, address first");
      axi_write(REG_SCRUB_INTERVAL, 32'h0000_03ff, 4'b0011, 2, response);
      reg_expect(REG_SCRUB_INTERVAL, 32'h0000_ffff, 32'h0000_03ff, "data first");
      axi_read(REG_ID, 3, value, response);
      if (value != ID_VALUE || response != RESP_OKAY)
        fail($sformatf("ID read with a late rready gave %08h %b", value, response));
    endtask

    // two passes at interval 0 over clean memory; the word index and the pass count read as one rising position
    task run_scrub_passes();
      logic [31:0] value;
      longint start;
      longint last_cycle;
      longint last;
      longint position;
      reg_write(REG_SCRUB_INTERVAL, 32'h0);
      reg_write(REG_CTRL, 32'h1);
      start = bus.cycle;
      last_cycle = bus.cycle;
      last = 0;
      do begin
        reg_read(REG_SCRUB_STATUS, value);
        position = longint'(value[31:16]) * WORDS + longint'(value[11:0]);
        if (position < last || position > last + (bus.cycle - last_cycle) + 8)
          fail($sformatf("SCRUB_STATUS went from position %0d to %0d (passes %0d, next word %0d) in %0d cycles", last,
                         position, value[31:16], value[11:0], bus.cycle - last_cycle));
        last = position;
        last_cycle = bus.cycle;
      end while (position < 2 * WORDS + 16 && bus.cycle - start < 3 * WORDS);
      reg_write(REG_CTRL, 32'h0);
      cycles(8);
      reg_read(REG_SCRUB_STATUS, value);
      $display("scrubber: %0d passes and next word %0d after %0d cycles", value[31:16], value[11:0], bus.cycle - start);
      if (value[31:16] != 16'd2 || value[11:0] > 12'd400)
        fail($sformatf("SCRUB_STATUS reads passes %0d, next word %0d after %0d cycles at interval 0, expected 2 passes",
                       value[31:16], value[11:0], bus.cycle - start));
      check_errors("two scrub passes over clean memory");
    endtask

    task clean(int element);
      vector_queue.push_back(lane_command(1, element, random32(), 4'hf));
      wait_idle();
    endtask

    // a test mask equal to the column of data bit j reads as a single error in bit j, so the load returns that bit
    // inverted and the write-back stores it. Each column goes to both halves of both local banks of one partition.
    task run_data_columns();
      for (int column = 0; column < 32; column++) begin
        int first;
        int element [8];
        first = 2560 + 16 * column + 2 * (column % 4);
        element = '{first, first + 1, first + 8, first + 9, first, first, first, first};

        inject_vector(model.data_column[column], indexed_command(1, 15'(4 * first), element, 8'h0f));
        vector_queue.push_back(indexed_command(0, 15'(4 * first), element, 8'h0f));
        wait_idle();
        vector_queue.push_back(indexed_command(0, 15'(4 * first), element, 8'h0f));
        check_errors($sformatf("test mask %02h, the column of data bit %0d, loaded twice", model.data_column[column],
                               column), 1);

        vector_queue.push_back(indexed_command(1, 15'(4 * first), element, 8'h0f));
      end
      wait_idle();
    endtask

    task run_errors();
      int  a;
      longint position;
      longint scrubbed;
      int  word_single;
      int  word_double;
      int  waited;
      int  planted [$];
      int  stream_base;

      run_registers();
      fill_all();
      clear_errors();
      run_scrub_passes();
      reg_write(REG_CTRL, 32'h2);

      inject_vector(7'b0000100, lane_command(1, 1000, random32(), 4'hf));
      vector_queue.push_back(lane_command(0, 1000, 0, 4'h0));
      vector_queue.push_back(lane_command(0, 1000, 0, 4'h0));
      check_errors("single error under a load", 1);

      inject_vector(7'b0000110, lane_command(1, 1010, random32(), 4'hf));
      vector_queue.push_back(lane_command(0, 1010, 0, 4'h0));
      check_errors("double error under a load", 1);
      clean(1010);

      inject_vector(7'b0100000, lane_command(1, 1020, random32(), 4'hf));
      vector_queue.push_back(lane_command(1, 1020, random32(), 4'b0010));
      vector_queue.push_back(lane_command(0, 1020, 0, 4'h0));
      check_errors("single error under a partial store", 1);

      inject_vector(7'b1000001, lane_command(1, 1030, random32(), 4'hf));
      vector_queue.push_back(lane_command(1, 1030, random32(), 4'b0100));
      wait_idle();
      cycles(30);
      vector_queue.push_back(lane_command(0, 1030, 0, 4'h0));
      check_errors("double error under a partial store", 1);
      clean(1030);
      vector_queue.push_back(lane_command(0, 1030, 0, 4'h0));
      check_errors("overwritten double error", 1);

      begin
        dma_request_t request;
        request = dma_command(1, 300);
        request.strb = 16'h000f;
        inject_dma(7'b0001000, request);
        request = dma_command(1, 300);
        request.strb = 16'h0002;
        dma_queue.push_back(request);
        dma_queue.push_back(dma_command(0, 300));
        check_errors("single error under a partial dma write", 1);

        request = dma_command(1, 301);
        request.strb = 16'h0f00;
        inject_dma(7'b0011000, request);
        request = dma_command(1, 301);
        request.strb = 16'h0400;
        dma_queue.push_back(request);
        wait_idle();
        cycles(30);
        dma_queue.push_back(dma_command(0, 301));
        check_errors("double error under a partial dma write", 1);
        dma_queue.push_back(dma_command(1, 301));
        wait_idle();
      end

      inject_vector(7'b0000001, lane_command(1, 1300, random32(), 4'hf));
      dma_queue.push_back(dma_command(0, 325));
      check_errors("single error under a dma read", 1);
      inject_vector(7'b0101000, lane_command(1, 1301, random32(), 4'hf));
      dma_queue.push_back(dma_command(0, 325));
      check_errors("double error under a dma read", 1);
      clean(1301);

      inject_vector(7'b1100000, unit_command(1, 1400, 8'hff));
      vector_queue.push_back(unit_command(0, 1400, 8'hff));
      check_errors("eight double errors in one load", 1);
      vector_queue.push_back(unit_command(1, 1400, 8'hff));
      inject_vector(7'b0010000, unit_command(1, 1408, 8'hff));
      vector_queue.push_back(unit_command(0, 1408, 8'hff));
      check_errors("eight single errors in one load", 1);
      vector_queue.push_back(unit_command(0, 1408, 8'hff));
      check_errors("eight corrected elements read again", 1);

      inject_vector(7'b0000010, lane_command(1, 1500, random32(), 4'hf));
      vector_queue.push_back(lane_command(0, 1500, 0, 4'h0));
      vector_queue.push_back(unit_command(0, 1497, 8'hff));
      vector_queue.push_back(strided_command(0, 1500, 0, 8'hff));
      check_errors("overlapping loads over one single error", 1);

      inject_vector(7'b0001000, lane_command(1, 1600, random32(), 4'hf));
      inject_vector(7'b1000100, lane_command(1, 1603, random32(), 4'hf));
      vector_queue.push_back(unit_command(0, 1600, 8'hff));
      check_errors("single and double error in one cycle", 1, 1);
      clean(1603);

      // masked lanes right behind a load whose lane 5 faults
      inject_vector(7'b0000110, lane_command(1, 1805, random32(), 4'hf));
      vector_accepted.delete();
      vector_queue.push_back(unit_command(0, 1800, 8'hff));
      vector_queue.push_back(unit_command(0, 1808, 8'h1f));
      vector_queue.push_back(unit_command(0, 1816, 8'h00));
      vector_queue.push_back(unit_command(0, 1824, 8'hff));
      wait_idle();
      expect_taken("loads behind a fault", 4, vector_accepted.size());
      if (vector_accepted.size() == 4) begin
        expect_distance("the load with mask 1f", vector_accepted[0], vector_accepted[1], 1);
        expect_distance("the load with no lane enabled", vector_accepted[1], vector_accepted[2], 1);
      end
      check_errors("masked lanes behind a faulting load", 1);
      clean(1805);

      // two loads of one word two cycles apart over a single error in half 1
      inject_vector(7'b0001000, lane_command(1, 1841, random32(), 4'hf));
      vector_accepted.delete();
      vector_queue.push_back(unit_command(0, 1840, 8'h03));
      wait_vector_sent();
      vector_not_before = vector_accepted[0] + 2;
      vector_queue.push_back(unit_command(0, 1840, 8'h03));
      wait_idle();
      expect_taken("two loads of one word", 2, vector_accepted.size());
      if (vector_accepted.size() == 2)
        expect_distance("the second load of the word", vector_accepted[0], vector_accepted[1], 2);
      check_errors("two loads of one word two cycles apart", 1);

      // the same over both halves of every bank, one and two cycles apart
      for (int group = 0; group < 4; group++) begin
        int first;
        int distance;
        first = 1856 + 8 * group;
        distance = 1 + group / 2;
        inject_vector(7'b0000100, unit_command(1, first, 8'hff));
        vector_accepted.delete();
        vector_queue.push_back(unit_command(0, first, 8'hff));
        if (distance == 2) begin
          wait_vector_sent();
          vector_not_before = vector_accepted[0] + 2;
        end
        vector_queue.push_back(unit_command(0, first, 8'hff));
        wait_idle();
        expect_taken("two loads of four words", 2, vector_accepted.size());
        if (vector_accepted.size() == 2)
          expect_distance("the second load of the four words", vector_accepted[0], vector_accepted[1], distance);
        check_errors($sformatf("two loads of banks %0d to %0d %0d cycles apart", 4 * (group % 2), 4 * (group % 2) + 3,
                               distance), 1);
      end

      // store lanes with no strobe set make no access, so the single errors under them stay unreported
      for (int parity = 0; parity < 2; parity++) begin
        vector_command_t command;
        inject_vector(7'b0100000, unit_command(1, 1888, 8'hff));
        command = unit_command(1, 1888, 8'hff);
        for (int l = parity; l < 8; l += 2)
          command.strb[4 * l +: 4] = 4'b0000;
        vector_queue.push_back(command);
        check_errors($sformatf("single errors under store lanes with no strobe, lanes %0d, %0d, %0d and %0d", parity,
                               parity + 2, parity + 4, parity + 6), 1);
      end
      vector_queue.push_back(unit_command(0, 1888, 8'hff));
      check_errors("loads of the elements under lanes with no strobe", 1);

      run_data_columns();

      scrub_position(position);
      word_single = int'((position + 40) % WORDS);
      word_double = int'((position + 90) % WORDS);
      inject_vector(7'b0100000, lane_command(1, 2 * word_single, random32(), 4'hf));
      inject_vector(7'b0100100, lane_command(1, 2 * word_double + 1, random32(), 4'hf));
      reg_write(REG_SCRUB_INTERVAL, 32'h0);
      reg_write(REG_CTRL, 32'h3);
      waited = 0;
      do begin
        scrub_position(scrubbed);
        waited++;
      end while (scrubbed < position + 160 && waited < 400);
      reg_write(REG_CTRL, 32'h2);
      cycles(20);
      scrub_position(scrubbed);
      if (scrubbed < position + 160)
        fail($sformatf("scrubber moved from word %0d to %0d only", position, scrubbed));
      for (longint w = position; w < scrubbed; w++)
        model.scrub_word(int'(w % WORDS));
      check_errors("scrub reads", 1);
      vector_queue.push_back(lane_command(0, 2 * word_single, 0, 4'h0));
      vector_queue.push_back(lane_command(0, 2 * word_double + 1, 0, 4'h0));
      check_errors("loads after the scrub", 1);
      clean(2 * word_double + 1);

      // scrub reads beside a load stream from byte 20 of each 32, whose loads all read bank 2, over a single
      // error in 15 bank-2 words of the scrubbed window (the log holds 16 records). A scrub read that a bank
      // drops for a load shows as a missing corrected error.
      scrub_position(position);
      planted.delete();
      for (longint w = position + 40; w < position + 160; w++)
        if (w % 8 == 2) begin
          inject_vector(7'b0000001, lane_command(1, int'(2 * (w % WORDS)), random32(), 4'hf));
          planted.push_back(int'(2 * (w % WORDS)));
        end
      stream_base = int'(2 * (((position + WORDS / 2) % WORDS) & ~longint'(7))) + 5;
      reg_write(REG_SCRUB_INTERVAL, 32'h0);
      reg_write(REG_CTRL, 32'h3);
      for (int command = 0; command < 512; command++)
        vector_queue.push_back(unit_command(0, (stream_base + 8 * (command % 16)) % (2 * WORDS), 8'hff));
      waited = 0;
      do begin
        scrub_position(scrubbed);
        waited++;
      end while (scrubbed < position + 180 && waited < 400);
      reg_write(REG_CTRL, 32'h2);
      wait_idle();
      cycles(20);
      scrub_position(scrubbed);
      if (scrubbed < position + 180)
        fail($sformatf("scrubber beside the load stream moved from word %0d to %0d only", position, scrubbed));
      for (longint w = position; w < scrubbed; w++)
        model.scrub_word(int'(w % WORDS));
      check_errors("scrub reads beside a load stream on bank 2", 1);
      foreach (planted[i])
        clean(planted[i]);
      reg_write(REG_CTRL, 32'h0);
    endtask

    // read-modify-write window, dma back-pressure and write-back races

    // a read-modify-write closes its bank at the three edges after its read, also when its write is suppressed,
    // so a load of the bank one cycle behind it issues three edges late
    task partial_store_then_load(int stored, int loaded, string what);
      vector_accepted.delete();
      load_latency_max = 0;
      vector_queue.push_back(lane_command(1, stored, random32(), 4'b0010));
      vector_queue.push_back(lane_command(0, loaded, 0, 4'h0));
      wait_idle();
      expect_taken(what, 2, vector_accepted.size());
      if (vector_accepted.size() == 2)
        expect_distance({what, ": the load behind the partial store"}, vector_accepted[0], vector_accepted[1], 1);
      if (load_latency_max != 10)
        fail($sformatf("%s: the load returned after %0d cycles, 7 plus 3 of the closed bank expected", what, load_latency_max));
    endtask

    task run_hazards();
      fill_memory(0, 2048, 512, 256);

      for (int i = 0; i < 24; i++) begin
        int x;
        int element [8];
        vector_command_t command;
        x = 2 * (37 + 16 * i + (i % 8));
        vector_queue.push_back(lane_command(1, x, random32(), 4'b0001));
        vector_queue.push_back(lane_command(1, x, random32(), 4'b0010));
        vector_queue.push_back(unit_command(0, x, 8'h03));
        vector_queue.push_back(lane_command(1, x + 1, random32(), 4'b1000));
        vector_queue.push_back(lane_command(1, x, random32(), 4'b0100));
        vector_queue.push_back(unit_command(0, x, 8'h03));
        command = strided_command(1, x, 0, 8'h82);
        command.strb = {4'b0100, 20'h0, 4'b0100, 4'h0};
        vector_queue.push_back(command);
        for (int l = 0; l < 8; l++)
          element[l] = x + (l % 2);
        command = indexed_command(1, 15'(random32()), element, 8'h03);
        command.strb = {24'h0, 4'b0011, 4'b1100};
        vector_queue.push_back(command);
        vector_queue.push_back(unit_command(0, x, 8'h03));
        vector_queue.push_back(lane_command(1, x, random32(), 4'b1111));
        vector_queue.push_back(lane_command(1, x, random32(), 4'b0001));
        vector_queue.push_back(lane_command(1, x + 1, random32(), 4'b0110));
        vector_queue.push_back(unit_command(0, x, 8'h03));
      end
      for (int i = 0; i < 8; i++) begin
        dma_request_t request;
        int beat;
        beat = 600 + 3 * i;
        request = dma_command(1, beat);
        request.strb = 16'h0001;
        dma_queue.push_back(request);
        request = dma_command(1, beat);
        request.strb = 16'h0012;
        dma_queue.push_back(request);
        dma_queue.push_back(dma_command(0, beat));
        request = dma_command(1, beat);
        request.strb = 16'h8f40;
        dma_queue.push_back(request);
        dma_queue.push_back(dma_command(0, beat));
      end
      wait_idle();

      clear_errors();
      for (int g = 0; g < 4; g++)
        inject_vector(7'b0000001 << g, unit_command(1, 2048 + 64 * g, 8'hff));
      dma_ready_percent = 0;
      for (int g = 0; g < 4; g++)
        for (int k = 0; k < 5; k++)
          dma_queue.push_back(dma_command(0, 512 + 16 * g + k));
      cycles(60);
      $display("dma reads accepted while dma_rsp_ready was held low: %0d", dma_outstanding_max);
      dma_ready_percent = 40;
      wait_idle();
      dma_ready_percent = 100;
      check_errors("dma reads with write-backs under back-pressure");
      for (int g = 0; g < 4; g++)
        dma_queue.push_back(dma_command(0, 512 + 16 * g));
      check_errors("dma reads after the write-backs");

      for (int gap = 0; gap < 4; gap++) begin
        int x;
        x = 400 + 16 * gap;
        inject_vector(7'b0000100, lane_command(1, x, random32(), 4'hf));
        vector_queue.push_back(lane_command(0, x, 0, 4'h0));
        if (gap > 0) begin
          wait_vector_sent();
          cycles(gap - 1);
        end
        vector_queue.push_back(lane_command(1, x, random32(), 4'hf));
        vector_queue.push_back(unit_command(0, x, 8'h03));
        wait_idle();
        cycles(20);
      end
      inject_vector(7'b0010000, lane_command(1, 600, random32(), 4'hf));
      vector_queue.push_back(lane_command(0, 600, 0, 4'h0));
      vector_queue.push_back(lane_command(1, 601, random32(), 4'hf));
      vector_queue.push_back(unit_command(0, 600, 8'h03));
      wait_idle();
      cycles(20);
      inject_vector(7'b1000000, lane_command(1, 700, random32(), 4'hf));
      vector_queue.push_back(lane_command(0, 700, 0, 4'h0));
      vector_queue.push_back(lane_command(1, 700, random32(), 4'b0100));
      vector_queue.push_back(unit_command(0, 700, 8'h03));
      check_errors("stores between a corrected read and its write-back");

      // partial store to byte 1, then a load in the next cycle
      partial_store_then_load(1500, 1500, "partial store and load");

      // the same over a double error in every bank, the load on the other half of the word
      inject_vector(7'b0000011, strided_command(1, 1920, 8, 8'hff));
      for (int b = 0; b < 8; b++)
        partial_store_then_load(1920 + 2 * b, 1921 + 2 * b, $sformatf("partial store over a double error in bank %0d", b));
      check_errors("partial stores over double errors");
      vector_queue.push_back(strided_command(1, 1920, 8, 8'hff));
      wait_idle();

      // partial stores to byte 0 and byte 1 in consecutive cycles
      vector_accepted.delete();
      vector_queue.push_back(lane_command(1, 1510, random32(), 4'b0001));
      vector_queue.push_back(lane_command(1, 1510, random32(), 4'b0010));
      wait_idle();
      expect_taken("two partial stores", 2, vector_accepted.size());
      if (vector_accepted.size() == 2)
        expect_distance("the store to byte 1", vector_accepted[0], vector_accepted[1], 1);
      vector_queue.push_back(lane_command(0, 1510, 0, 4'h0));
      wait_idle();

      // a full store right behind a load that corrects, then loads before and after the write-back
      inject_vector(7'b0000100, lane_command(1, 1520, random32(), 4'hf));
      vector_accepted.delete();
      vector_queue.push_back(lane_command(0, 1520, 0, 4'h0));
      vector_queue.push_back(lane_command(1, 1520, random32(), 4'hf));
      vector_queue.push_back(lane_command(0, 1520, 0, 4'h0));
      wait_idle();
      expect_taken("load, full store and load", 3, vector_accepted.size());
      if (vector_accepted.size() == 3)
        expect_distance("the full store behind the load", vector_accepted[0], vector_accepted[1], 1);
      cycles(20);
      vector_queue.push_back(lane_command(0, 1520, 0, 4'h0));
      check_errors("full store right behind a corrected load");
    endtask

    // resets alone in mid-traffic

    task start_region_traffic(int first, int count, int first_beat, int beats);
      vector_region_first = first;
      vector_region_count = count;
      vector_partial_on = 1;
      vector_store_percent = 50;
      vector_idle_percent = 0;
      dma_region_first_beat = first_beat;
      dma_region_beats = beats;
      dma_partial_on = 1;
      dma_write_percent = 50;
      dma_idle_percent = 0;
      load_ready_percent = 80;
      dma_ready_percent = 80;
      vector_random_on = 1;
      dma_random_on = 1;
    endtask

    task stop_region_traffic();
      stop_random_traffic();
      load_ready_percent = 100;
      dma_ready_percent = 100;
    endtask

    task run_reset_core();
      logic [31:0] value;
      fill_memory(0, 2048, 512, 256);
      reg_write(REG_SCRUB_INTERVAL, 32'h55);
      for (int round = 0; round < 3; round++) begin
        start_region_traffic(0, 2048, 512, 256);
        cycles(200 + random_below(100));
        #(2.3 + 0.7 * round);
        bus.rst_n = 1'b0;
        repeat (3) @(posedge bus.clk);
        #(DRIVE_NS);
        core_reset_acted();
        core_quiet = 1;
        fork
          reg_expect(REG_SCRUB_INTERVAL, 32'h0000_ffff, 32'h55, "during the core reset");
          cycles(12);
        join
        #(1.7 * (round + 1));
        bus.rst_n = 1'b1;
        @(posedge bus.clk);
        @(posedge bus.clk);
        core_quiet = 0;
        wait_ports_open(8, "after the core reset");
        cycles(150);
      end
      stop_region_traffic();
      read_back(0, 2048);
      read_back_dma(512, 256);
      read_back(0, 2048);
      read_back_dma(512, 256);
      reg_expect(REG_SCRUB_INTERVAL, 32'h0000_ffff, 32'h55, "after the core resets");
      check_errors("core resets");
    endtask

    task ctl_edges(int count);
      repeat (count) begin
        ctl_sample();
        @(posedge bus.clk);
      end
      #(DRIVE_NS);
    endtask

    task run_reset_control();
      longint position;
      longint stopped;
      longint later;
      logic [31:0] status;
      logic [31:0] counts;
      logic [31:0] control;
      int x;
      int first;

      fill_all();
      scrub_position(position);
      x = 2 * int'((position + 2048) % WORDS) + 1;
      first = (x >= 4096) ? 0 : 4096;
      clear_errors();
      inject_vector(7'b0000011, lane_command(1, x, random32(), 4'hf));
      reg_write(REG_SCRUB_INTERVAL, 32'h0);
      reg_write(REG_CTRL, 32'h3);
      vector_queue.push_back(lane_command(0, x, 0, 4'h0));
      wait_idle();
      cycles(60);
      if (!bus.err_irq)
        fail("err_irq low with a record in the log");

      start_region_traffic(first, 2048, first / 4, 512);
      cycles(200);
      stop_random_traffic();
      vector_store_percent = 0;
      dma_write_percent = 0;
      vector_random_on = 1;
      dma_random_on = 1;
      reg_write(REG_ECC_INJECT, 32'h0000_0003);
      cycles(50);

      #(3.1);
      bus.ctl_rst_n = 1'b0;
      ctl_edges(2);
      ctl_quiet = 1;
      vector_queue.push_back(lane_command(0, x, 0, 4'h0));
      fork
        begin
          logic [1:0] response;
          axi_read(REG_CTRL, 0, control, response);
          if (response != RESP_OKAY)
            fail($sformatf("CTRL read across the control reset answered %b", response));
        end
        begin
          cycles(30);
          #(2.9);
          bus.ctl_rst_n = 1'b1;
          ctl_edges(2);
          ctl_quiet = 0;
        end
      join
      if (control != 32'h0)
        fail($sformatf("CTRL reads %08h after the control reset", control));
      reg_expect(REG_SCRUB_INTERVAL, 32'h0000_ffff, 32'h0000_03ff, "after the control reset");
      reg_expect(REG_ECC_INJECT, 32'h8000_007f, 32'h0, "after the control reset");
      cycles(10);
      if (bus.err_irq)
        fail("err_irq high after the control reset cleared irq_enable");
      scrub_position(stopped);
      cycles(200);
      scrub_position(later);
      if (later != stopped)
        fail($sformatf("scrubber moved from %0d to %0d after the control reset", stopped, later));

      stop_random_traffic();
      start_region_traffic(first, 2048, first / 4, 512);
      cycles(300);
      stop_region_traffic();
      read_back(first, 2048);
      cycles(40);

      drain_log(status, counts);
      if (counts != 32'h0002_0000)
        fail($sformatf("ERR_COUNT reads %08h after the control reset, expected two uncorrectable", counts));
      if (log_records.size() != 1 || log_records[0].kind != KIND_READ_DOUBLE || log_records[0].source != SOURCE_VECTOR
          || int'(log_records[0].element) != x)
        fail($sformatf("log after the control reset holds %0d records, expected the load of element %0d made during the reset",
                       log_records.size(), x));
      if (status[1])
        fail("overflow set after the control reset");
      model.events.delete();
      clean(x);
      clear_errors();
    endtask

    // resets one clk edge long

    longint reset_edge_cycle;

    // rst_n falls fall_ns after clk edge n and rises rise_ns after edge n + edges, so it is low at exactly that
    // many rising edges. The ports are then in reset from edge n + 3 to edge n + edges + 3.
    task pulse_core_reset(int edges, real fall_ns, real rise_ns);
      fork
        begin
          @(posedge bus.clk);
          #(fall_ns);
          bus.rst_n = 1'b0;
          reset_edge_cycle = bus.cycle + 1;
          repeat (edges) @(posedge bus.clk);
          #(rise_ns);
          bus.rst_n = 1'b1;
        end
        begin
          // a design that resets its ports one edge earlier may withdraw held data there
          repeat (3) @(posedge bus.clk);
          #(DRIVE_NS);
          load_held = 0;
          response_held = 0;
          @(posedge bus.clk);
          #(DRIVE_NS);
          core_reset_acted();
          core_quiet = 1;
          repeat (edges) @(posedge bus.clk);
          #(DRIVE_NS);
          core_quiet = 0;
        end
      join
    endtask

    // stride 64 bytes puts all eight lanes of a command on one bank, and partial strobes make each store lane a
    // read-modify-write
    task queue_bank_stride(int bank, int pairs);
      for (int k = 0; k < pairs; k++) begin
        vector_command_t command;
        command = strided_command(1, 16 * random_below(121) + 2 * bank + random_below(2), 64, 8'hff);
        for (int l = 0; l < 8; l++)
          command.strb[4 * l +: 4] = 4'(1 + random_below(14));
        vector_queue.push_back(command);
        vector_queue.push_back(strided_command(0, 16 * random_below(121) + 2 * bank + random_below(2), 64, 8'hff));
      end
    endtask

    task wait_served(string what, int limit);
      int waited;
      longint loads_before;
      longint stores_before;
      waited = 0;
      loads_before = loads_checked;
      stores_before = stores_done;
      while (!traffic_idle()) begin
        @(posedge bus.clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: the ports stopped serving, %0d loads and %0d stores returned in %0d cycles, still %0d commands queued, %0d loads, %0d stores, %0d dma reads and %0d dma writes outstanding",
                         what, loads_checked - loads_before, stores_done - stores_before, limit,
                         vector_queue.size() + dma_queue.size(), load_expected.size(), store_outstanding.size(),
                         dma_read_expected.size(), dma_write_outstanding.size()));
          finish();
        end
      end
      #(DRIVE_NS);
    endtask

    task run_short_core_reset();
      logic [63:0] captured;
      logic [17:0] status;
      longint start;
      fill_memory(0, 2048, 512, 256);

      // a two-edge pulse first, then one-edge pulses at both halves of the cycle and both control clock phases
      for (int round = 0; round < 5; round++) begin
        int     edges;
        real    fall_ns;
        real    rise_ns;
        int     bank;
        string  edge_count;
        string  what;
        edges = (round == 0) ? 2 : 1;
        fall_ns = (round % 2 == 0) ? 2.3 : 6.1;
        rise_ns = (round % 2 == 0) ? 2.9 : 6.7;
        bank = random_below(8);
        start_region_traffic(0, 2048, 512, 256);
        vector_aligned_only = 1;
        cycles(150 + random_below(200));

        ctl_sample();
        if (round == 2 || round == 3)
          @(posedge bus.clk);
        pulse_core_reset(edges, fall_ns, rise_ns);
        if (edges == 1)
          edge_count = "one clk edge";
        else
          edge_count = $sformatf("%0d clk edges", edges);
        what = $sformatf("after rst_n was low at %s from cycle %0d", edge_count, reset_edge_cycle);
        $display("short core reset: rst_n low at %s from cycle %0d, falling %0.1f ns and rising %0.1f ns after an edge",
                 edge_count, reset_edge_cycle, fall_ns, rise_ns);
        vector_random_on = 0;
        dma_random_on = 0;
        vector_aligned_only = 0;
        wait_ports_open(40, what);

        queue_bank_stride(bank, 64);
        wait_served($sformatf("%s, stride-64 partial stores and loads on bank %0d", what, bank), 8000);
        stop_region_traffic();
        read_back(0, 2048);
        read_back_dma(512, 256);
      end
      check_errors("short core resets");

      // the datapath must be idle again for a memory test to start
      watchdog_cycles = bus.cycle + MBIST_LIMIT + 10000;
      tap_ir(IR_MBIST_CTRL);
      bist_action = 1;
      tap_dr(64'h1, 2, captured);
      start = bus.cycle;
      tap_dr(64'h0, 2, captured);
      tap_ir(IR_MBIST_STATUS);
      wait_bist(start, status);
      if (status[1])
        mbist_status(status);
      // a test that never starts keeps the ports closed, so nothing after it can run
      if (!status[0] || status[1] || status[17:2] != 0) begin
        fail($sformatf("memory bist after the short core resets: MBIST_STATUS %05h after %0d cycles, expected done",
                       status, bus.cycle - start));
        finish();
      end else begin
        if (bist_action != 0) begin
          fail("memory bist after the short core resets: the ports did not close and reopen");
          bist_action = 0;
          model.bist_complete();
        end
        read_back(0, 2048);
        read_back_dma(512, 256);
        check_errors("after the memory bist");
      end
    endtask

    // one corrected record in the log and every control register away from its reset value
    task set_control_state(int element);
      logic [31:0] value;
      reg_write(REG_ECC_INJECT, 32'h0);
      for (int i = 0; i < 20; i++) begin
        reg_read(REG_ERR_LOG, value);
        if (!value[31])
          break;
      end
      reg_write(REG_CTRL, 32'h0);
      clear_errors();
      inject_vector(7'b0000100, lane_command(1, element, random32(), 4'hf));
      vector_queue.push_back(lane_command(0, element, 0, 4'h0));
      wait_idle();
      cycles(40);
      model.events.delete();
      reg_write(REG_CTRL, 32'h3);
      reg_write(REG_SCRUB_INTERVAL, 32'h25);
      reg_write(REG_ECC_INJECT, 32'h41);
      reg_expect(REG_CTRL, '1, 32'h3, "before the control reset");
      reg_expect(REG_SCRUB_INTERVAL, '1, 32'h25, "before the control reset");
      reg_expect(REG_ECC_INJECT, '1, 32'h8000_0041, "before the control reset");
      reg_expect(REG_ERR_STATUS, '1, 32'h101, "before the control reset");
      reg_expect(REG_ERR_COUNT, '1, 32'h1, "before the control reset");
      cycles(10);
    endtask

    // ctl_rst_n falls fall_ns after a clk edge and rises rise_ns after the next one, which is a ctl_clk edge or not
    task pulse_control_reset(bit on_control_edge, real fall_ns, real rise_ns);
      ctl_sample();
      @(posedge bus.clk);
      if (on_control_edge)
        @(posedge bus.clk);
      #(fall_ns);
      bus.ctl_rst_n = 1'b0;
      @(posedge bus.clk);
      #(rise_ns);
      bus.ctl_rst_n = 1'b1;
    endtask

    // the control domain resets as a whole or not at all
    task check_control_state(string what, bit must_reset);
      logic [31:0] control;
      logic [31:0] interval;
      logic [31:0] inject;
      logic [31:0] status;
      logic [31:0] counts;
      bit kept;
      bit cleared;
      string outcome;
      ctl_edges(8);
      reg_read(REG_CTRL, control);
      reg_read(REG_SCRUB_INTERVAL, interval);
      reg_read(REG_ECC_INJECT, inject);
      reg_read(REG_ERR_STATUS, status);
      reg_read(REG_ERR_COUNT, counts);
      kept = control == 32'h3 && interval == 32'h25 && inject == 32'h8000_0041 && status == 32'h101;
      cleared = control == 32'h0 && interval == 32'h3ff && inject == 32'h0 && status == 32'h0;
      if (kept)
        outcome = "all kept";
      else if (cleared)
        outcome = "all at reset";
      else
        outcome = "mixed";
      $display("%s: CTRL %08h, SCRUB_INTERVAL %08h, ECC_INJECT %08h, ERR_STATUS %08h, %s", what, control, interval,
               inject, status, outcome);
      if (!kept && !cleared)
        fail($sformatf("%s: the control registers and log reset in part, CTRL %08h, SCRUB_INTERVAL %08h, ECC_INJECT %08h and ERR_STATUS %08h, expected all at reset (0, 3ff, 0, 0) or all kept (3, 25, 80000041, 101)",
                       what, control, interval, inject, status));
      else if (must_reset && !cleared)
        fail($sformatf("%s: the control registers and log were kept through a long ctl_rst_n", what));
      if (counts != 32'h1)
        fail($sformatf("%s: ERR_COUNT reads %08h, the counters are kept with one corrected error", what, counts));
      if ((kept || cleared) && bus.err_irq != kept)
        fail($sformatf("%s: err_irq is %b with irq_enable %b and %0d log entries", what, bus.err_irq, control[1],
                       status[12:8]));
      reg_write(REG_ECC_INJECT, 32'h0);
    endtask

    task run_short_control_reset();
      fill_all();

      set_control_state(1000);
      pulse_control_reset(0, 2.3, 2.9);
      check_control_state("ctl_rst_n low at one clk edge without a ctl_clk edge", 0);

      set_control_state(1010);
      pulse_control_reset(1, 2.3, 2.9);
      check_control_state("ctl_rst_n low at one clk edge with a ctl_clk edge", 0);

      set_control_state(1020);
      pulse_control_reset(0, 6.1, 6.7);
      check_control_state("ctl_rst_n low at one clk edge without a ctl_clk edge, late in the cycle", 0);

      set_control_state(1030);
      #(3.1);
      bus.ctl_rst_n = 1'b0;
      ctl_edges(2);
      ctl_quiet = 1;
      cycles(30);
      #(2.9);
      bus.ctl_rst_n = 1'b1;
      ctl_edges(2);
      ctl_quiet = 0;
      check_control_state("ctl_rst_n low for 30 clk cycles", 1);

      clear_errors();
      vector_queue.push_back(unit_command(0, 1000, 8'hff));
      vector_queue.push_back(unit_command(0, 1024, 8'hff));
      check_errors("after the short control resets");
    endtask

    task run_reset_tap();
      logic [17:0] status;
      logic [63:0] captured;
      bit scan_done;
      fill_memory(0, 2048, 512, 256);
      check_idcode("after reset");
      check_bypass();
      ports_closed_longest = 0;
      start_region_traffic(0, 2048, 512, 256);
      cycles(100);

      tap_ir(IR_BYPASS);
      scan_done = 0;
      fork
        begin
          tap_dr({random32(), random32()}, 64, captured);
          scan_done = 1;
        end
        begin
          #(2013.1);
          if (scan_done)
            fail("bench: trst_n was not asserted during the scan");
          bus.trst_n = 1'b0;
        end
      join
      #(230.0);
      bus.trst_n = 1'b1;
      tap_at_reset = 1;
      check_idcode("first cycle after trst_n");
      check_bypass();
      tap_ir(IR_MBIST_STATUS);
      mbist_status(status);
      if (status[1:0] != 2'b00)
        fail($sformatf("MBIST_STATUS %05h after trst_n with no test started", status));
      cycles(100);
      stop_region_traffic();
      if (ports_closed_longest > 40)
        fail($sformatf("ports closed for %0d cycles around trst_n", ports_closed_longest));
      read_back(0, 2048);
      read_back_dma(512, 256);
      check_errors("tap reset");
    endtask

    // memory bist through the tap

    task wait_bist(longint start, output logic [17:0] status);
      do begin
        mbist_status(status);
      end while (!status[0] && bus.cycle - start < MBIST_LIMIT + 2000);
    endtask

    task abort_run(int how);
      logic [63:0] captured;
      logic [17:0] status;
      longint aborted;
      int waited;
      stop_region_traffic();
      tap_ir(IR_MBIST_CTRL);
      bist_action = 2;
      tap_dr(64'h1, 2, captured);
      tap_dr(64'h0, 2, captured);
      waited = 0;
      while (ports_closed_run < 100 && waited < 2000) begin
        @(posedge bus.clk);
        waited++;
      end
      if (ports_closed_run < 100)
        fail("ports did not close for the second test");
      for (int k = 0; k < 32; k++)
        vector_queue.push_back(unit_command(1, 8 * k, 8'hff));
      for (int k = 0; k < 32; k++)
        vector_queue.push_back(unit_command(0, 8 * k, 8'hff));
      for (int k = 0; k < 8; k++)
        dma_queue.push_back(dma_command(1, 200 + k));
      for (int k = 0; k < 8; k++)
        dma_queue.push_back(dma_command(0, 200 + k));
      cycles(2000);
      if (how == 0) begin
        #(3.7);
        bus.trst_n = 1'b0;
        aborted = bus.cycle;
        #(300.0);
        bus.trst_n = 1'b1;
        tap_at_reset = 1;
      end else begin
        tap_dr(64'h2, 2, captured);
        aborted = bus.cycle;
        tap_dr(64'h0, 2, captured);
      end
      waited = 0;
      while (bist_action != 0 && waited < 3000) begin
        @(posedge bus.clk);
        waited++;
      end
      if (bist_action != 0) begin
        fail("ports did not reopen after the abort");
        bist_action = 0;
        model.forget_all();
      end else begin
        $display("FIGURE mbist_abort_cycles %0d", ports_reopened_cycle - aborted);
        if (ports_reopened_cycle - aborted > 64)
          fail($sformatf("abort took %0d cycles to reopen the ports", ports_reopened_cycle - aborted));
      end
      wait_idle();
      if (how == 0)
        check_idcode("after trst_n ended the test");
      tap_ir(IR_MBIST_STATUS);
      mbist_status(status);
      if (status[1])
        fail("MBIST_STATUS shows running after the abort");
    endtask

    task run_bist();
      logic [63:0] captured;
      logic [17:0] status;
      longint start;
      check_idcode("after reset");
      check_bypass();
      fill_all();
      reg_write(REG_SCRUB_INTERVAL, 32'h0);
      reg_write(REG_CTRL, 32'h1);
      start_region_traffic(0, 2048, 1024, 512);
      cycles(300);

      tap_ir(IR_MBIST_CTRL);
      bist_action = 1;
      ports_closed_longest = 0;
      tap_dr(64'h1, 2, captured);
      start = bus.cycle;
      tap_dr(64'h0, 2, captured);
      vector_random_on = 0;
      dma_random_on = 0;
      tap_ir(IR_MBIST_STATUS);
      wait_bist(start, status);
      // done rises a cycle before running falls, so one capture may show both
      if (status[1])
        mbist_status(status);
      if (!status[0])
        fail($sformatf("memory bist not done after %0d cycles", bus.cycle - start));
      if (status[17:2] != 0)
        fail($sformatf("memory bist fail bits %04h", status[17:2]));
      if (status[1])
        fail("memory bist shows running after done");
      if (bist_action != 0) begin
        fail($sformatf("ports did not close and reopen around the test, longest closure %0d cycles", ports_closed_longest));
        bist_action = 0;
        model.bist_complete();
      end else begin
        $display("FIGURE mbist_cycles %0d", ports_reopened_cycle - start);
        if (ports_reopened_cycle - start > MBIST_LIMIT)
          fail($sformatf("memory bist took %0d cycles", ports_reopened_cycle - start));
      end
      stop_region_traffic();
      read_back(0, ELEMENTS);
      check_errors("after the memory bist");

      start_region_traffic(0, 2048, 1024, 512);
      cycles(300);
      stop_region_traffic();
      reg_write(REG_CTRL, 32'h0);
      abort_run(0);
      abort_run(1);
      start_region_traffic(0, 256, 200, 8);
      cycles(200);
      stop_region_traffic();
      check_errors("after the aborted tests");
    endtask

    // order between the ports and random traffic

    task wait_dma_presented();
      while (dma_queue.size() > 0)
        @(negedge bus.clk);
    endtask

    task wait_vector_presented();
      while (vector_queue.size() > 0)
        @(negedge bus.clk);
    endtask

    task run_ordering();
      fill_all();
      reg_write(REG_SCRUB_INTERVAL, 32'h3);
      reg_write(REG_CTRL, 32'h1);

      for (int i = 0; i < 16; i++) begin
        int beat;
        beat = 100 + 7 * i;
        dma_queue.push_back(dma_command(1, beat));
        wait_dma_presented();
        vector_accepted.delete();
        vector_queue.push_back(unit_command(0, 4 * beat, 8'h0f));
        wait_idle();
        expect_taken("load behind a dma write", 1, vector_accepted.size());
        if (vector_accepted.size() == 1)
          expect_distance("the load behind dma_wr_done", dma_write_done_cycle, vector_accepted[0], 1);
        vector_queue.push_back(unit_command(1, 8 * (300 + i), 8'hff));
        wait_vector_presented();
        dma_accepted.delete();
        dma_queue.push_back(dma_command(0, 2 * (300 + i)));
        dma_queue.push_back(dma_command(0, 2 * (300 + i) + 1));
        wait_idle();
        if (dma_accepted.size() == 2)
          expect_distance("the dma read behind vec_st_done", store_done_cycle, dma_accepted[0], 1);
        else
          fail($sformatf("bench: %0d dma reads taken behind the store, 2 expected", dma_accepted.size()));
        vector_queue.push_back(unit_command(1, 8 * (400 + i), 8'hff));
        wait_vector_presented();
        dma_queue.push_back(dma_command(1, 2 * (400 + i)));
        wait_dma_presented();
        vector_queue.push_back(unit_command(0, 8 * (400 + i), 8'hff));
        wait_idle();
      end

      start_region_traffic(0, 512, 0, 128);
      vector_idle_percent = 10;
      dma_idle_percent = 10;
      load_ready_percent = 75;
      dma_ready_percent = 75;
      cycles(1500);
      stop_region_traffic();
      read_back(0, 512);
      read_back_dma(0, 128);
      reg_write(REG_CTRL, 32'h0);
      check_errors("ordering");
    endtask

    // counters, log loss and ERR_CLEAR

    // the double-error counter counts every uncorrectable read up to 0xffff and then holds it. Eight elements in
    // banks 0 to 3 and eight in banks 4 to 7 hold double errors under aligned loads, and one beat in each bank pair
    // under dma reads, so up to twelve events come in one cycle. The log and its collector fill up, later doubles
    // on a bank half that already holds an unlogged one are lost, and the overflow bit rises.
    task run_counters();
      logic [31:0] value;
      logic [31:0] status;
      logic [31:0] counts;
      logic [1:0]  response;
      int          base;
      int          beat [4];
      int          loads;
      int          reads;
      int          expected;
      int          records;
      bit          read_empty;

      // ERR_CLEAR is write-only and reads 0, ERR_COUNT reads 0 after reset
      axi_read(REG_ERR_CLEAR, 0, value, response);
      if (response != RESP_OKAY || value != 32'h0)
        fail($sformatf("ERR_CLEAR read answered %b with %08h, expected OKAY and 0", response, value));
      reg_expect(REG_ERR_COUNT, '1, 32'h0, "after reset");
      model.events.delete();

      base = 4096;
      beat = '{1100, 1101, 1102, 1103};
      fill_memory(base, 16, 0, 0);
      for (int k = 0; k < 4; k++)
        dma_queue.push_back(dma_command(1, beat[k]));
      wait_idle();
      inject_vector(7'b0000011, unit_command(1, base, 8'hff));
      inject_vector(7'b0011000, unit_command(1, base + 8, 8'hff));
      for (int k = 0; k < 4; k++)
        inject_dma(7'b1000100, dma_command(1, beat[k]));

      // 6,191 loads and 4,000 dma reads give 65,528 events, seven short of the ceiling
      loads = 6191;
      reads = 4000;
      for (int k = 0; k < loads; k++)
        vector_queue.push_back(unit_command(0, base + 8 * (k % 2), 8'hff));
      for (int k = 0; k < reads; k++)
        dma_queue.push_back(dma_command(0, beat[k % 4]));
      wait_idle(20000);
      cycles(40);
      expected = model.events.size();
      if (expected != 8 * loads + 4 * reads)
        fail($sformatf("bench: the model counted %0d uncorrectable reads, %0d expected", expected, 8 * loads + 4 * reads));
      reg_expect(REG_ERR_COUNT, '1, {16'(expected), 16'h0}, "uncorrectable reads just below the ceiling");

      // two more loads pass the ceiling: the count holds at 0xffff and does not wrap
      vector_queue.push_back(unit_command(0, base, 8'hff));
      vector_queue.push_back(unit_command(0, base + 8, 8'hff));
      wait_idle();
      cycles(40);
      reg_expect(REG_ERR_COUNT, '1, 32'hffff_0000, "uncorrectable reads past the ceiling");
      vector_queue.push_back(unit_command(0, base, 8'hff));
      wait_idle();
      cycles(40);
      reg_expect(REG_ERR_COUNT, '1, 32'hffff_0000, "uncorrectable reads past the ceiling, once more");

      // a write of ERR_CLEAR without axi_wstrb[0] changes nothing
      axi_write(REG_ERR_CLEAR, 32'h1, 4'b1110, 0, response);
      if (response != RESP_OKAY)
        fail($sformatf("ERR_CLEAR write without strobe 0 answered %b", response));
      cycles(8);
      reg_expect(REG_ERR_COUNT, '1, 32'hffff_0000, "after ERR_CLEAR without strobe 0");

      // the log is full and records were lost
      reg_read(REG_ERR_STATUS, status);
      if (status[1] != 1'b1 || status[0] != 1'b1 || status[12:8] != 5'd16)
        fail($sformatf("ERR_STATUS reads %08h after lost records, expected overflow, not empty and 16 entries", status));

      // every record is a read double of an injected element, with the source that read it
      records = 0;
      read_empty = 0;
      for (int i = 0; i < 60 && !read_empty; i++) begin
        reg_read(REG_ERR_LOG, value);
        if (!value[31]) begin
          // records that wait in the collector move into the log within a few control cycles
          cycles(16);
          reg_read(REG_ERR_STATUS, status);
          if (status[12:8] == 0) begin
            read_empty = 1;
            break;
          end
          continue;
        end
        records++;
        begin
          error_record_t record;
          int e;
          record = error_record_t'(value[17:0]);
          e = int'(record.element);
          if (record.kind != KIND_READ_DOUBLE)
            fail($sformatf("log record %s after uncorrectable reads only", record_text(record)));
          else if (e >= base && e < base + 16) begin
            if (record.source != SOURCE_VECTOR)
              fail($sformatf("log record %s: the element was read only by loads", record_text(record)));
          end else if (e / 4 == beat[0] || e / 4 == beat[1] || e / 4 == beat[2] || e / 4 == beat[3]) begin
            if (record.source != SOURCE_DMA)
              fail($sformatf("log record %s: the element was read only by dma reads", record_text(record)));
          end else
            fail($sformatf("log record %s of an element without an error", record_text(record)));
        end
      end
      $display("counters: %0d uncorrectable reads counted to the ceiling, %0d log records read", expected + 24, records);
      // the log holds 16, and each of the 16 bank halves holds at most one more double
      if (!read_empty || records < 16 || records > 33)
        fail($sformatf("%0d records read from the log after it was full, expected 16 to 33 and then empty", records));
      reg_expect(REG_ERR_STATUS, 32'h0000_1f03, 32'h0000_0002, "log read empty, overflow kept");
      reg_write(REG_ERR_STATUS, 32'h2);
      reg_expect(REG_ERR_STATUS, 32'h0000_1f03, 32'h0, "after the overflow clear");

      // ERR_CLEAR clears both counters, and counting starts again from 0
      reg_write(REG_ERR_CLEAR, 32'h1);
      cycles(8);
      reg_expect(REG_ERR_COUNT, '1, 32'h0, "after ERR_CLEAR at the ceiling");
      model.events.delete();
      vector_queue.push_back(unit_command(0, base + 8, 8'hff));
      dma_queue.push_back(dma_command(0, beat[0]));
      check_errors("uncorrectable reads after ERR_CLEAR");

      // full stores remove the errors
      vector_queue.push_back(unit_command(1, base, 8'hff));
      vector_queue.push_back(unit_command(1, base + 8, 8'hff));
      for (int k = 0; k < 4; k++)
        dma_queue.push_back(dma_command(1, beat[k]));
      vector_queue.push_back(unit_command(0, base, 8'hff));
      vector_queue.push_back(unit_command(0, base + 8, 8'hff));
      for (int k = 0; k < 4; k++)
        dma_queue.push_back(dma_command(0, beat[k]));
      check_errors("loads after the errors were overwritten");
    endtask

    // the 1149.1 state machine: scans that pause in Pause-IR and Pause-DR, leave Capture straight to Exit1, and
    // return to Test-Logic-Reset with five TMS ones from Pause-DR. Each scan must give what a plain scan gives.

    task tap_steps(input logic [31:0] tms, input int count);
      bit unused;
      for (int i = 0; i < count; i++)
        tap_step(tms[i], 0, unused);
    endtask

    // shifts bits first to first + count - 1 of value in Shift-IR or Shift-DR; the last one leaves to Exit1
    task tap_shift(input logic [63:0] value, input int first, input int count, inout logic [63:0] captured);
      bit tdo;
      for (int i = first; i < first + count; i++) begin
        tap_step(i == first + count - 1, value[i], tdo);
        captured[i] = tdo;
      end
    endtask

    // from Exit1: Pause for some cycles, Exit2, and back to Shift
    task tap_pause_and_return(int pauses);
      tap_steps(32'b0, 1);
      tap_steps(32'b0, pauses);
      tap_steps(32'b01, 2);
    endtask

    task run_tap_states();
      logic [63:0] captured;
      logic [63:0] pattern;

      // BYPASS loaded by an instruction scan that pauses after two bits, and again before Update-IR
      tap_leave_reset();
      captured = '0;
      tap_steps(32'b0011, 4);                       // Select-DR, Select-IR, Capture-IR, Shift-IR
      tap_shift({60'h0, IR_BYPASS}, 0, 2, captured);
      tap_pause_and_return(3);
      tap_shift({60'h0, IR_BYPASS}, 2, 2, captured);
      tap_steps(32'b110, 3);                        // Pause-IR, Exit2-IR, Update-IR
      tap_steps(32'b0, 1);                          // Run-Test/Idle
      if (captured[3:0] != 4'b0001)
        fail($sformatf("Capture-IR loaded %b in a paused scan, expected 0001", captured[3:0]));

      // BYPASS data scan with two pauses, the second left through Exit2-DR to Update-DR
      pattern = {random32(), random32()};
      captured = '0;
      tap_steps(32'b001, 3);                        // Select-DR, Capture-DR, Shift-DR
      tap_shift(pattern, 0, 8, captured);
      tap_pause_and_return(2);
      tap_shift(pattern, 8, 12, captured);
      tap_steps(32'b0110, 4);                       // Pause-DR, Exit2-DR, Update-DR, Run-Test/Idle
      if (captured[0] != 1'b0 || captured[19:1] != pattern[18:0])
        fail($sformatf("paused BYPASS scan returned %05h for %05h", captured[19:0], pattern[19:0]));

      // Capture-IR straight to Exit1-IR and Update-IR: the captured 0001 becomes the instruction, IDCODE
      tap_steps(32'b011011, 6);                     // Select-DR, Select-IR, Capture-IR, Exit1-IR, Update-IR, Run-Test/Idle
      captured = '0;
      tap_steps(32'b001, 3);
      tap_shift(64'h0, 0, 10, captured);
      tap_pause_and_return(1);
      tap_shift(64'h0, 10, 22, captured);
      tap_steps(32'b01, 2);                         // Update-DR, Run-Test/Idle
      if (captured[31:0] != IDCODE_VALUE)
        fail($sformatf("IDCODE after an instruction scan with no shift reads %08h, expected %08h", captured[31:0],
                       IDCODE_VALUE));

      // Capture-DR straight to Exit1-DR, Pause-DR, Exit2-DR and Shift-DR: the captured IDCODE shifts out whole
      captured = '0;
      tap_steps(32'b101, 3);                        // Select-DR, Capture-DR, Exit1-DR
      tap_pause_and_return(2);
      tap_shift(64'h0, 0, 32, captured);
      tap_steps(32'b01, 2);
      if (captured[31:0] != IDCODE_VALUE)
        fail($sformatf("IDCODE shifted after Capture-DR, Exit1-DR and Pause-DR reads %08h, expected %08h",
                       captured[31:0], IDCODE_VALUE));

      // five TMS ones from Pause-DR reach Test-Logic-Reset, which selects IDCODE
      tap_ir(IR_BYPASS);
      tap_steps(32'b0101, 4);                       // Select-DR, Capture-DR, Exit1-DR, Pause-DR
      tap_steps(32'b11111, 5);
      tap_at_reset = 1;
      check_idcode("five TMS ones from Pause-DR");
    endtask

    // memory bist aborts: while the controller waits for a datapath that never becomes idle, and at each cycle
    // around the point where the datapath turns idle and the march begins

    task wait_ports_closed(int cycles_closed, int limit, string what);
      int waited;
      waited = 0;
      while (ports_closed_run < cycles_closed && waited < limit) begin
        @(posedge bus.clk);
        waited++;
      end
      #(DRIVE_NS);
      if (ports_closed_run < cycles_closed)
        fail($sformatf("%s: the ports were not closed for %0d cycles", what, cycles_closed));
    endtask

    task wait_load_offered();
      int waited;
      waited = 0;
      while (!bus.vec_ld_valid && waited < 100) begin
        @(negedge bus.clk);
        waited++;
      end
      if (!bus.vec_ld_valid)
        fail("bench: the held load was not offered");
    endtask

    task run_bist_abort();
      logic [63:0] captured;
      logic [17:0] status;
      longint aborted;
      int waited;

      // a load and a dma read whose data is not taken keep the datapath busy, so the test waits for it
      fill_memory(0, 256, 0, 0);
      load_ready_percent = 0;
      dma_ready_percent = 0;
      vector_queue.push_back(unit_command(0, 0, 8'hff));
      dma_queue.push_back(dma_command(0, 8));
      wait_vector_sent();
      wait_load_offered();
      waited = 0;
      while (!bus.dma_rsp_valid && waited < 100) begin
        @(negedge bus.clk);
        waited++;
      end
      if (!bus.dma_rsp_valid)
        fail("bench: the held dma read was not offered");

      tap_ir(IR_MBIST_CTRL);
      tap_dr(64'h1, 2, captured);
      wait_ports_closed(400, 600, "a test waiting for the datapath");
      tap_ir(IR_MBIST_STATUS);
      mbist_status(status);
      if (status[1:0] != 2'b10)
        fail($sformatf("MBIST_STATUS %05h while the test waits for the datapath, expected running", status));
      if (!bus.vec_ld_valid || !bus.dma_rsp_valid)
        fail("the held load or dma read was withdrawn while the test waits");

      tap_ir(IR_MBIST_CTRL);
      tap_dr(64'h2, 2, captured);
      aborted = bus.cycle;
      wait_ports_open(64, "abort of a test waiting for the datapath");
      $display("bist abort while waiting for the datapath: ports open %0d cycles after the abort", bus.cycle - aborted);
      tap_ir(IR_MBIST_STATUS);
      mbist_status(status);
      if (status[1:0] != 2'b00)
        fail($sformatf("MBIST_STATUS %05h after the abort of a waiting test, expected neither done nor running", status));

      // the transfers taken before the start complete, and the test never had the macros, so the scratchpad
      // holds what was written before it
      load_ready_percent = 100;
      dma_ready_percent = 100;
      wait_idle();
      read_back(0, 256);
      read_back_dma(0, 64);

      // an abort at each cycle around the point where the held load is taken and the march can begin
      tap_ir(IR_MBIST_CTRL);
      // eleven releases 4 to 14 cycles ahead of the abort request put it into the wait for the datapath, the
      // quiet cycles before the march, and the march itself
      for (int x = 4; x <= 14; x++) begin
        vector_queue.push_back(unit_command(1, 0, 8'hff));
        wait_idle();
        load_ready_percent = 0;
        vector_queue.push_back(unit_command(0, 0, 8'hff));
        wait_vector_sent();
        wait_load_offered();
        tap_dr(64'h1, 2, captured);
        wait_ports_closed(30, 200, "a test started over a held load");
        fork
          tap_dr(64'h2, 2, captured);
          begin
            // the abort request rises at the seventh rising tck edge after this falling one
            @(negedge bus.tck);
            #(650.0 - real'(x) * 8.68);
            load_ready_percent = 100;
          end
        join
        aborted = bus.cycle;
        wait_ports_open(64, $sformatf("abort %0d cycles after the held load was released", x));
        wait_idle();
        // the march may have begun, and then the scratchpad contents are undefined
        model.forget_all();
      end
      tap_ir(IR_MBIST_STATUS);
      mbist_status(status);
      if (status[1:0] != 2'b00)
        fail($sformatf("MBIST_STATUS %05h after the aborts, expected neither done nor running", status));

      // both ports work after the aborts
      fill_memory(0, 256, 64, 32);
      read_back(0, 256);
      read_back_dma(64, 32);
      check_errors("after the bist aborts");
    endtask

    // dma beats to a bank that a stream of read-modify-writes keeps busy: the queue of the bank fills, so a dma
    // word that has waited its 8 cycles still waits for a queue entry
    task run_dma_rmw();
      vector_command_t command;
      dma_request_t request;
      fill_memory(0, 1024, 0, 0);
      for (int k = 0; k < 6; k++) begin
        // stride 64 bytes puts all eight lanes in bank 0, rows 8k to 8k + 7, each a partial store
        command = strided_command(1, 128 * k + (k % 2), 64, 8'hff);
        for (int l = 0; l < 8; l++)
          command.strb[4 * l +: 4] = 4'b0001 << ((l + k) % 4);
        vector_queue.push_back(command);
      end
      for (int k = 0; k < 4; k++) begin
        // beats 200 + 4k are words of banks 0 and 1 in rows 50 + k
        request = dma_command(1, 200 + 4 * k);
        if (k % 2 == 1)
          request.strb = 16'h0f3c;
        dma_queue.push_back(request);
        dma_queue.push_back(dma_command(0, 200 + 4 * k));
      end
      wait_idle();
      for (int k = 0; k < 6; k++)
        vector_queue.push_back(as_load(strided_command(0, 128 * k + (k % 2), 64, 8'hff)));
      read_back_dma(200, 16);
      read_back(0, 1024);

      // the same with the dma beats offered first and the partial stores behind them
      for (int k = 0; k < 4; k++)
        dma_queue.push_back(dma_command(1, 216 + 4 * k));
      for (int k = 0; k < 6; k++) begin
        command = strided_command(1, 128 * k + 2 * (k % 2) + 1, 64, 8'hff);
        for (int l = 0; l < 8; l++)
          command.strb[4 * l +: 4] = 4'b0010;
        vector_queue.push_back(command);
      end
      for (int k = 0; k < 4; k++)
        dma_queue.push_back(dma_command(0, 216 + 4 * k));
      wait_idle();
      read_back(0, 1024);
      check_errors("dma beats beside read-modify-writes in their bank");
    endtask

    // ECC_INJECT rewritten in the cycle its mask is applied

    // a mask equal to a data column inverts that bit in the next read, so the value a load returned names the mask
    // that its store carried
    function logic [6:0] mask_seen(int element, logic [31:0] stored);
      for (int j = 0; j < 32; j++)
        if (model.value[element] == (stored ^ (32'd1 << j)))
          return model.data_column[j];
      return 7'h00;
    endfunction

    // the model writes clean, and the load may return the data with either column's bit inverted
    task load_either_mask(int element, logic [31:0] stored, logic [6:0] first_mask, logic [6:0] second_mask);
      for (int j = 0; j < 32; j++)
        if (model.data_column[j] == first_mask || model.data_column[j] == second_mask)
          model.add_alternate(element, stored ^ (32'd1 << j));
      vector_queue.push_back(lane_command(0, element, 0, 4'h0));
      wait_idle();
      cycles(16);
    endtask

    // columns of data bits 29 and 10
    localparam logic [6:0] REARM_OLD_MASK = 7'h38;
    localparam logic [6:0] REARM_NEW_MASK = 7'h31;

    // both valids of the register write rise this many cycles after the control phase that starts a case, so a
    // store held back by this many cycles is offered with them
    localparam int REARM_STORE_LEAD = 14;

    task rearm_case(int offset, output logic [6:0] first_seen, output logic [6:0] second_seen);
      int          first;
      int          second;
      logic [31:0] first_data;
      logic [31:0] second_data;
      logic [31:0] between;
      logic [31:0] after;
      logic [31:0] status;
      logic [31:0] counts;
      logic [1:0]  response;
      longint      start;
      longint      write_cycle;
      int          singles;
      string       what;
      what = $sformatf("store at offset %0d from the ECC_INJECT write", offset);
      first = 4096 + 8 * (offset + 12);
      second = first + 4;
      first_data = random32();
      second_data = random32();

      wait_idle();
      reg_write(REG_ECC_INJECT, {25'h0, REARM_OLD_MASK});
      reg_expect(REG_ECC_INJECT, '1, {1'b1, 24'h0, REARM_OLD_MASK}, {what, ", armed before"});
      cycles(8);

      // both start from one control phase, so the register takes effect in the same cycle in every case
      ctl_sample();
      ctl_drive();
      start = bus.cycle;
      write_cycle = -1;
      vector_accepted.delete();
      vector_not_before = start + REARM_STORE_LEAD + offset;
      vector_queue.push_back(lane_command(1, first, first_data, 4'hf));
      fork
        begin
          cycles(12);
          axi_write(REG_ECC_INJECT, {25'h0, REARM_NEW_MASK}, 4'hf, 0, response);
          if (response != RESP_OKAY)
            fail($sformatf("%s: ECC_INJECT write answered %b", what, response));
        end
        begin
          while (!(bus.axi_awvalid && bus.axi_wvalid))
            @(negedge bus.clk);
          write_cycle = bus.cycle;
        end
        wait_vector_sent();
      join
      wait_idle();
      if (vector_accepted.size() == 1)
        expect_distance({what, ": the store"}, write_cycle, vector_accepted[0], offset);
      cycles(8);
      reg_read(REG_ECC_INJECT, between);

      vector_queue.push_back(lane_command(1, second, second_data, 4'hf));
      wait_idle();
      cycles(8);
      reg_read(REG_ECC_INJECT, after);

      load_either_mask(first, first_data, REARM_OLD_MASK, REARM_NEW_MASK);
      load_either_mask(second, second_data, REARM_OLD_MASK, REARM_NEW_MASK);
      first_seen = mask_seen(first, first_data);
      second_seen = mask_seen(second, second_data);

      // masks 38 then 31, or 31 then none
      if (!((first_seen == REARM_OLD_MASK && second_seen == REARM_NEW_MASK && between == {1'b1, 24'h0, REARM_NEW_MASK})
            || (first_seen == REARM_NEW_MASK && second_seen == 7'h00 && between == {1'b0, 24'h0, REARM_NEW_MASK})))
        fail({$sformatf("%s: the first store carried mask %02h, ECC_INJECT then read %08h and the second store carried %02h",
                        what, first_seen, between, second_seen), "; expected 38, 80000031 and 31, or 31, 00000031 and none"});
      if (after != {1'b0, 24'h0, REARM_NEW_MASK})
        fail($sformatf("%s: ECC_INJECT reads %08h after the second store, expected 00000031", what, after));

      // one corrected record for each masked store
      drain_log(status, counts);
      singles = (first_seen != 0) + (second_seen != 0);
      if (counts != 32'(singles))
        fail($sformatf("%s: ERR_COUNT reads %08h, expected %0d corrected", what, counts, singles));
      if (status[1])
        fail($sformatf("%s: overflow set with %0d corrected errors", what, singles));
      if (log_records.size() != singles)
        fail($sformatf("%s: %0d log records for %0d masked stores", what, log_records.size(), singles));
      foreach (log_records[i])
        if (log_records[i].kind != KIND_CORRECTED || log_records[i].source != SOURCE_VECTOR
            || !((first_seen != 0 && int'(log_records[i].element) == first)
                 || (second_seen != 0 && int'(log_records[i].element) == second)))
          fail($sformatf("%s: unexpected log record %s", what, record_text(log_records[i])));
      reg_write(REG_ERR_STATUS, 32'h2);
      reg_write(REG_ERR_CLEAR, 32'h1);
      cycles(8);
      model.events.delete();
    endtask

    task run_inject_rearm();
      int last_old;
      int first_new;
      last_old = -100;
      first_new = 100;
      for (int offset = -12; offset <= 12; offset++) begin
        logic [6:0] first_seen;
        logic [6:0] second_seen;
        rearm_case(offset, first_seen, second_seen);
        if (first_seen == REARM_OLD_MASK && offset > last_old)
          last_old = offset;
        if (first_seen == REARM_NEW_MASK && offset < first_new)
          first_new = offset;
      end
      $display("ECC_INJECT rewritten beside a store: the old mask up to offset %0d, the new one from offset %0d", last_old,
               first_new);
      if (last_old < -12 || first_new > 12)
        fail("bench: the offsets did not reach both sides of the register write");
      run_inject_rearm_pair();
    endtask

    // two one-lane stores taken at consecutive edges, offered -6 to +12 cycles from the ECC_INJECT write. The mask
    // goes to the first write request issued after arming, so the first store carries 38 and the second 31 at exactly
    // one offset: the one where the write arms the register in the first store's request cycle.
    typedef enum int {PAIR_OLD_NONE, PAIR_OLD_NEW, PAIR_NEW_NONE} pair_outcome_t;

    task rearm_pair_case(int offset, output pair_outcome_t outcome);
      int          first;
      int          second;
      int          third;
      logic [31:0] first_data;
      logic [31:0] second_data;
      logic [31:0] third_data;
      logic [31:0] after;
      logic [31:0] last;
      logic [31:0] status;
      logic [31:0] counts;
      logic [1:0]  response;
      logic [6:0]  first_seen;
      logic [6:0]  second_seen;
      logic [6:0]  third_seen;
      longint      start;
      longint      write_cycle;
      int          singles;
      string       what;
      what = $sformatf("store pair at offset %0d from the ECC_INJECT write", offset);
      // banks 0, 2 and 1 of rows 384 to 402
      first = 6144 + 16 * (offset + 6);
      second = first + 4;
      third = first + 2;
      first_data = random32();
      second_data = random32();
      third_data = random32();

      wait_idle();
      reg_write(REG_ECC_INJECT, {25'h0, REARM_OLD_MASK});
      reg_expect(REG_ECC_INJECT, '1, {1'b1, 24'h0, REARM_OLD_MASK}, {what, ", armed before"});
      cycles(8);

      ctl_sample();
      ctl_drive();
      start = bus.cycle;
      write_cycle = -1;
      vector_accepted.delete();
      vector_not_before = start + REARM_STORE_LEAD + offset;
      vector_queue.push_back(lane_command(1, first, first_data, 4'hf));
      vector_queue.push_back(lane_command(1, second, second_data, 4'hf));
      fork
        begin
          cycles(12);
          axi_write(REG_ECC_INJECT, {25'h0, REARM_NEW_MASK}, 4'hf, 0, response);
          if (response != RESP_OKAY)
            fail($sformatf("%s: ECC_INJECT write answered %b", what, response));
        end
        begin
          while (!(bus.axi_awvalid && bus.axi_wvalid))
            @(negedge bus.clk);
          write_cycle = bus.cycle;
        end
        wait_vector_sent();
      join
      wait_idle();
      if (vector_accepted.size() != 2)
        fail($sformatf("bench: %s: %0d stores taken, 2 expected", what, vector_accepted.size()));
      else begin
        expect_distance({what, ": the first store"}, write_cycle, vector_accepted[0], offset);
        expect_distance({what, ": the second store"}, vector_accepted[0], vector_accepted[1], 1);
      end
      cycles(8);
      reg_read(REG_ECC_INJECT, after);

      // a third store takes whatever the register still holds
      vector_queue.push_back(lane_command(1, third, third_data, 4'hf));
      wait_idle();
      cycles(8);
      reg_read(REG_ECC_INJECT, last);

      load_either_mask(first, first_data, REARM_OLD_MASK, REARM_NEW_MASK);
      load_either_mask(second, second_data, REARM_OLD_MASK, REARM_NEW_MASK);
      load_either_mask(third, third_data, REARM_OLD_MASK, REARM_NEW_MASK);
      first_seen = mask_seen(first, first_data);
      second_seen = mask_seen(second, second_data);
      third_seen = mask_seen(third, third_data);

      if (first_seen == REARM_OLD_MASK && second_seen == 7'h00 && after == {1'b1, 24'h0, REARM_NEW_MASK}
          && third_seen == REARM_NEW_MASK)
        outcome = PAIR_OLD_NONE;
      else if (first_seen == REARM_OLD_MASK && second_seen == REARM_NEW_MASK && after == {1'b0, 24'h0, REARM_NEW_MASK}
               && third_seen == 7'h00)
        outcome = PAIR_OLD_NEW;
      else if (first_seen == REARM_NEW_MASK && second_seen == 7'h00 && after == {1'b0, 24'h0, REARM_NEW_MASK}
               && third_seen == 7'h00)
        outcome = PAIR_NEW_NONE;
      else begin
        outcome = PAIR_OLD_NONE;
        fail({$sformatf("%s: the stores carried masks %02h and %02h, ECC_INJECT then read %08h and a third store carried %02h",
                        what, first_seen, second_seen, after, third_seen),
              "; expected 38, none, 80000031 and 31, or 38, 31, 00000031 and none, or 31, none, 00000031 and none"});
      end
      if (last != {1'b0, 24'h0, REARM_NEW_MASK})
        fail($sformatf("%s: ECC_INJECT reads %08h after the third store, expected 00000031", what, last));

      drain_log(status, counts);
      singles = (first_seen != 0) + (second_seen != 0) + (third_seen != 0);
      if (counts != 32'(singles))
        fail($sformatf("%s: ERR_COUNT reads %08h, expected %0d corrected", what, counts, singles));
      if (status[1])
        fail($sformatf("%s: overflow set with %0d corrected errors", what, singles));
      if (log_records.size() != singles)
        fail($sformatf("%s: %0d log records for %0d masked stores", what, log_records.size(), singles));
      reg_write(REG_ERR_STATUS, 32'h2);
      reg_write(REG_ERR_CLEAR, 32'h1);
      cycles(8);
      model.events.delete();
    endtask

    task run_inject_rearm_pair();
      pair_outcome_t outcome;
      pair_outcome_t previous;
      int both;
      int both_offset;
      previous = PAIR_OLD_NONE;
      both = 0;
      both_offset = 0;
      for (int offset = -6; offset <= 12; offset++) begin
        rearm_pair_case(offset, outcome);
        if (outcome < previous)
          fail($sformatf("store pair at offset %0d: outcome %s after %s at a smaller offset", offset, outcome.name(),
                         previous.name()));
        if (outcome == PAIR_OLD_NEW) begin
          both++;
          both_offset = offset;
        end
        previous = outcome;
      end
      $display("ECC_INJECT rewritten beside two stores in consecutive cycles: old then new mask at %0d offsets (offset %0d)",
               both, both_offset);
      if (both != 1)
        fail($sformatf("store pair: the first store carried 38 and the second 31 at %0d offsets, expected exactly one",
                       both));
      if (previous != PAIR_NEW_NONE)
        fail("bench: the store pair's offsets did not reach the side where both stores follow the write");
    endtask

    // double errors on eight rows of one bank half, read one row per cycle

    task plant_doubles(int element [8]);
      foreach (element[l])
        inject_vector(7'b0000110 << (l % 5), lane_command(1, element[l], random32(), 4'hf));
      wait_idle();
      for (int i = 0; i < 40; i++) begin
        logic [31:0] value;
        reg_read(REG_ERR_LOG, value);
        if (!value[31])
          break;
      end
      clear_errors();
    endtask

    task expect_double_records(int element [8], string what);
      logic [31:0] status;
      logic [31:0] counts;
      int          missing [$];
      wait_idle();
      cycles(40);
      drain_log(status, counts);
      if ((status & 32'h0000_1f03) != 32'h0000_0801)
        fail($sformatf("%s: ERR_STATUS reads %08h, expected 8 records and the overflow bit clear (00000801)", what, status));
      if (counts != 32'h0008_0000)
        fail($sformatf("%s: ERR_COUNT reads %08h, expected 8 uncorrectable (00080000)", what, counts));
      foreach (element[l])
        missing.push_back(element[l]);
      foreach (log_records[i]) begin
        int found [$];
        found = missing.find_first_index(e) with (e == int'(log_records[i].element));
        if (log_records[i].kind != KIND_READ_DOUBLE || log_records[i].source != SOURCE_VECTOR || found.size() == 0)
          fail($sformatf("%s: unexpected log record %s", what, record_text(log_records[i])));
        else
          missing.delete(found[0]);
      end
      foreach (missing[i])
        fail($sformatf("%s: no log record of the read double in element %0d (row %0d)", what, missing[i],
                       vlsu_model::row_of(missing[i])));
      model.events.delete();
      reg_write(REG_ERR_STATUS, 32'h2);
      reg_write(REG_ERR_CLEAR, 32'h1);
      cycles(8);
    endtask

    // AXI4-Lite back-pressure: write responses left waiting 0 to 3 control cycles for bready, in each order of
    // address and data, and read data left waiting for rready, with OKAY and SLVERR. The port monitor checks that
    // a waiting response keeps its valid and payload and that no response comes twice.
    task run_axi_backpressure();
      logic [31:0] value;
      logic [1:0]  response;
      for (int delay = 0; delay <= 3; delay++)
        for (int order = 0; order <= 2; order++) begin
          axi_write_held(REG_SCRUB_INTERVAL, 32'(16'h0100 + 16 * delay + order), 4'h3, order, delay, response);
          if (response != RESP_OKAY)
            fail($sformatf("SCRUB_INTERVAL write, order %0d, bready %0d cycles late, answered %b", order, delay, response));
          reg_expect(REG_SCRUB_INTERVAL, 32'h0000_ffff, 32'(16'h0100 + 16 * delay + order),
                     $sformatf("written in order %0d with bready %0d cycles late", order, delay));
        end
      for (int delay = 0; delay <= 3; delay++) begin
        axi_write_held(REG_UNMAPPED, 32'hffff_ffff, 4'hf, 0, delay, response);
        if (response != RESP_SLVERR)
          fail($sformatf("unmapped write with bready %0d cycles late answered %b", delay, response));
        axi_read(REG_ID, delay, value, response);
        if (response != RESP_OKAY || value != ID_VALUE)
          fail($sformatf("ID read with rready %0d cycles late answered %b with %08h", delay, response, value));
        axi_read(REG_UNMAPPED, delay, value, response);
        if (response != RESP_SLVERR || value != 0)
          fail($sformatf("unmapped read with rready %0d cycles late answered %b with %08h", delay, response, value));
      end
      reg_expect(REG_SCRUB_INTERVAL, 32'h0000_ffff, 32'h0000_0132, "after the back-pressure writes");
    endtask

    task run_double_log();
      int element [8];

      // stride 64 bytes from 0x5c2c reads rows 368 to 375 of bank 5, half 1
      for (int l = 0; l < 8; l++)
        element[l] = 16 * (368 + l) + 2 * 5 + 1;
      plant_doubles(element);
      vector_queue.push_back(strided_command(0, element[0], 64, 8'hff));
      expect_double_records(element, "strided load of eight double errors in bank 5, half 1");

      // an indexed load of rows 400 to 407 of bank 2, half 0, out of order
      element = '{16 * 403 + 4, 16 * 400 + 4, 16 * 407 + 4, 16 * 401 + 4, 16 * 406 + 4, 16 * 402 + 4, 16 * 405 + 4,
                  16 * 404 + 4};
      plant_doubles(element);
      vector_queue.push_back(indexed_command(0, 15'(random32()), element, 8'hff));
      expect_double_records(element, "indexed load of eight double errors in bank 2, half 0");
    endtask

    task run_test(string name);
      test_name = name;
      case (name)
        "workload": run_workload();
        "latency": run_latency();
        "access": run_access();
        "errors": run_errors();
        "hazards": run_hazards();
        "reset_core": run_reset_core();
        "reset_control": run_reset_control();
        "short_core_reset": run_short_core_reset();
        "short_control_reset": run_short_control_reset();
        "reset_tap": run_reset_tap();
        "bist": run_bist();
        "ordering": run_ordering();
        "counters": run_counters();
        "tap_states": run_tap_states();
        "bist_abort": run_bist_abort();
        "dma_rmw": run_dma_rmw();
        "inject_rearm": run_inject_rearm();
        "double_log": run_double_log();
        "axi_backpressure": run_axi_backpressure();
        default: fail($sformatf("no test named %s", name));
      endcase
    endtask

    // +test=NAME runs one test after reset. +then=NAME runs a second one in the same run, after all
    // three resets once more, because the design allows twelve runs at most.
    task run();
      int seed;
      string first;
      string second;
      seed = 1;
      first = "workload";
      second = "";
      void'($value$plusargs("test=%s", first));
      void'($value$plusargs("then=%s", second));
      void'($value$plusargs("seed=%d", seed));
      random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
      test_name = first;
      if (first == "bist" || second == "bist")
        watchdog_cycles = 70000;
      reset_all();
      run_test(first);
      if (second != "") begin
        wait_idle();
        if (traffic_idle() == 0)
          fail("traffic still outstanding at the end of the first test");
        $display("run %s: done at cycle %0d, %0d errors; %s follows", first, bus.cycle, error_count, second);
        test_name = second;
        reset_all();
        core_reset_acted();
        run_test(second);
      end
      finish();
    endtask

  endclass

endpackage
