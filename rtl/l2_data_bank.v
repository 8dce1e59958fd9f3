// One data bank holds sector BANK of every line in four 256x256 macros, picked by way[2:1] and addressed by
// {way[0], set}. A command is registered at the T3 edge, the macros take it one edge later and the read register
// loads on the edge after that. Partial writes and atomics then merge from the read register into the result
// register in one pass, or two when an atomic enables words in both lane groups, and the macros take the result
// on the next edge.
//
// We rely on the bank scoreboard of the pipeline control. After a read-merge-write of P passes it issues nothing
// to this bank for P cycles and nothing whose macro access falls on that write-back, and it holds a full write or
// fill until every older write-back is done. So at most one write-back is pending when a read reaches the macros,
// and when both use one macro word the read register takes the result register in place of the macro output.

module l2_data_bank #(
  // verilator lint_off UNUSEDPARAM
  parameter BANK = 0,
  // verilator lint_on UNUSEDPARAM
  parameter ATOMIC_LANES = 8
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         cmd_select,
  input  wire         cmd_valid,
  input  wire [2:0]   cmd_kind,
  input  wire [2:0]   cmd_way,
  input  wire [6:0]   cmd_set,
  input  wire [3:0]   cmd_opcode,
  input  wire [31:0]  cmd_mask,
  input  wire [255:0] cmd_data,
  input  wire [7:0]   cmd_id,
  input  wire [1:0]   cmd_slot,
  output reg          rsp_valid,
  output reg  [7:0]   rsp_id,
  output wire [255:0] rsp_data,
  output reg          rdo_valid,
  output wire [1:0]   rdo_slot,
  output wire [255:0] rdo_data
);

  localparam [2:0] KIND_READ       = 3'd0;
  localparam [2:0] KIND_WRITE_FULL = 3'd1;
  localparam [2:0] KIND_RMW_WRITE  = 3'd2;
  localparam [2:0] KIND_ATOMIC     = 3'd3;
  localparam [2:0] KIND_FILL       = 3'd4;
  localparam [2:0] KIND_READOUT    = 3'd5;

  // Words 0 to ATOMIC_LANES-1 form the lower group and the rest the upper group
  localparam [7:0] LOWER_WORDS = 8'hff >> (8 - ATOMIC_LANES);
  localparam [7:0] UPPER_WORDS = ~LOWER_WORDS;

  // Reset copy
  // The core reset arrives through a long buffer chain, so the bank resets from its own copy, one edge later
  // than the units around it. The minimum reset width covers that edge, and while the receivers of our
  // responses and readouts are still in reset they drop what we send.
  reg local_reset;

  always @(posedge clk) begin
    local_reset <= rst;
  end

  // Command register
  // The fields load only when the op in the T2 register is on this bank, which is known early in the T3 cycle.
  // cmd_valid comes from the tag compare, too late for a clock gate enable, so it has its own flop.
  // That flop takes no reset of its own, to keep the reset gate off the latest path of the T3 cycle. The tag
  // pipeline clears its T2 valid on the first reset edge, which holds cmd_valid low, so the flop is low from
  // the second reset edge on, the same edge at which our reset copy would clear it.
  wire        command_clk;
  reg         command_valid;
  reg [2:0]   command_kind;
  reg [2:0]   command_way;
  reg [6:0]   command_set;
  reg [3:0]   command_opcode;
  reg [31:0]  command_mask;
  reg [255:0] command_data;
  reg [7:0]   command_id;
  reg [1:0]   command_slot;

  always @(posedge clk) begin
    command_valid <= cmd_valid;
  end

  l2_clock_gate u_command_gate (
    .clk(clk),
    .enable(cmd_select),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always @(posedge command_clk) begin
    command_kind <= cmd_kind;
    command_way <= cmd_way;
    command_set <= cmd_set;
    command_opcode <= cmd_opcode;
    command_mask <= cmd_mask;
    command_data <= cmd_data;
    command_id <= cmd_id;
    command_slot <= cmd_slot;
  end

  // Command decode
  wire       command_writes;
  wire       command_accesses;
  wire       command_merges;
  wire       command_atomic;
  wire [7:0] command_word_enable;
  wire       command_lower_used;
  wire       command_upper_used;
  wire       command_two_pass;
  wire       command_upper_first;

  assign command_writes = command_valid & ((command_kind == KIND_WRITE_FULL) | (command_kind == KIND_FILL));
  assign command_accesses = command_valid & (command_kind <= KIND_READOUT);
  assign command_merges = command_valid & ((command_kind == KIND_RMW_WRITE) | (command_kind == KIND_ATOMIC));
  assign command_atomic = command_kind == KIND_ATOMIC;

  genvar word;
  generate
    for (word = 0; word < 8; word = word + 1) begin : command_words
      assign command_word_enable[word] = &command_mask[4*word+3:4*word];
    end
  endgenerate

  // CAS ignores the mask bits of odd words, as the request port does when it counts passes
  wire       command_cas;
  wire [7:0] command_pass_words;

  assign command_cas = command_opcode == 4'd11;
  assign command_pass_words = command_word_enable & (command_cas ? 8'h55 : 8'hff);
  assign command_lower_used = |(command_pass_words & LOWER_WORDS);
  assign command_upper_used = |(command_pass_words & UPPER_WORDS);
  assign command_two_pass = command_atomic & command_lower_used & command_upper_used;
  assign command_upper_first = command_atomic & ~command_lower_used & command_upper_used;

  // Operand register, loaded only by partial writes and atomics. The scoreboard issues nothing to this bank
  // until the last pass, so it holds through both passes.
  wire        operand_clk;
  reg [255:0] operand_data;
  reg [31:0]  operand_mask;
  reg [3:0]   operand_opcode;
  reg         operand_atomic;
  reg         operand_two_pass;
  reg         operand_upper_first;

  l2_clock_gate u_operand_gate (
    .clk(clk),
    .enable(command_merges),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always @(posedge operand_clk) begin
    operand_data <= command_data;
    operand_mask <= command_mask;
    operand_opcode <= command_opcode;
    operand_atomic <= command_atomic;
    operand_two_pass <= command_two_pass;
    operand_upper_first <= command_upper_first;
  end

  // Merge state, from the read register to the write-back
  reg         merge_first_pass;
  reg         merge_second_pass;
  reg         merge_writing;
  reg [2:0]   merge_way;
  reg [6:0]   merge_set;
  reg [255:0] result_sector;
  wire        merge_last_pass;

  assign merge_last_pass = (merge_first_pass & ~operand_two_pass) | merge_second_pass;

  // Access stage
  reg       access_valid;
  reg [2:0] access_kind;
  reg [2:0] access_way;
  reg [6:0] access_set;
  reg [7:0] access_id;
  reg [1:0] access_slot;
  reg       access_forward;

  always @(posedge clk) begin
    if (local_reset)
      access_valid <= 1'b0;
    else
      access_valid <= command_accesses & ~command_writes;
  end

  // A read that reaches the macros one edge before the write-back of its word finds that merge in its last pass
  // while the read is in the command register. We register the match so that the forward select is settled
  // long before the macro output.
  wire command_matches_merge;

  assign command_matches_merge = (command_way == merge_way) & (command_set == merge_set);

  always @(posedge clk) begin
    if (local_reset)
      access_forward <= 1'b0;
    else
      access_forward <= command_matches_merge & merge_last_pass;
  end

  always @(posedge clk) begin
    access_kind <= command_kind;
    access_way <= command_way;
    access_set <= command_set;
    access_id <= command_id;
    access_slot <= command_slot;
  end

  // Macro inputs
  wire [3:0]    macro_enable;
  wire          macro_write_enable;
  wire [7:0]    macro_address;
  wire [255:0]  macro_write_data;
  wire [1023:0] macro_read_data;

  assign macro_write_enable = merge_writing | command_writes;
  assign macro_address = merge_writing ? {merge_way[0], merge_set} : {command_way[0], command_set};
  assign macro_write_data = merge_writing ? result_sector : command_data;

  genvar macro;
  generate
    for (macro = 0; macro < 4; macro = macro + 1) begin : macro_column
      assign macro_enable[macro] = merge_writing ? (merge_way[2:1] == macro) : (command_accesses & (command_way[2:1] == macro));

      l2_data_sram u_sram (
        .clk(clk),
        .chip_enable(macro_enable[macro]),
        .write_enable(macro_write_enable),
        .address(macro_address),
        .write_data(macro_write_data),
        .read_data(macro_read_data[256*macro +: 256])
      );
    end
  endgenerate

  // Read register, the old sector for responses, readouts and merges
  wire         access_merges;
  wire         read_clk;
  reg  [255:0] read_sector;
  reg  [1:0]   readout_slot;
  wire [255:0] macro_sector;
  wire [255:0] read_source;

  assign access_merges = access_valid & ((access_kind == KIND_RMW_WRITE) | (access_kind == KIND_ATOMIC));
  // Macro select, one-hot, with a copy for each quarter of the sector so that no select bit drives all
  // 256 bits through one buffer tree
  genvar quarter;
  generate
    for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : sector_quarter
      reg [3:0] macro_select;

      (* keep *)
      always @(posedge clk) begin
        macro_select <= 4'd1 << command_way[2:1];
      end

      assign macro_sector[64*quarter +: 64] = ({64{macro_select[0]}} & macro_read_data[64*quarter +: 64])
                                            | ({64{macro_select[1]}} & macro_read_data[256 + 64*quarter +: 64])
                                            | ({64{macro_select[2]}} & macro_read_data[512 + 64*quarter +: 64])
                                            | ({64{macro_select[3]}} & macro_read_data[768 + 64*quarter +: 64]);
    end
  endgenerate
  assign read_source = access_forward ? result_sector : macro_sector;

  l2_clock_gate u_read_gate (
    .clk(clk),
    .enable(access_valid),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always @(posedge read_clk) begin
    read_sector <= read_source;
  end

  always @(posedge clk) begin
    if (local_reset) begin
      rsp_valid <= 1'b0;
      rdo_valid <= 1'b0;
    end else begin
      rsp_valid <= access_valid & ((access_kind == KIND_READ) | (access_kind == KIND_ATOMIC));
      rdo_valid <= access_valid & (access_kind == KIND_READOUT);
    end
  end

  always @(posedge clk) begin
    rsp_id <= access_id;
    readout_slot <= access_slot;
  end

  assign rsp_data = read_sector;

  // Readouts are zero while idle so that the four banks can be ORed
  assign rdo_slot = readout_slot & {2{rdo_valid}};
  assign rdo_data = read_sector & {256{rdo_valid}};

  // Merge passes
  // A second pass always follows its first directly, and the write-back follows the last pass
  always @(posedge clk) begin
    if (local_reset) begin
      merge_first_pass <= 1'b0;
      merge_second_pass <= 1'b0;
      merge_writing <= 1'b0;
    end else begin
      merge_first_pass <= access_merges;
      merge_second_pass <= merge_first_pass & operand_two_pass;
      merge_writing <= merge_last_pass;
    end
  end

  always @(posedge clk) begin
    if (access_merges) begin
      merge_way <= access_way;
      merge_set <= access_set;
    end
  end

  // Lane controls
  // Each pass gets its lane mapping, word enables and opcode decode from registers loaded on the edge that
  // starts it, so that the lanes see settled controls and only the data goes through the adder. The decode
  // is done from the operand register while the macros are read, and again for a second pass.
  localparam [3:0] OP_ADD  = 4'd2;
  localparam [3:0] OP_SMIN = 4'd3;
  localparam [3:0] OP_SMAX = 4'd4;
  localparam [3:0] OP_UMIN = 4'd5;
  localparam [3:0] OP_UMAX = 4'd6;
  localparam [3:0] OP_AND  = 4'd7;
  localparam [3:0] OP_OR   = 4'd8;
  localparam [3:0] OP_XOR  = 4'd9;
  localparam [3:0] OP_XCHG = 4'd10;
  localparam [3:0] OP_CAS  = 4'd11;

  wire       pass_first_next;
  wire       pass_second_next;
  wire       upper_next;
  wire       lanes_active_next;
  wire [7:0] operand_word_enable;
  wire       opcode_minimum;
  wire       opcode_maximum;
  wire       opcode_signed;
  wire       opcode_known;

  assign pass_first_next = access_merges;
  assign pass_second_next = merge_first_pass & operand_two_pass;
  assign upper_next = pass_second_next | (pass_first_next & operand_upper_first);
  assign lanes_active_next = pass_second_next | (pass_first_next & operand_atomic);

  generate
    for (word = 0; word < 8; word = word + 1) begin : operand_words
      assign operand_word_enable[word] = &operand_mask[4*word+3:4*word];
    end
  endgenerate

  assign opcode_minimum = (operand_opcode == OP_SMIN) | (operand_opcode == OP_UMIN);
  assign opcode_maximum = (operand_opcode == OP_SMAX) | (operand_opcode == OP_UMAX);
  assign opcode_signed = (operand_opcode == OP_SMIN) | (operand_opcode == OP_SMAX);
  assign opcode_known = (operand_opcode >= OP_ADD) & (operand_opcode <= OP_CAS);

  // Result words that take a lane output in this pass
  reg [7:0] word_from_lane;

  always @(posedge clk) begin
    word_from_lane <= {8{lanes_active_next}} & (upper_next ? UPPER_WORDS : LOWER_WORDS);
  end

  // Atomic lanes, lane j on word j or on word ATOMIC_LANES+j
  // Each lane takes its old word, operand and swap word from registers loaded on the edge that starts the
  // pass, so that the forwarding loop holds only the lane and the result select. The first pass loads the
  // old word beside the read register, and a second pass reloads it from the read register.
  wire [32*ATOMIC_LANES-1:0] lane_result;
  wire lane_clk;

  l2_clock_gate u_lane_gate (
    .clk(clk),
    .enable(lanes_active_next),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  genvar lane;
  generate
    for (lane = 0; lane < ATOMIC_LANES; lane = lane + 1) begin : atomic_lane
      wire        enable_next;
      wire        swap_allowed_next;
      wire [31:0] lower_swap;
      wire [31:0] old_next;
      wire [31:0] operand_next;
      wire [31:0] swap_next;
      reg  [31:0] lane_old;
      reg  [31:0] lane_operand;
      reg  [31:0] lane_swap;
      reg         take_sum;
      reg         take_minimum;
      reg         take_maximum;
      reg         signed_compare;
      reg         take_and;
      reg         take_or;
      reg         take_xor;
      reg         take_operand;
      reg         take_swap;
      reg         keep_old;

      if (lane < 7) begin : lower_swap_word
        assign lower_swap = operand_data[32*lane+63:32*lane+32];
      end else begin : lower_no_swap
        assign lower_swap = 32'd0;
      end

      if (lane + ATOMIC_LANES < 8) begin : both_groups
        localparam UPPER = lane + ATOMIC_LANES;
        wire [31:0] first_old;

        assign enable_next = lanes_active_next & (upper_next ? operand_word_enable[UPPER] : operand_word_enable[lane]);
        assign swap_allowed_next = upper_next ? (UPPER % 2 == 0) : (lane % 2 == 0);
        assign first_old = operand_upper_first ? read_source[32*UPPER +: 32] : read_source[32*lane +: 32];
        assign old_next = pass_second_next ? read_sector[32*UPPER +: 32] : first_old;
        assign operand_next = upper_next ? operand_data[32*UPPER +: 32] : operand_data[32*lane +: 32];

        if (UPPER < 7 && UPPER % 2 == 0) begin : upper_swap_word
          assign swap_next = upper_next ? operand_data[32*UPPER+63:32*UPPER+32] : lower_swap;
        end else begin : lower_swap_only
          assign swap_next = lower_swap;
        end
      end else begin : lower_group
        assign enable_next = lanes_active_next & ~upper_next & operand_word_enable[lane];
        assign swap_allowed_next = lane % 2 == 0;
        assign old_next = read_source[32*lane +: 32];
        assign operand_next = operand_data[32*lane +: 32];
        assign swap_next = lower_swap;
      end

      always @(posedge lane_clk) begin
        lane_old <= old_next;
        lane_operand <= operand_next;
        lane_swap <= swap_next;
      end

      always @(posedge clk) begin
        take_sum <= enable_next & (operand_opcode == OP_ADD);
        take_minimum <= enable_next & opcode_minimum;
        take_maximum <= enable_next & opcode_maximum;
        signed_compare <= enable_next & opcode_signed;
        take_and <= enable_next & (operand_opcode == OP_AND);
        take_or <= enable_next & (operand_opcode == OP_OR);
        take_xor <= enable_next & (operand_opcode == OP_XOR);
        take_operand <= enable_next & (operand_opcode == OP_XCHG);
        take_swap <= enable_next & (operand_opcode == OP_CAS) & swap_allowed_next;
        keep_old <= ~enable_next | ~opcode_known | ((operand_opcode == OP_CAS) & ~swap_allowed_next);
      end

      l2_atomic_lane u_lane (
        .take_sum(take_sum),
        .take_minimum(take_minimum),
        .take_maximum(take_maximum),
        .signed_compare(signed_compare),
        .take_and(take_and),
        .take_or(take_or),
        .take_xor(take_xor),
        .take_operand(take_operand),
        .take_swap(take_swap),
        .keep_old(keep_old),
        .old_word(lane_old),
        .operand_word(lane_operand),
        .swap_word(lane_swap),
        .new_word(lane_result[32*lane +: 32])
      );
    end
  endgenerate

  // Result select
  wire [31:0]  merge_mask;
  wire [255:0] merged_sector;
  wire [255:0] result_next;

  assign merge_mask = operand_mask & {32{~operand_atomic}};

  genvar byte_index;
  generate
    for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin : merge_bytes
      assign merged_sector[8*byte_index +: 8] = merge_mask[byte_index] ? operand_data[8*byte_index +: 8] : read_sector[8*byte_index +: 8];
    end
  endgenerate

  generate
    for (word = 0; word < 8; word = word + 1) begin : result_words
      wire [31:0] kept_word;
      wire [31:0] lane_word;

      assign kept_word = merge_second_pass ? result_sector[32*word +: 32] : merged_sector[32*word +: 32];

      if (word < ATOMIC_LANES) begin : lower_word
        assign lane_word = lane_result[32*word +: 32];
      end else begin : upper_word
        assign lane_word = lane_result[32*(word-ATOMIC_LANES) +: 32];
      end

      assign result_next[32*word +: 32] = word_from_lane[word] ? lane_word : kept_word;
    end
  endgenerate

  // Result register
  wire result_clk;

  l2_clock_gate u_result_gate (
    .clk(clk),
    .enable(merge_first_pass | merge_second_pass),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always @(posedge result_clk) begin
    result_sector <= result_next;
  end

endmodule
