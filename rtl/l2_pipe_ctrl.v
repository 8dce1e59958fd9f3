// Pipeline control at A1. Each cycle we pick one op for the tag pipeline, a fill beat first, then a victim
// readout, a replay and a new request, and load it into the A1 register. The bank scoreboard keeps each bank's
// macro slots and merge cycles, and a new request also needs a free tracker entry and, when it answers, a
// response slot. The counters of committed and sent responses and of writeback slots live here too.
// Every candidate arrives from a register of its own unit with its kind and bank already decoded, so the
// grant is a shallow function of those registers and the scoreboard.

module l2_pipe_ctrl (
  input  wire         clk,
  input  wire         rst,
  input  wire         init_done,

  // Request port head
  input  wire         req_valid,
  input  wire [39:7]  req_addr,
  input  wire [1:0]   req_bank,
  input  wire [3:0]   req_opcode,
  input  wire [31:0]  req_mask,
  input  wire [255:0] req_data,
  input  wire [7:0]   req_id,
  input  wire [2:0]   req_kind,
  input  wire         req_two_pass,
  input  wire         req_response,
  output wire         req_take,

  // Fill buffer head and its tracker entry
  input  wire         fill_valid,
  input  wire [3:0]   fill_tag,
  input  wire [1:0]   fill_sector,
  input  wire [255:0] fill_data,
  output wire         fill_take,
  input  wire         fill_allowed,
  input  wire [2:0]   fill_way,
  input  wire [6:0]   fill_set,

  // Replay candidate
  input  wire         replay_valid,
  input  wire [3:0]   replay_entry,
  input  wire [2:0]   replay_kind,
  input  wire         replay_two_pass,
  input  wire [3:0]   replay_opcode,
  input  wire [7:0]   replay_id,
  input  wire [32:0]  replay_line,
  input  wire [1:0]   replay_sector,
  input  wire [31:0]  replay_mask,
  input  wire [255:0] replay_data,
  output wire         replay_take,

  // Readout candidate and its writeback slot
  input  wire         readout_valid,
  input  wire [3:0]   readout_entry,
  input  wire [1:0]   readout_sector,
  input  wire [2:0]   readout_way,
  input  wire [32:0]  readout_line,
  input  wire [11:0]  readout_valid_copy,
  input  wire [23:0]  readout_sector_copy,
  output wire         readout_take,
  output wire         wb_alloc,
  output wire [34:0]  wb_alloc_addr,
  input  wire [1:0]   wb_alloc_slot,

  // Tracker entry reservation
  input  wire         free_valid,
  input  wire [3:0]   free_entry,
  output wire         new_take,

  // Slot accounting
  input  wire         rsp_sent,
  input  wire         commit,
  input  wire [2:0]   wb_reserve,
  input  wire         wb_sent,
  output wire [5:0]   commit_count,
  output reg  [5:0]   sent_count,
  output reg  [3:0]   rsp_slots_used,
  output wire [2:0]   wb_free,

  // A1 op register
  output reg          op_valid,
  output reg  [1:0]   op_class,
  output reg  [3:0]   op_entry,
  output reg  [2:0]   op_kind,
  output reg          op_two_pass,
  output reg  [3:0]   op_opcode,
  output reg  [7:0]   op_id,
  output reg  [32:0]  op_line,
  output reg  [6:0]   op_plru_set,
  output reg  [15:0]  op_plru_low,
  output reg  [7:0]   op_plru_high,
  output reg  [1:0]   op_sector,
  output reg  [31:0]  op_mask,
  output reg  [255:0] op_data,
  output reg  [2:0]   op_way,
  output reg  [1:0]   op_slot,
  output reg          op_response,

  // Events
  output reg          event_replay,
  output reg          event_wait
);

  localparam [1:0] CLASS_NEW     = 2'd0;
  localparam [1:0] CLASS_REPLAY  = 2'd1;
  localparam [1:0] CLASS_FILL    = 2'd2;
  localparam [1:0] CLASS_READOUT = 2'd3;

  localparam [2:0] KIND_WRITE_FULL = 3'd1;
  localparam [2:0] KIND_RMW_WRITE  = 3'd2;
  localparam [2:0] KIND_ATOMIC     = 3'd3;
  localparam [2:0] KIND_FILL       = 3'd4;
  localparam [2:0] KIND_READOUT    = 3'd5;

  localparam [3:0] RESPONSE_SLOTS = 4'd8;
  localparam [2:0] WRITEBACK_SLOTS = 3'd4;

  // Bank scoreboard
  // Slots are counted from the edge that loads the A1 register: an op issued there reaches its macros three
  // edges later, and a read-merge-write of P passes writes back at P+5. We keep the write-backs still to come,
  // from three to six edges ahead of the op being chosen.
  reg [3:0] writeback_in_3;
  reg [3:0] writeback_in_4;
  reg [3:0] writeback_in_5;
  reg [3:0] writeback_in_6;

  // A write-back five or six edges ahead belongs to a merge whose result would come too late to forward, so
  // the bank takes nothing. At three it takes the macro slot of the op being chosen. At four a read or merge
  // gets the result by forwarding, but a full write or fill would land first and be overwritten.
  function bank_free;
    input [2:0] kind;
    input [1:0] bank;
    input [3:0] in_3;
    input [3:0] in_4;
    input [3:0] in_5;
    input [3:0] in_6;
    reg writes;
    begin
      writes = (kind == KIND_WRITE_FULL) | (kind == KIND_FILL);
      bank_free = ~in_3[bank] & ~in_5[bank] & ~in_6[bank];
      if (writes) begin
        bank_free = bank_free & ~in_4[bank];
      end
    end
  endfunction

  // New request, decoded in the request port
  wire [2:0] new_kind = req_kind;
  wire       new_two_pass = req_two_pass;
  wire       new_response = req_response;

  // Reset copy
  // The core reset reaches this unit late through its buffer tree, so it resets from its own copy, one edge
  // after the units around it. The minimum reset width covers that edge, and no op issued then is taken.
  reg local_reset;

  (* keep *)
  always @(posedge clk) begin
    local_reset <= rst;
  end

  // Candidates
  reg  rsp_slots_full;
  wire fill_candidate = fill_valid & fill_allowed;
  wire readout_candidate = readout_valid;
  wire replay_candidate = replay_valid;
  wire new_candidate = req_valid & init_done & free_valid & (~new_response | ~rsp_slots_full);

  wire [1:0] new_bank = req_bank;

  wire fill_ready = bank_free(KIND_FILL, fill_sector, writeback_in_3, writeback_in_4, writeback_in_5, writeback_in_6);
  wire readout_ready = bank_free(KIND_READOUT, readout_sector, writeback_in_3, writeback_in_4, writeback_in_5, writeback_in_6);
  wire replay_ready = bank_free(replay_kind, replay_sector, writeback_in_3, writeback_in_4, writeback_in_5, writeback_in_6);
  wire new_ready = bank_free(new_kind, new_bank, writeback_in_3, writeback_in_4, writeback_in_5, writeback_in_6);

  // A waiting op of higher priority holds back lower ones on its bank, so a stream of merges cannot starve it.
  wire readout_held = fill_candidate & (fill_sector == readout_sector);
  wire replay_held = (fill_candidate & (fill_sector == replay_sector)) | (readout_candidate & (readout_sector == replay_sector));
  wire new_held = (fill_candidate & (fill_sector == new_bank)) | (readout_candidate & (readout_sector == new_bank)) | (replay_candidate & (replay_sector == new_bank));

  wire grant_fill = fill_candidate & fill_ready;
  wire grant_readout = readout_candidate & readout_ready & ~readout_held & ~grant_fill;
  wire grant_replay = replay_candidate & replay_ready & ~replay_held & ~grant_fill & ~grant_readout;
  wire grant_new = new_candidate & new_ready & ~new_held & ~grant_fill & ~grant_readout & ~grant_replay;
  wire grant_any = grant_fill | grant_readout | grant_replay | grant_new;

  assign fill_take = grant_fill;
  assign readout_take = grant_readout;
  assign replay_take = grant_replay;
  assign req_take = grant_new;
  assign new_take = grant_new;
  assign wb_alloc = grant_readout;
  assign wb_alloc_addr = {readout_line, readout_sector};

  // Granted op
  wire [2:0] grant_kind = ({3{grant_fill}} & KIND_FILL) | ({3{grant_readout}} & KIND_READOUT) | ({3{grant_replay}} & replay_kind) | ({3{grant_new}} & new_kind);
  wire       grant_two_pass = (grant_replay & replay_two_pass) | (grant_new & new_two_pass);
  wire [1:0] grant_bank = ({2{grant_fill}} & fill_sector) | ({2{grant_readout}} & readout_sector) | ({2{grant_replay}} & replay_sector) | ({2{grant_new}} & new_bank);
  wire       grant_merges = (grant_kind == KIND_RMW_WRITE) | (grant_kind == KIND_ATOMIC);
  wire [3:0] grant_bank_select = {4{grant_any}} & (4'd1 << grant_bank);

  always @(posedge clk) begin
    if (local_reset) begin
      writeback_in_3 <= 4'd0;
      writeback_in_4 <= 4'd0;
      writeback_in_5 <= 4'd0;
      writeback_in_6 <= 4'd0;
    end else begin
      writeback_in_3 <= writeback_in_4;
      writeback_in_4 <= writeback_in_5;
      writeback_in_5 <= writeback_in_6 | (grant_bank_select & {4{grant_merges & ~grant_two_pass}});
      writeback_in_6 <= grant_bank_select & {4{grant_merges & grant_two_pass}};
    end
  end

  // A1 register
  always @(posedge clk) begin
    if (local_reset) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= grant_any;
    end
  end

  // Field selects
  // The A1 fields are wide and far apart, so each group of them decides between the candidates with its own
  // copy of the readout valid and sector, and the grants themselves only drive the takes and the scoreboard.
  // Given no fill, a group sees the readout issued when it is ready and not held. Given no fill and no readout,
  // it sees the replay issued when that is ready and not held, and otherwise the new request.
  localparam MASK_GROUP = 0;
  localparam DATA_GROUP = 1;
  localparam LINE_GROUP = 9;
  localparam CONTROL_GROUP = 10;
  localparam PLRU_GROUP = 11;

  wire        replay_unheld = replay_candidate & replay_ready & ~(fill_candidate & (fill_sector == replay_sector));
  wire [CONTROL_GROUP:LINE_GROUP] readout_first;
  wire [11:0] replay_first;

  genvar group;
  generate
    for (group = 0; group < 12; group = group + 1) begin : field_select
      wire       copy_valid = readout_valid_copy[group];
      wire [1:0] copy_sector = readout_sector_copy[2*group +: 2];

      assign replay_first[group] = replay_unheld & ~(copy_valid & (copy_sector == replay_sector));

      if (group == LINE_GROUP || group == CONTROL_GROUP) begin : readout_select
        wire copy_ready = bank_free(KIND_READOUT, copy_sector, writeback_in_3, writeback_in_4, writeback_in_5, writeback_in_6);

        assign readout_first[group] = copy_valid & copy_ready & ~(fill_candidate & (fill_sector == copy_sector));
      end
    end
  endgenerate

  // Fields that a fill or readout never reads choose between the replay and the new request alone, and with no
  // op issued nothing reads any of them.
  wire [255:0] data_next;

  genvar word;
  generate
    for (word = 0; word < 8; word = word + 1) begin : data_word
      wire new_word = ~grant_fill & ~replay_first[DATA_GROUP + word];
      wire [31:0] held_word = grant_fill ? fill_data[32*word +: 32] : replay_data[32*word +: 32];

      // The request data comes last through the head selects of the request port, so it is chosen last
      assign data_next[32*word +: 32] = new_word ? req_data[32*word +: 32] : held_word;
    end
  endgenerate

  wire control_readout = readout_first[CONTROL_GROUP];
  wire control_replay = replay_first[CONTROL_GROUP];
  wire line_readout = readout_first[LINE_GROUP];
  wire line_replay = replay_first[LINE_GROUP];
  wire replay_answers = (replay_kind != KIND_RMW_WRITE) & (replay_kind != KIND_WRITE_FULL);

  always @(posedge clk) begin
    op_class <= grant_fill ? CLASS_FILL : (control_readout ? CLASS_READOUT : (control_replay ? CLASS_REPLAY : CLASS_NEW));
    op_entry <= grant_fill ? fill_tag : (control_readout ? readout_entry : (control_replay ? replay_entry : free_entry));
    op_kind <= grant_fill ? KIND_FILL : (control_readout ? KIND_READOUT : (control_replay ? replay_kind : new_kind));
    op_sector <= grant_fill ? fill_sector : (control_readout ? readout_sector : (control_replay ? replay_sector : new_bank));
    op_two_pass <= control_replay ? replay_two_pass : new_two_pass;
    op_opcode <= control_replay ? replay_opcode : req_opcode;
    op_id <= control_replay ? replay_id : req_id;
    op_response <= control_replay ? replay_answers : new_response;
    op_line <= grant_fill ? {22'd0, fill_set, 4'd0} : (line_readout ? readout_line : (line_replay ? replay_line : req_addr[39:7]));
    op_mask <= replay_first[MASK_GROUP] ? replay_mask : req_mask;
    op_data <= data_next;
    op_way <= grant_fill ? fill_way : readout_way;
    op_slot <= wb_alloc_slot;
  end

  // The pseudo-LRU read is a 128-way select, so it gets its own copy of the set, placed beside the trees.
  // The copy loads whenever any op is offered, which keeps the late grant out of its enable and keeps
  // synthesis from merging it into op_line. Only a request reads the trees, so the copy chooses between the
  // replay and the new request alone, and with a fill, a readout or no op issued nothing reads it.
  // The select itself comes predecoded, one-hot over the low four and the high three set bits, so that
  // no set bit has to reach all 896 tree flops through one buffer tree. Both sets are decoded before the
  // choice, which is then the last step.
  wire        offered = fill_valid | readout_valid | replay_valid | req_valid;
  wire        plru_replay = replay_first[PLRU_GROUP];
  wire [6:0]  replay_set = replay_line[10:4];
  wire [6:0]  new_set = req_addr[17:11];
  wire [15:0] replay_low = 16'd1 << replay_set[3:0];
  wire [15:0] new_low = 16'd1 << new_set[3:0];
  wire [7:0]  replay_high = 8'd1 << replay_set[6:4];
  wire [7:0]  new_high = 8'd1 << new_set[6:4];

  always @(posedge clk) begin
    if (offered) begin
      op_plru_set <= plru_replay ? replay_set : new_set;
      op_plru_low <= plru_replay ? replay_low : new_low;
      op_plru_high <= plru_replay ? replay_high : new_high;
    end
  end

  // Response slots, reserved here and freed as each response leaves
  // The full flag is kept beside the count so that admission waits on one flop and not on a compare.
  reg [5:0] commits_counted;
  wire [3:0] slots_kept = rsp_slots_used - {3'd0, rsp_sent};
  wire [3:0] slots_reserved = slots_kept + 4'd1;
  wire       kept_full = slots_kept == RESPONSE_SLOTS;
  wire       reserved_full = slots_kept == RESPONSE_SLOTS - 4'd1;
  wire       reserve_response = grant_new & new_response;

  always @(posedge clk) begin
    if (local_reset) begin
      rsp_slots_used <= 4'd0;
      rsp_slots_full <= 1'b0;
      commits_counted <= 6'd0;
      sent_count <= 6'd0;
    end else begin
      rsp_slots_used <= reserve_response ? slots_reserved : slots_kept;
      rsp_slots_full <= reserve_response ? reserved_full : kept_full;
      commits_counted <= commits_counted + {5'd0, commit};
      sent_count <= sent_count + {5'd0, rsp_sent};
    end
  end

  // The commit arrives from registers loaded at the T3 edge, and the count that we hand out adds it back in.
  // A victim chosen right behind a committing hit therefore sees that hit counted.
  assign commit_count = commits_counted + {5'd0, commit};

  // Writeback slots, reserved at victim choice and freed as each writeback leaves
  // The reservation is registered at the T3 edge too and is counted in the free slots at once.
  reg [2:0] wb_reserved;

  always @(posedge clk) begin
    if (local_reset) begin
      wb_reserved <= 3'd0;
    end else begin
      wb_reserved <= wb_reserved + wb_reserve - {2'd0, wb_sent};
    end
  end

  assign wb_free = WRITEBACK_SLOTS - wb_reserved - wb_reserve;

  // Events
  always @(posedge clk) begin
    if (local_reset) begin
      event_replay <= 1'b0;
      event_wait <= 1'b0;
    end else begin
      event_replay <= grant_replay;
      event_wait <= req_valid & ~grant_new;
    end
  end

endmodule
