// ----------------------------------------------------------------------------
// esu_coalescer.sv  Pending stash table, wake merge and line-read issue
// ----------------------------------------------------------------------------

module esu_coalescer
  import esu_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // wakes from the banks
  input  logic [NUM_BANKS-1:0] wake_valid,
  input  logic [LINE_W-1:0]    wake_line [NUM_BANKS],
  input  logic [MASK_W-1:0]    wake_mask [NUM_BANKS],
  output logic [NUM_BANKS-1:0] wake_credit,

  // line reads to the banks
  output logic [NUM_BANKS-1:0] lread_valid,
  output logic [LINE_W-1:0]    lread_line,
  output logic [MASK_W-1:0]    lread_mask,
  input  logic [NUM_BANKS-1:0] lread_credit,

  // egress slot freed
  input  logic                 egress_credit,

  // status and events
  output logic [4:0]           entries_used,
  output logic                 wake_taken
);

  localparam int BANK_BITS     = $clog2(NUM_BANKS);
  localparam int ENTRIES       = 16;
  localparam int INDEX_BITS    = 4;
  localparam int EGRESS_SLOTS  = 7;
  localparam int LREAD_CREDITS = 2;

  // ------------------------------------------------------------ wake input queues
  // Two places per bank. The first place is the queue head and feeds the
  // arbiter straight from its register.
  logic [NUM_BANKS-1:0] first_valid_q;
  logic [NUM_BANKS-1:0] second_valid_q;
  logic [LINE_W-1:0]    first_line_q  [NUM_BANKS];
  logic [MASK_W-1:0]    first_mask_q  [NUM_BANKS];
  logic [LINE_W-1:0]    second_line_q [NUM_BANKS];
  logic [MASK_W-1:0]    second_mask_q [NUM_BANKS];
  logic [NUM_BANKS-1:0] grant;
  logic [NUM_BANKS-1:0] wake_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid_q  <= '0;
      second_valid_q <= '0;
      wake_credit_q  <= '0;
    end else begin
      first_valid_q  <= second_valid_q | (first_valid_q & ~grant) | wake_valid;
      second_valid_q <= (second_valid_q & ~grant) | (wake_valid & first_valid_q & ~grant) | (wake_valid & second_valid_q);
      wake_credit_q  <= grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!first_valid_q[b] || grant[b]) begin
        first_line_q[b] <= (grant[b] && second_valid_q[b]) ? second_line_q[b] : wake_line[b];
        first_mask_q[b] <= (grant[b] && second_valid_q[b]) ? second_mask_q[b] : wake_mask[b];
      end
      if (!second_valid_q[b] || grant[b]) begin
        second_line_q[b] <= wake_line[b];
        second_mask_q[b] <= wake_mask[b];
      end
    end
  end

  assign wake_credit = wake_credit_q;

  // ------------------------------------------------------------ wake selection
  // A wake is taken only when the table can hold it and the two wakes in
  // flight, so a settling wake always finds a free entry.
  logic [4:0]           used_q;
  logic [4:0]           used_pending;
  logic                 held_valid_q;
  logic                 settle_valid_q;
  logic                 room;
  logic                 take;
  logic [LINE_W-1:0]    take_line;
  logic [MASK_W-1:0]    take_mask;

  assign used_pending = used_q + 5'(held_valid_q) + 5'(settle_valid_q);
  assign room         = used_pending < 5'(ENTRIES);

  esu_round_robin #(
    .WIDTH (NUM_BANKS)
  ) u_wake_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (first_valid_q & {NUM_BANKS{room}}),
    .advance (take),
    .grant   (grant)
  );

  assign take = |grant;

  always_comb begin
    take_line = '0;
    take_mask = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      take_line = take_line | ({LINE_W{grant[b]}} & first_line_q[b]);
      take_mask = take_mask | ({MASK_W{grant[b]}} & first_mask_q[b]);
    end
  end

  // ------------------------------------------------------------ credits
  // A freed egress slot can be spent in the cycle its pulse arrives, which
  // closes the seven-cycle credit loop that one stash per cycle needs.
  logic [2:0]           egress_count_q;
  logic                 egress_ok;
  logic [NUM_BANKS-1:0] lread_credit_q;
  logic [1:0]           lread_count_q [NUM_BANKS];
  logic [NUM_BANKS-1:0] lread_ok;
  logic                 issue;
  logic [NUM_BANKS-1:0] issue_bank;

  assign egress_ok = (egress_count_q != 3'd0) || egress_credit;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      lread_ok[b] = (lread_count_q[b] != 2'd0) || lread_credit_q[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_count_q <= 3'(EGRESS_SLOTS);
      lread_credit_q <= '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        lread_count_q[b] <= 2'(LREAD_CREDITS);
      end
    end else begin
      lread_credit_q <= lread_credit;
      if (egress_credit && !issue) begin
        egress_count_q <= egress_count_q + 3'd1;
      end else if (!egress_credit && issue) begin
        egress_count_q <= egress_count_q - 3'd1;
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (lread_credit_q[b] && !issue_bank[b]) begin
          lread_count_q[b] <= lread_count_q[b] + 2'd1;
        end else if (!lread_credit_q[b] && issue_bank[b]) begin
          lread_count_q[b] <= lread_count_q[b] - 2'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------ issue
  // Order of age: table entries, the settling wake, the held wake, then the
  // wake taken in this cycle. The oldest issues when its bank and the egress
  // have credit. A wake with nothing older issues without entering the table.
  logic [ENTRIES-1:0]    entry_valid_q;
  logic [LINE_W-1:0]     entry_line_q [ENTRIES];
  logic [MASK_W-1:0]     entry_mask_q [ENTRIES];
  logic [ENTRIES-1:0]    oldest_q;
  logic [INDEX_BITS-1:0] oldest_index_q;
  logic [INDEX_BITS-1:0] next_free_q;
  logic [LINE_W-1:0]     held_line_q;
  logic [MASK_W-1:0]     held_mask_q;
  logic [LINE_W-1:0]     settle_line_q;
  logic [MASK_W-1:0]     settle_mask_q;
  logic [LINE_W-1:0]     oldest_line;
  logic [MASK_W-1:0]     oldest_mask;
  logic [BANK_BITS-1:0]  oldest_bank;
  logic [BANK_BITS-1:0]  held_bank;
  logic [BANK_BITS-1:0]  settle_bank;
  logic                  table_empty;
  logic                  issue_oldest;
  logic                  issue_settle;
  logic                  issue_held;
  logic                  issue_take;

  // Each entry looks up its own bank credit, so the oldest pointer selects
  // a ready bit rather than a bank number and then a credit.
  logic [ENTRIES-1:0]    entry_ready;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_ready[i] = lread_ok[entry_line_q[i][BANK_BITS-1:0]];
    end
  end

  assign oldest_line  = entry_line_q[oldest_index_q];
  assign oldest_mask  = entry_mask_q[oldest_index_q];
  assign oldest_bank  = oldest_line[BANK_BITS-1:0];
  assign held_bank    = held_line_q[BANK_BITS-1:0];
  assign settle_bank  = settle_line_q[BANK_BITS-1:0];
  assign table_empty  = used_q == 5'd0;
  assign issue_oldest = !table_empty && egress_ok && |(entry_ready & oldest_q);
  assign issue_settle = table_empty && settle_valid_q && egress_ok && lread_ok[settle_bank];
  assign issue_held   = table_empty && !settle_valid_q && held_valid_q && egress_ok && lread_ok[held_bank];
  assign issue_take   = table_empty && !settle_valid_q && !held_valid_q && egress_ok && |(grant & lread_ok);
  assign issue        = issue_oldest || issue_settle || issue_held || issue_take;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (issue_oldest) begin
        issue_bank[b] = oldest_bank == BANK_BITS'(b);
      end else if (issue_settle) begin
        issue_bank[b] = settle_bank == BANK_BITS'(b);
      end else if (issue_held) begin
        issue_bank[b] = held_bank == BANK_BITS'(b);
      end else begin
        issue_bank[b] = issue_take && grant[b];
      end
    end
  end

  logic [NUM_BANKS-1:0] lread_valid_q;
  logic [LINE_W-1:0]    lread_line_q;
  logic [MASK_W-1:0]    lread_mask_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lread_valid_q <= '0;
    end else begin
      lread_valid_q <= issue_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_oldest) begin
      lread_line_q <= oldest_line;
      lread_mask_q <= oldest_mask;
    end else if (settle_valid_q) begin
      lread_line_q <= settle_line_q;
      lread_mask_q <= settle_mask_q;
    end else if (held_valid_q) begin
      lread_line_q <= held_line_q;
      lread_mask_q <= held_mask_q;
    end else begin
      lread_line_q <= take_line;
      lread_mask_q <= take_mask;
    end
  end

  assign lread_valid = lread_valid_q;
  assign lread_line  = lread_line_q;
  assign lread_mask  = lread_mask_q;

  // ------------------------------------------------------------ held wake
  // A taken wake that does not issue at once is held one cycle, in which it
  // is compared with the table, and settles in the next from the registered
  // result. So the line compare ends in a register, and only the match bits
  // reach the counts and pointers.
  logic [ENTRIES-1:0] equal_q;
  logic               same_q;
  logic               allocated_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid_q   <= 1'b0;
      settle_valid_q <= 1'b0;
    end else begin
      held_valid_q   <= take && !issue_take;
      settle_valid_q <= held_valid_q && !issue_held;
    end
  end

  always_ff @(posedge clk) begin
    held_line_q   <= take_line;
    held_mask_q   <= take_mask;
    settle_line_q <= held_line_q;
    settle_mask_q <= held_mask_q;
    same_q        <= settle_line_q == held_line_q;
    for (int i = 0; i < ENTRIES; i++) begin
      equal_q[i] <= entry_line_q[i] == held_line_q;
    end
  end

  // ------------------------------------------------------------ merge and allocate
  // The entry that issues in this cycle takes no more wakes, so a wake on
  // its line allocates a new entry and gets a stash of its own. The entry
  // allocated in the last cycle was written after the compare, so the
  // compare with the settling wake stands in for it.
  logic [ENTRIES-1:0] leaving;
  logic [ENTRIES-1:0] fresh;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] match_kept;
  logic               match_other;
  logic               match_oldest;
  logic [ENTRIES-1:0] free_slot;
  logic               allocate;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      leaving[i]    = issue_oldest && oldest_q[i];
      fresh[i]      = allocated_q && (next_free_q == INDEX_BITS'(i + 1));
      match_kept[i] = settle_valid_q && entry_valid_q[i] && (fresh[i] ? same_q : equal_q[i]);
      match[i]      = match_kept[i] && !leaving[i];
      free_slot[i]  = (next_free_q == INDEX_BITS'(i)) && !entry_valid_q[i];
    end
  end

  // The issue of the oldest entry is the late signal, so it joins last.
  assign match_other  = |(match_kept & ~oldest_q);
  assign match_oldest = |(match_kept & oldest_q);
  assign allocate     = settle_valid_q && !issue_settle && !match_other && !(match_oldest && !issue_oldest);

  // Both counts after the issue are ready before the match ends, so the
  // late allocate only selects between them.
  logic [INDEX_BITS-1:0] next_free_step;
  logic [4:0]            used_kept;
  logic [4:0]            used_grown;

  assign next_free_step = next_free_q + INDEX_BITS'(1);
  assign used_kept      = issue_oldest ? used_q - 5'd1 : used_q;
  assign used_grown     = issue_oldest ? used_q : used_q + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      oldest_q       <= ENTRIES'(1);
      oldest_index_q <= '0;
      next_free_q   <= '0;
      used_q        <= '0;
      allocated_q   <= 1'b0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_valid_q[i] <= (entry_valid_q[i] && !leaving[i]) || (allocate && free_slot[i]);
      end
      if (issue_oldest) begin
        oldest_q       <= {oldest_q[ENTRIES-2:0], oldest_q[ENTRIES-1]};
        oldest_index_q <= oldest_index_q + INDEX_BITS'(1);
      end
      if (allocate) begin
        next_free_q <= next_free_step;
      end
      used_q      <= allocate ? used_grown : used_kept;
      allocated_q <= allocate;
    end
  end

  // The free entry at the allocation pointer takes the settling wake in
  // every cycle, so the payload write does not wait for the match.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (free_slot[i]) begin
        entry_line_q[i] <= settle_line_q;
      end
      if (match[i]) begin
        entry_mask_q[i] <= entry_mask_q[i] | settle_mask_q;
      end else if (free_slot[i]) begin
        entry_mask_q[i] <= settle_mask_q;
      end
    end
  end

  // ------------------------------------------------------------ status and events
  logic wake_taken_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_taken_q <= 1'b0;
    end else begin
      wake_taken_q <= take;
    end
  end

  assign entries_used = used_q;
  assign wake_taken   = wake_taken_q;

endmodule
