// ----------------------------------------------------------------------
// reset_x_tb.sv    Control outputs known after every reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam int CHAINS = 39;
  localparam int TILES  = 8;

  logic              clk_core;
  logic              clk_cfg;
  logic              tck;
  logic              rst_core_n;
  logic              rst_cfg_n;
  logic              ijtag_reset_n;

  logic              evt_valid;
  logic              evt_ready;
  logic [127:0]      evt_data;
  logic              fwd_valid;
  logic              fwd_ready;
  logic [63:0]       fwd_data;
  logic              img_in_valid;
  logic              img_in_ready;
  logic [255:0]      img_in_data;
  logic              img_out_valid;
  logic              img_out_ready;
  logic [255:0]      img_out_data;
  logic              cfg_req;
  logic              cfg_we;
  logic [15:0]       cfg_addr;
  logic [31:0]       cfg_wdata;
  logic              cfg_ack;
  logic [31:0]       cfg_rdata;
  logic              ijtag_sel;
  logic              ijtag_ce;
  logic              ijtag_se;
  logic              ijtag_ue;
  logic              ijtag_si;
  logic              ijtag_so;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Clocks at their functional periods
  initial begin
    clk_core = 0;
    #0.3;
    forever begin
      clk_core = 1;
      #0.468;
      clk_core = 0;
      #0.469;
    end
  end

  initial begin
    clk_cfg = 0;
    #1.1;
    forever #2.0 clk_cfg = ~clk_cfg;
  end

  initial begin
    tck = 0;
    #3.7;
    forever #10.0 tck = ~tck;
  end

  torp_cluster dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .tck           (tck),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .ijtag_reset_n (ijtag_reset_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_data      (evt_data),
    .fwd_valid     (fwd_valid),
    .fwd_ready     (fwd_ready),
    .fwd_data      (fwd_data),
    .img_in_valid  (img_in_valid),
    .img_in_ready  (img_in_ready),
    .img_in_data   (img_in_data),
    .img_out_valid (img_out_valid),
    .img_out_ready (img_out_ready),
    .img_out_data  (img_out_data),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .ijtag_sel     (ijtag_sel),
    .ijtag_ce      (ijtag_ce),
    .ijtag_se      (ijtag_se),
    .ijtag_ue      (ijtag_ue),
    .ijtag_si      (ijtag_si),
    .ijtag_so      (ijtag_so)
  );

  // ====================================================================
  // Tile port controls
  // ====================================================================

  // Taken from the tile instances, which keep their names and ports in
  // the RTL and in the netlist alike
  logic [TILES-1:0] tile_busy;
  logic [TILES-1:0] tile_evt_ready;
  logic [TILES-1:0] tile_fwd_valid;
  logic [TILES-1:0] tile_bank_valid;

  assign tile_busy       = {dut.u_tile7.busy, dut.u_tile6.busy, dut.u_tile5.busy, dut.u_tile4.busy,
                            dut.u_tile3.busy, dut.u_tile2.busy, dut.u_tile1.busy, dut.u_tile0.busy};
  assign tile_evt_ready  = {dut.u_tile7.evt_ready, dut.u_tile6.evt_ready, dut.u_tile5.evt_ready,
                            dut.u_tile4.evt_ready, dut.u_tile3.evt_ready, dut.u_tile2.evt_ready,
                            dut.u_tile1.evt_ready, dut.u_tile0.evt_ready};
  assign tile_fwd_valid  = {dut.u_tile7.fwd_valid, dut.u_tile6.fwd_valid, dut.u_tile5.fwd_valid,
                            dut.u_tile4.fwd_valid, dut.u_tile3.fwd_valid, dut.u_tile2.fwd_valid,
                            dut.u_tile1.fwd_valid, dut.u_tile0.fwd_valid};
  assign tile_bank_valid = {dut.u_tile7.bank_valid, dut.u_tile6.bank_valid, dut.u_tile5.bank_valid,
                            dut.u_tile4.bank_valid, dut.u_tile3.bank_valid, dut.u_tile2.bank_valid,
                            dut.u_tile1.bank_valid, dut.u_tile0.bank_valid};

  // ====================================================================
  // Checks
  // ====================================================================

  // Each domain's outputs are checked from a set number of its own
  // cycles after its reset is asserted, and from then on
  bit    core_checked;
  bit    cfg_checked;
  bit    test_checked;
  int    failures;
  int    checks;
  string phase;

  task automatic miss(string name);
    failures++;
    if (failures <= 20) $display("RESET X: %s unknown at %0.1f ns during %s", name, $realtime, phase);
  endtask

  always @(negedge clk_core) begin
    if (core_checked) begin
      checks++;
      if ($isunknown(evt_ready))       miss("evt_ready");
      if ($isunknown(fwd_valid))       miss("fwd_valid");
      if ($isunknown(img_in_ready))    miss("img_in_ready");
      if ($isunknown(img_out_valid))   miss("img_out_valid");
      if ($isunknown(tile_busy))       miss($sformatf("tile busy %b", tile_busy));
      if ($isunknown(tile_evt_ready))  miss($sformatf("tile evt_ready %b", tile_evt_ready));
      if ($isunknown(tile_fwd_valid))  miss($sformatf("tile fwd_valid %b", tile_fwd_valid));
      if ($isunknown(tile_bank_valid)) miss($sformatf("tile bank_valid %b", tile_bank_valid));
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_checked) begin
      checks++;
      if ($isunknown(cfg_ack)) miss("cfg_ack");
    end
  end

  always @(negedge tck) begin
    if (test_checked) begin
      checks++;
      if ($isunknown(ijtag_so)) miss("ijtag_so");
    end
  end

  // ====================================================================
  // Reset sequences
  // ====================================================================

  // Held long enough for the synchronizer and the reset tree
  localparam int CORE_HOLD = 24;
  localparam int CFG_HOLD  = 8;
  localparam int TEST_HOLD = 2;

  task automatic core_reset();
    rst_core_n = 0;
    repeat (CORE_HOLD) @(posedge clk_core);
    core_checked = 1;
    repeat (8) @(posedge clk_core);
    rst_core_n = 1;
  endtask

  task automatic cfg_reset();
    rst_cfg_n = 0;
    repeat (CFG_HOLD) @(posedge clk_cfg);
    cfg_checked = 1;
    repeat (4) @(posedge clk_cfg);
    rst_cfg_n = 1;
  endtask

  task automatic test_reset();
    ijtag_reset_n = 0;
    repeat (TEST_HOLD) @(posedge tck);
    test_checked = 1;
    repeat (2) @(posedge tck);
    ijtag_reset_n = 1;
  endtask

  // A register read left pending across a reset
  task automatic start_read(logic [15:0] address);
    @(negedge clk_cfg);
    cfg_req  = 1;
    cfg_we   = 0;
    cfg_addr = address;
  endtask

  task automatic end_read();
    @(negedge clk_cfg);
    cfg_req = 0;
  endtask

  initial begin
    int core_cycles;
    void'($value$plusargs("core_cycles=%d", core_cycles));
    if (core_cycles == 0) core_cycles = 400;

    // Controls inactive, data unknown, every flop unknown
    failures      = 0;
    checks        = 0;
    core_checked  = 0;
    cfg_checked   = 0;
    test_checked  = 0;
    rst_core_n    = 1'bx;
    rst_cfg_n     = 1'bx;
    ijtag_reset_n = 1'bx;
    evt_valid     = 0;
    evt_data      = 'x;
    fwd_ready     = 1;
    img_in_valid  = 0;
    img_in_data   = 'x;
    img_out_ready = 1;
    cfg_req       = 0;
    cfg_we        = 0;
    cfg_addr      = 'x;
    cfg_wdata     = 'x;
    ijtag_sel     = 0;
    ijtag_ce      = 0;
    ijtag_se      = 0;
    ijtag_ue      = 0;
    ijtag_si      = 1'bx;
    scan_in       = 'x;

    // Power-up: all three resets together
    phase = "power-up reset";
    repeat (4) @(posedge clk_core);
    $display("before reset: evt_ready %b fwd_valid %b cfg_ack %b ijtag_so %b tile busy %b", evt_ready, fwd_valid,
             cfg_ack, ijtag_so, tile_busy);
    fork
      core_reset();
      cfg_reset();
      test_reset();
    join
    repeat (core_cycles) @(posedge clk_core);

    // Each reset alone, with a register read pending
    phase = "core reset alone";
    start_read(16'h0004);
    core_reset();
    repeat (core_cycles) @(posedge clk_core);
    end_read();

    phase = "configuration reset alone";
    start_read(16'h0004);
    cfg_reset();
    repeat (core_cycles) @(posedge clk_core);
    end_read();

    phase = "test reset alone";
    test_reset();
    repeat (core_cycles) @(posedge clk_core);

    $display("after the last reset at %0.1f ns: evt_ready %b fwd_valid %b img_in_ready %b img_out_valid %b cfg_ack %b ijtag_so %b",
             $realtime, evt_ready, fwd_valid, img_in_ready, img_out_valid, cfg_ack, ijtag_so);
    $display("tile busy %b evt_ready %b fwd_valid %b bank_valid %b", tile_busy, tile_evt_ready, tile_fwd_valid,
             tile_bank_valid);
    if (failures) $error("RESET X FAIL: %0d unknown control outputs in %0d checks", failures, checks);
    else $display("RESET X PASS: %0d checks, no control output unknown after reset", checks);
    $finish;
  end

endmodule
