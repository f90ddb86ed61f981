// ----------------------------------------------------------------------------
// tb_guadiana_esu.sv  Self-checking testbench of the stash unit
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_guadiana_esu;
  import esu_tb_pkg::*;

  // ------------------------------------------------------------ run options
  real   period_ns = 0.9;
  string test_name = "workload";
  int    seed      = 1;

  // ------------------------------------------------------------ design ports
  logic         clk = 0;
  logic         rst_n = 0;
  logic         csr_rst_n = 0;
  logic         reg_clk_phase;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         gpu_awvalid = 0;
  logic         gpu_awready;
  logic [7:0]   gpu_awid = '0;
  logic [47:0]  gpu_awaddr = '0;
  logic [7:0]   gpu_awlen = '0;
  logic [2:0]   gpu_awsize = '0;
  logic [1:0]   gpu_awburst = 2'd1;
  logic [5:0]   gpu_awatop = '0;
  logic         gpu_wvalid = 0;
  logic         gpu_wready;
  logic [127:0] gpu_wdata = '0;
  logic [15:0]  gpu_wstrb = '0;
  logic         gpu_wlast = 0;
  logic         gpu_bvalid;
  logic         gpu_bready = 0;
  logic [7:0]   gpu_bid;
  logic [1:0]   gpu_bresp;
  logic         gpu_arvalid = 0;
  logic         gpu_arready;
  logic [7:0]   gpu_arid = '0;
  logic [47:0]  gpu_araddr = '0;
  logic [7:0]   gpu_arlen = '0;
  logic [2:0]   gpu_arsize = '0;
  logic [1:0]   gpu_arburst = 2'd1;
  logic         gpu_rvalid;
  logic         gpu_rready = 0;
  logic [7:0]   gpu_rid;
  logic [127:0] gpu_rdata;
  logic [1:0]   gpu_rresp;
  logic         gpu_rlast;

  logic         stash_valid;
  logic         stash_ready = 0;
  logic [41:0]  stash_addr;
  logic [511:0] stash_data;
  logic [15:0]  stash_mask;

  logic         wait_valid = 0;
  logic         wait_ready;
  logic [127:0] wait_data = '0;
  logic         wait_rsp_valid;
  logic         wait_rsp_ready = 0;
  logic [63:0]  wait_rsp_value;
  logic [3:0]   wait_rsp_core;
  logic         wait_rsp_met;

  logic         mem_awvalid;
  logic         mem_awready;
  logic [2:0]   mem_awid;
  logic [47:0]  mem_awaddr;
  logic [7:0]   mem_awlen;
  logic [2:0]   mem_awsize;
  logic [1:0]   mem_awburst;
  logic         mem_wvalid;
  logic         mem_wready;
  logic [255:0] mem_wdata;
  logic [31:0]  mem_wstrb;
  logic         mem_wlast;
  logic         mem_bvalid;
  logic         mem_bready;
  logic [2:0]   mem_bid;
  logic [1:0]   mem_bresp;
  logic         mem_arvalid;
  logic         mem_arready;
  logic [2:0]   mem_arid;
  logic [47:0]  mem_araddr;
  logic [7:0]   mem_arlen;
  logic [2:0]   mem_arsize;
  logic [1:0]   mem_arburst;
  logic         mem_rvalid;
  logic         mem_rready;
  logic [2:0]   mem_rid;
  logic [255:0] mem_rdata;
  logic [1:0]   mem_rresp;
  logic         mem_rlast;

  logic         csr_awvalid = 0;
  logic         csr_awready;
  logic [11:0]  csr_awaddr = '0;
  logic         csr_wvalid = 0;
  logic         csr_wready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '0;
  logic         csr_bvalid;
  logic         csr_bready = 0;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid = 0;
  logic         csr_arready;
  logic [11:0]  csr_araddr = '0;
  logic         csr_rvalid;
  logic         csr_rready = 0;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;

  // ------------------------------------------------------------ design and memory
  guadiana_esu dut (.*);

  esu_tb_memory memory (.*);

  // ------------------------------------------------------------ register map
  localparam bit [11:0] REG_ID           = 12'h000;
  localparam bit [11:0] REG_CONFIG       = 12'h004;
  localparam bit [11:0] REG_STATUS       = 12'h008;
  localparam bit [11:0] REG_CTRL         = 12'h00C;
  localparam bit [11:0] REG_SCRATCH      = 12'h010;
  localparam bit [11:0] REG_ATOMIC_COUNT = 12'h020;
  localparam bit [11:0] REG_ACCESS_COUNT = 12'h024;
  localparam bit [11:0] REG_WAKE_COUNT   = 12'h028;
  localparam bit [11:0] REG_STASH_COUNT  = 12'h02C;
  localparam bit [11:0] REG_MISS_COUNT   = 12'h030;
  localparam bit [11:0] REG_EVICT_COUNT  = 12'h034;
  localparam bit [11:0] REG_GPU_ERRORS   = 12'h038;
  localparam bit [11:0] REG_MEM_ERRORS   = 12'h03C;
  localparam bit [11:0] REG_ERROR_LO     = 12'h040;
  localparam bit [11:0] REG_ERROR_HI     = 12'h044;
  localparam bit [11:0] REG_ERROR_INFO   = 12'h048;

  localparam bit [31:0] ID_VALUE     = 32'h4553_0100;
  localparam bit [31:0] CONFIG_VALUE = {12'b0, 4'd7, 3'b0, 5'd16, 4'b0, 4'(NUM_BANKS)};

  // ------------------------------------------------------------ bench state
  esu_ref_model model;
  esu_random    random;

  int           cycle = 0;
  bit           judging = 0;
  int           reset_low = 0;
  int           reset_high = 0;
  int           csr_reset_low = 0;
  int           both_low = 0;
  int           phase_grace = 0;
  bit           phase_last = 0;
  int           ready_rise_cycle = -1;
  int           wait_rise_cycle = -1;
  int           first_accept = -1;
  int           first_wait_accept = -1;
  bit           reset_seen = 0;

  event         tick;
  event         reg_tick;

  // traffic settings
  int           response_ready_percent = 100;
  int           answer_ready_percent   = 100;
  int           stash_ready_percent    = 100;
  bit           stash_block            = 0;

  // GPU manager
  gpu_request_t write_queue[$];
  gpu_request_t read_queue[$];
  gpu_request_t write_current;
  gpu_request_t read_current;
  bit           write_busy = 0;
  int           write_beat = 0;
  bit           read_busy = 0;
  bit [7:0]     next_id = 0;
  gpu_expect    last_expect;
  int           atomic_accepts = 0;

  // wait port driver
  bit [127:0]   registration_queue[$];
  bit           registration_busy = 0;
  bit [127:0]   registration_current = '0;
  wait_record   last_registration;
  int           answer_upper = 0;
  int           answer_first_cycle = 0;
  int           last_answer_latency = 0;
  bit           answer_open = 0;
  int           wait_accepts = 0;
  bit           log_accepts = 0;
  int           accept_log[$];

  // stash sink
  int           stash_count = 0;
  int           stash_upper = 0;
  bit           stash_open = 0;
  int           stash_first_cycle = 0;
  int           last_stash_first_cycle = 0;
  line_addr_t   watch_line = '0;
  line_data_t   watch_data = '0;
  int           watch_count = 0;

  // register port
  bit           csr_busy = 0;
  bit           csr_got_aw = 0;
  bit           csr_got_ar = 0;
  bit           csr_got_b = 0;
  bit           csr_got_r = 0;
  bit [1:0]     csr_got_resp = '0;
  bit [31:0]    csr_got_data = '0;

  // ------------------------------------------------------------ sampled before each edge
  bit           seen_aw, seen_w, seen_ar, seen_b, seen_r;
  bit           seen_wait, seen_answer, seen_stash;
  bit [7:0]     seen_bid;
  bit [1:0]     seen_bresp;
  bit [7:0]     seen_rid;
  bit [127:0]   seen_rdata;
  bit [1:0]     seen_rresp;
  bit           seen_rlast;
  bit [63:0]    seen_answer_value;
  bit [3:0]     seen_answer_core;
  bit           seen_answer_met;
  bit [41:0]    seen_stash_addr;
  bit [511:0]   seen_stash_data;
  bit [15:0]    seen_stash_mask;
  bit           seen_reg_edge;
  bit           seen_csr_aw, seen_csr_w, seen_csr_ar, seen_csr_b, seen_csr_r;
  bit           seen_csr_response;
  int           csr_reset_high = 0;
  int           csr_edges_low = 0;
  int           csr_edges_high = 0;
  int           csr_accept_cycle = -1;
  int           core_reset_reg_edges = 0;
  bit           pipelines_low = 0;
  int           late_register_transfers = 0;
  bit           csr_response_held = 0;
  bit [1:0]     seen_csr_bresp, seen_csr_rresp;
  bit [31:0]    seen_csr_rdata;

  bit           hold_b, hold_r, hold_answer, hold_stash;
  bit [137:0]   held_b_r;
  bit [68:0]    held_answer;
  bit [569:0]   held_stash;
  bit [9:0]     held_b;

  // ------------------------------------------------------------ clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("INFO   clock period %0.3f ns", period_ns);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  // ------------------------------------------------------------ sampling
  function automatic void sample();
    gpu_expect head;

    seen_aw = gpu_awvalid && gpu_awready;
    seen_w  = gpu_wvalid && gpu_wready;
    seen_ar = gpu_arvalid && gpu_arready;
    seen_b  = gpu_bvalid && gpu_bready;
    seen_r  = gpu_rvalid && gpu_rready;
    seen_wait   = wait_valid && wait_ready;
    seen_answer = wait_rsp_valid && wait_rsp_ready;
    seen_stash  = stash_valid && stash_ready;
    seen_bid   = gpu_bid;
    seen_bresp = gpu_bresp;
    seen_rid   = gpu_rid;
    seen_rdata = gpu_rdata;
    seen_rresp = gpu_rresp;
    seen_rlast = gpu_rlast;
    seen_answer_value = wait_rsp_value;
    seen_answer_core  = wait_rsp_core;
    seen_answer_met   = wait_rsp_met;
    seen_stash_addr = stash_addr;
    seen_stash_data = stash_data;
    seen_stash_mask = stash_mask;

    seen_reg_edge = reg_clk_phase;
    seen_csr_aw = csr_awvalid && csr_awready;
    seen_csr_w  = csr_wvalid && csr_wready;
    seen_csr_ar = csr_arvalid && csr_arready;
    seen_csr_b  = csr_bvalid && csr_bready;
    seen_csr_r  = csr_rvalid && csr_rready;
    seen_csr_response = csr_bvalid || csr_rvalid;
    seen_csr_bresp = csr_bresp;
    seen_csr_rresp = csr_rresp;
    seen_csr_rdata = csr_rdata;

    check_phase();
    check_reset_outputs();
    check_register_resets();
    if (judging && rst_n && reset_high > 0) begin
      if (ready_rise_cycle < 0 && (gpu_awready || gpu_arready))
        ready_rise_cycle = cycle + 1;
      if (wait_rise_cycle < 0 && wait_ready)
        wait_rise_cycle = cycle + 1;
    end

    if (!judging || !rst_n || reset_high < 2) begin
      hold_b = 0;
      hold_r = 0;
      hold_answer = 0;
      hold_stash = 0;
      return;
    end

    // held responses stay unchanged until taken
    if (hold_b && (!gpu_bvalid || {gpu_bid, gpu_bresp} != held_b))
      fail("gpu B changed before it was taken");
    if (hold_r && (!gpu_rvalid || {gpu_rid, gpu_rdata, gpu_rresp} != held_b_r[137:0]))
      fail("gpu R changed before it was taken");
    if (hold_answer && (!wait_rsp_valid || {wait_rsp_value, wait_rsp_core, wait_rsp_met} != held_answer))
      fail("wait answer changed before it was taken");
    if (hold_stash && (!stash_valid || {stash_addr, stash_data, stash_mask} != held_stash))
      fail("stash changed before it was taken");
    hold_b = gpu_bvalid && !gpu_bready;
    hold_r = gpu_rvalid && !gpu_rready;
    hold_answer = wait_rsp_valid && !wait_rsp_ready;
    hold_stash = stash_valid && !stash_ready;
    held_b = {gpu_bid, gpu_bresp};
    held_b_r = {gpu_rid, gpu_rdata, gpu_rresp};
    held_answer = {wait_rsp_value, wait_rsp_core, wait_rsp_met};
    held_stash = {stash_addr, stash_data, stash_mask};

    // responses belong to the oldest request
    if (gpu_bvalid || gpu_rvalid) begin
      if (model.gpu_queue.size() == 0) begin
        fail($sformatf("gpu response valid (B %0d R %0d) with no request outstanding", gpu_bvalid, gpu_rvalid));
      end else begin
        head = model.gpu_queue[0];
        if (gpu_bvalid && !(head.want_b && !head.got_b))
          fail($sformatf("gpu B valid (id %02h) while the oldest request %h accepted at cycle %0d waits for R",
                         gpu_bid, head.addr, head.accept_cycle));
        if (gpu_rvalid && !(head.got_r < head.want_r))
          fail($sformatf("gpu R valid (id %02h) while the oldest request %h accepted at cycle %0d waits for B",
                         gpu_rid, head.addr, head.accept_cycle));
        if (head.want_b && head.want_r > 0 && !head.got_b && head.got_r == 0 && (gpu_bvalid != gpu_rvalid))
          fail($sformatf("B and R of atomic %h accepted at cycle %0d not issued together", head.addr, head.accept_cycle));
        if (gpu_bvalid && head.first_b_cycle < 0)
          head.first_b_cycle = cycle;
        if (gpu_rvalid && head.first_r_cycle < 0)
          head.first_r_cycle = cycle;
      end
    end

    if (wait_rsp_valid && !answer_open) begin
      answer_open = 1;
      answer_upper = model.wait_head_last();
      answer_first_cycle = cycle;
    end

    if (stash_valid && !stash_open) begin
      stash_open = 1;
      stash_upper = model.line_last(stash_addr);
      stash_first_cycle = cycle;
    end
  endfunction

  // ------------------------------------------------------------ clock and reset monitors
  // The divider runs through a reset of either domain alone and stops only
  // while both are low, so its phase must alternate outside that window.
  function automatic void check_phase();
    if (!rst_n && !csr_rst_n)
      both_low++;
    else
      both_low = 0;
    if (both_low > 0)
      phase_grace = 6;
    if (judging && phase_grace == 0 && reg_clk_phase === phase_last)
      fail($sformatf("reg_clk_phase did not alternate (%0d twice, rst_n %0d csr_rst_n %0d)",
                     reg_clk_phase, rst_n, csr_rst_n));
    if (judging && pipelines_low && reg_clk_phase !== 1'b0)
      fail("reg_clk_phase high while both pipelined resets are low");
    if (phase_grace > 0 && both_low == 0)
      phase_grace--;
    phase_last = reg_clk_phase;
  endfunction

  function automatic void check_reset_outputs();
    if (!reset_seen)
      return;
    if (reset_low >= 3) begin
      if (gpu_awready || gpu_wready || gpu_arready || wait_ready)
        fail($sformatf("port ready in core reset: awready %0d wready %0d arready %0d wait_ready %0d",
                       gpu_awready, gpu_wready, gpu_arready, wait_ready));
      if (gpu_bvalid || gpu_rvalid || wait_rsp_valid || stash_valid || mem_awvalid || mem_wvalid || mem_arvalid)
        fail("valid output in core reset");
    end
    if (reset_low >= 3 && (mem_bready || mem_rready))
      fail($sformatf("memory port takes responses in core reset: bready %0d rready %0d", mem_bready, mem_rready));
    if (judging && rst_n && reset_high >= 3 && (!mem_bready || !mem_rready))
      fail($sformatf("memory port not taking responses %0d cycles after core reset: bready %0d rready %0d",
                     reset_high, mem_bready, mem_rready));
    if (rst_n && reset_high <= 64 && (gpu_awready || gpu_wready || gpu_arready || wait_ready))
      fail($sformatf("port ready %0d cycles after core reset, before the tag sweep can have ended", reset_high));
  endfunction

  // The checks look at the reg_clk edge that ends this cycle. An edge is in
  // reset when the reset is sampled low at it. The register port sees the
  // core reset only at reg_clk edges, so it may still take a transfer at the
  // first reg_clk edge from the third clk edge in reset, and none after it.
  function automatic void check_register_resets();
    bit transfer;
    if (!reg_clk_phase || !judging)
      return;
    transfer = (csr_awvalid && csr_awready) || (csr_arvalid && csr_arready);
    if (transfer && !rst_n && reset_low >= 2)
      late_register_transfers++;
    if (transfer && !rst_n && core_reset_reg_edges >= 1)
      fail($sformatf("register port takes a transfer at core reset edge %0d, reg_clk edge %0d from the third",
                     reset_low + 1, core_reset_reg_edges + 1));
    if (transfer && rst_n && reset_high == 0 && core_reset_reg_edges >= 1)
      fail("register port takes a transfer at the first edge after a core reset");
    if (transfer && !csr_rst_n && csr_edges_low >= 2)
      fail($sformatf("register port takes a transfer at register reset edge %0d", csr_edges_low + 1));
    if (transfer && csr_rst_n && csr_edges_high == 0 && csr_edges_low >= 3)
      fail("register port takes a transfer at the first edge after a register reset");
    if (!csr_rst_n && csr_edges_low >= 3 && (csr_bvalid || csr_rvalid))
      fail($sformatf("register response still valid after register reset edge %0d", csr_edges_low));
    if (csr_response_held && csr_rst_n && !(csr_bvalid || csr_rvalid))
      fail($sformatf("pending register response dropped before it was taken (rst_n %0d)", rst_n));
    csr_response_held = csr_rst_n && ((csr_bvalid && !csr_bready) || (csr_rvalid && !csr_rready));
  endfunction

  // ------------------------------------------------------------ per-cycle update
  function automatic void drive_idle_gpu();
    gpu_awvalid = 0;
    gpu_wvalid  = 0;
    gpu_arvalid = 0;
    gpu_wlast   = 0;
  endfunction

  function automatic bit percent(int value);
    if (value >= 100)
      return 1;
    return random.chance(value);
  endfunction

  function automatic void update();
    model.cycle = cycle;

    if (!rst_n || !judging) begin
      write_busy = 0;
      read_busy = 0;
      registration_busy = 0;
      answer_open = 0;
      stash_open = 0;
      drive_idle_gpu();
      wait_valid = 0;
      gpu_bready = 0;
      gpu_rready = 0;
      wait_rsp_ready = 0;
      stash_ready = 0;
      return;
    end

    // responses
    if (seen_b)
      model.gpu_b(seen_bid, seen_bresp);
    if (seen_r)
      model.gpu_r(seen_rid, seen_rdata, seen_rresp, seen_rlast);
    if (seen_answer) begin
      if (model.wait_queue.size() > 0)
        last_answer_latency = answer_first_cycle - model.wait_queue[0].accept_cycle;
      model.wait_answer(seen_answer_value, seen_answer_core, seen_answer_met, answer_upper);
      answer_open = 0;
    end
    if (seen_stash) begin
      model.stash(seen_stash_addr, seen_stash_data, seen_stash_mask, stash_upper);
      stash_open = 0;
      stash_count++;
      last_stash_first_cycle = stash_first_cycle;
      if (seen_stash_addr == watch_line) begin
        watch_count++;
        watch_data = seen_stash_data;
      end
    end

    // GPU acceptance: AW with its first W beat, later beats alone
    if (seen_aw && seen_ar)
      fail("gpu port accepted a write and a read in one cycle");
    if (write_busy && write_beat == 0) begin
      if (seen_aw && seen_w) begin
        model.gpu_accept(write_current, cycle);
        last_expect = model.gpu_queue[model.gpu_queue.size() - 1];
        if (write_current.atop != 0)
          atomic_accepts++;
        write_beat = 1;
        if (first_accept < 0)
          first_accept = cycle;
        if (write_current.len == 0)
          write_busy = 0;
      end else if (seen_aw || seen_w) begin
        fail($sformatf("gpu AW (%0d) and first W (%0d) not taken together", seen_aw, seen_w));
      end
    end else if (write_busy && seen_w) begin
      if (seen_aw)
        fail("gpu AW taken while no AW was presented");
      write_beat++;
      if (write_beat > write_current.len)
        write_busy = 0;
    end
    if (read_busy && seen_ar) begin
      model.gpu_accept(read_current, cycle);
      last_expect = model.gpu_queue[model.gpu_queue.size() - 1];
      read_busy = 0;
      if (first_accept < 0)
        first_accept = cycle;
    end
    if (seen_wait) begin
      model.wait_accept(registration_current, cycle);
      last_registration = model.wait_queue[model.wait_queue.size() - 1];
      registration_busy = 0;
      if (first_wait_accept < 0)
        first_wait_accept = cycle;
      wait_accepts++;
      if (log_accepts)
        accept_log.push_back(cycle);
      if (model.wait_queue.size() > WAIT_OUTSTANDING)
        fail($sformatf("wait port took registration %0d while %0d were unanswered, limit %0d",
                       model.wait_queue.size(), model.wait_queue.size() - 1, WAIT_OUTSTANDING));
    end

    // next requests
    if (!write_busy && write_queue.size() > 0) begin
      write_current = write_queue.pop_front();
      write_busy = 1;
      write_beat = 0;
    end
    if (!read_busy && read_queue.size() > 0) begin
      read_current = read_queue.pop_front();
      read_busy = 1;
    end
    if (!registration_busy && registration_queue.size() > 0) begin
      registration_current = registration_queue.pop_front();
      registration_busy = 1;
    end

    gpu_awvalid = write_busy && write_beat == 0;
    gpu_awid    = write_current.id;
    gpu_awaddr  = write_current.addr;
    gpu_awlen   = write_current.len;
    gpu_awsize  = write_current.size;
    gpu_awburst = write_current.burst;
    gpu_awatop  = write_current.atop;
    gpu_wvalid  = write_busy;
    gpu_wdata   = write_current.data ^ {16{8'(write_beat)}};
    gpu_wstrb   = write_current.strb;
    gpu_wlast   = write_busy && write_beat == int'(write_current.len);
    gpu_arvalid = read_busy;
    gpu_arid    = read_current.id;
    gpu_araddr  = read_current.addr;
    gpu_arlen   = read_current.len;
    gpu_arsize  = read_current.size;
    gpu_arburst = read_current.burst;
    wait_valid  = registration_busy;
    wait_data   = registration_current;

    gpu_bready     = percent(response_ready_percent);
    gpu_rready     = percent(response_ready_percent);
    wait_rsp_ready = percent(answer_ready_percent);
    stash_ready    = !stash_block && percent(stash_ready_percent);
  endfunction

  // ------------------------------------------------------------ register port edge
  function automatic void update_register_port();
    if (!seen_reg_edge)
      return;
    if (seen_csr_aw)
      csr_got_aw = 1;
    if (seen_csr_ar)
      csr_got_ar = 1;
    if (seen_csr_aw || seen_csr_ar)
      csr_accept_cycle = cycle;
    if (seen_csr_aw != seen_csr_w)
      fail("register AW and W not taken together");
    if (seen_csr_b) begin
      csr_got_b = 1;
      csr_got_resp = seen_csr_bresp;
    end
    if (seen_csr_r) begin
      csr_got_r = 1;
      csr_got_resp = seen_csr_rresp;
      csr_got_data = seen_csr_rdata;
    end
    if (judging && !csr_busy && csr_reset_high > 6 && seen_csr_response)
      fail("register response valid with no transfer outstanding");
  endfunction

  // ------------------------------------------------------------ cycle loop
  always begin
    @(negedge clk);
    sample();
    @(posedge clk);
    cycle++;
    if (rst_n) begin
      reset_low = 0;
      reset_high++;
    end else begin
      reset_low++;
      reset_high = 0;
    end
    // The toggle register sees the core pipeline low from the third edge in
    // reset and the register pipeline low after its second reg_clk edge.
    pipelines_low = !rst_n && reset_low >= 3 && !csr_rst_n && csr_edges_low >= 2;
    if (rst_n)
      core_reset_reg_edges = 0;
    else if (seen_reg_edge && reset_low >= 3)
      core_reset_reg_edges++;
    if (seen_reg_edge && csr_rst_n) begin
      csr_edges_low = 0;
      csr_edges_high++;
    end else if (seen_reg_edge) begin
      csr_edges_low++;
      csr_edges_high = 0;
    end
    if (reset_low >= 3)
      reset_seen = 1;
    if (csr_rst_n) begin
      csr_reset_low = 0;
      csr_reset_high++;
    end else begin
      csr_reset_low++;
      csr_reset_high = 0;
    end
    #(0.1);
    update();
    update_register_port();
    memory.judging = judging;
    -> tick;
    if (seen_reg_edge)
      -> reg_tick;
  end

  // ------------------------------------------------------------ request helpers
  function automatic bit [47:0] line_address(int bank, int set, int tag);
    return (48'(tag) << (6 + BANK_BITS + SET_BITS)) | (48'(set) << (6 + BANK_BITS)) | (48'(bank) << 6);
  endfunction

  function automatic void push_write(bit [47:0] addr, bit [5:0] atop, bit [2:0] size, bit [127:0] data,
                                     bit [15:0] strb, bit [7:0] len = 0);
    gpu_request_t request;
    request.is_write = 1;
    request.id = next_id;
    next_id++;
    request.addr = addr;
    request.len = len;
    request.size = size;
    request.burst = 2'd1;
    request.atop = atop;
    request.data = data;
    request.strb = strb;
    write_queue.push_back(request);
  endfunction

  function automatic void push_read(bit [47:0] addr, bit [2:0] size = 4, bit [7:0] len = 0);
    gpu_request_t request;
    request.is_write = 0;
    request.id = next_id;
    next_id++;
    request.addr = addr;
    request.len = len;
    request.size = size;
    request.burst = 2'd1;
    request.atop = 0;
    request.data = '0;
    request.strb = '0;
    read_queue.push_back(request);
  endfunction

  function automatic void push_beat_read(bit [47:0] addr);
    push_read({addr[47:4], 4'd0}, 4);
  endfunction

  // load asks for the old value on R
  function automatic void push_atomic(int op, bit [47:0] addr, bit [63:0] operand, bit load = 0,
                                      bit [63:0] swap = 0);
    bit [127:0] data;
    bit [5:0]   atop;
    bit [2:0]   size;
    data = '0;
    data[addr[3]*64 +: 64] = operand;
    data[(1 - addr[3])*64 +: 64] = swap;
    size = 3;
    if (op == OP_SWAP) begin
      atop = 6'b110000;
    end else if (op == OP_COMPARE) begin
      atop = 6'b110001;
      size = 4;
    end else begin
      atop = {load ? 2'b10 : 2'b01, 1'b0, 3'(op)};
    end
    push_write(addr, atop, size, data, '1);
  endfunction

  function automatic void push_plain_write(bit [47:0] addr, bit [2:0] size, bit [127:0] data, bit [15:0] strb);
    push_write(addr, 6'd0, size, data, strb);
  endfunction

  function automatic void push_registration(int core, bit [47:0] addr, int cond, bit [63:0] threshold);
    bit [127:0] data;
    data = '0;
    data[63:0] = threshold;
    data[111:64] = addr;
    data[115:112] = 4'(core);
    data[118:116] = 3'(cond);
    registration_queue.push_back(data);
  endfunction

  // ------------------------------------------------------------ waiting helpers
  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  function automatic bit traffic_busy();
    return write_queue.size() > 0 || read_queue.size() > 0 || write_busy || read_busy ||
           registration_queue.size() > 0 || registration_busy ||
           model.gpu_outstanding() > 0 || model.wait_outstanding() > 0 ||
           memory.read_queue.size() > 0 || memory.response_queue.size() > 0 ||
           memory.address_queue.size() > 0 || stash_valid;
  endfunction

  task automatic drain(string where, int limit = 4000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 40) begin
      @(tick);
      waited++;
      if (traffic_busy())
        quiet = 0;
      else
        quiet++;
      if (waited > limit) begin
        fail($sformatf("%s: traffic did not drain in %0d cycles (gpu %0d outstanding, waits %0d, stash_valid %0d)",
                       where, limit, model.gpu_outstanding(), model.wait_outstanding(), stash_valid));
        return;
      end
    end
  endtask

  task automatic wait_gpu_idle(int limit = 2000);
    int waited;
    waited = 0;
    while (write_queue.size() > 0 || read_queue.size() > 0 || write_busy || read_busy ||
           model.gpu_outstanding() > 0 || registration_queue.size() > 0 || registration_busy ||
           model.wait_outstanding() > 0) begin
      @(tick);
      waited++;
      if (waited > limit) begin
        fail("gpu and wait traffic did not finish");
        return;
      end
    end
  endtask

  // ------------------------------------------------------------ register access
  task automatic csr_access(bit write, bit [11:0] addr, bit [31:0] data, bit [3:0] strb,
                            output bit [31:0] read_data, output bit [1:0] resp, output bit done,
                            input int ready_delay = 0, input bit at_once = 0);
    int waited;
    done = 0;
    read_data = '0;
    resp = 2'b11;
    while (csr_busy)
      @(reg_tick);
    csr_busy = 1;
    if (!at_once)
      @(reg_tick);
    csr_got_aw = 0;
    csr_got_ar = 0;
    csr_got_b = 0;
    csr_got_r = 0;
    if (write) begin
      csr_awvalid = 1;
      csr_awaddr = addr;
      csr_wvalid = 1;
      csr_wdata = data;
      csr_wstrb = strb;
    end else begin
      csr_arvalid = 1;
      csr_araddr = addr;
    end
    waited = 0;
    while (!(csr_got_aw || csr_got_ar)) begin
      @(reg_tick);
      waited++;
      if (!csr_rst_n || waited > 200)
        break;
    end
    csr_awvalid = 0;
    csr_wvalid = 0;
    csr_arvalid = 0;
    if (csr_rst_n && waited <= 200) begin
      repeat (ready_delay) @(reg_tick);
      csr_bready = write;
      csr_rready = !write;
      waited = 0;
      while (!(csr_got_b || csr_got_r)) begin
        @(reg_tick);
        waited++;
        if (!csr_rst_n || waited > 200)
          break;
      end
      csr_bready = 0;
      csr_rready = 0;
      if (csr_got_b || csr_got_r) begin
        done = 1;
        resp = csr_got_resp;
        read_data = csr_got_data;
      end
    end
    if (csr_rst_n && !done)
      fail($sformatf("register %s of %03h did not complete", write ? "write" : "read", addr));
    csr_busy = 0;
  endtask

  task automatic csr_read(bit [11:0] addr, output bit [31:0] value);
    bit [1:0] resp;
    bit       done;
    csr_access(0, addr, '0, '0, value, resp, done);
    if (done && resp != RESP_OKAY)
      fail($sformatf("register read of %03h answered resp %0d", addr, resp));
  endtask

  task automatic csr_write(bit [11:0] addr, bit [31:0] value, bit [3:0] strb = 4'hF);
    bit [31:0] unused;
    bit [1:0]  resp;
    bit        done;
    csr_access(1, addr, value, strb, unused, resp, done);
    if (done && resp != RESP_OKAY)
      fail($sformatf("register write of %03h answered resp %0d", addr, resp));
  endtask

  task automatic csr_expect_bit(bit [11:0] addr, int position, bit expected, string what);
    bit [31:0] value;
    csr_read(addr, value);
    if (value[position] !== expected)
      fail($sformatf("%s: register %03h bit %0d expected %0d, seen %h", what, addr, position, expected, value));
  endtask

  task automatic csr_expect(bit [11:0] addr, bit [31:0] expected, string what);
    bit [31:0] value;
    csr_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register %03h expected %h, seen %h", what, addr, expected, value));
  endtask

  // ------------------------------------------------------------ resets
  // The partners of the GPU, wait, stash and memory links are reset with
  // the core, so the bench drops everything it had outstanding on them.
  task automatic assert_core_reset();
    rst_n = 0;
    ready_rise_cycle = -1;
    wait_rise_cycle = -1;
    first_accept = -1;
    first_wait_accept = -1;
    write_queue.delete();
    read_queue.delete();
    registration_queue.delete();
    write_busy = 0;
    read_busy = 0;
    registration_busy = 0;
    answer_open = 0;
    stash_open = 0;
    drive_idle_gpu();
    wait_valid = 0;
    gpu_bready = 0;
    gpu_rready = 0;
    wait_rsp_ready = 0;
    stash_ready = 0;
    model.core_reset();
  endtask

  task automatic core_reset(int length = 8);
    assert_core_reset();
    wait_cycles(length);
    rst_n = 1;
  endtask

  task automatic wait_ports_ready(string where, int limit = 400);
    int waited;
    waited = 0;
    while (ready_rise_cycle < 0) begin
      @(tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: GPU port not ready %0d cycles after core reset", where, limit));
        return;
      end
    end
  endtask

  task automatic initial_reset();
    rst_n = 0;
    csr_rst_n = 0;
    repeat (12) @(posedge clk);
    #(0.1);
    rst_n = 1;
    repeat (8) @(posedge clk);
    #(0.1);
    csr_rst_n = 1;
    judging = 1;
    memory.judging = 1;
    ready_rise_cycle = -1;
    wait_ports_ready("initial reset");
    wait_cycles(4);
  endtask

  // ------------------------------------------------------------ background traffic
  // Lines come from a small pool per bank, so sets overflow and lines are
  // evicted.
  bit traffic_on = 0;
  int traffic_requests = 0;
  int traffic_tag_base = 'h0800;
  int traffic_sets = 2;
  int traffic_tags = 6;
  int traffic_words = 8;
  bit traffic_errors = 1;
  int traffic_aim = 30;

  function automatic bit [47:0] traffic_signal();
    int bank;
    int set;
    int tag;
    bank = random.below(NUM_BANKS);
    set = 50 + random.below(traffic_sets);
    tag = traffic_tag_base + random.below(traffic_tags);
    return line_address(bank, set, tag) | 48'(random.below(traffic_words) * 8);
  endfunction

  function automatic bit [63:0] small_operand();
    case (random.below(6))
      0:       return 64'hFFFF_FFFF_FFFF_FFFF;
      1:       return 64'd1;
      2:       return random.next64();
      3:       return 64'(random.below(4));
      4:       return 64'h8000_0000_0000_0000 | 64'(random.below(16));
      default: return 64'(random.below(64));
    endcase
  endfunction

  function automatic void push_error_request(bit [47:0] signal);
    case (random.below(8))
      0: push_write(signal, 6'b010010, 3, '1, '1);
      1: push_write(signal, 6'b101000, 3, '1, '1);
      2: push_write(signal, 6'b010000, 2, '1, '1);
      3: push_write(signal | 48'd4, 6'b100000, 3, '1, '1);
      4: push_write(signal, 6'b000000, 4, '1, '1, 8'd1);
      5: push_read(signal, 4, 8'd2);
      6: push_read(signal | 48'd2, 2);
      default: push_write(signal, 6'b110001, 3, '1, '1);
    endcase
  endfunction

  function automatic void traffic_step();
    bit [47:0] signal;
    int        kind;
    int        op;
    int        core;
    bit [63:0] value;
    int        cond;
    int        ops[9] = '{OP_ADD, OP_CLR, OP_SET, OP_SMAX, OP_SMIN, OP_UMAX, OP_UMIN, OP_SWAP, OP_COMPARE};

    if (write_queue.size() + read_queue.size() < 2 && random.chance(80)) begin
      signal = traffic_signal();
      if (model.pending.size() > 0 && random.chance(traffic_aim)) begin
        wait_record aim;
        aim = model.pending[random.below(model.pending.size())];
        signal = {aim.line, 3'(aim.word), 3'd0};
      end
      kind = random.below(100);
      traffic_requests++;
      if (kind < 50) begin
        op = random.chance(40) ? OP_ADD : ops[random.below(9)];
        value = model.word_value(signal);
        if (op == OP_COMPARE)
          push_atomic(op, signal, random.chance(60) ? value : small_operand(), 1, small_operand());
        else
          push_atomic(op, signal, op == OP_ADD ? small_operand() : (random.chance(50) ? value + 1 : small_operand()),
                      random.chance(50));
      end else if (kind < 68) begin
        bit [2:0] size;
        size = 3'(random.below(5));
        signal = {signal[47:6], 6'(random.below(64))} & ~((48'd1 << size) - 1);
        push_plain_write(signal, size, {random.next64(), random.next64()}, 16'(random.next64()) | 16'h0101);
      end else if (kind < 94) begin
        bit [2:0] size;
        size = 3'(random.below(5));
        signal = {signal[47:6], 6'(random.below(64))} & ~((48'd1 << size) - 1);
        push_read(signal, size);
      end else if (traffic_errors) begin
        push_error_request(signal);
      end
    end

    if (registration_queue.size() == 0 && random.chance(30)) begin
      core = random.below(16);
      if (!model.core_waiting(core)) begin
        signal = traffic_signal();
        value = model.word_value(signal);
        cond = random.below(100) < 4 ? 6 + random.below(2) : random.below(6);
        case (cond)
          COND_EQ:  value = value + 1;
          COND_UGE: value = value + 1;
          COND_SGE: value = value + 1;
          default:  ;
        endcase
        if (random.chance(10))
          value = random.next64();
        push_registration(core, signal, cond, value);
      end
    end
  endfunction

  initial begin
    forever begin
      @(tick);
      if (traffic_on && rst_n && judging)
        traffic_step();
    end
  end

  // ------------------------------------------------------------ result
  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("INFO   %0d stashes, %0d wakes consumed, %0d spurious, %0d writebacks, %0d memory reads",
             model.stashes, model.wakes_consumed, model.spurious_wakes, model.writebacks, memory.reads_seen);
    $display("INFO   %0d registrations answered, %0d met at once, %0d cycles on average to the answer",
             model.registrations, model.registrations_met,
             model.registrations == 0 ? 0 : int'(model.answer_cycles / model.registrations));
    if (late_register_transfers > 0)
      $display("INFO   %0d register transfers taken at the third edge of a core reset or later", late_register_transfers);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("INFO   %0d errors in test %s", model.errors, test_name);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // ------------------------------------------------------------ run: workload
  task automatic test_workload();
    localparam int LINES  = CACHE_LINES;
    localparam int WINDOW = 4000;
    localparam int LEAD   = 24;
    bit [47:0] signal[LINES];
    int        prefill;
    int        registered;
    int        atomics;
    int        window_start;
    int        atomics_start;
    int        stashes_start;
    int        waits_start;
    int        atomics_window;
    int        stashes_window;
    int        waits_window;
    int        atomics_rate;
    int        stashes_rate;
    int        waits_rate;
    int        waited;
    real       start_ns;

    $display("CHECK  workload: one atomic, one registration and one stash a cycle, %0d lines over %0d banks, %0d cycles measured",
             LINES, NUM_BANKS, WINDOW);
    for (int i = 0; i < LINES; i++)
      signal[i] = line_address(i % NUM_BANKS, (i / NUM_BANKS) % 64, 'h0100 + i / (NUM_BANKS * 64)) |
                  48'((i / NUM_BANKS) % 8 * 8);

    // fill every way of every set
    prefill = 0;
    waited = 0;
    while (prefill < LINES && waited < 20000) begin
      @(tick);
      waited++;
      while (prefill < LINES && read_queue.size() < 2) begin
        push_beat_read(signal[prefill]);
        prefill++;
      end
    end
    if (prefill < LINES)
      fail($sformatf("workload warm-up: %0d of %0d lines read in %0d cycles", prefill, LINES, waited));
    wait_gpu_idle();
    $display("INFO   warm-up done at cycle %0d, %0d fills", cycle, memory.reads_seen);

    // Each registration goes LEAD lines ahead of the atomic on its line, so
    // every atomic meets a wait stored a little earlier and wakes it.
    atomics = 0;
    registered = 0;
    window_start = -1;
    atomics_start = 0;
    stashes_start = 0;
    waits_start = 0;
    start_ns = 0;
    forever begin
      @(tick);
      while (registration_queue.size() < 2 && registered < atomics + LEAD &&
             !model.line_waiting(signal[registered % LINES][47:6])) begin
        push_registration(registered % 16, signal[registered % LINES], COND_NE,
                          model.word_value(signal[registered % LINES]));
        registered++;
      end
      while (registered >= LEAD && write_queue.size() < 2) begin
        push_atomic(OP_ADD, signal[atomics % LINES], 64'd1);
        atomics++;
      end
      if (window_start < 0 && atomic_accepts > 0)
        window_start = cycle + 100;
      if (cycle == window_start) begin
        atomics_start = atomic_accepts;
        stashes_start = stash_count;
        waits_start = wait_accepts;
        start_ns = $realtime;
      end
      if (window_start > 0 && cycle == window_start + WINDOW) begin
        atomics_window = atomic_accepts - atomics_start;
        stashes_window = stash_count - stashes_start;
        waits_window = wait_accepts - waits_start;
        break;
      end
    end
    $display("FIGURE window_start_ns %0d", int'(start_ns));
    $display("FIGURE window_end_ns %0d", int'($realtime));
    write_queue.delete();
    drain("workload");

    atomics_rate = atomics_window * 1000 / WINDOW;
    stashes_rate = stashes_window * 1000 / WINDOW;
    waits_rate = waits_window * 1000 / WINDOW;
    $display("FIGURE atomics_per_kcycle %0d", atomics_rate);
    $display("FIGURE stashes_per_kcycle %0d", stashes_rate);
    $display("FIGURE registrations_per_kcycle %0d", waits_rate);
    $display("INFO   window of %0d cycles: %0d atomics accepted, %0d stashes taken, %0d registrations accepted",
             WINDOW, atomics_window, stashes_window, waits_window);
    if (atomics_rate < 1000)
      fail($sformatf("%0d atomics accepted per 1000 cycles, one a cycle required", atomics_rate));
    if (stashes_rate < 1000)
      fail($sformatf("%0d stashes taken per 1000 cycles, one a cycle required", stashes_rate));
    if (waits_rate < 1000)
      fail($sformatf("%0d registrations accepted per 1000 cycles, one a cycle required", waits_rate));

    csr_expect(REG_ATOMIC_COUNT, model.atomics_ok, "workload atomics counted");
    csr_expect(REG_ACCESS_COUNT, model.accesses_ok, "workload accesses counted");
    csr_expect(REG_STASH_COUNT, stash_count, "workload stashes counted");
    csr_expect(REG_WAKE_COUNT, stash_count, "workload wakes counted, none merged");
    csr_expect(REG_MISS_COUNT, memory.reads_seen, "workload misses counted");
    csr_expect(REG_EVICT_COUNT, memory.writes_seen, "workload evictions counted");
  endtask

  // ------------------------------------------------------------ run: latency
  task automatic test_latency();
    int        atomic_worst;
    int        stash_worst;
    int        answer_worst;
    int        latency;
    int        stash_base;
    int        waited;
    bit [47:0] signal;
    gpu_expect entry;

    $display("CHECK  latency: hit atomics on B and R (bound 8) and stash of a met wait (bound 14), each bank");
    atomic_worst = 0;
    stash_worst = 0;
    answer_worst = 0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      signal = line_address(bank, 3, 'h0200) | 48'(bank * 8);
      push_beat_read(signal);
      drain("latency warm-up");

      push_atomic(OP_ADD, signal, 64'd5);
      wait_gpu_idle();
      entry = last_expect;
      latency = entry.first_b_cycle - entry.accept_cycle;
      $display("INFO   bank %0d AtomicStore ADD: B valid %0d cycles after acceptance", bank, latency);
      if (latency > atomic_worst)
        atomic_worst = latency;
      wait_cycles(10);

      push_atomic(OP_UMAX, signal, 64'd7, 1);
      wait_gpu_idle();
      entry = last_expect;
      latency = entry.first_r_cycle - entry.accept_cycle;
      $display("INFO   bank %0d AtomicLoad UMAX: R valid %0d cycles after acceptance", bank, latency);
      if (latency > atomic_worst)
        atomic_worst = latency;
      if (entry.first_b_cycle - entry.accept_cycle > atomic_worst)
        atomic_worst = entry.first_b_cycle - entry.accept_cycle;
      wait_cycles(10);

      push_registration(bank, signal, COND_NE, model.word_value(signal));
      wait_gpu_idle();
      $display("INFO   bank %0d registration answered %0d cycles after acceptance", bank, last_answer_latency);
      if (last_answer_latency > answer_worst)
        answer_worst = last_answer_latency;
      wait_cycles(10);
      stash_base = stash_count;
      push_atomic(OP_ADD, signal, 64'd1);
      wait_gpu_idle();
      entry = last_expect;
      waited = 0;
      while (stash_count == stash_base && waited < 200) begin
        @(tick);
        waited++;
      end
      if (stash_count == stash_base) begin
        fail($sformatf("bank %0d: no stash for a met wait", bank));
      end else begin
        latency = last_stash_first_cycle - entry.accept_cycle;
        $display("INFO   bank %0d stash valid %0d cycles after the atomic's acceptance", bank, latency);
        if (latency > stash_worst)
          stash_worst = latency;
      end
      drain("latency");
    end
    $display("FIGURE wait_answer_cycles %0d", answer_worst);
    $display("FIGURE atomic_latency_cycles %0d", atomic_worst);
    $display("FIGURE stash_latency_cycles %0d", stash_worst);
    if (atomic_worst > 8)
      fail($sformatf("atomic latency %0d cycles, bound 8", atomic_worst));
    if (stash_worst > 14)
      fail($sformatf("stash latency %0d cycles, bound 14", stash_worst));
  endtask

  // ------------------------------------------------------------ race helpers
  // Two writes and a read are offered at one reg_clk edge, and the responses
  // are taken late at random, so both kinds wait together more than once.
  task automatic register_pair_offered(bit [11:0] write_addr, bit [11:0] read_addr);
    int writes_left;
    int responses;

    while (csr_busy)
      @(reg_tick);
    csr_busy = 1;
    @(reg_tick);
    csr_got_aw = 0;
    csr_got_ar = 0;
    csr_got_b = 0;
    csr_got_r = 0;
    csr_awvalid = 1;
    csr_awaddr = write_addr;
    csr_wvalid = 1;
    csr_wdata = 32'h5A5A_0001;
    csr_wstrb = 4'hF;
    csr_arvalid = 1;
    csr_araddr = read_addr;
    writes_left = 2;
    responses = 0;

    repeat (60) begin
      @(reg_tick);
      if (csr_got_aw) begin
        csr_got_aw = 0;
        writes_left--;
        if (writes_left == 0) begin
          csr_awvalid = 0;
          csr_wvalid = 0;
        end
      end
      if (csr_got_ar)
        csr_arvalid = 0;
      if (csr_got_b || csr_got_r) begin
        responses++;
        csr_got_b = 0;
        csr_got_r = 0;
      end
      csr_bready = csr_bvalid && random.chance(40);
      csr_rready = csr_rvalid && random.chance(40);
      if (responses == 3)
        break;
    end

    if (responses != 3)
      fail($sformatf("race: two writes and a read offered together gave %0d responses", responses));
    csr_awvalid = 0;
    csr_wvalid = 0;
    csr_arvalid = 0;
    csr_bready = 0;
    csr_rready = 0;
    csr_busy = 0;
  endtask

  // An ID read is offered six cycles into a core or register reset of
  // twelve cycles and must be answered after the release.
  task automatic register_read_in_reset(bit core);
    int waited;

    while (csr_busy)
      @(reg_tick);
    if (core)
      assert_core_reset();
    else
      csr_rst_n = 0;
    wait_cycles(6);
    csr_busy = 1;
    @(reg_tick);
    csr_got_ar = 0;
    csr_got_r = 0;
    csr_arvalid = 1;
    csr_araddr = REG_ID;
    csr_rready = 1;
    wait_cycles(6);
    if (core)
      rst_n = 1;
    else
      csr_rst_n = 1;

    waited = 0;
    while (!csr_got_ar && waited < 100) begin
      @(reg_tick);
      waited++;
    end
    csr_arvalid = 0;
    while (!csr_got_r && waited < 100) begin
      @(reg_tick);
      waited++;
    end
    if (!csr_got_r || csr_got_data !== ID_VALUE)
      fail($sformatf("race: ID read offered in a %s reset: answered %0d, value %h",
                     core ? "core" : "register", csr_got_r, csr_got_data));
    csr_rready = 0;
    csr_busy = 0;
    if (core)
      wait_ports_ready("race core reset");
  endtask

  // A wake's line read and an atomic on its line reach the bank arbiter in
  // one slot, at one of the delays.
  task automatic line_read_against_atomic();
    bit [47:0] signal;

    for (int delay = 3; delay <= 10; delay++) begin
      signal = line_address(0, 5, 'h0700 + delay) | 48'd8;
      push_beat_read(signal);
      drain("race slot warm-up");
      push_registration(delay, signal, COND_NE, model.word_value(signal));
      wait_gpu_idle();
      push_atomic(OP_ADD, signal, 64'd1);
      wait_cycles(delay);
      push_atomic(OP_ADD, signal, 64'd2);
      drain("race slot");
    end
  endtask

  // A second registration is woken on a line just after the first wake's
  // line read, so it takes a stash of its own.
  task automatic wake_after_line_read();
    bit [47:0] signal;
    int        stash_base;

    for (int delay = 1; delay <= 8; delay++) begin
      signal = line_address(1, 6, 'h0710 + delay) | 48'd16;
      push_beat_read(signal);
      drain("race second wake warm-up");
      push_registration(0, signal, COND_NE, model.word_value(signal));
      wait_gpu_idle();
      stash_base = stash_count;
      push_atomic(OP_ADD, signal, 64'd1);
      wait_cycles(delay);
      push_registration(1, signal, COND_NE, model.word_value(signal));
      push_atomic(OP_ADD, signal, 64'd1);
      drain("race second wake");
      if (stash_count - stash_base < 1 || stash_count - stash_base > 2)
        fail($sformatf("race: two wakes around a line read gave %0d stashes", stash_count - stash_base));
    end
  endtask

  // Forty wakes in bank 2 with stash_ready held low fill the egress, the
  // pending stashes and the bank's wake queue. Registrations that are met
  // at once are offered to the bank while its wake queue is full.
  task automatic full_wake_queue();
    bit [47:0] crowd[40];
    bit [47:0] bystander[4];
    int        stash_base;

    foreach (crowd[i])
      crowd[i] = line_address(2, 8 + i / 4, 'h0720 + i % 4) | 48'(i % 8 * 8);
    foreach (bystander[i])
      bystander[i] = line_address(2, 20 + i, 'h0728) | 48'(i * 8);
    foreach (crowd[i])
      push_beat_read(crowd[i]);
    foreach (bystander[i])
      push_beat_read(bystander[i]);
    drain("race crowd warm-up", 8000);
    foreach (crowd[i])
      push_registration(i % 16, crowd[i], COND_NE, model.word_value(crowd[i]));
    wait_gpu_idle(8000);

    stash_base = stash_count;
    stash_block = 1;
    foreach (crowd[i])
      push_atomic(OP_ADD, crowd[i], 64'd1);
    wait_cycles(150);
    foreach (bystander[i])
      push_registration(i, bystander[i], COND_NE, model.word_value(bystander[i]) + 64'd1);
    wait_cycles(150);
    stash_block = 0;
    drain("race crowd", 8000);
    if (stash_count - stash_base != 40)
      fail($sformatf("race: forty waits in one bank gave %0d stashes", stash_count - stash_base));
  endtask

  // Misses of all four banks are held at the memory and answered together,
  // with a due fill of another bank answered between the two beats of a
  // line. Held fills are needed because the banks' ARs leave two cycles
  // apart, which is as long as one line takes on R.
  task automatic interleaved_fills();
    int waited;

    memory.interleave = 1;
    for (int round = 0; round < 3; round++) begin
      memory.read_latency = 100000;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        push_atomic(OP_ADD, line_address(bank, 30 + round, 'h0740 + bank) | 48'(bank * 8), 64'd1);
        push_beat_read(line_address(bank, 40 + round, 'h0740 + bank));
      end
      waited = 0;
      while (memory.read_queue.size() < NUM_BANKS && waited < 200) begin
        @(tick);
        waited++;
      end
      if (memory.read_queue.size() < NUM_BANKS)
        fail($sformatf("race: %0d fills held at the memory, expected one of each bank", memory.read_queue.size()));
      for (int i = 0; i < memory.read_queue.size(); i++)
        memory.read_queue[i].due = memory.cycle;
      memory.read_latency = 3;
      drain("race interleaved fills");
    end
    memory.interleave = 0;
  endtask

  // ------------------------------------------------------------ run: race
  task automatic test_race();
    bit [47:0]  signal;
    bit [63:0]  start;
    int         core;
    int         offset;
    int         cond;
    int         stash_base;
    gpu_expect  entry;
    wait_record registration;
    line_record line;

    $display("CHECK  race: registration against a decrement on one signal, offsets -6 to +6, no wake lost");
    for (int sweep = 0; sweep < 2; sweep++)
      for (int delta = -6; delta <= 6; delta++) begin
        core = delta + 6;
        signal = line_address(3, 20 + sweep, 'h0300 + core) | 48'((core % 8) * 8);
        start = (sweep == 0) ? 64'd1 : 64'd0;
        cond = (sweep == 0) ? COND_EQ : COND_SLT;
        push_plain_write(signal, 3, {start, start}, '1);
        wait_gpu_idle();
        wait_cycles(12);
        stash_base = stash_count;
        if (delta >= 0) begin
          push_atomic(OP_ADD, signal, 64'hFFFF_FFFF_FFFF_FFFF);
          wait_cycles(delta);
          push_registration(core, signal, cond, 64'd0);
        end else begin
          push_registration(core, signal, cond, 64'd0);
          wait_cycles(-delta);
          push_atomic(OP_ADD, signal, 64'hFFFF_FFFF_FFFF_FFFF);
        end
        wait_gpu_idle();
        wait_cycles(40);
        entry = last_expect;
        registration = last_registration;
        line = model.get_line(signal[47:6]);
        offset = registration.accept_cycle - entry.accept_cycle;
        $display("INFO   condition %0d offset %0d: answer value %h met %0d, woken %0d, stashes %0d",
                 cond, offset, model.word_of(line.version[registration.k_min < 0 ? 0 : registration.k_min], registration.word),
                 registration.met, registration.woken, stash_count - stash_base);
        if (!registration.met && !registration.woken)
          fail($sformatf("lost wake: core %0d registered before the decrement at offset %0d and was never woken",
                         core, offset));
      end
    drain("race");

    $display("CHECK  race: line read against an atomic, wakes after a line read, full wake queue, interleaved fills, register pairs and resets");
    line_read_against_atomic();
    wake_after_line_read();
    full_wake_queue();
    interleaved_fills();
    for (int i = 0; i < 3; i++)
      register_pair_offered(REG_SCRATCH, REG_ID);
    register_read_in_reset(1);
    register_read_in_reset(0);
    drain("race registers");

    $display("CHECK  race: one core registered twice on a line, the first met, the second woken before both answers");
    second_registration_met();

    $display("CHECK  race: registration to a bank that takes a GPU request every cycle");
    registration_under_stream(0);
    registration_under_stream(1);
  endtask

  // ------------------------------------------------------------ registration under a GPU stream
  // The GPU reads one signal of bank 0 at one request a cycle, and a
  // registration to another line of bank 0 is offered during the stream.
  // It must be answered while the stream goes on, and the registration to
  // another bank behind it too.
  task automatic registration_under_stream(bit atomics);
    bit [47:0] polled;
    bit [47:0] waited;
    bit [47:0] other;
    int        offered;

    polled = line_address(0, 50 + atomics, 'h0500);
    waited = line_address(0, 52 + atomics, 'h0501);
    other  = line_address(NUM_BANKS - 1, 54 + atomics, 'h0502);
    push_read(polled, 4);
    push_read(waited, 4);
    push_read(other, 4);
    wait_gpu_idle();
    wait_cycles(12);
    for (int i = 0; i < 1500; i++)
      if (atomics)
        push_atomic(OP_ADD, polled, 64'hFFFF_FFFF_FFFF_FFFF);
      else
        push_read(polled, 4);
    wait_cycles(200);
    push_registration(5, waited | 48'd8, COND_UGE, 64'd0);
    push_registration(6, other, COND_UGE, 64'd0);
    offered = cycle;
    while ((registration_queue.size() > 0 || registration_busy || model.wait_outstanding() > 0)
           && (read_queue.size() > 0 || write_queue.size() > 0))
      @(tick);
    if (registration_queue.size() > 0 || registration_busy || model.wait_outstanding() > 0)
      fail($sformatf("registrations to banks 0 and %0d offered at cycle %0d not answered while the GPU sent %s to bank 0 at one a cycle",
                     NUM_BANKS - 1, offered, atomics ? "decrements" : "reads"));
    else
      $display("INFO   registration under a GPU stream of %s: answered %0d cycles after the offer",
               atomics ? "decrements" : "reads", cycle - offered);
    wait_gpu_idle(4000);
    drain("registration under a GPU stream");
  endtask

  // ------------------------------------------------------------ one core twice on a line
  // Core 3 registers twice on one line with the answers held: first a
  // condition that holds, answered met and not stored, then one that fails
  // and is stored. An atomic meets the second, and its stash reaches the
  // core before either answer.
  task automatic second_registration_met();
    bit [47:0] signal;
    int        stash_base;
    int        waited;

    signal = line_address(1, 40, 'h0A00);
    push_read(signal, 4);
    wait_gpu_idle();
    answer_ready_percent = 0;
    push_registration(3, signal | 48'd40, COND_UGE, 64'd0);
    push_registration(3, signal, COND_EQ, model.word_value(signal) + 64'd1);
    wait_cycles(20);
    stash_base = stash_count;
    push_atomic(OP_ADD, signal, 64'd1);
    waited = 0;
    while (stash_count == stash_base && waited < 200) begin
      @(tick);
      waited++;
    end
    if (stash_count == stash_base)
      fail("one core twice on a line: no stash for its stored registration");
    wait_cycles(10);
    answer_ready_percent = 100;
    wait_gpu_idle();
    drain("one core twice on a line");
  endtask

  // ------------------------------------------------------------ forward helpers
  // Three lines of one bank and half take every operation in turn, with reads
  // in between. shape 0 puts them in three sets, shape 1 in three ways of one
  // set.
  task automatic mixed_trio(int bank, int half, int shape);
    int        ops[9] = '{OP_ADD, OP_SWAP, OP_UMAX, OP_CLR, OP_SET, OP_SMIN, OP_COMPARE, OP_SMAX, OP_UMIN};
    bit [47:0] trio[3];
    bit [63:0] value[3];
    bit [63:0] operand;
    bit [63:0] swap;
    int        op;
    int        line;

    for (int i = 0; i < 3; i++)
      trio[i] = (shape == 0) ? line_address(bank, 16 + i, 'h0420 + half)
                             : line_address(bank, 19, 'h0422 + half * 3 + i);
    for (int i = 0; i < 3; i++)
      trio[i] = trio[i] | 48'(half * 32 + ((i + shape) % 4) * 8);
    foreach (trio[i])
      push_beat_read(trio[i]);
    wait_gpu_idle();
    foreach (trio[i])
      value[i] = model.word_value(trio[i]);

    for (int i = 0; i < 36; i++) begin
      line = i % 3;
      op = ops[(i + i / 9) % 9];
      operand = small_operand();
      swap = random.next64();
      if (op == OP_COMPARE && random.chance(50))
        operand = value[line];
      push_atomic(op, trio[line], operand, random.chance(50), swap);
      value[line] = model.alu(op, value[line], operand, swap);
      if (i % 4 == 3)
        push_beat_read(trio[(line + 1) % 3]);
      if (i % 7 == 6)
        push_plain_write(trio[(line + 2) % 3] ^ 48'd16, 4, {random.next64(), random.next64()}, 16'hFFFF);
    end
    wait_gpu_idle();
    foreach (trio[i])
      if (model.word_value(trio[i]) !== value[i])
        fail($sformatf("bench: mixed operations on %h, model %h against expectation %h",
                       trio[i], model.word_value(trio[i]), value[i]));
    foreach (trio[i]) begin
      push_beat_read(trio[i]);
      push_beat_read(trio[i] ^ 48'd16);
    end
    wait_gpu_idle();
  endtask

  // A waiter entry is cleared by its wake: a second write to the line must
  // wake nobody, and a later registration starts a fresh entry. Every way of
  // every set of every bank holds one such line.
  task automatic check_entry_clear();
    bit [47:0] lines[CACHE_LINES];
    int        stash_base;

    foreach (lines[i])
      lines[i] = line_address(i % NUM_BANKS, (i / NUM_BANKS) % 64, 'h0450 + i / (NUM_BANKS * 64)) |
                 48'((i / NUM_BANKS + i / (NUM_BANKS * 64)) % 8 * 8);
    foreach (lines[i])
      push_beat_read(lines[i]);
    drain("entry clear warm-up", 20000);

    foreach (lines[i])
      push_registration(i % 16, lines[i], COND_NE, model.word_value(lines[i]));
    wait_gpu_idle(8000);
    stash_base = stash_count;
    foreach (lines[i])
      push_atomic(OP_ADD, lines[i], 64'd1);
    drain("entry clear wakes", 8000);
    if (stash_count - stash_base != CACHE_LINES)
      fail($sformatf("%0d waits, one in every way, gave %0d stashes", CACHE_LINES, stash_count - stash_base));

    stash_base = stash_count;
    foreach (lines[i]) begin
      push_atomic(OP_SET, lines[i] ^ 48'd32, 64'h100, i % 2);
      push_atomic(OP_ADD, lines[i], 64'd1);
    end
    drain("entry clear second writes", 8000);
    if (stash_count != stash_base)
      fail($sformatf("writes after the wake of every entry gave %0d stashes, expected none", stash_count - stash_base));

    foreach (lines[i])
      push_registration((i + 5) % 16, lines[i], COND_UGE, model.word_value(lines[i]) + 2);
    wait_gpu_idle(8000);
    foreach (lines[i])
      push_atomic(OP_ADD, lines[i], 64'd1);
    wait_gpu_idle(8000);
    if (stash_count != stash_base)
      fail($sformatf("writes below the threshold of fresh entries gave %0d stashes", stash_count - stash_base));
    foreach (lines[i])
      push_atomic(OP_ADD, lines[i], 64'd1);
    drain("entry clear fresh entries", 8000);
    if (stash_count - stash_base != CACHE_LINES)
      fail($sformatf("fresh entries after a wake gave %0d stashes, expected %0d", stash_count - stash_base, CACHE_LINES));
  endtask

  // Registrations on eight lines of one bank arrive while atomics hit four
  // other lines of it, so the waiter table is read and written back to back.
  // Then the eight lines are written one a cycle, and the wakes all come
  // from this bank.
  task automatic bank_waiter_stream(int bank, int variant);
    bit [47:0] waited[8];
    bit [47:0] hot[4];
    int        stash_base;

    foreach (waited[i])
      waited[i] = line_address(bank, 24 + i % 4, 'h0460 + variant * 2 + i / 4) | 48'((i % 8) * 8);
    foreach (hot[i])
      hot[i] = line_address(bank, 28, 'h0468 + i) | 48'(((i + variant) % 8) * 8);
    foreach (waited[i])
      push_beat_read(waited[i]);
    foreach (hot[i])
      push_beat_read(hot[i]);
    drain("waiter stream warm-up");

    foreach (waited[i]) begin
      push_registration(i + (variant % 2) * 8, waited[i], i % 3 == 0 ? COND_UGE : COND_NE,
                        model.word_value(waited[i]) + (i % 3 == 0 ? 64'd1 : 64'd0));
      push_atomic(i % 2 == 0 ? OP_ADD : OP_SMIN, hot[i % 4], i % 2 == 0 ? 64'd3 : 64'h7FFF_FFFF_FFFF_FFFF, i % 3 == 1);
      if (i % 4 == 3)
        push_registration(i + (variant % 2) * 8 - 3, hot[i % 4], COND_EQ, 64'd0);
    end
    wait_gpu_idle();

    stash_base = stash_count;
    foreach (waited[i])
      push_atomic(OP_ADD, waited[i], 64'd1, i % 2);
    drain("waiter stream wakes");
    if (stash_count - stash_base < 8)
      fail($sformatf("bank %0d: eight waits woken one a cycle gave %0d stashes", bank, stash_count - stash_base));
  endtask

  // ------------------------------------------------------------ run: forward
  task automatic test_forward();
    bit [47:0] signal;
    bit [47:0] group[6];
    bit [63:0] value;
    bit [63:0] operand;
    int        ops[9] = '{OP_ADD, OP_SWAP, OP_UMAX, OP_CLR, OP_SET, OP_SMIN, OP_COMPARE, OP_SMAX, OP_UMIN};
    int        stash_base;
    gpu_expect accepted[$];

    $display("CHECK  forward: back-to-back atomics on one signal and on lines X, Y, Z of one bank and half");
    signal = line_address(1, 9, 'h0400) | 48'd24;
    push_beat_read(signal);
    drain("forward warm-up");

    // one signal, every operation, one a cycle
    value = model.word_value(signal);
    for (int i = 0; i < 27; i++) begin
      int op;
      op = ops[i % 9];
      operand = (op == OP_COMPARE) ? ((i % 2 == 0) ? value : value + 3) : 64'(i * 7 + 1);
      if (op == OP_SMIN || op == OP_CLR)
        operand = operand | 64'h8000_0000_0000_0100;
      push_atomic(op, signal, operand, 1, 64'(i + 100));
      value = model.alu(op, value, operand, 64'(i + 100));
    end
    accepted.delete();
    last_expect = null;
    while (write_queue.size() > 0 || write_busy) begin
      @(tick);
      if (last_expect != null && (accepted.size() == 0 || accepted[accepted.size() - 1] != last_expect))
        accepted.push_back(last_expect);
    end
    wait_gpu_idle();
    foreach (accepted[i])
      $display("INFO   atomic %0d on one signal: accepted at cycle %0d, B after %0d, R after %0d cycles", i,
               accepted[i].accept_cycle, accepted[i].first_b_cycle - accepted[i].accept_cycle,
               accepted[i].first_r_cycle - accepted[i].accept_cycle);
    for (int i = 1; i < accepted.size(); i++)
      if (accepted[i].accept_cycle != accepted[i - 1].accept_cycle + 1)
        fail($sformatf("atomic %0d on one signal accepted at cycle %0d, not right after cycle %0d",
                       i, accepted[i].accept_cycle, accepted[i - 1].accept_cycle));
    foreach (accepted[i])
      if (accepted[i].first_r_cycle - accepted[i].accept_cycle > 8 ||
          accepted[i].first_b_cycle - accepted[i].accept_cycle > 8)
        fail($sformatf("back-to-back atomic %0d on one signal answered %0d cycles after acceptance",
                       i, accepted[i].first_b_cycle - accepted[i].accept_cycle));
    if (model.word_value(signal) !== value)
      fail("forward chain: model and expectation disagree");

    // lines X, Y, Z in one bank and one half: three sets, then three ways of one set
    for (int i = 0; i < 3; i++) begin
      group[i] = line_address(2, 11 + i, 'h0410) | 48'd8;
      group[3 + i] = line_address(2, 14, 'h0411 + i) | 48'd16;
    end
    foreach (group[i])
      push_beat_read(group[i]);
    drain("forward warm-up");
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 30; i++)
        push_atomic(OP_ADD, group[round * 3 + i % 3], 64'(i + 1), i % 2 == 1);
      for (int i = 0; i < 6; i++)
        push_plain_write(group[round * 3 + i % 3] | 48'd32, 4, {random.next64(), random.next64()}, 16'hFFFF);
      wait_gpu_idle();
      foreach (group[i])
        push_beat_read(group[i]);
      wait_gpu_idle();
    end

    // the same for the waiter table
    stash_base = stash_count;
    for (int i = 0; i < 3; i++)
      push_registration(1 + i, group[i], COND_NE, model.word_value(group[i]));
    wait_gpu_idle();
    for (int i = 0; i < 3; i++)
      push_atomic(OP_ADD, group[i], 64'd1);
    drain("forward waiters");
    if (stash_count - stash_base != 3)
      fail($sformatf("three waits on X, Y, Z woken by back-to-back atomics gave %0d stashes", stash_count - stash_base));

    stash_base = stash_count;
    for (int i = 0; i < 3; i++) begin
      push_registration(4 + i, group[3 + i], COND_NE, model.word_value(group[3 + i]));
      push_atomic(OP_ADD, group[i], 64'd2);
    end
    wait_gpu_idle();
    for (int i = 0; i < 3; i++)
      push_atomic(OP_ADD, group[3 + i], 64'd1, 1);
    drain("forward waiters");
    if (stash_count - stash_base != 3)
      fail($sformatf("registrations between atomics on X, Y, Z gave %0d stashes, expected 3", stash_count - stash_base));

    // registrations racing atomics on the same lines
    for (int i = 0; i < 3; i++) begin
      push_registration(7 + i, group[i], COND_NE, model.word_value(group[i]));
      push_atomic(OP_ADD, group[i], 64'd1);
    end
    drain("forward race");

    // every operation on three lines of each bank and half
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int half = 0; half < 2; half++)
        for (int shape = 0; shape < 2; shape++)
          mixed_trio(bank, half, shape);
    drain("forward mixed");

    // waiter entries cleared by their wakes
    check_entry_clear();

    // waiter table traffic of one bank, then wakes of that bank alone
    for (int bank = 0; bank < NUM_BANKS; bank++)
      bank_waiter_stream(bank, 0);
    stash_ready_percent = 50;
    for (int bank = 0; bank < NUM_BANKS; bank++)
      bank_waiter_stream(bank, 1);
    stash_ready_percent = 100;
    drain("forward waiter streams");
  endtask

  // ------------------------------------------------------------ evict helpers
  // A miss is followed at once by a write that fails behind it and is
  // issued again after the fill. Reads of the same half of other lines
  // queue behind both, so they follow the reissued write back to back.
  task automatic requests_behind_miss(int bank, int half, int round);
    bit [47:0] resident[4];
    bit [47:0] near[4];
    bit [47:0] missing;
    bit [47:0] other;
    bit [47:0] offset;

    offset = 48'(half * 32);
    foreach (resident[i])
      resident[i] = line_address(bank, 40, 'h0560 + i) | offset | 48'(i * 8 % 32);
    foreach (near[i])
      near[i] = line_address(bank, 42, 'h0564 + i) | offset | 48'(i * 8 % 32);
    missing = line_address(bank, 40, 'h0570 + half * 8 + round) | offset;
    other = line_address(bank, 41, 'h0570 + half * 8 + round) | offset | 48'd8;
    if (round == 0) begin
      foreach (resident[i])
        push_beat_read(resident[i]);
      foreach (near[i])
        push_beat_read(near[i]);
      drain("miss queue warm-up");
    end

    push_atomic(round % 2 == 0 ? OP_ADD : OP_SMIN, missing, 64'd1, 1);
    case (round % 4)
      0:       push_atomic(OP_SWAP, resident[round % 4], random.next64(), 1);
      1:       push_plain_write(resident[round % 4], 4, {random.next64(), random.next64()}, 16'hFFFF);
      2:       push_atomic(OP_ADD, other, 64'd2);
      default: push_registration(10 + half, resident[round % 4], COND_NE, model.word_value(resident[round % 4]));
    endcase
    wait_cycles(3);
    foreach (near[i])
      push_beat_read(near[i] ^ 48'(i % 2 * 16));
    push_atomic(OP_ADD, near[round % 4], 64'd1);
    wait_gpu_idle();
    foreach (resident[i])
      push_beat_read(resident[i]);
    push_beat_read(missing);
    push_beat_read(other);
    push_atomic(OP_ADD, resident[round % 4], 64'd1);
    wait_gpu_idle();
  endtask

  // Every way of one set holds a waiter while more lines miss into the set,
  // so victims are woken spuriously and their line reads miss. The waiters
  // are registered again as the set turns over.
  task automatic crowded_set(int bank);
    bit [47:0] ways[4];
    bit [47:0] incoming;
    int        core;

    foreach (ways[i])
      ways[i] = line_address(bank, 52, 'h0580 + i) | 48'(i * 8);
    foreach (ways[i])
      push_beat_read(ways[i]);
    drain("crowded set warm-up");
    core = 0;
    for (int round = 0; round < 4; round++) begin
      foreach (ways[i])
        if (!model.line_waiting(ways[i][47:6])) begin
          while (model.core_waiting(core % 16))
            core++;
          push_registration(core % 16, ways[i], COND_NE, model.word_value(ways[i]));
          core++;
        end
      wait_gpu_idle();
      for (int i = 0; i < 3; i++) begin
        incoming = line_address(bank, 52, 'h0590 + round * 3 + i) | 48'(i * 16);
        push_beat_read(incoming);
        push_atomic(OP_ADD, ways[(round + i) % 4], 64'd1);
      end
      wait_gpu_idle();
    end
    drain("crowded set");
    foreach (ways[i])
      push_atomic(OP_ADD, ways[i], 64'd1);
    drain("crowded set end");
  endtask

  // ------------------------------------------------------------ run: evict
  task automatic test_evict();
    bit [47:0] lines_a[4];
    bit [47:0] lines_w[5];
    bit [47:0] target;
    bit [47:0] egress[7];
    int        stash_base;

    $display("CHECK  evict: dirty victims, hits during eviction, memory after writeback, waiters in every way, stash of an evicted line");
    for (int i = 0; i < 4; i++)
      lines_a[i] = line_address(1, 12, 'h0500 + i);

    // dirty lines, then misses in the same set with hits on the victims
    for (int i = 0; i < 4; i++) begin
      push_atomic(OP_ADD, lines_a[i] | 48'(i * 8), 64'(i + 1));
      push_plain_write(lines_a[i] | 48'd48, 4, {random.next64(), random.next64()}, 16'hFFFF);
    end
    wait_gpu_idle();
    push_read(line_address(1, 12, 'h0504));
    push_atomic(OP_ADD, lines_a[0], 64'd16, 1);
    push_atomic(OP_SET, lines_a[1] | 48'd8, 64'hF0, 1);
    push_read(line_address(1, 12, 'h0505));
    push_atomic(OP_SWAP, lines_a[2] | 48'd16, 64'h1234, 1);
    push_atomic(OP_ADD, lines_a[3] | 48'd24, 64'd3);
    push_read(line_address(1, 12, 'h0506));
    push_read(line_address(1, 12, 'h0507));
    for (int i = 0; i < 4; i++)
      push_atomic(OP_ADD, lines_a[i] | 48'(i * 8), 64'd1, 1);
    wait_gpu_idle();

    // eight clean misses turn the set over twice
    for (int i = 0; i < 8; i++)
      push_read(line_address(1, 12, 'h0508 + i));
    drain("evict set turnover");
    for (int i = 0; i < 4; i++)
      if (model.memory_read(lines_a[i][47:6]) !== model.line_value(lines_a[i][47:6]))
        fail($sformatf("memory holds a stale copy of evicted line %h after its writeback", lines_a[i]));
    csr_expect(REG_EVICT_COUNT, memory.writes_seen, "evict: dirty lines written back");
    csr_expect(REG_MISS_COUNT, memory.reads_seen, "evict: misses");
    for (int i = 0; i < 4; i++)
      push_atomic(OP_ADD, lines_a[i] | 48'(i * 8), 64'd0, 1);
    wait_gpu_idle();

    // every way of a set holds a waiter, then a fifth line misses
    for (int i = 0; i < 5; i++)
      lines_w[i] = line_address(1, 13, 'h0520 + i) | 48'(i * 8);
    for (int i = 0; i < 4; i++)
      push_beat_read(lines_w[i]);
    drain("evict waiters warm-up");
    for (int i = 0; i < 4; i++)
      push_registration(i, lines_w[i], COND_NE, model.word_value(lines_w[i]));
    wait_gpu_idle();
    stash_base = stash_count;
    push_beat_read(lines_w[4]);
    drain("evict waiter victim");
    $display("INFO   miss into a set with waiters in every way gave %0d stash", stash_count - stash_base);
    if (stash_count - stash_base != 1)
      fail($sformatf("miss into a set with waiters in every way gave %0d stashes, expected the victim's one",
                     stash_count - stash_base));
    for (int i = 0; i < 4; i++)
      push_atomic(OP_ADD, lines_w[i], 64'd1);
    drain("evict waiters");
    if (stash_count - stash_base != 4)
      fail($sformatf("four waiters in one set gave %0d stashes, expected 4", stash_count - stash_base));

    // a pending stash whose line is evicted before the line read issues
    target = line_address(2, 20, 'h0540) | 48'd16;
    for (int i = 0; i < 7; i++)
      egress[i] = line_address(i % NUM_BANKS, 30 + i / NUM_BANKS, 'h0540);
    push_beat_read(target);
    foreach (egress[i])
      push_beat_read(egress[i]);
    drain("evict stash warm-up");
    foreach (egress[i])
      push_registration(i, egress[i], COND_NE, model.word_value(egress[i]));
    push_registration(9, target, COND_NE, model.word_value(target));
    wait_gpu_idle();
    stash_block = 1;
    foreach (egress[i])
      push_atomic(OP_ADD, egress[i], 64'd1);
    wait_gpu_idle();
    wait_cycles(30);
    push_atomic(OP_ADD, target, 64'd1);
    wait_gpu_idle();
    wait_cycles(20);
    push_atomic(OP_ADD, target, 64'd2);
    push_atomic(OP_SWAP, target, 64'h0BAD_CAFE_0000_0001, 1);
    wait_gpu_idle();
    for (int i = 0; i < 8; i++)
      push_read(line_address(2, 20, 'h0541 + i));
    wait_gpu_idle();
    wait_cycles(40);
    if (model.memory_read(target[47:6]) !== model.line_value(target[47:6]))
      fail("line with a pending stash was not written back when the set turned over");
    stash_base = stash_count;
    watch_line = target[47:6];
    watch_count = 0;
    stash_block = 0;
    drain("evict stash");
    if (watch_count != 1)
      fail($sformatf("line evicted before its stash issued was stashed %0d times", watch_count));
    else if (watch_data !== model.line_value(target[47:6]))
      fail($sformatf("stash of a line evicted before issue carries %h, newest is %h",
                     watch_data, model.line_value(target[47:6])));
    $display("INFO   stash of the evicted line %h carried the newest value", target[47:6]);

    // requests queued behind a miss, in each bank and half
    for (int round = 0; round < 8; round++) begin
      memory.read_latency = 4 + round * 5;
      memory.write_latency = 4 + round * 5;
      for (int bank = 0; bank < NUM_BANKS; bank++)
        for (int half = 0; half < 2; half++)
          requests_behind_miss(bank, half, round);
    end
    memory.read_latency = 3;
    memory.write_latency = 3;
    drain("evict behind miss");

    // misses into a set with a waiter in every way
    memory.read_latency = 20;
    for (int bank = 0; bank < NUM_BANKS; bank++)
      crowded_set(bank);
    memory.read_latency = 3;
  endtask

  // ------------------------------------------------------------ backpressure helpers
  // Atomics to lines of one bank that alternate between the halves pass its
  // arbiter one a cycle, so their wakes arrive faster than the bank's two
  // line-read credits come back. Lines of other banks are woken in between.
  // With blocked set, the first group is woken with stash_ready low and the
  // second group as the egress frees.
  task automatic line_read_burst(int bank, int others, bit blocked, int round);
    bit [47:0] first[8];
    bit [47:0] second[8];
    bit [47:0] other[4];
    int        stash_base;
    int        expected;

    foreach (first[i]) begin
      first[i] = line_address(bank, 4 + i, 'h0640 + round) | 48'((i % 2) * 32 + (i / 2 % 4) * 8);
      second[i] = line_address(bank, 12 + i, 'h0640 + round) | 48'((i % 2) * 32 + (i / 2 % 4) * 8);
    end
    foreach (other[i])
      other[i] = line_address((bank + 1 + i % (NUM_BANKS - 1)) % NUM_BANKS, 20 + i, 'h0640 + round) | 48'(i * 8);
    foreach (first[i]) begin
      push_beat_read(first[i]);
      push_beat_read(second[i]);
    end
    for (int i = 0; i < others; i++)
      push_beat_read(other[i]);
    drain("line-read burst warm-up");

    foreach (first[i]) begin
      push_registration(i, first[i], COND_NE, model.word_value(first[i]));
      push_registration(8 + i, second[i], COND_NE, model.word_value(second[i]));
    end
    wait_gpu_idle();
    for (int i = 0; i < others; i++)
      push_registration(i, other[i], COND_NE, model.word_value(other[i]));
    wait_gpu_idle();

    stash_base = stash_count;
    expected = 16 + others;
    stash_block = blocked;
    foreach (first[i]) begin
      push_atomic(OP_ADD, first[i], 64'd1);
      if (i % 2 == 1 && i / 2 < others)
        push_atomic(OP_ADD, other[i / 2], 64'd1);
    end
    if (blocked) begin
      wait_gpu_idle();
      wait_cycles(30);
      stash_block = 0;
    end
    foreach (second[i])
      push_atomic(OP_ADD, second[i], 64'd1, i % 2);
    drain("line-read burst");
    if (stash_count - stash_base != expected)
      fail($sformatf("bank %0d line-read burst with %0d other lines, stash_ready held %0d: %0d stashes, expected %0d",
                     bank, others, blocked, stash_count - stash_base, expected));
  endtask

  // ------------------------------------------------------------ run: backpressure
  task automatic test_backpressure();
    bit [47:0] egress[7];
    bit [47:0] merged[4];
    bit [47:0] flood[32];
    bit [47:0] extra[48];
    bit [47:0] burst[16];
    bit [47:0] late;
    bit [31:0] wakes_before;
    bit [31:0] stashes_before;
    bit [31:0] wakes_after;
    bit [31:0] stashes_after;
    bit [31:0] status;
    int        stash_base;

    $display("CHECK  backpressure: stash_ready low with 7 slots and 16 entries full, merges, release, 16 registrations back to back");
    for (int i = 0; i < 7; i++)
      egress[i] = line_address(i % NUM_BANKS, 36 + i / NUM_BANKS, 'h0600);
    for (int i = 0; i < 4; i++)
      merged[i] = line_address(i, 41, 'h0600) | 48'd8;
    for (int i = 0; i < 32; i++)
      flood[i] = line_address(i % NUM_BANKS, 42 + i / NUM_BANKS, 'h0600) | 48'd16;
    foreach (egress[i])
      push_beat_read(egress[i]);
    foreach (merged[i])
      push_beat_read(merged[i]);
    foreach (flood[i])
      push_beat_read(flood[i]);
    drain("backpressure warm-up");
    foreach (egress[i])
      push_registration(i, egress[i], COND_NE, model.word_value(egress[i]));
    foreach (merged[i])
      push_registration(8 + i, merged[i], COND_NE, model.word_value(merged[i]));
    foreach (flood[i])
      push_registration(i % 16, flood[i], COND_UGE, model.word_value(flood[i]) + 1);
    wait_gpu_idle();
    csr_read(REG_WAKE_COUNT, wakes_before);
    csr_read(REG_STASH_COUNT, stashes_before);
    stash_base = stash_count;

    stash_block = 1;
    foreach (egress[i])
      push_atomic(OP_ADD, egress[i], 64'd1);
    wait_gpu_idle();
    wait_cycles(30);
    foreach (merged[i])
      push_atomic(OP_ADD, merged[i], 64'd1);
    wait_gpu_idle();
    wait_cycles(30);
    foreach (merged[i])
      push_registration(12 + i, merged[i], COND_NE, model.word_value(merged[i]));
    wait_gpu_idle();
    foreach (merged[i])
      push_atomic(OP_ADD, merged[i], 64'd1);
    wait_gpu_idle();
    wait_cycles(30);
    csr_read(REG_STATUS, status);
    $display("INFO   status with 4 pending entries: %h", status);
    if (status[12:8] != 5'd4 || status[19:16] != 4'd7)
      fail($sformatf("STATUS %h: expected 4 coalescer entries and 7 egress slots in use", status));

    foreach (flood[i])
      push_atomic(OP_ADD, flood[i], 64'd1);
    wait_cycles(150);
    csr_read(REG_STATUS, status);
    $display("INFO   status with the coalescer full: %h", status);
    if (status[12:8] != 5'd16 || status[19:16] != 4'd7)
      fail($sformatf("STATUS %h: expected 16 coalescer entries and 7 egress slots in use", status));
    if (stash_count != stash_base)
      fail("stash taken while stash_ready was low");
    if (!stash_valid)
      fail("stash_valid low with a full egress buffer");

    stash_block = 0;
    drain("backpressure release", 6000);
    csr_read(REG_WAKE_COUNT, wakes_after);
    csr_read(REG_STASH_COUNT, stashes_after);
    $display("INFO   %0d stashes after release, %0d wakes counted, %0d merged",
             stash_count - stash_base, wakes_after - wakes_before,
             (wakes_after - wakes_before) - (stashes_after - stashes_before));
    if (stash_count - stash_base != 43)
      fail($sformatf("%0d stashes after release, expected 43", stash_count - stash_base));
    if (stashes_after - stashes_before != 32'(stash_count - stash_base))
      fail($sformatf("STASH_COUNT grew by %0d, %0d stashes taken", stashes_after - stashes_before, stash_count - stash_base));
    if (wakes_after - wakes_before != 47)
      fail($sformatf("WAKE_COUNT grew by %0d, expected 47 (4 of them merged)", wakes_after - wakes_before));

    // toggling stash_ready with answers and responses held back too
    stash_ready_percent = 40;
    answer_ready_percent = 60;
    response_ready_percent = 70;
    for (int i = 0; i < 48; i++)
      extra[i] = line_address(i % NUM_BANKS, 43 + i / NUM_BANKS, 'h0600) | 48'd24;
    foreach (extra[i])
      push_registration(i % 16, extra[i], COND_NE, model.word_value(extra[i]));
    wait_gpu_idle();
    foreach (extra[i])
      push_atomic(OP_ADD, extra[i], 64'd1);
    drain("backpressure toggling", 6000);
    stash_ready_percent = 100;
    answer_ready_percent = 100;
    response_ready_percent = 100;

    // sixteen registrations back to back with answers taken at once
    for (int i = 0; i < 16; i++)
      burst[i] = line_address(i % NUM_BANKS, 56 + i / NUM_BANKS, 'h0610) | 48'd32;
    foreach (burst[i])
      push_beat_read(burst[i]);
    drain("backpressure burst warm-up");
    accept_log.delete();
    log_accepts = 1;
    foreach (burst[i])
      push_registration(i, burst[i], COND_NE, model.word_value(burst[i]));
    wait_gpu_idle();
    check_back_to_back("answers taken at once", 16);
    stash_base = stash_count;
    foreach (burst[i])
      push_atomic(OP_ADD, burst[i], 64'd1);
    drain("backpressure burst");
    if (stash_count - stash_base != 16)
      fail($sformatf("sixteen waits on sixteen lines gave %0d stashes", stash_count - stash_base));

    // answers held back: all sixteen credits are taken, then the port stops
    accept_log.delete();
    answer_ready_percent = 0;
    for (int i = 0; i < 20; i++)
      push_registration(i % 16, burst[i % 16], COND_EQ, model.word_value(burst[i % 16]));
    wait_cycles(60);
    $display("INFO   %0d registrations accepted with answers held back", accept_log.size());
    check_back_to_back("answers held back", 16);
    if (accept_log.size() != WAIT_OUTSTANDING)
      fail($sformatf("%0d registrations accepted with no answer taken, expected %0d", accept_log.size(),
                     WAIT_OUTSTANDING));
    answer_ready_percent = 100;
    wait_gpu_idle();
    log_accepts = 0;
    if (accept_log.size() != 20)
      fail($sformatf("%0d of 20 registrations accepted after the answers were released", accept_log.size()));
    drain("backpressure held answers");

    // one more wake meets a full egress buffer that frees at each offset
    late = line_address(1, 60, 'h0620) | 48'd40;
    push_beat_read(late);
    drain("backpressure late warm-up");
    for (int offset = 0; offset < 16; offset++) begin
      foreach (egress[i])
        push_registration(i, egress[i], COND_NE, model.word_value(egress[i]));
      push_registration(7, late, COND_NE, model.word_value(late));
      wait_gpu_idle();
      stash_base = stash_count;
      stash_block = 1;
      foreach (egress[i])
        push_atomic(OP_ADD, egress[i], 64'd1);
      wait_gpu_idle();
      wait_cycles(20);
      push_atomic(OP_ADD, late, 64'd1);
      wait_cycles(offset);
      stash_block = 0;
      drain("backpressure late wake");
      if (stash_count - stash_base != 8)
        fail($sformatf("egress freed %0d cycles after the last wake: %0d stashes, expected 8", offset,
                       stash_count - stash_base));
    end

    // wakes of one bank faster than its line-read credits return
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      line_read_burst(bank, 0, 0, bank * 4);
      line_read_burst(bank, 4, 0, bank * 4 + 1);
      line_read_burst(bank, 0, 1, bank * 4 + 2);
      line_read_burst(bank, 4, 1, bank * 4 + 3);
    end
  endtask

  function automatic void check_back_to_back(string where, int count);
    if (accept_log.size() < count) begin
      fail($sformatf("%s: %0d registrations accepted, %0d expected back to back", where, accept_log.size(), count));
      return;
    end
    for (int i = 1; i < count; i++)
      if (accept_log[i] != accept_log[i - 1] + 1) begin
        fail($sformatf("%s: registration %0d accepted at cycle %0d, %0d cycles after the one before", where, i,
                       accept_log[i], accept_log[i] - accept_log[i - 1]));
        return;
      end
  endfunction

  // ------------------------------------------------------------ reset helpers
  // The bench raises a reset just after an edge. rst_n is first sampled
  // high at the next clk edge, csr_rst_n at the next reg_clk edge, two clk
  // edges on. Three reg_clk periods end six clk edges after that one.
  function automatic void check_register_ready(string where, int release_cycle, int accept_cycle, bit register_reset);
    int first_high;
    first_high = release_cycle + (register_reset ? 2 : 1);
    if (accept_cycle <= release_cycle || accept_cycle > first_high + 6)
      fail($sformatf("%s: register access waiting at release taken at edge %0d, first edge out of reset %0d, bound %0d",
                     where, accept_cycle, first_high, first_high + 6));
  endfunction

  function automatic void check_ready_bound(string where, int release_cycle);
    if (ready_rise_cycle < 0 || ready_rise_cycle > release_cycle + 1 + 72)
      fail($sformatf("%s: GPU port ready at edge %0d, more than 72 cycles after the first edge out of reset (%0d)",
                     where, ready_rise_cycle, release_cycle + 1));
    if (wait_rise_cycle < 0 || wait_rise_cycle > release_cycle + 1 + 72)
      fail($sformatf("%s: wait port ready at edge %0d, more than 72 cycles after the first edge out of reset (%0d)",
                     where, wait_rise_cycle, release_cycle + 1));
  endfunction

  // kind 0 atomic, 1 plain write, 2 plain read, 3 read and write together
  function automatic void push_first_access(int kind, bit [47:0] signal, bit [47:0] other);
    case (kind % 4)
      0:       push_atomic(OP_ADD, signal, 64'd1, 1);
      1:       push_plain_write(signal, 3, {random.next64(), random.next64()}, 16'hFFFF);
      2:       push_beat_read(signal);
      default: begin
        push_beat_read(other);
        push_plain_write({signal[47:4], 4'd0} ^ 48'd32, 4, {random.next64(), random.next64()}, 16'hFFFF);
      end
    endcase
  endfunction

  // A register write waits at the port through the second half of a core
  // reset of exactly eight cycles, and a read of it follows at once. Each
  // kind of GPU request and a registration wait at the ports from release.
  task automatic core_reset_first_access(int kind, bit [47:0] signal, bit [47:0] other);
    string     names[4] = '{"atomic", "plain write", "plain read", "read and write"};
    bit [31:0] value;
    bit [1:0]  resp;
    bit        done;
    int        release_cycle;
    int        write_accept;
    int        read_accept;

    write_accept = -1;
    read_accept = -1;
    memory.read_latency = (kind == 2) ? 0 : 3;
    assert_core_reset();
    wait_cycles(4);
    fork
      begin
        csr_access(1, REG_SCRATCH, 32'h5C00_0000 | kind, 4'hF, value, resp, done);
        write_accept = csr_accept_cycle;
        csr_access(0, REG_SCRATCH, '0, '0, value, resp, done, 0, 1);
        read_accept = csr_accept_cycle;
        if (value !== (32'h5C00_0000 | kind))
          fail($sformatf("SCRATCH written across a core reset reads %h", value));
      end
    join_none
    wait_cycles(4);
    rst_n = 1;
    release_cycle = cycle;
    push_first_access(kind, signal, other);
    push_registration(13, other, COND_EQ, 64'd0);
    wait_ports_ready("reset_core first access");
    wait_gpu_idle();
    while (csr_busy)
      @(tick);
    $display("INFO   %s after a core reset: GPU ready at +%0d, register write taken at +%0d, read at +%0d",
             names[kind % 4], ready_rise_cycle - release_cycle - 1, write_accept - release_cycle - 1,
             read_accept - release_cycle - 1);
    check_first_access($sformatf("core reset, first access %s", names[kind % 4]));
    check_ready_bound("core reset", release_cycle);
    check_register_ready("core reset", release_cycle, write_accept, 0);
    memory.read_latency = 3;
  endtask

  // A counter read and a counter clear cross between the clocks. rst_n is
  // asserted for exactly eight cycles at each cycle from two before the
  // access is offered to after its response.
  task automatic core_reset_register_sweep();
    bit [31:0] count_before;
    bit [31:0] value;
    bit [31:0] after;
    bit [1:0]  resp;
    bit        done;
    bit [47:0] signal;

    signal = line_address(1, 58, 'h0A40) | 48'd16;
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 12; offset++) begin
        push_atomic(OP_ADD, signal, 64'd1);
        wait_gpu_idle();
        wait_cycles(4);
        csr_read(REG_ATOMIC_COUNT, count_before);
        done = 0;
        fork
          csr_access(kind == 1, kind == 1 ? REG_CTRL : REG_ATOMIC_COUNT, 32'h3, 4'h1, value, resp, done);
        join_none
        wait_cycles(offset);
        core_reset(8);
        while (csr_busy)
          @(tick);
        if (!done || resp !== RESP_OKAY)
          fail($sformatf("register %s with a core reset at offset %0d: done %0d resp %0d",
                         kind == 1 ? "clear" : "read", offset, done, resp));
        if (kind == 0 && value !== count_before)
          fail($sformatf("ATOMIC_COUNT read with a core reset at offset %0d gave %0d, %0d before", offset, value, count_before));
        if (kind == 1) begin
          csr_read(REG_ATOMIC_COUNT, after);
          if (after !== 32'd0)
            fail($sformatf("ATOMIC_COUNT %0d after a clear with a core reset at offset %0d", after, offset));
          csr_expect(REG_CTRL, 32'h1, "CTRL after a clear during a core reset");
        end
        wait_ports_ready("reset_core register sweep");
      end
  endtask

  // csr_rst_n is asserted just after a reg_clk edge and released after
  // exactly four reg_clk edges in reset.
  task automatic register_reset_minimum(output int release_cycle);
    csr_rst_n = 0;
    repeat (4)
      @(reg_tick);
    csr_rst_n = 1;
    release_cycle = cycle;
  endtask

  // Latency from push to acceptance of one GPU request and of one
  // registration, on ports that are otherwise idle.
  task automatic idle_latency(int push_cycle, output int gpu_latency, output int wait_latency);
    wait_gpu_idle();
    gpu_latency = first_accept - push_cycle;
    wait_latency = first_wait_accept - push_cycle;
  endtask

  function automatic void offer_idle_ports(int kind, bit [47:0] signal, bit [47:0] other);
    first_accept = -1;
    first_wait_accept = -1;
    push_first_access(kind % 3, signal, other);
    push_registration(14, other, COND_EQ, model.word_value(other) + 1);
  endfunction

  // A counter read and a counter clear, with csr_rst_n asserted at each
  // reg_clk edge of the transfer. At release a register read and a GPU
  // request and a registration wait at the ports.
  task automatic register_reset_sweep();
    bit [31:0] value;
    bit [1:0]  resp;
    bit        done;
    bit [31:0] first_value;
    bit [1:0]  first_resp;
    bit        first_done;
    bit [47:0] signal;
    bit [47:0] other;
    int        release_cycle;
    int        push_cycle;
    int        retired_base;
    int        gpu_latency;
    int        wait_latency;
    int        gpu_idle[3];
    int        wait_idle[3];

    signal = line_address(2, 57, 'h0A60) | 48'd8;
    other = line_address(3, 57, 'h0A60) | 48'd24;
    push_beat_read(signal);
    push_beat_read(other);
    drain("register reset sweep warm-up");
    for (int kind = 0; kind < 3; kind++) begin
      push_cycle = cycle;
      offer_idle_ports(kind, signal, other);
      idle_latency(push_cycle, gpu_idle[kind], wait_idle[kind]);
      push_atomic(OP_ADD, other, 64'd1);
      drain("register reset sweep idle");
    end

    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 6; offset++) begin
        csr_write(REG_SCRATCH, 32'h5CA0_0000 | offset);
        csr_write(REG_CTRL, 32'h0);
        done = 0;
        fork
          csr_access(kind == 1, kind == 1 ? REG_CTRL : REG_ATOMIC_COUNT, 32'h2, 4'h1, value, resp, done);
        join_none
        repeat (offset)
          @(reg_tick);
        register_reset_minimum(release_cycle);
        if (csr_busy)
          fail("bench: register access still open at the release of a register reset");
        fork
          csr_access(0, REG_CTRL, '0, '0, first_value, first_resp, first_done, 0, 1);
        join_none
        retired_base = model.retired_atomics;
        push_cycle = cycle;
        offer_idle_ports(offset, signal, other);
        idle_latency(push_cycle, gpu_latency, wait_latency);
        while (csr_busy)
          @(tick);
        check_register_ready("register reset", release_cycle, csr_accept_cycle, 1);
        if (!first_done || first_value !== 32'h1 || first_resp !== RESP_OKAY)
          fail($sformatf("first CTRL read after a register reset at offset %0d: done %0d value %h resp %0d",
                         offset, first_done, first_value, first_resp));
        if (gpu_latency != gpu_idle[offset % 3] || wait_latency != wait_idle[offset % 3])
          fail($sformatf("requests at the release of a register reset taken after %0d and %0d cycles, %0d and %0d when idle",
                         gpu_latency, wait_latency, gpu_idle[offset % 3], wait_idle[offset % 3]));
        push_atomic(OP_ADD, other, 64'd1);
        drain("register reset sweep");
        check_register_defaults($sformatf("after a register reset at reg_clk edge %0d of a %s", offset,
                                          kind == 1 ? "clear" : "counter read"));
        csr_expect(REG_ATOMIC_COUNT, 32'(model.retired_atomics - retired_base), "atomics counted after a register reset");
      end
  endtask

  // A fill and a writeback are held at the memory through a register reset
  // and answered in the first cycle after it.
  task automatic register_reset_memory();
    bit [47:0] dirty[4];
    int        release_cycle;

    foreach (dirty[i])
      dirty[i] = line_address(3, 59, 'h0A70 + i) | 48'(i * 8);
    foreach (dirty[i])
      push_atomic(OP_ADD, dirty[i], 64'd1);
    wait_gpu_idle();
    memory.read_latency = 100000;
    memory.write_latency = 100000;
    push_beat_read(line_address(3, 59, 'h0A74));
    wait_cycles(40);
    if (memory.read_queue.size() == 0 || memory.response_queue.size() == 0)
      fail($sformatf("bench: %0d fills and %0d writebacks held for the register reset",
                     memory.read_queue.size(), memory.response_queue.size()));
    @(reg_tick);
    register_reset_minimum(release_cycle);
    for (int i = 0; i < memory.read_queue.size(); i++)
      memory.read_queue[i].due = memory.cycle;
    for (int i = 0; i < memory.response_queue.size(); i++)
      memory.response_queue[i].due = memory.cycle;
    memory.read_latency = 3;
    memory.write_latency = 3;
    wait_gpu_idle();
    drain("register reset memory");
  endtask

  // Both resets at their minimum lengths. rst_n is low for exactly eight
  // cycles. csr_rst_n goes low just after a reg_clk edge and is released at
  // the first reg_clk edge at which it has been low for four edges of a
  // running reg_clk and rst_n has been high for four cycles. lead is the
  // number of cycles by which csr_rst_n goes first, negative when rst_n does.
  task automatic both_resets_at_minimum(int lead, output int core_release, output int csr_release,
                                        input int kind = -1, input bit [47:0] signal = '0,
                                        input bit [47:0] other = '0);
    int  step;
    int  core_at;
    int  csr_at;
    bit  csr_low;

    core_at = lead > 0 ? lead : 0;
    csr_at = lead > 0 ? 0 : -lead;
    csr_low = 0;
    step = 0;
    @(reg_tick);
    forever begin
      if (step == core_at)
        assert_core_reset();
      if (step == core_at + 8) begin
        rst_n = 1;
        core_release = cycle;
        if (kind >= 0) begin
          push_first_access(kind, signal, other);
          push_registration(15, other, COND_EQ, 64'd0);
        end
      end
      if (!csr_low && step >= csr_at && (step == 0 || seen_reg_edge)) begin
        csr_rst_n = 0;
        csr_low = 1;
      end else if (csr_low && rst_n && step > core_at + 8 && reset_high >= 4 && csr_edges_low >= 4 && seen_reg_edge) begin
        csr_rst_n = 1;
        csr_release = cycle;
        break;
      end
      @(tick);
      step++;
    end
  endtask

  // Both resets at their minimum lengths in both orders, asserted at each
  // cycle of a counter read and of a counter clear.
  task automatic both_resets_register_sweep();
    bit [31:0] value;
    bit [1:0]  resp;
    bit        done;
    bit [31:0] first_value;
    bit [1:0]  first_resp;
    bit        first_done;
    bit [47:0] signal;
    bit [47:0] other;
    int        core_release;
    int        csr_release;

    signal = line_address(0, 55, 'h0A80) | 48'd40;
    other = line_address(1, 55, 'h0A80) | 48'd48;
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 12; offset++) begin
        csr_write(REG_SCRATCH, 32'hB0C0_0000 | offset);
        csr_write(REG_CTRL, 32'h0);
        traffic_on = 1;
        wait_cycles(30);
        traffic_on = 0;
        done = 0;
        fork
          csr_access(kind == 1, kind == 1 ? REG_CTRL : REG_ATOMIC_COUNT, 32'h2, 4'h1, value, resp, done);
        join_none
        wait_cycles(offset);
        both_resets_at_minimum((offset % 2 == 0) ? 1 + offset / 4 : -(1 + offset / 4), core_release, csr_release,
                               offset % 4, signal, other);
        if (csr_busy)
          fail("bench: register access still open at the release of both resets");
        csr_access(0, REG_ID, '0, '0, first_value, first_resp, first_done, 0, 1);
        check_register_ready("both resets", csr_release, csr_accept_cycle, 1);
        if (!first_done || first_value !== ID_VALUE)
          fail($sformatf("first ID read after both resets: done %0d value %h", first_done, first_value));
        wait_ports_ready("both resets sweep");
        wait_gpu_idle();
        check_first_access($sformatf("both resets at offset %0d", offset));
        check_ready_bound("both resets", core_release);
        check_register_defaults($sformatf("after both resets at offset %0d of a %s", offset,
                                          kind == 1 ? "clear" : "counter read"));
        drain("both resets sweep");
      end
  endtask

  // ------------------------------------------------------------ run: reset_core
  task automatic test_reset_core();
    bit [47:0] voided[4];
    bit [47:0] queued[6];
    bit [31:0] counters_before[3];
    bit [31:0] counters_after[3];
    bit [31:0] status;
    int        release_cycle;
    int        status_cycle;

    $display("CHECK  reset_core: rst_n alone for 8 cycles in mid-traffic, first access when ready, waits voided");
    for (int i = 0; i < 4; i++)
      voided[i] = line_address(i, 60, 'h0A00) | 48'(i * 8);
    foreach (voided[i])
      push_beat_read(voided[i]);
    drain("reset_core warm-up");
    foreach (voided[i])
      push_registration(i, voided[i], COND_NE, model.word_value(voided[i]));
    wait_gpu_idle();

    for (int round = 0; round < 3; round++) begin
      memory.read_latency = (round == 1) ? 25 : 3;
      memory.write_latency = (round == 1) ? 25 : 3;
      traffic_on = 1;
      wait_cycles(60 + round * 90);
      traffic_on = 0;
      $display("INFO   round %0d: core reset at cycle %0d with %0d GPU requests and %0d memory reads outstanding",
               round, cycle, model.gpu_outstanding(), memory.read_queue.size());
      core_reset(8);
      release_cycle = cycle;

      // first accesses wait at the ports from the first cycle after release
      push_atomic(OP_ADD, voided[round], 64'd1, 1);
      push_beat_read(voided[3]);
      push_registration(12, voided[(round + 1) % 4], COND_EQ, 64'd0);
      wait_ports_ready("reset_core");
      wait_gpu_idle();
      $display("INFO   round %0d: ports ready %0d cycles after release, first atomic accepted at cycle %0d",
               round, ready_rise_cycle - release_cycle, last_expect.accept_cycle);
      check_first_access("core reset");

      // the registrations from before the reset must never wake
      foreach (voided[i])
        push_atomic(OP_ADD, voided[i], 64'd1);
      drain("reset_core after reset");
    end

    // core reset while one bank holds requests queued behind a slow miss
    memory.read_latency = 30;
    memory.write_latency = 30;
    for (int offset = 0; offset < 6; offset++) begin
      for (int i = 0; i < 6; i++)
        queued[i] = line_address(0, 62, 'h0A10 + offset * 8 + i) | 48'(i * 8);
      push_atomic(OP_ADD, queued[0], 64'd5, 1);
      for (int i = 1; i < 6; i++)
        if (i % 2 == 1)
          push_atomic(OP_SWAP, queued[i], 64'hDEAD_0000 + 64'(i), 1);
        else
          push_plain_write(queued[i], 4, {random.next64(), random.next64()}, 16'hFFFF);
      wait_cycles(4 + offset * 5);
      $display("INFO   queued reset %0d: core reset with %0d GPU requests outstanding", offset, model.gpu_outstanding());
      core_reset(8);
      wait_ports_ready("reset_core queued");
      foreach (queued[i])
        push_beat_read(queued[i]);
      wait_gpu_idle();
    end
    memory.read_latency = 3;
    memory.write_latency = 3;
    drain("reset_core queued");

    // counters keep their values through a core reset
    csr_read(REG_ATOMIC_COUNT, counters_before[0]);
    csr_read(REG_ACCESS_COUNT, counters_before[1]);
    csr_read(REG_GPU_ERRORS, counters_before[2]);
    assert_core_reset();
    fork
      csr_read(REG_SCRATCH, status);
    join_none
    wait_cycles(8);
    rst_n = 1;
    release_cycle = cycle;
    csr_read(REG_STATUS, status);
    status_cycle = cycle;
    $display("INFO   STATUS read %0d cycles after release: %h", status_cycle - release_cycle, status);
    wait_ports_ready("reset_core");
    if (status[0] !== 1'b1 && status_cycle < ready_rise_cycle - 4)
      fail($sformatf("STATUS %h during the tag sweep does not show the sweep", status));
    csr_read(REG_ATOMIC_COUNT, counters_after[0]);
    csr_read(REG_ACCESS_COUNT, counters_after[1]);
    csr_read(REG_GPU_ERRORS, counters_after[2]);
    for (int i = 0; i < 3; i++)
      if (counters_after[i] != counters_before[i])
        fail($sformatf("counter %0d changed across a core reset without traffic: %0d then %0d",
                       i, counters_before[i], counters_after[i]));
    csr_read(REG_STATUS, status);
    if (status[0] !== 1'b0)
      fail($sformatf("STATUS %h after the sweep still shows a reset", status));

    // each kind of first access after a core reset in mid traffic
    for (int kind = 0; kind < 4; kind++) begin
      traffic_on = 1;
      wait_cycles(50 + kind * 20);
      traffic_on = 0;
      core_reset_first_access(kind, line_address(kind, 61, 'h0A20) | 48'd8,
                              line_address((kind + 1) % NUM_BANKS, 61, 'h0A28) | 48'd16);
      drain("reset_core first access");
    end
    core_reset_register_sweep();

    traffic_on = 1;
    wait_cycles(300);
    traffic_on = 0;
    drain("reset_core end");
  endtask

  function automatic void check_first_access(string where);
    if (first_accept != ready_rise_cycle)
      fail($sformatf("%s: first GPU request accepted at cycle %0d, port ready from cycle %0d",
                     where, first_accept, ready_rise_cycle));
    if (first_wait_accept >= 0 && first_wait_accept != wait_rise_cycle)
      fail($sformatf("%s: first registration accepted at cycle %0d, wait port ready from cycle %0d",
                     where, first_wait_accept, wait_rise_cycle));
  endfunction

  // ------------------------------------------------------------ run: reset_csr
  task automatic check_register_defaults(string where);
    csr_expect(REG_SCRATCH, 32'h0, where);
    csr_expect(REG_CTRL, 32'h1, where);
    csr_expect(REG_ERROR_INFO, 32'h0, where);
    csr_expect(REG_ERROR_LO, 32'h0, where);
    csr_expect(REG_GPU_ERRORS, 32'h0, where);
    csr_expect(REG_ID, ID_VALUE, where);
    csr_expect(REG_CONFIG, CONFIG_VALUE, where);
  endtask

  task automatic test_reset_csr();
    bit [31:0] value;
    bit [1:0]  resp;
    bit        done;
    int        atomics_base;

    $display("CHECK  reset_csr: csr_rst_n alone for 4 reg_clk periods at each cycle of a register transfer");
    traffic_errors = 0;
    traffic_on = 1;
    push_write(line_address(1, 1, 1), 6'b010010, 3, '1, '1);
    wait_cycles(50);
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 8; offset++) begin
        csr_write(REG_SCRATCH, 32'hC0DE_0000 | offset);
        csr_write(REG_CTRL, 32'h0);
        @(reg_tick);
        fork
          csr_access(kind == 0, kind == 0 ? REG_SCRATCH : REG_ID, 32'h5555_AAAA, 4'hF, value, resp, done);
        join_none
        wait_cycles(2 + offset);
        atomics_base = model.retired_atomics;
        csr_rst_n = 0;
        wait_cycles(8);
        csr_rst_n = 1;
        while (csr_busy)
          @(tick);
        check_register_defaults($sformatf("after register reset at offset %0d of a %s",
                                          offset, kind == 0 ? "write" : "read"));
        csr_read(REG_ATOMIC_COUNT, value);
        if (value > 32'(model.atomics_ok - atomics_base))
          fail($sformatf("ATOMIC_COUNT %0d after a register reset, only %0d atomics were unanswered or accepted since",
                         value, model.atomics_ok - atomics_base));
        push_write(line_address(1, 1, 1), 6'b010010, 3, '1, '1);
        wait_cycles(20);
      end
    traffic_on = 0;
    drain("reset_csr");
    register_reset_sweep();
    register_reset_memory();
  endtask

  // ------------------------------------------------------------ run: reset_both
  task automatic test_reset_both();
    int gap;

    $display("CHECK  reset_both: both resets in both orders at minimum lengths, reg_clk_phase and defaults");
    for (int variant = 0; variant < 4; variant++) begin
      gap = 1 + variant;
      csr_write(REG_SCRATCH, 32'hB0B0_0000 | variant);
      csr_write(REG_CTRL, 32'h0);
      traffic_on = 1;
      wait_cycles(80 + variant);
      traffic_on = 0;
      if (variant % 2 == 0) begin
        csr_rst_n = 0;
        wait_cycles(gap);
        assert_core_reset();
        wait_cycles(8);
      end else begin
        assert_core_reset();
        wait_cycles(gap);
        csr_rst_n = 0;
        wait_cycles(8 - gap);
      end
      rst_n = 1;
      push_atomic(OP_ADD, line_address(2, 61, 'h0B00) | 48'(variant * 8), 64'd1, 1);
      wait_cycles(4);
      csr_rst_n = 1;
      $display("INFO   variant %0d: %s first, %0d cycles apart, csr_rst_n released 4 cycles after rst_n",
               variant, variant % 2 == 0 ? "csr_rst_n" : "rst_n", gap);
      csr_expect(REG_ID, ID_VALUE, "first register access after both resets");
      csr_expect(REG_ATOMIC_COUNT, 32'h0, "counter after both resets");
      check_register_defaults($sformatf("after both resets, variant %0d", variant));
      wait_ports_ready("reset_both");
      wait_gpu_idle();
      check_first_access("both resets");
    end
    both_resets_register_sweep();
    for (int round = 0; round < 3; round++)
      shift_then_resets(round);

    traffic_on = 1;
    wait_cycles(200);
    traffic_on = 0;
    drain("reset_both");
  endtask

  // Mode shift in the middle of traffic, then both resets in mode func at
  // their minimum lengths. Nothing is judged during the shift, and the block
  // must work again after the resets.
  task automatic shift_then_resets(int round);
    traffic_on = 1;
    wait_cycles(150 + 40 * round);
    traffic_on = 0;
    judging = 0;
    test_mode = 1;
    scan_en = 1;
    repeat (200 + 50 * round) begin
      @(posedge clk);
      #(0.1);
      scan_in = 16'(random.next64());
    end
    @(posedge clk);
    #(0.1);
    test_mode = 0;
    scan_en = 0;
    assert_core_reset();
    csr_rst_n = 0;
    repeat (8) @(posedge clk);
    #(0.1);
    rst_n = 1;
    repeat (4) @(posedge clk);
    #(0.1);
    csr_rst_n = 1;
    judging = 1;
    ready_rise_cycle = -1;
    wait_ports_ready("after a shift");
    wait_cycles(4);
    $display("INFO   shift round %0d: both resets after a shift in the middle of traffic", round);
    check_register_defaults($sformatf("after a shift, round %0d", round));
    traffic_on = 1;
    wait_cycles(300);
    traffic_on = 0;
    drain($sformatf("after a shift, round %0d", round));
  endtask

  // ------------------------------------------------------------ run: errors
  task automatic test_errors();
    bit [47:0]  signal;
    bit [47:0]  first_error;
    bit [7:0]   first_id;
    bit [47:0]  bad_line;
    bit [47:0]  late;
    bit [127:0] data;
    int         errors_before;

    $display("CHECK  errors: every GPU error case, memory read and write errors, counters and capture");
    signal = line_address(0, 33, 'h0700);
    for (int beat = 0; beat < 4; beat++)
      push_plain_write(signal | 48'(beat * 16), 4, {random.next64(), random.next64()}, 16'hFFFF);
    wait_gpu_idle();
    data = {random.next64(), random.next64()};
    errors_before = model.gpu_errors;

    first_error = signal | 48'd8;
    first_id = next_id;
    push_write(signal | 48'd8, 6'b010010, 3, data, '1);          // AtomicStore EOR
    push_write(signal, 6'b100010, 3, data, '1);                  // AtomicLoad EOR
    push_write(signal, 6'b011000, 3, data, '1);                  // AtomicStore big-endian
    push_write(signal, 6'b101000, 3, data, '1);                  // AtomicLoad big-endian
    push_write(signal, 6'b010000, 2, data, '1);                  // AtomicStore of 4 bytes
    push_write(signal, 6'b010011, 4, data, '1);                  // AtomicStore of 16 bytes
    push_write(signal | 48'd4, 6'b100110, 3, data, '1);          // AtomicLoad misaligned
    push_write(signal, 6'b110000, 2, data, '1);                  // AtomicSwap of 4 bytes
    push_write(signal, 6'b110001, 3, data, '1);                  // AtomicCompare of 8 bytes
    push_write(signal | 48'd4, 6'b110001, 4, data, '1);          // AtomicCompare misaligned
    push_write(signal, 6'b010000, 3, data, '1, 8'd1);            // AtomicStore burst of 2
    push_write(signal, 6'b110001, 4, data, '1, 8'd1);            // AtomicCompare burst of 2
    push_write(signal, 6'b000000, 4, data, '1, 8'd3);            // write burst of 4
    push_write(signal, 6'b000000, 5, data, '1);                  // write of 32 bytes
    push_write(signal | 48'd2, 6'b000000, 2, data, '1);          // write misaligned
    wait_gpu_idle();
    push_read(signal, 4, 8'd3);                                  // read burst of 4
    push_read(signal, 5);                                        // read of 32 bytes
    push_read(signal | 48'd8, 4);                                // read misaligned
    push_read(signal | 48'd1, 1);                                // read misaligned
    wait_gpu_idle();
    for (int beat = 0; beat < 4; beat++)
      push_read(signal | 48'(beat * 16), 4);
    wait_gpu_idle();
    if (model.gpu_errors - errors_before != 19)
      fail($sformatf("bench: %0d of 19 requests classed as errors", model.gpu_errors - errors_before));
    drain("errors");
    csr_expect(REG_GPU_ERRORS, model.gpu_errors, "GPU errors counted");
    csr_expect(REG_ERROR_LO, first_error[31:0], "first GPU error address");
    csr_expect(REG_ERROR_HI, {16'h0, first_error[47:32]}, "first GPU error address");
    csr_expect(REG_ERROR_INFO, {16'h0, first_id, 8'h01}, "first GPU error captured");

    // clear and capture again
    csr_write(REG_ERROR_INFO, 32'h0);
    csr_expect(REG_ERROR_INFO, {16'h0, first_id, 8'h01}, "ERROR_INFO after writing 0");
    csr_write(REG_ERROR_INFO, 32'h1);
    csr_expect_bit(REG_ERROR_INFO, 0, 1'b0, "ERROR_INFO valid after clearing");
    late = line_address(3, 2, 32'h1234_5678) | 48'd4;
    first_id = next_id;
    push_read(late, 3);
    wait_gpu_idle();
    push_write(signal, 6'b010010, 3, data, '1);
    wait_gpu_idle();
    wait_cycles(20);
    csr_expect(REG_ERROR_LO, late[31:0], "re-armed GPU error address");
    csr_expect(REG_ERROR_HI, {16'h0, late[47:32]}, "re-armed GPU error address");
    csr_expect(REG_ERROR_INFO, {16'h0, first_id, 8'h01}, "re-armed GPU error captured");
    csr_write(REG_ERROR_INFO, 32'h1);

    // memory read error on a fill: the data is used and the error captured
    bad_line = line_address(NUM_BANKS - 1, 34, 32'h7000_0001);
    memory.read_error_line = bad_line[47:6];
    memory.read_error_armed = 1;
    push_read(bad_line | 48'd32, 4);
    wait_gpu_idle();
    drain("errors memory read");
    csr_expect(REG_MEM_ERRORS, 32'd1, "memory read error counted");
    csr_expect(REG_ERROR_LO, bad_line[31:0], "memory read error address");
    csr_expect(REG_ERROR_HI, {16'h0, bad_line[47:32]}, "memory read error address");
    csr_expect(REG_ERROR_INFO, {16'h0, 8'(NUM_BANKS - 1), 8'h03}, "memory read error captured");
    csr_write(REG_ERROR_INFO, 32'h1);

    // both beats of one fill fail: one transfer, counted once
    bad_line = line_address(NUM_BANKS - 1, 36, 32'h7000_0003);
    memory.read_error_line = bad_line[47:6];
    memory.read_error_both = 1;
    memory.read_error_armed = 1;
    push_read(bad_line, 4);
    wait_gpu_idle();
    drain("errors memory read, both beats");
    memory.read_error_both = 0;
    csr_expect(REG_MEM_ERRORS, 32'd2, "memory read error on both beats of a fill counted once");
    csr_expect(REG_ERROR_LO, bad_line[31:0], "memory read error address, both beats");
    csr_expect(REG_ERROR_INFO, {16'h0, 8'(NUM_BANKS - 1), 8'h03}, "memory read error captured, both beats");
    csr_write(REG_ERROR_INFO, 32'h1);

    // memory write error on an eviction
    bad_line = line_address(NUM_BANKS - 1, 35, 32'h7000_0002);
    push_atomic(OP_ADD, bad_line, 64'd9);
    wait_gpu_idle();
    memory.write_error_line = bad_line[47:6];
    memory.write_error_armed = 1;
    for (int i = 0; i < 8; i++)
      push_read(line_address(NUM_BANKS - 1, 35, 32'h7000_0010 + i));
    drain("errors memory write");
    if (memory.write_error_armed)
      fail("dirty line was not written back, write error not injected");
    csr_expect(REG_MEM_ERRORS, 32'd3, "memory write error counted");
    csr_expect(REG_ERROR_LO, bad_line[31:0], "memory write error address");
    csr_expect(REG_ERROR_HI, {16'h0, bad_line[47:32]}, "memory write error address");
    csr_expect(REG_ERROR_INFO, {16'h0, 8'(NUM_BANKS - 1), 8'h03}, "memory write error captured");
    csr_expect(REG_GPU_ERRORS, model.gpu_errors, "GPU errors unchanged by memory errors");
    push_atomic(OP_ADD, bad_line, 64'd0, 1);
    wait_gpu_idle();
  endtask

  // ------------------------------------------------------------ run: random
  // Each seed is one round from a clean start. Between rounds both resets
  // are applied at their minimum lengths, which also clears the counters.
  task automatic test_random();
    int target;
    int seeds;
    int core_release;
    int csr_release;
    int atomics_base;
    int accesses_base;
    int errors_base;
    int stashes_base;
    int writes_base;

    target = 3000;
    seeds = 4;
    void'($value$plusargs("seeds=%d", seeds));
    $display("CHECK  random: %0d mixed requests for each of seeds %0d to %0d, waits, back-pressure and misses against the model",
             target, seed, seed + seeds - 1);
    memory.latency_spread = 6;
    memory.ready_random = 1;
    traffic_tags = 7;
    traffic_sets = 3;
    traffic_words = 2;
    for (int round = 0; round < seeds; round++) begin
      if (round > 0) begin
        both_resets_at_minimum(2, core_release, csr_release);
        wait_ports_ready("random round");
        random = new(64'(seed + round) * 64'h1000_0001 + 64'(test_name.len()));
        memory.random = new(64'(seed + round) + 64'h77);
        $display("INFO   seed %0d from cycle %0d", seed + round, cycle);
      end
      atomics_base = model.atomics_ok;
      accesses_base = model.accesses_ok;
      errors_base = model.gpu_errors;
      stashes_base = stash_count;
      writes_base = memory.writes_seen;
      traffic_requests = 0;
      response_ready_percent = 75;
      answer_ready_percent = 70;
      stash_ready_percent = 70;
      traffic_on = 1;
      while (traffic_requests < target) begin
        @(tick);
        stash_block = (cycle % 700) < 60;
      end
      traffic_on = 0;
      stash_block = 0;
      drain("random", 8000);
      csr_expect(REG_ATOMIC_COUNT, 32'(model.atomics_ok - atomics_base), "random atomics counted");
      csr_expect(REG_ACCESS_COUNT, 32'(model.accesses_ok - accesses_base), "random accesses counted");
      csr_expect(REG_GPU_ERRORS, 32'(model.gpu_errors - errors_base), "random GPU errors counted");
      csr_expect(REG_STASH_COUNT, 32'(stash_count - stashes_base), "random stashes counted");
      csr_expect(REG_EVICT_COUNT, 32'(memory.writes_seen - writes_base), "random evictions counted");
      $display("INFO   seed %0d: %0d atomics, %0d accesses, %0d errors, %0d stashes, %0d writebacks", seed + round,
               model.atomics_ok - atomics_base, model.accesses_ok - accesses_base, model.gpu_errors - errors_base,
               stash_count - stashes_base, memory.writes_seen - writes_base);
    end
  endtask

  // ------------------------------------------------------------ run: registers
  task automatic csr_expect_response(bit write, bit [11:0] addr, bit [1:0] expected_resp, bit [31:0] expected_data);
    bit [31:0] value;
    bit [1:0]  resp;
    bit        done;
    csr_access(write, addr, 32'hFFFF_FFFF, 4'hF, value, resp, done);
    if (!done || resp !== expected_resp || (!write && value !== expected_data))
      fail($sformatf("register %s of %03h: expected resp %0d data %h, seen resp %0d data %h",
                     write ? "write" : "read", addr, expected_resp, expected_data, resp, value));
  endtask

  task automatic small_traffic(bit [47:0] signal);
    push_atomic(OP_ADD, signal, 64'd1);
    push_atomic(OP_SET, signal, 64'h10, 1);
    push_beat_read(signal);
    wait_gpu_idle();
    push_registration(3, signal, COND_NE, model.word_value(signal));
    wait_gpu_idle();
    push_atomic(OP_ADD, signal, 64'd1);
    drain("registers traffic");
  endtask

  task automatic test_registers();
    bit [11:0] read_only[13] = '{REG_ID, REG_CONFIG, REG_STATUS, REG_ATOMIC_COUNT, REG_ACCESS_COUNT,
                                 REG_WAKE_COUNT, REG_STASH_COUNT, REG_MISS_COUNT, REG_EVICT_COUNT,
                                 REG_GPU_ERRORS, REG_MEM_ERRORS, REG_ERROR_LO, REG_ERROR_HI};
    bit [31:0] defaults[13];
    bit [11:0] unmapped[8] = '{12'h014, 12'h018, 12'h01C, 12'h04C, 12'h080, 12'h100, 12'h800, 12'hFFC};
    bit [31:0] value;
    bit [31:0] fills;
    bit [47:0] signal;

    $display("CHECK  registers: reset values, access types, strobes, counters and unmapped offsets");
    defaults = '{ID_VALUE, CONFIG_VALUE, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    foreach (read_only[i])
      csr_expect(read_only[i], defaults[i], "reset value");
    csr_expect(REG_CTRL, 32'h1, "reset value");
    csr_expect(REG_SCRATCH, 32'h0, "reset value");
    csr_expect(REG_ERROR_INFO, 32'h0, "reset value");

    // read-only registers ignore writes
    foreach (read_only[i])
      csr_expect_response(1, read_only[i], RESP_OKAY, 0);
    foreach (read_only[i])
      csr_expect(read_only[i], defaults[i], "read-only after write");

    // strobes on the read-write registers
    csr_write(REG_SCRATCH, 32'hFFFF_FFFF);
    csr_expect(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH write");
    csr_write(REG_SCRATCH, 32'h1234_5678, 4'b0101);
    csr_expect(REG_SCRATCH, 32'hFF34_FF78, "SCRATCH strobes 0101");
    csr_write(REG_SCRATCH, 32'h0000_0000, 4'b1010);
    csr_expect(REG_SCRATCH, 32'h0034_0078, "SCRATCH strobes 1010");
    csr_write(REG_SCRATCH, 32'hAAAA_AAAA, 4'b0000);
    csr_expect(REG_SCRATCH, 32'h0034_0078, "SCRATCH strobes 0000");
    csr_write(REG_CTRL, 32'h0, 4'b0000);
    csr_expect(REG_CTRL, 32'h1, "CTRL strobes 0000");

    // counting disabled, then enabled, then cleared
    signal = line_address(1, 7, 'h0C00) | 48'd8;
    csr_write(REG_CTRL, 32'h0);
    csr_expect(REG_CTRL, 32'h0, "CTRL count disabled");
    small_traffic(signal);
    for (int i = 3; i < 11; i++)
      csr_expect(read_only[i], 32'h0, "counter with counting disabled");
    csr_write(REG_CTRL, 32'h1);
    fills = memory.reads_seen;
    small_traffic(signal);
    csr_expect(REG_ATOMIC_COUNT, 32'd3, "ATOMIC_COUNT");
    csr_expect(REG_ACCESS_COUNT, 32'd1, "ACCESS_COUNT");
    csr_expect(REG_WAKE_COUNT, 32'd1, "WAKE_COUNT");
    csr_expect(REG_STASH_COUNT, 32'd1, "STASH_COUNT");
    csr_expect(REG_MISS_COUNT, memory.reads_seen - fills, "MISS_COUNT");
    push_write(signal, 6'b010010, 3, '1, '1);
    wait_gpu_idle();
    wait_cycles(20);
    csr_expect(REG_GPU_ERRORS, 32'd1, "GPU_ERROR_COUNT");
    csr_write(REG_CTRL, 32'h3);
    csr_expect(REG_CTRL, 32'h1, "CTRL after counter clear");
    for (int i = 3; i < 11; i++)
      csr_expect(read_only[i], 32'h0, "counter after clear");

    // error capture is write-one-to-clear
    csr_expect(REG_ERROR_INFO, {16'h0, next_id - 8'd1, 8'h01}, "ERROR_INFO capture");
    csr_write(REG_ERROR_INFO, 32'hFFFF_FFFE);
    csr_expect(REG_ERROR_INFO, {16'h0, next_id - 8'd1, 8'h01}, "ERROR_INFO after writing 0 to bit 0");
    csr_write(REG_ERROR_INFO, 32'h1);
    csr_expect_bit(REG_ERROR_INFO, 0, 1'b0, "ERROR_INFO valid cleared");

    // unmapped offsets
    foreach (unmapped[i]) begin
      csr_expect_response(0, unmapped[i], RESP_SLVERR, 32'h0);
      csr_expect_response(1, unmapped[i], RESP_SLVERR, 32'h0);
    end
    csr_expect(REG_SCRATCH, 32'h0034_0078, "SCRATCH after unmapped writes");
    csr_expect(REG_CTRL, 32'h1, "CTRL after unmapped writes");

    // a response held until taken
    begin
      bit [1:0] resp;
      bit       done;
      csr_access(0, REG_ID, 32'h0, 4'h0, value, resp, done, 3);
      if (value !== ID_VALUE || resp !== RESP_OKAY)
        fail($sformatf("delayed read of ID gave %h resp %0d", value, resp));
      csr_access(1, REG_SCRATCH, 32'h0BAD_F00D, 4'hF, value, resp, done, 3);
      csr_expect(REG_SCRATCH, 32'h0BAD_F00D, "SCRATCH after a held write response");
    end
  endtask

  // ------------------------------------------------------------ wake place helpers
  // Lines of one attempt. Bank 0 set 10 is the crowded set, and the lines of
  // banks 1 to 3 lie in sets of their own, so no miss evicts another line.
  localparam int CROWDED_SET = 10;
  localparam int STOP_CYCLES = 600;

  function automatic bit [47:0] other_bank_line(int index, int first_set, int tag);
    return line_address(1 + index % 3, first_set + index / 3, tag) | 48'(index % 8 * 8);
  endfunction

  // Registers at the ports of a stopped attempt, with the GPU request that
  // waits longest, which is the miss of the stuck bank.
  task automatic report_wake_stop(int last_bank, int offset, int owed, int silent, int stash_base_count,
                                  bit [31:0] wakes_before, bit [31:0] stashes_before);
    bit [31:0] status;
    bit [31:0] wakes;
    bit [31:0] stashes;
    gpu_expect oldest;

    csr_read(REG_STATUS, status);
    csr_read(REG_WAKE_COUNT, wakes);
    csr_read(REG_STASH_COUNT, stashes);
    if (model.gpu_queue.size() == 0) begin
      fail($sformatf("wake place attempt, last wake from bank %0d, offset %0d: no stash for %0d cycles with %0d owed, no GPU request outstanding, STATUS %h",
                     last_bank, offset, silent, owed, status));
      return;
    end
    oldest = model.gpu_queue[0];
    fail($sformatf("wake place deadlock, last wake from bank %0d, offset %0d: bank %0d stuck on its miss of line %h (set %0d, atomic accepted at cycle %0d, no response for %0d cycles); no stash for %0d cycles with %0d of %0d stashes owed; coalescer entries %0d of 16, egress slots in use %0d of 7; WAKE_COUNT +%0d, STASH_COUNT +%0d",
                   last_bank, offset, bank_of(oldest.addr), oldest.addr[47:6],
                   int'(oldest.addr[6 + BANK_BITS +: SET_BITS]), oldest.accept_cycle, cycle - oldest.accept_cycle,
                   silent, owed, stash_count - stash_base_count + owed, status[12:8], status[19:16],
                   wakes - wakes_before, stashes - stashes_before));
  endtask

  // One attempt at the cycle. last_bank gives the last wake taken before the
  // coalescer fills, which leaves the wake arbiter's priority just above that
  // bank. offset is the cycle at which stash_ready rises, counted from the
  // acceptance of the atomic that misses into the crowded set, and a negative
  // offset raises it that many cycles before the atomic is sent.
  task automatic wake_place_attempt(int last_bank, int offset, int round, output bit stuck);
    bit [47:0] crowded[5];
    bit [47:0] egress[7];
    bit [47:0] blocked;
    bit [47:0] table_lines[11];
    bit [47:0] last_line;
    bit [47:0] queued[4];
    bit [47:0] backlog[6];
    bit [47:0] all_lines[$];
    bit [31:0] status;
    bit [31:0] wakes_before;
    bit [31:0] stashes_before;
    int        tag;
    int        expected;
    int        stash_base;
    int        accepted;
    int        silent;
    int        seen;

    // lines
    tag = 'h0C00 + round;
    foreach (crowded[i])
      crowded[i] = line_address(0, CROWDED_SET, tag + i * 'h40) | 48'(i * 8);
    blocked = line_address(0, 11, tag) | 48'd8;
    last_line = line_address(last_bank, 12, tag) | 48'd16;
    foreach (queued[i])
      queued[i] = line_address(0, 13 + i, tag) | 48'(i * 8);
    foreach (egress[i])
      egress[i] = other_bank_line(i, 20, tag);
    foreach (table_lines[i])
      table_lines[i] = other_bank_line(i, 24, tag);
    foreach (backlog[i])
      backlog[i] = other_bank_line(i, 30, tag);
    for (int i = 0; i < 4; i++)
      all_lines.push_back(crowded[i]);
    all_lines.push_back(blocked);
    all_lines.push_back(last_line);
    foreach (queued[i])
      all_lines.push_back(queued[i]);
    foreach (egress[i])
      all_lines.push_back(egress[i]);
    foreach (table_lines[i])
      all_lines.push_back(table_lines[i]);
    foreach (backlog[i])
      all_lines.push_back(backlog[i]);

    // every line cached and waited on
    foreach (all_lines[i])
      push_beat_read(all_lines[i]);
    drain("wake place warm-up");
    foreach (all_lines[i])
      push_registration(i % 16, all_lines[i], COND_NE, model.word_value(all_lines[i]));
    wait_gpu_idle();
    csr_read(REG_WAKE_COUNT, wakes_before);
    csr_read(REG_STASH_COUNT, stashes_before);
    stash_base = stash_count;

    // egress full
    stash_block = 1;
    foreach (egress[i])
      push_atomic(OP_ADD, egress[i], 64'd1);
    wait_gpu_idle();
    wait_cycles(30);

    // oldest entries read the crowded set, then its ways are waited on again
    for (int i = 0; i < 3; i++)
      push_atomic(OP_ADD, crowded[i], 64'd1);
    push_atomic(OP_ADD, blocked, 64'd1);
    wait_gpu_idle();
    wait_cycles(20);
    for (int i = 0; i < 4; i++)
      push_registration(4 + i, crowded[i], COND_NE, model.word_value(crowded[i]));
    wait_gpu_idle();

    // coalescer full, the last wake from last_bank
    foreach (table_lines[i])
      push_atomic(OP_ADD, table_lines[i], 64'd1);
    wait_gpu_idle();
    wait_cycles(30);
    push_atomic(OP_ADD, last_line, 64'd1);
    wait_gpu_idle();
    wait_cycles(20);

    // wakes held in front of the full coalescer
    foreach (queued[i])
      push_atomic(OP_ADD, queued[i], 64'd1);
    wait_gpu_idle();
    foreach (backlog[i])
      push_atomic(OP_ADD, backlog[i], 64'd1);
    wait_gpu_idle();
    wait_cycles(20);
    csr_read(REG_STATUS, status);
    if (status[12:8] != 5'd16 || status[19:16] != 4'd7)
      fail($sformatf("wake place attempt, last wake from bank %0d, offset %0d: STATUS %h before the miss, expected 16 coalescer entries and 7 egress slots in use",
                     last_bank, offset, status));

    // the miss into the crowded set and the release of stash_ready
    expected = 7 + 4 + 11 + 1 + 4 + 6 + 1;
    if (offset < 0) begin
      stash_block = 0;
      wait_cycles(-offset);
      push_atomic(OP_ADD, crowded[4], 64'd1, 1);
    end else begin
      accepted = atomic_accepts;
      push_atomic(OP_ADD, crowded[4], 64'd1, 1);
      while (atomic_accepts == accepted)
        @(tick);
      wait_cycles(offset);
      stash_block = 0;
    end

    // every stash, or a silence that marks the stop
    silent = 0;
    seen = stash_count;
    while (stash_count - stash_base < expected && silent < STOP_CYCLES) begin
      @(tick);
      if (stash_count != seen) begin
        seen = stash_count;
        silent = 0;
      end else begin
        silent++;
      end
    end
    stuck = stash_count - stash_base < expected;
    if (stuck) begin
      report_wake_stop(last_bank, offset, expected - (stash_count - stash_base), silent, stash_base,
                       wakes_before, stashes_before);
    end else begin
      drain($sformatf("wake place attempt, last wake from bank %0d, offset %0d", last_bank, offset));
      if (stash_count - stash_base != expected)
        fail($sformatf("wake place attempt, last wake from bank %0d, offset %0d: %0d stashes, expected %0d",
                       last_bank, offset, stash_count - stash_base, expected));
    end
    $display("INFO   wake place attempt, last wake from bank %0d, offset %3d: %0d of %0d stashes, %s",
             last_bank, offset, stash_count - stash_base, expected, stuck ? "stopped" : "drained");

    // a fresh start for the next attempt
    core_reset(8);
    wait_ports_ready("wake place attempt");
    wait_cycles(4);
  endtask

  // ------------------------------------------------------------ run: wake_place_deadlock
  // The sweep stopped in the attempts with the last wake from bank 0, which
  // the backpressure run repeats after its own steps.
  task automatic test_wake_place_deadlock(int first_bank = 0, int final_bank = NUM_BANKS - 1);
    int offsets[8] = '{-6, -2, 0, 2, 4, 8, 16, 48};
    int round;
    int stops;
    bit stuck;

    $display("CHECK  wake_place_deadlock: crowded-set miss behind a full coalescer, last wake from banks %0d to %0d, every release offset",
             first_bank, final_bank);
    round = 0;
    stops = 0;
    for (int last_bank = first_bank; last_bank <= final_bank; last_bank++)
      foreach (offsets[i]) begin
        wake_place_attempt(last_bank, offsets[i], round, stuck);
        round++;
        if (stuck)
          stops++;
      end
    $display("INFO   wake_place_deadlock: %0d of %0d attempts stopped", stops, round);
  endtask

  // ------------------------------------------------------------ main
  initial begin
    model = new;
    memory.model = model;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(64'(seed) * 64'h1000_0001 + 64'(test_name.len()));
    memory.random = new(64'(seed) + 64'h77);
    $display("INFO   test %s seed %0d", test_name, seed);
    initial_reset();
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "race":         test_race();
      "forward":      test_forward();
      "evict":        test_evict();
      "backpressure": begin
        test_backpressure();
        core_reset(8);
        wait_ports_ready("wake place sweep");
        test_wake_place_deadlock(0, 0);
      end
      "reset_core":   test_reset_core();
      "reset_csr":    test_reset_csr();
      "reset_both":   test_reset_both();
      "errors":       test_errors();
      "random":       test_random();
      "registers":    test_registers();
      "wake_place_deadlock": test_wake_place_deadlock();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    model.check_lost_wakes();
    finish_run();
  end

  // ------------------------------------------------------------ watchdog
  initial begin
    int limit;
    limit = 60000;
    void'($value$plusargs("max_cycles=%d", limit));
    wait (cycle >= limit);
    fail($sformatf("watchdog: run still going after %0d cycles", limit));
    finish_run();
  end

endmodule
