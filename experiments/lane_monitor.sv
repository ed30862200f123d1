// ----------------------------------------------------------------------
// lane_monitor.sv    Tile slot use by cause during sustained runs
// ----------------------------------------------------------------------

// Every measured forward cycle of a tile falls in exactly one class.
// Out-of-window slots are counted on the emitted words.
module lane_monitor (
  input logic       clk_core,
  input logic       measuring,
  input int         events,
  input logic       back,
  input logic       issue,
  input logic       pool_occupied,
  input logic       walker_active,
  input logic       words_in_flight,
  input logic       descriptor_held,
  input logic       tags_busy,
  input logic       event_waiting,
  input logic       slot_valid,
  input logic [3:0] slot_mask
);

  longint cycles;
  longint issued;
  longint other_bank;
  longint walking;
  longint setup;
  longint draining;
  longint no_work;
  longint dispatch_gap;
  longint out_of_window;
  int     window;
  int     events_before;

  initial begin
    window        = 0;
    events_before = 0;
    cycles        = 0;
    issued        = 0;
    other_bank    = 0;
    walking       = 0;
    setup         = 0;
    draining      = 0;
    no_work       = 0;
    dispatch_gap  = 0;
    out_of_window = 0;
  end

  // The bench starts a new window by clearing its event count, in the
  // same step as it ends the last, so counts are printed and cleared
  // when that count falls.
  task automatic report();
    $display("MONITOR %m window %0d cycles %0d issued %0d other_bank %0d walking %0d setup %0d draining %0d dispatch_gap %0d no_work %0d out_of_window %0d",
             window, cycles, issued, other_bank, walking, setup, draining, dispatch_gap, no_work, out_of_window);
  endtask

  always @(posedge clk_core) begin
    events_before <= events;
    if (events < events_before) begin
      report();
      window++;
      cycles        = 0;
      issued        = 0;
      other_bank    = 0;
      walking       = 0;
      setup         = 0;
      draining      = 0;
      no_work       = 0;
      dispatch_gap  = 0;
      out_of_window = 0;
    end
    if (measuring && !back) begin
      cycles++;
      if (issue) issued++;
      else if (pool_occupied) other_bank++;
      else if (walker_active || words_in_flight) walking++;
      else if (descriptor_held) setup++;
      else if (tags_busy) draining++;
      else if (event_waiting) dispatch_gap++;
      else no_work++;
      if (slot_valid) out_of_window += 4 - $countones(slot_mask);
    end
  end

  final begin
    if (cycles > 0) report();
  end

endmodule

bind torp_tile lane_monitor u_lane_monitor (
  .clk_core        (torp_cluster_tb.clk_core),
  .measuring       (torp_cluster_tb.measuring),
  .events          (torp_cluster_tb.measured_events),
  .back            (back),
  .issue           (issue),
  .pool_occupied   (u_queues.occupied != '0),
  .walker_active   (walker_active),
  .words_in_flight (u_walker.credits != '0),
  .descriptor_held (desc_full),
  .tags_busy       (tag_busy != '0),
  .event_waiting   (torp_cluster_tb.dut.u_dispatcher.input_full),
  .slot_valid      (slot_valid),
  .slot_mask       (slot_mask)
);
