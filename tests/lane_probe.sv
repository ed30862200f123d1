// ----------------------------------------------------------------------
// lane_probe.sv    Per-tile word tracking and cycle classes
// ----------------------------------------------------------------------

module lane_probe #(
  parameter int ENTRIES = 18
) (
  input  logic                    clk_core,
  input  logic                    reset_n,
  input  logic                    back,

  // Setup
  input  logic [127:0]            desc,
  input  logic                    desc_full,
  input  logic [3:0]              setup_state,

  // Plane generator and word iterator
  input  logic                    tube_take,
  input  logic [1:0]              tube_tag,
  input  logic [1:0]              tube_axis,
  input  logic                    tube_empty,
  input  logic [2:0]              plane_state,
  input  logic [1:0]              plane_tag,
  input  logic [1:0]              plane_axis,
  input  logic [4:0]              derived_plane,
  input  logic                    derived_tof_ok,
  input  logic                    range_u_any,
  input  logic                    range_v_any,
  input  logic                    next_valid,
  input  logic [1:0]              next_axis,
  input  logic                    current_valid,
  input  logic [1:0]              current_tag,
  input  logic [1:0]              current_axis,
  input  logic [4:0]              current_plane,
  input  logic                    emit,
  input  logic [3:0]              word_mask,
  input  logic [7:0]              word_row,
  input  logic                    credit_free,
  input  logic                    walker_active,

  // Slot stage and pool
  input  logic                    slot_valid,
  input  logic                    queue_write,
  input  logic [ENTRIES-1:0]      occupied,
  input  logic [ENTRIES-1:0]      write_select,
  input  logic [ENTRIES-1:0]      read_select,
  input  logic                    available,
  input  logic                    issue,
  input  logic [9:0]              head_tag_row,
  input  logic [3:0]              head_mask,

  // Completion
  input  logic [3:0]              tag_busy,
  input  logic                    result_full
);

  import lane_losses_pkg::*;

  localparam logic [2:0] PLANE_IDLE  = 3'd0;
  localparam logic [2:0] PLANE_RANGE = 3'd2;
  localparam logic [3:0] SETUP_IDLE  = 4'd0;

  // ----------------------------------------------------------------------
  // Plane causes of every tag
  // ----------------------------------------------------------------------

  // Planes that the generator never derives lie beyond the line's ends
  slot_class_t plane_cause [4][32];
  logic [1:0]  axis_of_tag [4];
  int          serial_of_tag [4];
  int          tubes_taken;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      tubes_taken <= 0;
    end else begin
      if (tube_take) begin
        for (int p = 0; p < 32; p++) plane_cause[tube_tag][p] <= SLOT_END;
        axis_of_tag[tube_tag]   <= tube_axis;
        serial_of_tag[tube_tag] <= tubes_taken;
        tubes_taken             <= tubes_taken + 1;
      end
      if (plane_state == PLANE_RANGE) begin
        plane_cause[plane_tag][derived_plane] <= !derived_tof_ok ? SLOT_TOF :
                                                 !(range_u_any && range_v_any) ? SLOT_LATERAL : SLOT_INSIDE;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Word classes at emission
  // ----------------------------------------------------------------------

  word_t emitted;

  always_comb begin
    emitted.tag    = current_tag;
    emitted.row    = word_row;
    emitted.axis   = current_axis;
    emitted.mask   = word_mask;
    emitted.serial = serial_of_tag[current_tag];
    for (int s = 0; s < 4; s++) begin
      if (current_axis != AXIS_X) begin
        emitted.slot[s] = word_mask[s] ? SLOT_INSIDE : SLOT_LATERAL;
      end else begin
        emitted.slot[s] = plane_cause[current_tag][{current_plane[2:0], 2'(s)}];
        if (emitted.slot[s] == SLOT_INSIDE && !word_mask[s]) emitted.slot[s] = SLOT_LATERAL;
      end
    end
  end

  // A slot inside the window must lie on a plane that the generator passed
  always_ff @(posedge clk_core) begin
    if (reset_n && emit && current_axis == AXIS_X) begin
      for (int s = 0; s < 4; s++) begin
        if (word_mask[s] && plane_cause[current_tag][{current_plane[2:0], 2'(s)}] != SLOT_INSIDE)
          $fatal(1, "LANE LOSSES FAIL: slot %0d of an x-major word in the window on a plane outside it", s);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Shadow of the slot stage and pool
  // ----------------------------------------------------------------------

  // The pool takes a forward word from the slot stage and the lanes form
  // its weights after the issue, so the shadow holds nothing between the
  // two. A word written at one edge can leave at the next at the
  // earliest, which the shadow's registered pool enforces.
  word_t slot_word;
  word_t pool_word [ENTRIES];
  word_t popped;
  int    pop_index;
  int    write_index;

  always_ff @(posedge clk_core) begin
    if (emit) slot_word <= emitted;
  end

  always_comb begin
    pop_index   = -1;
    write_index = -1;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (read_select[e]) pop_index = e;
      if (write_select[e]) write_index = e;
    end
    popped = (pop_index >= 0) ? pool_word[pop_index] : '0;
  end

  always_ff @(posedge clk_core) begin
    if (reset_n && queue_write && !back) begin
      if (write_index < 0) $fatal(1, "LANE LOSSES FAIL: pool write with no free entry");
      pool_word[write_index] <= slot_word;
    end
    if (reset_n && issue && !back) begin
      if (pop_index < 0 || {popped.tag, popped.row, popped.mask} != {head_tag_row, head_mask})
        $fatal(1, "LANE LOSSES FAIL: shadow word %0d:%02h mask %b differs from the issued word %0d:%02h mask %b",
               popped.tag, popped.row, popped.mask, head_tag_row[9:8], head_tag_row[7:0], head_mask);
    end
  end

  // ----------------------------------------------------------------------
  // Oldest tube in the pool and in flight
  // ----------------------------------------------------------------------

  logic [1:0] pool_axis;
  logic [1:0] flight_axis;
  logic       in_flight;

  always_comb begin
    int oldest;
    oldest    = -1;
    pool_axis = AXIS_NONE;
    for (int e = 0; e < ENTRIES; e++) begin
      if (occupied[e] && (oldest < 0 || pool_word[e].serial < oldest)) begin
        oldest    = pool_word[e].serial;
        pool_axis = pool_word[e].axis;
      end
    end
    in_flight   = slot_valid;
    flight_axis = slot_valid ? slot_word.axis : AXIS_NONE;
  end

  // ----------------------------------------------------------------------
  // Cycle classes
  // ----------------------------------------------------------------------

  // The monitor samples these on the ungated clock and adds the gate's
  // enable, since a word leaves only at an edge that passes the gate.
  // Each class has its own condition, so that the monitor can see two
  // classes claim one cycle or none claim it.
  logic       pool_busy;
  logic       planes_busy;
  logic       setup_busy;
  logic       setup_quiet;
  logic [1:0] setup_axis;

  always_comb begin
    logic [11:0] magnitude [3];
    for (int a = 0; a < 3; a++) begin
      logic signed [12:0] difference;
      difference   = 13'($signed(desc[35 - 12 * a -: 12])) - 13'($signed(desc[71 - 12 * a -: 12]));
      magnitude[a] = difference[12] ? 12'(-difference) : difference[11:0];
    end
    if (magnitude[0] >= magnitude[1] && magnitude[0] >= magnitude[2]) setup_axis = AXIS_X;
    else if (magnitude[1] >= magnitude[2]) setup_axis = AXIS_Y;
    else setup_axis = AXIS_Z;

    pool_busy   = occupied != '0;
    planes_busy = plane_state != PLANE_IDLE || next_valid;
    setup_busy  = desc_full || setup_state != SETUP_IDLE;
    setup_quiet = !desc_full && setup_state == SETUP_IDLE;
  end

  logic [CLASSES-1:0]      cause;
  logic [CLASSES-1:0][1:0] cause_axis;

  always_comb begin
    cause                     = '0;
    cause[CLASS_HELD]         = available && !issue;
    cause[CLASS_OTHER_BANK]   = pool_busy && !available;
    cause[CLASS_SLOT_STAGE]   = !pool_busy && in_flight;
    cause[CLASS_WALKER]       = !pool_busy && !in_flight && current_valid;
    cause[CLASS_PLANES]       = !pool_busy && !in_flight && !current_valid && planes_busy;
    cause[CLASS_SETUP]        = !pool_busy && !in_flight && !current_valid && !planes_busy && setup_busy;
    cause[CLASS_RESULT]       = !pool_busy && !in_flight && !walker_active && setup_quiet &&
                                (tag_busy != '0 || result_full);
    cause[CLASS_IDLE]         = !pool_busy && !in_flight && !walker_active && setup_quiet &&
                                tag_busy == '0 && !result_full;
    cause[CLASS_SENT]         = issue;

    for (int c = 0; c < CLASSES; c++) cause_axis[c] = AXIS_NONE;
    cause_axis[CLASS_SENT]       = popped.axis;
    cause_axis[CLASS_HELD]       = pool_axis;
    cause_axis[CLASS_OTHER_BANK] = pool_axis;
    cause_axis[CLASS_SLOT_STAGE] = flight_axis;
    cause_axis[CLASS_WALKER]     = current_axis;
    cause_axis[CLASS_PLANES]     = (plane_state != PLANE_IDLE) ? plane_axis : next_axis;
    cause_axis[CLASS_SETUP]      = setup_axis;
  end

  probe_view_t view;

  always_comb begin
    view.cause      = cause;
    view.cause_axis = cause_axis;
    view.slot       = popped.slot;
    view.take       = tube_take;
    view.take_axis  = tube_axis;
    view.take_empty = tube_empty;
    view.pool_full  = !credit_free;
  end

endmodule
