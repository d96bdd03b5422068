// Unpack engine reference model
`timescale 1ns/1ps

package dtu_model_pkg;

  localparam longint unsigned ADDR_MASK = 64'h0000_FFFF_FFFF_FFFF;
  localparam int NUM_MESSAGES = 32;
  localparam int TABLE_WORDS = 256;
  localparam int FILL_DEPTH = 4;

  typedef struct {
    bit     programmed;
    int     c0;
    int     c1;
    int     c2;
    int     b0;
    int     b1;
    int     b2;
    longint s0;
    longint s1;
    longint s2;
  } slot_t;

  typedef struct {
    bit     valid;
    longint block_off;
    longint row_off;
    int     left;
    int     idx0;
    int     idx1;
    int     idx2;
  } entry_t;

  localparam bit [1:0] TRANS_IDLE = 2'd0;
  localparam bit [1:0] TRANS_BUSY = 2'd1;
  localparam bit [1:0] TRANS_NONSEQ = 2'd2;

  typedef struct {
    bit        select;
    bit [1:0]  trans;
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    int        other_waits;
    bit [31:0] rdata;
    bit        error;
    int        waits;
    bit        done;
  } ahb_xfer_t;

  typedef struct {
    longint unsigned addr;
    bit [63:0]       be;
    bit [511:0]      data;
    bit [63:0]       known;
    int              bytes;
  } write_t;

  // Build a descriptor
  function automatic slot_t make_slot(int c0, int c1, int c2, int b0, int b1, int b2,
                                      longint s0, longint s1, longint s2);
    slot_t slot;
    slot.programmed = 1'b1;
    slot.c0 = c0;
    slot.c1 = c1;
    slot.c2 = c2;
    slot.b0 = b0;
    slot.b1 = b1;
    slot.b2 = b2;
    slot.s0 = s0;
    slot.s1 = s1;
    slot.s2 = s2;
    return slot;
  endfunction

  // Apply the commit rules
  function automatic bit slot_acceptable(slot_t slot);
    if (slot.c0 == 0 || slot.c1 == 0 || slot.c2 == 0)
      return 1'b0;
    if (slot.b0 == 0)
      return 1'b0;
    if (slot.c0 == 1 && (slot.b1 == 0 || slot.b2 == 0))
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic int block_length(slot_t slot, int idx0, int idx1);
    if (idx0 < slot.c0 - 1)
      return slot.b0;
    if (idx1 < slot.c1 - 1)
      return slot.b1;
    return slot.b2;
  endfunction

  function automatic longint row_bytes(slot_t slot);
    return longint'(slot.c0 - 1) * slot.b0 + slot.b1;
  endfunction

  function automatic longint last_row_bytes(slot_t slot);
    return longint'(slot.c0 - 1) * slot.b0 + slot.b2;
  endfunction

  function automatic longint row_length(slot_t slot, int idx1);
    return (idx1 < slot.c1 - 1) ? row_bytes(slot) : last_row_bytes(slot);
  endfunction

  function automatic longint plane_bytes(slot_t slot);
    return longint'(slot.c1 - 1) * row_bytes(slot) + last_row_bytes(slot);
  endfunction

  function automatic longint total_bytes(slot_t slot);
    return longint'(slot.c2) * plane_bytes(slot);
  endfunction

  function automatic bit fits_32(longint value);
    return value >= -64'sd2147483648 && value <= 64'sd2147483647;
  endfunction

  // Locate a packed position
  function automatic entry_t state_at(slot_t slot, longint position);
    entry_t  state;
    longint  rest;
    longint  row;
    longint  plane;

    plane = plane_bytes(slot);
    row = row_bytes(slot);
    state.valid = 1'b1;

    state.idx2 = int'(position / plane);
    rest = position - longint'(state.idx2) * plane;

    state.idx1 = 0;
    if (slot.c1 > 1) begin
      state.idx1 = int'(rest / row);
      if (state.idx1 > slot.c1 - 1)
        state.idx1 = slot.c1 - 1;
      rest -= longint'(state.idx1) * row;
    end

    state.idx0 = int'(rest / slot.b0);
    if (state.idx0 > slot.c0 - 1)
      state.idx0 = slot.c0 - 1;
    rest -= longint'(state.idx0) * slot.b0;

    state.left = block_length(slot, state.idx0, state.idx1) - int'(rest);
    state.row_off = longint'(state.idx2) * slot.s2 + longint'(state.idx1) * slot.s1;
    state.block_off = state.row_off + longint'(state.idx0) * slot.s0;
    return state;
  endfunction

  // Hold a packet and its writes
  class dtu_packet;
    int              id;
    int              msg;
    int              slot;
    longint unsigned offset;
    int              length;
    int              beats;
    int              last_bytes;
    byte unsigned    payload[];

    write_t          writes[$];
    int              error;
    bit              length_error;
    int              seek_steps;
    int              next_write;

    bit              check_latency;
    longint          last_beat_edge;

    function new(int id, int msg, int slot, longint unsigned offset, int length);
      this.id = id;
      this.msg = msg;
      this.slot = slot;
      this.offset = offset;
      this.length = length;
      this.beats = (length + 63) / 64;
      this.last_bytes = length - 64 * (this.beats - 1);
      this.payload = new[64 * this.beats];
      this.error = 0;
      this.length_error = 1'b0;
      this.seek_steps = 0;
      this.next_write = 0;
      this.check_latency = 1'b0;
      this.last_beat_edge = -1;
    endfunction

    // Set mismatched beats
    function void set_beats(int beats, int last_bytes);
      this.beats = beats;
      this.last_bytes = last_bytes;
      this.payload = new[64 * beats];
    endfunction

    function int carried();
      return 64 * (beats - 1) + last_bytes;
    endfunction

    function bit [127:0] header();
      bit [127:0] value;
      value = '0;
      value[4:0] = msg[4:0];
      value[10:8] = slot[2:0];
      value[63:32] = offset[31:0];
      value[76:64] = length[12:0];
      return value;
    endfunction

    function bit [511:0] beat_data(int beat);
      bit [511:0] value;
      for (int k = 0; k < 64; k++)
        value[8*k +: 8] = payload[64*beat + k];
      return value;
    endfunction

    function bit done();
      return next_write >= writes.size();
    endfunction
  endclass

  // Model the block
  class dtu_model;
    int              num_slots;
    int              entries;
    int              interval;
    slot_t           slots[8];
    entry_t          table_entries[8][TABLE_WORDS];
    longint unsigned base[NUM_MESSAGES];
    longint unsigned expected_bytes[NUM_MESSAGES];
    longint unsigned counted_bytes[NUM_MESSAGES];
    bit [31:0]       staging[8][6];
    string           messages[$];
    bit [6:1]        error_flags;
    bit              error_last_valid;
    int              error_last_code;
    int              error_last_msg;

    function new(int num_slots = 4);
      set_num_slots(num_slots);
      clear_staging();
      reset_core();
    endfunction

    function void clear_staging();
      foreach (staging[slot, field])
        staging[slot][field] = '0;
    endfunction

    function void set_num_slots(int count);
      int power;
      power = 1;
      while (power < count)
        power *= 2;
      num_slots = count;
      entries = TABLE_WORDS / power;
    endfunction

    function void clear_entries(int slot);
      for (int entry = 0; entry < TABLE_WORDS; entry++)
        table_entries[slot][entry].valid = 1'b0;
    endfunction

    function void reset_core();
      interval = 0;
      for (int slot = 0; slot < 8; slot++) begin
        slots[slot] = '{default: 0};
        clear_entries(slot);
      end
      for (int msg = 0; msg < NUM_MESSAGES; msg++) begin
        base[msg] = 0;
        expected_bytes[msg] = 0;
        counted_bytes[msg] = 0;
      end
      error_flags = '0;
      error_last_valid = 1'b0;
      error_last_code = 0;
      error_last_msg = 0;
    endfunction

    // Apply register effects
    function bit commit(int slot, slot_t staged);
      if (!slot_acceptable(staged))
        return 1'b0;
      slots[slot] = staged;
      slots[slot].programmed = 1'b1;
      clear_entries(slot);
      return 1'b1;
    endfunction

    function bit write_interval(int value);
      if (value < 6 || value > 24)
        return 1'b0;
      interval = value;
      for (int slot = 0; slot < 8; slot++)
        clear_entries(slot);
      return 1'b1;
    endfunction

    function void write_msg_bytes(int msg, longint unsigned value);
      expected_bytes[msg] = value;
      counted_bytes[msg] = 0;
    endfunction

    function void log_packet_error(int code, int msg);
      error_flags[code] = 1'b1;
      error_last_valid = 1'b1;
      error_last_code = code;
      error_last_msg = msg;
    endfunction

    function bit [31:0] error_last_word();
      bit [31:0] value;
      value = '0;
      value[4:0] = error_last_msg[4:0];
      value[10:8] = error_last_code[2:0];
      value[31] = error_last_valid;
      return value;
    endfunction

    // Decode the register map
    function ahb_xfer_t transfer(bit write, bit [11:0] addr, bit [31:0] wdata = 32'h0, bit [2:0] size = 3'd2);
      ahb_xfer_t item;
      item = '{default: 0};
      item.select = 1'b1;
      item.trans = TRANS_NONSEQ;
      item.write = write;
      item.addr = addr;
      item.size = size;
      item.wdata = wdata;
      return item;
    endfunction

    function bit core_register(bit [11:0] addr);
      if (addr >= 12'h004 && addr <= 12'h00F)
        return 1'b1;
      if (addr >= 12'h100 && addr < 12'h200 && addr[4:0] == 5'h18)
        return 1'b1;
      return addr >= 12'h400;
    endfunction

    function slot_t staged_slot(int slot);
      slot_t value;
      value = '{default: 0};
      value.c0 = staging[slot][0][11:0];
      value.b0 = staging[slot][0][31:16];
      value.c1 = staging[slot][1][11:0];
      value.b1 = staging[slot][1][31:16];
      value.c2 = staging[slot][2][11:0];
      value.b2 = staging[slot][2][31:16];
      value.s0 = longint'(signed'(staging[slot][3]));
      value.s1 = longint'(signed'(staging[slot][4]));
      value.s2 = longint'(signed'(staging[slot][5]));
      return value;
    endfunction

    // Predict an ERROR response
    function bit expected_error(bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size);
      int slot;
      if (size != 3'd2 || addr[1:0] != 2'b00)
        return 1'b1;
      if (addr == 12'h000 || addr == 12'h00C || addr == 12'h010)
        return write;
      if (addr == 12'h004)
        return write && (wdata[4:0] < 6 || wdata[4:0] > 24 || wdata[31:5] != 0);
      if (addr == 12'h008)
        return 1'b0;
      if (addr >= 12'h100 && addr < 12'h200) begin
        slot = (addr - 12'h100) >> 5;
        if (slot >= num_slots || addr[4:0] == 5'h1C)
          return 1'b1;
        if (addr[4:0] == 5'h18)
          return !write || !slot_acceptable(staged_slot(slot));
        return 1'b0;
      end
      if (addr >= 12'h400 && addr < 12'h600)
        return addr[3:0] == 4'hC;
      return 1'b1;
    endfunction

    function bit [31:0] expected_read(bit [11:0] addr);
      int index;
      if (addr == 12'h000)
        return 32'h0D70_0001 | (32'(num_slots) << 16);
      if (addr == 12'h004)
        return 32'(interval);
      if (addr == 12'h008)
        return {25'b0, error_flags, 1'b0};
      if (addr == 12'h00C)
        return error_last_word();
      if (addr == 12'h010)
        return 32'h1;
      if (addr >= 12'h100 && addr < 12'h200)
        return staging[(addr - 12'h100) >> 5][addr[4:0] >> 2] & ((addr[4:0] >> 2) < 3 ? 32'hFFFF_0FFF : 32'hFFFF_FFFF);
      index = (addr - 12'h400) >> 4;
      case (addr[3:0])
        4'h0: return base[index][31:0];
        4'h4: return {16'b0, base[index][47:32]};
        default: return expected_bytes[index][31:0];
      endcase
    endfunction

    // Apply an accepted write
    function void mirror_write(bit [11:0] addr, bit [31:0] wdata);
      int index;
      if (addr == 12'h004)
        void'(write_interval(wdata[4:0]));
      else if (addr == 12'h008)
        error_flags &= ~wdata[6:1];
      else if (addr >= 12'h100 && addr < 12'h200) begin
        index = (addr - 12'h100) >> 5;
        if (addr[4:0] == 5'h18)
          void'(commit(index, staged_slot(index)));
        else
          staging[index][addr[4:0] >> 2] = wdata;
      end else if (addr >= 12'h400) begin
        index = (addr - 12'h400) >> 4;
        case (addr[3:0])
          4'h0: base[index][31:0] = wdata;
          4'h4: base[index][47:32] = wdata[15:0];
          default: write_msg_bytes(index, wdata);
        endcase
      end
    endfunction

    // Judge a finished transfer
    function void judge_access(ahb_xfer_t item, bit expect_error, bit [31:0] expect_data);
      string kind;
      kind = item.write ? "write" : "read";
      if (item.error != expect_error)
        messages.push_back($sformatf("%s %h size %0d: %s response, expected %s", kind, item.addr, item.size,
                                     item.error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
      if (!item.error && item.write)
        mirror_write(item.addr, item.wdata);
      if (!item.error && !item.write && item.rdata !== expect_data)
        messages.push_back($sformatf("read %h returned %h, expected %h", item.addr, item.rdata, expect_data));
      if (!item.error && item.waits != 0 && !core_register(item.addr))
        messages.push_back($sformatf("access to %h in the hclk domain had %0d wait states", item.addr, item.waits));
      if (!item.error && item.waits == 0 && core_register(item.addr))
        messages.push_back($sformatf("access to core register %h had no wait state", item.addr));
    endfunction

    // Pack a fill word
    function bit [127:0] fill_word(int slot, int entry, entry_t state);
      bit [127:0] value;
      value = '0;
      value[31:0] = state.block_off[31:0];
      value[63:32] = state.row_off[31:0];
      value[79:64] = state.left[15:0];
      value[91:80] = state.idx0[11:0];
      value[103:92] = state.idx1[11:0];
      value[115:104] = state.idx2[11:0];
      value[123:116] = entry[7:0];
      value[126:124] = slot[2:0];
      return value;
    endfunction

    // Build a fill word from the slot
    function bit [127:0] make_fill(int slot, int entry);
      return fill_word(slot, entry, state_at(slots[slot], longint'(entry) << interval));
    endfunction

    // Store or refuse a fill
    function int fill(bit [127:0] value);
      int slot;
      int entry;
      slot = value[126:124];
      entry = value[123:116];
      if (slot >= num_slots || entry >= entries) begin
        error_flags[5] = 1'b1;
        return 5;
      end
      table_entries[slot][entry].valid = 1'b1;
      table_entries[slot][entry].block_off = longint'(signed'(value[31:0]));
      table_entries[slot][entry].row_off = longint'(signed'(value[63:32]));
      table_entries[slot][entry].left = value[79:64];
      table_entries[slot][entry].idx0 = value[91:80];
      table_entries[slot][entry].idx1 = value[103:92];
      table_entries[slot][entry].idx2 = value[115:104];
      return 0;
    endfunction

    // Count bytes toward completion
    function bit count_write(int msg, int bytes);
      counted_bytes[msg] += bytes;
      if (expected_bytes[msg] != 0 && counted_bytes[msg] == expected_bytes[msg]) begin
        counted_bytes[msg] = 0;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // Split writes at host boundaries
    function void add_writes(dtu_packet packet, longint unsigned host, longint position, int count);
      write_t          write;
      longint unsigned address;
      int              piece;
      int              lane;
      int              index;

      if (count == 0) begin
        write.addr = host & ADDR_MASK;
        write.be = '0;
        write.data = '0;
        write.known = '0;
        write.bytes = 0;
        packet.writes.push_back(write);
        return;
      end

      address = host & ADDR_MASK;
      while (count > 0) begin
        lane = int'(address % 64);
        piece = 64 - lane;
        if (piece > count)
          piece = count;
        write.addr = address;
        write.be = '0;
        write.data = '0;
        write.known = '0;
        write.bytes = piece;
        for (int k = 0; k < piece; k++) begin
          index = int'(position - longint'(packet.offset)) + k;
          write.be[lane + k] = 1'b1;
          if (index < packet.carried()) begin
            write.known[lane + k] = 1'b1;
            write.data[8*(lane + k) +: 8] = packet.payload[index];
          end
        end
        packet.writes.push_back(write);
        address = (address + longint'(piece)) & ADDR_MASK;
        position += piece;
        count -= piece;
      end
    endfunction

    // Predict a packet's writes
    function void predict(dtu_packet packet);
      slot_t   slot;
      entry_t  entry;
      int      entry_index;
      int      idx0;
      int      idx1;
      int      idx2;
      int      length;
      longint  block_off;
      longint  row_off;
      longint  next_plane;
      longint  start;
      longint  first;
      longint  stop;
      longint  low;
      longint  high;
      bit      ended;

      packet.writes.delete();
      packet.next_write = 0;
      packet.error = 0;
      packet.seek_steps = 0;
      packet.length_error = packet.carried() != packet.length;

      // check slot and entry
      if (packet.slot >= num_slots || !slots[packet.slot].programmed) begin
        packet.error = 1;
        return;
      end
      entry_index = int'(packet.offset >> interval);
      if (entry_index >= entries) begin
        packet.error = 2;
        return;
      end
      entry = table_entries[packet.slot][entry_index];
      slot = slots[packet.slot];
      if (!entry.valid) begin
        packet.error = 3;
        return;
      end

      // refuse an index not below its count
      if (entry.idx0 >= slot.c0 || entry.idx1 >= slot.c1 || entry.idx2 >= slot.c2) begin
        packet.error = 3;
        return;
      end

      // load the entry state
      next_plane = slot.s2 - longint'(slot.c1 - 1) * slot.s1;
      idx0 = entry.idx0;
      idx1 = entry.idx1;
      idx2 = entry.idx2;
      block_off = entry.block_off;
      row_off = entry.row_off;
      length = block_length(slot, idx0, idx1);
      start = (longint'(entry_index) << interval) - (length - entry.left);
      first = longint'(packet.offset);
      stop = first + packet.length;
      ended = 1'b0;

      // seek by plane, row or block
      while (!ended) begin
        if (idx0 == 0 && idx1 == 0 && start + plane_bytes(slot) <= first) begin
          start += plane_bytes(slot);
          if (idx2 == slot.c2 - 1) begin
            ended = 1'b1;
          end else begin
            idx2++;
            row_off += slot.s2;
          end
        end else if (idx0 == 0 && start + row_length(slot, idx1) <= first) begin
          start += row_length(slot, idx1);
          if (idx1 < slot.c1 - 1) begin
            idx1++;
            row_off += slot.s1;
          end else if (idx2 < slot.c2 - 1) begin
            idx1 = 0;
            idx2++;
            row_off += next_plane;
          end else begin
            ended = 1'b1;
          end
        end else if (start + length <= first) begin
          start += length;
          if (idx0 < slot.c0 - 1) begin
            idx0++;
            block_off += slot.s0;
          end else if (idx1 < slot.c1 - 1) begin
            idx0 = 0;
            idx1++;
            row_off += slot.s1;
          end else if (idx2 < slot.c2 - 1) begin
            idx0 = 0;
            idx1 = 0;
            idx2++;
            row_off += next_plane;
          end else begin
            ended = 1'b1;
          end
        end else begin
          break;
        end
        if (idx0 == 0)
          block_off = row_off;
        length = block_length(slot, idx0, idx1);
        packet.seek_steps++;
      end

      if (ended) begin
        packet.error = 4;
        return;
      end

      // write blocks and trailing zero block
      while (!ended) begin
        if (length == 0) begin
          if (start > stop)
            break;
          if (start > first)
            add_writes(packet, base[packet.msg] + longint'(block_off), start, 0);
        end else begin
          if (start >= stop)
            break;
          low = (start > first) ? start : first;
          high = (start + length < stop) ? start + length : stop;
          add_writes(packet, base[packet.msg] + longint'(block_off) + (low - start), low,
                     int'(high - low));
        end

        start += length;
        if (idx0 < slot.c0 - 1) begin
          idx0++;
          block_off += slot.s0;
        end else if (idx1 < slot.c1 - 1) begin
          idx0 = 0;
          idx1++;
          row_off += slot.s1;
          block_off = row_off;
        end else if (idx2 < slot.c2 - 1) begin
          idx0 = 0;
          idx1 = 0;
          idx2++;
          row_off += next_plane;
          block_off = row_off;
        end else begin
          ended = 1'b1;
        end
        length = block_length(slot, idx0, idx1);
      end

      if (ended && start < stop)
        packet.error = 4;
    endfunction
  endclass

endpackage
