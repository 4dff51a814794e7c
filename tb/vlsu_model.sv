package vlsu_model_pkg;

  import vlsu_pkg::*;

  localparam int ELEMENTS = 8192;
  localparam int WORDS = 4096;
  localparam int CANDIDATES = 16;

  // check bit i covers the data bits set in row i of the specification's table
  localparam logic [31:0] CHECK_ROW [7] = '{
    32'h0000_1fff,
    32'h007f_e007,
    32'h1f81_e078,
    32'he38e_2388,
    32'h6cb2_4c91,
    32'hb554_9522,
    32'hda69_1a44
  };

  typedef struct packed {
    logic        store;
    logic [1:0]  mode;
    logic [14:0] addr;
    logic [15:0] stride;
    logic [127:0] index;
    logic [7:0]  mask;
    logic [255:0] data;
    logic [31:0] strb;
  } vector_command_t;

  typedef struct packed {
    logic        write;
    logic [10:0] beat;
    logic [127:0] data;
    logic [15:0] strb;
  } dma_request_t;

  typedef struct packed {
    logic [2:0]  kind;
    logic [1:0]  source;
    logic [12:0] element;
  } error_record_t;

  typedef struct {
    longint      cycle;
    int          element;
    logic [31:0] old_value;
    bit          old_known;
    int          old_count;
    logic [CANDIDATES - 1:0] [31:0] old_alternate;
    logic [31:0] new_value;
  } journal_entry_t;

  // one returned element: what it may hold and whether it faults
  class element_expectation;
    int          element;
    bit          enabled;
    bit          known;
    bit          fault;
    int          count;
    logic [31:0] value [CANDIDATES + 1];
    int unsigned version;

    function bit allows(logic [31:0] seen);
      for (int i = 0; i < count; i++)
        if (value[i] == seen)
          return 1;
      return 0;
    endfunction

    function string describe();
      string text;
      text = $sformatf("%08h", value[0]);
      for (int i = 1; i < count; i++)
        text = {text, $sformatf(" or %08h", value[i])};
      return text;
    endfunction
  endclass

  class load_expectation;
    vector_command_t command;
    longint accepted_cycle;
    element_expectation lane [8];

    function new();
      foreach (lane[l])
        lane[l] = new;
    endfunction
  endclass

  class dma_expectation;
    dma_request_t request;
    longint accepted_cycle;
    element_expectation slot [4];
    bit [1:0] fault;

    function new();
      foreach (slot[i])
        slot[i] = new;
    endfunction
  endclass

  class vlsu_model;

    logic [31:0] value [ELEMENTS];
    bit          known [ELEMENTS];
    logic [6:0]  syndrome [ELEMENTS];
    int unsigned version [ELEMENTS];
    int          alternate_count [ELEMENTS];
    logic [31:0] alternate [ELEMENTS][CANDIDATES];

    bit          inject_armed;
    logic [6:0]  inject_mask;

    error_record_t events [$];
    journal_entry_t journal [$];
    longint journal_window;

    logic [6:0]  data_column [32];

    function new();
      for (int j = 0; j < 32; j++)
        for (int i = 0; i < 7; i++)
          data_column[j][i] = CHECK_ROW[i][j];
      for (int e = 0; e < ELEMENTS; e++) begin
        value[e] = '0;
        known[e] = 0;
        syndrome[e] = '0;
        version[e] = 0;
        alternate_count[e] = 0;
      end
      inject_armed = 0;
      inject_mask = '0;
      journal_window = 128;
    endfunction

    // address generation

    function int lane_element(vector_command_t command, int lane);
      logic [14:0] address;
      case (command.mode)
        2'b00: address = command.addr + 15'(4 * lane);
        2'b01: address = command.addr + 15'($signed(command.stride) * lane);
        default: address = command.addr + command.index[16 * lane +: 15];
      endcase
      return int'(address[14:2]);
    endfunction

    function logic [3:0] lane_strobe(vector_command_t command, int lane);
      if (!command.mask[lane])
        return 4'b0000;
      return command.strb[4 * lane +: 4];
    endfunction

    static function int bank_of(int element);
      return (element >> 1) & 7;
    endfunction

    static function int row_of(int element);
      return (element >> 4) & 511;
    endfunction

    // ecc

    function int classify(logic [6:0] flips);
      if (flips == 0)
        return 0;
      for (int j = 0; j < 32; j++)
        if (flips == data_column[j])
          return 1;
      if ($countones(flips) == 1)
        return 1;
      return 2;
    endfunction

    // value returned for a half whose check field carries these flips
    function logic [31:0] decoded(logic [31:0] stored, logic [6:0] flips);
      for (int j = 0; j < 32; j++)
        if (flips != 0 && flips == data_column[j])
          return stored ^ (32'd1 << j);
      return stored;
    endfunction

    function int error_class(int element);
      return classify(syndrome[element]);
    endfunction

    function void arm(logic [6:0] mask);
      inject_armed = (mask != 0);
      inject_mask = mask;
    endfunction

    function void add_event(logic [2:0] kind, logic [1:0] source, int element);
      error_record_t record;
      record.kind = kind;
      record.source = source;
      record.element = 13'(element);
      events.push_back(record);
    endfunction

    // journal of recent writes for the reset rule

    // an earlier reset can leave several values possible, and a reset that drops this write leaves any of them,
    // so all of them are kept
    function void note_write(longint cycle, int element, logic [31:0] new_value);
      journal_entry_t entry;
      entry.cycle = cycle;
      entry.element = element;
      entry.old_value = value[element];
      entry.old_known = known[element];
      entry.old_count = alternate_count[element];
      for (int i = 0; i < alternate_count[element]; i++)
        entry.old_alternate[i] = alternate[element][i];
      entry.new_value = new_value;
      journal.push_back(entry);
      while (journal.size() > 0 && journal[0].cycle < cycle - journal_window)
        void'(journal.pop_front());
    endfunction

    function void add_alternate(int element, logic [31:0] candidate);
      for (int i = 0; i < alternate_count[element]; i++)
        if (alternate[element][i] == candidate)
          return;
      // stop rather than drop a value the element may legally hold
      if (alternate_count[element] == CANDIDATES)
        $fatal(1, "model: more than %0d values are possible for element %0d", CANDIDATES, element);
      alternate[element][alternate_count[element]] = candidate;
      alternate_count[element]++;
    endfunction

    function void collapse(int element, logic [31:0] seen, int unsigned seen_version);
      if (version[element] != seen_version || alternate_count[element] == 0)
        return;
      value[element] = seen;
      alternate_count[element] = 0;
    endfunction

    // a core reset discards writes in flight, so each recently written element may keep any value of its recent history
    function void core_reset(longint cycle, longint window);
      foreach (journal[i]) begin
        if (journal[i].cycle >= cycle - window) begin
          int e;
          e = journal[i].element;
          if (!journal[i].old_known)
            known[e] = 0;
          add_alternate(e, journal[i].old_value);
          for (int k = 0; k < journal[i].old_count; k++)
            add_alternate(e, journal[i].old_alternate[k]);
          add_alternate(e, journal[i].new_value);
          add_alternate(e, value[e]);
          version[e]++;
        end
      end
      journal.delete();
    endfunction

    // writes

    function void write_element(int element, logic [31:0] data, logic [3:0] strobe, logic [1:0] source,
                                bit injected, longint cycle);
      logic [31:0] old_value;
      logic [31:0] merged;
      int          kind;
      if (strobe == 4'b0000)
        return;
      old_value = value[element];
      if (strobe == 4'b1111) begin
        note_write(cycle, element, data);
        value[element] = data;
        known[element] = 1;
        syndrome[element] = injected ? inject_mask : 7'd0;
        alternate_count[element] = 0;
        version[element]++;
        return;
      end
      kind = classify(syndrome[element]);
      if (known[element] && kind == 2) begin
        add_event(KIND_RMW_DOUBLE, source, element);
        return;
      end
      if (known[element] && kind == 1) begin
        add_event(KIND_CORRECTED, source, element);
        old_value = decoded(old_value, syndrome[element]);
      end
      merged = old_value;
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          merged[8 * b +: 8] = data[8 * b +: 8];
      note_write(cycle, element, merged);
      for (int i = 0; i < alternate_count[element]; i++)
        for (int b = 0; b < 4; b++)
          if (strobe[b])
            alternate[element][i][8 * b +: 8] = data[8 * b +: 8];
      value[element] = merged;
      syndrome[element] = injected ? inject_mask : 7'd0;
      version[element]++;
    endfunction

    // reads

    function void read_element(int element, logic [1:0] source, bit report_double, element_expectation expect_out);
      int kind;
      expect_out.element = element;
      expect_out.enabled = 1;
      expect_out.known = known[element];
      expect_out.version = version[element];
      expect_out.fault = 0;
      expect_out.count = 1;
      expect_out.value[0] = value[element];
      if (!known[element])
        return;
      kind = classify(syndrome[element]);
      if (kind == 1) begin
        add_event(KIND_CORRECTED, source, element);
        value[element] = decoded(value[element], syndrome[element]);
        syndrome[element] = 0;
        expect_out.value[0] = value[element];
      end else if (kind == 2) begin
        if (report_double)
          add_event(KIND_READ_DOUBLE, source, element);
        expect_out.fault = 1;
      end
      for (int i = 0; i < alternate_count[element]; i++) begin
        expect_out.value[expect_out.count] = alternate[element][i];
        expect_out.count++;
      end
    endfunction

    // vector command at its handshake; returns the expected load result or null for a store

    function load_expectation vector_command(vector_command_t command, longint cycle);
      load_expectation result;
      int element [8];
      for (int l = 0; l < 8; l++)
        element[l] = lane_element(command, l);

      if (command.store) begin
        int          touched [$];
        logic [31:0] merged [int];
        logic [3:0]  combined [int];
        bit          injected;
        for (int l = 0; l < 8; l++) begin
          logic [3:0] strobe;
          strobe = lane_strobe(command, l);
          if (strobe == 0)
            continue;
          if (!combined.exists(element[l])) begin
            combined[element[l]] = 4'b0000;
            merged[element[l]] = '0;
            touched.push_back(element[l]);
          end
          for (int b = 0; b < 4; b++)
            if (strobe[b])
              merged[element[l]][8 * b +: 8] = command.data[32 * l + 8 * b +: 8];
          combined[element[l]] |= strobe;
        end
        injected = inject_armed && touched.size() > 0;
        foreach (touched[i])
          write_element(touched[i], merged[touched[i]], combined[touched[i]], SOURCE_VECTOR, injected, cycle);
        if (injected)
          inject_armed = 0;
        return null;
      end

      result = new;
      result.command = command;
      result.accepted_cycle = cycle;
      for (int l = 0; l < 8; l++) begin
        bit repeated;
        if (!command.mask[l]) begin
          result.lane[l].enabled = 0;
          result.lane[l].known = 1;
          result.lane[l].fault = 0;
          result.lane[l].count = 1;
          result.lane[l].value[0] = '0;
          continue;
        end
        repeated = 0;
        for (int k = 0; k < l; k++)
          if (command.mask[k] && element[k] == element[l])
            repeated = 1;
        read_element(element[l], SOURCE_VECTOR, !repeated, result.lane[l]);
      end
      return result;
    endfunction

    // dma beat at its handshake; returns the expected response or null for a write

    function dma_expectation dma_request(dma_request_t request, longint cycle);
      dma_expectation result;
      int first;
      first = 4 * int'(request.beat);

      if (request.write) begin
        bit injected;
        injected = inject_armed && request.strb != 0;
        for (int i = 0; i < 4; i++)
          write_element(first + i, request.data[32 * i +: 32], request.strb[4 * i +: 4], SOURCE_DMA, injected, cycle);
        if (injected)
          inject_armed = 0;
        return null;
      end

      result = new;
      result.request = request;
      result.accepted_cycle = cycle;
      for (int i = 0; i < 4; i++)
        read_element(first + i, SOURCE_DMA, 1, result.slot[i]);
      result.fault[0] = result.slot[0].fault | result.slot[1].fault;
      result.fault[1] = result.slot[2].fault | result.slot[3].fault;
      return result;
    endfunction

    // scrub read of one word, both halves

    function void scrub_word(int word);
      element_expectation unused;
      unused = new;
      read_element(2 * word, SOURCE_SCRUB, 1, unused);
      read_element(2 * word + 1, SOURCE_SCRUB, 1, unused);
    endfunction

    // memory bist

    function void bist_complete();
      for (int e = 0; e < ELEMENTS; e++) begin
        value[e] = '0;
        known[e] = 1;
        syndrome[e] = '0;
        alternate_count[e] = 0;
        version[e]++;
      end
      journal.delete();
    endfunction

    function void forget_all();
      for (int e = 0; e < ELEMENTS; e++) begin
        known[e] = 0;
        alternate_count[e] = 0;
        version[e]++;
      end
      journal.delete();
    endfunction

  endclass

endpackage
