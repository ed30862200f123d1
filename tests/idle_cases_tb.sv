// ----------------------------------------------------------------------
// idle_cases_tb.sv    Directed cases of the cluster ports at idle
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module idle_cases_tb;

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

  // Cycle c runs from rising edge c to rising edge c + 1, so a falling
  // edge reads c and a transfer decided there happens at the end of c
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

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
    if (case_failures <= 30) $display("IDLE FAIL %s [%0t] %s", case_name, $time, message);
  endfunction

  function automatic void check(bit condition, string message);
    case_checks++;
    if (!condition) fail(message);
  endfunction

  // A case that overruns its cycle budget ends the run
  always @(posedge clk_core) begin
    if (deadline > 0 && core_cycle > deadline) begin
      $display("IDLE FAIL %s [%0t] no end within its cycle budget", case_name, $time);
      $display("IDLE CASE %s FAIL, timed out", case_name);
      $display("IDLE CASES FAIL");
      $finish;
    end
  end

  // ====================================================================
  // Random numbers
  // ====================================================================

  // Two streams, so that the ready pattern of the result port does not
  // shift the stimulus of the main sequence
  longint unsigned stimulus_state;
  longint unsigned ready_state;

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

  function automatic bit ready_draw(int percent);
    ready_state = ready_state + 64'h9E37_79B9_7F4A_7C15;
    return (mix(ready_state) % 100) < 32'(percent);
  endfunction

  // ====================================================================
  // Reference model and expected results
  // ====================================================================

  torp_cluster_model model;

  int unsigned expected [int unsigned];
  descriptor_t sent [int unsigned];
  int          returned_at [int unsigned];
  int          results_taken;
  int unsigned next_id;
  int          beats_loaded;

  function automatic void event_taken(descriptor_t d);
    torp_tube tube = model.project(d, model.tile_config[0]);
    model.event_count++;
    sent[d.id] = d;
    if (model.mode == MODE_FORWARD) expected[d.id] = int'(model.integral_of(tube));
    else if (model.mode == MODE_BACK) model.back_tube(tube, 32'(d.ratio));
    else fail($sformatf("event %08h taken in mode %0d", d.id, model.mode));
  endfunction

  function automatic void result_taken(logic [63:0] data, int cycle);
    int unsigned id = data[63:32];
    results_taken++;
    model.result_count++;
    if (!expected.exists(id)) begin
      fail($sformatf("result %016h for an unknown or already returned event", data));
      return;
    end
    check(data[31:0] === expected[id], $sformatf("event %032h integral %08h, expected %08h", sent[id], data[31:0],
                                                 expected[id]));
    returned_at[id] = cycle;
    expected.delete(id);
  endfunction

  // ====================================================================
  // Forward result port
  // ====================================================================

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  bit          ports_live;
  int          fwd_policy;
  int          fwd_ready_percent;
  bit          fwd_held;
  logic [63:0] fwd_held_data;
  int          fwd_hold_cycles;

  initial begin
    fwd_ready = 0;
    fwd_held  = 0;
    forever begin
      @(negedge clk_core);
      if (!ports_live) begin
        fwd_ready = 0;
        fwd_held  = 0;
        continue;
      end
      if (fwd_held) begin
        fwd_hold_cycles++;
        check(fwd_valid === 1'b1, "fwd_valid fell while the result was held");
        check(fwd_data === fwd_held_data,
              $sformatf("fwd_data changed from %016h to %016h while held", fwd_held_data, fwd_data));
      end
      case (fwd_policy)
        READY_LOW:    fwd_ready = 0;
        READY_RANDOM: fwd_ready = ready_draw(fwd_ready_percent);
        default:      fwd_ready = 1;
      endcase
      if (fwd_valid === 1'b1 && fwd_ready) result_taken(fwd_data, core_cycle);
      fwd_held      = fwd_valid === 1'b1 && !fwd_ready;
      fwd_held_data = fwd_data;
    end
  end

  // Control outputs are known whenever the core is out of reset
  always @(negedge clk_core) begin
    if (ports_live && $isunknown({evt_ready, fwd_valid, img_in_ready, img_out_valid}))
      fail($sformatf("unknown control output: evt_ready %b fwd_valid %b img_in_ready %b img_out_valid %b",
                     evt_ready, fwd_valid, img_in_ready, img_out_valid));
  end

  // ====================================================================
  // Event and image load ports
  // ====================================================================

  bit evt_fired;
  bit img_fired;

  // Step to the next falling edge. A valid whose transfer was decided at
  // the last falling edge falls now, unless the caller offers again.
  task automatic next_cycle();
    @(negedge clk_core);
    if (evt_fired) begin
      evt_valid = 0;
      evt_fired = 0;
    end
    if (img_fired) begin
      img_in_valid = 0;
      img_fired    = 0;
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic settle_ports();
    if (evt_fired || img_fired) next_cycle();
  endtask

  // Offer a descriptor at the next falling edge, or at the first one of
  // the given slot phase, and hold it until it is taken. Returns the
  // offer and transfer cycles, or -1 if it is never taken.
  task automatic send_event(descriptor_t d, output int offered, output int taken, input int phase = -1);
    int waited = 0;
    next_cycle();
    while (phase >= 0 && core_cycle % 8 != phase) next_cycle();
    evt_data  = d;
    evt_valid = 1;
    offered   = core_cycle;
    while (evt_ready !== 1'b1 && waited < 20000) begin
      next_cycle();
      waited++;
    end
    if (evt_ready !== 1'b1) begin
      fail($sformatf("event %08h not taken in %0d cycles", d.id, waited));
      evt_valid = 0;
      taken     = -1;
      return;
    end
    evt_fired = 1;
    taken     = core_cycle;
    event_taken(d);
  endtask

  task automatic send_events(descriptor_t batch [$]);
    int offered;
    int taken;
    foreach (batch[k]) send_event(batch[k], offered, taken);
    settle_ports();
  endtask

  // Offer a beat after the given number of cycles with img_in_valid low
  // and hold it until taken. Returns the transfer cycle less the offer
  // cycle (V0), or -1 if it is never taken.
  task automatic offer_beat(logic [255:0] data, int gap, output int offset);
    next_cycle();
    repeat (gap) next_cycle();
    img_in_data  = data;
    img_in_valid = 1;
    offset       = 0;
    while (img_in_ready !== 1'b1 && offset < 2000) begin
      next_cycle();
      offset++;
    end
    if (img_in_ready !== 1'b1) begin
      fail($sformatf("image beat %0d not taken in %0d cycles", beats_loaded, offset));
      img_in_valid = 0;
      offset       = -1;
      return;
    end
    img_fired = 1;
    model.load_beat(beats_loaded % LOAD_BEATS, data);
    beats_loaded++;
  endtask

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int n = 0; n < 16; n++) beat[16 * n +: 16] = 16'(random_range(0, 'h3FFF));
    return beat;
  endfunction

  // ====================================================================
  // Register port
  // ====================================================================

  task automatic cfg_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    settle_ports();
    @(negedge clk_cfg);
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = write ? data : 32'h0;
    cfg_req   = 1;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 50000);
    if (cfg_ack !== 1'b1) fail($sformatf("no cfg_ack for the %s of %04h", write ? "write" : "read", address));
    read_data = cfg_rdata;
    cfg_req   = 0;
    waited    = 0;
    while (cfg_ack !== 1'b0 && waited < 100) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b0) fail("cfg_ack stays high after cfg_req falls");
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1, address, data, unused);
    model.register_write(address, data);
    if (address == ADDR_MODE) beats_loaded = 0;
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    cfg_access(0, address, 0, value);
  endtask

  task automatic check_register(logic [15:0] address);
    logic [31:0] value;
    logic [31:0] wanted;
    logic [31:0] known;
    read_register(address, value);
    model.register_read(address, wanted, known);
    check((value & known) == (wanted & known),
          $sformatf("register %04h reads %08h, expected %08h under mask %08h", address, value, wanted, known));
  endtask

  task automatic set_mode(int unsigned mode);
    write_register(ADDR_MODE, mode);
  endtask

  // ====================================================================
  // 1687 network
  // ====================================================================

  // State after the last update
  bit [8:0]  sib_open;
  bit        bist_start;
  bit [7:0]  tile_disable;
  bit [7:0]  tile_force;

  // Captured at the last scan
  bit        bist_done;
  bit [15:0] bist_fail;
  bit [7:0]  tile_busy;

  // One tck cycle: ijtag_so is read before the inputs change after the falling edge
  task automatic tck_cycle(bit capture, bit shift, bit update, bit data_in, output bit data_out);
    @(negedge tck);
    data_out  = ijtag_so;
    ijtag_sel = capture | shift | update;
    ijtag_ce  = capture;
    ijtag_se  = shift;
    ijtag_ue  = update;
    ijtag_si  = data_in;
  endtask

  // Capture, shift in the next SIB and segment bits through the path
  // open now, and update if asked. Positions count from ijtag_si.
  task automatic ijtag_scan(bit [8:0] open_next, bit start, bit [7:0] disable_bits, bit [7:0] force_bits,
                            bit update);
    bit scan_bits [$];
    bit captured [64];
    int sib_at [9];
    int bist_at;
    int tile_at [8];
    bit data_out;

    settle_ports();
    sib_at[0] = 0;
    scan_bits.push_back(open_next[0]);
    bist_at = -1;
    if (sib_open[0]) begin
      bist_at = scan_bits.size();
      scan_bits.push_back(start);
      repeat (17) scan_bits.push_back(1'b0);
    end
    for (int t = 0; t < TILES; t++) begin
      sib_at[t + 1] = scan_bits.size();
      scan_bits.push_back(open_next[t + 1]);
      tile_at[t] = -1;
      if (sib_open[t + 1]) begin
        tile_at[t] = scan_bits.size();
        scan_bits.push_back(disable_bits[t]);
        scan_bits.push_back(force_bits[t]);
        scan_bits.push_back(1'b0);
      end
    end

    tck_cycle(1, 0, 0, 0, data_out);
    for (int k = scan_bits.size() - 1; k >= 0; k--) begin
      tck_cycle(0, 1, 0, scan_bits[k], data_out);
      captured[k] = data_out;
    end
    if (update) tck_cycle(0, 0, 1, 0, data_out);
    tck_cycle(0, 0, 0, 0, data_out);

    for (int s = 0; s < 9; s++)
      check(captured[sib_at[s]] == sib_open[s], $sformatf("SIB %0d captures %0d, its update bit is %0d", s,
                                                          captured[sib_at[s]], sib_open[s]));
    if (bist_at >= 0) begin
      bist_done = captured[bist_at + 1];
      for (int i = 0; i < 16; i++) bist_fail[i] = captured[bist_at + 2 + i];
    end
    for (int t = 0; t < TILES; t++) if (tile_at[t] >= 0) tile_busy[t] = captured[tile_at[t] + 2];

    if (update) begin
      sib_open = open_next;
      if (bist_at >= 0) bist_start = start;
      for (int t = 0; t < TILES; t++) begin
        if (tile_at[t] >= 0) begin
          tile_disable[t] = disable_bits[t];
          tile_force[t]   = force_bits[t];
        end
      end
    end
  endtask

  task automatic ijtag_update(bit [8:0] open_next, bit start, bit [7:0] disable_bits, bit [7:0] force_bits);
    ijtag_scan(open_next, start, disable_bits, force_bits, 1);
  endtask

  // Capture only: the bits shifted in equal the present update bits
  task automatic ijtag_capture();
    ijtag_scan(sib_open, bist_start, tile_disable, tile_force, 0);
  endtask

  // Start BIST through the network and poll until done. Returns the
  // core cycles from the update of the start bit to the capture of done.
  // Done of an earlier run holds until the new start has crossed, so it
  // must first be seen low.
  task automatic bist_through_network(output int run_cycles);
    int started;
    bit done_before = bist_done;
    if (!sib_open[0]) ijtag_update(sib_open | 9'h001, 0, tile_disable, tile_force);
    check(!bist_start, "bench: BIST start bit already set");
    ijtag_update(sib_open, 1, tile_disable, tile_force);
    started = core_cycle;
    while (done_before && core_cycle - started < 2000) begin
      ijtag_capture();
      done_before = bist_done;
    end
    check(!done_before, "BIST done of the earlier run does not clear at the new start");
    do ijtag_capture();
    while (!bist_done && core_cycle - started < 12000);
    run_cycles = core_cycle - started;
    check(bist_done, $sformatf("BIST done not captured within %0d cycles of the start", run_cycles));
    check(bist_fail == 0, $sformatf("BIST fail flags %04h captured on good macros", bist_fail));
    check(run_cycles >= 2562, $sformatf("BIST done captured %0d cycles after the start, a run takes 2562", run_cycles));
    if (bist_done) model.bist_run();
    ijtag_update(sib_open, 0, tile_disable, tile_force);
  endtask

  // ====================================================================
  // Stimulus
  // ====================================================================

  // Kinds of line, both clipped as the host does to the slab widened by R
  // on every side: a line through a random point of the slab in a random
  // direction, at least four voxels long along its major axis, or a line
  // along x through the whole widened slab near a random row
  localparam int LINE_SEGMENT = 0;
  localparam int LINE_ROW     = 1;

  // Both kinds are made in one function, because the simulator used for
  // the RTL runs calls both functions of an if-else that assigns a wide
  // result, which would shift the random stream against the netlist runs.
  function automatic descriptor_t new_event(int kind);
    int reach_xy = 16 * 64 + 8 * int'(model.tile_config[0].r_code);
    int reach_z  = 4 * 64 + 8 * int'(model.tile_config[0].r_code);
    int point [6];
    int longest;
    int ratio;
    int bin;
    descriptor_t d;
    if (kind == LINE_ROW) begin
      point[0] = -reach_xy;
      point[1] = random_range(-16 * 64, 16 * 64 - 1);
      point[2] = random_range(-4 * 64, 4 * 64 - 1);
      point[3] = reach_xy - 1;
      point[4] = point[1] + random_range(-32, 32);
      point[5] = point[2] + random_range(-8, 8);
      ratio    = 'h1000;
      bin      = random_range(-2, 2);
    end else begin
      do begin
        int  centre [3];
        int  step [3];
        int  reach [3];
        real enter;
        real leave;
        centre[0] = random_range(-16 * 64, 16 * 64 - 1);
        centre[1] = random_range(-16 * 64, 16 * 64 - 1);
        centre[2] = random_range(-4 * 64, 4 * 64 - 1);
        step[0]   = random_range(-64, 64);
        step[1]   = random_range(-64, 64);
        step[2]   = random_range(-64, 64);
        reach[0]  = reach_xy;
        reach[1]  = reach_xy;
        reach[2]  = reach_z;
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
      ratio = random_range('h0400, 'h3000);
      bin   = random_range(-4, 4);
    end
    d = make_descriptor(next_id, ratio, bin, point[0], point[1], point[2], point[3], point[4], point[5]);
    next_id++;
    return d;
  endfunction

  // Lines along x, 5 voxels apart in y and 4 in z, so that every voxel of
  // the slab lies within 3 voxels (R at reset) of one of them
  descriptor_t cover_lines [$];

  function automatic void make_cover_lines();
    int reach_xy = 16 * 64 + 8 * int'(model.tile_config[0].r_code);
    cover_lines.delete();
    for (int z = -2; z <= 2; z += 4) begin
      for (int y = -14; y <= 16; y += 5) begin
        cover_lines.push_back(make_descriptor(next_id, 'h1000, 0, -reach_xy, 64 * y, 64 * z, reach_xy - 1, 64 * y,
                                              64 * z));
        next_id++;
      end
    end
  endfunction

  task automatic load_tables();
    for (int a = 0; a < 64; a++) write_register(ADDR_TABLE_ALL + 16'(a), random_range('h2000, 'hFFFF));
  endtask

  // Whole slab, back to back, each beat taken by V2 at the latest
  task automatic load_image();
    int offset;
    int late = 0;
    set_mode(MODE_LOAD);
    for (int k = 0; k < LOAD_BEATS; k++) begin
      offer_beat(random_beat(), 0, offset);
      if (offset < 0 || offset > 2) late++;
    end
    settle_ports();
    check(late == 0, $sformatf("%0d load beats taken later than V2", late));
  endtask

  // Wait until every expected result has returned, then a little longer
  // to catch a result repeated after the last one
  task automatic wait_results(int limit = 40000);
    int waited = 0;
    settle_ports();
    while (expected.size() > 0 && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (expected.size() > 0) begin
      int unsigned id;
      void'(expected.first(id));
      fail($sformatf("%0d results missing, first for event %08h", expected.size(), id));
      expected.delete();
    end
    repeat (64) @(negedge clk_core);
  endtask

  task automatic check_counters();
    check_register(ADDR_EVENT_COUNT);
    check_register(ADDR_RESULT_COUNT);
  endtask

  // Forward events against the model, on a loaded image, with the cover
  // lines first if asked
  task automatic forward_batch(bit cover_slab, int count);
    descriptor_t batch [$];
    if (cover_slab) begin
      make_cover_lines();
      batch = cover_lines;
    end
    repeat (count) batch.push_back(new_event(LINE_SEGMENT));
    fwd_policy = READY_HIGH;
    send_events(batch);
    wait_results();
    check_counters();
  endtask

  // ====================================================================
  // Bring-up
  // ====================================================================

  task automatic bring_up();
    logic [31:0] status;
    int          polls = 0;
    ports_live    = 0;
    evt_valid     = 0;
    evt_data      = '0;
    evt_fired     = 0;
    img_in_valid  = 0;
    img_in_data   = '0;
    img_fired     = 0;
    img_out_ready = 0;
    cfg_req       = 0;
    cfg_we        = 0;
    cfg_addr      = 0;
    cfg_wdata     = 0;
    ijtag_sel     = 0;
    ijtag_ce      = 0;
    ijtag_se      = 0;
    ijtag_ue      = 0;
    ijtag_si      = 0;
    rst_core_n    = 0;
    rst_cfg_n     = 0;
    ijtag_reset_n = 0;
    model         = new();
    expected.delete();
    sent.delete();
    returned_at.delete();
    results_taken = 0;
    beats_loaded  = 0;
    fwd_policy    = READY_HIGH;
    sib_open      = 0;
    bist_start    = 0;
    tile_disable  = 0;
    tile_force    = 0;
    bist_done     = 0;
    bist_fail     = 0;
    tile_busy     = 0;
    repeat (40) @(posedge clk_core);
    #0.1;
    rst_core_n    = 1;
    rst_cfg_n     = 1;
    ijtag_reset_n = 1;
    repeat (3) @(posedge tck);
    do begin
      read_register(ADDR_STATUS, status);
      polls++;
    end while (status[1] !== 1'b0 && polls < 400);
    check(status[1] === 1'b0, "accumulator clear does not end after reset");
    ports_live = 1;
  endtask

  // ====================================================================
  // Case 1: image load at idle
  // ====================================================================

  // With the spine stopped a beat offered at V0 is taken at V2, and one
  // offered within four cycles of the last transfer is taken at V0.
  localparam int QUIET_STOPPED = 32;
  localparam int GAP_RUNNING   = 3;

  task automatic case_image_load_idle();
    int gap;
    int offset;
    int long_gaps      = 0;
    int short_gaps     = 0;
    int back_to_back   = 0;
    int medium_gaps    = 0;
    set_mode(MODE_LOAD);
    for (int k = 0; k < LOAD_BEATS; k++) begin
      int draw = random_range(1, 100);
      if (k == 0 || k % 96 == 95 || draw > 96) gap = random_range(QUIET_STOPPED + 8, 3 * QUIET_STOPPED);
      else if (draw > 92) gap = QUIET_STOPPED;
      else if (draw > 84) gap = random_range(GAP_RUNNING + 3, QUIET_STOPPED - 1);
      else if (draw > 72) gap = random_range(1, GAP_RUNNING);
      else gap = 0;
      offer_beat(random_beat(), gap, offset);
      if (offset < 0) continue;
      if (gap >= QUIET_STOPPED) begin
        long_gaps++;
        check(offset == 2, $sformatf("beat %0d after %0d quiet cycles taken at V%0d, expected V2", k, gap, offset));
      end else if (gap <= GAP_RUNNING) begin
        if (gap == 0) back_to_back++;
        else short_gaps++;
        check(offset == 0, $sformatf("beat %0d after %0d quiet cycles taken at V%0d, expected V0", k, gap, offset));
      end else begin
        medium_gaps++;
        check(offset >= 0 && offset <= 2,
              $sformatf("beat %0d after %0d quiet cycles taken at V%0d, expected V2 at the latest", k, gap, offset));
      end
    end
    settle_ports();
    $display("IDLE image_load_idle: %0d beats, %0d after a gap of %0d or more cycles, %0d back to back, %0d after 1 to %0d, %0d after %0d to %0d",
             beats_loaded, long_gaps, QUIET_STOPPED, back_to_back, short_gaps, GAP_RUNNING, medium_gaps,
             GAP_RUNNING + 3, QUIET_STOPPED - 1);
    check(beats_loaded == LOAD_BEATS, $sformatf("%0d beats loaded", beats_loaded));
    check(long_gaps >= 8 && back_to_back >= 100 && short_gaps >= 10,
          "bench: too few beats of a kind");

    // The load is read back through forward projection
    load_tables();
    set_mode(MODE_FORWARD);
    forward_batch(1, 16);
  endtask

  // ====================================================================
  // Case 2: BIST at idle
  // ====================================================================

  task automatic bist_case_checks(int run_cycles);
    logic [31:0] status;
    $display("IDLE bist_idle: done captured %0d cycles after the start, fail flags %04h", run_cycles, bist_fail);
    check_register(ADDR_BIST_STATUS);
    read_register(ADDR_STATUS, status);
    check(status[2] == 1'b0, $sformatf("STATUS %08h shows BIST running after done", status));
    check_register(ADDR_MODE);
  endtask

  task automatic case_bist_idle();
    int run_cycles;
    check_register(ADDR_BIST_STATUS);

    // From reset, mode idle
    wait_cycles(64);
    bist_through_network(run_cycles);
    bist_case_checks(run_cycles);
    load_tables();
    load_image();
    set_mode(MODE_FORWARD);
    forward_batch(0, 12);

    // From forward mode after traffic
    wait_cycles(64);
    bist_through_network(run_cycles);
    bist_case_checks(run_cycles);
    load_image();
    set_mode(MODE_FORWARD);
    forward_batch(1, 8);
  endtask

  // ====================================================================
  // Case 3: forward results held across the idle
  // ====================================================================

  // One event a tile, each tile enabled alone through the 1687 network in
  // turn, so that every tile can hand its result to the top and fall idle
  // while fwd_ready is low
  task automatic held_round(int percent);
    descriptor_t d;
    int          offered;
    int          taken;
    int          polls = 0;
    int          results_before = results_taken;
    fwd_policy      = READY_LOW;
    fwd_hold_cycles = 0;
    for (int t = 0; t < TILES; t++) begin
      ijtag_update(sib_open, 0, ~(8'h01 << t), 8'h00);
      wait_cycles(16);
      d = new_event((t % 2 == 0) ? LINE_ROW : LINE_SEGMENT);
      send_event(d, offered, taken);
      settle_ports();
    end
    ijtag_update(sib_open, 0, 8'h00, 8'h00);

    // Until every tile shows idle through the network
    do begin
      ijtag_capture();
      polls++;
    end while (tile_busy != 0 && polls < 60);
    check(tile_busy == 0, $sformatf("tiles %02h stay busy with fwd_ready low", tile_busy));
    wait_cycles(64);
    check(fwd_valid === 1'b1, "no result offered while fwd_ready is low");
    check(results_taken == results_before, "result taken while fwd_ready is low");
    $display("IDLE fwd_held_idle: %0d events, fwd_ready low for %0d cycles with a result offered, released at %0d%%",
             TILES, fwd_hold_cycles, percent);

    fwd_ready_percent = percent;
    fwd_policy        = percent >= 100 ? READY_HIGH : READY_RANDOM;
    wait_results();
    check(results_taken == results_before + TILES,
          $sformatf("%0d results for %0d events", results_taken - results_before, TILES));
    fwd_policy = READY_HIGH;
    check_counters();
  endtask

  task automatic case_fwd_held_idle();
    descriptor_t batch [$];
    load_tables();
    load_image();
    set_mode(MODE_FORWARD);
    ijtag_update(9'h1FE, 0, 8'h00, 8'h00);
    held_round(100);
    held_round(35);

    // A batch over all tiles, held long after the last event is taken.
    // Twelve events fit in the event register, the descriptor registers
    // and the tiles without any result leaving.
    fwd_policy = READY_LOW;
    repeat (12) batch.push_back(new_event(LINE_SEGMENT));
    send_events(batch);
    wait_cycles(1500);
    check(fwd_valid === 1'b1, "no result offered while fwd_ready is low");
    fwd_ready_percent = 50;
    fwd_policy        = READY_RANDOM;
    wait_results();
    fwd_policy = READY_HIGH;
    check_counters();
  endtask

  // ====================================================================
  // Case 4: unload under back-pressure
  // ====================================================================

  task automatic case_unload_backpressure();
    descriptor_t  batch [$];
    int           stall_before [$];
    int           taken = 0;
    int           stretch = 0;
    int           stretches = 0;
    int           waited = 0;
    bit           held = 0;
    logic [255:0] held_data;

    load_tables();
    set_mode(MODE_BACK);
    repeat (20) batch.push_back(new_event(LINE_SEGMENT));
    repeat (6) batch.push_back(new_event(LINE_ROW));
    send_events(batch);
    set_mode(MODE_UNLOAD);

    // Long stretches with img_out_ready low before the first beat, the
    // second, two in the middle and the last, random ready between
    stall_before = '{0, 1, 400, 777, UNLOAD_BEATS - 1};
    while (taken < UNLOAD_BEATS && waited < 20000) begin
      next_cycle();
      waited++;
      if (held) begin
        check(img_out_valid === 1'b1, $sformatf("img_out_valid fell while beat %0d was held", taken));
        check(img_out_data === held_data, $sformatf("img_out_data of beat %0d changed while held", taken));
      end
      if (stretch == 0 && stall_before.size() > 0 && stall_before[0] == taken) begin
        void'(stall_before.pop_front());
        stretch = random_range(64, 120);
        stretches++;
      end
      if (stretch > 0) begin
        stretch--;
        img_out_ready = 0;
      end else begin
        img_out_ready = ready_draw(75);
      end
      if (img_out_valid === 1'b1 && img_out_ready) begin
        logic [255:0] wanted = model.unload_beat(taken);
        bit           same = 1;
        for (int n = 0; n < 8 && same; n++) begin
          if (img_out_data[32 * n +: 32] !== wanted[32 * n +: 32]) begin
            fail($sformatf("unload beat %0d sum %0d: %08h, expected %08h", taken, n, img_out_data[32 * n +: 32],
                           wanted[32 * n +: 32]));
            same = 0;
          end
        end
        case_checks++;
        taken++;
      end
      held      = img_out_valid === 1'b1 && !img_out_ready;
      held_data = img_out_data;
    end
    next_cycle();
    img_out_ready = 0;
    check(taken == UNLOAD_BEATS, $sformatf("%0d of %0d unload beats taken", taken, UNLOAD_BEATS));
    check(stretches == 5, $sformatf("bench: %0d long stretches with img_out_ready low, not 5", stretches));
    $display("IDLE unload_backpressure: %0d beats in %0d cycles, %0d stretches of 64 to 120 cycles with img_out_ready low",
             taken, waited, stretches);
    check_register(ADDR_OVERFLOW);

    // A second unload reads zero
    set_mode(MODE_UNLOAD);
    taken  = 0;
    waited = 0;
    while (taken < UNLOAD_BEATS && waited < 4000) begin
      next_cycle();
      waited++;
      img_out_ready = 1;
      if (img_out_valid === 1'b1) begin
        check(img_out_data === model.unload_beat(taken), $sformatf("beat %0d of the second unload not zero", taken));
        taken++;
      end
    end
    next_cycle();
    img_out_ready = 0;
    check(taken == UNLOAD_BEATS, $sformatf("%0d of %0d beats in the second unload", taken, UNLOAD_BEATS));
    set_mode(MODE_IDLE);
  endtask

  // ====================================================================
  // Case 5: event in the first cycle after idle
  // ====================================================================

  task automatic timed_event(descriptor_t probe, int phase, output int latency, output int unsigned integral);
    descriptor_t d = probe;
    int          offered;
    int          taken;
    d.id = next_id;
    next_id++;
    send_event(d, offered, taken, phase);
    check(taken == offered, $sformatf("event %08h offered at cycle %0d taken at %0d", d.id, offered, taken));
    integral = expected.exists(d.id) ? expected[d.id] : 0;
    wait_results();
    latency = returned_at.exists(d.id) ? returned_at[d.id] - taken : -1;
  endtask

  task automatic case_event_after_idle();
    descriptor_t probe;
    logic [31:0] status;
    int          forced_latency;
    int          idle_latency;
    int unsigned forced_integral;
    int unsigned idle_integral;
    load_tables();
    load_image();
    set_mode(MODE_FORWARD);
    fwd_policy = READY_HIGH;
    ijtag_update(9'h1FE, 0, 8'h00, 8'h00);
    probe = new_event(LINE_ROW);
    for (int t = 0; t < TILES; t++) begin
      int phase = (3 * t + 1) % 8;
      write_register(ADDR_TILE_ENABLE, 32'h1 << t);

      // Clock forced on
      ijtag_update(sib_open, 0, 8'h00, 8'h01 << t);
      wait_cycles(32);
      timed_event(probe, phase, forced_latency, forced_integral);

      // Stopped for 64 cycles, offered in the first cycle after
      ijtag_update(sib_open, 0, 8'h00, 8'h00);
      wait_cycles(64);
      read_register(ADDR_TILE_STATUS, status);
      check(status[15:0] == 0, $sformatf("TILE_STATUS %08h before the idle probe of tile %0d", status, t));
      wait_cycles(64);
      timed_event(probe, phase, idle_latency, idle_integral);

      $display("IDLE event_after_idle: tile %0d, slot phase %0d, %0d cycles to the result with its clock forced, %0d after idle",
               t, phase, forced_latency, idle_latency);
      check(forced_latency > 0 && idle_latency == forced_latency,
            $sformatf("tile %0d: %0d cycles after idle, %0d with its clock forced", t, idle_latency, forced_latency));
      check(idle_integral == forced_integral, $sformatf("tile %0d: integral %08h after idle, %08h forced", t,
                                                         idle_integral, forced_integral));
    end
    write_register(ADDR_TILE_ENABLE, 32'hFF);
    ijtag_update(9'h000, 0, 8'h00, 8'h00);
  endtask

  // ====================================================================
  // Main
  // ====================================================================

  string case_list [$];

  // Each case draws from streams of its own, so that it runs alike alone
  // and after other cases
  task automatic run_case(string name, int seed);
    int budget;
    longint unsigned name_hash = 0;
    for (int i = 0; i < name.len(); i++) name_hash = name_hash * 131 + longint'(name.getc(i));
    stimulus_state = 64'h5DEE_CE66_D1CE_4E5B ^ longint'(seed) ^ name_hash;
    ready_state    = 64'hC2B2_AE3D_27D4_EB4F ^ longint'(seed) ^ (name_hash << 7);
    next_id        = random32() & 32'hFFFF_0000;
    case_name      = name;
    case_checks    = 0;
    case_failures  = 0;
    case (name)
      "image_load_idle":     budget = 60000;
      "bist_idle":           budget = 80000;
      "fwd_held_idle":       budget = 80000;
      "unload_backpressure": budget = 40000;
      "event_after_idle":    budget = 80000;
      default:               budget = 1000;
    endcase
    deadline = core_cycle + budget;
    bring_up();
    case (name)
      "image_load_idle":     case_image_load_idle();
      "bist_idle":           case_bist_idle();
      "fwd_held_idle":       case_fwd_held_idle();
      "unload_backpressure": case_unload_backpressure();
      "event_after_idle":    case_event_after_idle();
      default:               fail($sformatf("unknown case %s", name));
    endcase
    settle_ports();
    check(expected.size() == 0, $sformatf("%0d results outstanding at the end of the case", expected.size()));
    deadline = 0;
    if (case_failures == 0 && case_checks > 0) $display("IDLE CASE %s PASS, %0d checks", name, case_checks);
    else $display("IDLE CASE %s FAIL, %0d of %0d checks failed", name, case_failures, case_checks);
  endtask

  initial begin
    string list;
    string name;
    int    seed;
    core_cycle        = 0;
    total_failures    = 0;
    deadline          = 0;
    ports_live        = 0;
    fwd_policy        = READY_HIGH;
    fwd_ready_percent = 100;
    fwd_hold_cycles   = 0;
    scan_en           = 0;
    test_mode         = 0;
    scan_in           = '0;
    rst_core_n        = 0;
    rst_cfg_n         = 0;
    ijtag_reset_n     = 0;
    seed              = 1;
    void'($value$plusargs("seed=%d", seed));

    // Cases by name, comma-separated, or all of them
    if (!$value$plusargs("case=%s", list)) list = "all";
    if (list == "all") list = "image_load_idle,bist_idle,fwd_held_idle,unload_backpressure,event_after_idle";
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == 8'h2C) begin
        if (name.len() > 0) case_list.push_back(name);
        name = "";
      end else begin
        name = {name, list.substr(i, i)};
      end
    end

    $display("IDLE run of %0d cases, seed %0d", case_list.size(), seed);
    foreach (case_list[k]) run_case(case_list[k], seed);
    if (total_failures == 0 && case_list.size() > 0) $display("IDLE CASES PASS");
    else $display("IDLE CASES FAIL");
    $finish;
  end

endmodule
