// ----------------------------------------------------------------------------
// esu_tb_memory.sv  AXI memory subordinate model for the bench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module esu_tb_memory
  import esu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mem_awvalid,
  output logic         mem_awready,
  input  logic [2:0]   mem_awid,
  input  logic [47:0]  mem_awaddr,
  input  logic [7:0]   mem_awlen,
  input  logic [2:0]   mem_awsize,
  input  logic [1:0]   mem_awburst,
  input  logic         mem_wvalid,
  output logic         mem_wready,
  input  logic [255:0] mem_wdata,
  input  logic [31:0]  mem_wstrb,
  input  logic         mem_wlast,
  output logic         mem_bvalid,
  input  logic         mem_bready,
  output logic [2:0]   mem_bid,
  output logic [1:0]   mem_bresp,
  input  logic         mem_arvalid,
  output logic         mem_arready,
  input  logic [2:0]   mem_arid,
  input  logic [47:0]  mem_araddr,
  input  logic [7:0]   mem_arlen,
  input  logic [2:0]   mem_arsize,
  input  logic [1:0]   mem_arburst,
  output logic         mem_rvalid,
  input  logic         mem_rready,
  output logic [2:0]   mem_rid,
  output logic [255:0] mem_rdata,
  output logic [1:0]   mem_rresp,
  output logic         mem_rlast
);

  // ------------------------------------------------------------ settings
  esu_ref_model model;
  esu_random    random;
  int           read_latency   = 3;
  int           write_latency  = 3;
  int           latency_spread = 0;
  bit           ready_random   = 0;
  bit           interleave     = 0;
  bit           judging        = 0;

  bit           read_error_armed  = 0;
  bit           read_error_both   = 0;
  line_addr_t   read_error_line   = '0;
  bit           write_error_armed = 0;
  line_addr_t   write_error_line  = '0;

  int           reads_seen  = 0;
  int           writes_seen = 0;
  int           cycle       = 0;
  int           ready_cycles = 0;

  // ------------------------------------------------------------ transaction queues
  typedef struct {
    bit [2:0]   id;
    line_addr_t line;
    int         due;
    bit         error;
    bit         error_both;
    int         beat;
    bit         loaded;
    line_data_t data;
  } read_entry_t;

  typedef struct {
    bit [2:0]   id;
    line_addr_t line;
  } write_address_t;

  typedef struct {
    bit [2:0]   id;
    line_addr_t line;
    line_data_t data;
    int         due;
    bit         error;
  } write_entry_t;

  read_entry_t    read_queue[$];
  write_address_t address_queue[$];
  line_data_t     data_queue[$];
  write_entry_t   response_queue[$];
  line_data_t     write_assembly = '0;
  int             write_beat     = 0;
  int             read_index     = -1;

  // ------------------------------------------------------------ sampled handshakes
  bit           seen_ar;
  bit           seen_aw;
  bit           seen_w;
  bit           seen_r;
  bit           seen_b;
  bit           hold_ar;
  bit           hold_aw;
  bit           hold_w;
  bit [63:0]    held_ar;
  bit [63:0]    held_aw;
  bit [255:0]   held_w;

  initial begin
    mem_awready = 0;
    mem_wready  = 0;
    mem_bvalid  = 0;
    mem_bid     = '0;
    mem_bresp   = '0;
    mem_arready = 0;
    mem_rvalid  = 0;
    mem_rid     = '0;
    mem_rdata   = '0;
    mem_rresp   = '0;
    mem_rlast   = 0;
    seen_ar = 0;
    seen_aw = 0;
    seen_w  = 0;
    seen_r  = 0;
    seen_b  = 0;
    hold_ar = 0;
    hold_aw = 0;
    hold_w  = 0;
    held_ar = '0;
    held_aw = '0;
    held_w  = '0;
    random = new(64'h5EED_0003);
  end

  function void fail(string text);
    if (model != null)
      model.fail({"memory port: ", text});
  endfunction

  function int latency(int base);
    if (latency_spread == 0)
      return base;
    return base + random.below(latency_spread + 1);
  endfunction

  // ------------------------------------------------------------ manager checks
  function void check_request(string channel, bit [2:0] id, bit [47:0] addr, bit [7:0] len,
                              bit [2:0] size, bit [1:0] burst);
    if (len !== 8'd1 || size !== 3'd5 || burst !== 2'd1 || addr[5:0] !== 6'd0 || id !== 3'(bank_of(addr)))
      fail($sformatf("%s id %0d addr %h len %0d size %0d burst %0d is not one aligned line of two beats from its bank",
                     channel, id, addr, len, size, burst));
  endfunction

  // ------------------------------------------------------------ cycle loop
  always begin
    @(negedge clk);
    seen_ar = mem_arvalid && mem_arready;
    seen_aw = mem_awvalid && mem_awready;
    seen_w  = mem_wvalid && mem_wready;
    seen_r  = mem_rvalid && mem_rready;
    seen_b  = mem_bvalid && mem_bready;

    if (judging && rst_n) begin
      if (hold_ar && (!mem_arvalid || {mem_arid, mem_araddr, mem_arlen, mem_arsize, mem_arburst} != held_ar[63:0]))
        fail("AR changed before it was taken");
      if (hold_aw && (!mem_awvalid || {mem_awid, mem_awaddr, mem_awlen, mem_awsize, mem_awburst} != held_aw[63:0]))
        fail("AW changed before it was taken");
      if (hold_w && (!mem_wvalid || mem_wdata != held_w))
        fail("W changed before it was taken");
      if (ready_cycles > 4 && (!mem_rready || !mem_bready))
        fail($sformatf("rready %0d bready %0d while out of reset", mem_rready, mem_bready));
    end
    hold_ar = mem_arvalid && !mem_arready;
    hold_aw = mem_awvalid && !mem_awready;
    hold_w  = mem_wvalid && !mem_wready;
    held_ar = {mem_arid, mem_araddr, mem_arlen, mem_arsize, mem_arburst};
    held_aw = {mem_awid, mem_awaddr, mem_awlen, mem_awsize, mem_awburst};
    held_w  = mem_wdata;

    @(posedge clk);
    cycle++;
    #(0.1);

    if (!rst_n)
      drop_outstanding();
    else if (!judging)
      hold_off();
    else
      serve();
  end

  // ------------------------------------------------------------ reset and idle
  // The memory controller is reset with the core, so every outstanding
  // transaction is dropped and writes not yet answered are lost.
  function void drop_outstanding();
    read_queue.delete();
    address_queue.delete();
    data_queue.delete();
    response_queue.delete();
    write_beat   = 0;
    read_index   = -1;
    mem_awready  = 0;
    mem_wready   = 0;
    mem_arready  = 0;
    mem_rvalid   = 0;
    mem_bvalid   = 0;
    hold_ar      = 0;
    hold_aw      = 0;
    hold_w       = 0;
    ready_cycles = 0;
  endfunction

  function void hold_off();
    mem_awready = 0;
    mem_wready  = 0;
    mem_arready = 0;
  endfunction

  // ------------------------------------------------------------ transfers
  // Reads are answered in order, and a beat on R is held until it is taken.
  // With interleave set, a due read of another ID is answered between the
  // two beats of a line, as AXI allows.
  function int next_read();
    if (read_index >= 0 && !seen_r)
      return read_index;
    if (read_queue.size() == 0 || read_queue[0].due > cycle)
      return -1;
    if (interleave && seen_r)
      foreach (read_queue[i])
        if (read_queue[i].due <= cycle && read_queue[i].id != mem_rid)
          return i;
    return 0;
  endfunction

  function void serve();
    ready_cycles++;

    // read address
    if (seen_ar) begin
      read_entry_t entry;
      check_request("AR", mem_arid, mem_araddr, mem_arlen, mem_arsize, mem_arburst);
      entry.id = mem_arid;
      entry.line = mem_araddr[47:6];
      entry.due = cycle + latency(read_latency);
      entry.error = read_error_armed && read_error_line == entry.line;
      entry.error_both = entry.error && read_error_both;
      entry.beat = 0;
      entry.loaded = 0;
      entry.data = '0;
      if (entry.error)
        read_error_armed = 0;
      read_queue.push_back(entry);
      model.note_fill(entry.line);
      reads_seen++;
    end

    // write address and data
    if (seen_aw) begin
      write_address_t entry;
      check_request("AW", mem_awid, mem_awaddr, mem_awlen, mem_awsize, mem_awburst);
      entry.id = mem_awid;
      entry.line = mem_awaddr[47:6];
      address_queue.push_back(entry);
    end
    if (seen_w) begin
      if (mem_wstrb !== '1)
        fail($sformatf("W strobes %h are not all ones", mem_wstrb));
      if (mem_wlast !== (write_beat == 1))
        fail($sformatf("W beat %0d with wlast %0d", write_beat, mem_wlast));
      write_assembly[write_beat*256 +: 256] = mem_wdata;
      write_beat++;
      if (write_beat == 2) begin
        data_queue.push_back(write_assembly);
        write_beat = 0;
      end
    end
    while (address_queue.size() > 0 && data_queue.size() > 0) begin
      write_entry_t   entry;
      write_address_t address;
      address = address_queue.pop_front();
      entry.id = address.id;
      entry.line = address.line;
      entry.data = data_queue.pop_front();
      entry.due = cycle + latency(write_latency);
      entry.error = write_error_armed && write_error_line == entry.line;
      if (entry.error)
        write_error_armed = 0;
      model.writeback(entry.line, entry.data);
      response_queue.push_back(entry);
      writes_seen++;
    end

    // read data, two beats per line; the line is read as its first beat goes out
    if (seen_r && read_index >= 0) begin
      read_queue[read_index].beat++;
      if (read_queue[read_index].beat == 2)
        read_queue.delete(read_index);
    end
    mem_rvalid = 0;
    read_index = next_read();
    if (read_index >= 0) begin
      if (!read_queue[read_index].loaded)
        read_queue[read_index].data = model.memory_read(read_queue[read_index].line);
      read_queue[read_index].loaded = 1;
      mem_rvalid = 1;
      mem_rid    = read_queue[read_index].id;
      mem_rdata  = read_queue[read_index].data[read_queue[read_index].beat*256 +: 256];
      mem_rresp  = (read_queue[read_index].error && (read_queue[read_index].beat == 0 || read_queue[read_index].error_both))
                   ? RESP_SLVERR : RESP_OKAY;
      mem_rlast  = read_queue[read_index].beat == 1;
    end

    // write response; memory is updated when B is taken, so a read that
    // overtakes its own writeback returns the old line
    if (seen_b) begin
      write_entry_t entry;
      entry = response_queue.pop_front();
      model.memory_write(entry.line, entry.data);
    end
    mem_bvalid = 0;
    if (response_queue.size() > 0 && response_queue[0].due <= cycle) begin
      mem_bvalid = 1;
      mem_bid    = response_queue[0].id;
      mem_bresp  = response_queue[0].error ? RESP_SLVERR : RESP_OKAY;
    end

    mem_arready = !ready_random || random.chance(70);
    mem_awready = !ready_random || random.chance(70);
    mem_wready  = !ready_random || random.chance(70);
  endfunction

endmodule
