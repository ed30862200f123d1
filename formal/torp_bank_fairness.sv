// ----------------------------------------------------------------------
// torp_bank_fairness.sv    Two-rotation grant bound of one bank
// ----------------------------------------------------------------------

module torp_bank_fairness
  import torp_pkg::*;
#(
  parameter int BANK = 0
)
(
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         forward_mode,
  input  logic         back_mode,
  input  logic         tiles_busy,

  // Crossbar
  input  logic [TILES-1:0] tile_valid,
  input  logic         request_valid,
  input  logic [7:0]   request_row,
  input  logic [79:0]  request_data,

  // Image port
  input  logic         load_enable,
  input  logic [7:0]   load_row,
  input  logic [63:0]  load_data,
  input  logic         unload_read,
  input  logic         unload_high,
  input  logic [7:0]   unload_read_row,
  input  logic         unload_zero,
  input  logic [7:0]   unload_zero_row,

  // BIST and clear
  input  logic         bist_image_active,
  input  logic         bist_acc_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_row,
  input  logic         bist_value,
  input  logic         bist_compare,
  input  logic         bist_expect,
  input  logic         bist_clear,

  input  logic         overflow_clear
);

  localparam int ROTATION      = 8;
  localparam int WAIT_LIMIT    = 2 * ROTATION;
  localparam int SLOT_ADVANCE  = 4;

  // ====================================================================
  // Bank under test
  // ====================================================================

  logic [2:0]   request_select;
  logic [2:0]   rotate_select;
  logic         grant;
  logic [63:0]  image_read_data;
  logic [127:0] unload_low_data;
  logic [127:0] unload_high_data;
  logic         bist_image_fail;
  logic         bist_acc_fail;
  logic         overflow;
  logic         idle;
  logic         merge_bit;
  logic         writeback_bit;

  // Scan shift is a test mode of its own, in which no grant is used. The
  // spine clock runs throughout the grant window, so it is clk_core here,
  // and the tiles' valid bits, which only set the SRAM clock's access
  // flag, are left free.
  torp_bank u_bank (
    .clk_core          (clk_core),
    .spine_clk         (clk_core),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .forward_mode      (forward_mode),
    .back_mode         (back_mode),
    .tiles_busy        (tiles_busy),
    .tile_valid        (tile_valid),
    .request_select    (request_select),
    .rotate_select     (rotate_select),
    .request_valid     (request_valid),
    .request_row       (request_row),
    .request_data      (request_data),
    .grant             (grant),
    .image_read_data   (image_read_data),
    .load_enable       (load_enable),
    .load_row          (load_row),
    .load_data         (load_data),
    .unload_read       (unload_read),
    .unload_high       (unload_high),
    .unload_read_row   (unload_read_row),
    .unload_zero       (unload_zero),
    .unload_zero_row   (unload_zero_row),
    .bist_image_active (bist_image_active),
    .bist_acc_active   (bist_acc_active),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_row          (bist_row),
    .bist_value        (bist_value),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_image_fail   (bist_image_fail),
    .bist_acc_fail     (bist_acc_fail),
    .overflow_clear    (overflow_clear),
    .overflow          (overflow),
    .idle              (idle),
    .merge_bit         (merge_bit),
    .writeback_bit     (writeback_bit)
  );

  // ====================================================================
  // Start from reset
  // ====================================================================

  // The power-up state of the bank is left free and the first cycle is a
  // reset cycle. Reset may come again at any time.
  logic started = 1'b0;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // ====================================================================
  // Grant window
  // ====================================================================

  // Grants are given in back-projection mode while a tile is busy, and a
  // tile with a contribution queued is busy, so that window stays open
  // for as long as any tile waits. The mode and busy inputs come across
  // the spine, and a decision counts only once both have been high for
  // the cycle before it as well, to leave the bank a register on them.
  logic window_now;
  logic window_before;
  logic window;

  assign window_now = rst_n & back_mode & tiles_busy;

  always_ff @(posedge clk_core) begin
    window_before <= window_now;
  end

  assign window = window_now & window_before;

  // ====================================================================
  // Slot of each decision
  // ====================================================================

  // A grant decided in cycle d is for the word that the bank takes in
  // cycle d+4 and looks up in cycle d+5. request_select names the tile
  // whose word the bank takes and steps down by one tile a cycle, so the
  // decision is for the tile that it names four cycles on.
  logic [2:0] decision_tile;

  assign decision_tile = request_select - 3'(SLOT_ADVANCE);

  logic [2:0] select_before;
  logic       select_checked = 1'b0;
  logic       reset_before   = 1'b0;

  always_ff @(posedge clk_core) begin
    select_before  <= request_select;
    select_checked <= rst_n;
    reset_before   <= !rst_n;
  end

  // The bank is elaborated apart from this wrapper, so its slot counter
  // must show the bank that the proof names
  always_comb begin
    if (started && reset_before) begin
      assert (request_select == 3'(BANK));
    end
  end

  // Every tile owns the bank once a rotation
  always_comb begin
    if (rst_n && select_checked) begin
      assert (request_select == select_before - 3'd1);
    end
  end

  // ====================================================================
  // Wait of each tile
  // ====================================================================

  // A tile waits from its first refused slot until its next granted one.
  // The bank decides every slot without knowing whether the tile has a
  // contribution queued, so the bound holds for the tiles that do.
  logic [TILES-1:0]      waiting = '0;
  logic [TILES-1:0][4:0] waited  = '0;

  always_ff @(posedge clk_core) begin
    for (int t = 0; t < TILES; t++) begin
      if (!window) begin
        waiting[t] <= 1'b0;
        waited[t]  <= 5'd0;
      end else if (decision_tile == 3'(t) && grant) begin
        waiting[t] <= 1'b0;
        waited[t]  <= 5'd0;
      end else if (decision_tile == 3'(t) && !waiting[t]) begin
        waiting[t] <= 1'b1;
        waited[t]  <= 5'd1;
      end else if (waiting[t] && waited[t] != 5'd31) begin
        waited[t]  <= waited[t] + 5'd1;
      end
    end
  end

  // No tile waits more than two rotations for a grant
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      assert (waited[t] <= 5'(WAIT_LIMIT));
    end
  end

  // The bank does grant, so the bound is not met by a bank that never
  // refuses or never decides
  always_comb begin
    cover (window && grant);
    cover (window && !grant);
  end

  for (genvar t = 0; t < TILES; t++) begin : g_cover
    always_comb begin
      cover (waited[t] == 5'(WAIT_LIMIT));
    end
  end

endmodule
