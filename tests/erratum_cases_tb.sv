// ----------------------------------------------------------------------
// erratum_cases_tb.sv    Directed cases of resets and BIST restart
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module erratum_cases_tb;

  import torp_pkg::SCAN_CHAINS;
  import torp_model::*;

  // ====================================================================
  // Ports
  // ====================================================================

  logic                   clk_core;
  logic                   clk_cfg;
  logic                   tck;
  logic                   rst_core_n;
  logic                   rst_cfg_n;
  logic                   ijtag_reset_n;

  logic                   evt_valid;
  logic                   evt_ready;
  logic [127:0]           evt_data;
  logic                   fwd_valid;
  logic                   fwd_ready;
  logic [63:0]            fwd_data;
  logic                   img_in_valid;
  logic                   img_in_ready;
  logic [255:0]           img_in_data;
  logic                   img_out_valid;
  logic                   img_out_ready;
  logic [255:0]           img_out_data;

  logic                   cfg_req;
  logic                   cfg_we;
  logic [15:0]            cfg_addr;
  logic [31:0]            cfg_wdata;
  logic                   cfg_ack;
  logic [31:0]            cfg_rdata;

  logic                   ijtag_sel;
  logic                   ijtag_ce;
  logic                   ijtag_se;
  logic                   ijtag_ue;
  logic                   ijtag_si;
  logic                   ijtag_so;

  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  torp_cluster dut (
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
    .ijtag_so      (ijtag_so),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .tck           (tck),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .ijtag_reset_n (ijtag_reset_n)
  );

  // ====================================================================
  // Clocks
  // ====================================================================

  int core_cycle;
  int cfg_edge;

  initial begin
    real period_ns;
    int  period_ps;
    real high_ns;
    real low_ns;
    period_ns = 0.937;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ns   = real'(period_ps / 2) / 1000.0;
    low_ns    = real'(period_ps - period_ps / 2) / 1000.0;
    clk_core  = 0;
    #0.3;
    /* verilator lint_off ZERODLY */
    forever begin
      clk_core = 1;
      #(high_ns);
      clk_core = 0;
      #(low_ns);
    end
    /* verilator lint_on ZERODLY */
  end

  initial begin
    clk_cfg = 0;
    #1.1;
    forever begin
      clk_cfg = 1;
      #2.0;
      clk_cfg = 0;
      #2.0;
    end
  end

  initial begin
    tck = 0;
    #3.7;
    forever begin
      tck = 1;
      #10.0;
      tck = 0;
      #10.0;
    end
  end

  // Edge e is the rising edge after which core_cycle reads e, and the
  // same for cfg_edge on clk_cfg
  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_cfg) cfg_edge <= cfg_edge + 1;

  // ====================================================================
  // Checks and case results
  // ====================================================================

  string case_name;
  int    case_checks;
  int    case_failures;
  int    total_failures;
  int    deadline;

  function automatic void fail(string message);
    case_failures++;
    total_failures++;
    if (case_failures <= 30) $display("ERRATUM FAIL %s [%0t] %s", case_name, $time, message);
  endfunction

  function automatic void check(bit condition, string message);
    case_checks++;
    if (!condition) fail(message);
  endfunction

  // Watchdog: a case that overruns its cycle budget ends the run
  always @(posedge clk_core) begin
    if (deadline > 0 && core_cycle > deadline) begin
      $display("ERRATUM FAIL %s [%0t] no end within its budget of cycles", case_name, $time);
      $display("ERRATUM CASE %s FAIL, timed out", case_name);
      $display("ERRATUM CASES FAIL");
      $finish;
    end
  end

  // ====================================================================
  // Random numbers
  // ====================================================================

  longint unsigned stimulus_state;

  function automatic int unsigned mix(longint unsigned state);
    longint unsigned z = state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return z[63:32];
  endfunction

  function automatic int unsigned random32();
    stimulus_state = stimulus_state + 64'h9E37_79B9_7F4A_7C15;
    return mix(stimulus_state);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // A delay in ns drawn in whole ps
  function automatic real random_ns(int low_ps, int high_ps);
    return real'(random_range(low_ps, high_ps)) / 1000.0;
  endfunction

  // ====================================================================
  // Reference model and core reset epochs
  // ====================================================================

  torp_cluster_model model;

  int unsigned expected [int unsigned];
  int unsigned next_id;

  // A core reset takes effect within six clk_core edges of the pin's
  // fall, and a transfer up to then completes normally. Results of
  // events accepted before the fall may leave only up to that edge, and
  // from it on every result must answer an event accepted after it.
  localparam int RESET_TAKES_EFFECT = 6;

  int unsigned stale [int unsigned];
  bit          reset_tracked;
  int          reset_edge;
  int          events_since_reset;
  bit          mode_requested;
  int          stale_results;
  int          spurious_results;

  function automatic void event_taken(descriptor_t d, int edge_number);
    torp_tube tube;
    if (reset_tracked && edge_number <= reset_edge) begin
      if (model.mode == MODE_FORWARD) stale[d.id] = int'(model.integral_of(model.project(d, model.tile_config[0])));
      return;
    end
    if (model.mode != MODE_FORWARD) begin
      fail($sformatf("event %08h taken in mode %0d", d.id, model.mode));
      return;
    end
    tube = model.project(d, model.tile_config[0]);
    model.event_count++;
    events_since_reset++;
    expected[d.id] = int'(model.integral_of(tube));
  endfunction

  // A four-state run from X, of the RTL or of a netlist, returns unknown
  // integrals for the first tubes of some tiles, which runs from random
  // two-state values do not show. The power-up case and netlist runs
  // (+ids_only) therefore match results by event ID alone.
  bit integrals_checked;
  bit ids_only;

  function automatic void result_taken(logic [63:0] data, int edge_number);
    int unsigned id = data[63:32];
    case_checks++;
    if (expected.exists(id)) begin
      if (integrals_checked)
        check(data[31:0] === expected[id], $sformatf("event %08h integral %08h, expected %08h", id, data[31:0],
                                                     expected[id]));
      expected.delete(id);
      model.result_count++;
    end else if (stale.exists(id) && reset_tracked && edge_number <= reset_edge) begin
      stale.delete(id);
      stale_results++;
    end else if (stale.exists(id)) begin
      spurious_results++;
      fail($sformatf("result %016h at edge %0d leaves %0d edges after the core reset fell, for event %08h accepted before it",
                     data, edge_number, edge_number - reset_edge + RESET_TAKES_EFFECT, id));
    end else begin
      spurious_results++;
      fail($sformatf("result %016h at edge %0d for no event accepted since the core reset (%0d accepted)", data,
                     edge_number, events_since_reset));
    end
  endfunction

  // ====================================================================
  // Event input port
  // ====================================================================

  // Descriptors queued by the cases are offered back to back. A falling
  // edge in cycle c that sees valid and ready records the transfer at
  // edge c + 1, and the valid falls or moves to the next descriptor at
  // the following falling edge.
  bit          ports_live;
  bit          stream_on;
  descriptor_t event_queue [$];
  bit          evt_moved;

  initial begin
    evt_valid = 0;
    evt_data  = '0;
    evt_moved = 0;
    forever begin
      @(negedge clk_core);
      if (evt_moved || !stream_on || !ports_live) begin
        evt_valid = 0;
        evt_moved = 0;
      end
      if (!evt_valid && stream_on && ports_live && event_queue.size() > 0) begin
        evt_data  = event_queue[0];
        evt_valid = 1;
      end
      if (evt_valid && evt_ready === 1'b1) begin
        event_taken(event_queue.pop_front(), core_cycle + 1);
        evt_moved = 1;
      end
    end
  end

  task automatic next_cycle();
    @(negedge clk_core);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic queue_events(descriptor_t batch [$]);
    foreach (batch[k]) event_queue.push_back(batch[k]);
    stream_on = 1;
  endtask

  task automatic wait_events();
    int waited = 0;
    while (event_queue.size() > 0 && waited < 100000) begin
      next_cycle();
      waited++;
    end
    check(event_queue.size() == 0, $sformatf("%0d events not taken in %0d cycles", event_queue.size(), waited));
    next_cycle();
  endtask

  task automatic send_events(descriptor_t batch [$]);
    queue_events(batch);
    wait_events();
  endtask

  task automatic stop_events();
    stream_on = 0;
    event_queue.delete();
    next_cycle();
  endtask

  // ====================================================================
  // Forward result port and control outputs
  // ====================================================================

  bit fwd_hold;

  initial begin
    fwd_ready = 0;
    forever begin
      @(negedge clk_core);
      fwd_ready = ports_live && !fwd_hold;
      if (fwd_valid === 1'b1 && fwd_ready) result_taken(fwd_data, core_cycle + 1);
    end
  end

  // After a core reset has taken effect, fwd_valid stays 0 until an
  // event has been accepted, and evt_ready stays 0 until the host has
  // asked for a forward or back mode
  always @(negedge clk_core) begin
    if (reset_tracked && core_cycle >= reset_edge) begin
      if (events_since_reset == 0 && fwd_valid !== 1'b0) begin
        spurious_results++;
        fail($sformatf("fwd_valid %b with fwd_data %016h %0d edges after the core reset fell, no event accepted since",
                       fwd_valid, fwd_data, core_cycle - reset_edge + RESET_TAKES_EFFECT));
      end
      if (!mode_requested && evt_ready !== 1'b0)
        fail($sformatf("evt_ready %b after the core reset, before a forward or back mode is written", evt_ready));
    end
  end

  // Control outputs are known whenever the core is out of reset
  always @(negedge clk_core) begin
    if (ports_live && rst_core_n === 1'b1 && $isunknown({evt_ready, fwd_valid, img_in_ready, img_out_valid}))
      fail($sformatf("unknown control output: evt_ready %b fwd_valid %b img_in_ready %b img_out_valid %b",
                     evt_ready, fwd_valid, img_in_ready, img_out_valid));
  end

  task automatic wait_results(int limit = 40000);
    int waited = 0;
    while (expected.size() > 0 && waited < limit) begin
      next_cycle();
      waited++;
    end
    check(expected.size() == 0, $sformatf("%0d forward results missing", expected.size()));
    expected.delete();
    wait_cycles(64);
  endtask

  // ====================================================================
  // Image port
  // ====================================================================

  task automatic load_image();
    int waited = 0;
    for (int k = 0; k < LOAD_BEATS; k++) begin
      logic [255:0] beat;
      for (int n = 0; n < 16; n++) beat[16 * n +: 16] = 16'(random_range(0, 'h3FFF));
      next_cycle();
      img_in_data  = beat;
      img_in_valid = 1;
      while (img_in_ready !== 1'b1 && waited < 20000) begin
        next_cycle();
        waited++;
      end
      model.load_beat(k, beat);
      next_cycle();
      img_in_valid = 0;
    end
    check(waited < 20000, "image load stalled");
  endtask

  // ====================================================================
  // Register port
  // ====================================================================

  // Core cycles of the last access: request raised, acknowledge seen
  int cfg_request_cycle;
  int cfg_ack_cycle;
  bit cfg_abandoned;
  bit cfg_hold_through_reset;

  // The host drops a request that a configuration reset meets, unless
  // cfg_hold_through_reset is set, and then waits for the new access
  // that the end of the reset starts
  task automatic cfg_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    cfg_abandoned = 0;
    @(negedge clk_cfg);
    cfg_we            = write;
    cfg_addr          = address;
    cfg_wdata         = write ? data : {~address, address};
    cfg_req           = 1;
    cfg_request_cycle = core_cycle;
    do begin
      @(negedge clk_cfg);
      waited++;
      if (rst_cfg_n !== 1'b1 && !cfg_hold_through_reset) cfg_abandoned = 1;
    end while (cfg_ack !== 1'b1 && !$isunknown(cfg_ack) && !cfg_abandoned && waited < 20000);
    cfg_ack_cycle = core_cycle;
    read_data     = cfg_rdata;
    cfg_req       = 0;
    if (cfg_abandoned) return;
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("cfg_ack %b for the %s of %04h", cfg_ack, write ? "write" : "read", address));
      return;
    end
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < 100) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b0) fail("cfg_ack stays high after cfg_req falls");
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    if (address == ADDR_MODE && (data == MODE_FORWARD || data == MODE_BACK)) mode_requested = 1;
    cfg_access(1, address, data, unused);
    model.register_write(address, data);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    cfg_access(0, address, 0, value);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] wanted, string what);
    logic [31:0] value;
    read_register(address, value);
    check(value === wanted, $sformatf("%s: register %04h reads %08h, expected %08h", what, address, value, wanted));
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  // The core reset pin falls now and rises rise_ns after the given
  // number of rising clk_core edges. The host stops offering events at
  // the fall. Tables and the image stay, the rest of the model returns
  // to reset.
  task automatic core_reset_pin(int edges, real rise_ns);
    rst_core_n         = 0;
    reset_tracked      = 1;
    reset_edge         = core_cycle + RESET_TAKES_EFFECT;
    events_since_reset = 0;
    mode_requested     = 0;
    stream_on          = 0;
    event_queue.delete();
    foreach (expected[id]) stale[id] = expected[id];
    expected.delete();
    repeat (edges) @(posedge clk_core);
    #(rise_ns);
    rst_core_n = 1;
    model.core_reset();
  endtask

  // The configuration reset takes effect at the fifth rising clk_cfg
  // edge after the pin falls and ends at the fifth after it rises.
  // cfg_ack must be 0 from one edge after the first until one edge
  // before the second.
  int cfg_fall_edge;
  int cfg_rise_edge;

  always @(negedge clk_cfg) begin
    if (cfg_edge >= cfg_fall_edge + 6 && cfg_edge <= cfg_rise_edge + 4 && cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack %b at clk_cfg edge %0d of a configuration reset that fell after edge %0d", cfg_ack,
                     cfg_edge, cfg_fall_edge));
  end

  task automatic cfg_reset_pin(int edges);
    rst_cfg_n     = 0;
    cfg_fall_edge = cfg_edge;
    cfg_rise_edge = 1 << 30;
    repeat (edges) @(posedge clk_cfg);
    #0.3;
    rst_cfg_n     = 1;
    cfg_rise_edge = cfg_edge;
  endtask

  task automatic wait_accumulator_clear();
    logic [31:0] status;
    int          polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      polls++;
    end while (status[1] !== 1'b0 && polls < 400);
    check(status[1] === 1'b0, "accumulator clear does not end after the core reset");
  endtask

  // The first access waits until the reset has certainly taken effect,
  // so that it cannot be answered by the core before the reset
  task automatic recover_from_core_reset();
    wait (rst_core_n === 1'b1);
    wait_cycles(RESET_TAKES_EFFECT + 4);
    wait_accumulator_clear();
  endtask

  // ====================================================================
  // IEEE 1687 network
  // ====================================================================

  // Only the BIST SIB is opened, and the tile SIBs stay closed
  bit        bist_sib_open;
  bit        bist_done_seen;
  bit [15:0] bist_fail_seen;
  int        capture_cycle;
  int        update_cycle;

  // One tck cycle: ijtag_so is read before the inputs change after the
  // falling edge
  task automatic tck_cycle(bit capture, bit shift, bit update, bit data_in, output bit data_out);
    @(negedge tck);
    data_out  = ijtag_so;
    ijtag_sel = capture | shift | update;
    ijtag_ce  = capture;
    ijtag_se  = shift;
    ijtag_ue  = update;
    ijtag_si  = data_in;
  endtask

  // Capture, shift the path open now and update if asked. Position 0 is
  // the BIST SIB's shift bit, next to ijtag_si. capture_cycle is taken
  // after the capture edge and update_cycle before the update edge.
  task automatic ijtag_scan(bit open_next, bit start, bit update);
    bit scan_bits [$];
    bit captured [32];
    bit data_out;
    scan_bits.push_back(open_next);
    if (bist_sib_open) begin
      scan_bits.push_back(start);
      repeat (17) scan_bits.push_back(1'b0);
    end
    repeat (TILES) scan_bits.push_back(1'b0);
    tck_cycle(1, 0, 0, 0, data_out);
    for (int k = scan_bits.size() - 1; k >= 0; k--) begin
      tck_cycle(0, 1, 0, scan_bits[k], data_out);
      captured[k] = data_out;
      if (k == scan_bits.size() - 1) capture_cycle = core_cycle;
    end
    if (update) begin
      tck_cycle(0, 0, 1, 0, data_out);
      update_cycle = core_cycle;
    end
    tck_cycle(0, 0, 0, 0, data_out);
    check(captured[0] == bist_sib_open, $sformatf("BIST SIB captures %0d, its update bit is %0d", captured[0],
                                                  bist_sib_open));
    if (bist_sib_open) begin
      bist_done_seen = captured[2];
      for (int i = 0; i < 16; i++) bist_fail_seen[i] = captured[3 + i];
    end
    if (update) bist_sib_open = open_next;
  endtask

  // ====================================================================
  // Bring-up
  // ====================================================================

  // Configuration and test resets are held for 40 clk_core cycles. The
  // core reset falls at once and is held for core_edges rising edges of
  // them, so a short one ends well before the others.
  task automatic bring_up(int core_edges, real core_delay_ns = 0.0);
    ports_live             = 0;
    stream_on              = 0;
    event_queue.delete();
    img_in_valid           = 0;
    img_in_data            = '0;
    img_out_ready          = 0;
    cfg_req                = 0;
    cfg_we                 = 0;
    cfg_addr               = 0;
    cfg_wdata              = 0;
    cfg_hold_through_reset = 0;
    ijtag_sel              = 0;
    ijtag_ce               = 0;
    ijtag_se               = 0;
    ijtag_ue               = 0;
    ijtag_si               = 0;
    rst_cfg_n              = 0;
    ijtag_reset_n          = 0;
    fwd_hold               = 0;
    bist_sib_open          = 0;
    bist_done_seen         = 0;
    bist_fail_seen         = 0;
    stale_results          = 0;
    spurious_results       = 0;
    integrals_checked      = !ids_only;
    model                  = new();
    expected.delete();
    stale.delete();
    if (core_delay_ns > 0.0) begin
      rst_core_n = 1;
      #(core_delay_ns);
    end
    core_reset_pin(core_edges, 0.1);
    repeat (40 - core_edges) @(posedge clk_core);
    #0.1;
    rst_cfg_n     = 1;
    ijtag_reset_n = 1;
    repeat (3) @(posedge tck);
    wait_accumulator_clear();
    ports_live = 1;
  endtask

  task automatic load_tables();
    for (int a = 0; a < 64; a++) write_register(ADDR_TABLE_ALL + 16'(a), random_range('h2000, 'hFFFF));
  endtask

  // Tables, an image and forward mode
  task automatic enter_forward_mode();
    load_tables();
    write_register(ADDR_MODE, MODE_LOAD);
    load_image();
    write_register(ADDR_MODE, MODE_FORWARD);
  endtask

  // ====================================================================
  // Stimulus
  // ====================================================================

  // A line through a random point of the slab in a random direction, at
  // least four voxels long along its major axis and clipped to the slab
  // widened by R
  function automatic descriptor_t random_event();
    int reach [3];
    int point [6];
    int longest;
    descriptor_t d;
    reach[0] = 16 * 64 + 8 * int'(model.tile_config[0].r_code);
    reach[1] = reach[0];
    reach[2] = 4 * 64 + 8 * int'(model.tile_config[0].r_code);
    do begin
      int  centre [3];
      int  step [3];
      real enter;
      real leave;
      centre[0] = random_range(-16 * 64, 16 * 64 - 1);
      centre[1] = random_range(-16 * 64, 16 * 64 - 1);
      centre[2] = random_range(-4 * 64, 4 * 64 - 1);
      step[0]   = random_range(-64, 64);
      step[1]   = random_range(-64, 64);
      step[2]   = random_range(-64, 64);
      enter     = -1.0e9;
      leave     = 1.0e9;
      for (int a = 0; a < 3; a++) begin
        real low;
        real high;
        if (step[a] == 0) continue;
        low  = real'(-reach[a] - centre[a]) / real'(step[a]);
        high = real'(reach[a] - 1 - centre[a]) / real'(step[a]);
        if (low > high) begin
          real swap = low;
          low  = high;
          high = swap;
        end
        if (low > enter) enter = low;
        if (high < leave) leave = high;
      end
      longest = 0;
      for (int a = 0; a < 3; a++) begin
        int span;
        point[a]     = centre[a] + int'($floor(enter * real'(step[a]) + 0.5));
        point[a + 3] = centre[a] + int'($floor(leave * real'(step[a]) + 0.5));
        for (int e = a; e <= a + 3; e += 3) begin
          if (point[e] < -reach[a]) point[e] = -reach[a];
          if (point[e] > reach[a] - 1) point[e] = reach[a] - 1;
        end
        span = point[a + 3] - point[a];
        if (span < 0) span = -span;
        if (span > longest) longest = span;
      end
    end while (longest < 256);
    d = make_descriptor(next_id, random_range('h0400, 'h3000), random_range(-4, 4), point[0], point[1], point[2],
                        point[3], point[4], point[5]);
    next_id++;
    return d;
  endfunction

  function automatic void add_random_events(ref descriptor_t batch [$], input int count);
    repeat (count) batch.push_back(random_event());
  endfunction

  // A line of a quarter to one and a half voxels about a random point of
  // the slab, whose tube holds a few words, so that its tile returns the
  // result a few tens of cycles after taking it
  function automatic descriptor_t short_event();
    int centre [3];
    int half [3];
    descriptor_t d;
    centre[0] = random_range(-15 * 64, 15 * 64);
    centre[1] = random_range(-15 * 64, 15 * 64);
    centre[2] = random_range(-3 * 64, 3 * 64);
    foreach (half[a]) half[a] = random_range(-48, 48);
    half[random_range(0, 2)] = 48;
    d = make_descriptor(next_id, random_range('h0400, 'h3000), 0, centre[0] - half[0], centre[1] - half[1],
                        centre[2] - half[2], centre[0] + half[0], centre[1] + half[1], centre[2] + half[2]);
    next_id++;
    return d;
  endfunction

  // Three short events to one long, which keeps results leaving every
  // few cycles
  function automatic void add_mixed_events(ref descriptor_t batch [$], input int count);
    repeat (count) batch.push_back(random_range(0, 3) == 0 ? random_event() : short_event());
  endfunction

  // ====================================================================
  // Sweeps
  // ====================================================================

  // The offset of a reset from the request steps from 0 by sweep_step_ps
  // up to sweep_end_ps, so 192 steps by default. A netlist run takes
  // fewer with a coarser step. repeats sets the resets of the short
  // reset cases.
  int sweep_step_ps;
  int sweep_end_ps;
  int repeats;

  function automatic int sweep_points(int step_ps);
    return (sweep_end_ps + step_ps - 1) / step_ps;
  endfunction

  // ====================================================================
  // Case read_across_core_reset
  // ====================================================================

  // TILE_ENABLE holds 0xFF before and after each reset, so every read
  // must return exactly that. The request goes out a random number of
  // core cycles after the last access, which moves its phase against
  // clk_core from one step to the next.
  task automatic case_read_across_core_reset();
    int zero_reads  = 0;
    int other_reads = 0;
    int points      = sweep_points(sweep_step_ps);
    for (int step = 0; step < points; step++) begin
      real         offset_ns = real'(step * sweep_step_ps) / 1000.0;
      logic [31:0] value;
      wait_cycles(random_range(0, 15));
      fork
        read_register(ADDR_TILE_ENABLE, value);
        begin
          @(posedge cfg_req);
          if (step > 0) #(offset_ns);
          core_reset_pin(4, 0.2);
        end
      join
      check(value === 32'hFF, $sformatf("read of TILE_ENABLE with rst_core_n falling %0.3f ns after cfg_req: read %08h where %08h was expected",
                                        offset_ns, value, 32'hFF));
      if (value === 32'h0) zero_reads++;
      else if (value !== 32'hFF) other_reads++;
      recover_from_core_reset();
      expect_register(ADDR_TILE_ENABLE, 32'hFF, "after the core reset");
    end
    $display("ERRATUM %s: %0d reads across a core reset, %0d returned 0, %0d another wrong word", case_name, points,
             zero_reads, other_reads);
  endtask

  // ====================================================================
  // Case write_across_core_reset
  // ====================================================================

  // A drain-ruled write that a core reset meets is acknowledged once the
  // core is out of reset. It is then either applied or undone by the
  // reset, so TILE_ENABLE holds the new mask or 0xFF, and keeps it.
  task automatic case_write_across_core_reset();
    int applied = 0;
    int points  = sweep_points(4 * sweep_step_ps);
    for (int step = 0; step < points; step++) begin
      real         offset_ns = real'(step * 4 * sweep_step_ps) / 1000.0;
      logic [31:0] mask      = 32'(random_range(1, 'hFE));
      logic [31:0] first;
      logic [31:0] second;
      logic [31:0] unused;
      wait_cycles(random_range(0, 15));
      fork
        cfg_access(1, ADDR_TILE_ENABLE, mask, unused);
        begin
          @(posedge cfg_req);
          if (step > 0) #(offset_ns);
          core_reset_pin(4, 0.2);
        end
      join
      recover_from_core_reset();
      read_register(ADDR_TILE_ENABLE, first);
      read_register(ADDR_TILE_ENABLE, second);
      check((first === mask || first === 32'hFF) && second === first,
            $sformatf("write of TILE_ENABLE = %02h with rst_core_n falling %0.3f ns after cfg_req: reads %08h then %08h",
                      mask, offset_ns, first, second));
      if (first === mask) applied++;
      expect_register(ADDR_MODE, MODE_IDLE, "MODE after the core reset");
    end
    $display("ERRATUM %s: %0d writes across a core reset, %0d applied after it", case_name, points, applied);
  endtask

  // ====================================================================
  // Case clear_across_core_reset
  // ====================================================================

  // STATS_CLEAR is a core-domain access, so a core reset holds it until
  // the release and it is then acknowledged. Both zero the five
  // counters, and nothing moves them afterwards.
  task automatic case_clear_across_core_reset();
    string names [5] = '{"EVENT_COUNT", "RESULT_COUNT", "BUSY_CYCLES", "MERGE_COUNT", "WRITEBACK_COUNT"};
    logic [15:0] counters [5] = '{ADDR_EVENT_COUNT, ADDR_RESULT_COUNT, ADDR_BUSY_CYCLES, ADDR_MERGE_COUNT,
                                  ADDR_WRITEBACK_COUNT};
    int points = sweep_points(4 * sweep_step_ps);
    enter_forward_mode();
    for (int step = 0; step < points; step++) begin
      real         offset_ns = real'(step * 4 * sweep_step_ps) / 1000.0;
      descriptor_t batch [$];
      logic [31:0] events;
      logic [31:0] unused;
      write_register(ADDR_MODE, MODE_FORWARD);
      repeat (3) batch.push_back(short_event());
      send_events(batch);
      wait_results();
      read_register(ADDR_EVENT_COUNT, events);
      check(events === 32'd3, $sformatf("EVENT_COUNT %0d before the clear, 3 events taken", events));
      fork
        cfg_access(1, ADDR_STATS_CLEAR, 1, unused);
        begin
          @(posedge cfg_req);
          if (step > 0) #(offset_ns);
          core_reset_pin(4, 0.2);
        end
      join
      recover_from_core_reset();
      foreach (counters[n])
        expect_register(counters[n], 32'h0, $sformatf("%s after STATS_CLEAR across a core reset %0.3f ns after cfg_req",
                                                     names[n], offset_ns));
      expect_register(ADDR_TILE_ENABLE, 32'hFF, "TILE_ENABLE after STATS_CLEAR across a core reset");
    end
    $display("ERRATUM %s: %0d clears across a core reset", case_name, points);
  endtask

  // ====================================================================
  // Case cfg_reset_across_access
  // ====================================================================

  // Even steps hold a read of R_CODE through a configuration reset,
  // which then starts a new access that must return the value. Odd
  // steps abandon a write of TILE_ENABLE, which is applied or lost,
  // and the next reads must return what the registers hold, with no
  // acknowledge left over from the abandoned access.
  task automatic case_cfg_reset_across_access();
    logic [31:0] r_code = 32'(random_range(1, 23));
    logic [31:0] mask   = 32'hFF;
    int          points = sweep_points(2 * sweep_step_ps);
    int          lost   = 0;
    write_register(ADDR_R_CODE, r_code);
    for (int step = 0; step < points; step++) begin
      real         offset_ns = real'(step * 2 * sweep_step_ps) / 1000.0;
      logic [31:0] value;
      logic [31:0] unused;
      logic [31:0] new_mask  = 32'(random_range(1, 'hFE));
      wait_cycles(random_range(0, 15));
      cfg_hold_through_reset = step % 2 == 0;
      fork
        if (step % 2 == 0) read_register(ADDR_R_CODE, value);
        else cfg_access(1, ADDR_TILE_ENABLE, new_mask, unused);
        begin
          @(posedge cfg_req);
          if (step > 0) #(offset_ns);
          cfg_reset_pin(random_range(2, 4));
        end
      join
      cfg_hold_through_reset = 0;
      wait (rst_cfg_n === 1'b1);
      repeat (6) @(posedge clk_cfg);
      if (step % 2 == 0) begin
        check(value === r_code, $sformatf("read of R_CODE held through rst_cfg_n falling %0.3f ns after cfg_req returns %08h, expected %08h",
                                          offset_ns, value, r_code));
      end else begin
        read_register(ADDR_TILE_ENABLE, value);
        check(value === mask || value === new_mask,
              $sformatf("TILE_ENABLE reads %08h after a write of %02h abandoned %0.3f ns after cfg_req, held %02h before",
                        value, new_mask, offset_ns, mask));
        if (value !== new_mask) lost++;
        mask = value;
        expect_register(ADDR_R_CODE, r_code, $sformatf("R_CODE after a write abandoned %0.3f ns after cfg_req",
                                                       offset_ns));
      end
    end
    expect_register(ADDR_TILE_ENABLE, mask, "TILE_ENABLE at the end");
    $display("ERRATUM %s: %0d accesses met by a configuration reset, %0d abandoned writes lost", case_name, points,
             lost);
  endtask

  // ====================================================================
  // BIST cases
  // ====================================================================

  // A run takes 2,562 cycles from its start after the drain, so done of
  // a run cannot be seen sooner after the start bit rose. 62 cycles are
  // left for how a design counts the start and done edges.
  localparam int RUN_CYCLES_AT_LEAST = 2500;

  // Done seen through the network, or in BIST_STATUS at an
  // acknowledge, is judged against the earliest cycle at which the
  // run can have ended. Before done, pass reads 0.
  task automatic bist_observe(int earliest_end, output bit done);
    logic [31:0] bist_status;
    ijtag_scan(1, 1, 0);
    if (bist_done_seen) begin
      check(capture_cycle >= earliest_end,
            $sformatf("capture %0d cycles after the start reads done 1 with fail flags %04h, the run cannot end before %0d",
                      capture_cycle - update_cycle, bist_fail_seen, earliest_end - update_cycle));
      check(bist_fail_seen == 16'h0, $sformatf("BIST fail flags %04h on good macros", bist_fail_seen));
    end
    read_register(ADDR_BIST_STATUS, bist_status);
    if (bist_status[0]) begin
      check(cfg_ack_cycle >= earliest_end,
            $sformatf("BIST_STATUS reads %08h %0d cycles after the start, the run cannot end before %0d", bist_status,
                      cfg_ack_cycle - update_cycle, earliest_end - update_cycle));
      check(bist_status === 32'h3, $sformatf("BIST_STATUS reads %08h after the run, expected 00000003", bist_status));
    end else begin
      check(bist_status[1] === 1'b0, $sformatf("BIST_STATUS reads %08h, pass without done", bist_status));
    end
    done = bist_done_seen && bist_status[0];
  endtask

  // Steps 1 to 3 of a run, from a closed SIB, and the start bit left
  // high
  task automatic bist_first_run();
    int started;
    ijtag_scan(1, 0, 1);
    ijtag_scan(1, 1, 1);
    started = update_cycle;
    do ijtag_scan(1, 1, 0);
    while (!bist_done_seen && core_cycle - started < 6000);
    check(bist_done_seen && bist_fail_seen == 16'h0,
          $sformatf("first run: done %0d with fail flags %04h", bist_done_seen, bist_fail_seen));
    expect_register(ADDR_BIST_STATUS, 32'h3, "first run");
    model.bist_run();
  endtask

  // Polls until done, every observation judged as above, then checks
  // that the run has ended
  task automatic bist_poll_to_end(int earliest_end, int limit);
    bit          done;
    int          polls = 0;
    logic [31:0] status;
    do begin
      bist_observe(earliest_end, done);
      polls++;
    end while (!done && core_cycle < earliest_end + limit);
    check(done, $sformatf("done does not read 1 in both views within %0d cycles of the earliest end", limit));
    read_register(ADDR_STATUS, status);
    check(status[2] === 1'b0, $sformatf("STATUS reads %08h once done reads 1, BIST still running", status));
    $display("ERRATUM %s: done after %0d polls, %0d cycles after the start", case_name, polls,
             capture_cycle - update_cycle);
  endtask

  // Input A: a second run started at once after the first, polled at
  // once
  task automatic case_bist_restart_poll();
    logic [31:0] status;
    logic [31:0] bist_status;
    write_register(ADDR_MODE, MODE_FORWARD);
    bist_first_run();
    ijtag_scan(1, 0, 1);
    ijtag_scan(1, 1, 1);

    // First poll at once
    ijtag_scan(1, 1, 0);
    check(!bist_done_seen, $sformatf("first capture after the start reads done 1 with fail flags %04h", bist_fail_seen));
    read_register(ADDR_STATUS, status);
    read_register(ADDR_BIST_STATUS, bist_status);
    check(bist_status[1:0] === 2'b00, $sformatf("BIST_STATUS reads %08h after the start, with STATUS %08h", bist_status,
                                                status));
    bist_poll_to_end(update_cycle + RUN_CYCLES_AT_LEAST, 2000);
    model.bist_run();
    ijtag_scan(1, 0, 1);
    wait_cycles(16);
    check(evt_ready === 1'b1, "evt_ready stays low after the run, in forward mode");
  endtask

  // Input B: the second start waits for a drain that a held forward
  // result blocks. The run cannot start before that result is taken.
  task automatic case_bist_restart_drain_wait();
    descriptor_t probe;
    descriptor_t batch [$];
    logic [31:0] status;
    logic [31:0] bist_status;
    int          released;
    int          started;
    int          integral;
    write_register(ADDR_MODE, MODE_FORWARD);
    bist_first_run();

    // Image again, one event whose result is held
    enter_forward_mode();
    do begin
      probe    = random_event();
      integral = int'(model.integral_of(model.project(probe, model.tile_config[0])));
    end while (integral == 0);
    fwd_hold = 1;
    batch.push_back(probe);
    send_events(batch);
    while (fwd_valid !== 1'b1 && expected.size() > 0) next_cycle();

    // Steps 4, 2 and 3
    ijtag_scan(1, 0, 1);
    ijtag_scan(1, 1, 1);
    started = update_cycle;
    ijtag_scan(1, 1, 0);
    check(!bist_done_seen, $sformatf("first capture after the start reads done 1 with fail flags %04h", bist_fail_seen));
    while (core_cycle < started + 400) next_cycle();
    read_register(ADDR_STATUS, status);
    read_register(ADDR_BIST_STATUS, bist_status);
    check(status === 32'h8, $sformatf("STATUS reads %08h 400 cycles after the start, drain pending expected", status));
    check(bist_status[1:0] === 2'b00, $sformatf("BIST_STATUS reads %08h while the run waits for its drain",
                                                bist_status));
    ijtag_scan(1, 1, 0);
    check(!bist_done_seen, $sformatf("capture while the run waits for its drain reads done 1 with fail flags %04h",
                                     bist_fail_seen));

    // The held result is released after a while. The run starts no
    // sooner than the transfer.
    released = core_cycle + random_range(200, 1200);
    while (core_cycle < released) begin
      bit done;
      bist_observe(released + RUN_CYCLES_AT_LEAST, done);
    end
    check(expected.size() == 1 && fwd_valid === 1'b1, "the held result is not on offer");
    fwd_hold = 0;
    wait_results(200);
    bist_poll_to_end(released + RUN_CYCLES_AT_LEAST, 2000);
    model.bist_run();
    ijtag_scan(1, 0, 1);

    // Every SRAM holds zero after the run
    batch.delete();
    probe.id = next_id;
    next_id++;
    batch.push_back(probe);
    send_events(batch);
    wait_results();
    $display("ERRATUM %s: result held %0d cycles after the start, integral %08h before the run and 0 after",
             case_name, released - started, integral);
  endtask

  // ====================================================================
  // Short core reset cases
  // ====================================================================

  // Mixed traffic in forward mode with fwd_ready at 1, then the core
  // reset pin falls between two clk_core edges and rises after the given
  // number of rising edges and before the next. The host stops offering
  // events, waits for the accumulator clear and writes MODE = 2 again.
  // Every result after the reset must answer an event accepted after
  // it, which the result port and the fwd_valid monitor check.
  task automatic case_short_core_reset(int edges);
    descriptor_t batch [$];
    enter_forward_mode();
    for (int reset = 0; reset < repeats; reset++) begin
      batch.delete();
      add_mixed_events(batch, 1000);
      queue_events(batch);
      wait_cycles(random_range(300, 1800));
      @(posedge clk_core);
      #(random_ns(50, 850));
      core_reset_pin(edges, random_ns(50, 850));
      recover_from_core_reset();
      write_register(ADDR_MODE, MODE_FORWARD);
    end

    // Results of events after the last reset all return
    batch.delete();
    add_random_events(batch, 40);
    send_events(batch);
    wait_results();
    check(spurious_results == 0, $sformatf("%0d results or valid cycles after a core reset with no event behind them",
                                           spurious_results));
    $display("ERRATUM %s: %0d resets low over %0d edges, %0d results of earlier events taken before the reset took effect",
             case_name, repeats, edges, stale_results);
  endtask

  // The core reset at power-up is held over two rising edges only. The
  // start state is whatever the simulator gives, which a run can draw
  // at random.
  task automatic case_short_power_up_reset();
    descriptor_t batch [$];
    logic [31:0] status;
    wait_cycles(600);

    // A result valid left by the reset has failed the case already, and
    // every drain-ruled write below would wait for it
    if (spurious_results > 0) return;
    read_register(ADDR_STATUS, status);
    check(status === 32'h1, $sformatf("STATUS reads %08h at idle after a power-up reset over two edges, 00000001 expected (drained, no event sent)",
                                      status));
    read_register(ADDR_TILE_STATUS, status);
    check((status & 32'hFF00FF) === 32'h0, $sformatf("TILE_STATUS reads %08h at idle after a power-up reset over two edges, no tile busy or disabled expected",
                                                 status));
    read_register(ADDR_STATUS, status);

    // A cluster that is not drained would hold every drain-ruled write
    if (status !== 32'h1) return;
    integrals_checked = 0;
    enter_forward_mode();
    add_random_events(batch, 40);
    send_events(batch);
    wait_results();
    check(spurious_results == 0, $sformatf("%0d results or valid cycles after the power-up reset with no event behind them",
                                           spurious_results));
  endtask

  // ====================================================================
  // Main
  // ====================================================================

  string case_list [$];

  // Each case draws from a stream of its own, so that it runs alike
  // alone and after other cases
  task automatic run_case(string name, int seed);
    int budget;
    int started;
    longint unsigned name_hash = 0;
    for (int i = 0; i < name.len(); i++) name_hash = name_hash * 131 + longint'(name.getc(i));
    stimulus_state = 64'h5DEE_CE66_D1CE_4E5B ^ longint'(seed) ^ name_hash;
    next_id        = random32() & 32'hFFFF_0000;
    case_name      = name;
    case_checks    = 0;
    case_failures  = 0;

    // Budgets are about three times the cycles that each case takes
    // with the default sweep and repeats
    case (name)
      "read_across_core_reset":       budget = 400000;
      "write_across_core_reset":      budget = 150000;
      "clear_across_core_reset":      budget = 400000;
      "cfg_reset_across_access":      budget = 150000;
      "bist_restart_poll":            budget = 40000;
      "bist_restart_drain_wait":      budget = 60000;
      "short_core_reset":             budget = 400000;
      "short_core_reset_three_edges": budget = 400000;
      "short_power_up_reset":         budget = 20000;
      "short_power_up_reset_late":    budget = 20000;
      default:                        budget = 1000;
    endcase
    started  = core_cycle;
    deadline = core_cycle + budget;
    // The late power-up case holds the core pin high from power-up until
    // the configuration reset has taken effect (fifth clk_cfg edge)
    bring_up(name inside {"short_power_up_reset", "short_power_up_reset_late"} ? 2 : 40,
             name == "short_power_up_reset_late" ? 40.0 : 0.0);
    case (name)
      "read_across_core_reset":       case_read_across_core_reset();
      "write_across_core_reset":      case_write_across_core_reset();
      "clear_across_core_reset":      case_clear_across_core_reset();
      "cfg_reset_across_access":      case_cfg_reset_across_access();
      "bist_restart_poll":            case_bist_restart_poll();
      "bist_restart_drain_wait":      case_bist_restart_drain_wait();
      "short_core_reset":             case_short_core_reset(2);
      "short_core_reset_three_edges": case_short_core_reset(3);
      "short_power_up_reset":         case_short_power_up_reset();
      "short_power_up_reset_late":    case_short_power_up_reset();
      default:                        fail($sformatf("unknown case %s", name));
    endcase
    stop_events();
    check(expected.size() == 0, $sformatf("%0d results outstanding at the end of the case", expected.size()));
    deadline = 0;
    if (case_failures == 0 && case_checks > 0)
      $display("ERRATUM CASE %s PASS, %0d checks in %0d cycles", name, case_checks, core_cycle - started);
    else
      $display("ERRATUM CASE %s FAIL, %0d of %0d checks failed in %0d cycles", name, case_failures, case_checks,
               core_cycle - started);
  endtask

  initial begin
    string list;
    string name;
    int    seed;
    core_cycle         = 0;
    cfg_edge           = 0;
    cfg_fall_edge      = 1 << 30;
    cfg_rise_edge      = 1 << 30;
    total_failures     = 0;
    deadline           = 0;
    ports_live         = 0;
    stream_on          = 0;
    fwd_hold           = 0;
    reset_tracked      = 0;
    reset_edge         = 0;
    mode_requested     = 0;
    events_since_reset = 0;
    scan_en            = 0;
    test_mode          = 0;
    scan_in            = '0;
    rst_core_n         = 0;
    rst_cfg_n          = 0;
    ijtag_reset_n      = 0;
    seed               = 1;
    sweep_step_ps      = 250;
    sweep_end_ps       = 48000;
    repeats            = 40;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sweep_step_ps=%d", sweep_step_ps));
    void'($value$plusargs("sweep_end_ps=%d", sweep_end_ps));
    void'($value$plusargs("repeats=%d", repeats));
    ids_only           = $test$plusargs("ids_only");

    if (!$value$plusargs("case=%s", list)) list = "all";
    if (list == "all")
      list = {"read_across_core_reset,write_across_core_reset,clear_across_core_reset,cfg_reset_across_access,",
              "bist_restart_poll,bist_restart_drain_wait,short_core_reset,short_core_reset_three_edges"};
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == 8'h2C) begin
        if (name.len() > 0) case_list.push_back(name);
        name = "";
      end else begin
        name = {name, list.substr(i, i)};
      end
    end

    $display("ERRATUM run of %0d cases, seed %0d", case_list.size(), seed);
    foreach (case_list[k]) run_case(case_list[k], seed);
    if (total_failures == 0 && case_list.size() > 0) $display("ERRATUM CASES PASS");
    else $display("ERRATUM CASES FAIL");
    $finish;
  end

endmodule
