// Four-state reset check of l2_slice: no control output is unknown once the resets have acted
`timescale 1ps / 1ps

module reset_xcheck_tb;

  localparam CORE_PERIOD = 943;
  localparam RING_PERIOD = 5000;

  // Clocks
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Slice ports
  reg          core_rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg          scan_en = 1'b0;
  reg  [16:0]  scan_in = 17'd0;
  wire [16:0]  scan_out;

  reg          xbar_req_valid = 1'b0;
  wire         xbar_req_ready;
  reg  [39:0]  xbar_req_addr = 40'd0;
  reg  [3:0]   xbar_req_opcode = 4'd0;
  reg  [31:0]  xbar_req_mask = 32'd0;
  reg  [255:0] xbar_req_data = 256'd0;
  reg  [7:0]   xbar_req_id = 8'd0;

  wire         xbar_rsp_valid;
  reg          xbar_rsp_ready = 1'b1;
  wire [255:0] xbar_rsp_data;
  wire [7:0]   xbar_rsp_id;

  wire         xbar_inv_valid;
  reg          xbar_inv_ready = 1'b1;
  wire [32:0]  xbar_inv_addr;
  wire [15:0]  xbar_inv_mask;

  wire         mem_rd_valid;
  wire [32:0]  mem_rd_addr;
  wire [3:0]   mem_rd_sectors;
  wire [3:0]   mem_rd_tag;
  reg          mem_rd_credit = 1'b0;

  reg          mem_fill_valid = 1'b0;
  reg  [3:0]   mem_fill_tag = 4'd0;
  reg  [1:0]   mem_fill_sector = 2'd0;
  reg  [255:0] mem_fill_data = 256'd0;
  wire         mem_fill_credit;

  wire         mem_wb_valid;
  wire [34:0]  mem_wb_addr;
  wire [255:0] mem_wb_data;
  reg          mem_wb_credit = 1'b0;

  reg          ring_in_valid = 1'b0;
  reg  [7:0]   ring_in_data = 8'd0;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;

  l2_slice dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .xbar_req_valid(xbar_req_valid),
    .xbar_req_ready(xbar_req_ready),
    .xbar_req_addr(xbar_req_addr),
    .xbar_req_opcode(xbar_req_opcode),
    .xbar_req_mask(xbar_req_mask),
    .xbar_req_data(xbar_req_data),
    .xbar_req_id(xbar_req_id),
    .xbar_rsp_valid(xbar_rsp_valid),
    .xbar_rsp_ready(xbar_rsp_ready),
    .xbar_rsp_data(xbar_rsp_data),
    .xbar_rsp_id(xbar_rsp_id),
    .xbar_inv_valid(xbar_inv_valid),
    .xbar_inv_ready(xbar_inv_ready),
    .xbar_inv_addr(xbar_inv_addr),
    .xbar_inv_mask(xbar_inv_mask),
    .mem_rd_valid(mem_rd_valid),
    .mem_rd_addr(mem_rd_addr),
    .mem_rd_sectors(mem_rd_sectors),
    .mem_rd_tag(mem_rd_tag),
    .mem_rd_credit(mem_rd_credit),
    .mem_fill_valid(mem_fill_valid),
    .mem_fill_tag(mem_fill_tag),
    .mem_fill_sector(mem_fill_sector),
    .mem_fill_data(mem_fill_data),
    .mem_fill_credit(mem_fill_credit),
    .mem_wb_valid(mem_wb_valid),
    .mem_wb_addr(mem_wb_addr),
    .mem_wb_data(mem_wb_data),
    .mem_wb_credit(mem_wb_credit),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // Judged outputs
  // Valids, readies, credits and the ring flit are judged in every cycle. The fields that a receiver
  // decodes (ids, tags, addresses, sector masks) are judged while their valid is high. Data buses are
  // left out, since the data macros and unreset payload flops may hold unknown bits.
  reg core_checking = 1'b0;
  reg ring_checking = 1'b0;
  reg unknown_at_start = 1'b0;
  integer errors = 0;
  integer core_cycles = 0;

  task report_unknown(input [8*24-1:0] port);
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("ERROR %0t ps: %0s is unknown", $time, port);
      end
    end
  endtask

  always @(negedge core_clk) begin
    core_cycles = core_cycles + 1;
    if (core_cycles == 1) begin
      unknown_at_start = ^{xbar_req_ready, xbar_rsp_valid, xbar_inv_valid, mem_rd_valid, mem_fill_credit, mem_wb_valid} === 1'bx;
    end
    if (core_checking) begin
      if (^xbar_req_ready === 1'bx) report_unknown("xbar_req_ready");
      if (^xbar_rsp_valid === 1'bx) report_unknown("xbar_rsp_valid");
      if (^xbar_inv_valid === 1'bx) report_unknown("xbar_inv_valid");
      if (^mem_rd_valid === 1'bx) report_unknown("mem_rd_valid");
      if (^mem_fill_credit === 1'bx) report_unknown("mem_fill_credit");
      if (^mem_wb_valid === 1'bx) report_unknown("mem_wb_valid");
      if (^scan_out === 1'bx) report_unknown("scan_out");
      if (xbar_rsp_valid === 1'b1 && ^xbar_rsp_id === 1'bx) report_unknown("xbar_rsp_id");
      if (xbar_inv_valid === 1'b1 && ^{xbar_inv_addr, xbar_inv_mask} === 1'bx) report_unknown("xbar_inv_addr or mask");
      if (mem_rd_valid === 1'b1 && ^{mem_rd_addr, mem_rd_sectors, mem_rd_tag} === 1'bx) report_unknown("mem_rd_addr, sectors or tag");
      if (mem_wb_valid === 1'b1 && ^mem_wb_addr === 1'bx) report_unknown("mem_wb_addr");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      if (^ring_out_valid === 1'bx) report_unknown("ring_out_valid");
      if (^ring_out_data === 1'bx) report_unknown("ring_out_data");
    end
  end

  // Ring traffic seen
  integer ring_flits_seen = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_flits_seen = ring_flits_seen + 1;
    end
  end

  // Memory controller
  // Fills answer reads in order after a fixed delay, and every credit goes back one cycle after its use.
  localparam FILL_DELAY = 6;
  reg [3:0]  fill_tag_queue [0:15];
  reg [1:0]  fill_sector_queue [0:15];
  integer    fill_due_queue [0:15];
  reg [3:0]  fill_head = 4'd0;
  reg [3:0]  fill_tail = 4'd0;
  integer    fill_credits = 4;
  integer    reads_seen = 0;
  integer    writebacks_seen = 0;
  integer    responses_seen = 0;
  integer    invalidations_seen = 0;

  always @(posedge core_clk) begin
    mem_rd_credit <= 1'b0;
    mem_wb_credit <= 1'b0;
    mem_fill_valid <= 1'b0;
    if (!core_rst_n) begin
      fill_head <= 4'd0;
      fill_tail <= 4'd0;
      fill_credits = 4;
    end else begin
      if (mem_rd_valid === 1'b1) begin
        fill_tag_queue[fill_tail] <= mem_rd_tag;
        fill_sector_queue[fill_tail] <= (mem_rd_sectors[3] ? 2'd3 : mem_rd_sectors[2] ? 2'd2 : mem_rd_sectors[1] ? 2'd1 : 2'd0);
        fill_due_queue[fill_tail] <= core_cycles + FILL_DELAY;
        fill_tail <= fill_tail + 4'd1;
        mem_rd_credit <= 1'b1;
        reads_seen = reads_seen + 1;
      end
      if (mem_wb_valid === 1'b1) begin
        mem_wb_credit <= 1'b1;
        writebacks_seen = writebacks_seen + 1;
      end
      if (mem_fill_credit === 1'b1) begin
        fill_credits = fill_credits + 1;
      end
      if (fill_head != fill_tail && fill_due_queue[fill_head] <= core_cycles && fill_credits > 0) begin
        mem_fill_valid <= 1'b1;
        mem_fill_tag <= fill_tag_queue[fill_head];
        mem_fill_sector <= fill_sector_queue[fill_head];
        mem_fill_data <= {8{fill_head, 28'h5EC7015}};
        fill_head <= fill_head + 4'd1;
        fill_credits = fill_credits - 1;
      end
    end
    if (xbar_rsp_valid === 1'b1) begin
      responses_seen = responses_seen + 1;
    end
    if (xbar_inv_valid === 1'b1) begin
      invalidations_seen = invalidations_seen + 1;
    end
  end

  // Crossbar requests
  task send_request(input [3:0] opcode, input [39:0] address, input [31:0] mask, input [7:0] id);
    begin
      @(negedge core_clk);
      xbar_req_valid = 1'b1;
      xbar_req_opcode = opcode;
      xbar_req_addr = address;
      xbar_req_mask = mask;
      xbar_req_id = id;
      xbar_req_data = {8{address[31:0] ^ {24'd0, id}}};
      @(posedge core_clk);
      while (xbar_req_ready !== 1'b1) begin
        @(posedge core_clk);
      end
      @(negedge core_clk);
      xbar_req_valid = 1'b0;
    end
  endtask

  // Ring packets
  task send_ring_packet(input [7:0] header, input [7:0] address, input [31:0] data);
    integer flit;
    begin
      for (flit = 0; flit < 6; flit = flit + 1) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        case (flit)
          0: ring_in_data = header;
          1: ring_in_data = address;
          2: ring_in_data = data[7:0];
          3: ring_in_data = data[15:8];
          4: ring_in_data = data[23:16];
          default: ring_in_data = data[31:24];
        endcase
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'd0;
    end
  endtask

  task wait_core(input integer cycles);
    begin
      repeat (cycles) @(negedge core_clk);
    end
  endtask

  // Sector 1 of line n in set 5, with n in the tag
  function [39:0] line_address(input integer line);
    begin
      line_address = {18'd0, line[3:0], 7'd5, 4'd0, 2'd1, 5'd0};
    end
  endfunction

  // Sequence
  integer line;
  integer timeout;

  initial begin
    // Both resets from the first edge, each in its own domain. The synchronizer and the synchronous
    // reset take three edges, so we judge from the fourth.
    fork
      begin
        repeat (4) @(posedge core_clk);
        core_checking = 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        ring_checking = 1'b1;
      end
    join
    wait_core(20);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // Tag clear
    timeout = 0;
    while (xbar_req_ready !== 1'b1 && timeout < 400) begin
      wait_core(1);
      timeout = timeout + 1;
    end
    if (xbar_req_ready !== 1'b1) begin
      $display("ERROR %0t ps: xbar_req_ready did not rise within 400 cycles of reset", $time);
      errors = errors + 1;
    end

    // Traffic: full writes and reads of nine lines in one set, so that lines are evicted, written
    // back and invalidated, then a partial write and an atomic
    for (line = 0; line < 9; line = line + 1) begin
      send_request(4'd1, line_address(line), 32'hFFFFFFFF, {line[3:0], 4'd1});
      send_request(4'd0, line_address(line), 32'd0, {line[3:0], 4'd2});
    end
    send_request(4'd1, line_address(9), 32'h0000FFFF, 8'h13);
    send_request(4'd2, line_address(8), 32'hFFFFFFFF, 8'h24);
    send_request(4'd0, line_address(9), 32'd0, 8'h35);

    // Register read over the ring, ID at address 0
    send_ring_packet(8'h00, 8'h00, 32'd0);
    wait_core(200);

    // Ring reset alone, in the middle of a register write
    fork
      send_ring_packet(8'h40, 8'h01, 32'h00000001);
      begin
        repeat (3) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (6) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    wait_core(100);

    // Core reset alone, in the middle of misses
    fork
      begin
        for (line = 10; line < 14; line = line + 1) begin
          send_request(4'd0, line_address(line), 32'd0, {line[3:0], 4'd6});
        end
      end
      begin
        wait_core(12);
        core_rst_n = 1'b0;
        wait_core(10);
        core_rst_n = 1'b1;
      end
    join
    wait_core(300);
    send_ring_packet(8'h00, 8'h02, 32'd0);
    wait_core(200);

    // Verdict
    // Flops start unknown in Icarus. If every output was known before the first reset edge, this
    // run could not have shown an unknown, so we fail it.
    if (!unknown_at_start) begin
      $display("ERROR: every output was known before the resets acted");
      errors = errors + 1;
    end
    $display("reads %0d, writebacks %0d, responses %0d, invalidations %0d, ring flits %0d",
      reads_seen, writebacks_seen, responses_seen, invalidations_seen, ring_flits_seen);
    if (reads_seen == 0 || writebacks_seen == 0 || responses_seen == 0 || invalidations_seen == 0 || ring_flits_seen == 0) begin
      $display("ERROR: the traffic did not reach every valid output");
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(20000 * CORE_PERIOD);
    $display("RESET XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
