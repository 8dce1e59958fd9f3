// One 128 KB slice of the L2 cache: 8 ways of 128 sets with 128-byte lines of four 32-byte sectors

module l2_slice #(
  parameter ATOMIC_LANES = 4
) (
  input  wire         core_clk,
  input  wire         ring_clk,
  input  wire         core_rst_n,
  input  wire         ring_rst_n,
  input  wire         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [16:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [16:0]  scan_out,

  input  wire         xbar_req_valid,
  output wire         xbar_req_ready,
  input  wire [39:0]  xbar_req_addr,
  input  wire [3:0]   xbar_req_opcode,
  input  wire [31:0]  xbar_req_mask,
  input  wire [255:0] xbar_req_data,
  input  wire [7:0]   xbar_req_id,

  output wire         xbar_rsp_valid,
  input  wire         xbar_rsp_ready,
  output wire [255:0] xbar_rsp_data,
  output wire [7:0]   xbar_rsp_id,

  output wire         xbar_inv_valid,
  input  wire         xbar_inv_ready,
  output wire [32:0]  xbar_inv_addr,
  output wire [15:0]  xbar_inv_mask,

  output wire         mem_rd_valid,
  output wire [32:0]  mem_rd_addr,
  output wire [3:0]   mem_rd_sectors,
  output wire [3:0]   mem_rd_tag,
  input  wire         mem_rd_credit,

  input  wire         mem_fill_valid,
  input  wire [3:0]   mem_fill_tag,
  input  wire [1:0]   mem_fill_sector,
  input  wire [255:0] mem_fill_data,
  output wire         mem_fill_credit,

  output wire         mem_wb_valid,
  output wire [34:0]  mem_wb_addr,
  output wire [255:0] mem_wb_data,
  input  wire         mem_wb_credit,

  input  wire         ring_in_valid,
  input  wire [7:0]   ring_in_data,
  output wire         ring_out_valid,
  output wire [7:0]   ring_out_data
);

  // Scan chains are stitched after synthesis
  assign scan_out = 17'd0;

  // Resets
  wire core_rst;
  wire ring_rst;

  l2_reset_sync core_reset_sync (
    .clk(core_clk),
    .reset_n(core_rst_n),
    .reset(core_rst)
  );

  l2_reset_sync ring_reset_sync (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .reset(ring_rst)
  );

  wire init_done;

  // Request port
  wire         req_valid;
  // Byte offset unused, a request always covers its whole sector, and the port hands over the bank decoded
  // verilator lint_off UNUSEDSIGNAL
  wire [39:0]  req_addr;
  // verilator lint_on UNUSEDSIGNAL
  wire [3:0]   req_opcode;
  wire [31:0]  req_mask;
  wire [255:0] req_data;
  wire [7:0]   req_id;
  wire [1:0]   req_bank;
  wire [2:0]   req_kind;
  wire         req_two_pass;
  wire         req_response;
  wire         req_take;

  l2_req_port #(
    .ATOMIC_LANES(ATOMIC_LANES)
  ) req_port (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .accept_enable(init_done),
    .xbar_req_valid(xbar_req_valid),
    .xbar_req_ready(xbar_req_ready),
    .xbar_req_addr(xbar_req_addr),
    .xbar_req_opcode(xbar_req_opcode),
    .xbar_req_mask(xbar_req_mask),
    .xbar_req_data(xbar_req_data),
    .xbar_req_id(xbar_req_id),
    .req_valid(req_valid),
    .req_addr(req_addr),
    .req_opcode(req_opcode),
    .req_mask(req_mask),
    .req_data(req_data),
    .req_id(req_id),
    .req_bank(req_bank),
    .req_kind(req_kind),
    .req_two_pass(req_two_pass),
    .req_response(req_response),
    .req_take(req_take)
  );

  // Memory port
  wire         mrd_valid;
  wire [3:0]   mrd_entry;
  wire [32:0]  mrd_line;
  wire [3:0]   mrd_sectors;
  wire         mrd_take;
  wire [15:0]  fill_allowed_entries;
  wire         fill_valid;
  wire         fill_allowed;
  wire [3:0]   fill_tag;
  wire [1:0]   fill_sector;
  wire [255:0] fill_data;
  wire         fill_take;
  wire         wb_alloc;
  wire [34:0]  wb_alloc_addr;
  wire [1:0]   wb_alloc_slot;
  wire         rdo_valid;
  wire [1:0]   rdo_slot;
  wire [255:0] rdo_data;
  wire [3:0]   wb_slot_valid;
  wire [131:0] wb_slot_line;
  wire         wb_sent;

  l2_mem_port mem_port (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .accept_enable(init_done),
    .mrd_valid(mrd_valid),
    .mrd_entry(mrd_entry),
    .mrd_line(mrd_line),
    .mrd_sectors(mrd_sectors),
    .mrd_take(mrd_take),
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
    .fill_allowed_entries(fill_allowed_entries),
    .fill_valid(fill_valid),
    .fill_allowed(fill_allowed),
    .fill_tag(fill_tag),
    .fill_sector(fill_sector),
    .fill_data(fill_data),
    .fill_take(fill_take),
    .wb_alloc(wb_alloc),
    .wb_alloc_addr(wb_alloc_addr),
    .wb_alloc_slot(wb_alloc_slot),
    .rdo_valid(rdo_valid),
    .rdo_slot(rdo_slot),
    .rdo_data(rdo_data),
    .wb_slot_valid(wb_slot_valid),
    .wb_slot_line(wb_slot_line),
    .wb_sent(wb_sent),
    .mem_wb_valid(mem_wb_valid),
    .mem_wb_addr(mem_wb_addr),
    .mem_wb_data(mem_wb_data),
    .mem_wb_credit(mem_wb_credit)
  );

  // Pipeline control
  wire [2:0]   fill_way;
  wire [6:0]   fill_set;
  wire         replay_valid;
  wire [3:0]   replay_entry;
  wire [2:0]   replay_kind;
  wire         replay_two_pass;
  wire [3:0]   replay_opcode;
  wire [7:0]   replay_id;
  wire [32:0]  replay_line;
  wire [1:0]   replay_sector;
  wire [31:0]  replay_mask;
  wire [255:0] replay_data;
  wire         replay_take;
  wire         readout_valid;
  wire [3:0]   readout_entry;
  wire [1:0]   readout_sector;
  wire [2:0]   readout_way;
  wire [32:0]  readout_line;
  wire [11:0]  readout_valid_copy;
  wire [23:0]  readout_sector_copy;
  wire         readout_take;
  wire         free_valid;
  wire [3:0]   free_entry;
  wire         new_take;
  wire         rsp_sent;
  wire         commit;
  wire [2:0]   wb_reserve;
  wire [5:0]   commit_count;
  wire [5:0]   sent_count;
  wire [3:0]   rsp_slots_used;
  wire [2:0]   wb_free;
  wire         op_valid;
  wire [1:0]   op_class;
  wire [3:0]   op_entry;
  wire [2:0]   op_kind;
  wire         op_two_pass;
  wire [3:0]   op_opcode;
  wire [7:0]   op_id;
  wire [32:0]  op_line;
  wire [6:0]   op_plru_set;
  wire [15:0]  op_plru_low;
  wire [7:0]   op_plru_high;
  wire [1:0]   op_sector;
  wire [31:0]  op_mask;
  wire [255:0] op_data;
  wire [2:0]   op_way;
  wire [1:0]   op_slot;
  wire         op_response;
  wire         event_replay;
  wire         event_wait;

  l2_pipe_ctrl pipe_ctrl (
    .clk(core_clk),
    .rst(core_rst),
    .init_done(init_done),
    .req_valid(req_valid),
    .req_addr(req_addr[39:7]),
    .req_opcode(req_opcode),
    .req_mask(req_mask),
    .req_data(req_data),
    .req_id(req_id),
    .req_bank(req_bank),
    .req_kind(req_kind),
    .req_two_pass(req_two_pass),
    .req_response(req_response),
    .req_take(req_take),
    .fill_valid(fill_valid),
    .fill_tag(fill_tag),
    .fill_sector(fill_sector),
    .fill_data(fill_data),
    .fill_take(fill_take),
    .fill_allowed(fill_allowed),
    .fill_way(fill_way),
    .fill_set(fill_set),
    .replay_valid(replay_valid),
    .replay_entry(replay_entry),
    .replay_kind(replay_kind),
    .replay_two_pass(replay_two_pass),
    .replay_opcode(replay_opcode),
    .replay_id(replay_id),
    .replay_line(replay_line),
    .replay_sector(replay_sector),
    .replay_mask(replay_mask),
    .replay_data(replay_data),
    .replay_take(replay_take),
    .readout_valid(readout_valid),
    .readout_entry(readout_entry),
    .readout_sector(readout_sector),
    .readout_way(readout_way),
    .readout_line(readout_line),
    .readout_valid_copy(readout_valid_copy),
    .readout_sector_copy(readout_sector_copy),
    .readout_take(readout_take),
    .wb_alloc(wb_alloc),
    .wb_alloc_addr(wb_alloc_addr),
    .wb_alloc_slot(wb_alloc_slot),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .new_take(new_take),
    .rsp_sent(rsp_sent),
    .commit(commit),
    .wb_reserve(wb_reserve),
    .wb_sent(wb_sent),
    .commit_count(commit_count),
    .sent_count(sent_count),
    .rsp_slots_used(rsp_slots_used),
    .wb_free(wb_free),
    .op_valid(op_valid),
    .op_class(op_class),
    .op_entry(op_entry),
    .op_kind(op_kind),
    .op_two_pass(op_two_pass),
    .op_opcode(op_opcode),
    .op_id(op_id),
    .op_line(op_line),
    .op_plru_set(op_plru_set),
    .op_plru_low(op_plru_low),
    .op_plru_high(op_plru_high),
    .op_sector(op_sector),
    .op_mask(op_mask),
    .op_data(op_data),
    .op_way(op_way),
    .op_slot(op_slot),
    .op_response(op_response),
    .event_replay(event_replay),
    .event_wait(event_wait)
  );

  // Tag pipeline
  wire [15:0]  match_request;
  wire [15:0]  match_victim;
  wire [3:0]   match_writeback;
  wire [7:0]   referenced_ways;
  wire [15:0]  older_entries;
  wire         waiter_valid;
  wire [3:0]   waiter_entry;
  wire [3:0]   cmd_select;
  wire [3:0]   cmd_valid;
  wire [2:0]   cmd_kind;
  wire [2:0]   cmd_way;
  wire [6:0]   cmd_set;
  wire [3:0]   cmd_opcode;
  wire [31:0]  cmd_mask;
  wire [255:0] cmd_data;
  wire [7:0]   cmd_id;
  wire [1:0]   cmd_slot;
  wire         update_valid;
  wire         update_new;
  wire [3:0]   update_entry;
  wire         update_park;
  wire         update_miss;
  wire [15:0]  update_blocked_by;
  wire [3:0]   update_wb_block;
  wire         update_noway;
  wire         update_noslot;
  wire         update_line_present;
  wire [2:0]   update_need;
  wire [2:0]   update_fill_way;
  wire         update_fetch;
  wire         update_victim_valid;
  wire         update_invalidate;
  wire [25:0]  update_victim_tag;
  wire [15:0]  update_victim_presence;
  wire [3:0]   update_readouts;
  wire [2:0]   update_kind;
  wire         update_two_pass;
  wire [3:0]   update_opcode;
  wire [7:0]   update_id;
  wire [32:0]  update_line;
  wire [1:0]   update_sector;
  wire [31:0]  update_mask;
  wire [255:0] update_data;
  wire         fill_done_valid;
  wire [3:0]   fill_done_entry;
  wire         event_read_hit;
  wire         event_read_miss;
  wire         event_write_hit;
  wire         event_write_miss;
  wire         event_atomic;
  wire         event_eviction;

  l2_tag_pipe tag_pipe (
    .clk(core_clk),
    .rst(core_rst),
    .op_valid(op_valid),
    .op_class(op_class),
    .op_entry(op_entry),
    .op_kind(op_kind),
    .op_two_pass(op_two_pass),
    .op_opcode(op_opcode),
    .op_id(op_id),
    .op_line(op_line),
    .op_plru_set(op_plru_set),
    .op_plru_low(op_plru_low),
    .op_plru_high(op_plru_high),
    .op_sector(op_sector),
    .op_mask(op_mask),
    .op_data(op_data),
    .op_way(op_way),
    .op_slot(op_slot),
    .op_response(op_response),
    .match_request(match_request),
    .match_victim(match_victim),
    .match_writeback(match_writeback),
    .referenced_ways(referenced_ways),
    .older_entries(older_entries),
    .waiter_valid(waiter_valid),
    .waiter_entry(waiter_entry),
    .wb_free(wb_free),
    .cmd_select(cmd_select),
    .cmd_valid(cmd_valid),
    .cmd_kind(cmd_kind),
    .cmd_way(cmd_way),
    .cmd_set(cmd_set),
    .cmd_opcode(cmd_opcode),
    .cmd_mask(cmd_mask),
    .cmd_data(cmd_data),
    .cmd_id(cmd_id),
    .cmd_slot(cmd_slot),
    .update_valid(update_valid),
    .update_new(update_new),
    .update_entry(update_entry),
    .update_park(update_park),
    .update_miss(update_miss),
    .update_blocked_by(update_blocked_by),
    .update_wb_block(update_wb_block),
    .update_noway(update_noway),
    .update_noslot(update_noslot),
    .update_line_present(update_line_present),
    .update_need(update_need),
    .update_fill_way(update_fill_way),
    .update_fetch(update_fetch),
    .update_victim_valid(update_victim_valid),
    .update_invalidate(update_invalidate),
    .update_victim_tag(update_victim_tag),
    .update_victim_presence(update_victim_presence),
    .update_readouts(update_readouts),
    .update_kind(update_kind),
    .update_two_pass(update_two_pass),
    .update_opcode(update_opcode),
    .update_id(update_id),
    .update_line(update_line),
    .update_sector(update_sector),
    .update_mask(update_mask),
    .update_data(update_data),
    .fill_done_valid(fill_done_valid),
    .fill_done_entry(fill_done_entry),
    .commit(commit),
    .wb_reserve(wb_reserve),
    .event_read_hit(event_read_hit),
    .event_read_miss(event_read_miss),
    .event_write_hit(event_write_hit),
    .event_write_miss(event_write_miss),
    .event_atomic(event_atomic),
    .event_eviction(event_eviction),
    .init_done(init_done)
  );

  // Tracker
  wire         inv_req_valid;
  wire [3:0]   inv_req_entry;
  wire [32:0]  inv_req_line;
  wire [15:0]  inv_req_mask;
  wire         inv_req_take;
  wire         inv_done_valid;
  wire [3:0]   inv_done_entry;
  wire [4:0]   entries_used;

  l2_tracker tracker (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .lookup_line(op_line),
    .lookup_entry(op_entry),
    .match_request(match_request),
    .match_victim(match_victim),
    .match_writeback(match_writeback),
    .referenced_ways(referenced_ways),
    .older_entries(older_entries),
    .wb_slot_valid(wb_slot_valid),
    .wb_slot_line(wb_slot_line),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .new_take(new_take),
    .replay_valid(replay_valid),
    .replay_entry(replay_entry),
    .replay_kind(replay_kind),
    .replay_two_pass(replay_two_pass),
    .replay_opcode(replay_opcode),
    .replay_id(replay_id),
    .replay_line(replay_line),
    .replay_sector(replay_sector),
    .replay_mask(replay_mask),
    .replay_data(replay_data),
    .replay_take(replay_take),
    .readout_valid(readout_valid),
    .readout_entry(readout_entry),
    .readout_sector(readout_sector),
    .readout_way(readout_way),
    .readout_line(readout_line),
    .readout_valid_copy(readout_valid_copy),
    .readout_sector_copy(readout_sector_copy),
    .readout_take(readout_take),
    .fill_allowed(fill_allowed_entries),
    .fill_tag(fill_tag),
    .fill_way(fill_way),
    .fill_set(fill_set),
    .update_valid(update_valid),
    .update_new(update_new),
    .update_entry(update_entry),
    .update_park(update_park),
    .update_miss(update_miss),
    .update_blocked_by(update_blocked_by),
    .update_wb_block(update_wb_block),
    .update_noway(update_noway),
    .update_noslot(update_noslot),
    .update_line_present(update_line_present),
    .update_need(update_need),
    .update_fill_way(update_fill_way),
    .update_fetch(update_fetch),
    .update_victim_valid(update_victim_valid),
    .update_invalidate(update_invalidate),
    .update_victim_tag(update_victim_tag),
    .update_victim_presence(update_victim_presence),
    .update_readouts(update_readouts),
    .update_kind(update_kind),
    .update_two_pass(update_two_pass),
    .update_opcode(update_opcode),
    .update_id(update_id),
    .update_line(update_line),
    .update_sector(update_sector),
    .update_mask(update_mask),
    .update_data(update_data),
    .fill_done_valid(fill_done_valid),
    .fill_done_entry(fill_done_entry),
    .commit_count(commit_count),
    .sent_count(sent_count),
    .wb_free(wb_free),
    .waiter_valid(waiter_valid),
    .waiter_entry(waiter_entry),
    .mrd_valid(mrd_valid),
    .mrd_entry(mrd_entry),
    .mrd_line(mrd_line),
    .mrd_sectors(mrd_sectors),
    .mrd_take(mrd_take),
    .inv_valid(inv_req_valid),
    .inv_entry(inv_req_entry),
    .inv_line(inv_req_line),
    .inv_mask(inv_req_mask),
    .inv_take(inv_req_take),
    .inv_done_valid(inv_done_valid),
    .inv_done_entry(inv_done_entry),
    .entries_used(entries_used)
  );

  // Data banks, bank b holding sector b
  wire [3:0]    bank_rsp_valid;
  wire [31:0]   bank_rsp_id;
  wire [1023:0] bank_rsp_data;
  wire [3:0]    bank_rdo_valid;
  wire [7:0]    bank_rdo_slot;
  wire [1023:0] bank_rdo_data;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : data_bank
      l2_data_bank #(
        .BANK(bank),
        .ATOMIC_LANES(ATOMIC_LANES)
      ) data_bank (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .cmd_select(cmd_select[bank]),
        .cmd_valid(cmd_valid[bank]),
        .cmd_kind(cmd_kind),
        .cmd_way(cmd_way),
        .cmd_set(cmd_set),
        .cmd_opcode(cmd_opcode),
        .cmd_mask(cmd_mask),
        .cmd_data(cmd_data),
        .cmd_id(cmd_id),
        .cmd_slot(cmd_slot),
        .rsp_valid(bank_rsp_valid[bank]),
        .rsp_id(bank_rsp_id[8*bank +: 8]),
        .rsp_data(bank_rsp_data[256*bank +: 256]),
        .rdo_valid(bank_rdo_valid[bank]),
        .rdo_slot(bank_rdo_slot[2*bank +: 2]),
        .rdo_data(bank_rdo_data[256*bank +: 256])
      );
    end
  endgenerate

  // Readouts are zero while idle and at most one bank has one per cycle
  assign rdo_valid = |bank_rdo_valid;
  assign rdo_slot = bank_rdo_slot[1:0] | bank_rdo_slot[3:2] | bank_rdo_slot[5:4] | bank_rdo_slot[7:6];
  assign rdo_data = bank_rdo_data[255:0] | bank_rdo_data[511:256] | bank_rdo_data[767:512] | bank_rdo_data[1023:768];

  // Response port
  l2_resp_port resp_port (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .bank_rsp_valid(bank_rsp_valid),
    .bank_rsp_id(bank_rsp_id),
    .bank_rsp_data(bank_rsp_data),
    .xbar_rsp_ready(xbar_rsp_ready),
    .xbar_rsp_valid(xbar_rsp_valid),
    .xbar_rsp_data(xbar_rsp_data),
    .xbar_rsp_id(xbar_rsp_id),
    .rsp_sent(rsp_sent)
  );

  // Invalidation port
  l2_inv_port inv_port (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .inv_req_valid(inv_req_valid),
    .inv_req_entry(inv_req_entry),
    .inv_req_line(inv_req_line),
    .inv_req_mask(inv_req_mask),
    .inv_req_take(inv_req_take),
    .xbar_inv_valid(xbar_inv_valid),
    .xbar_inv_ready(xbar_inv_ready),
    .xbar_inv_addr(xbar_inv_addr),
    .xbar_inv_mask(xbar_inv_mask),
    .inv_done_valid(inv_done_valid),
    .inv_done_entry(inv_done_entry)
  );

  // Register ring
  wire        access_request;
  wire        access_write;
  wire [7:0]  access_address;
  wire [31:0] access_write_data;
  wire        access_acknowledge;
  wire [31:0] access_read_data;
  wire        register_valid;
  wire        register_write;
  wire [7:0]  register_address;
  wire [31:0] register_write_data;
  wire [31:0] register_read_data;

  l2_ring_node ring_node (
    .clk(ring_clk),
    .rst(ring_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data)
  );

  l2_ring_target ring_target (
    .clk(core_clk),
    .rst(core_rst),
    .accept_enable(init_done),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .req_valid(register_valid),
    .req_write(register_write),
    .req_addr(register_address),
    .req_wdata(register_write_data),
    .rdata(register_read_data)
  );

  wire [9:0] events = {event_wait, event_replay, inv_done_valid, wb_sent, event_eviction, event_atomic, event_write_miss, event_write_hit, event_read_miss, event_read_hit};

  l2_reg_block reg_block (
    .clk(core_clk),
    .rst(core_rst),
    .req_valid(register_valid),
    .req_write(register_write),
    .req_addr(register_address),
    .req_wdata(register_write_data),
    .rdata(register_read_data),
    .ev(events),
    .init_done(init_done),
    .entries_used(entries_used),
    .rsp_slots_used(rsp_slots_used)
  );

endmodule
