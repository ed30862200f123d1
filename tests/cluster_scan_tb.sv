// ----------------------------------------------------------------------
// cluster_scan_tb.sv    Scan shift of the cluster netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module cluster_scan_tb;

  localparam int CHAINS = 39;

  logic              shift_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              evt_ready;
  logic              fwd_valid;
  logic [63:0]       fwd_data;
  logic              img_in_ready;
  logic              img_out_valid;
  logic [255:0]      img_out_data;
  logic              cfg_ack;
  logic [31:0]       cfg_rdata;
  logic              ijtag_so;

  // clk_core and clk_cfg share the 100 MHz shift clock, as on a tester
  initial begin
    shift_clk = 0;
    forever #5 shift_clk = ~shift_clk;
  end

  torp_cluster dut (
    .clk_core      (shift_clk),
    .clk_cfg       (shift_clk),
    .tck           (1'b0),
    .rst_core_n    (1'b1),
    .rst_cfg_n     (1'b1),
    .ijtag_reset_n (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .evt_valid     (1'b0),
    .evt_ready     (evt_ready),
    .evt_data      (128'b0),
    .fwd_valid     (fwd_valid),
    .fwd_ready     (1'b0),
    .fwd_data      (fwd_data),
    .img_in_valid  (1'b0),
    .img_in_ready  (img_in_ready),
    .img_in_data   (256'b0),
    .img_out_valid (img_out_valid),
    .img_out_ready (1'b0),
    .img_out_data  (img_out_data),
    .cfg_req       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (16'b0),
    .cfg_wdata     (32'b0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .ijtag_sel     (1'b0),
    .ijtag_ce      (1'b0),
    .ijtag_se      (1'b0),
    .ijtag_ue      (1'b0),
    .ijtag_si      (1'b0),
    .ijtag_so      (ijtag_so)
  );

  scan_shift_checker #(.CHAINS(CHAINS)) shifter (
    .shift_clk (shift_clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
