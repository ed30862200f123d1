// ----------------------------------------------------------------------
// stats_cases_tb.sv    Directed cases of the statistics registers
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// Register that shows the clearing edge, since no port does: the event
// counter reads exactly 0 after the edge that clears it. A netlist run
// defines STATS_NO_PROBE where the register's name is not known.
`ifndef STATS_CLEAR_PROBE
`define STATS_CLEAR_PROBE dut.u_counters.event_count
`endif

module stats_cases_tb;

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

  // Edge e is the rising edge after which core_cycle reads e. Cycle c
  // runs from edge c to edge c + 1, so a transfer seen at a falling edge
  // in cycle c happens at edge c + 1.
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
    if (case_failures <= 30) $display("STATS FAIL %s [%0t] %s", case_name, $time, message);
  endfunction

  function automatic void check(bit condition, string message);
    case_checks++;
    if (!condition) fail(message);
  endfunction

  // Watchdog: a case that overruns its cycle budget ends the run
  always @(posedge clk_core) begin
    if (deadline > 0 && core_cycle > deadline) begin
      $display("STATS FAIL %s [%0t] no end within its budget of cycles", case_name, $time);
      $display("STATS CASE %s FAIL, timed out", case_name);
      $display("STATS CASES FAIL");
      $finish;
    end
  end

  // ====================================================================
  // Random numbers
  // ====================================================================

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
  // Reference model and transfer records
  // ====================================================================

  torp_cluster_model model;

  int unsigned expected [int unsigned];
  int unsigned next_id;

  // Every accepted event with its edge and its word contributions, and
  // every forward result taken with its edge
  int accepted_edges [$];
  int accepted_words [$];
  int result_edges [$];

  function automatic void forget_transfers();
    accepted_edges.delete();
    accepted_words.delete();
    result_edges.delete();
  endfunction

  function automatic void event_taken(descriptor_t d, int edge_number);
    torp_tube tube = model.project(d, model.tile_config[0]);
    model.event_count++;
    accepted_edges.push_back(edge_number);
    accepted_words.push_back(model.mode == MODE_BACK ? tube.words : 0);
    if (model.mode == MODE_FORWARD) expected[d.id] = int'(model.integral_of(tube));
    else if (model.mode == MODE_BACK) model.back_tube(tube, 32'(d.ratio));
    else fail($sformatf("event %08h taken in mode %0d", d.id, model.mode));
  endfunction

  function automatic void result_taken(logic [63:0] data, int edge_number);
    int unsigned id = data[63:32];
    model.result_count++;
    result_edges.push_back(edge_number);
    if (!expected.exists(id)) begin
      fail($sformatf("result %016h for an unknown or already returned event", data));
      return;
    end
    check(data[31:0] === expected[id], $sformatf("event %08h integral %08h, expected %08h", id, data[31:0],
                                                 expected[id]));
    expected.delete(id);
  endfunction

  // Events accepted at or after an edge, and their word contributions
  function automatic int events_from(int edge_number);
    int count = 0;
    foreach (accepted_edges[k]) if (accepted_edges[k] >= edge_number) count++;
    return count;
  endfunction

  function automatic longint words_from(int edge_number);
    longint count = 0;
    foreach (accepted_edges[k]) if (accepted_edges[k] >= edge_number) count += longint'(accepted_words[k]);
    return count;
  endfunction

  function automatic int results_from(int edge_number);
    int count = 0;
    foreach (result_edges[k]) if (result_edges[k] >= edge_number) count++;
    return count;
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

  // Until the port has taken every queued descriptor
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
  // Forward result and image ports
  // ====================================================================

  int fwd_ready_percent;

  initial begin
    fwd_ready = 0;
    forever begin
      @(negedge clk_core);
      if (!ports_live) begin
        fwd_ready = 0;
        continue;
      end
      fwd_ready = fwd_ready_percent >= 100 ? 1'b1 : ready_draw(fwd_ready_percent);
      if (fwd_valid === 1'b1 && fwd_ready) result_taken(fwd_data, core_cycle + 1);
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

  // Take the whole slab and compare it with the model. Returns the words
  // that came out nonzero.
  task automatic unload_slab(output int nonzero_words);
    int taken  = 0;
    int waited = 0;
    nonzero_words = 0;
    write_register(ADDR_MODE, MODE_UNLOAD);
    next_cycle();
    img_out_ready = 1;
    while (taken < UNLOAD_BEATS && waited < 20000) begin
      if (img_out_valid === 1'b1) begin
        logic [255:0] wanted = model.unload_beat(taken);
        check(img_out_data === wanted, $sformatf("unload beat %0d differs from the model: %064h against %064h", taken,
                                                 img_out_data, wanted));
        for (int n = 0; n < 2; n++) if (img_out_data[128 * n +: 128] != '0) nonzero_words++;
        taken++;
      end
      next_cycle();
      waited++;
    end
    img_out_ready = 0;
    check(taken == UNLOAD_BEATS, $sformatf("%0d of %0d unload beats taken", taken, UNLOAD_BEATS));
  endtask

  // ====================================================================
  // Register port
  // ====================================================================

  // Core cycles of the last access: request raised, acknowledge seen
  int cfg_request_cycle;
  int cfg_ack_cycle;
  bit cfg_abandoned;

  // A configuration reset abandons the access, and the host then drops
  // its request
  task automatic cfg_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    cfg_abandoned = 0;
    @(negedge clk_cfg);
    cfg_we            = write;
    cfg_addr          = address;
    cfg_wdata         = write ? data : 32'h0;
    cfg_req           = 1;
    cfg_request_cycle = core_cycle;
    do begin
      @(negedge clk_cfg);
      waited++;
      if (rst_cfg_n !== 1'b1) cfg_abandoned = 1;
    end while (cfg_ack !== 1'b1 && !cfg_abandoned && waited < 50000);
    cfg_ack_cycle = core_cycle;
    read_data     = cfg_rdata;
    cfg_req       = 0;
    if (cfg_abandoned) return;
    if (cfg_ack !== 1'b1) fail($sformatf("no cfg_ack for the %s of %04h", write ? "write" : "read", address));
    waited = 0;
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
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    cfg_access(0, address, 0, value);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] wanted, string what);
    logic [31:0] value;
    read_register(address, value);
    check(value === wanted, $sformatf("%s: register %04h reads %08h, expected %08h", what, address, value, wanted));
  endtask

  // A mode write drains the cluster before it is acknowledged, also when
  // the mode is already set
  task automatic drain_cluster();
    write_register(ADDR_MODE, model.mode);
  endtask

  // Counters of the coalescing buffers
  task automatic read_statistics(output logic [31:0] merges, output logic [31:0] writebacks);
    read_register(ADDR_MERGE_COUNT, merges);
    read_register(ADDR_WRITEBACK_COUNT, writebacks);
  endtask

  // First identity: from a core reset or a clear made while drained, to
  // the next drain, the two counters add up to the word contributions
  task automatic check_identity(string where);
    logic [31:0] merges;
    logic [31:0] writebacks;
    drain_cluster();
    read_statistics(merges, writebacks);
    check(merges + writebacks === 32'(model.contributions),
          $sformatf("%s: MERGE_COUNT %0d + WRITEBACK_COUNT %0d = %0d, the model's word contributions are %0d", where,
                    merges, writebacks, merges + writebacks, model.contributions));
    $display("STATS %s %s: %0d merges, %0d writebacks, %0d contributions", case_name, where, merges, writebacks,
             model.contributions);
  endtask

  // ====================================================================
  // Clearing edge
  // ====================================================================

  // Each edge at which the event counter falls from a nonzero value to
  // 0 is a clearing edge. Sampled at the falling edge of cycle c, which
  // shows the register after edge c.
  int          clear_edges [$];
  logic [31:0] probe_before;

`ifndef STATS_NO_PROBE
  always @(negedge clk_core) begin
    logic [31:0] probe_now;
    probe_now = `STATS_CLEAR_PROBE;
    if (rst_core_n === 1'b1 && probe_before !== 32'd0 && !$isunknown(probe_before) && probe_now === 32'd0)
      clear_edges.push_back(core_cycle);
    probe_before = probe_now;
  end
`endif

  // ====================================================================
  // Resets
  // ====================================================================

  // The core reset is held for the given cycles. Tables and the image
  // stay, everything else of the model returns to reset.
  task automatic pulse_core_reset(int cycles);
    @(posedge clk_core);
    #0.1;
    rst_core_n = 0;
    stream_on  = 0;
    event_queue.delete();
    repeat (cycles) @(posedge clk_core);
    #0.1;
    rst_core_n = 1;
    model.core_reset();
    expected.delete();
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

  // ====================================================================
  // IEEE 1687 network
  // ====================================================================

  // Only the BIST SIB is opened, and the tile SIBs stay closed
  bit        bist_sib_open;
  bit        bist_start_bit;
  bit        bist_done_seen;
  bit [15:0] bist_fail_seen;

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
  // the BIST SIB's shift bit, next to ijtag_si.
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
    end
    if (update) tck_cycle(0, 0, 1, 0, data_out);
    tck_cycle(0, 0, 0, 0, data_out);
    check(captured[0] == bist_sib_open, $sformatf("BIST SIB captures %0d, its update bit is %0d", captured[0],
                                                  bist_sib_open));
    if (bist_sib_open) begin
      bist_done_seen = captured[2];
      for (int i = 0; i < 16; i++) bist_fail_seen[i] = captured[3 + i];
    end
    if (update) begin
      if (bist_sib_open) bist_start_bit = start;
      bist_sib_open = open_next;
    end
  endtask

  // March C- on all sixteen macros, started and polled through the
  // network. The start bit is dropped again after done.
  task automatic bist_through_network();
    int started;
    if (!bist_sib_open) ijtag_scan(1, 0, 1);
    ijtag_scan(1, 1, 1);
    started = core_cycle;
    do ijtag_scan(1, 1, 0);
    while (!bist_done_seen && core_cycle - started < 12000);
    check(bist_done_seen && bist_fail_seen == 0,
          $sformatf("BIST done %0d with fail flags %04h, %0d cycles after the start", bist_done_seen, bist_fail_seen,
                    core_cycle - started));
    ijtag_scan(1, 0, 1);
    model.bist_run();
  endtask

  // ====================================================================
  // Bring-up
  // ====================================================================

  task automatic bring_up();
    ports_live        = 0;
    stream_on         = 0;
    event_queue.delete();
    img_in_valid      = 0;
    img_in_data       = '0;
    img_out_ready     = 0;
    cfg_req           = 0;
    cfg_we            = 0;
    cfg_addr          = 0;
    cfg_wdata         = 0;
    ijtag_sel         = 0;
    ijtag_ce          = 0;
    ijtag_se          = 0;
    ijtag_ue          = 0;
    ijtag_si          = 0;
    rst_core_n        = 0;
    rst_cfg_n         = 0;
    ijtag_reset_n     = 0;
    fwd_ready_percent = 100;
    bist_sib_open     = 0;
    bist_start_bit    = 0;
    bist_done_seen    = 0;
    bist_fail_seen    = 0;
    model             = new();
    expected.delete();
    forget_transfers();
    clear_edges.delete();
    repeat (40) @(posedge clk_core);
    #0.1;
    rst_core_n    = 1;
    rst_cfg_n     = 1;
    ijtag_reset_n = 1;
    repeat (3) @(posedge tck);
    wait_accumulator_clear();
    ports_live = 1;
  endtask

  task automatic load_tables();
    for (int a = 0; a < 64; a++) write_register(ADDR_TABLE_ALL + 16'(a), random_range('h2000, 'hFFFF));
  endtask

  // ====================================================================
  // Stimulus
  // ====================================================================

  // Voxel centre along one axis in 1/64 voxel, with H_m 16 for x and y
  // and 4 for z
  function automatic int centre_of(int index, int half);
    return (index - half) * 64 + 32;
  endfunction

  // A y-major line from a quarter voxel below to a quarter above the
  // centre of voxel (x, y, z). With R at most 8 only that voxel is in the
  // window, so the event sends exactly one word.
  function automatic descriptor_t single_word_event(int x, int y, int z, int ratio);
    descriptor_t d;
    d = make_descriptor(next_id, ratio, 0, centre_of(x, 16), centre_of(y, 16) - 16, centre_of(z, 4),
                        centre_of(x, 16), centre_of(y, 16) + 16, centre_of(z, 4));
    next_id++;
    return d;
  endfunction

  // A y-major line from plane y - planes to plane y through the voxel
  // centres at (x, z), with the TOF bin that leaves only plane y in the
  // window, so that the walker passes the other planes before the word
  function automatic descriptor_t late_word_event(int x, int y, int z, int planes, int ratio);
    descriptor_t d;
    if (planes == 0) return single_word_event(x, y, z, ratio);
    for (int bin = -60; bin <= 60; bin++) begin
      torp_tube tube;
      d = make_descriptor(next_id, ratio, bin, centre_of(x, 16), centre_of(y - planes, 16), centre_of(z, 4),
                          centre_of(x, 16), centre_of(y, 16), centre_of(z, 4));
      tube = model.project(d, model.tile_config[0]);
      if (tube.words == 1 && tube.word[0] == voxel_index(x, y, z) / 4) break;
    end
    next_id++;
    return d;
  endfunction

  // An x-major line through the whole slab along the row (y, z)
  function automatic descriptor_t row_event(int y, int z, int ratio);
    int          reach = 16 * 64 + 8 * int'(model.tile_config[0].r_code);
    descriptor_t d;
    d = make_descriptor(next_id, ratio, 0, -reach, centre_of(y, 16), centre_of(z, 4), reach - 1, centre_of(y, 16),
                        centre_of(z, 4));
    next_id++;
    return d;
  endfunction

  // A line through a random point of the slab in a random direction, at
  // least four voxels long along its major axis and clipped to the slab
  // widened by R, or with one chance in four a line along x near a
  // random row
  function automatic descriptor_t random_event();
    int reach [3];
    int point [6];
    int longest;
    int ratio;
    int bin;
    descriptor_t d;
    reach[0] = 16 * 64 + 8 * int'(model.tile_config[0].r_code);
    reach[1] = reach[0];
    reach[2] = 4 * 64 + 8 * int'(model.tile_config[0].r_code);
    if (random_range(0, 3) == 0) begin
      point[0] = -reach[0];
      point[1] = random_range(-16 * 64, 16 * 64 - 1);
      point[2] = random_range(-4 * 64, 4 * 64 - 1);
      point[3] = reach[0] - 1;
      point[4] = point[1] + random_range(-32, 32);
      point[5] = point[2] + random_range(-8, 8);
      ratio    = 'h1000;
      bin      = random_range(-2, 2);
    end else begin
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
      ratio = random_range('h0400, 'h3000);
      bin   = random_range(-4, 4);
    end
    d = make_descriptor(next_id, ratio, bin, point[0], point[1], point[2], point[3], point[4], point[5]);
    next_id++;
    return d;
  endfunction

  function automatic void add_random_events(ref descriptor_t batch [$], input int count);
    repeat (count) batch.push_back(random_event());
  endfunction

  // Random events until the port has taken them all
  task automatic back_run(int count);
    descriptor_t batch [$];
    add_random_events(batch, count);
    send_events(batch);
  endtask

  task automatic enter_back_mode();
    load_tables();
    write_register(ADDR_MODE, MODE_BACK);
  endtask

  // Largest rise of MERGE_COUNT or WRITEBACK_COUNT in one cycle: one bit
  // a bank
  localparam int STATISTICS_PER_CYCLE = 8;

  // Entries open at a clear and the increments that the clearing edge
  // admits (a merge and a writeback a bank at edge Z - 1)
  localparam int OPEN_ENTRIES     = 32;
  localparam int ADMITTED_AT_EDGE = 16;

  // ====================================================================
  // Case all_banks_last_retire
  // ====================================================================

  // Planes outside the TOF window that the walker passes before each
  // event's one word. The eight events are dispatched two cycles apart,
  // event k to tile k, and on release 1.3's timing, which the ECO keeps,
  // these walks bring the eight words into the tiles' pools within three
  // cycles of each other.
  localparam int LATE_PLANES [8] = '{3, 3, 2, 2, 1, 1, 0, 0};

  // Tile k sends event k's word to bank (k + offset) mod 8, which it
  // owns in the same cycles as every other tile owns its word's bank, so
  // the eight words are looked up and retired in one cycle. The offset
  // steps through all eight values, because the phase at which a burst
  // meets the slot counters depends on the register accesses before it.
  task automatic case_all_banks_last_retire();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] merges;
    load_tables();
    write_register(ADDR_R_CODE, 4);
    write_register(ADDR_TOF_SCALE, 'hFFF);
    write_register(ADDR_MODE, MODE_BACK);
    for (int offset = 0; offset < 8; offset++) begin
      descriptor_t batch [$];
      for (int k = 0; k < TILES; k++) begin
        int y = random_range(8, 31);
        int z = random_range(0, 7);
        int w = ((k + offset) % 8 - y - z + 64) % 8;
        int x = 4 * w + random_range(0, 3);
        batch.push_back(late_word_event(x, y, z, LATE_PLANES[k], random_range('h400, 'h3000)));
        check(model.contributions_of(batch[k], 0) == 1, $sformatf("bench: event %0d of burst %0d sends %0d words",
                                                                  k, offset, model.contributions_of(batch[k], 0)));
      end
      send_events(batch);

      // No register access until well after the spine clock has stopped
      wait_cycles(256);
      read_register(ADDR_WRITEBACK_COUNT, first);
      read_register(ADDR_WRITEBACK_COUNT, second);
      read_register(ADDR_MERGE_COUNT, merges);
      check(first === 32'(model.contributions) && second === first,
            $sformatf("burst %0d: WRITEBACK_COUNT reads %0d then %0d, the model's count is %0d", offset, first, second,
                      model.contributions));
      check(merges === 0, $sformatf("burst %0d: MERGE_COUNT %0d, no contribution can merge", offset, merges));
    end
    $display("STATS %s: 8 bursts of one word a bank, WRITEBACK_COUNT %0d, MERGE_COUNT %0d", case_name, second, merges);
  endtask

  // ====================================================================
  // Case merge_one_tile
  // ====================================================================

  // One tile meets each bank once in eight cycles, and the entry it
  // allocated is retired two cycles after its lookup, so not one of its
  // contributions merges. Events of one word, all to the same word, come
  // as close together as the tile's setup allows, then copies of a tube
  // of nine rows keep every bank's queue in the tile's pool busy.
  task automatic case_merge_one_tile();
    descriptor_t batch [$];
    logic [31:0] merges;
    logic [31:0] writebacks;
    int          tile = random_range(0, TILES - 1);
    int          x    = random_range(0, 31);
    int          y    = random_range(1, 30);
    int          z    = random_range(1, 6);
    enter_back_mode();
    write_register(ADDR_R_CODE, 4);
    write_register(ADDR_TILE_ENABLE, 32'h1 << tile);
    repeat (16) batch.push_back(single_word_event(x, y, z, random_range('h400, 'h3000)));
    check(model.contributions_of(batch[0], tile) == 1,
          $sformatf("bench: a short line sends %0d words", model.contributions_of(batch[0], tile)));
    send_events(batch);
    drain_cluster();
    read_statistics(merges, writebacks);
    check(merges === 0 && writebacks === 32'(model.contributions),
          $sformatf("tile %0d alone, one word: MERGE_COUNT %0d and WRITEBACK_COUNT %0d, expected 0 and %0d", tile,
                    merges, writebacks, model.contributions));

    batch.delete();
    write_register(ADDR_R_CODE, 12);
    repeat (12) batch.push_back(row_event(y, z, random_range('h400, 'h3000)));
    check(model.contributions_of(batch[0], tile) == 72,
          $sformatf("bench: a tube of nine rows sends %0d words", model.contributions_of(batch[0], tile)));
    send_events(batch);
    drain_cluster();
    read_statistics(merges, writebacks);
    check(merges === 0 && writebacks === 32'(model.contributions),
          $sformatf("tile %0d alone, nine rows: MERGE_COUNT %0d and WRITEBACK_COUNT %0d, expected 0 and %0d", tile,
                    merges, writebacks, model.contributions));
    $display("STATS %s: tile %0d, voxel (%0d, %0d, %0d), %0d contributions, MERGE_COUNT %0d, WRITEBACK_COUNT %0d",
             case_name, tile, x, y, z, model.contributions, merges, writebacks);
  endtask

  // ====================================================================
  // Case merge_distinct_words
  // ====================================================================

  // Lines along distinct rows at R = 4 send eight words each, no two
  // alike, from every tile at once, so every contribution allocates
  task automatic case_merge_distinct_words();
    descriptor_t batch [$];
    int          rows [$];
    logic [31:0] merges;
    logic [31:0] writebacks;
    enter_back_mode();
    write_register(ADDR_R_CODE, 4);
    for (int r = 0; r < SLAB_Y * SLAB_Z; r++) rows.push_back(r);
    for (int k = 0; k < 48; k++) begin
      int pick = random_range(0, rows.size() - 1);
      int row  = rows[pick];
      rows.delete(pick);
      batch.push_back(row_event(row % SLAB_Y, row / SLAB_Y, random_range('h400, 'h3000)));
      check(model.contributions_of(batch[k], 0) == 8,
            $sformatf("bench: a row line sends %0d words", model.contributions_of(batch[k], 0)));
    end
    send_events(batch);
    drain_cluster();
    read_statistics(merges, writebacks);
    check(merges === 0, $sformatf("distinct words: MERGE_COUNT %0d, expected 0", merges));
    check(writebacks === 32'(model.contributions),
          $sformatf("distinct words: WRITEBACK_COUNT %0d, expected %0d", writebacks, model.contributions));
    $display("STATS %s: 48 rows, %0d contributions, MERGE_COUNT %0d, WRITEBACK_COUNT %0d", case_name,
             model.contributions, merges, writebacks);
  endtask

  // ====================================================================
  // Case sustained_identity
  // ====================================================================

  // Random events, with every tenth one sent eight times running, so
  // that the tiles walk the same tube a few cycles apart and many
  // contributions merge
  task automatic case_sustained_identity();
    descriptor_t batch [$];
    logic [31:0] merges;
    logic [31:0] writebacks;
    logic [31:0] merges_after;
    logic [31:0] writebacks_after;
    int          nonzero_words;
    enter_back_mode();
    for (int k = 0; k < 240; k++) begin
      descriptor_t d = random_event();
      batch.push_back(d);
      if (k % 10 == 9) begin
        repeat (7) begin
          d.id = next_id;
          next_id++;
          batch.push_back(d);
        end
      end
    end
    send_events(batch);
    check_identity("after the drain");
    read_statistics(merges, writebacks);
    check(merges > 0 && writebacks > 0,
          $sformatf("bench: %0d merges and %0d writebacks, the run does not tell the two counters apart", merges,
                    writebacks));

    // Unload reads and zero writes do not count
    unload_slab(nonzero_words);
    read_statistics(merges_after, writebacks_after);
    check(merges_after === merges && writebacks_after === writebacks,
          $sformatf("unload moved the counters from %0d and %0d to %0d and %0d", merges, writebacks, merges_after,
                    writebacks_after));
    check(writebacks >= 32'(nonzero_words),
          $sformatf("WRITEBACK_COUNT %0d below the %0d words that the unload returns nonzero", writebacks,
                    nonzero_words));
    $display("STATS %s: unload returns %0d nonzero words", case_name, nonzero_words);
  endtask

  // ====================================================================
  // Case clear_drained
  // ====================================================================

  task automatic read_counters(output logic [31:0] value [5]);
    read_register(ADDR_EVENT_COUNT, value[0]);
    read_register(ADDR_RESULT_COUNT, value[1]);
    read_register(ADDR_BUSY_CYCLES, value[2]);
    read_register(ADDR_MERGE_COUNT, value[3]);
    read_register(ADDR_WRITEBACK_COUNT, value[4]);
  endtask

  task automatic case_clear_drained();
    descriptor_t batch [$];
    logic [31:0] earlier [5];
    logic [31:0] later [5];
    string       names [5] = '{"EVENT_COUNT", "RESULT_COUNT", "BUSY_CYCLES", "MERGE_COUNT", "WRITEBACK_COUNT"};

    // Forward results, then back-projection, so that all five count
    load_tables();
    write_register(ADDR_MODE, MODE_LOAD);
    load_image();
    write_register(ADDR_MODE, MODE_FORWARD);
    add_random_events(batch, 24);
    send_events(batch);
    wait_results();
    write_register(ADDR_MODE, MODE_BACK);
    back_run(80);
    drain_cluster();
    read_counters(earlier);
    check(earlier[0] == 104 && earlier[1] == 24 && earlier[2] > 0,
          $sformatf("before the clear: %0d events, %0d results, %0d busy cycles, expected 104, 24 and some", earlier[0],
                    earlier[1], earlier[2]));
    check(earlier[3] + earlier[4] === 32'(model.contributions),
          $sformatf("before the clear: %0d merges and %0d writebacks for %0d contributions", earlier[3], earlier[4],
                    model.contributions));

    // Bit 0 clear: nothing changes
    write_register(ADDR_STATS_CLEAR, 32'hFFFF_FFFE);
    read_counters(later);
    for (int n = 0; n < 5; n++)
      check(later[n] === earlier[n], $sformatf("a write of FFFFFFFE changed %s from %0d to %0d", names[n], earlier[n],
                                              later[n]));

    // Bit 0 set, the other bits ignored: all five from 0
    write_register(ADDR_STATS_CLEAR, 32'hFFFF_FFFF);
    read_counters(later);
    for (int n = 0; n < 5; n++) check(later[n] === 0, $sformatf("%s reads %0d after the clear", names[n], later[n]));

    // The next run counts exactly from the clear
    forget_transfers();
    back_run(80);
    check_identity("run after the clear");
    read_counters(later);
    check(later[0] == 80 && later[1] == 0 && later[2] > 0,
          $sformatf("after the second run: %0d events, %0d results, %0d busy cycles, expected 80, 0 and some", later[0],
                    later[1], later[2]));
  endtask

  // ====================================================================
  // Case clear_traffic
  // ====================================================================

  // The first run is drained and left uncleared, so a clear that is
  // lost under traffic shows as its contributions on top of the second
  // run's. The bound's low end counts only events accepted after the
  // clear was acknowledged, since the clearing edge is not seen at the
  // ports.
  task automatic case_clear_traffic();
    descriptor_t batch [$];
    logic [31:0] merges;
    logic [31:0] writebacks;
    logic [31:0] events;
    logic [31:0] busy;
    logic [31:0] unused;
    enter_back_mode();
    back_run(60);
    drain_cluster();
    for (int round = 0; round < 3; round++) begin
      int     request;
      int     acknowledge;
      longint low;
      longint high;
      forget_transfers();
      batch.delete();
      add_random_events(batch, 120);
      queue_events(batch);
      wait_cycles(random_range(100, 900));
      cfg_access(1, ADDR_STATS_CLEAR, 1, unused);
      request     = cfg_request_cycle;
      acknowledge = cfg_ack_cycle;
      check(accepted_edges.size() > events_from(request + 1), "bench: no event accepted before the clear");
      check(event_queue.size() > 0, "bench: the events ran out before the clear");
      wait_events();
      drain_cluster();
      read_statistics(merges, writebacks);
      read_register(ADDR_EVENT_COUNT, events);
      read_register(ADDR_BUSY_CYCLES, busy);
      low  = words_from(acknowledge + 1);
      high = words_from(0) + longint'(OPEN_ENTRIES + ADMITTED_AT_EDGE);
      check(longint'(merges) + longint'(writebacks) >= low && longint'(merges) + longint'(writebacks) <= high,
            $sformatf("round %0d: %0d merges + %0d writebacks outside %0d to %0d", round, merges, writebacks, low,
                      high));
      check(events >= 32'(events_from(acknowledge + 1)) && events <= 32'(events_from(request + 1)),
            $sformatf("round %0d: EVENT_COUNT %0d outside %0d to %0d", round, events, events_from(acknowledge + 1),
                      events_from(request + 1)));
      check(busy <= 32'(cfg_ack_cycle - request),
            $sformatf("round %0d: BUSY_CYCLES %0d over the %0d cycles since the clear", round, busy,
                      cfg_ack_cycle - request));
      $display("STATS %s round %0d: clear at cycles %0d to %0d, %0d of %0d events after it, sum %0d in %0d to %0d",
               case_name, round, request, acknowledge, events, accepted_edges.size(), merges + writebacks, low, high);
    end
  endtask

  // ====================================================================
  // Case first_access_core_reset
  // ====================================================================

  // Each round leaves both counters nonzero and drained, then resets the
  // core. The first access after the reset reads one of the two new
  // counters: in rounds 0 and 1 it is raised while the reset is held, in
  // rounds 2 and 3 at the first clk_cfg edge after the reset ends.
  int release_cycle;

  task automatic case_first_access_core_reset();
    logic [31:0] merges;
    logic [31:0] writebacks;
    logic [31:0] value;
    load_tables();
    for (int round = 0; round < 4; round++) begin
      logic [15:0] first_address = (round % 2 == 0) ? ADDR_MERGE_COUNT : ADDR_WRITEBACK_COUNT;
      logic [15:0] other_address = (round % 2 == 0) ? ADDR_WRITEBACK_COUNT : ADDR_MERGE_COUNT;
      write_register(ADDR_MODE, MODE_BACK);
      back_run(30);
      check_identity($sformatf("round %0d before the reset", round));
      read_statistics(merges, writebacks);
      check(merges != 0 && writebacks != 0,
            $sformatf("bench: round %0d leaves MERGE_COUNT %0d and WRITEBACK_COUNT %0d, a reset to 0 would not show",
                      round, merges, writebacks));

      if (round < 2) begin
        @(posedge clk_core);
        #0.1;
        rst_core_n = 0;
        repeat (12) @(posedge clk_core);
        fork
          begin
            repeat (60) @(posedge clk_core);
            #0.1;
            rst_core_n    = 1;
            release_cycle = core_cycle;
          end
        join_none
        read_register(first_address, value);
        check(cfg_request_cycle < release_cycle,
              $sformatf("bench: the access was raised at cycle %0d, after the reset ended at %0d", cfg_request_cycle,
                        release_cycle));
        check(cfg_ack_cycle > release_cycle,
              $sformatf("access acknowledged at cycle %0d, inside the core reset that ends at %0d", cfg_ack_cycle,
                        release_cycle));
        model.core_reset();
      end else begin
        pulse_core_reset(24);
        read_register(first_address, value);
      end
      check(value === 0, $sformatf("round %0d: first access after the core reset reads %04h as %0d", round,
                                   first_address, value));
      expect_register(other_address, 0, $sformatf("round %0d after the core reset", round));
      expect_register(ADDR_EVENT_COUNT, 0, $sformatf("round %0d after the core reset", round));

      // The accumulator clear's zero writes do not count
      wait_accumulator_clear();
      expect_register(ADDR_WRITEBACK_COUNT, 0, $sformatf("round %0d after the accumulator clear", round));
      expect_register(ADDR_MERGE_COUNT, 0, $sformatf("round %0d after the accumulator clear", round));
      forget_transfers();
    end
  endtask

  // ====================================================================
  // Case reset_core_traffic
  // ====================================================================

  task automatic case_reset_core_traffic();
    descriptor_t batch [$];
    logic [31:0] value;
    int          nonzero_words;
    enter_back_mode();
    add_random_events(batch, 200);
    queue_events(batch);
    wait_cycles(1500);
    check(event_queue.size() > 0 && accepted_edges.size() > 0, "bench: the reset does not fall in the traffic");
    pulse_core_reset(16);

    read_register(ADDR_MERGE_COUNT, value);
    check(value === 0, $sformatf("first access after the core reset: MERGE_COUNT %0d", value));
    expect_register(ADDR_WRITEBACK_COUNT, 0, "after the core reset");
    expect_register(ADDR_EVENT_COUNT, 0, "after the core reset");
    wait_accumulator_clear();
    expect_register(ADDR_WRITEBACK_COUNT, 0, "after the accumulator clear");
    expect_register(ADDR_MERGE_COUNT, 0, "after the accumulator clear");

    // Counted exactly from the reset, and nothing discarded lands
    forget_transfers();
    write_register(ADDR_MODE, MODE_BACK);
    back_run(60);
    check_identity("run after the core reset");
    expect_register(ADDR_EVENT_COUNT, 60, "run after the core reset");
    unload_slab(nonzero_words);
  endtask

  // ====================================================================
  // Case reset_cfg_traffic
  // ====================================================================

  // Configuration reset asserted the given clk_cfg cycles after the next
  // request and held for four
  task automatic cfg_reset_after(int cycles);
    fork
      begin
        @(posedge cfg_req);
        repeat (cycles) @(posedge clk_cfg);
        #0.2;
        rst_cfg_n = 0;
        repeat (4) @(posedge clk_cfg);
        #0.2;
        rst_cfg_n = 1;
      end
    join_none
  endtask

  task automatic case_reset_cfg_traffic();
    descriptor_t batch [$];
    logic [31:0] earlier;
    logic [31:0] later;
    logic [31:0] events;
    logic [31:0] merges;
    logic [31:0] writebacks;
    logic [31:0] unused;
    int          request;
    int          clears;
    int          total;
    int          lead;
    enter_back_mode();

    // A read abandoned by the reset, then a read in the first cycle after
    add_random_events(batch, 160);
    queue_events(batch);
    wait_cycles(800);
    read_register(ADDR_WRITEBACK_COUNT, earlier);
    request = core_cycle;
    cfg_reset_after(2);
    read_register(ADDR_MERGE_COUNT, unused);
    check(cfg_abandoned, "the read raised before the configuration reset was acknowledged");
    wait (rst_cfg_n === 1'b1);
    read_register(ADDR_WRITEBACK_COUNT, later);
    check(later >= earlier && later - earlier <= 32'(STATISTICS_PER_CYCLE * (cfg_ack_cycle - request + 8)),
          $sformatf("WRITEBACK_COUNT %0d before the configuration reset, %0d in the first access after", earlier,
                    later));
    read_register(ADDR_EVENT_COUNT, events);
    check(events <= 32'(accepted_edges.size()) && events >= 32'(accepted_edges.size() - events_from(request)),
          $sformatf("EVENT_COUNT %0d after the configuration reset, %0d events accepted", events,
                    accepted_edges.size()));
    wait_events();
    check_identity("traffic across the configuration reset");
    expect_register(ADDR_EVENT_COUNT, 160, "traffic across the configuration reset");

`ifndef STATS_NO_PROBE
    // A clear abandoned by the reset is applied if the core side has
    // taken it, and lost if not. The first reset falls with the request
    // or up to three clk_cfg cycles after it. The second falls seven or
    // eight cycles before it, so the reset has taken effect at the port
    // (section 7.9: within six cycles) and the clear must be lost.
    for (int attempt = 0; attempt < 2; attempt++) begin
      logic [31:0] events_before;
      logic [31:0] merges_before;
      logic [31:0] writebacks_before;
      read_register(ADDR_EVENT_COUNT, events_before);
      read_statistics(merges_before, writebacks_before);
      forget_transfers();
      batch.delete();
      add_random_events(batch, 80);
      queue_events(batch);
      wait_cycles(600);
      clears = clear_edges.size();
      lead   = (attempt == 0) ? random_range(-3, 0) : random_range(7, 8);
      if (lead > 0) begin
        @(posedge clk_cfg);
        #0.2;
        rst_cfg_n = 0;
        fork
          begin
            repeat (lead + 4) @(posedge clk_cfg);
            #0.2;
            rst_cfg_n = 1;
          end
        join_none
        repeat (lead - 1) @(posedge clk_cfg);
      end else begin
        cfg_reset_after(1 - lead);
      end
      cfg_access(1, ADDR_STATS_CLEAR, 1, unused);
      check(cfg_abandoned, "the clear raised before the configuration reset was acknowledged");
      wait (rst_cfg_n === 1'b1);
      wait_events();
      drain_cluster();
      read_statistics(merges, writebacks);
      read_register(ADDR_EVENT_COUNT, events);
      total = accepted_edges.size();
      if (clear_edges.size() > clears) begin
        int edge_number = clear_edges[clears];
        check(lead <= 0, $sformatf("the clear raised %0d clk_cfg cycles after the reset fell was applied", lead));
        check(events === 32'(events_from(edge_number)),
              $sformatf("clear applied at edge %0d: EVENT_COUNT %0d, %0d events from that edge", edge_number, events,
                        events_from(edge_number)));
        check(longint'(merges) + longint'(writebacks) >= words_from(edge_number) &&
              longint'(merges) + longint'(writebacks) <= words_from(0) + longint'(OPEN_ENTRIES + ADMITTED_AT_EDGE),
              $sformatf("clear applied at edge %0d: %0d merges + %0d writebacks outside its bound", edge_number,
                        merges, writebacks));
        $display("STATS %s: configuration reset %0d clk_cfg cycles before the request, clear applied, EVENT_COUNT %0d of %0d",
                 case_name, lead, events, total);
      end else begin
        check(events === events_before + 32'(total),
              $sformatf("clear lost: EVENT_COUNT %0d, %0d before and %0d events since", events, events_before, total));
        check(merges + writebacks === merges_before + writebacks_before + 32'(words_from(0)),
              $sformatf("clear lost: %0d merges + %0d writebacks, %0d before and %0d contributions since", merges,
                        writebacks, merges_before + writebacks_before, words_from(0)));
        $display("STATS %s: configuration reset %0d clk_cfg cycles before the request, clear lost, EVENT_COUNT %0d",
                 case_name, lead, events);
      end
    end
`endif
  endtask

  // ====================================================================
  // Case reset_test_traffic
  // ====================================================================

  task automatic case_reset_test_traffic();
    descriptor_t batch [$];
    logic [31:0] earlier;
    logic [31:0] later;
    int          request;
    enter_back_mode();
    add_random_events(batch, 160);
    queue_events(batch);
    wait_cycles(800);
    read_register(ADDR_MERGE_COUNT, earlier);
    request = cfg_request_cycle;
    @(negedge tck);
    ijtag_reset_n = 0;
    repeat (3) @(negedge tck);
    ijtag_reset_n = 1;
    read_register(ADDR_MERGE_COUNT, later);
    check(later >= earlier && later - earlier <= 32'(STATISTICS_PER_CYCLE * (cfg_ack_cycle - request + 8)),
          $sformatf("MERGE_COUNT %0d before the test reset, %0d in the first access after", earlier, later));
    check(event_queue.size() > 0, "bench: the test reset does not fall in the traffic");
    wait_events();
    check_identity("traffic across the test reset");
    expect_register(ADDR_EVENT_COUNT, 160, "traffic across the test reset");
  endtask

  // ====================================================================
  // Case bist_not_counted
  // ====================================================================

  // BIST writes every accumulator word and leaves it zero, and neither
  // counter moves
  task automatic case_bist_not_counted();
    logic [31:0] merges;
    logic [31:0] writebacks;
    logic [31:0] merges_after;
    logic [31:0] writebacks_after;
    int          nonzero_words;
    enter_back_mode();
    back_run(40);
    check_identity("before BIST");
    read_statistics(merges, writebacks);
    bist_through_network();
    read_statistics(merges_after, writebacks_after);
    check(merges_after === merges && writebacks_after === writebacks,
          $sformatf("BIST moved the counters from %0d and %0d to %0d and %0d", merges, writebacks, merges_after,
                    writebacks_after));
    back_run(40);
    check_identity("runs before and after BIST");
    read_statistics(merges_after, writebacks_after);
    unload_slab(nonzero_words);
    check(writebacks_after - writebacks >= 32'(nonzero_words),
          $sformatf("%0d writebacks since BIST, below the %0d words that the unload returns nonzero",
                    writebacks_after - writebacks, nonzero_words));
  endtask

  // ====================================================================
  // Case unmapped_addresses
  // ====================================================================

  task automatic case_unmapped_addresses();
    logic [15:0] unmapped [4] = '{16'h0038, 16'h0040, 16'h00FC, 16'h010C};
    logic [31:0] events;
    logic [31:0] merges;
    logic [31:0] writebacks;
    logic [31:0] value;
    enter_back_mode();
    back_run(30);
    drain_cluster();
    read_register(ADDR_EVENT_COUNT, events);
    read_statistics(merges, writebacks);
    check(events == 30, $sformatf("EVENT_COUNT %0d after 30 events", events));
    foreach (unmapped[k]) begin
      write_register(unmapped[k], 32'hFFFF_FFFF);
      expect_register(unmapped[k], 0, "unmapped address after a write");
    end
    expect_register(ADDR_STATS_CLEAR, 0, "STATS_CLEAR");
    write_register(ADDR_MERGE_COUNT, 32'hFFFF_FFFF);
    write_register(ADDR_WRITEBACK_COUNT, 32'hFFFF_FFFF);
    expect_register(ADDR_EVENT_COUNT, events, "writes to unmapped and read-only addresses");
    expect_register(ADDR_MERGE_COUNT, merges, "writes to unmapped and read-only addresses");
    expect_register(ADDR_WRITEBACK_COUNT, writebacks, "writes to unmapped and read-only addresses");
  endtask

  // ====================================================================
  // Case clear_edge
  // ====================================================================

  // Forward traffic with the result port's ready at random, cleared at
  // random points. The event and result transfers are seen at the ports
  // and the clearing edge Z on the event counter, so both counters are
  // checked against their first counted cause: A = Z and S = Z.
  localparam int CLEAR_ROUNDS = 60;

  task automatic case_clear_edge();
    int met_event_before  = 0;
    int met_event_at      = 0;
    int met_result_before = 0;
    int met_result_at     = 0;
    logic [31:0] unused;
    logic [31:0] events;
    logic [31:0] results;
    logic [31:0] busy;
    logic [31:0] last [3];
    logic [31:0] value [3];
    int          last_request [3];
    int          carries = 0;
    int          reads   = 0;
    logic [15:0] moving [3] = '{ADDR_MERGE_COUNT, ADDR_WRITEBACK_COUNT, ADDR_BUSY_CYCLES};
    int          rate [3]   = '{STATISTICS_PER_CYCLE, STATISTICS_PER_CYCLE, 1};

    load_tables();
    write_register(ADDR_MODE, MODE_LOAD);
    load_image();
    write_register(ADDR_R_CODE, 8);
    write_register(ADDR_MODE, MODE_FORWARD);
    fwd_ready_percent = 60;
    for (int round = 0; round < CLEAR_ROUNDS; round++) begin
      descriptor_t batch [$];
      int          clears = clear_edges.size();
      int          edge_number;
      int          request;
      int          acknowledge;
      forget_transfers();
      add_random_events(batch, 400);
      queue_events(batch);
      wait_cycles(random_range(150, 450));
      cfg_access(1, ADDR_STATS_CLEAR, 1, unused);
      request     = cfg_request_cycle;
      acknowledge = cfg_ack_cycle;
      stop_events();
      wait_results();
      read_register(ADDR_EVENT_COUNT, events);
      read_register(ADDR_RESULT_COUNT, results);
      read_register(ADDR_BUSY_CYCLES, busy);
      if (clear_edges.size() != clears + 1) begin
        fail($sformatf("round %0d: %0d clearing edges seen for one clear", round, clear_edges.size() - clears));
        continue;
      end
      edge_number = clear_edges[clears];
      check(edge_number > request && edge_number <= acknowledge,
            $sformatf("round %0d: clearing edge %0d outside the access, cycles %0d to %0d", round, edge_number,
                      request, acknowledge));
      check(events === 32'(events_from(edge_number)),
            $sformatf("round %0d: EVENT_COUNT %0d, %0d events accepted from the clearing edge %0d", round, events,
                      events_from(edge_number), edge_number));
      check(results === 32'(results_from(edge_number)),
            $sformatf("round %0d: RESULT_COUNT %0d, %0d results taken from the clearing edge %0d", round, results,
                      results_from(edge_number), edge_number));
      check(busy <= 32'(cfg_ack_cycle - edge_number),
            $sformatf("round %0d: BUSY_CYCLES %0d over the %0d cycles since the clearing edge", round, busy,
                      cfg_ack_cycle - edge_number));
      foreach (accepted_edges[k]) begin
        if (accepted_edges[k] == edge_number - 1) met_event_before++;
        if (accepted_edges[k] == edge_number) met_event_at++;
      end
      foreach (result_edges[k]) begin
        if (result_edges[k] == edge_number - 1) met_result_before++;
        if (result_edges[k] == edge_number) met_result_at++;
      end
    end
    fwd_ready_percent = 100;
    $display("STATS %s: %0d clears, events accepted at Z - 1 in %0d and at Z in %0d, results at Z - 1 in %0d and at Z in %0d",
             case_name, CLEAR_ROUNDS, met_event_before, met_event_at, met_result_before, met_result_at);
    check(met_event_before > 0 && met_event_at > 0 && met_result_before > 0 && met_result_at > 0,
          "bench: an event or result edge next to Z was never met");

    // Forward traffic adds nothing to the coalescing counters
    expect_register(ADDR_MERGE_COUNT, 0, "after forward traffic");
    expect_register(ADDR_WRITEBACK_COUNT, 0, "after forward traffic");

    // Reads while the counters move, from a clear made while drained.
    // Every read must lie between its neighbours and rise no faster than
    // the counter can, which a read mixing the bits of two cycles across
    // a carry does not.
    write_register(ADDR_R_CODE, 24);
    write_register(ADDR_MODE, MODE_BACK);
    write_register(ADDR_STATS_CLEAR, 1);
    begin
      descriptor_t batch [$];
      add_random_events(batch, 240);
      queue_events(batch);
    end
    foreach (last[n]) begin
      last[n]         = 0;
      last_request[n] = core_cycle;
    end
    while (event_queue.size() > 0) begin
      for (int n = 0; n < 3; n++) begin
        read_register(moving[n], value[n]);
        check(value[n] >= last[n] && value[n] - last[n] <= 32'(rate[n] * (cfg_ack_cycle - last_request[n] + 2)),
              $sformatf("register %04h reads %0d after %0d, between cycles %0d and %0d", moving[n], value[n], last[n],
                        last_request[n], cfg_ack_cycle));
        if ((value[n] >> 8) != (last[n] >> 8)) carries++;
        last[n]         = value[n];
        last_request[n] = cfg_request_cycle;
        reads++;
      end
    end
    check_identity("reads under traffic");
    read_statistics(value[0], value[1]);
    check(value[0] >= last[0] && value[1] >= last[1], "a read under traffic is above the drained count");
    $display("STATS %s: %0d reads under traffic, %0d across a carry out of bit 7", case_name, reads, carries);
  endtask

  // ====================================================================
  // Main
  // ====================================================================

  string case_list [$];

  // Each case draws from streams of its own, so that it runs alike alone
  // and after other cases
  task automatic run_case(string name, int seed);
    int budget;
    int started;
    longint unsigned name_hash = 0;
    for (int i = 0; i < name.len(); i++) name_hash = name_hash * 131 + longint'(name.getc(i));
    stimulus_state = 64'h5DEE_CE66_D1CE_4E5B ^ longint'(seed) ^ name_hash;
    ready_state    = 64'hC2B2_AE3D_27D4_EB4F ^ longint'(seed) ^ (name_hash << 7);
    next_id        = random32() & 32'hFFFF_0000;
    case_name      = name;
    case_checks    = 0;
    case_failures  = 0;
    // Budgets are about three times the cycles that each case takes
    case (name)
      "all_banks_last_retire":   budget = 20000;
      "merge_one_tile":          budget = 20000;
      "merge_distinct_words":    budget = 15000;
      "sustained_identity":      budget = 60000;
      "clear_drained":           budget = 40000;
      "clear_traffic":           budget = 60000;
      "first_access_core_reset": budget = 40000;
      "reset_core_traffic":      budget = 30000;
      "reset_cfg_traffic":       budget = 40000;
      "reset_test_traffic":      budget = 30000;
      "bist_not_counted":        budget = 50000;
      "unmapped_addresses":      budget = 15000;
      "clear_edge":              budget = 150000;
      default:                   budget = 1000;
    endcase
    started  = core_cycle;
    deadline = core_cycle + budget;
    bring_up();
    case (name)
      "all_banks_last_retire":   case_all_banks_last_retire();
      "merge_one_tile":          case_merge_one_tile();
      "merge_distinct_words":    case_merge_distinct_words();
      "sustained_identity":      case_sustained_identity();
      "clear_drained":           case_clear_drained();
      "clear_traffic":           case_clear_traffic();
      "first_access_core_reset": case_first_access_core_reset();
      "reset_core_traffic":      case_reset_core_traffic();
      "reset_cfg_traffic":       case_reset_cfg_traffic();
      "reset_test_traffic":      case_reset_test_traffic();
      "bist_not_counted":        case_bist_not_counted();
      "unmapped_addresses":      case_unmapped_addresses();
      "clear_edge":              case_clear_edge();
      default:                   fail($sformatf("unknown case %s", name));
    endcase
    stop_events();
    check(expected.size() == 0, $sformatf("%0d results outstanding at the end of the case", expected.size()));
    deadline = 0;
    if (case_failures == 0 && case_checks > 0)
      $display("STATS CASE %s PASS, %0d checks in %0d cycles", name, case_checks, core_cycle - started);
    else
      $display("STATS CASE %s FAIL, %0d of %0d checks failed in %0d cycles", name, case_failures, case_checks,
               core_cycle - started);
  endtask

  initial begin
    string list;
    string name;
    int    seed;
    core_cycle        = 0;
    total_failures    = 0;
    deadline          = 0;
    ports_live        = 0;
    fwd_ready_percent = 100;
    scan_en           = 0;
    test_mode         = 0;
    scan_in           = '0;
    rst_core_n        = 0;
    rst_cfg_n         = 0;
    ijtag_reset_n     = 0;
    probe_before      = '0;
    seed              = 1;
    void'($value$plusargs("seed=%d", seed));

    if (!$value$plusargs("case=%s", list)) list = "all";
    if (list == "all")
      list = {"all_banks_last_retire,merge_one_tile,merge_distinct_words,sustained_identity,clear_drained,",
              "clear_traffic,first_access_core_reset,reset_core_traffic,reset_cfg_traffic,reset_test_traffic,",
              "bist_not_counted,unmapped_addresses,clear_edge"};
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == 8'h2C) begin
        if (name.len() > 0) case_list.push_back(name);
        name = "";
      end else begin
        name = {name, list.substr(i, i)};
      end
    end

    $display("STATS run of %0d cases, seed %0d", case_list.size(), seed);
    foreach (case_list[k]) run_case(case_list[k], seed);
    if (total_failures == 0 && case_list.size() > 0) $display("STATS CASES PASS");
    else $display("STATS CASES FAIL");
    $finish;
  end

endmodule
