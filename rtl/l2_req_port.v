// Request port at the north edge. The pins are registered on every edge, and a request that arrived under
// the registered ready is offered to A1 in the next cycle, either from that input register or, once A1 has
// fallen behind, from a two-entry skid buffer that keeps arrival order. Ready is dropped early enough that
// the request already on its way always fits. Each request is decoded as it is captured, so A1 arbitrates
// on its kind, bank and response bits without decoding the opcode and mask itself.

module l2_req_port #(
  parameter ATOMIC_LANES = 8
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         accept_enable,
  input  wire         xbar_req_valid,
  output reg          xbar_req_ready,
  input  wire [39:0]  xbar_req_addr,
  input  wire [3:0]   xbar_req_opcode,
  input  wire [31:0]  xbar_req_mask,
  input  wire [255:0] xbar_req_data,
  input  wire [7:0]   xbar_req_id,
  output wire         req_valid,
  output wire [39:0]  req_addr,
  output wire [3:0]   req_opcode,
  output wire [31:0]  req_mask,
  output wire [255:0] req_data,
  output wire [7:0]   req_id,
  output wire [1:0]   req_bank,
  output wire [2:0]   req_kind,
  output wire         req_two_pass,
  output wire         req_response,
  input  wire         req_take
);

  localparam WIDTH = 345;

  localparam [2:0] KIND_READ       = 3'd0;
  localparam [2:0] KIND_WRITE_FULL = 3'd1;
  localparam [2:0] KIND_RMW_WRITE  = 3'd2;
  localparam [2:0] KIND_ATOMIC     = 3'd3;

  // Words 0 to ATOMIC_LANES-1 take the first pass, the rest the second
  localparam [7:0] LOWER_WORDS = 8'hff >> (8 - ATOMIC_LANES);

  // Input register
  reg             valid_pin;
  reg             ready_seen;
  reg [339:0]     pins;
  wire            arrived_valid;

  always @(posedge clk) begin
    valid_pin <= xbar_req_valid;
    pins <= {xbar_req_id, xbar_req_data, xbar_req_mask, xbar_req_opcode, xbar_req_addr};
  end

  // Decode at capture
  // The opcode and mask are decoded on their way into the input register, a few gates deep, so the
  // arbitration behind it only reads flops.
  wire [7:0] incoming_words;

  genvar word;
  generate
    for (word = 0; word < 8; word = word + 1) begin : request_words
      assign incoming_words[word] = &xbar_req_mask[4*word +: 4];
    end
  endgenerate

  wire incoming_write = xbar_req_opcode == 4'd1;
  wire incoming_atomic = (xbar_req_opcode >= 4'd2) & (xbar_req_opcode <= 4'd11);

  // CAS ignores the mask bits of odd words, so they count toward no pass
  wire incoming_cas = xbar_req_opcode == 4'd11;
  wire [7:0] incoming_pass_words = incoming_words & (incoming_cas ? 8'h55 : 8'hff);
  wire incoming_two_pass = incoming_atomic & (|(incoming_pass_words & LOWER_WORDS)) & (|(incoming_pass_words & ~LOWER_WORDS));

  reg pin_write;
  reg pin_atomic;
  reg pin_full_mask;
  reg pin_two_pass;

  always @(posedge clk) begin
    pin_write <= incoming_write;
    pin_atomic <= incoming_atomic;
    pin_full_mask <= &xbar_req_mask;
    pin_two_pass <= incoming_two_pass;
  end

  // Request class
  wire       pin_full = pin_write & pin_full_mask;
  wire [2:0] pin_kind = pin_full ? KIND_WRITE_FULL : (pin_write ? KIND_RMW_WRITE : (pin_atomic ? KIND_ATOMIC : KIND_READ));
  wire       pin_response = ~pin_write;

  wire [WIDTH-1:0] arrived = {pin_response, pin_two_pass, pin_kind, pins};

  always @(posedge clk) begin
    if (rst)
      ready_seen <= 1'b0;
    else
      ready_seen <= xbar_req_ready;
  end

  assign arrived_valid = valid_pin & ready_seen;

  // Skid buffer
  reg  [1:0]         skid_count;
  reg                skid_read;
  reg                skid_write;
  wire [2*WIDTH-1:0] skid_entries;
  wire               skid_empty;
  wire               pop;
  wire               push;
  wire               taken_pop;
  wire               taken_push;
  wire [1:0]         taken_count;
  wire [1:0]         held_count;

  assign skid_empty = skid_count == 2'd0;

  // req_take is the last grant of arbitration, so each register it steers has its next state prepared for
  // both values and the grant picks one at the last level.
  assign taken_pop = req_valid & ~skid_empty;
  assign taken_push = arrived_valid & ~(req_valid & skid_empty);
  assign taken_count = skid_count + {1'b0, taken_push} - {1'b0, taken_pop};
  assign held_count = skid_count + {1'b0, arrived_valid};
  assign pop = req_take & taken_pop;
  assign push = req_take ? taken_push : arrived_valid;

  // An arrival is written at the write pointer even when A1 takes it directly. That slot is always free
  // then, because ready only stays high while the skid buffer holds at most one request.
  genvar slot;
  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : skid_entry
      wire            entry_clk;
      reg [WIDTH-1:0] stored;

      l2_clock_gate u_entry_gate (
        .clk(clk),
        .enable(arrived_valid & (skid_write == slot)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        stored <= arrived;
      end

      assign skid_entries[WIDTH*slot +: WIDTH] = stored;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= req_take ? taken_count : held_count;
      if (pop)
        skid_read <= ~skid_read;
      if (push)
        skid_write <= ~skid_write;
    end
  end

  // One more request can arrive behind the current ready, so ready stays high only while the skid buffer
  // will hold at most one request, counting that arrival.
  wire ready_taken = {1'b0, taken_count} + {2'b0, xbar_req_ready} <= 3'd1;
  wire ready_held = {1'b0, held_count} + {2'b0, xbar_req_ready} <= 3'd1;

  always @(posedge clk) begin
    if (rst)
      xbar_req_ready <= 1'b0;
    else
      xbar_req_ready <= accept_enable & (req_take ? ready_taken : ready_held);
  end

  // Copies of the empty flag and the read pointer for the bits that arbitration decides on. The originals
  // select all 340 request bits, and their buffer trees would sit in front of the grant.
  reg [1:0] front_slot;
  reg       skid_holding;

  always @(posedge clk) begin
    if (rst) begin
      front_slot <= 2'b01;
      skid_holding <= 1'b0;
    end else begin
      skid_holding <= req_take ? (taken_count != 2'd0) : (held_count != 2'd0);
      if (pop)
        front_slot <= {front_slot[0], front_slot[1]};
    end
  end

  // Head selects, one-hot over the input register and the two skid entries
  // Each select drives all 340 request bits through a long buffer tree, so the head is a single AND-OR level
  // behind them. Like the count, each select is prepared for both values of the grant, which picks one last.
  wire       head_empty_taken = taken_count == 2'd0;
  wire       head_empty_held = held_count == 2'd0;
  wire       head_read_taken = skid_read ^ taken_pop;
  reg        head_from_pins;
  reg        head_from_first;
  reg        head_from_second;

  always @(posedge clk) begin
    if (rst) begin
      head_from_pins <= 1'b1;
      head_from_first <= 1'b0;
      head_from_second <= 1'b0;
    end else begin
      head_from_pins <= req_take ? head_empty_taken : head_empty_held;
      head_from_first <= req_take ? ~head_empty_taken & ~head_read_taken : ~head_empty_held & ~skid_read;
      head_from_second <= req_take ? ~head_empty_taken & head_read_taken : ~head_empty_held & skid_read;
    end
  end

  // Head
  wire [339:0]     head;
  wire [6:0]       arrived_control = {arrived[344:340], arrived[6:5]};
  wire [6:0]       front_control;
  wire [6:0]       head_control;

  assign front_control = front_slot[0] ? {skid_entries[344:340], skid_entries[6:5]} : {skid_entries[WIDTH + 340 +: 5], skid_entries[WIDTH + 5 +: 2]};
  assign head_control = skid_holding ? front_control : arrived_control;
  assign req_valid = skid_holding | arrived_valid;
  assign head = ({340{head_from_pins}} & arrived[339:0])
              | ({340{head_from_first}} & skid_entries[339:0])
              | ({340{head_from_second}} & skid_entries[WIDTH +: 340]);
  assign req_addr = head[39:0];
  assign req_opcode = head[43:40];
  assign req_mask = head[75:44];
  assign req_data = head[331:76];
  assign req_id = head[339:332];
  assign req_bank = head_control[1:0];
  assign req_kind = head_control[4:2];
  assign req_two_pass = head_control[5];
  assign req_response = head_control[6];

endmodule
