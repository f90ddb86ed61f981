// ----------------------------------------------------------------------------
// esu_stash_port.sv  Line-bus arbiter, egress slots and stash handshake
// ----------------------------------------------------------------------------

module esu_stash_port
  import esu_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // stash egress
  output logic                   stash_valid,
  input  logic                   stash_ready,
  output logic [LINE_W-1:0]      stash_addr,
  output logic [LINE_DATA_W-1:0] stash_data,
  output logic [MASK_W-1:0]      stash_mask,

  // line-bus arbitration
  input  logic [1:0]             line_count [NUM_BANKS],
  input  logic [1:0]             line_evict [NUM_BANKS],
  input  logic                   evict_free,
  output logic [NUM_BANKS-1:0]   line_grant,

  // line bus
  input  logic                   line_bus_valid,
  input  logic                   line_bus_dest,
  input  logic [LINE_W-1:0]      line_bus_line,
  input  logic [MASK_W-1:0]      line_bus_mask,
  input  logic [LINE_DATA_W-1:0] line_bus_data,

  // egress slot freed
  output logic                   egress_credit,

  // status and events
  output logic [3:0]             slots_used,
  output logic                   stash_sent
);

  // The output register is the first of the seven egress slots.
  localparam int QUEUE_SLOTS = 6;

  // ------------------------------------------------------------ line-bus arbiter
  // A grant issued last cycle pops a line that line_count still shows, so a
  // grant now drives line 0 of the count, or line 1 after a grant last cycle.
  // An eviction there waits for the eviction buffer. The memory port marks
  // the buffer taken only once the line has crossed the bus, so an eviction
  // granted last cycle holds it until then.
  logic [NUM_BANKS-1:0] line_grant_q;
  logic [NUM_BANKS-1:0] next_evict;
  logic                 evict_granted_q;
  logic                 evict_open;
  logic [NUM_BANKS-1:0] available;
  logic [NUM_BANKS-1:0] grant;

  assign evict_open = evict_free && !evict_granted_q;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      next_evict[b] = line_evict[b][line_grant_q[b]];
      available[b]  = (line_count[b] > {1'b0, line_grant_q[b]}) && (evict_open || !next_evict[b]);
    end
  end

  esu_round_robin #(
    .WIDTH (NUM_BANKS)
  ) u_line_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (available),
    .advance (|grant),
    .grant   (grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_grant_q    <= '0;
      evict_granted_q <= 1'b0;
    end else begin
      line_grant_q    <= grant;
      evict_granted_q <= |(grant & next_evict);
    end
  end

  assign line_grant = line_grant_q;

  // ------------------------------------------------------------ slot control
  // Stash lines always find a slot because the coalescer holds one credit
  // per slot. A line goes straight to the output register when the queue
  // behind it is empty.
  logic                   out_valid_q;
  logic                   out_free;
  logic [2:0]             queued_q;
  logic                   queue_empty;
  logic                   queue_full;
  logic                   arrive;
  logic                   push;
  logic                   pop;

  assign out_free    = !out_valid_q || stash_ready;
  assign queue_empty = queued_q == 3'd0;
  assign queue_full  = queued_q == 3'(QUEUE_SLOTS);
  assign arrive      = line_bus_valid && !line_bus_dest;
  assign pop         = out_free && !queue_empty;
  assign push        = arrive && !(out_free && queue_empty);

  // ------------------------------------------------------------ slot queue
  // The free slot at the write pointer takes the bus in every cycle, so its
  // load enable does not depend on the late bus valid.
  logic [QUEUE_SLOTS-1:0] write_slot_q;
  logic [QUEUE_SLOTS-1:0] read_slot_q;
  logic [LINE_W-1:0]      slot_line_q [QUEUE_SLOTS];
  logic [MASK_W-1:0]      slot_mask_q [QUEUE_SLOTS];
  logic [LINE_DATA_W-1:0] slot_data_q [QUEUE_SLOTS];
  logic [LINE_W-1:0]      head_line;
  logic [MASK_W-1:0]      head_mask;
  logic [LINE_DATA_W-1:0] head_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= QUEUE_SLOTS'(1);
      read_slot_q  <= QUEUE_SLOTS'(1);
      queued_q     <= '0;
    end else begin
      if (push) begin
        write_slot_q <= {write_slot_q[QUEUE_SLOTS-2:0], write_slot_q[QUEUE_SLOTS-1]};
      end
      if (pop) begin
        read_slot_q <= {read_slot_q[QUEUE_SLOTS-2:0], read_slot_q[QUEUE_SLOTS-1]};
      end
      if (push && !pop) begin
        queued_q <= queued_q + 3'd1;
      end else if (!push && pop) begin
        queued_q <= queued_q - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < QUEUE_SLOTS; s++) begin
      if (write_slot_q[s] && !queue_full) begin
        slot_line_q[s] <= line_bus_line;
        slot_mask_q[s] <= line_bus_mask;
        slot_data_q[s] <= line_bus_data;
      end
    end
  end

  always_comb begin
    head_line = '0;
    head_mask = '0;
    head_data = '0;
    for (int s = 0; s < QUEUE_SLOTS; s++) begin
      head_line = head_line | ({LINE_W{read_slot_q[s]}} & slot_line_q[s]);
      head_mask = head_mask | ({MASK_W{read_slot_q[s]}} & slot_mask_q[s]);
      head_data = head_data | ({LINE_DATA_W{read_slot_q[s]}} & slot_data_q[s]);
    end
  end

  // ------------------------------------------------------------ output register
  logic [LINE_W-1:0]      out_line_q;
  logic [MASK_W-1:0]      out_mask_q;
  logic [LINE_DATA_W-1:0] out_data_q;
  logic                   egress_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q     <= 1'b0;
      egress_credit_q <= 1'b0;
    end else begin
      out_valid_q     <= !out_free || !queue_empty || arrive;
      egress_credit_q <= out_valid_q && stash_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_line_q <= queue_empty ? line_bus_line : head_line;
      out_mask_q <= queue_empty ? line_bus_mask : head_mask;
      out_data_q <= queue_empty ? line_bus_data : head_data;
    end
  end

  assign stash_valid   = out_valid_q;
  assign stash_addr    = out_line_q;
  assign stash_mask    = out_mask_q;
  assign stash_data    = out_data_q;
  assign egress_credit = egress_credit_q;
  assign stash_sent    = egress_credit_q;

  // ------------------------------------------------------------ status
  assign slots_used = {1'b0, queued_q} + {3'd0, out_valid_q};

endmodule
