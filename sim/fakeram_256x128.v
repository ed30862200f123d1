// ----------------------------------------------------------------------
// fakeram_256x128.v    Simulation model of the 256x128 SRAM macro
// ----------------------------------------------------------------------

// A write replaces the stored word. Read data follows the edge that
// samples the address, and is unknown after an edge with ce_in low or
// with a write, so that no logic can lean on a stale read.

module fakeram_256x128 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire [7:0]    addr_in,
  input  wire [127:0]  wd_in,
  output reg  [127:0]  rd_out
);

  reg [127:0] storage [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      storage[addr_in] <= wd_in;
      rd_out           <= {128{1'bx}};
    end else if (ce_in) begin
      rd_out           <= storage[addr_in];
    end else begin
      rd_out           <= {128{1'bx}};
    end
  end

endmodule
