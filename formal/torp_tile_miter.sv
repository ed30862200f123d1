// ----------------------------------------------------------------------
// torp_tile_miter.sv    Projector tile against a mutant of it
// ----------------------------------------------------------------------

module torp_tile_miter
  import torp_pkg::*;
#(
  parameter int MUTANT = 0
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         evt_valid,
  input  logic [127:0] evt_data,
  input  logic [2:0]   bank_slot,
  input  logic         bank_grant,
  input  logic [63:0]  bank_rd_data,
  input  logic         fwd_ready,
  input  logic         tbl_we,
  input  logic [7:0]   tbl_addr,
  input  logic [15:0]  tbl_wdata,
  input  logic         scan_en,
  input  logic [3:0]   scan_in
);

  localparam int OUTPUT_BITS = 1 + 1 + 8 + 128 + 1 + 64 + 1 + 4;

  // ====================================================================
  // Released tile and mutant
  // ====================================================================

  logic [OUTPUT_BITS-1:0] gold_outputs;
  logic [OUTPUT_BITS-1:0] gate_outputs;

  torp_tile u_gold (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .evt_valid    (evt_valid),
    .evt_ready    (gold_outputs[0]),
    .evt_data     (evt_data),
    .bank_valid   (gold_outputs[1]),
    .bank_row     (gold_outputs[9:2]),
    .bank_data    (gold_outputs[137:10]),
    .bank_slot    (bank_slot),
    .bank_grant   (bank_grant),
    .bank_rd_data (bank_rd_data),
    .fwd_valid    (gold_outputs[138]),
    .fwd_ready    (fwd_ready),
    .fwd_data     (gold_outputs[202:139]),
    .tbl_we       (tbl_we),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .busy         (gold_outputs[203]),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (gold_outputs[207:204])
  );

  torp_tile_mutant u_gate (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .evt_valid    (evt_valid),
    .evt_ready    (gate_outputs[0]),
    .evt_data     (evt_data),
    .bank_valid   (gate_outputs[1]),
    .bank_row     (gate_outputs[9:2]),
    .bank_data    (gate_outputs[137:10]),
    .bank_slot    (bank_slot),
    .bank_grant   (bank_grant),
    .bank_rd_data (bank_rd_data),
    .fwd_valid    (gate_outputs[138]),
    .fwd_ready    (fwd_ready),
    .fwd_data     (gate_outputs[202:139]),
    .tbl_we       (tbl_we),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .busy         (gate_outputs[203]),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (gate_outputs[207:204])
  );

  // ====================================================================
  // Start, inputs and outputs
  // ====================================================================

  // Both tiles start from one power-up state (pair_registers) in reset.
  // The core reset holds the tile clock open for TILE_RESET_HOLD cycles,
  // so the tile's own reset register is already low in the first cycle.
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk_core) begin
    if (age != 2'd3) age <= age + 2'd1;
  end

  always_comb begin
    if (age == 2'd0) assume (!rst_core_n && !u_gold.reset_n);
    if (age == 2'd1) assert (!u_gold.reset_n);
  end

  // Event port rule of the tile handshakes: valid only when the ready
  // last sampled is high and no event was sent in the two cycles before
  logic ready_before = 1'b0;
  logic valid_before = 1'b0;
  logic valid_earlier = 1'b0;

  always_ff @(posedge clk_core) begin
    ready_before  <= gold_outputs[0];
    valid_before  <= evt_valid;
    valid_earlier <= valid_before;
  end

  always_comb begin
    if (evt_valid) assume (ready_before && !valid_before && !valid_earlier);
  end

  // Every output in every cycle
  always_comb begin
    assert (gate_outputs == gold_outputs);
  end

  // ====================================================================
  // Setup invariants
  // ====================================================================

  logic armed;

  assign armed = age != 2'd0;

  localparam logic [3:0] STATE_IDLE       = 4'd0;
  localparam logic [3:0] STATE_DIFFERENCE = 4'd1;
  localparam logic [3:0] STATE_AXIS       = 4'd2;
  localparam logic [3:0] STATE_EXTENT     = 4'd3;
  localparam logic [3:0] STATE_RANGE      = 4'd4;
  localparam logic [3:0] STATE_CHECK      = 4'd5;
  localparam logic [3:0] STATE_DIVIDE     = 4'd6;
  localparam logic [3:0] STATE_SQUARE     = 4'd7;
  localparam logic [3:0] STATE_RADICAND   = 4'd8;
  localparam logic [3:0] STATE_ROOT       = 4'd9;
  localparam logic [3:0] STATE_SCALE      = 4'd10;
  localparam logic [3:0] STATE_START      = 4'd11;
  localparam logic [3:0] STATE_FINAL      = 4'd12;
  localparam logic [3:0] STATE_READY      = 4'd13;

  logic [3:0] state;
  logic [3:0] step;

  assign state = 4'(u_gold.u_setup.state);
  assign step  = u_gold.u_setup.step;

  // Descriptor port
  // The port register holds the descriptor from its arrival until the
  // walker takes the tube, and ready stays low meanwhile, so no event
  // can overwrite it while setup reads it.
  always_comb begin
    if (armed) begin
      assert (!(u_gold.desc_full && u_gold.evt_ready_q));
      assert (!(u_gold.desc_full && ready_before) || valid_before);
      if (state >= STATE_DIFFERENCE && state <= STATE_READY) begin
        assert (u_gold.desc_full && !ready_before);
      end
    end
  end

  // Mutants 3 and 30 leave a quotient bit set from the tube before into
  // the first divider step, where the quotient is still zero. The square
  // then differs by one, and the difference is shifted up two bits a step
  // until it leaves the 25-bit register at the square step. A reset in
  // the middle of the divider leaves the squares apart until the check
  // step clears them.
  if (MUTANT == 3 || MUTANT == 30) begin : g_divider
    logic        gold_bit;
    logic        gate_bit;
    logic [24:0] gold_square;
    logic [24:0] gate_square;
    logic [24:0] difference;
    logic        first_step;
    logic        later_step;

    if (MUTANT == 3) begin : g_v
      assign gold_bit    = u_gold.u_setup.quotient_bit_v;
      assign gate_bit    = u_gate.u_setup.quotient_bit_v;
      assign gold_square = u_gold.u_setup.square_v;
      assign gate_square = u_gate.u_setup.square_v;
    end else begin : g_u
      assign gold_bit    = u_gold.u_setup.quotient_bit_u;
      assign gate_bit    = u_gate.u_setup.quotient_bit_u;
      assign gold_square = u_gold.u_setup.square_u;
      assign gate_square = u_gate.u_setup.square_u;
    end

    assign difference = gate_square - gold_square;
    assign first_step = state == STATE_DIVIDE && step == 4'd12;
    assign later_step = (state == STATE_DIVIDE && step != 4'd12) || state == STATE_SQUARE;

    always_comb begin
      if (armed) begin
        assert (state != STATE_DIVIDE || step <= 4'd12);
        assert (!first_step || (!gold_bit && gate_square == gold_square));
        assert (!later_step || gate_bit == gold_bit);
        assert (state <= STATE_CHECK || later_step || gate_square == gold_square);
        if (state == STATE_DIVIDE && step != 4'd12) begin
          assert (difference == '0 || difference == 25'(1) << (2 * (11 - step)));
        end
        if (state == STATE_SQUARE) begin
          assert (difference == '0 || difference == 25'(1) << 24);
        end
      end
    end
  end

  // Mutant 93 loads the major end point in every cycle from the
  // descriptor and the axis magnitudes, which hold still from the axis
  // step until the tube is taken
  if (MUTANT == 93) begin : g_end_point
    logic signed [11:0] end_point;

    assign end_point = u_gold.u_setup.x_major ? u_gold.u_setup.point1[0]
                     : (u_gold.u_setup.y_major ? u_gold.u_setup.point1[1] : u_gold.u_setup.point1[2]);

    always_comb begin
      if (armed && state >= STATE_EXTENT && state <= STATE_READY) begin
        assert (u_gate.u_setup.end_m == u_gold.u_setup.end_m);
        assert (u_gold.u_setup.end_m == end_point);
      end
    end
  end

  // Mutant 95 loads the empty flag in every cycle, from registers that
  // hold still from the range step until the tube is taken
  if (MUTANT == 95) begin : g_empty
    logic empty;

    assign empty = u_gold.u_setup.major == '0 || u_gold.u_setup.first_raw > u_gold.u_setup.plane_max
                || u_gold.u_setup.last_raw < 0 || u_gold.u_setup.first_raw > u_gold.u_setup.last_raw;

    always_comb begin
      if (armed && state >= STATE_CHECK && state <= STATE_READY) begin
        assert (u_gate.u_setup.empty == u_gold.u_setup.empty);
        assert (u_gold.u_setup.empty == empty);
      end
    end
  end

  // Mutant 96 loads offset v in every cycle but the final one. Its terms
  // hold still once the offset multiplier is done, which is within the
  // root steps, so the value that the walker takes is the same. An empty
  // tube skips the final step, and the walker then takes a different
  // offset, which it never uses before the next tube replaces it.
  if (MUTANT == 96) begin : g_offset
    localparam logic [2:0] PLANE_IDLE = 3'd0;
    localparam logic [2:0] PLANE_END  = 3'd6;

    logic signed [26:0] offset;
    logic [2:0]         remaining;
    logic [2:0]         plane_state;

    assign offset      = (27'(u_gold.u_setup.start_v) <<< 12) + u_gold.u_setup.cross_v
                       + ((u_gold.u_setup.axis == 2'd2) ? 27'sh3E_0000 : 27'sh0E_0000);
    assign remaining   = u_gold.u_setup.u_offset_multiplier_v.remaining;
    assign plane_state = 3'(u_gold.u_walker.plane_state);

    always_comb begin
      if (armed) begin
        assert (state != STATE_RADICAND || remaining == 3'd6);
        assert (state != STATE_ROOT || (step <= 4'd12 && (remaining == '0 || 5'(remaining) + 5'd7 <= 5'(step))));
        assert (state == STATE_RADICAND || state == STATE_ROOT || remaining == '0);
        assert (state < STATE_DIVIDE || state > STATE_FINAL || !u_gold.u_setup.empty);
        if (state == STATE_FINAL) begin
          assert (u_gate.u_setup.tube_offset_v == offset);
        end
        if (state == STATE_READY && !u_gold.u_setup.empty) begin
          assert (u_gate.u_setup.tube_offset_v == u_gold.u_setup.tube_offset_v);
          assert (u_gold.u_setup.tube_offset_v == offset);
        end
        if (plane_state != PLANE_IDLE && plane_state != PLANE_END) begin
          assert (u_gate.u_walker.offset_v == u_gold.u_walker.offset_v);
        end
      end
    end
  end

  // Mutant 101 loads the y magnitude while setup is idle instead of in the
  // difference step. The descriptor is the same in the last idle cycle
  // and in the difference step.
  if (MUTANT == 101) begin : g_magnitude
    logic signed [12:0] difference;
    logic [11:0]        magnitude;

    assign difference = u_gold.u_setup.difference[1];
    assign magnitude  = difference[12] ? 12'(-difference) : difference[11:0];

    always_comb begin
      if (armed) begin
        assert (u_gate.u_setup.magnitude[0] == u_gold.u_setup.magnitude[0]);
        assert (u_gate.u_setup.magnitude[2] == u_gold.u_setup.magnitude[2]);
        if (state == STATE_DIFFERENCE) begin
          assert (u_gate.u_setup.magnitude[1] == magnitude);
        end
        if (state >= STATE_AXIS && state <= STATE_READY) begin
          assert (u_gate.u_setup.magnitude[1] == u_gold.u_setup.magnitude[1]);
        end
      end
    end
  end

endmodule
