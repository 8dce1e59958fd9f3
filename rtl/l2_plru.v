// Pseudo-LRU trees of the 128 sets, in flops

module l2_plru (
  input  wire       clk,
  input  wire [15:0] read_low,
  input  wire [7:0]  read_high,
  output wire [6:0] read_bits,
  input  wire       write_valid,
  input  wire [6:0] write_set,
  input  wire [6:0] write_bits
);

  // The tag clear writes every tree to zero after reset, so the trees need no reset of their own.
  wire [128*7-1:0] trees;

  genvar set;
  generate
    for (set = 0; set < 128; set = set + 1) begin : tree
      reg [6:0] bits_q;

      always @(posedge clk) begin
        if (write_valid && write_set == set) begin
          bits_q <= write_bits;
        end
      end

      assign trees[7*set +: 7] = bits_q;
    end
  endgenerate

  // One-hot read, low set bits within each group of 16 sets, then the group
  reg [6:0] group_bits [0:7];
  reg [6:0] selected;
  integer group;
  integer member;

  always @(*) begin
    selected = 7'd0;
    for (group = 0; group < 8; group = group + 1) begin
      group_bits[group] = 7'd0;
      for (member = 0; member < 16; member = member + 1) begin
        group_bits[group] = group_bits[group] | ({7{read_low[member]}} & trees[7*(16*group + member) +: 7]);
      end
      selected = selected | ({7{read_high[group]}} & group_bits[group]);
    end
  end

  assign read_bits = selected;

endmodule
