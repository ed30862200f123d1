// ----------------------------------------------------------------------
// tile_scan_tb.sv    Scan shift of the tile netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module tile_scan_tb;

  localparam int CHAINS = 4;

  logic              clk_core;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [127:0]      bank_data;
  logic [7:0]        bank_row;
  logic [63:0]       fwd_data;
  logic              bank_valid;
  logic              busy;
  logic              evt_ready;
  logic              fwd_valid;

  // Shift clock at 100 MHz
  initial begin
    clk_core = 0;
    forever #5 clk_core = ~clk_core;
  end

  torp_tile dut (
    .clk_core     (clk_core),
    .rst_core_n   (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .evt_valid    (1'b0),
    .evt_ready    (evt_ready),
    .evt_data     (128'b0),
    .bank_valid   (bank_valid),
    .bank_row     (bank_row),
    .bank_data    (bank_data),
    .bank_slot    (3'b0),
    .bank_grant   (1'b0),
    .bank_rd_data (64'b0),
    .fwd_valid    (fwd_valid),
    .fwd_ready    (1'b0),
    .fwd_data     (fwd_data),
    .tbl_we       (1'b0),
    .tbl_addr     (8'b0),
    .tbl_wdata    (16'b0),
    .busy         (busy)
  );

  scan_shift_checker #(.CHAINS(CHAINS)) shifter (
    .shift_clk (clk_core),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
