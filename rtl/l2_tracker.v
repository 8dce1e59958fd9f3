// Miss and hazard tracker with 16 entries. An entry holds a request that did not complete at T3, either parked
// behind the entries and writeback slots that block its line, or as a miss with its fill way and the victim it
// replaces. We issue the memory read of each miss, the readouts of its dirty victim sectors and its
// invalidation, and offer an entry back to arbitration for replay once everything it waits on is done.
// Entries keep their age from allocation, so replays of one line leave in the order the requests were accepted.
// Everything we offer to arbitration and to the ports comes from a register, one stage ahead of its taker.
// The T3 outcome reaches an entry one edge after T3, and the lookup for A1 takes it from the outcome register
// in the cycle between.

module l2_tracker (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,

  // Lookup for the op in the A1 register
  input  wire [32:0]   lookup_line,
  input  wire [3:0]    lookup_entry,
  output wire [15:0]   match_request,
  output wire [15:0]   match_victim,
  output wire [3:0]    match_writeback,
  output wire [7:0]    referenced_ways,
  output wire [15:0]   older_entries,
  input  wire [3:0]    wb_slot_valid,
  input  wire [131:0]  wb_slot_line,

  // Entry reservation for new requests
  output reg           free_valid,
  output reg  [3:0]    free_entry,
  input  wire          new_take,

  // Replay candidate
  output reg           replay_valid,
  output reg  [3:0]    replay_entry,
  output reg  [2:0]    replay_kind,
  output reg           replay_two_pass,
  output wire [3:0]    replay_opcode,
  output wire [7:0]    replay_id,
  output wire [32:0]   replay_line,
  output reg  [1:0]    replay_sector,
  output wire [31:0]   replay_mask,
  output wire [255:0]  replay_data,
  input  wire          replay_take,

  // Readout candidate
  output reg           readout_valid,
  output reg  [3:0]    readout_entry,
  output reg  [1:0]    readout_sector,
  output reg  [2:0]    readout_way,
  output reg  [32:0]   readout_line,
  output wire [11:0]   readout_valid_copy,
  output wire [23:0]   readout_sector_copy,
  input  wire          readout_take,

  // Fill beats
  output reg  [15:0]   fill_allowed,
  input  wire [3:0]    fill_tag,
  output wire [2:0]    fill_way,
  output wire [6:0]    fill_set,

  // T3 outcome
  input  wire          update_valid,
  input  wire          update_new,
  input  wire [3:0]    update_entry,
  input  wire          update_park,
  input  wire          update_miss,
  input  wire [15:0]   update_blocked_by,
  input  wire [3:0]    update_wb_block,
  input  wire          update_noway,
  input  wire          update_noslot,
  input  wire          update_line_present,
  input  wire [2:0]    update_need,
  input  wire [2:0]    update_fill_way,
  input  wire          update_fetch,
  input  wire          update_victim_valid,
  input  wire          update_invalidate,
  input  wire [25:0]   update_victim_tag,
  input  wire [15:0]   update_victim_presence,
  input  wire [3:0]    update_readouts,
  input  wire [2:0]    update_kind,
  input  wire          update_two_pass,
  input  wire [3:0]    update_opcode,
  input  wire [7:0]    update_id,
  input  wire [32:0]   update_line,
  input  wire [1:0]    update_sector,
  input  wire [31:0]   update_mask,
  input  wire [255:0]  update_data,
  input  wire          fill_done_valid,
  input  wire [3:0]    fill_done_entry,

  // Slot accounting
  input  wire [5:0]    commit_count,
  input  wire [5:0]    sent_count,
  input  wire [2:0]    wb_free,
  output wire          waiter_valid,
  output wire [3:0]    waiter_entry,

  // Memory reads
  output reg           mrd_valid,
  output reg  [3:0]    mrd_entry,
  output reg  [32:0]   mrd_line,
  output reg  [3:0]    mrd_sectors,
  input  wire          mrd_take,

  // Invalidations
  output reg           inv_valid,
  output reg  [3:0]    inv_entry,
  output reg  [32:0]   inv_line,
  output reg  [15:0]   inv_mask,
  input  wire          inv_take,
  input  wire          inv_done_valid,
  input  wire [3:0]    inv_done_entry,

  output reg  [4:0]    entries_used
);

  localparam [1:0] FETCH_NONE   = 2'd0;
  localparam [1:0] FETCH_ISSUE  = 2'd1;
  localparam [1:0] FETCH_WAIT   = 2'd2;

  localparam [1:0] INV_NONE     = 2'd0;
  localparam [1:0] INV_PENDING  = 2'd1;
  localparam [1:0] INV_STAGED   = 2'd2;

  // Oldest of a candidate set, by the age matrix
  function [15:0] oldest;
    input [15:0]  candidates;
    input [255:0] older;
    integer entry;
    begin
      for (entry = 0; entry < 16; entry = entry + 1) begin
        oldest[entry] = candidates[entry] & ~|(candidates & older[16*entry +: 16]);
      end
    end
  endfunction

  function [3:0] encode16;
    input [15:0] onehot;
    integer entry;
    begin
      encode16 = 4'd0;
      for (entry = 0; entry < 16; entry = entry + 1) begin
        if (onehot[entry]) begin
          encode16 = encode16 | entry[3:0];
        end
      end
    end
  endfunction

  function [15:0] lowest16;
    input [15:0] bits;
    begin
      lowest16 = bits & (~bits + 16'd1);
    end
  endfunction

  // Per-entry state, flattened for the selections below
  wire [15:0]    valid;
  wire [15:0]    reserved;
  wire [15:0]    ready;
  wire [15:0]    fetch_issue;
  wire [15:0]    readout_wanted;
  wire [15:0]    inv_ready;
  wire [15:0]    fill_ready;
  wire [15:0]    slot_parked;
  wire [16*3-1:0]   entry_kind;
  wire [15:0]       entry_two_pass;
  wire [16*4-1:0]   entry_opcode;
  wire [16*8-1:0]   entry_id;
  wire [16*33-1:0]  entry_line;
  wire [16*2-1:0]   entry_sector;
  wire [16*32-1:0]  entry_mask;
  wire [16*256-1:0] entry_data;
  wire [16*3-1:0]   entry_fill_way;
  wire [16*33-1:0]  entry_victim_line;
  wire [16*16-1:0]  entry_presence;
  wire [16*4-1:0]   entry_readouts;

  wire [16*8-1:0] way_reference;
  wire [15:0]     waiter_allow;
  reg  [255:0] older;
  reg  [15:0]  replay_stage;
  reg  [15:0]  readout_stage;
  reg  [15:0]  free_select;

  // Selections made this cycle
  wire [15:0] replay_pick;
  wire        replay_load;
  wire [15:0] readout_pick;
  wire        readout_load;
  wire [3:0]  readout_pick_sector;
  wire [15:0] mrd_pick;
  wire        mrd_load;
  wire [15:0] inv_pick;
  wire        inv_pick_load;
  wire        inv_load;

  // Reset copy
  // The core reset arrives through a long buffer chain, so the tracker resets from its own copy, one edge later
  // than the units around it. The minimum reset width covers that edge, and those units ignore our offers while
  // they are in reset. The copy is kept apart from any other unit's.
  reg local_reset;

  (* keep *)
  always @(posedge clk) begin
    local_reset <= rst;
  end

  // T3 outcome register
  // The outcome arrives late in T3 and would fan out to every entry, so we register it once here and apply it
  // at the next edge. Only the fields that depend on the tag compare pass through it. The request payload
  // and the age row load at T3 from early signals.
  reg  [15:0] outcome_select;
  reg         outcome_valid;
  wire        outcome_clk;
  reg         outcome_new;
  reg         outcome_park;
  reg         outcome_miss;
  reg  [15:0] outcome_blocked_by;
  reg  [3:0]  outcome_wb_block;
  reg         outcome_noway;
  reg         line_miss_noslot;
  reg         outcome_line_present;
  reg  [2:0]  outcome_need;
  reg  [2:0]  outcome_fill_way;
  reg         outcome_fetch;
  reg         outcome_victim_valid;
  reg         outcome_invalidate;
  reg  [25:0] outcome_victim_tag;
  reg  [15:0] outcome_presence;
  reg  [3:0]  outcome_readouts;
  reg  [5:0]  outcome_snapshot;
  reg  [6:0]  outcome_set;

  always @(posedge clk) begin
    if (local_reset) begin
      outcome_select <= 16'd0;
      outcome_valid <= 1'b0;
      line_miss_noslot <= 1'b0;
    end else begin
      outcome_select <= update_valid ? (16'd1 << update_entry) : 16'd0;
      outcome_valid <= update_valid;
      line_miss_noslot <= update_noslot;
    end
  end

  l2_clock_gate outcome_gate (
    .clk(clk),
    .enable(update_valid),
    .test_enable(scan_en),
    .gated_clk(outcome_clk)
  );

  always @(posedge outcome_clk) begin
    outcome_new <= update_new;
    outcome_park <= update_park;
    outcome_miss <= update_miss;
    outcome_blocked_by <= update_blocked_by;
    outcome_wb_block <= update_wb_block;
    outcome_noway <= update_noway;
    outcome_line_present <= update_line_present;
    outcome_need <= update_need;
    outcome_fill_way <= update_fill_way;
    outcome_fetch <= update_fetch;
    outcome_victim_valid <= update_victim_valid;
    outcome_invalidate <= update_invalidate;
    outcome_victim_tag <= update_victim_tag;
    outcome_presence <= update_victim_presence;
    outcome_readouts <= update_readouts;
    outcome_snapshot <= commit_count;
    outcome_set <= update_line[10:4];
  end

  // NOSLOT counts only for a line miss. The line compare comes last in T3, so we register it apart and drop
  // the NOSLOT of a present line after the edge.
  wire outcome_noslot = line_miss_noslot & ~outcome_line_present;

  // A miss parked for want of a way retries once an entry has been freed after it parked. The free shows here
  // one edge after T3, and the tag pipeline lets the miss right behind a free retry at once.
  wire entry_freed = outcome_valid & ~outcome_new & ~outcome_park & ~outcome_miss;

  // Lookup terms of the outcome being applied
  wire outcome_victim_match = outcome_victim_valid & ({outcome_victim_tag[25:4], outcome_set, outcome_victim_tag[3:0]} == lookup_line);
  wire outcome_same_set = outcome_set == lookup_line[10:4];

  // The age row is written for every new request at T3, hit or not, to keep the late outcome out of it. A
  // request that hits leaves its entry invalid, so its row and column are never read. The entry of the
  // outcome being applied counts as valid, which at worst marks a freed entry older.
  wire age_write = update_valid & update_new;
  wire [15:0] age_older = valid | outcome_select;

  genvar index;
  generate
    for (index = 0; index < 16; index = index + 1) begin : entry
      wire load_request = update_valid & update_new & (update_entry == index);
      wire apply = outcome_select[index];
      wire apply_new = apply & outcome_new;
      wire request_clk;
      wire victim_clk;

      // Payload registers, clock gated by their load
      // A new request's payload loads whenever its reserved entry reaches T3, before the hit is known, to keep
      // the late hit out of the gate enable. The valid bit alone says whether the entry holds it.
      l2_clock_gate request_gate (
        .clk(clk),
        .enable(load_request),
        .test_enable(scan_en),
        .gated_clk(request_clk)
      );

      l2_clock_gate victim_gate (
        .clk(clk),
        .enable(apply),
        .test_enable(scan_en),
        .gated_clk(victim_clk)
      );

      reg [2:0]   kind_q;
      reg         two_pass_q;
      reg [3:0]   opcode_q;
      reg [7:0]   id_q;
      reg [32:0]  line_q;
      reg [1:0]   sector_q;
      reg [31:0]  mask_q;
      reg [255:0] data_q;

      always @(posedge request_clk) begin
        kind_q <= update_kind;
        two_pass_q <= update_two_pass;
        opcode_q <= update_opcode;
        id_q <= update_id;
        line_q <= update_line;
        sector_q <= update_sector;
        mask_q <= update_mask;
        data_q <= update_data;
      end

      reg [2:0]  fill_way_q;
      reg [25:0] victim_tag_q;
      reg [15:0] presence_q;
      reg [5:0]  snapshot_q;

      always @(posedge victim_clk) begin
        fill_way_q <= outcome_fill_way;
        victim_tag_q <= outcome_victim_tag;
        presence_q <= outcome_presence;
        snapshot_q <= outcome_snapshot;
      end

      // Control state
      reg        valid_q;
      reg        reserved_q;
      reg        issued_q;
      reg        miss_q;
      reg        victim_valid_q;
      reg [15:0] blocked_q;
      reg [3:0]  wb_block_q;
      reg        noway_q;
      reg        noslot_q;
      reg [2:0]  need_q;
      reg [1:0]  fetch_q;
      reg [3:0]  readouts_q;
      reg [1:0]  inv_q;
      reg        inv_ready_q;

      wire       responses_behind = (sent_count - snapshot_q) >= 6'd32;
      wire       readouts_done = (readouts_q == 4'd0) & ~readout_stage[index];

      always @(posedge clk) begin
        if (local_reset) begin
          valid_q <= 1'b0;
          reserved_q <= 1'b0;
          issued_q <= 1'b0;
          miss_q <= 1'b0;
          victim_valid_q <= 1'b0;
          blocked_q <= 16'd0;
          wb_block_q <= 4'd0;
          noway_q <= 1'b0;
          noslot_q <= 1'b0;
          need_q <= 3'd0;
          fetch_q <= FETCH_NONE;
          readouts_q <= 4'd0;
          inv_q <= INV_NONE;
          inv_ready_q <= 1'b0;
        end else begin
          if (new_take && free_select[index]) begin
            reserved_q <= 1'b1;
          end else if (apply_new) begin
            reserved_q <= 1'b0;
          end

          if (replay_load && replay_pick[index]) begin
            issued_q <= 1'b1;
          end else if (apply) begin
            issued_q <= 1'b0;
          end

          // The parking fields load whatever the outcome. A miss or a freed entry never reads them. NOWAY and
          // NOSLOT imply a park, and a fetch, readouts and a victim imply a miss, so none of them is gated by
          // the outcome again, and fetch, readout and invalidation states away from none imply a valid entry.
          if (apply) begin
            valid_q <= outcome_park | outcome_miss;
            miss_q <= outcome_miss;
            victim_valid_q <= outcome_victim_valid;
            blocked_q <= outcome_blocked_by;
            wb_block_q <= outcome_wb_block;
            noway_q <= outcome_noway;
            noslot_q <= outcome_noslot;
            need_q <= outcome_need;
          end else begin
            blocked_q <= blocked_q & valid;
            wb_block_q <= wb_block_q & wb_slot_valid;
            if (entry_freed) begin
              noway_q <= 1'b0;
            end
          end

          // Memory read, then fill
          if (apply) begin
            fetch_q <= outcome_fetch ? FETCH_ISSUE : FETCH_NONE;
          end else if (mrd_load && mrd_pick[index]) begin
            fetch_q <= FETCH_WAIT;
          end else if (fill_done_valid && fill_done_entry == index) begin
            fetch_q <= FETCH_NONE;
          end

          // Victim readouts, one sector bit cleared as it is staged
          if (apply) begin
            readouts_q <= outcome_readouts;
          end else if (readout_load && readout_pick[index]) begin
            readouts_q <= readouts_q & ~readout_pick_sector;
          end

          // Invalidation
          if (apply) begin
            inv_q <= outcome_invalidate ? INV_PENDING : INV_NONE;
          end else if (inv_pick_load && inv_pick[index]) begin
            inv_q <= INV_STAGED;
          end else if (inv_done_valid && inv_done_entry == index) begin
            inv_q <= INV_NONE;
          end

          // The response counters wrap, so we keep the first time that every older response has left. The
          // invalidation waits for this register rather than the compare, which costs it one cycle, and the
          // register drops as the invalidation is staged.
          if (apply) begin
            inv_ready_q <= 1'b0;
          end else if (inv_pick_load && inv_pick[index]) begin
            inv_ready_q <= 1'b0;
          end else if (inv_q == INV_PENDING && !responses_behind) begin
            inv_ready_q <= 1'b1;
          end
        end
      end

      // Replay conditions
      // A blocker that leaves is seen one cycle late through the registered masks, to keep the valid bits
      // and the writeback slots out of the replay pick.
      wire slot_ok = ~noslot_q | (waiter_allow[index] & (wb_free >= need_q));
      wire parked_ready = (blocked_q == 16'd0) & (wb_block_q == 4'd0) & ~noway_q & slot_ok;
      wire miss_ready = (fetch_q == FETCH_NONE) & readouts_done & (inv_q == INV_NONE);

      assign valid[index] = valid_q;
      assign reserved[index] = reserved_q;
      assign ready[index] = valid_q & ~issued_q & (miss_q ? miss_ready : parked_ready);
      assign fetch_issue[index] = fetch_q == FETCH_ISSUE;
      assign readout_wanted[index] = readouts_q != 4'd0;
      assign inv_ready[index] = inv_ready_q;
      assign fill_ready[index] = miss_q & (fetch_q == FETCH_WAIT) & readouts_done & (inv_q == INV_NONE);
      assign slot_parked[index] = apply ? outcome_noslot : (valid_q & noslot_q);

      assign entry_kind[3*index +: 3] = kind_q;
      assign entry_two_pass[index] = two_pass_q;
      assign entry_opcode[4*index +: 4] = opcode_q;
      assign entry_id[8*index +: 8] = id_q;
      assign entry_line[33*index +: 33] = line_q;
      assign entry_sector[2*index +: 2] = sector_q;
      assign entry_mask[32*index +: 32] = mask_q;
      assign entry_data[256*index +: 256] = data_q;
      assign entry_fill_way[3*index +: 3] = fill_way_q;
      assign entry_victim_line[33*index +: 33] = {victim_tag_q[25:4], line_q[10:4], victim_tag_q[3:0]};
      assign entry_presence[16*index +: 16] = presence_q;
      assign entry_readouts[4*index +: 4] = readouts_q;

      // Lookup for the op in A1, registered at T2
      // The entry being applied is looked up in its new state. Its line is already loaded.
      wire same_set = line_q[10:4] == lookup_line[10:4];
      wire lookup_valid = apply ? (outcome_park | outcome_miss) : valid_q;
      wire lookup_victim = valid_q & victim_valid_q & ({victim_tag_q[25:4], line_q[10:4], victim_tag_q[3:0]} == lookup_line);
      assign match_request[index] = lookup_valid & (line_q == lookup_line);
      assign match_victim[index] = apply ? outcome_victim_match : lookup_victim;
      assign way_reference[8*index +: 8] = (~apply & valid_q & miss_q & same_set) ? (8'd1 << fill_way_q) : 8'd0;
    end
  endgenerate

  reg [7:0] reference_union;
  integer referencing;

  always @* begin
    reference_union = (outcome_valid & outcome_miss & outcome_same_set) ? (8'd1 << outcome_fill_way) : 8'd0;
    for (referencing = 0; referencing < 16; referencing = referencing + 1) begin
      reference_union = reference_union | way_reference[8*referencing +: 8];
    end
  end

  assign referenced_ways = reference_union;
  assign older_entries = older[16*lookup_entry +: 16] & valid;

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : writeback_match
      assign match_writeback[slot] = wb_slot_valid[slot] & (wb_slot_line[33*slot +: 33] == lookup_line);
    end
  endgenerate

  // Age order, set as an entry is allocated at T3
  integer row;

  always @(posedge clk) begin
    if (age_write) begin
      for (row = 0; row < 16; row = row + 1) begin
        if (row[3:0] == update_entry) begin
          older[16*row +: 16] <= age_older;
        end else begin
          older[16*row + {28'd0, update_entry}] <= 1'b0;
        end
      end
    end
  end

  // Entry reservation
  // The free entry is chosen a cycle ahead. The one that A1 takes at this edge is left out, and an entry
  // freed at T3 is offered two cycles later. Both choices are ready before the late take selects one.
  wire [15:0] free_now = ~valid & ~reserved;
  wire [15:0] free_lowest = lowest16(free_now);
  wire [15:0] free_after_take = lowest16(free_now & ~free_select);

  always @(posedge clk) begin
    if (local_reset) begin
      free_select <= 16'd0;
      free_valid <= 1'b0;
      free_entry <= 4'd0;
    end else begin
      free_select <= new_take ? free_after_take : free_lowest;
      free_valid <= new_take ? |free_after_take : |free_lowest;
      free_entry <= new_take ? encode16(free_after_take) : encode16(free_lowest);
    end
  end

  // Replay stage, holds one entry until arbitration takes it
  assign replay_pick = oldest(ready, older);
  assign replay_load = ~replay_valid | replay_take;

  always @(posedge clk) begin
    if (local_reset) begin
      replay_valid <= 1'b0;
    end else if (replay_load) begin
      replay_valid <= |replay_pick;
    end
  end

  reg [2:0] pick_kind;
  reg       pick_two_pass;
  reg [1:0] pick_sector;
  integer   picked;

  always @* begin
    pick_kind = 3'd0;
    pick_two_pass = 1'b0;
    pick_sector = 2'd0;
    for (picked = 0; picked < 16; picked = picked + 1) begin
      pick_kind = pick_kind | ({3{replay_pick[picked]}} & entry_kind[3*picked +: 3]);
      pick_two_pass = pick_two_pass | (replay_pick[picked] & entry_two_pass[picked]);
      pick_sector = pick_sector | ({2{replay_pick[picked]}} & entry_sector[2*picked +: 2]);
    end
  end

  // Kind, bank and entry go to arbitration from registers
  always @(posedge clk) begin
    if (replay_load) begin
      replay_stage <= replay_pick;
      replay_entry <= encode16(replay_pick);
      replay_kind <= pick_kind;
      replay_two_pass <= pick_two_pass;
      replay_sector <= pick_sector;
    end
  end

  reg [3:0]   select_opcode;
  reg [7:0]   select_id;
  reg [32:0]  select_line;
  reg [31:0]  select_mask;
  reg [255:0] select_data;
  integer candidate;

  always @* begin
    select_opcode = 4'd0;
    select_id = 8'd0;
    select_line = 33'd0;
    select_mask = 32'd0;
    select_data = 256'd0;
    for (candidate = 0; candidate < 16; candidate = candidate + 1) begin
      select_opcode = select_opcode | ({4{replay_stage[candidate]}} & entry_opcode[4*candidate +: 4]);
      select_id = select_id | ({8{replay_stage[candidate]}} & entry_id[8*candidate +: 8]);
      select_line = select_line | ({33{replay_stage[candidate]}} & entry_line[33*candidate +: 33]);
      select_mask = select_mask | ({32{replay_stage[candidate]}} & entry_mask[32*candidate +: 32]);
      select_data = select_data | ({256{replay_stage[candidate]}} & entry_data[256*candidate +: 256]);
    end
  end

  assign replay_opcode = select_opcode;
  assign replay_id = select_id;
  assign replay_line = select_line;
  assign replay_mask = select_mask;
  assign replay_data = select_data;

  // Readout stage, the lowest dirty sector of the oldest victim
  // The stages below select with the one-hot pick rather than its number, which saves the encoder.
  reg [3:0]  readout_pick_sectors;
  reg [2:0]  readout_pick_way;
  reg [32:0] readout_pick_line;
  integer    reading;

  always @* begin
    readout_pick_sectors = 4'd0;
    readout_pick_way = 3'd0;
    readout_pick_line = 33'd0;
    for (reading = 0; reading < 16; reading = reading + 1) begin
      readout_pick_sectors = readout_pick_sectors | ({4{readout_pick[reading]}} & entry_readouts[4*reading +: 4]);
      readout_pick_way = readout_pick_way | ({3{readout_pick[reading]}} & entry_fill_way[3*reading +: 3]);
      readout_pick_line = readout_pick_line | ({33{readout_pick[reading]}} & entry_victim_line[33*reading +: 33]);
    end
  end

  assign readout_pick = oldest(readout_wanted, older);
  assign readout_pick_sector = readout_pick_sectors & (~readout_pick_sectors + 4'd1);
  assign readout_load = ~readout_valid | readout_take;

  always @(posedge clk) begin
    if (local_reset) begin
      readout_valid <= 1'b0;
      readout_stage <= 16'd0;
    end else if (readout_load) begin
      readout_valid <= |readout_pick;
      readout_stage <= readout_pick;
    end
  end

  always @(posedge clk) begin
    if (readout_load) begin
      readout_entry <= encode16(readout_pick);
      readout_sector <= {readout_pick_sector[3] | readout_pick_sector[2], readout_pick_sector[3] | readout_pick_sector[1]};
      readout_way <= readout_pick_way;
      readout_line <= readout_pick_line;
    end
  end

  // Copies of the valid and sector for the field selects at A1
  // Each group of A1 fields picks its source with its own copy, placed near that group, so that no single
  // flop has to steer every field through a long buffer chain. The copies are kept apart on purpose.
  genvar copy;
  generate
    for (copy = 0; copy < 12; copy = copy + 1) begin : readout_copy
      reg       copy_valid;
      reg [1:0] copy_sector;

      (* keep *)
      always @(posedge clk) begin
        if (local_reset) begin
          copy_valid <= 1'b0;
        end else if (readout_load) begin
          copy_valid <= |readout_pick;
        end
      end

      (* keep *)
      always @(posedge clk) begin
        if (readout_load) begin
          copy_sector <= {readout_pick_sector[3] | readout_pick_sector[2], readout_pick_sector[3] | readout_pick_sector[1]};
        end
      end

      assign readout_valid_copy[copy] = copy_valid;
      assign readout_sector_copy[2*copy +: 2] = copy_sector;
    end
  endgenerate

  // Fill beats
  // The fill buffer looks its head up in this registered copy. An entry's bit only falls when its own fill
  // passes T3, long after its single beat has left the buffer, so the copy is never stale in the unsafe way.
  always @(posedge clk) begin
    if (local_reset) begin
      fill_allowed <= 16'd0;
    end else begin
      fill_allowed <= fill_ready;
    end
  end

  assign fill_way = entry_fill_way[3*fill_tag +: 3];
  assign fill_set = entry_line[33*fill_tag + 4 +: 7];

  // Memory read stage, oldest first
  // Loading the stage commits the read, so the entry waits for its fill from here on.
  reg [32:0] mrd_pick_line;
  reg [1:0]  mrd_pick_sector;
  integer    fetching;

  always @* begin
    mrd_pick_line = 33'd0;
    mrd_pick_sector = 2'd0;
    for (fetching = 0; fetching < 16; fetching = fetching + 1) begin
      mrd_pick_line = mrd_pick_line | ({33{mrd_pick[fetching]}} & entry_line[33*fetching +: 33]);
      mrd_pick_sector = mrd_pick_sector | ({2{mrd_pick[fetching]}} & entry_sector[2*fetching +: 2]);
    end
  end

  assign mrd_pick = oldest(fetch_issue, older);
  assign mrd_load = ~mrd_valid | mrd_take;

  always @(posedge clk) begin
    if (local_reset) begin
      mrd_valid <= 1'b0;
    end else if (mrd_load) begin
      mrd_valid <= |mrd_pick;
    end
  end

  always @(posedge clk) begin
    if (mrd_load) begin
      mrd_entry <= encode16(mrd_pick);
      mrd_line <= mrd_pick_line;
      mrd_sectors <= 4'd1 << mrd_pick_sector;
    end
  end

  // Invalidation stages, oldest first once its older responses have left
  // The pick is registered on its own and selects the victim line and presence a cycle later, because in one
  // cycle the pick would fan out to every entry's line and mask right behind the age compare.
  reg        inv_pick_valid;
  reg [15:0] inv_picked;

  assign inv_pick = oldest(inv_ready, older);
  assign inv_load = ~inv_valid | inv_take;
  assign inv_pick_load = ~inv_pick_valid | inv_load;

  always @(posedge clk) begin
    if (local_reset) begin
      inv_pick_valid <= 1'b0;
    end else if (inv_pick_load) begin
      inv_pick_valid <= |inv_pick;
    end
  end

  always @(posedge clk) begin
    if (inv_pick_load) begin
      inv_picked <= inv_pick;
    end
  end

  reg [32:0] inv_pick_line;
  reg [15:0] inv_pick_mask;
  integer    invalidating;

  always @* begin
    inv_pick_line = 33'd0;
    inv_pick_mask = 16'd0;
    for (invalidating = 0; invalidating < 16; invalidating = invalidating + 1) begin
      inv_pick_line = inv_pick_line | ({33{inv_picked[invalidating]}} & entry_victim_line[33*invalidating +: 33]);
      inv_pick_mask = inv_pick_mask | ({16{inv_picked[invalidating]}} & entry_presence[16*invalidating +: 16]);
    end
  end

  always @(posedge clk) begin
    if (local_reset) begin
      inv_valid <= 1'b0;
    end else if (inv_load) begin
      inv_valid <= inv_pick_valid;
    end
  end

  always @(posedge clk) begin
    if (inv_load) begin
      inv_entry <= encode16(inv_picked);
      inv_line <= inv_pick_line;
      inv_mask <= inv_pick_mask;
    end
  end

  // Writeback slot waiter
  // When the waiter leaves, the oldest other miss parked for slots takes over at the same edge, so no younger
  // miss can take the slots freed in between. The entry at T3 is left out because its state changes there.
  // The tag pipeline reads the waiter in the next T3, so it is not delayed like the entries. We register the
  // waiter kept without the op at T3 and the one that a NOSLOT of that op makes, and the registered NOSLOT
  // picks between them after the edge, which keeps the line compare out of the waiter registers.
  wire [15:0] update_bit = update_valid ? (16'd1 << update_entry) : 16'd0;
  wire [15:0] successor = oldest(slot_parked & ~update_bit, older);
  wire        waiter_leaves = update_valid & waiter_valid & (update_entry == waiter_entry);
  reg         waiter_kept;
  reg  [3:0]  waiter_kept_entry;
  reg  [3:0]  waiter_parked_entry;

  always @(posedge clk) begin
    if (local_reset) begin
      waiter_kept <= 1'b0;
    end else begin
      waiter_kept <= waiter_leaves ? |successor : waiter_valid;
    end
  end

  // The entries are read only with the valid bit, so they need no reset
  always @(posedge clk) begin
    waiter_kept_entry <= waiter_leaves ? encode16(successor) : waiter_entry;
    waiter_parked_entry <= waiter_valid ? waiter_entry : update_entry;
  end

  assign waiter_valid = outcome_noslot | waiter_kept;
  assign waiter_entry = outcome_noslot ? waiter_parked_entry : waiter_kept_entry;

  // Entries that the waiter lets reserve, all of them when there is none
  // The slot checks read these one-hot copies of the two candidates, which keeps the entry compare and the
  // late select out of every entry's replay condition.
  reg [15:0] waiter_kept_allow;
  reg [15:0] waiter_parked_allow;

  always @(posedge clk) begin
    if (local_reset) begin
      waiter_kept_allow <= 16'hffff;
    end else begin
      waiter_kept_allow <= waiter_leaves ? (successor | {16{~|successor}}) : waiter_allow;
    end
  end

  always @(posedge clk) begin
    waiter_parked_allow <= waiter_valid ? waiter_allow : update_bit;
  end

  assign waiter_allow = outcome_noslot ? waiter_parked_allow : waiter_kept_allow;

  // Status
  // Valid entries counted from a copy one cycle behind, by an adder tree rather than a chain
  reg [15:0] status_valid;
  reg [15:0] pair_sums;
  reg [11:0] quad_sums;
  reg [7:0]  octet_sums;
  reg [4:0]  valid_count;
  integer    counted;

  always @(posedge clk) begin
    if (local_reset) begin
      status_valid <= 16'd0;
    end else begin
      status_valid <= valid;
    end
  end

  always @* begin
    for (counted = 0; counted < 8; counted = counted + 1) begin
      pair_sums[2*counted +: 2] = {1'b0, status_valid[2*counted]} + {1'b0, status_valid[2*counted + 1]};
    end
    for (counted = 0; counted < 4; counted = counted + 1) begin
      quad_sums[3*counted +: 3] = {1'b0, pair_sums[4*counted +: 2]} + {1'b0, pair_sums[4*counted + 2 +: 2]};
    end
    for (counted = 0; counted < 2; counted = counted + 1) begin
      octet_sums[4*counted +: 4] = {1'b0, quad_sums[6*counted +: 3]} + {1'b0, quad_sums[6*counted + 3 +: 3]};
    end
    valid_count = {1'b0, octet_sums[3:0]} + {1'b0, octet_sums[7:4]};
  end

  always @(posedge clk) begin
    if (local_reset) begin
      entries_used <= 5'd0;
    end else begin
      entries_used <= valid_count;
    end
  end

endmodule
