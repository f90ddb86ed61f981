// ----------------------------------------------------------------------------
// esu_ref_model.sv  Reference model and scoreboard of the stash unit
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package esu_tb_pkg;

  // ------------------------------------------------------------ types
  typedef bit [511:0] line_data_t;
  typedef bit [41:0]  line_addr_t;

  typedef struct {
    bit         is_write;
    bit [7:0]   id;
    bit [47:0]  addr;
    bit [7:0]   len;
    bit [2:0]   size;
    bit [1:0]   burst;
    bit [5:0]   atop;
    bit [127:0] data;
    bit [15:0]  strb;
  } gpu_request_t;

  // ------------------------------------------------------------ sizes
  localparam int NUM_BANKS        = 4;
  localparam int BANK_BITS        = $clog2(NUM_BANKS);
  localparam int SET_BITS         = 6;
  localparam int WAYS             = 4;
  localparam int CACHE_LINES      = NUM_BANKS * (1 << SET_BITS) * WAYS;
  localparam int WAIT_OUTSTANDING = 16;

  function automatic int bank_of(bit [47:0] addr);
    return int'(addr[6 +: BANK_BITS]);
  endfunction

  // bank and set of a line, the key of one set of ways
  function automatic int set_key(bit [41:0] line);
    return int'(line[0 +: BANK_BITS + SET_BITS]);
  endfunction

  // ------------------------------------------------------------ encodings
  localparam int OP_ADD     = 0;
  localparam int OP_CLR     = 1;
  localparam int OP_SET     = 3;
  localparam int OP_SMAX    = 4;
  localparam int OP_SMIN    = 5;
  localparam int OP_UMAX    = 6;
  localparam int OP_UMIN    = 7;
  localparam int OP_SWAP    = 8;
  localparam int OP_COMPARE = 9;

  localparam int COND_EQ  = 0;
  localparam int COND_NE  = 1;
  localparam int COND_UGE = 2;
  localparam int COND_ULT = 3;
  localparam int COND_SGE = 4;
  localparam int COND_SLT = 5;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // ------------------------------------------------------------ pseudo-random source
  // The bench keeps its own generator so that a run is repeatable whatever
  // seed the simulator gives $urandom.
  class esu_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [63:0] next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      value = next64();
      return int'(value % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // ------------------------------------------------------------ model records
  class line_record;
    line_data_t version[$];
    int         done;
    int         written_back;
    int         waiting;
    bit         mixed;
  endclass

  // One stash wakes every registration that its core holds on the line, so
  // the registrations that a stash may have woken share one of these.
  class wake_share;
    int live;
    bit confirmed;
  endclass

  class wait_record;
    int         core;
    line_addr_t line;
    int         word;
    int         cond;
    bit [63:0]  threshold;
    int         accept_cycle;
    int         lower;
    int         k_min;
    int         k_max;
    bit         answered;
    bit         met;
    bit         woken;
    int         wake_version;
    int         wake_cycle;
    wake_share  share;
  endclass

  class gpu_expect;
    bit [7:0]   id;
    bit         want_b;
    int         want_r;
    bit [1:0]   resp;
    bit [127:0] rdata;
    bit         got_b;
    int         got_r;
    line_addr_t line;
    int         version;
    bit         is_atomic;
    bit [47:0]  addr;
    int         accept_cycle;
    int         first_b_cycle;
    int         first_r_cycle;
  endclass

  // ------------------------------------------------------------ reference model
  class esu_ref_model;
    line_data_t  memory[line_addr_t];
    line_record  lines[line_addr_t];
    bit          crowded[int];
    bit          evicting[int];
    gpu_expect   gpu_queue[$];
    wait_record  wait_queue[$];
    wait_record  pending[$];

    int          cycle;
    int          errors;
    int          error_limit = 10;

    int          atomics_ok;
    int          accesses_ok;
    int          gpu_errors;
    int          stashes;
    int          wakes_consumed;
    int          spurious_wakes;
    int          writebacks;
    int          retired_atomics;
    int          registrations;
    int          registrations_met;
    longint      answer_cycles;
    int          retired_requests;

    // ---------------------------------------------------------- reporting
    function void fail(string text);
      errors++;
      if (errors <= error_limit)
        $display("ERROR  %0t ps cycle %0d: %s", $time, cycle, text);
    endfunction

    // ---------------------------------------------------------- memory image
    static function bit [31:0] mix32(bit [63:0] key);
      bit [63:0] value;
      value = key * 64'h9E37_79B9_7F4A_7C15;
      value = value ^ (value >> 29);
      value = value * 64'hBF58_476D_1CE4_E5B9;
      value = value ^ (value >> 32);
      return value[31:0];
    endfunction

    static function line_data_t initial_line(line_addr_t line);
      line_data_t data;
      for (int i = 0; i < 16; i++)
        data[i*32 +: 32] = mix32({18'd0, line, 4'(i)});
      return data;
    endfunction

    function line_data_t memory_read(line_addr_t line);
      if (memory.exists(line))
        return memory[line];
      return initial_line(line);
    endfunction

    function void memory_write(line_addr_t line, line_data_t data);
      memory[line] = data;
    endfunction

    // ---------------------------------------------------------- line state
    function line_record get_line(line_addr_t line);
      line_record record;
      if (!lines.exists(line)) begin
        record = new;
        record.version.push_back(memory_read(line));
        record.done = 0;
        record.written_back = 0;
        record.waiting = 0;
        record.mixed = 0;
        lines[line] = record;
      end
      return lines[line];
    endfunction

    function int line_last(line_addr_t line);
      line_record record;
      record = get_line(line);
      return record.version.size() - 1;
    endfunction

    function line_data_t line_value(line_addr_t line);
      line_record record;
      record = get_line(line);
      return record.version[record.version.size() - 1];
    endfunction

    function bit [63:0] word_value(bit [47:0] addr);
      line_data_t data;
      data = line_value(addr[47:6]);
      return data[addr[5:3]*64 +: 64];
    endfunction

    static function bit [63:0] word_of(line_data_t data, int word);
      return data[word*64 +: 64];
    endfunction

    // ---------------------------------------------------------- atomic and condition
    static function bit [63:0] alu(int op, bit [63:0] old, bit [63:0] operand, bit [63:0] swap);
      case (op)
        OP_ADD:     return old + operand;
        OP_CLR:     return old & ~operand;
        OP_SET:     return old | operand;
        OP_SMAX:    return ($signed(old) > $signed(operand)) ? old : operand;
        OP_SMIN:    return ($signed(old) < $signed(operand)) ? old : operand;
        OP_UMAX:    return (old > operand) ? old : operand;
        OP_UMIN:    return (old < operand) ? old : operand;
        OP_SWAP:    return operand;
        OP_COMPARE: return (old == operand) ? swap : old;
        default:    return old;
      endcase
    endfunction

    static function bit cond_holds(int cond, bit [63:0] value, bit [63:0] threshold);
      case (cond)
        COND_EQ:  return value == threshold;
        COND_NE:  return value != threshold;
        COND_UGE: return value >= threshold;
        COND_ULT: return value < threshold;
        COND_SGE: return $signed(value) >= $signed(threshold);
        COND_SLT: return $signed(value) < $signed(threshold);
        default:  return 1'b1;
      endcase
    endfunction

    // ---------------------------------------------------------- GPU request acceptance
    // Requests on one line execute in acceptance order, so the model applies
    // each request here and queues its exact response.
    function void gpu_accept(gpu_request_t request, int accept_cycle);
      gpu_expect  entry;
      line_record record;
      line_data_t data;
      bit         legal;
      bit         atomic;
      bit         has_r;
      int         op;
      int         bytes;
      int         lane;
      bit [63:0]  old_value;
      bit [63:0]  operand;
      bit [63:0]  other;
      bit [15:0]  lanes;

      entry = new;
      entry.id = request.id;
      entry.addr = request.addr;
      entry.line = request.addr[47:6];
      entry.version = -1;
      entry.accept_cycle = accept_cycle;
      entry.first_b_cycle = -1;
      entry.first_r_cycle = -1;
      entry.rdata = '0;
      atomic = 0;
      has_r = 0;
      legal = 0;
      op = 0;

      if (!request.is_write) begin
        legal = request.len == 0 && request.size <= 4 &&
                (request.addr & ((48'd1 << request.size) - 1)) == 0;
        entry.want_b = 0;
        entry.want_r = legal ? 1 : int'(request.len) + 1;
      end else begin
        bit [5:0] atop;
        atop = request.atop;
        if (atop == 0) begin
          legal = request.len == 0 && request.size <= 4 &&
                  (request.addr & ((48'd1 << request.size) - 1)) == 0;
        end else if (atop[5:4] == 2'b01 || atop[5:4] == 2'b10) begin
          atomic = 1;
          has_r = atop[5:4] == 2'b10;
          op = atop[2:0];
          legal = atop[3] == 0 && atop[2:0] != 3'b010 &&
                  request.size == 3 && request.len == 0 && request.addr[2:0] == 0;
        end else if (atop == 6'b110000 || atop == 6'b110001) begin
          atomic = 1;
          has_r = 1;
          op = (atop[0]) ? OP_COMPARE : OP_SWAP;
          legal = request.len == 0 && request.addr[2:0] == 0 &&
                  request.size == ((atop[0]) ? 3'd4 : 3'd3);
        end else begin
          atomic = 1;
          legal = 0;
        end
        entry.want_b = 1;
        entry.want_r = has_r ? 1 : 0;
      end

      entry.is_atomic = atomic;
      entry.resp = legal ? RESP_OKAY : RESP_SLVERR;

      if (!legal) begin
        gpu_errors++;
      end else if (!request.is_write) begin
        data = line_value(entry.line);
        entry.rdata = data[request.addr[5:4]*128 +: 128];
        accesses_ok++;
      end else if (!atomic) begin
        record = get_line(entry.line);
        data = record.version[record.version.size() - 1];
        bytes = 1 << request.size;
        lanes = 16'((32'd1 << bytes) - 1) << (request.addr[3:0] & ~(4'(bytes - 1)));
        for (int i = 0; i < 16; i++)
          if (request.strb[i] && lanes[i])
            data[request.addr[5:4]*128 + i*8 +: 8] = request.data[i*8 +: 8];
        record.version.push_back(data);
        entry.version = record.version.size() - 1;
        accesses_ok++;
      end else begin
        record = get_line(entry.line);
        data = record.version[record.version.size() - 1];
        lane = request.addr[3];
        operand = request.data[lane*64 +: 64];
        other = request.data[(1 - lane)*64 +: 64];
        old_value = data[request.addr[5:3]*64 +: 64];
        data[request.addr[5:3]*64 +: 64] = alu(op, old_value, operand, other);
        record.version.push_back(data);
        entry.version = record.version.size() - 1;
        entry.rdata = {old_value, old_value};
        atomics_ok++;
      end

      gpu_queue.push_back(entry);
    endfunction

    function int gpu_outstanding();
      return gpu_queue.size();
    endfunction

    // ---------------------------------------------------------- GPU responses
    function void gpu_retire();
      gpu_expect head;
      line_record record;
      head = gpu_queue[0];
      if (head.version >= 0) begin
        record = get_line(head.line);
        if (head.version > record.done)
          record.done = head.version;
      end
      if ((!head.want_b || head.got_b) && head.got_r >= head.want_r) begin
        void'(gpu_queue.pop_front());
        retired_requests++;
        if (head.is_atomic && head.resp == RESP_OKAY)
          retired_atomics++;
      end
    endfunction

    function void gpu_b(bit [7:0] id, bit [1:0] resp);
      gpu_expect head;
      if (gpu_queue.size() == 0) begin
        fail($sformatf("B id %02h resp %0d with no request outstanding", id, resp));
        return;
      end
      head = gpu_queue[0];
      if (!head.want_b || head.got_b) begin
        fail($sformatf("B id %02h out of order, oldest request %h expects R", id, head.addr));
        return;
      end
      if (id !== head.id || resp !== head.resp)
        fail($sformatf("B of request %h accepted at cycle %0d: expected id %02h resp %0d, seen id %02h resp %0d",
                       head.addr, head.accept_cycle, head.id, head.resp, id, resp));
      head.got_b = 1;
      gpu_retire();
    endfunction

    function void gpu_r(bit [7:0] id, bit [127:0] data, bit [1:0] resp, bit last);
      gpu_expect head;
      bit        want_last;
      if (gpu_queue.size() == 0) begin
        fail($sformatf("R id %02h with no request outstanding", id));
        return;
      end
      head = gpu_queue[0];
      if (head.got_r >= head.want_r) begin
        fail($sformatf("R id %02h out of order, oldest request %h expects B", id, head.addr));
        return;
      end
      want_last = head.got_r == head.want_r - 1;
      if (id !== head.id || resp !== head.resp || data !== head.rdata || last !== want_last)
        fail($sformatf("R beat %0d of request %h accepted at cycle %0d: expected id %02h resp %0d last %0d data %h, seen id %02h resp %0d last %0d data %h",
                       head.got_r, head.addr, head.accept_cycle, head.id, head.resp, want_last, head.rdata,
                       id, resp, last, data));
      head.got_r++;
      gpu_retire();
    endfunction

    // ---------------------------------------------------------- wait registrations
    function void wait_accept(bit [127:0] registration, int accept_cycle);
      wait_record record;
      line_record line;
      int         lines_in_set;
      line_addr_t seen[$];
      record = new;
      record.threshold = registration[63:0];
      record.line = registration[111:70];
      record.word = registration[69:67];
      record.core = registration[115:112];
      record.cond = registration[118:116];
      record.accept_cycle = accept_cycle;
      line = get_line(record.line);
      record.lower = line.done;
      record.k_min = -1;
      record.k_max = -1;
      record.wake_version = -1;
      foreach (pending[i])
        if (!pending[i].woken && !(pending[i].answered && pending[i].met)) begin
          if (pending[i].line == record.line &&
              (pending[i].word != record.word || pending[i].cond != record.cond ||
               pending[i].threshold != record.threshold))
            line.mixed = 1;
          if (set_key(pending[i].line) == set_key(record.line)) begin
            bit known;
            known = pending[i].line == record.line;
            foreach (seen[j])
              if (seen[j] == pending[i].line)
                known = 1;
            if (!known)
              seen.push_back(pending[i].line);
          end
        end
      if (seen.size() >= 3)
        crowded[set_key(record.line)] = 1;
      wait_queue.push_back(record);
      if (record.cond < 6) begin
        pending.push_back(record);
        line.waiting++;
      end
    endfunction

    function int wait_outstanding();
      return wait_queue.size();
    endfunction

    function int wait_head_last();
      if (wait_queue.size() == 0)
        return 0;
      return line_last(wait_queue[0].line);
    endfunction

    function void wait_answer(bit [63:0] value, bit [3:0] core, bit met, int upper);
      wait_record record;
      line_record line;
      if (wait_queue.size() == 0) begin
        fail($sformatf("wait answer for core %0d with no registration outstanding", core));
        return;
      end
      record = wait_queue.pop_front();
      line = get_line(record.line);
      if (core !== 4'(record.core))
        fail($sformatf("wait answer out of order: expected core %0d, seen core %0d", record.core, core));
      for (int v = record.lower; v <= upper && v < line.version.size(); v++)
        if (word_of(line.version[v], record.word) == value) begin
          if (record.k_min < 0)
            record.k_min = v;
          record.k_max = v;
        end
      if (record.k_min < 0)
        fail($sformatf("wait answer of core %0d on line %h word %0d: value %h is no value of the signal between versions %0d and %0d (latest %h)",
                       record.core, record.line, record.word, value, record.lower, upper,
                       word_of(line.version[line.version.size() - 1], record.word)));
      if (met !== cond_holds(record.cond, value, record.threshold))
        fail($sformatf("wait answer of core %0d: met %0d for value %h, condition %0d, threshold %h",
                       record.core, met, value, record.cond, record.threshold));
      record.answered = 1;
      record.met = met;
      registrations++;
      if (met)
        registrations_met++;
      answer_cycles += cycle - record.accept_cycle;
      if (record.k_min < 0) begin
        record.k_min = record.lower;
        record.k_max = upper;
      end
      if (record.woken) begin
        settle_wake(record);
      end else if (met || record.cond >= 6) begin
        drop_pending(record);
      end
    endfunction

    // A registration answered met was never stored, and one that read the
    // line at or after the version that the stash carries was stored after
    // the write that fired. Such a registration gives the stash up to
    // another registration of its core on the line, and stays pending when
    // it was stored.
    function void settle_wake(wait_record record);
      bit stored_later;
      stored_later = !record.met && record.k_min >= record.wake_version;
      if ((record.met || stored_later) && (record.share.confirmed || record.share.live > 1)) begin
        record.woken = 0;
        record.share.live--;
        if (record.met)
          drop_pending(record);
        return;
      end
      if (record.met) begin
        fail($sformatf("core %0d woken on line %h by a registration answered as met", record.core, record.line));
        drop_pending(record);
        return;
      end
      record.share.confirmed = 1;
      wakes_consumed++;
      judge_wake(record, record.wake_version);
      drop_pending(record);
    endfunction

    function void drop_pending(wait_record record);
      line_record line;
      foreach (pending[i])
        if (pending[i] == record) begin
          pending.delete(i);
          line = get_line(record.line);
          line.waiting--;
          return;
        end
    endfunction

    function bit line_waiting(line_addr_t line);
      line_record record;
      record = get_line(line);
      return record.waiting > 0;
    endfunction

    function bit core_waiting(int core);
      foreach (pending[i])
        if (pending[i].core == core)
          return 1;
      foreach (wait_queue[i])
        if (wait_queue[i].core == core)
          return 1;
      return 0;
    endfunction

    // A fill in a set whose ways may all hold waiters can evict one of them
    // with a spurious wake.
    function void note_fill(line_addr_t line);
      if (crowded.exists(set_key(line)))
        evicting[set_key(line)] = 1;
    endfunction

    // A wake with no write that meets the condition is allowed only where
    // the waiter entry may have been merged or evicted.
    function void judge_wake(wait_record record, int data_version);
      line_record line;
      bit         justified;
      line = get_line(record.line);
      justified = 0;
      for (int v = record.k_min + 1; v <= data_version; v++)
        if (cond_holds(record.cond, word_of(line.version[v], record.word), record.threshold))
          justified = 1;
      if (!justified) begin
        spurious_wakes++;
        if (!line.mixed && !evicting.exists(set_key(record.line)))
          fail($sformatf("spurious wake of core %0d on line %h: registered at version %0d, stash data version %0d, no write met condition %0d threshold %h",
                         record.core, record.line, record.k_min, data_version, record.cond, record.threshold));
      end
    endfunction

    // ---------------------------------------------------------- stash egress
    function void stash(line_addr_t addr, line_data_t data, bit [15:0] mask, int upper);
      line_record line;
      wait_record woken[$];
      int         lower;
      int         match;
      line = get_line(addr);
      stashes++;
      if (mask == 0)
        fail($sformatf("stash of line %h with an empty core mask", addr));
      lower = 0;
      for (int core = 0; core < 16; core++)
        if (mask[core]) begin
          wake_share share;
          int        core_lower;
          share = new;
          share.live = 0;
          share.confirmed = 0;
          core_lower = -1;
          foreach (pending[i])
            if (pending[i].core == core && pending[i].line == addr && !pending[i].woken) begin
              int bound;
              bound = pending[i].answered ? pending[i].k_min : pending[i].lower;
              if (core_lower < 0 || bound < core_lower)
                core_lower = bound;
              pending[i].share = share;
              share.live++;
              woken.push_back(pending[i]);
            end
          if (share.live == 0)
            fail($sformatf("stash of line %h wakes core %0d, which has no registration on the line", addr, core));
          else if (core_lower > lower)
            lower = core_lower;
        end
      match = -1;
      for (int v = lower; v <= upper && v < line.version.size(); v++)
        if (line.version[v] == data)
          match = v;
      if (match < 0) begin
        fail($sformatf("stash of line %h mask %h: data is no version of the line between %0d and %0d; newest %h, seen %h",
                       addr, mask, lower, upper, line.version[line.version.size() - 1], data));
        match = upper;
      end
      foreach (woken[i]) begin
        woken[i].woken = 1;
        woken[i].wake_version = match;
        woken[i].wake_cycle = cycle;
        if (woken[i].answered)
          settle_wake(woken[i]);
      end
    endfunction

    // ---------------------------------------------------------- memory side
    function void writeback(line_addr_t addr, line_data_t data);
      line_record line;
      int         match;
      writebacks++;
      if (!lines.exists(addr)) begin
        fail($sformatf("writeback of line %h, which was not written since reset", addr));
        return;
      end
      line = lines[addr];
      if (line.version.size() == 1) begin
        fail($sformatf("writeback of clean line %h", addr));
        return;
      end
      match = -1;
      for (int v = line.written_back; v < line.version.size(); v++)
        if (line.version[v] == data)
          match = v;
      if (match < 0)
        fail($sformatf("writeback of line %h carries data %h, no version newer than the last writeback (newest %h)",
                       addr, data, line.version[line.version.size() - 1]));
      else
        line.written_back = match;
    endfunction

    // ---------------------------------------------------------- core reset
    // Dirty lines and registrations are dropped, so the model restarts from
    // the memory image.
    function void core_reset();
      lines.delete();
      crowded.delete();
      evicting.delete();
      gpu_queue.delete();
      wait_queue.delete();
      pending.delete();
    endfunction

    // ---------------------------------------------------------- end of run
    function void check_lost_wakes();
      foreach (pending[i]) begin
        wait_record record;
        line_record line;
        record = pending[i];
        if (!record.answered) begin
          fail($sformatf("registration of core %0d on line %h never answered", record.core, record.line));
          continue;
        end
        line = get_line(record.line);
        for (int v = record.k_max + 1; v < line.version.size(); v++)
          if (cond_holds(record.cond, word_of(line.version[v], record.word), record.threshold)) begin
            fail($sformatf("lost wake: core %0d on line %h word %0d, condition %0d threshold %h met by version %0d value %h",
                           record.core, record.line, record.word, record.cond, record.threshold, v,
                           word_of(line.version[v], record.word)));
            break;
          end
      end
    endfunction
  endclass

endpackage
