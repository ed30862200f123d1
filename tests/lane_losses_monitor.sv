// ----------------------------------------------------------------------
// lane_losses_monitor.sv    Tile cycle classes over measured windows
// ----------------------------------------------------------------------

`define LANE_VIEW(t) torp_cluster_tb.dut.u_tile``t.u_lane_probe.view
`define LANE_GATE(t) torp_cluster_tb.dut.u_gate``t.enable

module lane_losses_monitor;

  import lane_losses_pkg::*;

  localparam int TILES = 8;
  localparam int AXES  = 4;

  typedef struct packed {
    logic [3:0]      cls;
    logic [1:0]      axis;
    logic [3:0][1:0] slot;
    logic            take;
    logic [1:0]      take_axis;
    logic            take_empty;
    logic            pool_full;
  } record_t;

  probe_view_t      view [TILES];
  logic [TILES-1:0] enable;

  assign view[0] = `LANE_VIEW(0);
  assign view[1] = `LANE_VIEW(1);
  assign view[2] = `LANE_VIEW(2);
  assign view[3] = `LANE_VIEW(3);
  assign view[4] = `LANE_VIEW(4);
  assign view[5] = `LANE_VIEW(5);
  assign view[6] = `LANE_VIEW(6);
  assign view[7] = `LANE_VIEW(7);
  assign enable  = {`LANE_GATE(7), `LANE_GATE(6), `LANE_GATE(5), `LANE_GATE(4),
                    `LANE_GATE(3), `LANE_GATE(2), `LANE_GATE(1), `LANE_GATE(0)};

  int      log_stamp [$];
  record_t log_record [TILES][$];
  int      windows;
  int      failures;

  // The bench opens its next window in the same step that closes the
  // last, so a window is taken as closed once the bench's first accept
  // moves on. Its counts are those before the bench clears them.
  int      open_first;
  longint  open_slots;
  longint  open_voxels;
  int      open_events;

  initial begin
    windows     = 0;
    failures    = 0;
    open_events = 0;
  end

  // ----------------------------------------------------------------------
  // One class per tile cycle
  // ----------------------------------------------------------------------

  // Sampled at the falling edge, where each tile's state is that of the
  // cycle ending at the next rising edge, and the gate's enable says
  // whether that edge reaches the tile. The stamp matches the bench's
  // count of the rising edge at which a transfer is taken.
  always @(negedge torp_cluster_tb.clk_core) begin
    if (torp_cluster_tb.settled && torp_cluster_tb.rst_core_n) begin
      log_stamp.push_back(torp_cluster_tb.core_cycle + 1);
      for (int t = 0; t < TILES; t++) log_record[t].push_back(classify(t));
    end
    if (open_events > 0 && torp_cluster_tb.measure_first_accept != open_first) begin
      report();
      open_events = 0;
      if (failures > 0) $fatal(1, "LANE LOSSES FAIL: window %0d", windows);
    end
    if (torp_cluster_tb.measuring && torp_cluster_tb.measured_events > 0) begin
      open_first  = torp_cluster_tb.measure_first_accept;
      open_slots  = torp_cluster_tb.measured_slots;
      open_voxels = torp_cluster_tb.measured_voxels;
      open_events = torp_cluster_tb.measured_events;
    end
  end

  function automatic record_t classify(int tile);
    record_t            record;
    logic [CLASSES-1:0] cause;
    int                 claimed;
    cause = view[tile].cause;

    // A word leaves only at an edge that passes the gate
    if (cause[CLASS_SENT] && !enable[tile]) begin
      cause[CLASS_SENT] = 1'b0;
      cause[CLASS_HELD] = 1'b1;
    end

    claimed = $countones(cause);
    if (claimed != 1)
      $fatal(1, "LANE LOSSES FAIL: tile %0d cycle %0d claimed by %0d classes (%b)", tile,
             torp_cluster_tb.core_cycle + 1, claimed, cause);
    record            = '0;
    for (int c = 0; c < CLASSES; c++) if (cause[c]) record.cls = 4'(c);
    record.axis       = view[tile].cause_axis[record.cls];
    record.slot       = view[tile].slot;
    record.take       = view[tile].take && enable[tile];
    record.take_axis  = view[tile].take_axis;
    record.take_empty = view[tile].take_empty;
    record.pool_full  = view[tile].pool_full;
    return record;
  endfunction

  // ----------------------------------------------------------------------
  // Window report
  // ----------------------------------------------------------------------

  function automatic void report();
    int     first = open_first;
    int     last  = torp_cluster_tb.measure_last_result;
    int     cycles = last - first + 1;
    longint class_cycles [CLASSES][AXES];
    longint end_cycles [CLASSES];
    int     first_sent [TILES];
    int     last_sent [TILES];
    longint slots [SLOT_CLASSES][AXES];
    longint tubes [AXES];
    longint empty_tubes;
    longint full_cycles;
    longint total;
    longint sent_slots;
    longint inside_slots;
    int     seen;
    int     expected;

    windows++;
    foreach (class_cycles[c, a]) class_cycles[c][a] = 0;
    foreach (slots[s, a]) slots[s][a] = 0;
    foreach (tubes[a]) tubes[a] = 0;
    foreach (end_cycles[c]) end_cycles[c] = 0;
    foreach (first_sent[t]) first_sent[t] = last + 1;
    foreach (last_sent[t]) last_sent[t] = first - 1;

    // A tile's ends are its cycles before its first word and after its last
    foreach (log_stamp[k]) begin
      if (log_stamp[k] < first || log_stamp[k] > last) continue;
      for (int t = 0; t < TILES; t++) begin
        if (log_record[t][k].cls != CLASS_SENT) continue;
        if (log_stamp[k] < first_sent[t]) first_sent[t] = log_stamp[k];
        last_sent[t] = log_stamp[k];
      end
    end
    empty_tubes = 0;
    full_cycles = 0;
    seen        = 0;
    expected    = first;

    foreach (log_stamp[k]) begin
      if (log_stamp[k] < first || log_stamp[k] > last) continue;
      if (log_stamp[k] != expected) fail($sformatf("window %0d has no record of cycle %0d", windows, expected));
      expected = log_stamp[k] + 1;
      seen++;
      for (int t = 0; t < TILES; t++) begin
        record_t r = log_record[t][k];
        class_cycles[r.cls][r.axis]++;
        if (log_stamp[k] < first_sent[t] || log_stamp[k] > last_sent[t]) end_cycles[r.cls]++;
        if (r.cls == CLASS_SENT) begin
          for (int s = 0; s < 4; s++) slots[r.slot[s]][r.axis]++;
        end
        if (r.cls == CLASS_OTHER_BANK && r.pool_full) full_cycles++;
        if (r.take) begin
          tubes[r.take_axis]++;
          if (r.take_empty) empty_tubes++;
        end
      end
    end
    if (seen != cycles) fail($sformatf("window %0d holds %0d of its %0d cycles", windows, seen, cycles));

    total      = 0;
    sent_slots = 0;
    inside_slots     = 0;
    foreach (class_cycles[c, a]) total += class_cycles[c][a];
    foreach (slots[s, a]) sent_slots += slots[s][a];
    foreach (slots[SLOT_INSIDE][a]) inside_slots += slots[SLOT_INSIDE][a];

    $display("LANES window %0d: cycles %0d to %0d (%0d), %0d tile cycles, tubes x %0d y %0d z %0d (%0d empty)",
             windows, first, last, cycles, total, tubes[AXIS_X], tubes[AXIS_Y], tubes[AXIS_Z], empty_tubes);
    $display("LANES %-44s %8s %8s %8s %8s %8s %7s %8s", "tile cycles", "all", "x", "y", "z", "none", "share", "ends");
    for (int c = 0; c < CLASSES; c++) begin
      longint row = 0;
      for (int a = 0; a < AXES; a++) row += class_cycles[c][a];
      $display("LANES %-44s %8d %8d %8d %8d %8d %6.2f%% %8d", class_name(c), row, class_cycles[c][AXIS_X],
               class_cycles[c][AXIS_Y], class_cycles[c][AXIS_Z], class_cycles[c][AXIS_NONE],
               100.0 * real'(row) / real'(total), end_cycles[c]);
    end
    $display("LANES %-44s %8d", "  of which the walker waits on a full pool", full_cycles);

    // Shares for the seed table. The tail is the tiles' cycles without a
    // tube, the ends are their cycles before the first word and after the last.
    begin
      longint ends_total = 0;
      longint no_tube    = 0;
      longint sent       = 0;
      longint other_bank = 0;
      for (int a = 0; a < AXES; a++) begin
        no_tube    += class_cycles[CLASS_RESULT][a] + class_cycles[CLASS_IDLE][a];
        sent       += class_cycles[CLASS_SENT][a];
        other_bank += class_cycles[CLASS_OTHER_BANK][a];
      end
      foreach (end_cycles[c]) ends_total += end_cycles[c];
      $display("LANES window %0d shares: sent %.2f other_bank %.2f tail %.2f ends %.2f steady %.2f", windows,
               100.0 * real'(sent) / real'(total), 100.0 * real'(other_bank) / real'(total),
               100.0 * real'(no_tube) / real'(total), 100.0 * real'(ends_total) / real'(total),
               100.0 * real'(sent) / real'(total - no_tube));
    end
    $display("LANES %-44s %8s %8s %8s %8s %8s %7s", "slots of sent words", "all", "x", "y", "z", "none", "share");
    for (int s = 0; s < SLOT_CLASSES; s++) begin
      longint row = 0;
      for (int a = 0; a < AXES; a++) row += slots[s][a];
      $display("LANES %-44s %8d %8d %8d %8d %8d %6.2f%%", slot_name(s), row, slots[s][AXIS_X], slots[s][AXIS_Y],
               slots[s][AXIS_Z], slots[s][AXIS_NONE], 100.0 * real'(row) / real'(sent_slots));
    end
    $display("LANES slots a cycle %.2f, inside both windows a cycle %.2f, cycles per 1,000 slots a tile %.1f, per 1,000 in-window voxels a tile %.1f",
             real'(sent_slots) / real'(cycles), real'(inside_slots) / real'(cycles),
             8000.0 * real'(cycles) / real'(sent_slots), 8000.0 * real'(cycles) / real'(inside_slots));

    // The bench counts the same window from the model's tubes
    if (total != longint'(TILES) * longint'(cycles))
      fail($sformatf("classes add to %0d tile cycles, window has %0d", total, TILES * cycles));
    if (sent_slots != open_slots) fail($sformatf("%0d slots sent, the bench counts %0d", sent_slots, open_slots));
    if (inside_slots != open_voxels)
      fail($sformatf("%0d slots inside both windows, the bench counts %0d in-window voxels", inside_slots, open_voxels));
    if (tubes[AXIS_X] + tubes[AXIS_Y] + tubes[AXIS_Z] != longint'(open_events))
      fail($sformatf("%0d tubes taken, the bench accepted %0d", tubes[AXIS_X] + tubes[AXIS_Y] + tubes[AXIS_Z],
                     open_events));
    if (failures == 0)
      $display("LANES window %0d classes add to %0d x %0d tile cycles and match the bench's slots, voxels and events",
               windows, TILES, cycles);
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("LANE LOSSES FAIL: %s", message);
  endfunction

  // The last window closes with the run
  final begin
    if (open_events > 0) report();
    if (windows == 0) fail("no measured window");
    if (failures == 0) $display("LANE LOSSES PASS: %0d windows", windows);
  end

endmodule
