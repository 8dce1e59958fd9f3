// Scan shift through every chain of an l2_slice netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam CHAINS = 17;
  localparam SHIFT_PERIOD = 10;

  // Shifts that every chain must pass after its marker
  localparam WINDOW = 48;

  // Shift clocks
  // Both clocks run at shift speed and in phase, so chain 16 on ring_clk shifts with the others.
  reg shift_clk = 1'b0;

  always #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;

  // Slice ports
  // Every functional input is held at 0 and the resets inactive. With scan_en high, no flop may
  // take its functional input, so none of these values reaches a chain.
  reg  [16:0]  scan_in = 17'd0;
  wire [16:0]  scan_out;

  wire         xbar_req_ready;
  wire         xbar_rsp_valid;
  wire [255:0] xbar_rsp_data;
  wire [7:0]   xbar_rsp_id;
  wire         xbar_inv_valid;
  wire [32:0]  xbar_inv_addr;
  wire [15:0]  xbar_inv_mask;
  wire         mem_rd_valid;
  wire [32:0]  mem_rd_addr;
  wire [3:0]   mem_rd_sectors;
  wire [3:0]   mem_rd_tag;
  wire         mem_fill_credit;
  wire         mem_wb_valid;
  wire [34:0]  mem_wb_addr;
  wire [255:0] mem_wb_data;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;

  l2_slice dut (
    .core_clk(shift_clk),
    .ring_clk(shift_clk),
    .core_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .xbar_req_valid(1'b0),
    .xbar_req_ready(xbar_req_ready),
    .xbar_req_addr(40'd0),
    .xbar_req_opcode(4'd0),
    .xbar_req_mask(32'd0),
    .xbar_req_data(256'd0),
    .xbar_req_id(8'd0),
    .xbar_rsp_valid(xbar_rsp_valid),
    .xbar_rsp_ready(1'b0),
    .xbar_rsp_data(xbar_rsp_data),
    .xbar_rsp_id(xbar_rsp_id),
    .xbar_inv_valid(xbar_inv_valid),
    .xbar_inv_ready(1'b0),
    .xbar_inv_addr(xbar_inv_addr),
    .xbar_inv_mask(xbar_inv_mask),
    .mem_rd_valid(mem_rd_valid),
    .mem_rd_addr(mem_rd_addr),
    .mem_rd_sectors(mem_rd_sectors),
    .mem_rd_tag(mem_rd_tag),
    .mem_rd_credit(1'b0),
    .mem_fill_valid(1'b0),
    .mem_fill_tag(4'd0),
    .mem_fill_sector(2'd0),
    .mem_fill_data(256'd0),
    .mem_fill_credit(mem_fill_credit),
    .mem_wb_valid(mem_wb_valid),
    .mem_wb_addr(mem_wb_addr),
    .mem_wb_data(mem_wb_data),
    .mem_wb_credit(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // Pattern
  // Each chain gets a one in the first shift and a second one at a distance that names the chain,
  // then zeros. Icarus starts every flop unknown, so the first known bit at scan_out gives the length,
  // and the marker distance shows that it came from its own scan_in.
  function pattern_bit(input integer chain, input integer shift);
    begin
      pattern_bit = (shift == 1) || (shift == chain + 3);
    end
  endfunction

  // Shift and compare
  // scan_in takes bit k before shift edge k, and scan_out is sampled at the falling edge after
  // edge m. A chain of L flops then gives bit m - L + 1 at m, inverted when L is odd, because
  // every SDFH stage drives its successor from QN.
  integer scan_flops;
  integer max_shifts;
  integer shift;
  integer chain;
  integer length [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  reg     expected;
  integer total_length;
  integer failed;
  integer finished;
  integer unmeasured;
  integer flops_left;

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops <= 0) begin
      $display("SCAN SHIFT FAIL: +scan_flops=N, the number of scan flops in the netlist, is missing");
      $finish;
    end

    // No chain can be longer than all scan flops together
    max_shifts = scan_flops + WINDOW + CHAINS + 3;

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = -1;
      errors[chain] = 0;
      scan_in[chain] = pattern_bit(chain, 1);
    end

    // Before the first edge only a chain of zero length is known
    #1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (scan_out[chain] !== 1'bx) begin
        length[chain] = 0;
      end
    end

    shift = 0;
    finished = 0;
    while (shift < max_shifts && !finished) begin
      @(posedge shift_clk);
      shift = shift + 1;
      @(negedge shift_clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = pattern_bit(chain, shift + 1);
        if (length[chain] < 0 && scan_out[chain] !== 1'bx) begin
          length[chain] = shift;
        end
        if (length[chain] > 0) begin
          expected = pattern_bit(chain, shift - length[chain] + 1) ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= 4) begin
              $display("ERROR chain %0d: shift %0d gives %b for %b", chain, shift, scan_out[chain], expected);
            end
          end
        end
      end

      // A chain still unknown now is longer than the shifts so far, and it can hold no more than the
      // flops that the measured chains leave, so we stop once those run out.
      finished = 1;
      unmeasured = 0;
      flops_left = scan_flops;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] < 0) begin
          unmeasured = 1;
        end else begin
          flops_left = flops_left - length[chain];
        end
        if (length[chain] < 0 || shift - length[chain] + 1 <= chain + 3 + WINDOW) begin
          finished = 0;
        end
      end
      if (unmeasured && shift >= flops_left) begin
        finished = 1;
      end
    end

    // Lengths and verdict
    failed = 0;
    total_length = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 0) begin
        $display("chain %2d: no known bit after %0d shifts", chain, shift);
        failed = 1;
      end else if (length[chain] == 0) begin
        $display("chain %2d: zero length, scan_out follows scan_in", chain);
        failed = 1;
      end else begin
        $display("chain %2d: %0d flops, %0s, %0d mismatches", chain, length[chain],
          length[chain][0] ? "inverting" : "not inverting", errors[chain]);
        total_length = total_length + length[chain];
        if (errors[chain] != 0) begin
          failed = 1;
        end
      end
    end
    $display("chains hold %0d of the netlist's %0d scan flops", total_length, scan_flops);
    if (total_length != scan_flops) begin
      failed = 1;
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
