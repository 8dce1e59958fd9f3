// Line compare of one tag way, kept as its own hierarchy in synthesis

module l2_tag_compare (
  input  wire [25:0] read_tag,
  input  wire        read_allocated,
  input  wire [25:0] lookup_tag,
  input  wire        forward,
  input  wire        forward_hit,
  output wire        line_hit
);

  wire read_hit = read_allocated & (read_tag == lookup_tag);

  assign line_hit = forward ? forward_hit : read_hit;

endmodule
