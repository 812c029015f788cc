// Reference model of fbist: decoder, march, flash, compare, logs, counts and repairs
`timescale 1ns/1ps

package fbist_model_pkg;
  import fbist_pkg::*;

  typedef bit [136:0] word_t;

  localparam int LOG_DEPTH = 256;
  localparam int PROGRAM_WORDS = 1024;
  localparam int TABLE_WORDS = 256;
  localparam int IMAGE_ROWS = 512;

  // With STOP_ON_FAIL set, commands in the seven cycles after the failing read still leave.
  localparam int STOP_CYCLES = 7;

  // Hamming positions of the data bits
  bit [127:0] position_mask [8] = '{default: '0};
  bit tables_ready = 0;

  function automatic void build_tables();
    int position;
    int i;
    if (tables_ready)
      return;
    for (int j = 0; j < 8; j++)
      position_mask[j] = '0;
    position = 1;
    i = 0;
    while (i < 128) begin
      if ((position & (position - 1)) != 0) begin
        for (int j = 0; j < 8; j++)
          if (position[j])
            position_mask[j][i] = 1'b1;
        i++;
      end
      position++;
    end
    tables_ready = 1;
  endfunction

  function automatic int data_position(int index);
    int position;
    int i;
    position = 1;
    i = -1;
    while (1) begin
      if ((position & (position - 1)) != 0) begin
        i++;
        if (i == index)
          return position;
      end
      position++;
    end
  endfunction

  // (137,128) extended Hamming code
  function automatic word_t encode(bit [127:0] data);
    bit [7:0] check;
    build_tables();
    for (int j = 0; j < 8; j++)
      check[j] = ^(data & position_mask[j]);
    return {(^data) ^ (^check), check, data};
  endfunction

  function automatic bit [8:0] syndrome(word_t diff);
    bit [8:0] result;
    build_tables();
    for (int j = 0; j < 8; j++)
      result[j] = (^(diff[127:0] & position_mask[j])) ^ diff[128 + j];
    result[8] = ^diff;
    return result;
  endfunction

  function automatic bit [31:0] lfsr_chunk(bit [31:0] seed, bit [15:0] addr, int k);
    bit [31:0] key [4] = '{32'h00000000, 32'h55555555, 32'hAAAAAAAA, 32'hFFFFFFFF};
    bit [31:0] state;
    state = seed ^ {addr, addr} ^ key[k];
    repeat (32)
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    return state;
  endfunction

  // Data bits before inversion; the image row is passed in because the pattern needs it
  function automatic bit [127:0] pattern_data(bit [2:0] pattern, bit [15:0] addr, bit [31:0] seed,
                                             bit [127:0] image_row);
    bit [127:0] data;
    case (pattern)
      PAT_CHECKER: data = addr[0] ? {64{2'b01}} : {64{2'b10}};
      PAT_STRIPE:  data = {64{2'b10}};
      PAT_ADDRESS: data = {8{addr}};
      PAT_LFSR:    for (int k = 0; k < 4; k++) data[32*k +: 32] = lfsr_chunk(seed, addr, k);
      PAT_IMAGE:   data = image_row;
      default:     data = '0;
    endcase
    return data;
  endfunction

  function automatic word_t template_word(bit [31:0] march, bit [15:0] addr, bit [31:0] seed,
                                          bit [127:0] image_row);
    bit [127:0] data;
    bit invert;
    invert = march[TPL_INVERT];
    data = pattern_data(march[TPL_PATTERN_LSB +: 3], addr, seed, image_row);
    if (invert)
      data = ~data;
    if (march[TPL_RAW])
      return {{9{invert}}, data};
    return encode(data);
  endfunction

  function automatic bit template_is_end(bit [31:0] march);
    return march[2:0] == OP_END || march[2] == 1'b1;
  endfunction

  // Injected flash faults, keyed by {bank, address} and {bank, column}
  class fbist_fault_map;
    word_t stuck_zero [int];
    word_t stuck_one [int];
    word_t column_zero [int];
    word_t column_one [int];
    bit [3:0] dead_bank;
    word_t dead_word;

    function new();
      dead_bank = '0;
      dead_word = '0;
    endfunction

    function void clear();
      stuck_zero.delete();
      stuck_one.delete();
      column_zero.delete();
      column_one.delete();
      dead_bank = '0;
    endfunction

    function void add_stuck(int bank, bit [15:0] addr, int index, bit value);
      int key;
      word_t zero;
      word_t one;
      key = (bank << 16) | addr;
      zero = stuck_zero.exists(key) ? stuck_zero[key] : '0;
      one = stuck_one.exists(key) ? stuck_one[key] : '0;
      zero[index] = !value;
      one[index] = value;
      stuck_zero[key] = zero;
      stuck_one[key] = one;
    endfunction

    function void add_column(int bank, bit [7:0] column, int index, bit value);
      int key;
      word_t zero;
      word_t one;
      key = (bank << 8) | column;
      zero = column_zero.exists(key) ? column_zero[key] : '0;
      one = column_one.exists(key) ? column_one[key] : '0;
      zero[index] = !value;
      one[index] = value;
      column_zero[key] = zero;
      column_one[key] = one;
    endfunction

    function word_t apply(int bank, bit [15:0] addr, word_t stored);
      int key;
      word_t result;
      if (dead_bank[bank])
        return dead_word;
      result = stored;
      key = (bank << 16) | addr;
      if (stuck_zero.exists(key))
        result = (result & ~stuck_zero[key]) | stuck_one[key];
      key = (bank << 8) | addr[7:0];
      if (column_zero.exists(key))
        result = (result & ~column_zero[key]) | column_one[key];
      return result;
    endfunction
  endclass

  // Flash cell contents of the four banks; unwritten words hold the preload
  class fbist_flash_state;
    word_t cells [int];
    bit [31:0] preload_template [4];
    bit [31:0] preload_seed;
    fbist_fault_map faults;

    function new(fbist_fault_map faults);
      this.faults = faults;
      preload_seed = 32'h1;
      for (int b = 0; b < 4; b++)
        preload_template[b] = '0;
    endfunction

    // preload_template 0 means erased; image rows are not available for a preload
    function word_t initial_word(int bank, bit [15:0] addr);
      if (preload_template[bank] == '0)
        return '1;
      return template_word(preload_template[bank], addr, preload_seed, '0);
    endfunction

    function word_t stored(int bank, bit [15:0] addr);
      int key;
      key = (bank << 16) | addr;
      if (cells.exists(key))
        return cells[key];
      return initial_word(bank, addr);
    endfunction

    function void program_word(int bank, bit [15:0] addr, word_t data);
      if (faults.dead_bank[bank])
        return;
      cells[(bank << 16) | addr] = stored(bank, addr) & data;
    endfunction

    function void erase(int bank, bit [15:0] addr);
      if (faults.dead_bank[bank])
        return;
      cells[(bank << 16) | addr] = '1;
    endfunction

    function word_t read(int bank, bit [15:0] addr);
      return faults.apply(bank, addr, stored(bank, addr));
    endfunction

    function void copy_from(fbist_flash_state other);
      cells = other.cells;
      preload_template = other.preload_template;
      preload_seed = other.preload_seed;
    endfunction
  endclass

  class fbist_model;
    // CPU-visible configuration
    bit [31:0] program_words [PROGRAM_WORDS];
    bit [31:0] code_table [TABLE_WORDS];
    bit [12:0] code_limit [13];
    bit [7:0] code_offset [13];
    bit [3:0] bank_enable;
    bit [15:0] addr_first;
    bit [15:0] addr_last;
    bit [31:0] lfsr_seed;
    bit [15:0] threshold;
    bit [15:0] program_pulse;
    bit [15:0] erase_pulse;
    word_t compare_mask;
    bit stop_on_fail;
    bit [127:0] image [IMAGE_ROWS];

    // With fewer lanes than banks, a read element reads the banks of lane group g (bank / lanes == g)
    // in turn, one cycle each, at every address.
    int lanes;

    fbist_fault_map faults;
    fbist_flash_state flash;
    fbist_flash_state flash_before;

    // decoded program
    bit [31:0] elements [$];
    bit decode_error;

    // results of the last run
    bit [31:0] log_records [4][$];
    int log_count [4];
    bit [15:0] overflow [4];
    bit [15:0] column_count [4][256];
    bit [31:0] repairs [4][$];
    longint total_cycles;
    longint cycles_run;
    int elements_run;
    int elements_taken;

    // command cycle of the first failing read (-1: none), and STATUS.stopped
    longint first_fail;
    bit stopped;

    function new(fbist_fault_map faults);
      this.faults = faults;
      lanes = 4;
      flash = new(faults);
      flash_before = new(faults);
      set_reset_values();
      foreach (program_words[i])
        program_words[i] = '0;
      foreach (code_table[i])
        code_table[i] = '0;
      foreach (image[i])
        image[i] = '0;
      build_tables();
    endfunction

    function void set_reset_values();
      bank_enable = 4'hF;
      addr_first = 16'h0000;
      addr_last = 16'hFFFF;
      lfsr_seed = 32'h1;
      threshold = '0;
      program_pulse = 16'h1;
      erase_pulse = 16'h1;
      compare_mask = '1;
      stop_on_fail = 0;
      stopped = 0;
      for (int l = 0; l <= 12; l++) begin
        code_limit[l] = '0;
        code_offset[l] = '0;
      end
    endfunction

    function bit program_bit(int index);
      int position;
      position = index % (PROGRAM_WORDS * 32);
      return program_words[position / 32][31 - position % 32];
    endfunction

    // Canonical Huffman decode into the list of elements that run
    function void decode();
      int position;
      bit [11:0] window;
      int length;
      bit [7:0] symbol;
      bit [31:0] march;
      elements.delete();
      decode_error = 0;
      position = 0;
      forever begin
        for (int k = 0; k < 12; k++)
          window[11 - k] = program_bit(position + k);
        length = 0;
        for (int l = 12; l >= 1; l--)
          if ({1'b0, window} < code_limit[l])
            length = l;
        if (length == 0) begin
          decode_error = 1;
          break;
        end
        symbol = code_offset[length] + 8'(window >> (12 - length));
        march = code_table[symbol];
        position += length;
        if (template_is_end(march))
          break;
        if (elements.size() == MAX_ELEMENTS) begin
          decode_error = 1;
          break;
        end
        elements.push_back(march);
      end
    endfunction

    function int pulse_of(bit [31:0] march);
      case (march[2:0])
        OP_PROGRAM: return (program_pulse == 0) ? 1 : int'(program_pulse);
        OP_ERASE:   return (erase_pulse == 0) ? 1 : int'(erase_pulse);
        default:    return 1;
      endcase
    endfunction

    function int address_count();
      return int'(addr_last) - int'(addr_first) + 1;
    endfunction

    function int lane_groups();
      return 4 / lanes;
    endfunction

    function bit bank_reads(int bank, int group);
      return bank_enable[bank] && bank / lanes == group;
    endfunction

    // command cycles that one address takes in an element
    function int address_cycles(bit [31:0] march);
      if (march[2:0] == OP_READ)
        return lane_groups();
      return pulse_of(march);
    endfunction

    function longint element_cycles(int index);
      return longint'(address_count()) * address_cycles(elements[index]);
    endfunction

    function word_t expected_word(bit [31:0] march, bit [15:0] addr);
      return template_word(march, addr, lfsr_seed, image[addr[8:0]]);
    endfunction

    // The command in a given cycle of an element, on every enabled bank of the lane group that
    // reads (group -1: every enabled bank)
    function void command_at(int index, longint step, output bit [2:0] command,
                             output bit [15:0] addr, output bit [1:0] margin, output word_t wdata,
                             output int group);
      bit [31:0] march;
      longint offset;
      march = elements[index];
      offset = step / address_cycles(march);
      group = (march[2:0] == OP_READ) ? int'(step % lane_groups()) : -1;
      addr = march[TPL_DESCEND] ? 16'(addr_last - offset) : 16'(addr_first + offset);
      margin = march[TPL_MARGIN_LSB +: 2];
      case (march[2:0])
        OP_READ:    command = CMD_READ;
        OP_PROGRAM: command = CMD_PROGRAM;
        default:    command = CMD_ERASE;
      endcase
      wdata = (command == CMD_PROGRAM) ? expected_word(march, addr) : '0;
    endfunction

    function void clear_results();
      for (int b = 0; b < 4; b++) begin
        log_records[b].delete();
        repairs[b].delete();
        log_count[b] = 0;
        overflow[b] = '0;
        for (int c = 0; c < 256; c++)
          column_count[b][c] = '0;
      end
    endfunction

    // Compare one read and update the log, the counts and the repair list; 1 when it fails
    function bit record_read(int bank, int index, bit [15:0] addr, word_t expected);
      word_t diff;
      bit [7:0] column;
      diff = (flash.read(bank, addr) ^ expected) & compare_mask;
      if (diff == '0)
        return 0;
      if (log_count[bank] < LOG_DEPTH) begin
        log_records[bank].push_back({7'(index), syndrome(diff), addr});
        log_count[bank]++;
      end else if (overflow[bank] != 16'hFFFF) begin
        overflow[bank]++;
      end
      column = addr[7:0];
      if (column_count[bank][column] != 16'hFFFF) begin
        column_count[bank][column]++;
        if (threshold != 0 && column_count[bank][column] == threshold)
          repairs[bank].push_back({15'b0, 7'(index), 2'(bank), column});
      end
      return 1;
    endfunction

    // Run the decoded program from the saved flash state, for at most max_cycles command cycles.
    // A read address takes one cycle for each lane group, a program or erase one for each pulse cycle.
    function void run(longint max_cycles = -1);
      bit [31:0] march;
      bit [15:0] addr;
      word_t word;
      int steps;
      longint element_start;
      bit commanded;
      bit counted;
      flash.copy_from(flash_before);
      clear_results();
      cycles_run = 0;
      elements_run = 0;
      elements_taken = 0;
      first_fail = -1;
      element_start = 0;
      foreach (elements[index]) begin
        march = elements[index];
        steps = address_cycles(march);
        // The scheduler takes a template four cycles ahead of the ports, so after a cut it has
        // also taken an element that starts within three cycles after the last command that left.
        if (max_cycles >= 0 && element_start >= max_cycles) begin
          if (element_start < max_cycles + 4)
            elements_taken++;
          break;
        end
        elements_taken++;
        element_start += element_cycles(index);
        counted = 0;
        for (int offset = 0; offset < address_count(); offset++) begin
          addr = march[TPL_DESCEND] ? 16'(addr_last - offset) : 16'(addr_first + offset);
          word = expected_word(march, addr);
          for (int step = 0; step < steps; step++) begin
            if (max_cycles >= 0 && cycles_run >= max_cycles)
              break;
            cycles_run++;
            commanded = 0;
            for (int b = 0; b < 4; b++) begin
              if (!bank_enable[b])
                continue;
              commanded |= march[2:0] != OP_READ || bank_reads(b, step);
              case (march[2:0])
                OP_READ:
                  if (bank_reads(b, step) && record_read(b, index, addr, word) && first_fail < 0)
                    first_fail = cycles_run - 1;
                OP_PROGRAM: flash.program_word(b, addr, word);
                default:    flash.erase(b, addr);
              endcase
            end

            // ELEMENTS counts an element once one of its commands is on the ports
            if (commanded && !counted) begin
              elements_run++;
              counted = 1;
            end
          end
        end
      end
    endfunction

    // Decode and run a whole test; the flash state of the previous test is the start. With the
    // option set, the first failing read lets the commands of the next seven cycles leave.
    function void start_test();
      flash_before.copy_from(flash);
      decode();
      total_cycles = 0;
      foreach (elements[index])
        total_cycles += element_cycles(index);
      run();
      stopped = stop_on_fail && first_fail >= 0;
      if (stopped && first_fail + 1 + STOP_CYCLES < total_cycles)
        run(first_fail + 1 + STOP_CYCLES);
    endfunction

    // A test cut short after the given number of command cycles
    function void cut_test(longint cycles);
      if (cycles < cycles_run)
        run(cycles);
      stopped = stop_on_fail && first_fail >= 0;
    endfunction
  endclass

endpackage
