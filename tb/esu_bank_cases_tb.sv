// ----------------------------------------------------------------------------
// esu_bank_cases_tb.sv  Directed bank cases for the protocol counterexamples
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module esu_bank_cases_tb;
  import esu_pkg::*;

  localparam int NUM_BANKS   = 4;
  localparam int BANK        = 0;
  localparam int MAX_CYCLES  = 200000;
  localparam int GPU_CREDITS = 4;
  localparam int WAIT_CREDITS  = 2;
  localparam int LREAD_CREDITS = 2;

  // ------------------------------------------------------------ bank ports
  logic         clk = 0;
  logic         rst_n = 0;
  logic         sweep_busy;

  logic         req_valid = 0;
  logic [3:0]   req_op = '0;
  logic [47:0]  req_addr = '0;
  logic [127:0] req_data = '0;
  logic [15:0]  req_strb = '0;
  logic [3:0]   req_tag = '0;
  logic         req_credit;
  logic         rsp_valid;
  logic [3:0]   rsp_tag;
  logic [127:0] rsp_data;

  logic         wreq_valid = 0;
  logic [47:0]  wreq_addr = '0;
  logic [3:0]   wreq_core = '0;
  logic [2:0]   wreq_cond = '0;
  logic [63:0]  wreq_threshold = '0;
  logic [3:0]   wreq_tag = '0;
  logic         wreq_credit;
  logic         wans_valid;
  logic [3:0]   wans_tag;
  logic [63:0]  wans_value;
  logic         wans_met;

  logic         lread_valid = 0;
  logic [41:0]  lread_line = '0;
  logic [15:0]  lread_mask = '0;
  logic         lread_credit;
  logic         wake_valid;
  logic [41:0]  wake_line;
  logic [15:0]  wake_mask;
  logic         wake_credit = 0;

  logic [1:0]   line_count;
  logic [1:0]   line_evict;
  logic         line_grant = 0;
  logic         line_bus_valid;
  logic         line_bus_dest;
  logic [41:0]  line_bus_line;
  logic [15:0]  line_bus_mask;
  logic [511:0] line_bus_data;
  logic [2:0]   line_bus_bank;

  logic         fill_req_valid;
  logic [41:0]  fill_req_line;
  logic         fill_valid = 0;
  logic         fill_beat = 0;
  logic [255:0] fill_data = '0;
  logic         evict_done = 0;

  esu_bank #(
    .BANK_INDEX (BANK),
    .NUM_BANKS  (NUM_BANKS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .sweep_busy     (sweep_busy),
    .req_valid      (req_valid),
    .req_op         (req_op),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .req_strb       (req_strb),
    .req_tag        (req_tag),
    .req_credit     (req_credit),
    .rsp_valid      (rsp_valid),
    .rsp_tag        (rsp_tag),
    .rsp_data       (rsp_data),
    .wreq_valid     (wreq_valid),
    .wreq_addr      (wreq_addr),
    .wreq_core      (wreq_core),
    .wreq_cond      (wreq_cond),
    .wreq_threshold (wreq_threshold),
    .wreq_tag       (wreq_tag),
    .wreq_probe     (1'b0),
    .wreq_credit    (wreq_credit),
    .wans_valid     (wans_valid),
    .wans_tag       (wans_tag),
    .wans_value     (wans_value),
    .wans_met       (wans_met),
    .lread_valid    (lread_valid),
    .lread_line     (lread_line),
    .lread_mask     (lread_mask),
    .lread_credit   (lread_credit),
    .wake_valid     (wake_valid),
    .wake_line      (wake_line),
    .wake_mask      (wake_mask),
    .wake_credit    (wake_credit),
    .line_count     (line_count),
    .line_evict     (line_evict),
    .line_grant     (line_grant),
    .line_bus_valid (line_bus_valid),
    .line_bus_dest  (line_bus_dest),
    .line_bus_line  (line_bus_line),
    .line_bus_mask  (line_bus_mask),
    .line_bus_data  (line_bus_data),
    .line_bus_bank  (line_bus_bank),
    .fill_req_valid (fill_req_valid),
    .fill_req_line  (fill_req_line),
    .fill_valid     (fill_valid),
    .fill_bank      (3'(BANK)),
    .fill_beat      (fill_beat),
    .fill_data      (fill_data),
    .evict_done     (evict_done)
  );

  // ------------------------------------------------------------ clock and cycle count
  // Read at a rising edge, cycle names the cycle that this edge ends. A value
  // driven at that edge is seen by the bank in cycle + 1.
  always #0.5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ------------------------------------------------------------ verdict
  string case_name = "";
  string first_failure = "";
  int    failures = 0;

  function automatic void fail(string reason);
    if (failures == 0) begin
      first_failure = reason;
    end
    failures++;
    $display("  error at cycle %0d: %s", cycle, reason);
  endfunction

  task automatic finish_case();
    if (failures == 0) begin
      $display("CASE %s PASS", case_name);
    end else begin
      $display("CASE %s FAIL: %s (%0d errors)", case_name, first_failure, failures);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > MAX_CYCLES) begin
      fail($sformatf("no end after %0d cycles", MAX_CYCLES));
      finish_case();
    end
  end

  // ------------------------------------------------------------ lines and values
  function automatic logic [41:0] line_of(int tag, int set);
    return (42'(tag) << (2 + SET_BITS)) | (42'(set) << 2) | 42'(BANK);
  endfunction

  function automatic logic [47:0] addr_of(logic [41:0] line, int word);
    return {line, 3'(word), 3'd0};
  endfunction

  function automatic logic [63:0] initial_word(logic [41:0] line, int word);
    return 64'h1000_0000_0000_0000 | (64'(line) << 8) | (64'(word) << 4);
  endfunction

  function automatic logic [511:0] initial_line(logic [41:0] line);
    logic [511:0] data;
    for (int word = 0; word < 8; word++) begin
      data[64 * word +: 64] = initial_word(line, word);
    end
    return data;
  endfunction

  function automatic string hex_line(logic [41:0] line);
    return $sformatf("%011h", line);
  endfunction

  function automatic bit cond_holds(logic [2:0] cond, logic [63:0] value, logic [63:0] threshold);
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

  // Newest value of every line in the order the requests are sent, and the
  // contents of memory.
  logic [511:0] newest [logic [41:0]];
  logic [511:0] memory [logic [41:0]];

  function automatic logic [511:0] newest_line(logic [41:0] line);
    return newest.exists(line) ? newest[line] : initial_line(line);
  endfunction

  function automatic logic [63:0] newest_word(logic [41:0] line, int word);
    logic [511:0] data;
    data = newest_line(line);
    return data[64 * word +: 64];
  endfunction

  function automatic logic [511:0] memory_line(logic [41:0] line);
    return memory.exists(line) ? memory[line] : initial_line(line);
  endfunction

  // ------------------------------------------------------------ GPU requests
  typedef struct {
    int           send_at;
    logic [3:0]   op;
    logic [47:0]  addr;
    logic [127:0] data;
    logic [15:0]  strb;
    logic [3:0]   tag;
  } gpu_item_t;

  gpu_item_t    gpu_fifo [$];
  bit           gpu_busy     [16];
  bit           gpu_dropped  [16];
  logic [127:0] gpu_expect   [16];
  string        gpu_name     [16];
  int           gpu_sent_at  [16];
  int           gpu_done_at  [16];
  int           gpu_credits = GPU_CREDITS;
  bit           credit_log_on = 0;
  int           credit_log [$];

  always @(posedge clk) begin
    gpu_item_t item;
    req_valid <= 1'b0;
    if (!rst_n) begin
      gpu_credits = GPU_CREDITS;
    end else begin
      if (req_credit) begin
        gpu_credits++;
        if (credit_log_on) begin
          credit_log.push_back(cycle);
        end
      end
      if (gpu_fifo.size() != 0 && gpu_fifo[0].send_at <= cycle + 1 && gpu_credits > 0) begin
        item = gpu_fifo.pop_front();
        gpu_credits--;
        req_valid <= 1'b1;
        req_op    <= item.op;
        req_addr  <= item.addr;
        req_data  <= item.data;
        req_strb  <= item.strb;
        req_tag   <= item.tag;
        gpu_sent_at[item.tag] = cycle + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && rsp_valid) begin
      if (gpu_dropped[rsp_tag]) begin
        fail($sformatf("%s: answered on slot %0d after the core reset that dropped it", gpu_name[rsp_tag], rsp_tag));
      end else if (!gpu_busy[rsp_tag]) begin
        fail($sformatf("GPU response on slot %0d, which has no request outstanding", rsp_tag));
      end else begin
        gpu_busy[rsp_tag]    = 1'b0;
        gpu_done_at[rsp_tag] = cycle;
        if (rsp_data !== gpu_expect[rsp_tag]) begin
          fail($sformatf("%s: response %032h, expected %032h", gpu_name[rsp_tag], rsp_data, gpu_expect[rsp_tag]));
        end
      end
    end
  end

  function automatic int free_gpu_slot();
    for (int slot = 0; slot < 16; slot++) begin
      if (!gpu_busy[slot] && !gpu_dropped[slot]) begin
        return slot;
      end
    end
    $fatal(1, "testbench: no free GPU slot");
    return 0;
  endfunction

  // The old value goes back in both lanes. The operand travels in lane 0,
  // where the GPU port places it.
  function automatic int gpu_add(string name, logic [41:0] line, int word, logic [63:0] operand, int send_at);
    int           slot;
    logic [63:0]  old;
    logic [511:0] data;
    slot = free_gpu_slot();
    old  = newest_word(line, word);
    data = newest_line(line);
    data[64 * word +: 64] = old + operand;
    newest[line] = data;
    gpu_busy[slot]    = 1'b1;
    gpu_expect[slot]  = {old, old};
    gpu_name[slot]    = name;
    gpu_sent_at[slot] = -1;
    gpu_done_at[slot] = -1;
    gpu_fifo.push_back('{send_at: send_at, op: OP_ADD, addr: addr_of(line, word),
                         data: {64'd0, operand}, strb: 16'h00ff << (8 * (word % 2)), tag: 4'(slot)});
    return slot;
  endfunction

  function automatic int gpu_read(string name, logic [41:0] line, int beat, int send_at);
    int           slot;
    logic [511:0] data;
    slot = free_gpu_slot();
    data = newest_line(line);
    gpu_busy[slot]    = 1'b1;
    gpu_expect[slot]  = data[128 * beat +: 128];
    gpu_name[slot]    = name;
    gpu_sent_at[slot] = -1;
    gpu_done_at[slot] = -1;
    gpu_fifo.push_back('{send_at: send_at, op: OP_READ, addr: {line, 2'(beat), 4'd0},
                         data: '0, strb: 16'hffff, tag: 4'(slot)});
    return slot;
  endfunction

  // ------------------------------------------------------------ registrations
  typedef struct {
    int          send_at;
    logic [47:0] addr;
    logic [3:0]  core;
    logic [2:0]  cond;
    logic [63:0] threshold;
    logic [3:0]  tag;
  } wait_item_t;

  wait_item_t  wait_fifo [$];
  bit          wait_busy   [16];
  bit          wait_dropped [16];
  logic [63:0] wait_value  [16];
  bit          wait_met    [16];
  string       wait_name   [16];
  int          wait_done_at [16];
  int          wait_credits = WAIT_CREDITS;

  always @(posedge clk) begin
    wait_item_t item;
    wreq_valid <= 1'b0;
    if (!rst_n) begin
      wait_credits = WAIT_CREDITS;
    end else begin
      if (wreq_credit) begin
        wait_credits++;
      end
      if (wait_fifo.size() != 0 && wait_fifo[0].send_at <= cycle + 1 && wait_credits > 0) begin
        item = wait_fifo.pop_front();
        wait_credits--;
        wreq_valid     <= 1'b1;
        wreq_addr      <= item.addr;
        wreq_core      <= item.core;
        wreq_cond      <= item.cond;
        wreq_threshold <= item.threshold;
        wreq_tag       <= item.tag;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && wans_valid) begin
      if (wait_dropped[wans_tag]) begin
        fail($sformatf("%s: answered on slot %0d after the core reset that dropped it", wait_name[wans_tag], wans_tag));
      end else if (!wait_busy[wans_tag]) begin
        fail($sformatf("answer on slot %0d, which has no registration outstanding", wans_tag));
      end else begin
        wait_busy[wans_tag]    = 1'b0;
        wait_done_at[wans_tag] = cycle;
        if (wans_value !== wait_value[wans_tag] || wans_met !== wait_met[wans_tag]) begin
          fail($sformatf("%s: answer %016h met %0b, expected %016h met %0b", wait_name[wans_tag],
                         wans_value, wans_met, wait_value[wans_tag], wait_met[wans_tag]));
        end
      end
    end
  end

  function automatic int register_wait(string name, logic [41:0] line, int word, int core,
                                       logic [2:0] cond, logic [63:0] threshold, int send_at);
    int slot = -1;
    for (int free = 0; free < 16 && slot < 0; free++) begin
      if (!wait_busy[free] && !wait_dropped[free]) begin
        slot = free;
      end
    end
    if (slot < 0) begin
      $fatal(1, "testbench: no free answer slot");
    end
    wait_busy[slot]    = 1'b1;
    wait_value[slot]   = newest_word(line, word);
    wait_met[slot]     = cond_holds(cond, wait_value[slot], threshold);
    wait_name[slot]    = name;
    wait_done_at[slot] = -1;
    wait_fifo.push_back('{send_at: send_at, addr: addr_of(line, word), core: 4'(core), cond: cond,
                          threshold: threshold, tag: 4'(slot)});
    return slot;
  endfunction

  // ------------------------------------------------------------ line reads and stashes
  typedef struct {
    int          send_at;
    logic [41:0] line;
    logic [15:0] mask;
  } lread_item_t;

  typedef struct {
    string        name;
    logic [41:0]  line;
    logic [15:0]  mask;
    logic [511:0] data;
    int           seen;
    int           seen_at;
  } stash_t;

  lread_item_t lread_fifo [$];
  stash_t      stashes [$];
  int          lread_credits = LREAD_CREDITS;
  int          lread_sent_at [$];

  always @(posedge clk) begin
    lread_item_t item;
    lread_valid <= 1'b0;
    if (!rst_n) begin
      lread_credits = LREAD_CREDITS;
    end else begin
      if (lread_credit) begin
        lread_credits++;
      end
      if (lread_fifo.size() != 0 && lread_fifo[0].send_at <= cycle + 1 && lread_credits > 0) begin
        item = lread_fifo.pop_front();
        lread_credits--;
        lread_valid <= 1'b1;
        lread_line  <= item.line;
        lread_mask  <= item.mask;
        lread_sent_at.push_back(cycle + 1);
      end
    end
  end

  // The stash carries the line as it is when the read is sent, so a case must
  // not write the line while its read is in flight.
  function automatic void line_read(string name, logic [41:0] line, logic [15:0] mask, int send_at);
    stashes.push_back('{name: name, line: line, mask: mask, data: newest_line(line), seen: 0, seen_at: -1});
    lread_fifo.push_back('{send_at: send_at, line: line, mask: mask});
  endfunction

  // ------------------------------------------------------------ wakes
  // The coalescer takes a wake and returns its credit in the next cycle while
  // wake_take is set. Otherwise the credits are held and returned later.
  typedef struct {
    logic [41:0] line;
    logic [15:0] mask;
    int          seen;
  } wake_t;

  wake_t wakes [$];
  bit    wake_take = 1'b1;
  int    wakes_held = 0;
  int    wakes_seen = 0;

  always @(posedge clk) begin
    bit found;
    wake_credit <= 1'b0;
    if (!rst_n) begin
      wakes_held = 0;
    end else begin
      if (wake_valid) begin
        wakes_seen++;
        wakes_held++;
        found = 0;
        foreach (wakes[index]) begin
          if (!found && wakes[index].seen == 0 && wakes[index].line == wake_line && wakes[index].mask == wake_mask) begin
            wakes[index].seen = 1;
            found = 1;
          end
        end
        if (!found) begin
          fail($sformatf("unexpected wake of line %s mask %04h", hex_line(wake_line), wake_mask));
        end
      end
      if (wake_take && wakes_held > 0) begin
        wake_credit <= 1'b1;
        wakes_held--;
      end
    end
  end

  function automatic void expect_wake(logic [41:0] line, logic [15:0] mask);
    wakes.push_back('{line: line, mask: mask, seen: 0});
  endfunction

  // ------------------------------------------------------------ line bus and eviction buffer
  // The grant follows the rule of the line-bus arbiter for this one bank. An
  // eviction keeps the buffer for seven cycles from its grant. While
  // line_hold is set no grant is given, as when the stash port is stopped.
  bit line_hold = 0;
  int evict_buffer_busy = 0;
  int evict_b_delay = 10;
  int evict_done_due [$];
  int evictions = 0;
  int eviction_bus_cycle = -1;

  always @(posedge clk) begin
    bit next_is_eviction, available;
    if (!rst_n) begin
      line_grant <= 1'b0;
      evict_buffer_busy = 0;
    end else begin
      next_is_eviction = line_evict[line_grant];
      available = !line_hold && (line_count > 2'(line_grant)) && (evict_buffer_busy == 0 || !next_is_eviction);
      line_grant <= available;
      if (evict_buffer_busy > 0) begin
        evict_buffer_busy--;
      end
      if (available && next_is_eviction) begin
        evict_buffer_busy = 7;
      end
    end
  end

  always @(posedge clk) begin
    bit found;
    if (rst_n && line_bus_valid) begin
      if (line_bus_bank != 3'(BANK)) begin
        fail($sformatf("line bus carries bank %0d", line_bus_bank));
      end
      if (!line_grant) begin
        fail("line on the bus without a grant");
      end
      if (line_bus_dest) begin
        if (line_bus_data !== newest_line(line_bus_line)) begin
          fail($sformatf("eviction of line %s is not the newest line", hex_line(line_bus_line)));
        end
        memory[line_bus_line] = line_bus_data;
        evictions++;
        eviction_bus_cycle = cycle;
        evict_done_due.push_back(cycle + evict_b_delay);
      end else begin
        found = 0;
        foreach (stashes[index]) begin
          if (!found && stashes[index].seen == 0 && stashes[index].line == line_bus_line
              && stashes[index].mask == line_bus_mask) begin
            found = 1;
            stashes[index].seen    = 1;
            stashes[index].seen_at = cycle;
            if (line_bus_data !== stashes[index].data) begin
              fail($sformatf("%s: stash data of line %s is wrong", stashes[index].name, hex_line(line_bus_line)));
            end
          end
        end
        if (!found) begin
          fail($sformatf("unexpected stash of line %s mask %04h", hex_line(line_bus_line), line_bus_mask));
        end
      end
    end
  end

  always @(posedge clk) begin
    evict_done <= 1'b0;
    if (!rst_n) begin
      evict_done_due.delete();
    end else if (evict_done_due.size() != 0 && evict_done_due[0] <= cycle + 1) begin
      void'(evict_done_due.pop_front());
      evict_done <= 1'b1;
    end
  end

  // ------------------------------------------------------------ memory fills
  // A fill latency of 0 puts beat 0 in the cycle after the request.
  typedef struct {
    logic [41:0] line;
    int          due;
    bit          beat;
  } fill_t;

  fill_t fills [$];
  int    fill_latency = 0;
  int    fill_requests = 0;
  int    fill_last_beat_at = -1;

  always @(posedge clk) begin
    logic [511:0] data;
    fill_valid <= 1'b0;
    if (!rst_n) begin
      fills.delete();
    end else begin
      if (fill_req_valid) begin
        fill_requests++;
        if (fills.size() != 0) begin
          fail("second fill request while one is outstanding");
        end
        fills.push_back('{line: fill_req_line, due: cycle + 1 + fill_latency, beat: 1'b0});
      end
      if (fills.size() != 0 && fills[0].due <= cycle + 1) begin
        data = memory_line(fills[0].line);
        fill_valid <= 1'b1;
        fill_beat  <= fills[0].beat;
        fill_data  <= data[256 * fills[0].beat +: 256];
        if (fills[0].beat) begin
          fill_last_beat_at = cycle + 1;
          void'(fills.pop_front());
        end else begin
          fills[0].beat = 1'b1;
          fills[0].due  = cycle + 2;
        end
      end
    end
  end

  // ------------------------------------------------------------ attempt control
  task automatic start_attempt();
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    gpu_fifo.delete();
    wait_fifo.delete();
    lread_fifo.delete();
    stashes.delete();
    wakes.delete();
    lread_sent_at.delete();
    credit_log.delete();
    credit_log_on = 0;
    newest.delete();
    memory.delete();
    for (int slot = 0; slot < 16; slot++) begin
      gpu_busy[slot]     = 1'b0;
      gpu_dropped[slot]  = 1'b0;
      wait_busy[slot]    = 1'b0;
      wait_dropped[slot] = 1'b0;
    end
    line_hold     = 1'b0;
    wake_take     = 1'b1;
    wakes_seen    = 0;
    evictions     = 0;
    fill_requests = 0;
    fill_latency  = 0;
    evict_b_delay = 10;
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    while (sweep_busy) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
  endtask

  function automatic string outstanding();
    for (int slot = 0; slot < 16; slot++) begin
      if (gpu_busy[slot]) begin
        return $sformatf("%s (GPU slot %0d) not answered", gpu_name[slot], slot);
      end
      if (wait_busy[slot]) begin
        return $sformatf("%s (answer slot %0d) not answered", wait_name[slot], slot);
      end
    end
    foreach (stashes[index]) begin
      if (stashes[index].seen == 0) begin
        return $sformatf("%s: no stash of line %s", stashes[index].name, hex_line(stashes[index].line));
      end
    end
    if (gpu_fifo.size() + wait_fifo.size() + lread_fifo.size() != 0) begin
      return "requests not sent for want of credits";
    end
    return "";
  endfunction

  // Waits until every request is answered and every line read stashed.
  task automatic drain(int limit, string where);
    int start = cycle;
    while (outstanding() != "" && cycle - start < limit) begin
      @(posedge clk);
    end
    if (outstanding() != "") begin
      fail($sformatf("%s: %s after %0d cycles", where, outstanding(), limit));
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic check_wakes(int limit, string where);
    int start = cycle;
    bit missing = 1;
    while (missing && cycle - start < limit) begin
      missing = 0;
      foreach (wakes[index]) begin
        missing |= wakes[index].seen == 0;
      end
      if (missing) begin
        @(posedge clk);
      end
    end
    foreach (wakes[index]) begin
      if (wakes[index].seen == 0) begin
        fail($sformatf("%s: no wake of line %s mask %04h", where, hex_line(wakes[index].line), wakes[index].mask));
      end
    end
  endtask

  function automatic int soon();
    return cycle + 2;
  endfunction

  // ------------------------------------------------------------ retry_overwrite
  // Five wakes with no credit returned leave two at the coalescer and three in
  // the wake queue, so no wake place is free. A and B miss back to back, and
  // the line read L is sent at offsets around A's tag compare, which falls in
  // cycle e + 2 for A sent in cycle e.
  task automatic case_retry_overwrite();
    string kinds [3] = '{"registrations", "reads", "registration and read"};
    int    attempt = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -2; offset <= 3; offset++) begin
        logic [41:0] waited [5];
        logic [41:0] line_a, line_b;
        int          first, lead, errors_before;
        string       where;
        errors_before = failures;
        where = $sformatf("%s, offset %0d", kinds[kind], offset);
        start_attempt();
        attempt++;
        for (int index = 0; index < 5; index++) begin
          waited[index] = line_of(attempt * 16 + index, 1 + index);
        end
        line_a = line_of(attempt * 16 + 8, 10);
        line_b = line_of(attempt * 16 + 9, 11);

        // waits on five lines
        wake_take = 1'b0;
        for (int index = 0; index < 5; index++) begin
          void'(register_wait($sformatf("wait on W%0d", index), waited[index], 0, index, COND_EQ,
                              newest_word(waited[index], 0) + 64'd1, soon()));
          drain(200, {where, ", setup"});
        end

        // five wakes, three of them kept in the bank
        for (int index = 0; index < 5; index++) begin
          void'(gpu_add($sformatf("add on W%0d", index), waited[index], 0, 64'd1, soon()));
          expect_wake(waited[index], 16'(1 << index));
          drain(200, {where, ", wakes"});
        end
        repeat (10) @(posedge clk);
        if (wakes_seen != 2) begin
          fail($sformatf("%s: %0d wakes left the bank without credits, expected 2", where, wakes_seen));
        end

        // A, B and the line read
        first = cycle + 3;
        if (kind == 1) begin
          void'(gpu_read("read A", line_a, 1, first));
        end else begin
          void'(register_wait("registration A", line_a, 2, 5, COND_UGE, 64'd0, first));
        end
        if (kind == 0) begin
          void'(register_wait("registration B", line_b, 5, 6, COND_EQ, 64'd7, first + 1));
        end else begin
          void'(gpu_read("read B", line_b, 2, first + 1));
        end
        line_read("line read L", waited[0], 16'h8001, first + 2 + offset);

        // credits back
        repeat (40) @(posedge clk);
        wake_take = 1'b1;
        drain(2000, where);
        check_wakes(200, where);
        lead = lread_sent_at.size() != 0 ? lread_sent_at[0] - first : 99;
        $display("  attempt %0d, %s: L sent %0d cycles after A, %s", attempt, where, lead,
                 failures == errors_before ? "answered" : "failed");
      end
    end
  endtask

  // ------------------------------------------------------------ undrained_fill
  // Atomic 2 to the cached line P is sent in cycle e and admitted in e + 1.
  // The line read of the uncached line Q, sent in e + offset, misses at tag
  // compare in e + offset + 2, so offset -1 puts the miss in the cycle of the
  // atomic's admission. A line read of the cached line R, sent one to four
  // cycles after Q, reads both data macros behind it, which keeps the
  // atomic's update in its write buffer for longer.
  task automatic case_undrained_fill();
    int attempt = 0;
    for (int behind = 0; behind <= 4; behind++) begin
      for (int half = 0; half < 2; half++) begin
        for (int offset = -3; offset <= 2; offset++) begin
          logic [41:0] line_p, line_q, line_r;
          int          word, errors_before, start;
          string       where;
          errors_before = failures;
          where = $sformatf("half %0d, offset %0d, R %s", half, offset,
                            behind == 0 ? "none" : $sformatf("%0d after Q", behind));
          start_attempt();
          attempt++;
          line_p = line_of(attempt * 16 + 1, 3);
          line_q = line_of(attempt * 16 + 2, 20);
          line_r = line_of(attempt * 16 + 3, 21);
          word   = 4 * half + 1;

          // R cached and clean, P cached and dirty
          void'(gpu_read("read of R", line_r, 0, soon()));
          drain(200, {where, ", read of R"});
          void'(gpu_add("atomic 1 on P", line_p, word, 64'h11, soon()));
          drain(200, {where, ", atomic 1"});

          // atomic 2 and the missing line read
          start = cycle + 4;
          void'(gpu_add("atomic 2 on P", line_p, word, 64'h220, start));
          line_read("line read Q", line_q, 16'h0002, start + offset);
          if (behind != 0) begin
            line_read("line read R", line_r, 16'h0008, start + offset + behind);
          end
          drain(500, where);

          // P read back from the cache
          void'(gpu_read("read of P", line_p, word / 2, soon()));
          line_read("line read P", line_p, 16'h0004, soon());
          drain(500, {where, ", read back"});
          if (fill_requests != 3) begin
            fail($sformatf("%s: %0d fill requests, expected 3", where, fill_requests));
          end
          $display("  attempt %0d, %s: %s", attempt, where, failures == errors_before ? "passed" : "failed");
        end
      end
    end
  endtask

  // ------------------------------------------------------------ replay_operand
  // Four atomics make every way of set 7 dirty, so the miss of atomic A
  // evicts one. The replay is admitted after the later of the eviction's B
  // and the fill write. With the response four cycles after admission, the
  // distance from the replay's admission to L's tag compare is measured.
  task automatic case_replay_operand();
    int attempt = 0;
    int aligned = 0;
    for (int late = 0; late < 2; late++) begin
      for (int offset = -4; offset <= 8; offset++) begin
        logic [41:0] dirty [4];
        logic [41:0] line_a, line_l;
        int          slot_a, anchor, distance, errors_before;
        string       where;
        errors_before = failures;
        where = $sformatf("%s last, offset %0d", late ? "fill" : "B", offset);
        start_attempt();
        attempt++;
        for (int way = 0; way < 4; way++) begin
          dirty[way] = line_of(attempt * 16 + way, 7);
          void'(gpu_add($sformatf("atomic on D%0d", way), dirty[way], 2, 64'(way + 1), soon()));
          drain(200, {where, ", setup"});
        end
        line_a = line_of(attempt * 16 + 4, 7);
        line_l = line_of(attempt * 16 + 5, 30);

        // miss of A with the B or the fill last
        if (late) begin
          evict_b_delay = 3;
          fill_latency  = 14;
        end else begin
          evict_b_delay = 14;
          fill_latency  = 0;
        end
        fill_last_beat_at = -1;
        eviction_bus_cycle = -1;
        slot_a = gpu_add("atomic A", line_a, 2, 64'd5, soon());
        while (late ? fill_last_beat_at < 0 : eviction_bus_cycle < 0) begin
          @(posedge clk);
          if (cycle > MAX_CYCLES - 10) begin
            break;
          end
        end
        anchor = late ? fill_last_beat_at : eviction_bus_cycle + evict_b_delay;
        line_read("line read L", line_l, 16'h0140, anchor + offset);
        drain(500, where);
        distance = lread_sent_at.size() != 0 ? lread_sent_at[0] + 2 - (gpu_done_at[slot_a] - 4) : 99;

        // A read back
        void'(gpu_read("read of A's word", line_a, 1, soon()));
        line_read("line read of A's line", line_a, 16'h0010, soon());
        drain(200, {where, ", read back"});
        if (evictions != 1) begin
          fail($sformatf("%s: %0d evictions, expected 1", where, evictions));
        end
        aligned += distance == 0;
        $display("  attempt %0d, %s: L tag compare %0d cycles after the replay admission, %s",
                 attempt, where, distance, failures == errors_before ? "passed" : "failed");
      end
    end
    if (aligned == 0) begin
      fail("no attempt put L's tag compare in the cycle of the replay admission");
    end
  endtask

  // ------------------------------------------------------------ atomic_rate_with_waiter
  // Eight decrements are sent one a cycle. Admissions are seen as credit
  // pulses, which follow the arbiter by a fixed delay.
  function automatic int largest_gap();
    int gap = 0;
    for (int index = 1; index < credit_log.size(); index++) begin
      if (credit_log[index] - credit_log[index - 1] > gap) begin
        gap = credit_log[index] - credit_log[index - 1];
      end
    end
    return gap;
  endfunction

  task automatic burst(logic [41:0] line, int word, int count, string name);
    int start = cycle + 3;
    credit_log.delete();
    credit_log_on = 1;
    for (int index = 0; index < count; index++) begin
      void'(gpu_add($sformatf("%s %0d", name, index), line, word, '1, start + index));
    end
    drain(300, name);
    credit_log_on = 0;
    if (credit_log.size() != count) begin
      fail($sformatf("%s: %0d credits for %0d atomics", name, credit_log.size(), count));
    end
  endtask

  task automatic case_atomic_rate_with_waiter();
    logic [41:0] line_p, line_q;
    logic [63:0] value;
    int          gap_plain, gap_waiter;
    start_attempt();
    line_p = line_of(1, 9);
    line_q = line_of(2, 12);

    // no waiter
    void'(gpu_add("fill of Q", line_q, 1, 64'd0, soon()));
    drain(200, "fill of Q");
    burst(line_q, 1, 8, "decrement of Q");
    gap_plain = largest_gap();
    $display("  no waiter: admissions at cycles %p", credit_log);

    // stored wait met by the third decrement
    value = newest_word(line_p, 3);
    void'(register_wait("wait on P", line_p, 3, 2, COND_EQ, value - 64'd3, soon()));
    drain(200, "wait on P");
    expect_wake(line_p, 16'h0004);
    burst(line_p, 3, 8, "decrement of P");
    gap_waiter = largest_gap();
    $display("  stored wait: admissions at cycles %p", credit_log);
    check_wakes(100, "decrements of P");

    void'(gpu_read("read of P", line_p, 1, soon()));
    drain(200, "read back");

    $display("FIGURE atomic_gap_cycles_max_no_waiter %0d", gap_plain);
    $display("FIGURE atomic_gap_cycles_max %0d", gap_waiter);
    if (gap_plain > 1) begin
      fail($sformatf("atomics to a line without waiters admitted %0d cycles apart", gap_plain));
    end
    if (gap_waiter > 1) begin
      fail($sformatf("atomics to a line with a stored wait admitted %0d cycles apart", gap_waiter));
    end
  endtask

  // ------------------------------------------------------------ reset_with_queued_requests
  // A GPU read of M that waits 60 cycles for its fill keeps the miss register
  // busy, which holds back GPU requests and registrations. Line reads are
  // held by withholding the line-bus grant once two stashes fill the line
  // queue. The held count is read from the credits the bank has not returned.
  localparam int RESET_CYCLES = 8;

  task automatic hold_on_miss(logic [41:0] line, string where);
    int requests = fill_requests;
    int start = cycle;
    fill_latency = 60;
    void'(gpu_read("read of M", line, 0, soon()));
    while (fill_requests == requests && cycle - start < 100) begin
      @(posedge clk);
    end
    if (fill_requests == requests) begin
      fail($sformatf("%s: no fill request for M", where));
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic settle_sends(string where);
    int start = cycle;
    while (gpu_fifo.size() + wait_fifo.size() + lread_fifo.size() != 0 && cycle - start < 100) begin
      @(posedge clk);
    end
    if (gpu_fifo.size() + wait_fifo.size() + lread_fifo.size() != 0) begin
      fail($sformatf("%s: requests not sent before the reset", where));
    end
    repeat (6) @(posedge clk);
  endtask

  // Requests still outstanding when the reset is sampled are dropped, so any
  // later answer or stash of theirs is an error.
  task automatic core_reset(string where);
    int start;
    rst_n <= 1'b0;
    @(posedge clk);
    for (int slot = 0; slot < 16; slot++) begin
      gpu_dropped[slot]  = gpu_busy[slot];
      gpu_busy[slot]     = 1'b0;
      wait_dropped[slot] = wait_busy[slot];
      wait_busy[slot]    = 1'b0;
    end
    stashes.delete();
    wakes.delete();
    lread_sent_at.delete();
    wakes_seen   = 0;
    newest       = memory;
    fill_latency = 0;
    line_hold    = 1'b0;
    repeat (RESET_CYCLES - 1) @(posedge clk);
    rst_n <= 1'b1;

    start = cycle;
    repeat (2) @(posedge clk);
    while (sweep_busy && cycle - start < 200) begin
      @(posedge clk);
    end
    if (sweep_busy) begin
      fail($sformatf("%s: tag sweep still busy 200 cycles after the reset", where));
    end
  endtask

  task automatic case_reset_with_queued_requests();
    string kinds [3] = '{"GPU requests", "registrations", "line reads"};
    int    places [3] = '{GPU_CREDITS, WAIT_CREDITS, LREAD_CREDITS};
    int    attempt = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int full = 0; full < 2; full++) begin
        logic [41:0] line_p, line_q, line_m;
        logic [41:0] read_lines [4];
        int          held, credits_left, errors_before, evictions_after;
        string       where;
        errors_before = failures;
        held  = full ? places[kind] : 1;
        where = $sformatf("%0d %s held", held, kinds[kind]);
        start_attempt();
        attempt++;
        line_p = line_of(attempt * 16 + 1, 3);
        line_q = line_of(attempt * 16 + 2, 4);
        line_m = line_of(attempt * 16 + 3, 5);
        for (int index = 0; index < 4; index++) begin
          read_lines[index] = line_of(attempt * 16 + 4 + index, 6 + index);
        end

        // queue filled behind a stalled bank
        case (kind)
          0: begin
            void'(register_wait("wait on P", line_p, 1, 3, COND_EQ, newest_word(line_p, 1) + 64'h5, soon()));
            drain(200, {where, ", wait on P"});
            hold_on_miss(line_m, where);
            void'(gpu_add("queued add 5 on P", line_p, 1, 64'h5, soon()));
            if (held > 1) begin
              void'(gpu_read("queued read of P", line_p, 0, soon()));
              void'(gpu_add("queued add 7 on Q", line_q, 2, 64'h7, soon() + 1));
              void'(gpu_add("queued add 9 on P", line_p, 1, 64'h9, soon() + 2));
            end
          end
          1: begin
            hold_on_miss(line_m, where);
            void'(register_wait("queued registration on P", line_p, 1, 4, COND_UGE, 64'd0, soon()));
            if (held > 1) begin
              void'(register_wait("queued registration on Q", line_q, 2, 5, COND_EQ,
                                  newest_word(line_q, 2) + 64'd1, soon()));
            end
          end
          default: begin
            for (int index = 0; index < 4; index++) begin
              void'(gpu_read($sformatf("read of R%0d", index), read_lines[index], 0, soon()));
            end
            drain(400, {where, ", reads of R"});
            line_hold = 1'b1;
            line_read("stash of R0", read_lines[0], 16'h0100, soon());
            line_read("stash of R1", read_lines[1], 16'h0200, soon());
            settle_sends(where);
            if (line_count != 2'd2) begin
              fail($sformatf("%s: line queue holds %0d lines, expected 2", where, line_count));
            end
            line_read("queued line read of R2", read_lines[2], 16'h0400, soon());
            if (held > 1) begin
              line_read("queued line read of R3", read_lines[3], 16'h0800, soon());
            end
          end
        endcase
        settle_sends(where);
        credits_left = kind == 0 ? gpu_credits : kind == 1 ? wait_credits : lread_credits;
        if (places[kind] - credits_left != held) begin
          fail($sformatf("%s: %0d places of the input queue in use at the reset", where, places[kind] - credits_left));
        end
        if (evictions != 0) begin
          fail($sformatf("%s: %0d evictions before the reset", where, evictions));
        end

        // reset at its minimum length
        core_reset(where);
        repeat (20) @(posedge clk);

        // traffic after the sweep
        void'(gpu_add("add 1 on P after the reset", line_p, 1, 64'd1, soon()));
        void'(gpu_add("add 1 on Q after the reset", line_q, 2, 64'd1, soon()));
        void'(gpu_read("read of P after the reset", line_p, 0, soon()));
        void'(gpu_read("read of Q after the reset", line_q, 1, soon()));
        void'(register_wait("registration on P after the reset", line_p, 1, 6, COND_UGE, 64'd0, soon()));
        line_read("stash of R0 after the reset", read_lines[0], 16'h0001, soon());
        drain(1000, {where, ", after the reset"});

        // every way of the sets in use refilled, so dirty lines leave
        evictions_after = evictions;
        for (int set = 3; set < 10; set++) begin
          for (int way = 0; way < 4; way++) begin
            void'(gpu_read($sformatf("refill %0d of set %0d", way, set), line_of(attempt * 16 + 10 + way, set),
                           way % 4, soon()));
          end
          drain(1000, $sformatf("%s, refill of set %0d", where, set));
        end
        if (evictions - evictions_after != 2) begin
          fail($sformatf("%s: %0d evictions after the reset, expected 2 (P and Q)",
                         where, evictions - evictions_after));
        end
        if (wakes_seen != 0) begin
          fail($sformatf("%s: %0d wakes after the reset", where, wakes_seen));
        end
        repeat (100) @(posedge clk);
        $display("  attempt %0d, %s: %s", attempt, where, failures == errors_before ? "passed" : "failed");
      end
    end
  endtask

  // ------------------------------------------------------------ case choice
  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("CASE none FAIL: no +case= given");
      $finish;
    end
    case (case_name)
      "retry_overwrite":         case_retry_overwrite();
      "undrained_fill":          case_undrained_fill();
      "replay_operand":          case_replay_operand();
      "atomic_rate_with_waiter": case_atomic_rate_with_waiter();
      "reset_with_queued_requests": case_reset_with_queued_requests();
      default:                   fail($sformatf("no case named %s", case_name));
    endcase
    finish_case();
  end

endmodule
