// ----------------------------------------------------------------------
// lane_losses_bind.sv    Lane slot probes and monitor on the bench
// ----------------------------------------------------------------------

bind torp_tile lane_probe #(.ENTRIES(QUEUE_ENTRIES)) u_lane_probe (
  .clk_core       (clk_core),
  .reset_n        (reset_n),
  .back           (back),
  .desc           (desc),
  .desc_full      (desc_full),
  .setup_state    (u_setup.state),
  .tube_take      (tube_take),
  .tube_tag       (tube_tag),
  .tube_axis      (tube_axis),
  .tube_empty     (tube_empty),
  .plane_state    (u_walker.plane_state),
  .plane_tag      (u_walker.tube_tag_q),
  .plane_axis     (u_walker.tube_axis_q),
  .derived_plane  (u_walker.derived_plane),
  .derived_tof_ok (u_walker.derived_tof_ok),
  .range_u_any    (u_walker.range_u[10]),
  .range_v_any    (u_walker.range_v[10]),
  .next_valid     (u_walker.next_valid),
  .next_axis      (u_walker.next_axis),
  .current_valid  (u_walker.current_valid),
  .current_tag    (u_walker.current_tag),
  .current_axis   (u_walker.current_axis),
  .current_plane  (u_walker.current_plane),
  .emit           (u_walker.emit),
  .word_mask      (u_walker.word_mask),
  .word_row       (u_walker.word_row),
  .credit_free    (u_walker.credit_free),
  .walker_active  (walker_active),
  .slot_valid     (slot_valid),
  .queue_write    (queue_write),
  .occupied       (u_queues.occupied),
  .write_select   (u_queues.write_select),
  .read_select    (u_queues.read_select),
  .available      (available),
  .issue          (issue),
  .head_tag_row   (head[89:80]),
  .head_mask      (head[63:60]),
  .tag_busy       (tag_busy),
  .result_full    (result_full)
);

bind torp_cluster_tb lane_losses_monitor u_lane_losses ();
