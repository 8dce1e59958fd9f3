`timescale 1ns/1ps

// Top-level testbench of the L2 slice. Every transfer at the ports is checked against the reference model,
// and the bench's L1 models track which sectors they hold to check inclusion.
module l2_slice_tb;
  import l2_tb_pkg::*;

  localparam logic [31:0] RING_ID = 32'h4C32_0001;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_READ_HITS = 8'h10;
  localparam logic [7:0] REG_READ_MISSES = 8'h11;
  localparam logic [7:0] REG_WRITE_HITS = 8'h12;
  localparam logic [7:0] REG_WRITE_MISSES = 8'h13;
  localparam logic [7:0] REG_ATOMICS = 8'h14;
  localparam logic [7:0] REG_EVICTIONS = 8'h15;
  localparam logic [7:0] REG_WRITEBACKS = 8'h16;
  localparam logic [7:0] REG_INVALIDATIONS = 8'h17;
  localparam logic [7:0] REG_REPLAYS = 8'h18;
  localparam logic [7:0] REG_WAIT_CYCLES = 8'h19;
  localparam int TAG_CLEAR_CYCLES = 128;
  localparam int READY_AFTER_RESET_LIMIT = 140;
  localparam int RESET_SETTLE_EDGES = 5;
  localparam int ERROR_LIMIT = 20;
  localparam int HIT_LATENCY_LIMIT = 7;

  // Clocks and resets
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  real core_period_ns;

  // Crossbar
  logic         xbar_req_valid;
  logic         xbar_req_ready;
  logic [39:0]  xbar_req_addr;
  logic [3:0]   xbar_req_opcode;
  logic [31:0]  xbar_req_mask;
  logic [255:0] xbar_req_data;
  logic [7:0]   xbar_req_id;
  logic         xbar_rsp_valid;
  logic         xbar_rsp_ready;
  logic [255:0] xbar_rsp_data;
  logic [7:0]   xbar_rsp_id;
  logic         xbar_inv_valid;
  logic         xbar_inv_ready;
  logic [32:0]  xbar_inv_addr;
  logic [15:0]  xbar_inv_mask;

  // Memory channel
  logic         mem_rd_valid;
  logic [32:0]  mem_rd_addr;
  logic [3:0]   mem_rd_sectors;
  logic [3:0]   mem_rd_tag;
  logic         mem_rd_credit;
  logic         mem_fill_valid;
  logic [3:0]   mem_fill_tag;
  logic [1:0]   mem_fill_sector;
  logic [255:0] mem_fill_data;
  logic         mem_fill_credit;
  logic         mem_wb_valid;
  logic [34:0]  mem_wb_addr;
  logic [255:0] mem_wb_data;
  logic         mem_wb_credit;

  // Ring and scan
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  l2_slice dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .xbar_req_valid  (xbar_req_valid),
    .xbar_req_ready  (xbar_req_ready),
    .xbar_req_addr   (xbar_req_addr),
    .xbar_req_opcode (xbar_req_opcode),
    .xbar_req_mask   (xbar_req_mask),
    .xbar_req_data   (xbar_req_data),
    .xbar_req_id     (xbar_req_id),
    .xbar_rsp_valid  (xbar_rsp_valid),
    .xbar_rsp_ready  (xbar_rsp_ready),
    .xbar_rsp_data   (xbar_rsp_data),
    .xbar_rsp_id     (xbar_rsp_id),
    .xbar_inv_valid  (xbar_inv_valid),
    .xbar_inv_ready  (xbar_inv_ready),
    .xbar_inv_addr   (xbar_inv_addr),
    .xbar_inv_mask   (xbar_inv_mask),
    .mem_rd_valid    (mem_rd_valid),
    .mem_rd_addr     (mem_rd_addr),
    .mem_rd_sectors  (mem_rd_sectors),
    .mem_rd_tag      (mem_rd_tag),
    .mem_rd_credit   (mem_rd_credit),
    .mem_fill_valid  (mem_fill_valid),
    .mem_fill_tag    (mem_fill_tag),
    .mem_fill_sector (mem_fill_sector),
    .mem_fill_data   (mem_fill_data),
    .mem_fill_credit (mem_fill_credit),
    .mem_wb_valid    (mem_wb_valid),
    .mem_wb_addr     (mem_wb_addr),
    .mem_wb_data     (mem_wb_data),
    .mem_wb_credit   (mem_wb_credit),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  l2_ref_model ref_model ();

  l2_xbar_model xbar (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .req_valid  (xbar_req_valid),
    .req_ready  (xbar_req_ready),
    .req_addr   (xbar_req_addr),
    .req_opcode (xbar_req_opcode),
    .req_mask   (xbar_req_mask),
    .req_data   (xbar_req_data),
    .req_id     (xbar_req_id),
    .rsp_valid  (xbar_rsp_valid),
    .rsp_ready  (xbar_rsp_ready),
    .rsp_id     (xbar_rsp_id),
    .inv_ready  (xbar_inv_ready)
  );

  l2_memory_model memory (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .rd_valid    (mem_rd_valid),
    .rd_addr     (mem_rd_addr),
    .rd_sectors  (mem_rd_sectors),
    .rd_tag      (mem_rd_tag),
    .rd_credit   (mem_rd_credit),
    .fill_valid  (mem_fill_valid),
    .fill_tag    (mem_fill_tag),
    .fill_sector (mem_fill_sector),
    .fill_data   (mem_fill_data),
    .fill_credit (mem_fill_credit),
    .wb_valid    (mem_wb_valid),
    .wb_addr     (mem_wb_addr),
    .wb_data     (mem_wb_data),
    .wb_credit   (mem_wb_credit)
  );

  l2_ring_master ring (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n),
    .send_valid    (ring_in_valid),
    .send_data     (ring_in_data),
    .receive_valid (ring_out_valid),
    .receive_data  (ring_out_data)
  );

  // Scoreboard state
  typedef struct {
    logic [3:0] opcode;
    logic [34:0] sector;
    logic [255:0] expected;
    longint accepted;
  } outstanding_t;

  typedef struct {
    logic [7:0] id;
    logic [3:0] opcode;
    logic [34:0] sector;
    longint accepted;
    longint responded;
  } response_record_t;

  typedef struct {
    longint cycle;
    logic [34:0] sector;
  } port_event_t;

  outstanding_t outstanding [logic [7:0]];
  logic [7:0] sector_order [logic [34:0]][$];
  logic [15:0] sector_holders [logic [34:0]];
  logic [15:0] line_copies [logic [32:0]];
  bit touched [logic [34:0]];

  string test_name;
  int seed;
  logic [63:0] random_state;
  longint cycle;
  longint watchdog_cycles;
  int errors;
  int core_reset_edges;
  bit clearing;
  int clear_edges;
  longint ready_rise_cycle;
  longint last_accept_cycle;
  int requests_accepted;
  int responses_seen;
  int invalidations_seen;
  int memory_reads_seen;
  int writebacks_seen;

  // Logs that directed cases read
  bit logging;
  longint accept_log [$];
  response_record_t response_log [$];
  logic [32:0] invalidation_log [$];
  port_event_t writeback_log [$];
  port_event_t memory_read_log [$];
  longint fill_log [$];

  // Output stability
  bit rsp_stalled;
  logic [7:0] stalled_rsp_id;
  logic [255:0] stalled_rsp_data;
  bit inv_stalled;
  logic [32:0] stalled_inv_addr;
  logic [15:0] stalled_inv_mask;

  // Background activity
  bit ring_stop;
  bit ring_loop_running;
  bit traffic_running;
  bit disturb_stop;
  bit abort_run;
  int model_set;
  logic [32:0] pool [$];
  stimulus_t stimuli [$];

  // Core clock from +period_ns
  initial begin
    real high_ns;
    core_period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ns = $rtoi(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_clk = 0;
    forever begin
      #(core_period_ns - high_ns);
      core_clk = 1;
      #(high_ns);
      core_clk = 0;
    end
  end

  // Ring clock, offset so that its edges drift against the core's
  initial begin
    ring_clk = 0;
    #1.337;
    forever begin
      #2.5;
      ring_clk = ~ring_clk;
    end
  end

  function automatic int total_errors();
    return errors + memory.errors + ring.errors;
  endfunction

  function automatic void conclude();
    int total;
    total = total_errors();
    $display("summary: %0d requests, %0d responses, %0d invalidations, %0d memory reads, %0d writebacks, %0d ring transactions, %0d cycles",
             requests_accepted, responses_seen, invalidations_seen, memory_reads_seen, writebacks_seen,
             ring.transactions, cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  endfunction

  function automatic void error(string message);
    $display("ERROR %0t cycle %0d %s: %s", $time, cycle, test_name, message);
    errors++;
  endfunction

  // A wait that cannot end: report, and the monitor stops the run at the next edge
  task automatic abandon(input string message);
    error(message);
    report_outstanding();
    abort_run = 1;
    forever begin
      @(posedge core_clk);
    end
  endtask

  function automatic void note(string message);
    $display("%0t cycle %0d %s: %s", $time, cycle, test_name, message);
  endfunction

  function automatic void report_outstanding();
    int shown;
    shown = 0;
    foreach (outstanding[id]) begin
      if (shown < 16) begin
        $display("  waiting: id %h %s sector %h accepted at cycle %0d", id, opcode_name(outstanding[id].opcode),
                 outstanding[id].sector, outstanding[id].accepted);
      end
      shown++;
    end
  endfunction

  // Random numbers
  function automatic int unsigned random_below(int unsigned limit);
    return next_below(random_state, limit);
  endfunction

  function automatic logic [31:0] random_word();
    return next_word(random_state);
  endfunction

  function automatic logic [31:0] random_write_mask();
    return next_write_mask(random_state);
  endfunction

  function automatic logic [31:0] random_atomic_mask();
    return next_atomic_mask(random_state);
  endfunction

  // Requests from the tests; fields not given are drawn when the request goes to the crossbar model
  function automatic void issue(logic [3:0] opcode, bit opcode_given, logic [39:0] address, logic [31:0] mask,
                                bit mask_given, logic [255:0] data, bit data_given, int l1);
    stimulus_t stimulus;
    stimulus.request.opcode = opcode;
    stimulus.request.address = address;
    stimulus.request.mask = mask;
    stimulus.request.data = data;
    stimulus.request.l1 = l1;
    stimulus.opcode_given = opcode_given;
    stimulus.mask_given = mask_given;
    stimulus.data_given = data_given;
    stimuli.push_back(stimulus);
  endfunction

  function automatic void send(logic [3:0] opcode, logic [39:0] address, logic [31:0] mask, logic [255:0] data,
                               int l1);
    issue(opcode, 1, address, mask, 1, data, 1, l1);
  endfunction

  function automatic void send_masked(logic [3:0] opcode, logic [39:0] address, logic [31:0] mask, int l1);
    issue(opcode, 1, address, mask, 1, '0, 0, l1);
  endfunction

  function automatic void send_op(logic [3:0] opcode, logic [39:0] address, int l1);
    issue(opcode, 1, address, '0, 0, '0, 0, l1);
  endfunction

  function automatic void send_read(logic [39:0] address, int l1);
    send_op(OP_READ, address, l1);
  endfunction

  function automatic void send_full_write(logic [39:0] address, int l1);
    send_masked(OP_WRITE, address, MASK_FULL, l1);
  endfunction

  function automatic void send_random(logic [39:0] address, int l1);
    issue(OP_READ, 0, address, '0, 0, '0, 0, l1);
  endfunction

  // Requests not yet taken by the slice
  function automatic int waiting();
    return stimuli.size() + xbar.waiting();
  endfunction

  // Random fields are drawn in this one place, which keeps the bench's generated code small. The low five
  // address bits must be ignored by the slice, so they are always random.
  always @(posedge core_clk) begin
    while (stimuli.size() > 0) begin
      stimulus_t stimulus;
      request_t request;
      stimulus = stimuli.pop_front();
      request = stimulus.request;
      if (!stimulus.opcode_given) begin
        request.opcode = next_opcode(random_state);
      end
      if (!stimulus.mask_given) begin
        if (request.opcode == OP_WRITE) begin
          request.mask = (random_below(100) < 35) ? MASK_FULL : random_write_mask();
        end else if (is_atomic(request.opcode)) begin
          request.mask = random_atomic_mask();
        end else begin
          request.mask = random_word();
        end
      end
      if (!stimulus.data_given) begin
        request.data = next_operand(random_state, request.opcode, ref_model.current(sector_of(request.address)));
      end
      request.address[4:0] = 5'(random_below(32));
      xbar.push(request);
    end
  end

  function automatic logic [39:0] address_of(int tag, int set, int slice, int sector);
    return make_address(22'(tag), 7'(set), 4'(slice), 2'(sector));
  endfunction

  // Monitor: every handshake and transfer at the ports, sampled at the core clock edge
  always @(posedge core_clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      error($sformatf("watchdog: test still running after %0d cycles", watchdog_cycles));
      report_outstanding();
      abort_run = 1;
    end
    if (total_errors() >= ERROR_LIMIT || abort_run) begin
      conclude();
    end

    if (!core_rst_n) begin
      core_reset_edges++;
      clearing = 1;
      clear_edges = 0;
      rsp_stalled = 0;
      inv_stalled = 0;
      outstanding.delete();
      sector_order.delete();
      sector_holders.delete();
      line_copies.delete();
      if (core_reset_edges >= RESET_SETTLE_EDGES) begin
        check_quiet("in core reset");
      end
    end else begin
      core_reset_edges = 0;
      if (clearing) begin
        clear_edges++;
        if (xbar_req_ready) begin
          clearing = 0;
          ready_rise_cycle = cycle;
          if (clear_edges < TAG_CLEAR_CYCLES) begin
            error($sformatf("xbar_req_ready rose %0d cycles after core reset, before the %0d-cycle tag clear",
                            clear_edges, TAG_CLEAR_CYCLES));
          end
        end else begin
          check_quiet("in the tag clear");
          if (clear_edges == READY_AFTER_RESET_LIMIT + 1) begin
            error($sformatf("xbar_req_ready still low %0d cycles after core reset", READY_AFTER_RESET_LIMIT));
          end
        end
      end
      observe();
    end
  end

  function automatic void check_quiet(string when);
    if (xbar_req_ready || xbar_rsp_valid || xbar_inv_valid || mem_rd_valid || mem_wb_valid || mem_fill_credit) begin
      error($sformatf("%s: req_ready %b rsp_valid %b inv_valid %b mem_rd_valid %b mem_wb_valid %b mem_fill_credit %b",
                      when, xbar_req_ready, xbar_rsp_valid, xbar_inv_valid, mem_rd_valid, mem_wb_valid,
                      mem_fill_credit));
    end
  endfunction

  function automatic void observe();
    // an invalidation goes first, so a response for its line in the same cycle is not ahead of it
    if (xbar_inv_valid && xbar_inv_ready) begin
      take_invalidation(xbar_inv_addr, xbar_inv_mask);
    end
    if (xbar_rsp_valid && xbar_rsp_ready) begin
      take_response(xbar_rsp_id, xbar_rsp_data);
    end
    if (xbar_req_valid && xbar_req_ready) begin
      take_request(xbar_req_opcode, xbar_req_addr, xbar_req_mask, xbar_req_data, xbar_req_id);
    end
    if (mem_rd_valid) begin
      take_memory_read(mem_rd_addr, mem_rd_sectors);
    end
    if (mem_wb_valid) begin
      take_writeback(mem_wb_addr, mem_wb_data);
    end
    if (mem_fill_valid && logging) begin
      fill_log.push_back(cycle);
    end

    // valid and payload held until taken
    if (rsp_stalled && (!xbar_rsp_valid || xbar_rsp_id != stalled_rsp_id || xbar_rsp_data != stalled_rsp_data)) begin
      error($sformatf("response id %h changed or withdrawn before xbar_rsp_ready took it", stalled_rsp_id));
    end
    if (inv_stalled && (!xbar_inv_valid || xbar_inv_addr != stalled_inv_addr || xbar_inv_mask != stalled_inv_mask)) begin
      error($sformatf("invalidation of line %h changed or withdrawn before xbar_inv_ready took it", stalled_inv_addr));
    end
    rsp_stalled = xbar_rsp_valid && !xbar_rsp_ready;
    stalled_rsp_id = xbar_rsp_id;
    stalled_rsp_data = xbar_rsp_data;
    inv_stalled = xbar_inv_valid && !xbar_inv_ready;
    stalled_inv_addr = xbar_inv_addr;
    stalled_inv_mask = xbar_inv_mask;
  endfunction

  function automatic void take_request(logic [3:0] opcode, logic [39:0] address, logic [31:0] mask,
                                       logic [255:0] data, logic [7:0] id);
    logic [34:0] sector;
    logic [255:0] expected;
    sector = sector_of(address);
    touched[sector] = 1;
    requests_accepted++;
    last_accept_cycle = cycle;
    if (logging) begin
      accept_log.push_back(cycle);
    end
    if (ref_model.apply(opcode, sector, mask, data, expected)) begin
      if (outstanding.exists(id)) begin
        error($sformatf("bench reused id %h while it was outstanding", id));
      end
      outstanding[id] = '{opcode, sector, expected, cycle};
      sector_order[sector].push_back(id);
    end
  endfunction

  function automatic void take_response(logic [7:0] id, logic [255:0] data);
    outstanding_t entry;
    logic [15:0] l1_bit;
    if (!outstanding.exists(id)) begin
      error($sformatf("response with id %h that no request is waiting for (a duplicate?), data %h", id, data));
      return;
    end
    entry = outstanding[id];
    outstanding.delete(id);
    responses_seen++;

    // responses to one sector leave in accepted order
    if (sector_order[entry.sector][0] != id) begin
      error($sformatf("response id %h for sector %h overtook id %h, which was accepted before it", id, entry.sector,
                      sector_order[entry.sector][0]));
    end
    foreach (sector_order[entry.sector][index]) begin
      if (sector_order[entry.sector][index] == id) begin
        sector_order[entry.sector].delete(index);
        break;
      end
    end
    if (data != entry.expected) begin
      error($sformatf("response mismatch: id %h %s sector %h accepted at cycle %0d\n  expected %h\n  seen     %h",
                      id, opcode_name(entry.opcode), entry.sector, entry.accepted, entry.expected, data));
    end
    if (logging) begin
      response_log.push_back('{id, entry.opcode, entry.sector, entry.accepted, cycle});
    end

    // the L1 now holds what a READ or reserved opcode returned
    l1_bit = 16'h1 << id[7:4];
    if (!sector_holders.exists(entry.sector)) begin
      sector_holders[entry.sector] = 16'h0;
    end
    if (!line_copies.exists(entry.sector[34:2])) begin
      line_copies[entry.sector[34:2]] = 16'h0;
    end
    if (entry.opcode == OP_READ || entry.opcode >= 4'd12) begin
      sector_holders[entry.sector] |= l1_bit;
      line_copies[entry.sector[34:2]] |= l1_bit;
    end
  endfunction

  function automatic void take_invalidation(logic [32:0] line, logic [15:0] mask);
    logic [15:0] copies;
    invalidations_seen++;
    if (logging) begin
      invalidation_log.push_back(line);
    end
    if (mask == 16'h0) begin
      error($sformatf("invalidation of line %h with an empty mask", line));
    end
    copies = 16'h0;
    if (line_copies.exists(line)) begin
      copies = line_copies[line];
    end
    if ((mask & ~copies) != 16'h0) begin
      error($sformatf("invalidation of line %h for L1s %b that hold no copy (duplicate, or ahead of its response)",
                      line, mask & ~copies));
    end
    line_copies[line] = copies & ~mask;
    for (int sector = 0; sector < 4; sector++) begin
      if (sector_holders.exists({line, 2'(sector)})) begin
        sector_holders[{line, 2'(sector)}] &= ~mask;
      end
    end
  endfunction

  function automatic void take_memory_read(logic [32:0] line, logic [3:0] sectors);
    memory_reads_seen++;
    for (int sector = 0; sector < 4; sector++) begin
      if (sectors[sector] && logging) begin
        memory_read_log.push_back('{cycle, {line, 2'(sector)}});
      end
      if (sectors[sector] && sector_holders.exists({line, 2'(sector)}) && sector_holders[{line, 2'(sector)}] != 0) begin
        error($sformatf("inclusion lost: memory read of sector %h while L1s %b still hold it", {line, 2'(sector)},
                        sector_holders[{line, 2'(sector)}]));
      end
    end
  endfunction

  function automatic void take_writeback(logic [34:0] sector, logic [255:0] data);
    writebacks_seen++;
    if (logging) begin
      writeback_log.push_back('{cycle, sector});
    end
    if (!ref_model.writeback_matches(sector, data)) begin
      error($sformatf("writeback of sector %h carries %h, a value it has not held since memory last had it (now %h)",
                      sector, data, ref_model.current(sector)));
    end
  endfunction

  // Waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_idle(input int limit, input string what);
    longint start;
    start = cycle;
    while (waiting() != 0 || outstanding.num() != 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        abandon($sformatf("%s: %0d requests not taken and %0d responses missing after %0d cycles", what,
                        waiting(), outstanding.num(), limit));
      end
    end
    wait_cycles(40);
  endtask

  task automatic wait_ready(input string what);
    longint start;
    start = cycle;
    while (clearing || !core_rst_n) begin
      @(posedge core_clk);
      if (cycle - start > 2000) begin
        abandon($sformatf("%s: xbar_req_ready never rose after core reset", what));
      end
    end
  endtask

  task automatic wait_outstanding(input int count, input int limit, input string what);
    longint start;
    start = cycle;
    while (outstanding.num() != count || waiting() != 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        abandon($sformatf("%s: %0d responses outstanding after %0d cycles, expected %0d", what, outstanding.num(),
                        limit, count));
      end
    end
  endtask

  // Until every request has been taken and answered, with no settling time
  task automatic wait_responses(input string what);
    longint start;
    start = cycle;
    while (waiting() != 0 || outstanding.num() != 0) begin
      @(posedge core_clk);
      if (cycle - start > 2000) begin
        abandon($sformatf("%s: %0d requests not taken and %0d responses missing after 2000 cycles", what, waiting(),
                          outstanding.num()));
      end
    end
  endtask

  // Until the slice has taken all it will; at least the given number must be outstanding then
  task automatic wait_settled(input int minimum, input string what);
    int last;
    int steady;
    last = -1;
    steady = 0;
    while (steady < 100) begin
      @(posedge core_clk);
      steady = (outstanding.num() == last) ? steady + 1 : 0;
      last = outstanding.num();
    end
    if (last < minimum) begin
      abandon($sformatf("%s: only %0d responses outstanding, expected at least %0d", what, last, minimum));
    end
  endtask

  function automatic void start_log();
    logging = 1;
    accept_log.delete();
    response_log.delete();
    invalidation_log.delete();
    writeback_log.delete();
    memory_read_log.delete();
    fill_log.delete();
  endfunction

  function automatic void set_readies(int response_percent, int invalidation_percent);
    xbar.rsp_ready_percent = response_percent;
    xbar.inv_ready_percent = invalidation_percent;
    xbar.rsp_toggle = 0;
    xbar.inv_toggle = 0;
    xbar.rsp_hold_low = 0;
    xbar.inv_hold_low = 0;
  endfunction

  // Resets
  task automatic core_reset(input int cycles_low);
    @(posedge core_clk);
    #(core_period_ns * 0.31);
    core_rst_n = 0;
    repeat (cycles_low) @(posedge core_clk);

    // memory keeps what it received; the slice and the L1 models lose the rest
    ref_model.restart();
    foreach (memory.image[sector]) begin
      ref_model.preload(sector, memory.image[sector]);
    end
    #(core_period_ns * 0.43);
    core_rst_n = 1;
  endtask

  task automatic ring_reset(input int cycles_low);
    #0.77;
    ring_rst_n = 0;
    repeat (cycles_low) @(posedge ring_clk);
    #1.9;
    ring_rst_n = 1;
  endtask

  // A request presented as a core reset ends must be taken at the first edge with xbar_req_ready high
  task automatic first_access_after_core_reset(input logic [39:0] address, input string what);
    int accepted_before;
    longint start;
    accepted_before = requests_accepted;
    send_read(address, 3);
    wait_ready(what);
    start = cycle;
    while (requests_accepted == accepted_before) begin
      @(posedge core_clk);
      if (cycle - start > 100) begin
        abandon($sformatf("%s: request presented through the reset not taken", what));
      end
    end
    if (last_accept_cycle != ready_rise_cycle) begin
      error($sformatf("%s: first request taken at cycle %0d, but xbar_req_ready was high from cycle %0d", what,
                      last_accept_cycle, ready_rise_cycle));
    end
    note($sformatf("%s: first request taken at cycle %0d, the first with xbar_req_ready high", what,
                   last_accept_cycle));
  endtask

  // Ring transactions through the bench's ring master
  task automatic ring_wait(input int ticket, output logic [31:0] value, output bit ok);
    while (!ring.done(ticket, value, ok)) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value, output bit ok);
    ring_wait(ring.submit_read(address), value, ok);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value, output bit ok);
    logic [31:0] echo;
    ring_wait(ring.submit_write(address, value), echo, ok);
  endtask

  task automatic ring_pass(input logic [1:0] kind, input logic [5:0] hops, input logic [7:0] address,
                           input logic [31:0] value, output bit ok);
    logic [31:0] echo;
    ring_wait(ring.submit_pass(kind, hops, address, value), echo, ok);
  endtask

  // Ring traffic in the background: register reads and packets for a downstream node
  task automatic ring_activity();
    logic [31:0] value;
    bit ok;
    ring_loop_running = 1;
    while (!ring_stop) begin
      ring_read(REG_ID, value, ok);
      if (ok && value != RING_ID) begin
        error($sformatf("ring read of ID gave %h", value));
      end
      ring_pass(2'(random_below(2)), 6'(1 + random_below(3)), 8'(random_below(256)), random_word(), ok);
      if (random_below(4) == 0) begin
        ring_pass(2'(2 + random_below(2)), 6'(random_below(64)), 8'(random_below(256)), random_word(), ok);
      end
    end
    ring_loop_running = 0;
  endtask

  task automatic start_ring_activity();
    ring_stop = 0;
    fork
      ring_activity();
    join_none
  endtask

  task automatic stop_ring_activity();
    ring_stop = 1;
    while (ring_loop_running) begin
      @(posedge ring_clk);
    end
  endtask

  // Random traffic over the line pool
  function automatic void make_pool(int first_set, int sets, int lines_per_set);
    pool.delete();
    for (int set = 0; set < sets; set++) begin
      for (int line = 0; line < lines_per_set; line++) begin
        pool.push_back(line_of(address_of(1 + line / 2, first_set + set, (line % 2) * 9, 0)));
      end
    end
  endfunction

  task automatic random_traffic(input int count);
    int sent;
    sent = 0;
    traffic_running = 1;
    while (sent < count) begin
      if (!core_rst_n || clearing || waiting() >= 8) begin
        @(posedge core_clk);
      end else begin
        logic [39:0] address;
        address = {pool[random_below(pool.size())], 2'(random_below(4)), 5'd0};

        // now and then a run of requests on one sector
        if (random_below(100) < 8) begin
          int length;
          length = 4 + random_below(5);
          for (int index = 0; index < length; index++) begin
            send_random(address, random_below(16));
          end
          sent += length;
        end else begin
          send_random(address, random_below(16));
          sent++;
        end
      end
    end
    traffic_running = 0;
  endtask

  // Back-pressure and credit stalls at random times
  task automatic disturb();
    while (!disturb_stop) begin
      int pause;
      int length;
      pause = 100 + random_below(300);
      while (pause > 0 && !disturb_stop) begin
        @(posedge core_clk);
        pause--;
      end
      if (disturb_stop) begin
        break;
      end
      length = 20 + random_below(200);
      case (random_below(6))
        0: xbar.rsp_hold_low = 1;
        1: xbar.inv_hold_low = 1;
        2: memory.wb_credit_hold = 1;
        3: memory.fill_hold = 1;
        4: memory.rd_credit_hold = 1;
        default: begin
          xbar.rsp_toggle = 1;
          xbar.inv_toggle = 1;
        end
      endcase
      wait_cycles(length);
      xbar.rsp_hold_low = 0;
      xbar.inv_hold_low = 0;
      xbar.rsp_toggle = 0;
      xbar.inv_toggle = 0;
      memory.wb_credit_hold = 0;
      memory.rd_credit_hold = 0;
      memory.fill_hold = 0;
    end
  endtask

  // End of every run: read back every sector a request touched
  task automatic readback();
    logic [34:0] sectors [$];
    xbar.gap_percent = 0;
    set_readies(100, 100);
    memory.fill_hold = 0;
    memory.wb_credit_hold = 0;
    wait_idle(40000, "before readback");
    foreach (touched[sector]) begin
      sectors.push_back(sector);
    end
    note($sformatf("reading back %0d sectors", sectors.size()));
    foreach (sectors[index]) begin
      send_read({sectors[index], 5'd0}, random_below(16));
    end
    wait_idle(40000 + 40 * sectors.size(), "readback");
  endtask

  task automatic finish_test();
    readback();
    if (ring_loop_running) begin
      stop_ring_activity();
    end
    conclude();
  endtask

  // Workload: warm-up, sustained hit stream across banks, then a realistic mix
  task automatic test_workload();
    int stream_reads;
    longint first_response;
    longint last_response;
    longint worst_isolated;
    longint worst_stream;
    real bytes_per_cycle;

    start_ring_activity();
    memory.fill_latency_min = 20;
    memory.fill_latency_max = 40;
    memory.credit_delay_min = 2;
    memory.credit_delay_max = 8;

    // 256 lines, two per set, every sector written in full
    for (int tag = 1; tag <= 2; tag++) begin
      for (int set = 0; set < 128; set++) begin
        for (int sector = 0; sector < 4; sector++) begin
          send_full_write(address_of(tag, set, 5, sector), set % 16);
        end
      end
    end
    wait_idle(40000, "warm-up");

    // isolated hits, one in each bank
    start_log();
    for (int bank = 0; bank < 4; bank++) begin
      send_read(address_of(1, 10 + bank, 5, bank), bank);
      wait_idle(1000, "isolated hit");
    end
    worst_isolated = 0;
    foreach (response_log[index]) begin
      longint latency;
      latency = response_log[index].responded - response_log[index].accepted;
      worst_isolated = (latency > worst_isolated) ? latency : worst_isolated;
    end

    // hit stream, 32 B steps through sectors and lines
    start_log();
    stream_reads = 0;
    for (int round = 0; round < 2; round++) begin
      for (int tag = 1; tag <= 2; tag++) begin
        for (int set = 0; set < 128; set++) begin
          for (int sector = 0; sector < 4; sector++) begin
            send_read(address_of(tag, set, 5, sector), stream_reads % 16);
            stream_reads++;
          end
        end
      end
    end
    wait_idle(40000, "hit stream");
    first_response = response_log[0].responded;
    last_response = response_log[response_log.size() - 1].responded;
    worst_stream = 0;
    foreach (response_log[index]) begin
      longint latency;
      latency = response_log[index].responded - response_log[index].accepted;
      worst_stream = (latency > worst_stream) ? latency : worst_stream;
    end
    bytes_per_cycle = 32.0 * response_log.size() / (last_response - first_response + 1);
    note($sformatf("hit stream: %0d reads answered in %0d cycles, worst latency %0d", response_log.size(),
                   last_response - first_response + 1, worst_stream));
    if (response_log.size() != stream_reads) begin
      error($sformatf("hit stream: %0d responses for %0d reads", response_log.size(), stream_reads));
    end
    $display("FIGURE hit_bytes_per_cycle %0.2f", bytes_per_cycle);
    $display("FIGURE hit_latency_cycles %0d", worst_isolated);
    logging = 0;

    // realistic mix: mostly hits, some cold lines that evict dirty ones
    xbar.gap_percent = 10;
    set_readies(95, 90);
    for (int index = 0; index < 3000; index++) begin
      int pick;
      int set;
      int sector;
      while (waiting() >= 8) begin
        @(posedge core_clk);
      end
      pick = random_below(100);
      set = random_below(128);
      sector = random_below(4);
      if (pick < 55) begin
        send_read(address_of(1 + random_below(2), set, 5, sector), random_below(16));
      end else if (pick < 68) begin
        send_full_write(address_of(1 + random_below(2), set, 5, sector), random_below(16));
      end else if (pick < 76) begin
        send_masked(OP_WRITE, address_of(1 + random_below(2), set, 5, sector), random_write_mask(), random_below(16));
      end else if (pick < 84) begin
        send_op(4'(OP_ADD + random_below(10)), address_of(1 + random_below(2), set, 5, sector), random_below(16));
      end else begin
        send_read(address_of(3 + random_below(12), set % 32, 5, sector), random_below(16));
      end
    end
    wait_idle(40000, "mix");
    finish_test();
  endtask

  // Random: all opcodes on a small pool, back-pressure on every ready and credit
  task automatic test_random();
    xbar.gap_percent = 5 + random_below(40);
    set_readies(40 + random_below(55), 30 + random_below(65));
    memory.fill_latency_min = 1 + random_below(10);
    memory.fill_latency_max = memory.fill_latency_min + random_below(100);
    memory.credit_delay_min = 1;
    memory.credit_delay_max = 1 + random_below(50);
    note($sformatf("gap %0d%%, rsp_ready %0d%%, inv_ready %0d%%, fill %0d..%0d, credits %0d..%0d",
                   xbar.gap_percent, xbar.rsp_ready_percent, xbar.inv_ready_percent, memory.fill_latency_min,
                   memory.fill_latency_max, memory.credit_delay_min, memory.credit_delay_max));
    make_pool(random_below(120), 3, 12);
    disturb_stop = 0;
    fork
      disturb();
    join_none
    random_traffic(4000);
    disturb_stop = 1;
    wait_idle(60000, "random traffic");
    finish_test();
  endtask

  // Atomics: every opcode and mask shape, back-to-back adds, forwarding chains, misses
  task automatic test_atomics();
    logic [255:0] start_value;
    logic [255:0] operand;
    logic [39:0] address;
    longint first_accept;
    longint last_response;

    xbar.gap_percent = 0;
    set_readies(100, 100);
    start_value = {32'h0000FFFF, 32'hFFFF0000, 32'h12345678, 32'h00000001,
                   32'h7FFFFFFF, 32'h80000000, 32'hFFFFFFFF, 32'h00000000};
    operand = {32'hFFFF0000, 32'h0000FFFF, 32'h12345678, 32'h80000000,
               32'hFFFFFFFF, 32'h00000001, 32'h00000001, 32'h00000001};

    // each opcode on known values, full and partial masks, in every bank
    for (int opcode = OP_ADD; opcode <= 15; opcode++) begin
      for (int sector = 0; sector < 4; sector++) begin
        address = address_of(3, 20 + opcode, 1, sector);
        send(OP_WRITE, address, MASK_FULL, start_value, 0);
        send(4'(opcode), address, MASK_FULL, operand, 1);
        send(4'(opcode), address, 32'hF0F7_0FF0, operand, 2);
        send(4'(opcode), address, 32'h0, operand, 3);
        send_op(4'(opcode), address, 4);
        send_read(address, 5);
      end
    end
    wait_idle(20000, "atomic opcodes");

    // compare-swap with matches in some pairs
    for (int pair_pattern = 0; pair_pattern < 16; pair_pattern++) begin
      logic [255:0] now;
      address = address_of(4, 40, 1, pair_pattern % 4);
      send(OP_WRITE, address, MASK_FULL, start_value ^ {8{32'(pair_pattern)}}, 0);
      now = start_value ^ {8{32'(pair_pattern)}};
      for (int pair = 0; pair < 4; pair++) begin
        operand[64*pair +: 32] = pair_pattern[pair] ? now[64*pair +: 32] : ~now[64*pair +: 32];
        operand[64*pair+32 +: 32] = random_word();
      end
      send(OP_CAS, address, (pair_pattern % 3 == 0) ? MASK_FULL : 32'h0F0F_0FFF, operand, 6);
      send_read(address, 6);
    end
    wait_idle(20000, "compare-swap");

    // sixteen back-to-back adds on one warm sector, one per bank hold with forwarding
    address = address_of(5, 41, 1, 2);
    send_full_write(address, 0);
    send_read(address, 0);
    wait_idle(2000, "add warm-up");
    start_log();
    for (int index = 0; index < 16; index++) begin
      send(OP_ADD, address, MASK_FULL, {8{32'(index + 1)}} ^ {32'h1000_0000, 224'h0}, index);
    end
    wait_idle(2000, "back-to-back adds");
    first_accept = accept_log[0];
    last_response = response_log[response_log.size() - 1].responded;
    note($sformatf("16 back-to-back adds: first taken at cycle %0d, last answered %0d cycles later",
                   first_accept, last_response - first_accept));
    if (last_response - first_accept > 3 * 16 + HIT_LATENCY_LIMIT + 4) begin
      error($sformatf("16 back-to-back adds on one sector took %0d cycles, more than one per bank hold",
                      last_response - first_accept));
    end
    logging = 0;

    // twenty back-to-back compare-swaps on one valid sector, each masking word 0 and word 7
    // CAS ignores the odd word's mask bits, so each acts on word 0 alone and takes one pass. The slice must
    // then admit one every two cycles, not one every three as for an atomic on both halves.
    address = address_of(5, 41, 1, 3);
    send_read(address, 0);
    wait_idle(2000, "compare-swap warm-up");
    start_log();
    // word 0 counts up by swaps, and every fourth compare misses
    start_value = ref_model.current(address[39:5]);
    for (int index = 0; index < 20; index++) begin
      operand = {8{random_word()}};
      operand[31:0] = (index % 4 == 3) ? ~start_value[31:0] : start_value[31:0];
      operand[63:32] = start_value[31:0] + 32'd1;
      if (index % 4 != 3) begin
        start_value[31:0] = start_value[31:0] + 32'd1;
      end
      send(OP_CAS, address, 32'hF000_000F, operand, index % 16);
    end
    wait_idle(2000, "back-to-back compare-swaps");
    if (accept_log.size() != 20) begin
      error($sformatf("20 back-to-back compare-swaps: %0d accepted", accept_log.size()));
    end else begin
      note($sformatf("20 back-to-back compare-swaps with mask F000000F: admitted over %0d cycles",
                     accept_log[19] - accept_log[0]));
      if (accept_log[19] - accept_log[0] > 2 * 19 + 2) begin
        error($sformatf("20 back-to-back compare-swaps with mask F000000F were admitted over %0d cycles, slower than one per two cycles",
                        accept_log[19] - accept_log[0]));
      end
    end
    logging = 0;

    // forwarding chains mixing every kind of operation on one sector
    for (int sector = 0; sector < 4; sector++) begin
      address = address_of(6, 42, 1, sector);
      send_full_write(address, 0);
      for (int index = 0; index < 24; index++) begin
        send_random(address, random_below(16));
      end
    end
    wait_idle(20000, "forwarding chains");

    // atomics that miss, queued behind the fetch
    for (int line = 0; line < 6; line++) begin
      address = address_of(7 + line, 43, 1, line % 4);
      for (int index = 0; index < 5; index++) begin
        send_op(4'(OP_ADD + random_below(10)), address, index);
      end
    end
    wait_idle(20000, "atomic misses");

    // atomics alternating between lines that share a bank
    for (int index = 0; index < 64; index++) begin
      address = address_of(3 + index % 3, 44 + index % 2, 1, 1);
      send_op(4'(OP_ADD + random_below(10)), address, random_below(16));
    end
    wait_idle(20000, "bank conflicts");

    // atomic-heavy random traffic with back-pressure
    xbar.gap_percent = 10;
    set_readies(60, 60);
    make_pool(45, 2, 10);
    for (int index = 0; index < 1200; index++) begin
      logic [3:0] opcode;
      while (waiting() >= 8) begin
        @(posedge core_clk);
      end
      address = {pool[random_below(pool.size())], 2'(random_below(4)), 5'd0};
      if (random_below(100) < 70) begin
        send_op(4'(OP_ADD + random_below(10)), address, random_below(16));
      end else begin
        send_random(address, random_below(16));
      end
    end
    wait_idle(40000, "atomic traffic");
    finish_test();
  endtask

  // Evictions with invalidations and dirty writebacks
  task automatic case_evictions();
    int invalidations_before;
    int writebacks_before;
    for (int line = 0; line < 8; line++) begin
      send_read(address_of(1 + line, 40, 3, 0), line);
      send_masked(OP_WRITE, address_of(1 + line, 40, 3, 1), random_write_mask() | 32'h1, line);
      if (line % 2 == 0) begin
        send_full_write(address_of(1 + line, 40, 3, 2), line);
      end
    end
    wait_idle(5000, "eviction set-up");
    invalidations_before = invalidations_seen;
    writebacks_before = writebacks_seen;
    for (int line = 8; line < 12; line++) begin
      send_read(address_of(1 + line, 40, 3, 0), line);
      wait_idle(5000, "eviction");
    end
    if (invalidations_seen - invalidations_before != 4) begin
      error($sformatf("4 evictions of lines held by L1s gave %0d invalidations", invalidations_seen - invalidations_before));
    end
    if (writebacks_seen - writebacks_before < 4) begin
      error($sformatf("4 evictions of dirty lines gave %0d writebacks", writebacks_seen - writebacks_before));
    end
    for (int line = 0; line < 12; line++) begin
      send_read(address_of(1 + line, 40, 3, line % 3), 15 - line);
    end
    wait_idle(5000, "re-read after eviction");
  endtask

  // R2: a write and a read of the victim line right behind the miss that evicts it
  task automatic case_victim_access();
    for (int line = 0; line < 8; line++) begin
      send_read(address_of(30 + line, 41, 3, 0), 2);
      wait_idle(5000, "R2 set-up");
    end
    start_log();
    send_read(address_of(60, 41, 3, 0), 3);
    send_full_write(address_of(30, 41, 3, 0), 7);
    send_read(address_of(30, 41, 3, 0), 7);
    for (int line = 0; line < 4; line++) begin
      send_masked(OP_WRITE, address_of(30 + line, 41, 3, 0), random_write_mask() | 32'h8000_0001, 7);
      send_read(address_of(30 + line, 41, 3, 0), 7);
    end
    wait_idle(5000, "R2");
    check_consecutive_accepts(3, "R2 miss, then a write and a read of its victim");
    logging = 0;

    // if L1 7 kept a copy that the slice lost, this read fetches from memory and shows it
    send_read(address_of(30, 41, 3, 0), 1);
    wait_idle(5000, "R2 check");
  endtask

  // R3: a conflicting miss while a sector fetch into a present line is outstanding
  task automatic case_fetching_way();
    int reads_before;
    longint start;
    for (int line = 0; line < 8; line++) begin
      send_read(address_of(40 + line, 42, 3, 0), line);
      wait_idle(5000, "R3 set-up");
    end
    for (int line = 0; line < 8; line++) begin
      if (line != 3) begin
        send_read(address_of(40 + line, 42, 3, 0), line);
        wait_idle(5000, "R3 touches");
      end
    end
    memory.fill_hold = 1;
    reads_before = memory_reads_seen;
    send_read(address_of(43, 42, 3, 2), 4);
    start = cycle;
    while (memory_reads_seen == reads_before) begin
      @(posedge core_clk);
      if (cycle - start > 2000) begin
        abandon("R3: sector miss sent no memory read");
      end
    end
    for (int line = 0; line < 3; line++) begin
      send_read(address_of(40 + line, 42, 3, 0), 8);
    end
    wait_outstanding(1, 2000, "R3 hits");
    send_read(address_of(50, 42, 3, 2), 5);
    wait_cycles(60);

    // the conflicting miss's fill goes first, so a shared way would end with the other line's data
    memory.fill_lifo = 1;
    memory.fill_hold = 0;
    wait_idle(5000, "R3");
    memory.fill_lifo = 0;
    send_read(address_of(50, 42, 3, 2), 6);
    send_read(address_of(43, 42, 3, 2), 6);
    send_read(address_of(50, 42, 3, 0), 6);
    send_read(address_of(43, 42, 3, 0), 6);
    wait_idle(5000, "R3 check");
  endtask

  // R4: writeback credits held while misses evict fully dirty lines
  task automatic case_writeback_credits_held();
    for (int set = 43; set <= 44; set++) begin
      for (int line = 0; line < 8; line++) begin
        for (int sector = 0; sector < 4; sector++) begin
          send_full_write(address_of(70 + line, set, 3, sector), line);
        end
      end
    end
    wait_idle(5000, "R4 set-up");
    wait_cycles(100);
    memory.wb_credit_hold = 1;
    for (int line = 0; line < 6; line++) begin
      send_read(address_of(90 + line, 43, 3, line % 4), line);
      send_read(address_of(90 + line, 44, 3, line % 4), 8 + line);
      send_masked(OP_WRITE, address_of(70 + line, 44, 3, 1), random_write_mask(), 14);
    end
    wait_cycles(200);
    memory.wb_credit_hold = 0;
    wait_idle(10000, "R4");
  endtask

  // R5: a dirty victim still in the writeback buffer is read again
  task automatic case_victim_in_writeback_buffer();
    longint hold_start;
    for (int line = 0; line < 8; line++) begin
      send_full_write(address_of(100 + line, 45, 3, 0), line);
    end
    wait_idle(5000, "R5 set-up");
    wait_cycles(100);
    memory.wb_credit_hold = 1;
    hold_start = cycle;

    // four dirty victims use up the writeback credits
    for (int line = 0; line < 4; line++) begin
      send_read(address_of(110 + line, 45, 3, 1), 9);
    end
    wait_idle(5000, "R5 credits");

    // the next victim stays in the writeback buffer
    send_read(address_of(114, 45, 3, 1), 9);
    wait_idle(5000, "R5 eviction");
    for (int line = 0; line < 8; line++) begin
      send_read(address_of(100 + line, 45, 3, 0), 10);
    end
    while (cycle - hold_start < 500) begin
      @(posedge core_clk);
    end
    memory.wb_credit_hold = 0;
    wait_idle(10000, "R5");
  endtask

  // Victim choice in a full set follows the 7-bit tree pseudo-LRU, touched by every hit and allocation. Requests
  // go one at a time, so no tracker entry excludes a way, and the invalidation names the victim.
  task automatic case_replacement_order();
    bit tree [7];
    int line_in_way [8];
    for (int way = 0; way < 8; way++) begin
      line_in_way[way] = way;
      send_read(address_of(500 + way, 48, 6, 0), way);
      wait_idle(5000, "replacement set-up");
      plru_touch(tree, way);
    end
    for (int round = 0; round < 12; round++) begin
      int victim;
      int touches;
      touches = random_below(4);
      for (int touch = 0; touch < touches; touch++) begin
        int way;
        way = random_below(8);
        send_read(address_of(500 + line_in_way[way], 48, 6, 0), random_below(16));
        wait_idle(5000, "replacement touches");
        plru_touch(tree, way);
      end
      victim = plru_victim(tree);
      start_log();
      send_read(address_of(508 + round, 48, 6, 0), random_below(16));
      wait_idle(5000, "replacement miss");
      if (invalidation_log.size() != 1 || invalidation_log[0] != line_of(address_of(500 + line_in_way[victim], 48, 6, 0)))
      begin
        error($sformatf("pseudo-LRU: miss %0d should evict the line in way %0d (%h), invalidations seen: %p", round,
                        victim, line_of(address_of(500 + line_in_way[victim], 48, 6, 0)), invalidation_log));
      end
      logging = 0;
      line_in_way[victim] = 8 + round;
      plru_touch(tree, victim);
    end
  endtask

  // After a core reset every set is empty: eight misses fill ways 0 to 7 in order, one hit touches a way that
  // differs from set to set, and the next miss must evict the pseudo-LRU way of that set
  task automatic case_replacement_all_sets();
    memory.fill_latency_min = 1;
    memory.fill_latency_max = 3;
    for (int set = 0; set < 128; set++) begin
      bit tree [7];
      int victim;
      for (int way = 0; way < 8; way++) begin
        send_read(address_of(700 + way, set, 1, 0), way);
        wait_responses("replacement in every set");
        plru_touch(tree, way);
      end
      send_read(address_of(700 + set % 8, set, 1, 0), 8);
      wait_responses("replacement in every set");
      plru_touch(tree, set % 8);
      victim = plru_victim(tree);
      start_log();
      send_read(address_of(708, set, 1, 0), 9);
      wait_responses("replacement in every set");
      if (invalidation_log.size() != 1 || invalidation_log[0] != line_of(address_of(700 + victim, set, 1, 0))) begin
        error($sformatf("pseudo-LRU of set %0d: the miss should evict the line in way %0d (%h), invalidations seen: %p",
                        set, victim, line_of(address_of(700 + victim, set, 1, 0)), invalidation_log));
      end
      logging = 0;
    end
    memory.fill_latency_min = 20;
    memory.fill_latency_max = 60;
  endtask

  // The replacement state belongs to each set, so traffic to other sets must not change a set's victim. The check
  // above leaves every set that agrees in set % 8 with the same history, apart from set 110, which saw its first
  // line once more and is left out. Each round sends one miss to every set in an order that puts sets of other
  // classes in between, and every set of a class must evict the same line.
  task automatic case_replacement_interleaved();
    memory.fill_latency_min = 1;
    memory.fill_latency_max = 3;
    for (int round = 0; round < 3; round++) begin
      int class_set [8];
      logic [21:0] class_victim [8];
      for (int class_index = 0; class_index < 8; class_index++) begin
        class_set[class_index] = -1;
      end
      for (int step = 0; step < 128; step++) begin
        int set;
        logic [21:0] victim;
        set = (round == 0) ? step : (round == 1) ? 127 - step : (37 * step) % 128;
        if (set != 110) begin
          start_log();
          send_read(address_of(709 + round, set, 1, 0), 10 + round);
          wait_responses("interleaved replacement");
          if (invalidation_log.size() != 1 || invalidation_log[0][10:4] != 7'(set)) begin
            error($sformatf("interleaved replacement, round %0d: a miss in set %0d gave the invalidations %p", round,
                            set, invalidation_log));
          end else begin
            victim = invalidation_log[0][32:11];
            if (class_set[set % 8] < 0) begin
              class_set[set % 8] = set;
              class_victim[set % 8] = victim;
            end else if (victim != class_victim[set % 8]) begin
              error($sformatf("interleaved replacement, round %0d: set %0d evicted line %0d, but set %0d with the same history evicted line %0d",
                              round, set, victim, class_set[set % 8], class_victim[set % 8]));
            end
          end
          logging = 0;
        end
      end
    end
    memory.fill_latency_min = 20;
    memory.fill_latency_max = 60;
  endtask

  // Each node points at the half that holds the less recently used ways
  function automatic void plru_touch(ref bit tree [7], input int way);
    int node;
    node = 0;
    for (int level = 2; level >= 0; level--) begin
      tree[node] = !way[level];
      node = 2 * node + 1 + way[level];
    end
  endfunction

  function automatic int plru_victim(bit tree [7]);
    int node;
    int way;
    node = 0;
    way = 0;
    for (int level = 0; level < 3; level++) begin
      way = 2 * way + tree[node];
      node = 2 * node + 1 + tree[node];
    end
    return way;
  endfunction

  // Evict every line of the sets by serial misses, then memory must hold what the reference holds
  task automatic flush_and_compare(input int first_set, input int sets);
    int compared;
    for (int set = first_set; set < first_set + sets; set++) begin
      for (int line = 0; line < 8; line++) begin
        send_read(address_of(1000 + line, set, 6, 0), 0);
        wait_idle(5000, "flush");
      end
    end
    wait_cycles(200);
    compared = 0;
    foreach (touched[sector]) begin
      int set;
      set = sector[12:6];
      if (set >= first_set && set < first_set + sets) begin
        compared++;
        if (memory.stored(sector) != ref_model.current(sector)) begin
          error($sformatf("after every line of set %0d was evicted, memory holds %h for sector %h, expected %h", set,
                          memory.stored(sector), sector, ref_model.current(sector)));
        end
      end
    end
    note($sformatf("memory image compared for %0d sectors", compared));
  endtask

  task automatic test_evict();
    xbar.gap_percent = 0;
    set_readies(100, 100);
    case_evictions();
    case_victim_access();
    case_fetching_way();
    case_writeback_credits_held();
    case_victim_in_writeback_buffer();
    case_replacement_order();

    // evictions under back-pressure on invalidations and credits
    xbar.gap_percent = 10;
    set_readies(70, 40);
    memory.credit_delay_max = 40;
    make_pool(46, 2, 16);
    random_traffic(800);
    wait_idle(40000, "eviction traffic");
    xbar.gap_percent = 0;
    set_readies(100, 100);
    memory.credit_delay_max = 12;
    flush_and_compare(40, 8);
    finish_test();
  endtask

  // True once a memory read of the sector has been logged
  function automatic bit sector_fetched(logic [39:0] address);
    foreach (memory_read_log[index]) begin
      if (memory_read_log[index].sector == sector_of(address)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Eight lines with four dirty sectors each, then two of them evicted with the writeback credits held, which
  // leaves four sectors sent and four in the writeback buffer
  task automatic fill_writeback_buffer(input int set, input int first_tag, input string what);
    for (int line = 0; line < 8; line++) begin
      for (int sector = 0; sector < 4; sector++) begin
        send_full_write(address_of(first_tag + line, set, 2, sector), line);
      end
      wait_idle(2000, what);
    end
    memory.wb_credit_hold = 1;
    for (int line = 8; line < 10; line++) begin
      send_read(address_of(first_tag + line, set, 2, 0), 3);
      wait_idle(2000, what);
    end
  endtask

  // A core reset while a miss waits for writeback slots behind eight misses whose fills are held, so that it holds
  // a tracker entry above those that single requests use. After the reset the wait for slots starts afresh. A miss
  // that waits again is served once the credits return, and the requests behind it to its sector follow in order.
  task automatic case_slot_waiter_reset();
    logic [39:0] parked_address;
    longint start;

    start = cycle;
    while (memory.slice_wb_credits != 4) begin
      @(posedge core_clk);
      if (cycle - start > 2000) begin
        abandon("slot wait in reset: writeback credits not all returned");
      end
    end
    fill_writeback_buffer(60, 800, "slot wait in reset: set-up");

    // eight misses wait for fills
    memory.fill_hold = 1;
    for (int set = 0; set < 8; set++) begin
      send_masked(OP_WRITE, address_of(820, 61 + set, 2, set % 4), random_write_mask() & ~32'h1, set);
    end
    wait_cycles(40);

    // a ninth miss waits for slots when the reset comes
    parked_address = address_of(830, 60, 2, 1);
    start_log();
    send_read(parked_address, 4);
    wait_cycles(60);
    if (sector_fetched(parked_address)) begin
      error("slot wait in reset: a miss with four dirty victim sectors was served with the writeback buffer full");
    end
    logging = 0;
    core_reset(16);
    memory.fill_hold = 0;
    memory.wb_credit_hold = 0;
    first_access_after_core_reset(address_of(840, 62, 2, 0), "core reset with a miss waiting for slots");
    wait_idle(2000, "after the core reset with a miss waiting for slots");

    // the same wait after the reset
    fill_writeback_buffer(60, 850, "slot wait after reset: set-up");
    parked_address = address_of(870, 60, 2, 2);
    start_log();
    send_read(parked_address, 5);
    send_masked(OP_WRITE, parked_address, random_write_mask(), 6);
    send_read(parked_address, 7);
    wait_cycles(60);
    if (sector_fetched(parked_address)) begin
      error("slot wait after reset: a miss with four dirty victim sectors was served with the writeback buffer full");
    end
    logging = 0;
    memory.wb_credit_hold = 0;
    wait_idle(2000, "slot wait after reset: miss served once the credits return");
  endtask

  // Core reset alone, in mid-traffic, with the ring working throughout
  task automatic test_reset_core();
    logic [31:0] value;
    bit ok;
    int status_ticket;

    xbar.gap_percent = 0;
    set_readies(100, 100);
    memory.fill_latency_min = 20;
    memory.fill_latency_max = 60;
    memory.junk_fills_in_reset = 1;
    start_ring_activity();

    // dirty lines that the reset loses
    for (int line = 0; line < 4; line++) begin
      for (int sector = 0; sector < 4; sector++) begin
        send_full_write(address_of(1 + line, 110, 2, sector), line);
      end
      send_read(address_of(1 + line, 110, 2, line), 4 + line);
    end
    wait_idle(5000, "reset set-up");

    // sixteen reads issued; the slice takes as many as it has response slots for
    memory.fill_hold = 1;
    for (int line = 0; line < 16; line++) begin
      send_read(address_of(20 + line, 112 + line % 8, 2, line % 4), line);
    end
    wait_settled(8, "sixteen reads");
    note($sformatf("core reset with %0d reads taken by the slice, %0d more at the crossbar, %0d fills held at memory",
                   outstanding.num(), waiting(), memory.fills_pending()));
    core_reset(12);
    memory.fill_hold = 0;
    first_access_after_core_reset(address_of(1, 110, 2, 0), "first core reset");
    wait_idle(5000, "after first core reset");

    // a reset in the middle of random traffic with back-pressure
    xbar.gap_percent = 10;
    set_readies(70, 60);
    make_pool(110, 4, 10);
    fork
      random_traffic(2400);
    join_none
    wait_cycles(900);
    core_reset(20);
    first_access_after_core_reset(address_of(2, 110, 2, 1), "core reset in traffic");
    while (traffic_running) begin
      @(posedge core_clk);
    end
    wait_idle(40000, "traffic after reset");
    case_slot_waiter_reset();

    // a register read started in a core reset is served once the tag clear ends
    stop_ring_activity();
    status_ticket = ring.submit_read(REG_STATUS);
    core_reset(60);
    // the first line of the replacement check below, which then hits on it in way 0
    first_access_after_core_reset(address_of(700, 110, 1, 0), "core reset with ring read");
    ring_wait(status_ticket, value, ok);
    if (!ok || value[0] != 1'b1) begin
      error($sformatf("STATUS read across a core reset gave %h, tag clear not done", value));
    end
    ring_read(REG_ID, value, ok);
    if (!ok || value != RING_ID) begin
      error($sformatf("ring read of ID after core reset gave %h", value));
    end
    wait_idle(5000, "after the last core reset");
    case_replacement_all_sets();
    case_replacement_interleaved();
    finish_test();
  endtask

  // Ring reset alone, in mid-packet, with core traffic throughout
  task automatic test_reset_ring();
    logic [31:0] value;
    bit ok;

    xbar.gap_percent = 20;
    set_readies(80, 80);
    make_pool(120, 4, 10);
    fork
      random_traffic(2500);
    join_none

    // a write dropped in mid-packet leaves CONTROL alone
    void'(ring.submit_write(REG_CONTROL, 32'h0));
    repeat (2) @(posedge ring_clk);
    ring_reset(4);
    check_ring_read(REG_ID, RING_ID, "first ring access after reset in mid-packet");
    check_ring_read(REG_CONTROL, 32'h1, "CONTROL after a write cut by ring reset");

    // a packet for the downstream node cut while it passes
    void'(ring.submit_pass(2'b01, 6'd1, 8'h33, 32'hDEAD_BEEF));
    repeat (5) @(posedge ring_clk);
    ring_reset(3);
    ring_pass(2'b00, 6'd2, 8'h44, 32'h1234_5678, ok);
    if (!ok) begin
      error("packet for the downstream node lost after ring reset");
    end
    check_ring_read(REG_ID, RING_ID, "ring read after reset in mid-forward");

    // a register read cut while its handshake to the core is in progress
    void'(ring.submit_read(REG_STATUS));
    repeat (9) @(posedge ring_clk);
    ring_reset(5);
    check_ring_read(REG_ID, RING_ID, "ring read after reset in handshake");
    ring_write(REG_CONTROL, 32'h1, ok);
    if (!ok) begin
      error("CONTROL write after ring reset got no response");
    end
    check_ring_read(REG_CONTROL, 32'h1, "CONTROL after ring reset");

    // resets at random points of random transactions
    for (int trial = 0; trial < 6; trial++) begin
      case (random_below(3))
        0: void'(ring.submit_read(8'(random_below(3))));
        1: void'(ring.submit_write(8'h30, random_word()));
        default: void'(ring.submit_pass(2'(random_below(4)), 6'(1 + random_below(5)), 8'(random_below(256)),
                                        random_word()));
      endcase
      repeat (1 + random_below(20)) @(posedge ring_clk);
      ring_reset(2 + random_below(5));
      check_ring_read(REG_ID, RING_ID, $sformatf("ring read after random reset %0d", trial));
    end
    while (traffic_running) begin
      @(posedge core_clk);
    end
    wait_idle(40000, "core traffic during ring resets");
    finish_test();
  endtask

  task automatic check_ring_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit ok;
    ring_read(address, value, ok);
    if (!ok) begin
      error($sformatf("%s: no response", what));
    end else if (value != expected) begin
      error($sformatf("%s: register %h read %h, expected %h", what, address, value, expected));
    end
  endtask

  // R1, R6, R10, R16
  task automatic test_review1();
    logic [39:0] line_address;
    int accepted_before;

    xbar.gap_percent = 0;
    set_readies(100, 100);

    // warm lines
    for (int line = 0; line < 8; line++) begin
      for (int sector = 0; sector < 4; sector++) begin
        send_full_write(address_of(1 + line, 60 + line / 4, 4, sector), line);
      end
    end
    wait_idle(5000, "warm-up");
    for (int line = 0; line < 8; line++) begin
      send_read(address_of(1 + line, 60 + line / 4, 4, 0), 15);
    end
    wait_idle(5000, "warm-up reads");

    // R10: one read hit on a warm line
    start_log();
    send_read(address_of(1, 60, 4, 1), 1);
    wait_idle(1000, "R10");
    check_latencies("R10 read hit");

    // R1: sectors 0 to 3 of one line back to back, then two lines
    start_log();
    for (int sector = 0; sector < 4; sector++) begin
      send_read(address_of(2, 60, 4, sector), sector);
    end
    wait_idle(1000, "R1");
    check_latencies("R1 one line");
    check_consecutive("R1 one line");
    start_log();
    for (int line = 3; line < 5; line++) begin
      for (int sector = 0; sector < 4; sector++) begin
        send_read(address_of(line, 60, 4, sector), line * 4 + sector);
      end
    end
    wait_idle(1000, "R1");
    check_latencies("R1 two lines");
    check_consecutive("R1 two lines");
    logging = 0;

    // R6: xbar_rsp_ready low for 50 cycles in a hit stream
    accepted_before = requests_accepted;
    for (int index = 0; index < 64; index++) begin
      send_read(address_of(1 + index % 8, 60 + (index % 8) / 4, 4, index % 4), index % 16);
    end
    while (requests_accepted - accepted_before < 10) begin
      @(posedge core_clk);
    end
    xbar.rsp_hold_low = 1;
    wait_cycles(50);
    xbar.rsp_hold_low = 0;
    wait_idle(5000, "R6 responses");

    // R6: three misses whose victims are held by L1s, with xbar_inv_ready low
    case_invalidations_held();

    // R16: ready toggling every cycle
    xbar.rsp_toggle = 1;
    xbar.inv_toggle = 1;
    make_pool(66, 2, 12);
    random_traffic(400);
    wait_idle(20000, "R16 toggling");
    xbar.rsp_toggle = 0;
    xbar.inv_toggle = 0;
    set_readies(100, 100);
    foreach (pool[index]) begin
      for (int sector = 0; sector < 4; sector++) begin
        send_read({pool[index], 2'(sector), 5'd0}, 15);
      end
    end
    wait_idle(20000, "R16 re-read");

    // R16: ready held high, one response per cycle
    start_log();
    for (int index = 0; index < 16; index++) begin
      send_read(address_of(1 + index / 4, 60, 4, index % 4), index);
    end
    wait_idle(1000, "R16 burst");
    check_consecutive("R16 burst");
    check_latencies("R16 burst");
    logging = 0;

    // partial writes that alternate between banks 0 and 1 run at one per cycle
    start_log();
    for (int index = 0; index < 16; index++) begin
      send_masked(OP_WRITE, address_of(1 + index / 2 % 4, 60, 4, index % 2), 32'h00FF_FF00, index);
    end
    wait_idle(1000, "partial writes");
    check_consecutive_accepts(16, "partial writes alternating between banks 0 and 1");
    logging = 0;
    finish_test();
  endtask

  task automatic case_invalidations_held();
    int invalidations_before;
    longint start;
    for (int set = 63; set <= 65; set++) begin
      for (int line = 0; line < 8; line++) begin
        send_read(address_of(1 + line, set, 4, line % 4), line + set % 4);
      end
    end
    wait_idle(10000, "R6 set-up");
    start_log();
    invalidations_before = invalidations_seen;
    xbar.inv_hold_low = 1;
    for (int set = 63; set <= 65; set++) begin
      send_read(address_of(20, set, 4, 0), 12);
    end
    wait_cycles(150);
    if (invalidations_seen != invalidations_before) begin
      error("R6: invalidation taken while xbar_inv_ready was low");
    end
    if (response_log.size() != 0) begin
      error($sformatf("R6: %0d misses answered before the invalidation of their victims was taken",
                      response_log.size()));
    end
    xbar.inv_hold_low = 0;
    wait_idle(5000, "R6 invalidations");
    if (invalidation_log.size() != 3) begin
      error($sformatf("R6: three victims held by L1s gave %0d invalidations", invalidation_log.size()));
    end else if (set_of({invalidation_log[0], 7'd0}) == set_of({invalidation_log[1], 7'd0})
                 || set_of({invalidation_log[1], 7'd0}) == set_of({invalidation_log[2], 7'd0})
                 || set_of({invalidation_log[0], 7'd0}) == set_of({invalidation_log[2], 7'd0})) begin
      error("R6: the three invalidations are not one for each set");
    end
    logging = 0;
  endtask

  function automatic void check_latencies(string what);
    foreach (response_log[index]) begin
      longint latency;
      latency = response_log[index].responded - response_log[index].accepted;
      if (latency > HIT_LATENCY_LIMIT) begin
        error($sformatf("%s: read hit of sector %h took %0d cycles between handshakes, limit %0d", what,
                        response_log[index].sector, latency, HIT_LATENCY_LIMIT));
      end
    end
    if (response_log.size() > 0) begin
      note($sformatf("%s: latency %0d cycles", what, response_log[0].responded - response_log[0].accepted));
    end
  endfunction

  function automatic void check_consecutive(string what);
    for (int index = 1; index < accept_log.size(); index++) begin
      if (accept_log[index] != accept_log[index - 1] + 1) begin
        error($sformatf("%s: requests taken at cycles %0d and %0d, not back to back", what, accept_log[index - 1],
                        accept_log[index]));
      end
    end
    for (int index = 1; index < response_log.size(); index++) begin
      if (response_log[index].responded != response_log[index - 1].responded + 1) begin
        error($sformatf("%s: responses at cycles %0d and %0d, not one per cycle", what,
                        response_log[index - 1].responded, response_log[index].responded));
      end
    end
  endfunction

  // R13, R14, R15, and the counterexamples of the protocol models
  task automatic test_review2();
    xbar.gap_percent = 0;
    set_readies(100, 100);
    case_set_index();
    case_same_sector_order();
    case_writeback_starvation();
    model_set = 14;
    case_response_counter_wrap();
    case_victim_behind_miss();
    case_no_way_wakeup();
    case_slot_waiter_handoff();
    finish_test();
  endtask

  // R15: addresses that differ only in the set bits use different sets, and [10:7] stays in the tag
  task automatic case_set_index();
    int reads_before;
    int writebacks_before;
    int invalidations_before;
    for (int line = 0; line < 16; line++) begin
      for (int sector = 0; sector < 4; sector++) begin
        send_full_write(address_of(7, line * 8 + 5, 0, sector), line);
        if (line < 8) begin
          send_full_write(address_of(8, 64 + line, 0, sector), line);
        end
      end
    end
    for (int line = 0; line < 8; line++) begin
      for (int sector = 0; sector < 4; sector++) begin
        send_full_write(address_of(9, 3, line, sector), line);
      end
    end
    reads_before = memory_reads_seen;
    writebacks_before = writebacks_seen;
    invalidations_before = invalidations_seen;
    wait_idle(5000, "R15 writes");
    for (int line = 0; line < 16; line++) begin
      for (int sector = 0; sector < 4; sector++) begin
        send_read(address_of(7, line * 8 + 5, 0, sector), line);
        if (line < 8) begin
          send_read(address_of(8, 64 + line, 0, sector), line);
        end
      end
    end
    for (int line = 0; line < 8; line++) begin
      for (int sector = 0; sector < 4; sector++) begin
        send_read(address_of(9, 3, line, sector), 15 - line);
      end
    end
    wait_idle(5000, "R15 reads");
    if (memory_reads_seen != reads_before || writebacks_seen != writebacks_before
        || invalidations_seen != invalidations_before) begin
      error($sformatf("R15: 32 lines that fit their sets gave %0d memory reads, %0d writebacks, %0d invalidations",
                      memory_reads_seen - reads_before, writebacks_seen - writebacks_before,
                      invalidations_seen - invalidations_before));
    end

    // a ninth line in the set of the eight that differ only in addr[10:7] evicts exactly one
    start_log();
    send_full_write(address_of(9, 3, 8, 0), 0);
    send_read(address_of(9, 3, 8, 0), 0);
    wait_idle(5000, "R15 ninth line");
    wait_cycles(100);
    if (writeback_log.size() != 4 || invalidation_log.size() != 1) begin
      error($sformatf("R15: a ninth line evicted %0d dirty sectors and sent %0d invalidations, expected 4 and 1",
                      writeback_log.size(), invalidation_log.size()));
    end else begin
      foreach (writeback_log[index]) begin
        if (writeback_log[index].sector[34:2] != invalidation_log[0]) begin
          error($sformatf("R15: writeback of sector %h is not from the invalidated line %h",
                          writeback_log[index].sector, invalidation_log[0]));
        end
      end
    end
    logging = 0;
  endtask

  // R13: four requests to one sector of an uncached line on consecutive edges. A partial write or atomic ahead
  // of the full write holds its bank, so only patterns without one must be taken back to back.
  task automatic case_same_sector_order();
    logic [3:0] patterns [8][4];
    patterns[0] = '{OP_READ, OP_READ, OP_WRITE, OP_READ};
    patterns[1] = '{OP_READ, OP_WRITE, OP_WRITE, OP_READ};
    patterns[2] = '{4'd13, OP_READ, OP_WRITE, OP_ADD};
    patterns[3] = '{OP_READ, OP_READ, OP_WRITE, OP_CAS};
    patterns[4] = '{OP_ADD, OP_READ, OP_WRITE, OP_ADD};
    patterns[5] = '{OP_WRITE, OP_XCHG, OP_WRITE, OP_READ};
    patterns[6] = '{OP_CAS, OP_WRITE, OP_READ, OP_SMAX};
    patterns[7] = '{OP_READ, OP_OR, OP_WRITE, OP_XOR};
    for (int round = 0; round < 2; round++) begin
      for (int pattern = 0; pattern < 8; pattern++) begin
        logic [39:0] address;
        address = address_of(20 + round, 70 + pattern, 0, pattern % 4);

        // second round: the line is present and only the sector is missing
        if (round == 1) begin
          send_full_write(address_of(20 + round, 70 + pattern, 0, (pattern + 1) % 4), 0);
          wait_idle(5000, "R13 set-up");
        end
        start_log();
        for (int index = 0; index < 4; index++) begin
          logic [3:0] opcode;
          opcode = patterns[pattern][index];
          if (opcode == OP_WRITE) begin
            send_masked(opcode, address, (index == 1 || index == 2) ? MASK_FULL : random_write_mask() & ~32'h8000_0000,
                        index + 4);
          end else begin
            send_masked(opcode, address, is_atomic(opcode) ? MASK_FULL : random_word(), index + 4);
          end
        end
        wait_idle(5000, "R13");
        if (pattern < 4) begin
          check_consecutive_accepts(4, $sformatf("R13 pattern %0d round %0d", pattern, round));
        end
      end
    end
    logging = 0;
  endtask

  // The first requests of a log must have been taken on consecutive edges
  function automatic void check_consecutive_accepts(int count, string what);
    for (int index = 1; index < count && index < accept_log.size(); index++) begin
      if (accept_log[index] != accept_log[index - 1] + 1) begin
        error($sformatf("%s: requests taken at cycles %0d and %0d, not on consecutive edges", what,
                        accept_log[index - 1], accept_log[index]));
      end
    end
  endfunction

  // R14: a miss whose victim has four dirty sectors, among misses that each evict one dirty sector
  task automatic case_writeback_starvation();
    longint accepted;
    longint answered;
    logic [34:0] starved_sector;
    int scattered;

    for (int line = 0; line < 8; line++) begin
      for (int sector = 0; sector < 4; sector++) begin
        send_full_write(address_of(10 + line, 90, 0, sector), 0);
      end
      for (int set = 91; set <= 97; set++) begin
        send_full_write(address_of(10 + line, set, 0, line % 4), 1);
      end
    end
    wait_idle(5000, "R14 set-up");
    wait_cycles(100);

    memory.credit_delay_min = 80;
    memory.credit_delay_max = 80;
    start_log();
    scattered = 0;
    for (int index = 0; index < 120; index++) begin
      if (index == 10) begin
        starved_sector = sector_of(address_of(50, 90, 0, 1));
        send_read(address_of(50, 90, 0, 1), 9);
      end
      send_full_write(address_of(200 + index, 91 + index % 7, 0, index % 4), 2);
      scattered++;
    end
    wait_idle(60000, "R14");
    accepted = 0;
    answered = 0;
    foreach (response_log[index]) begin
      if (response_log[index].sector == starved_sector) begin
        accepted = response_log[index].accepted;
        answered = response_log[index].responded;
      end
    end
    note($sformatf("R14: miss taken at cycle %0d and answered at %0d; the last of %0d scattered misses was taken at %0d",
                   accepted, answered, scattered, accept_log[accept_log.size() - 1]));
    if (answered - accepted > 1200) begin
      error($sformatf("R14: miss with four dirty victim sectors waited %0d cycles for its response, bound 1200",
                      answered - accepted));
    end
    logging = 0;
    memory.credit_delay_min = 1;
    memory.credit_delay_max = 12;
  endtask

  // Freed writeback slots are held for the first miss X that had to wait for them. Here X no longer needs slots
  // when it is replayed, because a hit has made its dirty victim the most recently used line of its set. The next
  // miss Y that waits for a slot must then be served, and must not wait for X's fill, which memory withholds.
  task automatic case_slot_waiter_handoff();
    int drain_set;
    int waiter_set;
    int younger_set;
    logic [39:0] waiter_address;
    longint released;
    longint start;
    longint waiter_fetched;
    longint younger_written;

    drain_set = take_set();
    waiter_set = take_set();
    younger_set = take_set();
    waiter_address = address_of(620, waiter_set, 2, 3);

    // one dirty sector in every line of two sets, four in the first line of the waiter's set
    for (int line = 0; line < 8; line++) begin
      send_full_write(address_of(600 + line, drain_set, 2, 0), line);
      send_full_write(address_of(600 + line, younger_set, 2, 1), line);
    end
    for (int sector = 0; sector < 4; sector++) begin
      send_full_write(address_of(600, waiter_set, 2, sector), 0);
    end
    wait_idle(2000, "slot hand-off set-up");

    // seven clean lines after it, which leaves the dirty line as the victim
    for (int line = 1; line < 8; line++) begin
      send_read(address_of(600 + line, waiter_set, 2, 0), line);
      wait_idle(2000, "slot hand-off set-up");
    end
    start = cycle;
    while (memory.slice_wb_credits != 4) begin
      @(posedge core_clk);
      if (cycle - start > 2000) begin
        abandon("slot hand-off: writeback credits not all returned");
      end
    end

    // eight dirty evictions with the credits held: four sectors leave and four fill the writeback buffer
    memory.wb_credit_hold = 1;
    for (int line = 0; line < 8; line++) begin
      send_read(address_of(610 + line, drain_set, 2, 2), 3);
      wait_idle(2000, "slot hand-off: buffer filled");
    end

    // X waits for four slots
    start_log();
    send_read(waiter_address, 4);
    wait_cycles(60);
    if (memory_read_log.size() != 0) begin
      error("slot hand-off: the miss whose victim has four dirty sectors was served with the writeback buffer full");
    end

    // a hit on X's victim, then Y, a full write whose victim has one dirty sector
    send_read(address_of(600, waiter_set, 2, 0), 5);
    wait_outstanding(1, 500, "slot hand-off: hit while a miss waits for slots");
    send_full_write(address_of(620, younger_set, 2, 1), 6);
    wait_cycles(60);

    // slots come free while memory withholds every fill
    memory.fill_hold = 1;
    memory.wb_credit_hold = 0;
    released = cycle;
    waiter_fetched = -1;
    younger_written = -1;
    while (cycle - released < 400 && (waiter_fetched < 0 || younger_written < 0)) begin
      @(posedge core_clk);
      foreach (memory_read_log[index]) begin
        if (waiter_fetched < 0 && memory_read_log[index].sector == sector_of(waiter_address)) begin
          waiter_fetched = memory_read_log[index].cycle;
        end
      end
      foreach (writeback_log[index]) begin
        if (younger_written < 0 && set_of({writeback_log[index].sector, 5'd0}) == 7'(younger_set)) begin
          younger_written = writeback_log[index].cycle;
        end
      end
    end
    note($sformatf("slot hand-off: credits released at cycle %0d, X fetched at %0d, Y's victim written back at %0d",
                   released, waiter_fetched, younger_written));
    if (waiter_fetched < 0) begin
      error("slot hand-off: X was not served within 400 cycles of the writeback credits coming back");
    end
    if (younger_written < 0) begin
      error("slot hand-off: Y's dirty victim was not written back within 400 cycles while X's fill was withheld");
    end
    logging = 0;
    memory.fill_hold = 0;
    wait_idle(5000, "slot hand-off");
  endtask

  // Counterexamples of the protocol models

  // Sets that the R13 to R15 cases leave empty
  function automatic int take_set();
    while (model_set % 8 == 5 || (model_set >= 64 && model_set <= 77) || (model_set >= 90 && model_set <= 97)) begin
      model_set++;
    end
    if (model_set >= 128) begin
      error("protocol-model cases ran out of empty sets");
    end
    model_set++;
    return model_set - 1;
  endfunction

  // Victims' invalidations wait at a held xbar_inv_ready while more responses leave than the 6-bit response
  // counters can tell apart. Six victims go at once, more than the port and its staging registers hold, so some
  // of them wait in their tracker entries. Odd rounds send the misses among the hits, so that responses are still
  // in flight when the victims are chosen.
  task automatic case_response_counter_wrap();
    int hot_set;
    hot_set = take_set();
    for (int line = 0; line < 8; line++) begin
      for (int sector = 0; sector < 4; sector++) begin
        send_full_write(address_of(300 + line, hot_set, 2, sector), line);
      end
    end
    wait_idle(5000, "counter wrap set-up");

    for (int round = 0; round < 4; round++) begin
      int sets [6];
      string set_list;
      int responses;
      int invalidations_before;
      int first_hits;
      longint raised;
      longint taken;

      // 40 and 50 are past half the counter range, and 104 is 40 again after a wrap
      case (round)
        0: responses = 40;
        1: responses = 50;
        2: responses = 70;
        default: responses = 104;
      endcase

      // six sets whose every line is held by L1 2
      set_list = "";
      for (int victim = 0; victim < 6; victim++) begin
        sets[victim] = take_set();
        set_list = {set_list, $sformatf(" %0d", sets[victim])};
        for (int line = 0; line < 8; line++) begin
          send_read(address_of(310 + line, sets[victim], 2, line % 4), 2);
        end
      end
      wait_idle(5000, "counter wrap: lines held by L1 2");

      // one miss in each set with the invalidations held, then read hits in another set
      start_log();
      invalidations_before = invalidations_seen;
      xbar.inv_hold_low = 1;
      wait_cycles(2);
      first_hits = (round % 2 == 1) ? 8 : 0;
      for (int index = 0; index < first_hits; index++) begin
        send_read(address_of(300 + index % 8, hot_set, 2, (index / 8) % 4), index % 16);
      end
      for (int victim = 0; victim < 6; victim++) begin
        send_read(address_of(320, sets[victim], 2, 0), 5 + victim);
      end
      if (first_hits == 0) begin
        wait_cycles(30);
      end
      for (int index = first_hits; index < responses; index++) begin
        send_read(address_of(300 + index % 8, hot_set, 2, (index / 8) % 4), index % 16);
      end
      wait_outstanding(6, 4000, $sformatf("counter wrap: %0d hits while six invalidations wait", responses));
      if (invalidations_seen != invalidations_before) begin
        error("counter wrap: invalidation taken while xbar_inv_ready was low");
      end

      // no traffic from here
      xbar.inv_hold_low = 0;
      raised = cycle;
      while (invalidations_seen - invalidations_before < 6) begin
        @(posedge core_clk);
        if (cycle - raised > 50) begin
          abandon($sformatf("counter wrap: %0d of 6 invalidations (sets%s) taken in 50 cycles from cycle %0d, after %0d responses",
                            invalidations_seen - invalidations_before, set_list, raised, responses));
        end
      end
      taken = cycle;
      wait_idle(2000, $sformatf("counter wrap: misses behind the invalidations, after %0d responses", responses));
      foreach (invalidation_log[index]) begin
        int set;
        bit expected;
        set = set_of({invalidation_log[index], 7'd0});
        expected = 0;
        foreach (sets[victim]) begin
          expected |= set == sets[victim];
        end
        if (!expected) begin
          error($sformatf("counter wrap: invalidation of line %h outside the six sets", invalidation_log[index]));
        end
      end
      note($sformatf("counter wrap: %0d responses while 6 invalidations waited, all taken %0d cycles after release",
                     responses, taken - raised));
      logging = 0;
    end
  endtask

  // R2 at T3: dirty victim V is read one cycle behind the full write whose miss evicts it. Memory answers at once
  // and the writeback credits are used up, so a read of V that reached memory ahead of V's writeback would return
  // the old data. The second round sends an atomic instead of the read.
  task automatic case_victim_behind_miss();
    int fill_latency_min;
    int fill_latency_max;
    fill_latency_min = memory.fill_latency_min;
    fill_latency_max = memory.fill_latency_max;

    for (int round = 0; round < 2; round++) begin
      int set;
      int spare_set;
      logic [39:0] victim;
      longint written_back;
      longint fetched;
      longint start;

      set = take_set();
      spare_set = take_set();
      victim = address_of(400, set, 2, 1);

      // V first into the empty set, then seven clean lines, which leaves V as the pseudo-LRU victim
      send(OP_WRITE, victim, MASK_FULL, {8{32'h5EC7_0000 + 32'(round)}}, 0);
      wait_idle(2000, "R2 at T3 set-up");
      for (int line = 1; line < 8; line++) begin
        send_read(address_of(400 + line, set, 2, 1), line);
        wait_idle(2000, "R2 at T3 set-up");
      end

      // four dirty evictions in another set use up the writeback credits
      for (int line = 0; line < 8; line++) begin
        send_full_write(address_of(410 + line, spare_set, 2, 0), 0);
      end
      wait_idle(2000, "R2 at T3 dirty lines");
      start = cycle;
      while (memory.slice_wb_credits != 4) begin
        @(posedge core_clk);
        if (cycle - start > 2000) begin
          abandon("R2 at T3: writeback credits not all returned");
        end
      end
      memory.wb_credit_hold = 1;
      for (int line = 0; line < 4; line++) begin
        send_read(address_of(420 + line, spare_set, 2, 0), 3);
        wait_idle(2000, "R2 at T3 credits");
      end
      if (memory.slice_wb_credits != 0) begin
        error($sformatf("R2 at T3: four dirty evictions left the slice %0d writeback credits",
                        memory.slice_wb_credits));
      end

      // the miss to M, and V on the next edge
      memory.fill_latency_min = 1;
      memory.fill_latency_max = 1;
      start_log();
      send_full_write(address_of(430, set, 2, 1), 4);
      if (round == 0) begin
        send_read(victim, 7);
      end else begin
        send(OP_ADD, victim, MASK_FULL, {8{32'd3}}, 7);
      end
      wait_cycles(50);
      memory.wb_credit_hold = 0;
      wait_idle(5000, "R2 at T3");
      check_consecutive_accepts(2, "R2 at T3: full write to M, then V");

      written_back = -1;
      foreach (writeback_log[index]) begin
        if (written_back < 0 && writeback_log[index].sector == sector_of(victim)) begin
          written_back = writeback_log[index].cycle;
        end
      end
      fetched = -1;
      foreach (memory_read_log[index]) begin
        if (fetched < 0 && memory_read_log[index].sector[34:2] == line_of(victim)) begin
          fetched = memory_read_log[index].cycle;
        end
      end
      if (written_back < 0) begin
        error($sformatf("R2 at T3: no writeback of V's dirty sector %h, so the miss to M did not evict V",
                        sector_of(victim)));
      end else if (fetched >= 0 && fetched < written_back) begin
        error($sformatf("R2 at T3: memory read of V's line %h at cycle %0d, ahead of its writeback at cycle %0d",
                        line_of(victim), fetched, written_back));
      end
      note($sformatf("R2 at T3 (%s): V taken at cycle %0d, written back at %0d, read from memory at %0d",
                     opcode_name(round == 0 ? OP_READ : OP_ADD), accept_log[1], written_back, fetched));
      logging = 0;
      memory.fill_latency_min = fill_latency_min;
      memory.fill_latency_max = fill_latency_max;
    end
  endtask

  // A ninth line of a set whose eight ways are referenced by misses waiting for their fills. The fills are released
  // and the ninth read is sent from 6 cycles before to 11 cycles after, so that in some round it reaches T2 as the
  // first miss replays and frees its way. A read taken two or more edges before the first fill beat cannot find a
  // way, so it must be parked and replayed, which the counter at 0x18 shows. The eight misses are partial writes,
  // because eight reads would hold every response slot and keep the ninth read at admission.
  task automatic case_no_way_wakeup();
    int fill_latency_min;
    int fill_latency_max;
    int parked_rounds;
    fill_latency_min = memory.fill_latency_min;
    fill_latency_max = memory.fill_latency_max;
    memory.fill_latency_min = 1;
    memory.fill_latency_max = 1;
    parked_rounds = 0;

    for (int delay = -6; delay < 12; delay++) begin
      int set;
      int reads_before;
      logic [39:0] ninth;
      longint first_fill;
      longint accepted;
      longint answered;
      longint fetched;
      longint start;
      logic [31:0] read_misses;
      logic [31:0] write_misses;
      logic [31:0] replays;
      bit parked;
      string outcome;
      bit ok;

      set = take_set();
      ninth = address_of(508, set, 2, 0);
      ring_write(REG_CONTROL, 32'h3, ok);

      // eight misses fill the empty set and wait for memory
      memory.fill_hold = 1;
      reads_before = memory_reads_seen;
      for (int line = 0; line < 8; line++) begin
        send_masked(OP_WRITE, address_of(500 + line, set, 2, line % 4), 32'h00FF_0000, line);
      end
      start = cycle;
      while (memory_reads_seen - reads_before < 8) begin
        @(posedge core_clk);
        if (cycle - start > 1000) begin
          abandon($sformatf("no-way miss: %0d of 8 misses sent their memory reads", memory_reads_seen - reads_before));
        end
      end
      wait_cycles(20);

      start_log();
      if (delay < 0) begin
        send_read(ninth, 9);
        wait_cycles(-delay);
      end
      memory.fill_hold = 0;
      if (delay >= 0) begin
        wait_cycles(delay);
        send_read(ninth, 9);
      end
      wait_idle(3000, $sformatf("no-way miss sent %0d cycles after the fills were released", delay));

      first_fill = (fill_log.size() > 0) ? fill_log[0] : -1;
      accepted = -1;
      answered = -1;
      foreach (response_log[index]) begin
        if (response_log[index].sector == sector_of(ninth)) begin
          accepted = response_log[index].accepted;
          answered = response_log[index].responded;
        end
      end
      fetched = -1;
      foreach (memory_read_log[index]) begin
        if (fetched < 0 && memory_read_log[index].sector == sector_of(ninth)) begin
          fetched = memory_read_log[index].cycle;
        end
      end
      logging = 0;

      // no way is free before a fill beat has come in
      if (first_fill < 0 || fetched <= first_fill) begin
        error($sformatf("no-way miss, delay %0d: memory read of the ninth line at cycle %0d, first fill beat at cycle %0d",
                        delay, fetched, first_fill));
      end
      parked = accepted >= 0 && first_fill >= 0 && accepted <= first_fill - 2;
      outcome = "";
      if (parked) begin
        parked_rounds++;
        outcome = ", parked";
      end

      // one read and eight write misses, nine replays after the fills, and one more for a parked ninth read
      ring_read(REG_READ_MISSES, read_misses, ok);
      if (!ok || read_misses != 32'd1) begin
        error($sformatf("no-way miss, delay %0d: read misses counted %0d, expected 1", delay, read_misses));
      end
      ring_read(REG_WRITE_MISSES, write_misses, ok);
      if (!ok || write_misses != 32'd8) begin
        error($sformatf("no-way miss, delay %0d: write misses counted %0d, expected 8", delay, write_misses));
      end
      ring_read(REG_REPLAYS, replays, ok);
      if (!ok || replays < 32'(9 + parked)) begin
        error($sformatf("no-way miss, delay %0d: %0d replays counted, expected at least %0d", delay, replays,
                        9 + parked));
      end
      note($sformatf("no-way miss, delay %0d: taken at cycle %0d, first fill %0d, memory read %0d, answered %0d, %0d replays%s",
                     delay, accepted, first_fill, fetched, answered, replays, outcome));
    end
    if (parked_rounds == 0) begin
      error("no-way miss: no round had the ninth read taken before every way was freed");
    end
    memory.fill_latency_min = fill_latency_min;
    memory.fill_latency_max = fill_latency_max;
  endtask

  // Ring register map and event counters
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] replays;
    bit ok;
    int writebacks_before;
    int invalidations_before;

    xbar.gap_percent = 0;
    set_readies(100, 100);
    check_ring_read(REG_ID, RING_ID, "ID");
    check_ring_read(REG_CONTROL, 32'h1, "CONTROL reset value");
    ring_read(REG_STATUS, value, ok);
    if (!ok || value[0] != 1'b1 || value[8:4] != 0 || value[15:12] != 0) begin
      error($sformatf("STATUS when idle reads %h", value));
    end
    ring_write(REG_ID, 32'h1234_5678, ok);
    check_ring_read(REG_ID, RING_ID, "ID after a write");
    for (int index = 0; index < 4; index++) begin
      logic [7:0] address;
      address = (index == 0) ? 8'h03 : (index == 1) ? 8'h1A : (index == 2) ? 8'h40 : 8'hFF;
      ring_write(address, 32'hFFFF_FFFF, ok);
      check_ring_read(address, 32'h0, "unmapped register");
    end

    // packets for other nodes pass with one hop less, responses unchanged
    for (int hops = 1; hops < 64; hops = hops * 2 + 1) begin
      ring_pass(2'b00, 6'(hops), 8'(hops), random_word(), ok);
      ring_pass(2'b01, 6'(hops), 8'(hops + 1), random_word(), ok);
      ring_pass(2'b10, 6'(hops), 8'(hops + 2), random_word(), ok);
      ring_pass(2'b11, 6'(hops - 1), 8'(hops + 3), random_word(), ok);
    end

    // warm lines
    for (int line = 0; line < 4; line++) begin
      for (int sector = 0; sector < 4; sector++) begin
        send_full_write(address_of(1 + line, 100, 7, sector), line);
      end
    end
    wait_idle(5000, "register warm-up");
    wait_cycles(100);

    // clear and enable; every counter starts from zero
    ring_write(REG_CONTROL, 32'h3, ok);
    check_ring_read(REG_CONTROL, 32'h1, "CONTROL after clear");
    for (int counter = 8'h10; counter <= 8'h19; counter++) begin
      check_ring_read(8'(counter), 32'h0, "counter after clear");
    end
    writebacks_before = writebacks_seen;
    invalidations_before = invalidations_seen;

    // 12 read hits, 8 write hits, 6 atomics
    for (int index = 0; index < 12; index++) begin
      send_read(address_of(1 + index % 4, 100, 7, index / 4), index);
      wait_idle(1000, "read hits");
    end
    for (int index = 0; index < 8; index++) begin
      send_masked(OP_WRITE, address_of(1 + index % 4, 100, 7, 3), (index % 2 == 0) ? MASK_FULL : random_write_mask(),
                  index);
      wait_idle(1000, "write hits");
    end
    for (int index = 0; index < 6; index++) begin
      send_masked(4'(OP_ADD + index), address_of(1 + index % 4, 100, 7, 2), random_atomic_mask(), index);
      wait_idle(1000, "atomics");
    end
    check_ring_read(REG_READ_HITS, 32'd12, "read hits");
    check_ring_read(REG_READ_MISSES, 32'd0, "read misses");
    check_ring_read(REG_WRITE_HITS, 32'd8, "write hits");
    check_ring_read(REG_WRITE_MISSES, 32'd0, "write misses");
    check_ring_read(REG_ATOMICS, 32'd6, "atomics");

    // nothing counts while disabled
    ring_write(REG_CONTROL, 32'h0, ok);
    for (int index = 0; index < 5; index++) begin
      send_read(address_of(1, 100, 7, 0), index);
      wait_idle(1000, "hits while disabled");
    end
    check_ring_read(REG_READ_HITS, 32'd12, "read hits with counters disabled");
    ring_write(REG_CONTROL, 32'h1, ok);
    ring_write(REG_READ_HITS, 32'h0, ok);
    check_ring_read(REG_READ_HITS, 32'd12, "read hits after a write to the counter");

    // misses in empty sets, then four write misses and three evictions in set 100
    for (int index = 0; index < 4; index++) begin
      send_read(address_of(30, 101 + index, 7, index), index);
      wait_idle(2000, "read misses");
    end
    for (int index = 0; index < 4; index++) begin
      send_full_write(address_of(40 + index, 100, 7, 0), index);
      wait_idle(2000, "write misses");
    end
    for (int index = 0; index < 3; index++) begin
      send_read(address_of(50 + index, 100, 7, 1), index);
      wait_idle(2000, "evictions");
    end
    wait_cycles(100);
    check_ring_read(REG_READ_MISSES, 32'd7, "read misses");
    check_ring_read(REG_WRITE_MISSES, 32'd4, "write misses");
    check_ring_read(REG_EVICTIONS, 32'd3, "evictions");
    check_ring_read(REG_WRITEBACKS, 32'(writebacks_seen - writebacks_before), "writebacks");
    check_ring_read(REG_INVALIDATIONS, 32'(invalidations_seen - invalidations_before), "invalidations");
    if (invalidations_seen == invalidations_before || writebacks_seen == writebacks_before) begin
      error("register test: evictions of dirty lines held by L1s sent no invalidation or writeback");
    end
    replays = 0;
    ring_read(REG_REPLAYS, replays, ok);
    if (replays < 7) begin
      error($sformatf("register test: 7 misses gave %0d replays", replays));
    end

    // STATUS while 1 to 16 misses wait for fills that memory withholds. The first four are reads, which also
    // hold response slots, and the rest partial writes, which hold none.
    memory.fill_hold = 1;
    for (int held = 1; held <= 16; held++) begin
      int reads_before;
      int slots;
      longint start;
      reads_before = memory_reads_seen;
      if (held <= 4) begin
        send_read(address_of(60, 104 + held, 7, 0), held);
      end else begin
        send_masked(OP_WRITE, address_of(60, 104 + held, 7, 1), 32'h00FF_FF00, held % 16);
      end
      start = cycle;
      while (memory_reads_seen == reads_before) begin
        @(posedge core_clk);
        if (cycle - start > 500) begin
          abandon($sformatf("STATUS check: miss %0d sent no memory read", held));
        end
      end
      wait_cycles(10);
      slots = (held < 4) ? held : 4;
      ring_read(REG_STATUS, value, ok);
      if (!ok || value[8:4] != 5'(held) || value[15:12] != 4'(slots)) begin
        error($sformatf("STATUS with %0d misses waiting for fills reads %h, expected %0d tracker entries and %0d response slots",
                        held, value, held, slots));
      end
    end
    memory.fill_hold = 0;
    wait_idle(2000, "held misses");

    // back-to-back atomics on one sector hold its bank, so new requests wait at A1
    ring_write(REG_CONTROL, 32'h3, ok);
    for (int index = 0; index < 8; index++) begin
      send_masked(OP_ADD, address_of(1, 100, 7, 2), MASK_FULL, index);
    end
    wait_idle(2000, "atomic burst");
    check_ring_read(REG_ATOMICS, 32'd8, "atomics in a burst");
    ring_read(REG_WAIT_CYCLES, value, ok);
    if (!ok || value == 0) begin
      error($sformatf("register test: 8 back-to-back atomics on one sector counted %0d wait cycles at A1", value));
    end
    ring_read(REG_STATUS, value, ok);
    if (!ok || value[0] != 1'b1 || value[8:4] != 0 || value[15:12] != 0) begin
      error($sformatf("STATUS when idle reads %h", value));
    end
    finish_test();
  endtask

  initial begin
    int failures;

    core_rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    core_reset_edges = 0;
    clearing = 1;
    clear_edges = 0;
    ready_rise_cycle = 0;
    last_accept_cycle = 0;
    requests_accepted = 0;
    responses_seen = 0;
    invalidations_seen = 0;
    memory_reads_seen = 0;
    writebacks_seen = 0;
    logging = 0;
    rsp_stalled = 0;
    inv_stalled = 0;
    ring_stop = 0;
    ring_loop_running = 0;
    traffic_running = 0;
    disturb_stop = 0;
    abort_run = 0;
    watchdog_cycles = 200000;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = random_step(64'(seed) * 64'h1000_0001 + 64'h5EED);
    xbar.configure(random_step(random_state ^ 64'h1));
    memory.configure(random_step(random_state ^ 64'h2));
    ring.configure();
    $display("test %s, seed %0d, core clock %0.3f ns", test_name, seed, core_period_ns);

    ref_model.self_check(failures);
    if (failures != 0) begin
      errors += failures;
      conclude();
    end

    // both resets from power-up, released between clock edges
    repeat (16) @(posedge core_clk);
    #(core_period_ns * 0.29);
    ring_rst_n = 1;
    @(posedge core_clk);
    #(core_period_ns * 0.41);
    core_rst_n = 1;
    wait_ready("power-up");

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "atomics": test_atomics();
      "evict": test_evict();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "review1": test_review1();
      "review2": test_review2();
      "registers": test_registers();
      default: begin
        error($sformatf("unknown test %s", test_name));
        conclude();
      end
    endcase
  end

endmodule
