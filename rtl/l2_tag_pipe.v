// Tag pipeline from the tag macro read to the T3 decision. The op in the A1 register reads all eight ways,
// and at T2 we register it with the tracker's line matches and its pseudo-LRU tree. At T3 the ways are
// compared with the last two tag writes forwarded, and the op hits, parks in the tracker or misses with a
// victim. The same cycle drives the bank command and the tag write, and tells the tracker the outcome.
// After reset a walker clears every set of every way and every tree before any port accepts a transfer.

module l2_tag_pipe (
  input  wire         clk,
  input  wire         rst,

  // A1 op register
  input  wire         op_valid,
  input  wire [1:0]   op_class,
  input  wire [3:0]   op_entry,
  input  wire [2:0]   op_kind,
  input  wire         op_two_pass,
  input  wire [3:0]   op_opcode,
  input  wire [7:0]   op_id,
  input  wire [32:0]  op_line,
  input  wire [6:0]   op_plru_set,
  input  wire [15:0]  op_plru_low,
  input  wire [7:0]   op_plru_high,
  input  wire [1:0]   op_sector,
  input  wire [31:0]  op_mask,
  input  wire [255:0] op_data,
  input  wire [2:0]   op_way,
  input  wire [1:0]   op_slot,
  input  wire         op_response,

  // Tracker lookup of the A1 op
  input  wire [15:0]  match_request,
  input  wire [15:0]  match_victim,
  input  wire [3:0]   match_writeback,
  input  wire [7:0]   referenced_ways,
  input  wire [15:0]  older_entries,
  input  wire         waiter_valid,
  input  wire [3:0]   waiter_entry,
  input  wire [2:0]   wb_free,

  // Bank command
  output wire [3:0]   cmd_select,
  output wire [3:0]   cmd_valid,
  output wire [2:0]   cmd_kind,
  output wire [2:0]   cmd_way,
  output wire [6:0]   cmd_set,
  output wire [3:0]   cmd_opcode,
  output wire [31:0]  cmd_mask,
  output wire [255:0] cmd_data,
  output wire [7:0]   cmd_id,
  output wire [1:0]   cmd_slot,

  // Tracker update
  output wire         update_valid,
  output wire         update_new,
  output wire [3:0]   update_entry,
  output wire         update_park,
  output wire         update_miss,
  output wire [15:0]  update_blocked_by,
  output wire [3:0]   update_wb_block,
  output wire         update_noway,
  output wire         update_noslot,
  output wire         update_line_present,
  output wire [2:0]   update_need,
  output wire [2:0]   update_fill_way,
  output wire         update_fetch,
  output wire         update_victim_valid,
  output wire         update_invalidate,
  output wire [25:0]  update_victim_tag,
  output wire [15:0]  update_victim_presence,
  output wire [3:0]   update_readouts,
  output wire [2:0]   update_kind,
  output wire         update_two_pass,
  output wire [3:0]   update_opcode,
  output wire [7:0]   update_id,
  output wire [32:0]  update_line,
  output wire [1:0]   update_sector,
  output wire [31:0]  update_mask,
  output wire [255:0] update_data,
  output wire         fill_done_valid,
  output wire [3:0]   fill_done_entry,

  // Slot accounting, registered at the T3 edge
  output wire         commit,
  output reg  [2:0]   wb_reserve,

  // Events, registered one edge after the T3 edge
  output reg          event_read_hit,
  output reg          event_read_miss,
  output reg          event_write_hit,
  output reg          event_write_miss,
  output reg          event_atomic,
  output reg          event_eviction,

  output reg          init_done
);

  localparam [1:0] CLASS_NEW     = 2'd0;
  localparam [1:0] CLASS_REPLAY  = 2'd1;
  localparam [1:0] CLASS_FILL    = 2'd2;
  localparam [1:0] CLASS_READOUT = 2'd3;

  localparam [2:0] KIND_READ       = 3'd0;
  localparam [2:0] KIND_WRITE_FULL = 3'd1;
  localparam [2:0] KIND_ATOMIC     = 3'd3;
  localparam [2:0] KIND_FILL       = 3'd4;
  localparam [2:0] KIND_READOUT    = 3'd5;

  localparam [3:0] OPCODE_WRITE = 4'd1;

  // Tag word fields
  localparam VALID_LSB = 26;
  localparam DIRTY_LSB = 30;
  localparam PRESENCE_LSB = 34;
  localparam ALLOCATED_BIT = 50;

  function [2:0] encode8;
    input [7:0] onehot;
    integer way;
    begin
      encode8 = 3'd0;
      for (way = 0; way < 8; way = way + 1) begin
        if (onehot[way]) begin
          encode8 = encode8 | way[2:0];
        end
      end
    end
  endfunction

  function [7:0] lowest8;
    input [7:0] bits;
    begin
      lowest8 = bits & (~bits + 8'd1);
    end
  endfunction

  function [2:0] count4;
    input [3:0] bits;
    begin
      count4 = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
    end
  endfunction

  // Bit k is set when at least k + 1 of the four bits are
  function [3:0] at_least4;
    input [3:0] bits;
    begin
      at_least4[0] = |bits;
      at_least4[1] = (bits[0] & (bits[1] | bits[2] | bits[3])) | (bits[1] & (bits[2] | bits[3])) | (bits[2] & bits[3]);
      at_least4[2] = (bits[0] & bits[1] & (bits[2] | bits[3])) | (bits[2] & bits[3] & (bits[0] | bits[1]));
      at_least4[3] = &bits;
    end
  endfunction

  // Tree bit 0 picks the half, bits 1 and 2 the quarter, bits 3 to 6 the way. Each bit points at the side to
  // evict next, and a touch of a one-hot way points the bits on its path away from it.
  function [2:0] plru_victim;
    input [6:0] bits;
    reg half;
    reg quarter;
    begin
      half = bits[0];
      quarter = half ? bits[2] : bits[1];
      plru_victim = {half, quarter, bits[3 + {half, quarter}]};
    end
  endfunction

  function [6:0] plru_touch;
    input [6:1] bits;
    input [7:0] ways;
    begin
      plru_touch[0] = |ways[3:0];
      plru_touch[1] = (|ways[3:0]) ? (|ways[1:0]) : bits[1];
      plru_touch[2] = (|ways[7:4]) ? (|ways[5:4]) : bits[2];
      plru_touch[3] = (|ways[1:0]) ? ways[0] : bits[3];
      plru_touch[4] = (|ways[3:2]) ? ways[2] : bits[4];
      plru_touch[5] = (|ways[5:4]) ? ways[4] : bits[5];
      plru_touch[6] = (|ways[7:6]) ? ways[6] : bits[6];
    end
  endfunction

  // Tag clear walker
  reg       clear_active;
  reg [6:0] clear_set;

  always @(posedge clk) begin
    if (rst) begin
      clear_active <= 1'b1;
      clear_set <= 7'd0;
      init_done <= 1'b0;
    end else if (clear_active) begin
      clear_set <= clear_set + 7'd1;
      if (clear_set == 7'd127) begin
        clear_active <= 1'b0;
      end
    end else begin
      init_done <= 1'b1;
    end
  end

  // Tag write registers, the newest and the one before
  reg        write_valid;
  reg [7:0]  write_ways;
  reg [6:0]  write_set;
  reg [63:0] write_word;
  reg [63:0] previous_word;

  // Tag macros
  wire [8*64-1:0] tag_read_data;
  wire            tag_read_enable = op_valid & (op_class != CLASS_READOUT);

  genvar way;
  generate
    for (way = 0; way < 8; way = way + 1) begin : tag_way
      l2_tag_sram tag_sram (
        .clk(clk),
        .read_enable(tag_read_enable),
        .read_address(op_line[10:4]),
        .read_data(tag_read_data[64*way +: 64]),
        .write_enable(write_valid & write_ways[way]),
        .write_address(write_set),
        .write_data(write_word),
        .write_mask({64{1'b1}})
      );
    end
  endgenerate

  // Pseudo-LRU with its write register
  reg        plru_write_valid;
  reg [6:0]  plru_write_set;
  reg [6:0]  plru_write_bits;
  wire [6:0] plru_read_bits;

  l2_plru plru (
    .clk(clk),
    .read_low(op_plru_low),
    .read_high(op_plru_high),
    .read_bits(plru_read_bits),
    .write_valid(plru_write_valid),
    .write_set(plru_write_set),
    .write_bits(plru_write_bits)
  );

  // The tree being written this cycle lands one edge too late for the read above. We register only the set
  // match and keep the written tree a cycle longer, and T3 selects it, so the match does not fan out to the
  // seven tree bits here.
  reg  [6:0] plru_elder_bits;

  always @(posedge clk) begin
    plru_elder_bits <= plru_write_bits;
  end

  // T2 register
  reg         t2_valid;
  reg [1:0]   t2_class;
  reg [3:0]   t2_entry;
  reg [2:0]   t2_kind;
  reg         t2_two_pass;
  reg [3:0]   t2_opcode;
  reg [7:0]   t2_id;
  reg [32:0]  t2_line;
  reg [1:0]   t2_sector;
  reg [31:0]  t2_mask;
  reg [255:0] t2_data;
  reg [2:0]   t2_way;
  reg [1:0]   t2_slot;
  reg         t2_response;
  reg [15:0]  t2_match_request;
  reg [15:0]  t2_match_victim;
  reg [3:0]   t2_match_writeback;
  reg [7:0]   t2_referenced;
  reg [15:0]  t2_older;
  reg [6:0]   t2_plru;
  reg         t2_plru_elder;
  reg         t2_same_set_ahead;
  reg         t2_same_line_ahead;
  reg [7:0]   t2_elder_ways;
  reg         t2_elder_line_hit;
  reg         t2_blocked;

  // Compares against the op ahead, which is at T3 now and writes the tags, the tree and the bypass registers
  // at the next edge. Doing them here leaves T3 only an AND with the registered valids.
  wire [6:0]  lookup_set = op_line[10:4];
  wire [25:0] lookup_tag = {op_line[32:11], op_line[3:0]};
  wire        same_set_ahead = t2_line[10:4] == lookup_set;
  wire        same_line_ahead = t2_line == op_line;
  wire [7:0]  elder_lookup = {8{write_valid & (write_set == lookup_set)}} & write_ways;
  wire        elder_line_hit = write_word[ALLOCATED_BIT] & (write_word[25:0] == lookup_tag);

  // Blocking by the tracker lines, from the lookup alone
  wire [15:0] lookup_self = 16'd1 << op_entry;
  wire [15:0] lookup_older = (op_class == CLASS_NEW) ? 16'hffff : older_entries;
  wire        lookup_blocked = (|(((match_request & lookup_older) | match_victim) & ~lookup_self)) | (|match_writeback);

  always @(posedge clk) begin
    if (rst) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= op_valid;
    end
  end

  always @(posedge clk) begin
    t2_class <= op_class;
    t2_entry <= op_entry;
    t2_kind <= op_kind;
    t2_two_pass <= op_two_pass;
    t2_opcode <= op_opcode;
    t2_id <= op_id;
    t2_line <= op_line;
    t2_sector <= op_sector;
    t2_mask <= op_mask;
    t2_data <= op_data;
    t2_way <= op_way;
    t2_slot <= op_slot;
    t2_response <= op_response;
    t2_match_request <= match_request;
    t2_match_victim <= match_victim;
    t2_match_writeback <= match_writeback;
    t2_referenced <= referenced_ways;
    t2_older <= older_entries;
    t2_plru <= plru_read_bits;
    t2_plru_elder <= plru_write_valid & (plru_write_set == op_plru_set);
    t2_same_set_ahead <= same_set_ahead;
    t2_same_line_ahead <= same_line_ahead;
    t2_elder_ways <= elder_lookup;
    t2_elder_line_hit <= elder_line_hit;
    t2_blocked <= lookup_blocked;
  end

  // T3 op fields
  wire [6:0]  t3_set = t2_line[10:4];
  wire [25:0] t3_tag = {t2_line[32:11], t2_line[3:0]};
  wire        is_request = t2_valid & ~t2_class[1];
  wire        is_new = t2_valid & (t2_class == CLASS_NEW);
  wire        is_replay = t2_valid & (t2_class == CLASS_REPLAY);
  wire        is_fill = t2_valid & (t2_class == CLASS_FILL);
  wire        is_readout = t2_valid & (t2_class == CLASS_READOUT);
  wire        full_write = t2_kind == KIND_WRITE_FULL;
  wire [3:0]  sector_bit = 4'd1 << t2_sector;

  // Ways with the last two tag writes forwarded
  // A write registered at one edge lands in the macro at the next, and a read of that set at either edge
  // returns the old word, so the two ops behind a tag write take it from these registers. The tag compare of
  // a forwarded word is done apart from the macro's, which then goes straight into its own compare. Synthesis
  // keeps each way's compare as a hierarchy of its own, so it stays an XOR and an AND tree.
  wire [7:0]  newer_ways = {8{write_valid & t2_same_set_ahead}} & write_ways;
  wire [7:0]  elder_ways = t2_elder_ways;
  wire        newer_line_hit = write_word[ALLOCATED_BIT] & (write_word[25:0] == t3_tag);
  wire [8*64-1:0] way_word;
  wire [7:0]  allocated;
  wire [7:0]  line_hit;
  wire [7:0]  sector_valid;
  wire [7:0]  fill_select;
  wire [8*4-1:0] dirty_sectors;
  wire [7:0]  way_hit;
  wire [7:0]  way_changes;
  wire [7:0]  way_presence;
  wire [8*24-1:0] way_hit_fields;
  wire [15:0] presence_bit = 16'd1 << t2_id[7:4];
  wire        kind_read = t2_kind == KIND_READ;
  wire [7:0]  slots_wanted;
  wire [7:0]  slots_short;
  wire [3:0]  free_at_least = {wb_free >= 3'd4, wb_free >= 3'd3, wb_free >= 3'd2, wb_free != 3'd0};

  generate
    for (way = 0; way < 8; way = way + 1) begin : compare
      wire [63:0] read_word;
      wire [63:0] word;
      wire [3:0]  valid_bits;
      wire [3:0]  dirty_bits;
      wire        forward;
      wire        forward_hit;
      wire [3:0]  dirty_count;

      assign read_word = tag_read_data[64*way +: 64];
      assign word = newer_ways[way] ? write_word : (elder_ways[way] ? previous_word : read_word);
      assign valid_bits = word[VALID_LSB +: 4];
      assign dirty_bits = word[DIRTY_LSB +: 4];
      assign way_word[64*way +: 64] = word;
      assign allocated[way] = word[ALLOCATED_BIT];
      assign forward = newer_ways[way] | elder_ways[way];
      assign forward_hit = newer_ways[way] ? newer_line_hit : t2_elder_line_hit;

      l2_tag_compare tag_compare (
        .read_tag(read_word[25:0]),
        .read_allocated(read_word[ALLOCATED_BIT]),
        .lookup_tag(t3_tag),
        .forward(forward),
        .forward_hit(forward_hit),
        .line_hit(line_hit[way])
      );

      assign sector_valid[way] = |(valid_bits & sector_bit);
      assign dirty_sectors[4*way +: 4] = valid_bits & dirty_bits;
      assign fill_select[way] = t2_way == way;
      assign way_presence[way] = |word[PRESENCE_LSB +: 16];

      // Writeback slots this way would need beyond those free
      assign dirty_count = at_least4(valid_bits & dirty_bits);
      assign slots_wanted[way] = dirty_count[0];
      assign slots_short[way] = |(dirty_count & ~free_at_least);

      // Hit outcome and tag write fields of this way, as if it hits
      wire presence_set = |(word[PRESENCE_LSB +: 16] & presence_bit);
      wire sector_dirty = |(dirty_bits & sector_bit);
      wire sector_filled = |(valid_bits & sector_bit);

      assign way_hit[way] = line_hit[way] & (full_write | sector_valid[way]);
      assign way_changes[way] = kind_read ? ~presence_set : (~sector_dirty | (full_write & ~sector_filled));
      assign way_hit_fields[24*way +: 24] = word[49:26] | (kind_read ? {presence_bit, 8'd0} : (full_write ? {16'd0, sector_bit, sector_bit} : {16'd0, sector_bit, 4'd0}));
    end
  endgenerate

  // Blocking lines
  // An older entry, a victim or a writeback slot on this line parks the op. The op just ahead of us at T3 is not
  // yet in the T2 match, so we compare its line and its victim here.
  wire       prev_entry_valid;
  reg [3:0]  prev_entry;
  wire       prev_victim_valid;
  reg        prev_victim_match;
  reg        prev_way_valid;
  reg [7:0]  prev_ways;
  wire       prev_free;

  wire [15:0] self = 16'd1 << t2_entry;
  wire [15:0] request_older = is_new ? 16'hffff : t2_older;
  wire        prev_line_block = is_new & prev_entry_valid & t2_same_line_ahead;
  // The victim just passed lies in the set of the op ahead, so its set compare is already registered, and its
  // tag was compared with ours while we were in the A1 register
  wire        prev_victim_block = prev_victim_valid & t2_same_set_ahead & prev_victim_match;
  wire        prev_block = prev_line_block | prev_victim_block;
  wire [15:0] prev_blocker = prev_block ? (16'd1 << prev_entry) : 16'd0;
  wire [15:0] blocked_by = ((t2_match_request & request_older) | t2_match_victim | prev_blocker) & ~self;
  // The tracker part of the blocked flag is registered at T2, so that the bank command and the slot check do
  // not wait for the blocker vector
  wire        blocked = t2_blocked | prev_block;

  // Hit
  // Only the line compare and the hit come from the macro words. Everything else in the outcome is ready
  // earlier, and we write each outcome with those two last.
  wire       request_clear = is_request & ~blocked;
  wire       line_present = |line_hit;
  wire       tag_hit = |way_hit;
  wire       hit = request_clear & tag_hit;
  wire       hit_changes = request_clear & (|(way_hit & way_changes));
  wire [2:0] hit_way = encode8(line_hit);

  // Victim choice
  // Ways that an entry fills are never chosen, and neither is the way that the op ahead of us just took.
  wire [7:0] prev_excluded = {8{prev_way_valid & t2_same_set_ahead}} & prev_ways;
  wire [7:0] excluded = t2_referenced | prev_excluded;
  wire [7:0] empty = ~allocated & ~excluded;
  wire [6:0] plru_elder = t2_plru_elder ? plru_elder_bits : t2_plru;
  wire [6:0] plru_effective = (plru_write_valid && t2_same_set_ahead) ? plru_write_bits : plru_elder;
  wire [7:0] plru_way = 8'd1 << plru_victim(plru_effective);
  wire       plru_allowed = |(plru_way & ~excluded);
  wire [7:0] full_victim = plru_allowed ? plru_way : lowest8(~excluded);
  wire       empty_found = |empty;
  wire [7:0] victim_select = empty_found ? lowest8(empty) : full_victim;
  wire       no_way = &excluded;

  // A victim with a line is never an empty way, so it is the full victim, which comes from registers alone.
  // The victim fields are therefore selected by it beside the compare. An empty way holds a zero word, so
  // with an empty victim the fields are zero, or unused where only a victim with a line reads them.
  wire       victim_allocated = ~empty_found & ~no_way;

  reg [23:0] hit_fields;
  reg [63:0] fill_word;
  reg [63:0] victim_word;
  reg [3:0]  full_victim_dirty;
  integer    select;

  always @* begin
    hit_fields = 24'd0;
    fill_word = 64'd0;
    victim_word = 64'd0;
    full_victim_dirty = 4'd0;
    for (select = 0; select < 8; select = select + 1) begin
      hit_fields = hit_fields | ({24{line_hit[select]}} & way_hit_fields[24*select +: 24]);
      fill_word = fill_word | ({64{fill_select[select]}} & way_word[64*select +: 64]);
      victim_word = victim_word | ({64{full_victim[select]}} & way_word[64*select +: 64]);
      full_victim_dirty = full_victim_dirty | ({4{full_victim[select]}} & dirty_sectors[4*select +: 4]);
    end
  end

  wire [3:0] victim_dirty = {4{~empty_found}} & full_victim_dirty;
  wire       victim_presence = ~empty_found & (|(full_victim & way_presence));

  // Writeback slots for the dirty victim sectors
  // An empty way holds nothing dirty, so only the victim taken when no way is empty can want slots. That
  // victim comes from registers alone, and each way's slot check runs beside the compare.
  wire [2:0] need = count4(victim_dirty);
  wire       waiter_other = waiter_valid & ~(is_replay & (waiter_entry == t2_entry));
  wire       victim_wants_slots = ~empty_found & (|(full_victim & slots_wanted));
  wire       victim_short = |(full_victim & slots_short);
  wire       slot_refused = victim_wants_slots & (victim_short | waiter_other);
  wire       allocate_ready = request_clear & ~no_way & ~slot_refused;

  // Outcome
  wire       line_miss = request_clear & ~line_present;
  wire       sector_miss = request_clear & ~tag_hit & line_present;
  wire       allocate = allocate_ready & ~line_present;
  wire       miss = sector_miss | allocate;
  // A hit implies the line, so whether the op parks does not wait for the sector valid bits
  wire       park = is_request & ~(request_clear & (line_present | allocate_ready));

  // Fill ways, one-hot
  // Only a miss reads them, and a touched way only on a hit or an allocation. In each of those cases the line
  // compare alone says whether the hit way or the victim is meant. With no line present the hit way encodes
  // to zero, so the victim's code is ORed into the tracker's copy.
  wire [7:0] fill_ways = line_hit | ({8{~line_present}} & victim_select);
  wire [2:0] fill_way = hit_way | ({3{~line_present}} & encode8(victim_select));

  // Bank command
  // The select comes from the T2 register alone, early enough for the clock gate of each bank's command
  // register, and the late cmd_valid qualifies it.
  wire command = hit | is_fill | is_readout;

  assign cmd_select = {4{t2_valid}} & sector_bit;
  assign cmd_valid = {4{command}} & sector_bit;
  assign cmd_kind = is_fill ? KIND_FILL : (is_readout ? KIND_READOUT : t2_kind);
  assign cmd_way = is_request ? hit_way : t2_way;
  assign cmd_set = t3_set;
  assign cmd_opcode = t2_opcode;
  assign cmd_mask = t2_mask;
  assign cmd_data = t2_data;
  assign cmd_id = t2_id;
  assign cmd_slot = t2_slot;

  // Tag write
  wire [63:0] fill_new_word = fill_word | {34'd0, sector_bit, 26'd0};
  wire [63:0] allocate_word = {13'd0, 1'b1, 24'd0, t3_tag};

  always @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= clear_active | is_fill | hit_changes | allocate;
    end
  end

  // The word is chosen by the line compare alone. Allocation implies a line miss and a hit implies the line,
  // and in every other case write_valid stays low. A hit way's word already holds the allocation's tag and
  // line bit, so only its valid, dirty and presence fields are selected and ORed into the allocation word.
  always @(posedge clk) begin
    if (clear_active) begin
      write_ways <= 8'hff;
      write_set <= clear_set;
      write_word <= 64'd0;
    end else if (is_fill) begin
      write_ways <= fill_select;
      write_set <= t3_set;
      write_word <= fill_new_word;
    end else begin
      write_ways <= fill_ways;
      write_set <= t3_set;
      write_word <= allocate_word | {14'd0, hit_fields, 26'd0};
    end
    previous_word <= write_word;
  end

  // Pseudo-LRU touch on a hit and on allocation
  // A line is present in one way at most, so the touch of a hit is a one-hot select of the eight touches made
  // from registers, and the line compare meets only that select.
  reg [6:0] hit_touch;
  integer   touched;

  always @* begin
    hit_touch = 7'd0;
    for (touched = 0; touched < 8; touched = touched + 1) begin
      hit_touch = hit_touch | ({7{line_hit[touched]}} & plru_touch(plru_effective[6:1], 8'd1 << touched));
    end
  end

  wire [6:0] victim_touch = plru_touch(plru_effective[6:1], victim_select);

  always @(posedge clk) begin
    if (rst) begin
      plru_write_valid <= 1'b0;
    end else begin
      plru_write_valid <= clear_active | hit | allocate;
    end
  end

  always @(posedge clk) begin
    if (clear_active) begin
      plru_write_set <= clear_set;
      plru_write_bits <= 7'd0;
    end else begin
      plru_write_set <= t3_set;
      plru_write_bits <= hit_touch | ({7{~line_present}} & victim_touch);
    end
  end

  // Outcome of the op just passed
  // We keep the eight way compares and the early terms apart and combine them in the next cycle, which is
  // early enough for the next op's compare, the commit count and the events.
  reg [7:0] passed_hit_ways;
  reg [7:0] passed_line_ways;
  reg       passed_request;
  reg       passed_clear;
  reg       passed_response;
  reg       passed_replay;
  reg       passed_allocate_ready;
  reg       passed_victim_allocated;
  reg       passed_new_read;
  reg       passed_new_write;
  reg       passed_new_atomic;

  always @(posedge clk) begin
    if (rst) begin
      passed_request <= 1'b0;
      passed_clear <= 1'b0;
      passed_response <= 1'b0;
      passed_replay <= 1'b0;
      passed_allocate_ready <= 1'b0;
      passed_new_read <= 1'b0;
      passed_new_write <= 1'b0;
      passed_new_atomic <= 1'b0;
    end else begin
      passed_request <= is_request;
      passed_clear <= request_clear;
      passed_response <= request_clear & t2_response;
      passed_replay <= is_replay & ~blocked;
      passed_allocate_ready <= allocate_ready;
      passed_new_read <= is_new & kind_read;
      passed_new_write <= is_new & (t2_opcode == OPCODE_WRITE);
      passed_new_atomic <= is_new & (t2_kind == KIND_ATOMIC);
    end
  end

  always @(posedge clk) begin
    passed_hit_ways <= way_hit;
    passed_line_ways <= line_hit;
    passed_victim_allocated <= victim_allocated;
  end

  wire passed_tag_hit = |passed_hit_ways;
  wire passed_hit = passed_clear & passed_tag_hit;
  wire passed_allocate = passed_allocate_ready & ~(|passed_line_ways);

  assign prev_entry_valid = passed_request & ~passed_hit;
  assign prev_victim_valid = passed_allocate & passed_victim_allocated;
  assign prev_free = passed_replay & passed_tag_hit;

  // The way taken by a miss excludes a victim of the next op, whose choice starts early, so it stays a flop
  always @(posedge clk) begin
    if (rst) begin
      prev_way_valid <= 1'b0;
    end else begin
      prev_way_valid <= miss;
    end
  end

  always @(posedge clk) begin
    prev_entry <= t2_entry;
    prev_victim_match <= victim_word[25:0] == lookup_tag;
    prev_ways <= fill_ways;
  end

  // Tracker update
  assign update_valid = is_request;
  assign update_new = is_new;
  assign update_entry = t2_entry;
  assign update_park = park;
  assign update_miss = miss;
  assign update_blocked_by = blocked_by;
  assign update_wb_block = t2_match_writeback;
  // An entry freed by the op ahead of us is still counted in the T2 match, so that miss retries at once.
  assign update_noway = line_miss & no_way & ~prev_free;
  // NOSLOT as if the line misses, and the tracker drops it when the line is present
  assign update_noslot = request_clear & ~no_way & slot_refused;
  assign update_line_present = line_present;
  assign update_need = need;
  assign update_fill_way = fill_way;
  assign update_fetch = sector_miss | (allocate & ~full_write);
  assign update_victim_valid = allocate & victim_allocated;
  assign update_invalidate = allocate & victim_presence;
  assign update_victim_tag = victim_word[25:0];
  assign update_victim_presence = victim_word[PRESENCE_LSB +: 16];
  assign update_readouts = allocate ? victim_dirty : 4'd0;
  assign update_kind = t2_kind;
  assign update_two_pass = t2_two_pass;
  assign update_opcode = t2_opcode;
  assign update_id = t2_id;
  assign update_line = t2_line;
  assign update_sector = t2_sector;
  assign update_mask = t2_mask;
  assign update_data = t2_data;
  assign fill_done_valid = is_fill;
  assign fill_done_entry = t2_entry;

  // Slot accounting
  // The reservation feeds the free count that the replay choice reads early in the next cycle, so it stays a
  // flop with the line compare last.
  wire [2:0] reserve_need = allocate_ready ? need : 3'd0;

  always @(posedge clk) begin
    if (rst) begin
      wb_reserve <= 3'd0;
    end else begin
      wb_reserve <= {3{~line_present}} & reserve_need;
    end
  end

  assign commit = passed_response & passed_tag_hit;

  // Events, counted once for each accepted request
  always @(posedge clk) begin
    if (rst) begin
      event_read_hit <= 1'b0;
      event_read_miss <= 1'b0;
      event_write_hit <= 1'b0;
      event_write_miss <= 1'b0;
      event_atomic <= 1'b0;
      event_eviction <= 1'b0;
    end else begin
      event_read_hit <= passed_new_read & passed_hit;
      event_read_miss <= passed_new_read & ~passed_hit;
      event_write_hit <= passed_new_write & passed_hit;
      event_write_miss <= passed_new_write & ~passed_hit;
      event_atomic <= passed_new_atomic;
      event_eviction <= prev_victim_valid;
    end
  end

endmodule
