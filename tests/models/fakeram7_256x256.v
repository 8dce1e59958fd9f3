// Behavioural model of the fakeram7_256x256 data macro, for the reset and scan simulations

module fakeram7_256x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] memory [0:255];

  // The kit's model ORs a write into the old word, so we write the word whole. Read data goes
  // unknown while the macro is idle, as in that model, so that no control path can lean on it.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 256'bx;
    end
  end

endmodule
