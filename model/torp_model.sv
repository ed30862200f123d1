// ----------------------------------------------------------------------
// torp_model.sv    Transaction-level reference model of the cluster
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package torp_model;

  // ====================================================================
  // Sizes and codes
  // ====================================================================

  localparam int          SLAB_X      = 32;
  localparam int          SLAB_Y      = 32;
  localparam int          SLAB_Z      = 8;
  localparam int          VOXELS      = SLAB_X * SLAB_Y * SLAB_Z;
  localparam int          WORDS       = VOXELS / 4;
  localparam int          TILES       = 8;
  localparam int          BANKS       = 8;
  localparam int          LOAD_BEATS  = 512;
  localparam int          UNLOAD_BEATS = 1024;
  localparam longint      SUM_MAX     = 64'h0000_0000_FFFF_FFFF;

  localparam int unsigned MODE_IDLE    = 0;
  localparam int unsigned MODE_LOAD    = 1;
  localparam int unsigned MODE_FORWARD = 2;
  localparam int unsigned MODE_BACK    = 3;
  localparam int unsigned MODE_UNLOAD  = 4;

  localparam int unsigned R_RESET     = 24;
  localparam int unsigned BW_RESET    = 'h100;
  localparam int unsigned TS_RESET    = 'h100;
  localparam int unsigned ID_VALUE    = 32'h544F_5250;

  // Register map
  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_MODE          = 16'h0004;
  localparam logic [15:0] ADDR_STATUS        = 16'h0008;
  localparam logic [15:0] ADDR_TILE_ENABLE   = 16'h000C;
  localparam logic [15:0] ADDR_R_CODE        = 16'h0010;
  localparam logic [15:0] ADDR_TOF_BIN_WIDTH = 16'h0014;
  localparam logic [15:0] ADDR_TOF_SCALE     = 16'h0018;
  localparam logic [15:0] ADDR_EVENT_COUNT   = 16'h0020;
  localparam logic [15:0] ADDR_RESULT_COUNT  = 16'h0024;
  localparam logic [15:0] ADDR_BUSY_CYCLES   = 16'h0028;
  localparam logic [15:0] ADDR_TILE_STATUS   = 16'h002C;
  localparam logic [15:0] ADDR_OVERFLOW      = 16'h0030;
  localparam logic [15:0] ADDR_BIST_STATUS   = 16'h0034;
  localparam logic [15:0] ADDR_TABLE_BASE    = 16'h1000;
  localparam logic [15:0] ADDR_TABLE_ALL     = 16'h1800;

  // Statistics registers of release 1.4
  localparam logic [15:0] ADDR_MERGE_COUNT     = 16'h0100;
  localparam logic [15:0] ADDR_WRITEBACK_COUNT = 16'h0104;
  localparam logic [15:0] ADDR_STATS_CLEAR     = 16'h0108;

  // Tile table port
  localparam int          TABLE_K     = 'h00;
  localparam int          TABLE_G     = 'h20;

  // ====================================================================
  // Event descriptor
  // ====================================================================

  typedef struct packed {
    logic [31:0] id;
    logic [15:0] ratio;
    logic [7:0]  bin;
    logic [11:0] x0;
    logic [11:0] y0;
    logic [11:0] z0;
    logic [11:0] x1;
    logic [11:0] y1;
    logic [11:0] z1;
  } descriptor_t;

  function automatic descriptor_t make_descriptor(int unsigned id, int unsigned ratio, int bin,
                                                  int x0, int y0, int z0, int x1, int y1, int z1);
    descriptor_t d;
    d.id    = id;
    d.ratio = ratio[15:0];
    d.bin   = bin[7:0];
    d.x0    = x0[11:0];
    d.y0    = y0[11:0];
    d.z0    = z0[11:0];
    d.x1    = x1[11:0];
    d.y1    = y1[11:0];
    d.z1    = z1[11:0];
    return d;
  endfunction

  // ====================================================================
  // Integer helpers
  // ====================================================================

  function automatic longint sign_of(longint a);
    if (a > 0) return 1;
    if (a < 0) return -1;
    return 0;
  endfunction

  function automatic longint magnitude(longint a);
    return (a < 0) ? -a : a;
  endfunction

  // Floor of the square root, by bisection so that no real arithmetic enters
  function automatic longint isqrt(longint n);
    longint low;
    longint high;
    longint middle;
    low  = 0;
    high = 1 << 16;
    while (high * high <= n) high = high * 2;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      if (middle * middle <= n) low = middle;
      else high = middle;
    end
    return low;
  endfunction

  function automatic int voxel_index(int x, int y, int z);
    return x + SLAB_X * y + SLAB_X * SLAB_Y * z;
  endfunction

  function automatic int bank_of(int x, int y, int z);
    return ((x / 4) + y + z) % BANKS;
  endfunction

  // ====================================================================
  // Projection configuration (tables and window settings of one tile)
  // ====================================================================

  class torp_config;
    int unsigned kernel [32];
    int unsigned tof [32];
    int unsigned r_code;
    int unsigned bin_width;
    int unsigned tof_scale;

    function new();
      foreach (kernel[a]) kernel[a] = 0;
      foreach (tof[a]) tof[a] = 0;
      r_code    = R_RESET;
      bin_width = BW_RESET;
      tof_scale = TS_RESET;
    endfunction

    function torp_config copy();
      torp_config c = new();
      c.kernel    = kernel;
      c.tof       = tof;
      c.r_code    = r_code;
      c.bin_width = bin_width;
      c.tof_scale = tof_scale;
      return c;
    endfunction

    function bit same_as(torp_config other);
      if (other.r_code != r_code || other.bin_width != bin_width || other.tof_scale != tof_scale)
        return 0;
      foreach (kernel[a]) if (other.kernel[a] != kernel[a] || other.tof[a] != tof[a]) return 0;
      return 1;
    endfunction
  endclass

  // ====================================================================
  // Tube of one event
  // ====================================================================

  // Every voxel inside both windows of a walked plane, with its weight.
  // words counts the storage words holding at least one such voxel.
  // The tile sends each of these words to its bank as one contribution
  // of four slots, also where the slot values are zero, so word lists
  // them and words is also the event's count of word contributions.
  class torp_tube;
    int          voxel [$];
    int unsigned weight [$];
    int          major_axis;
    int          words;
    int          word [$];

    function int window_voxels();
      return voxel.size();
    endfunction
  endclass

  // ====================================================================
  // Cluster state
  // ====================================================================

  class torp_cluster_model;

    // Storage
    int unsigned image [VOXELS];
    longint      sum [VOXELS];
    bit [7:0]    overflow;

    // Configuration, one set of tables per tile
    torp_config  tile_config [TILES];
    int unsigned mode;
    int unsigned tile_enable;

    // Counters
    int unsigned event_count;
    int unsigned result_count;

    // Word contributions of the back-projection events taken since the
    // last core reset or statistics clear. After a reset, or a clear
    // made while drained, MERGE_COUNT plus WRITEBACK_COUNT equals it at
    // the next drain.
    longint      contributions;

    // BIST outcome as seen through BIST_STATUS
    bit          bist_done;

    // Loop bounds kept as variables so that the simulator does not unroll them
    int          extent_x;
    int          extent_y;
    int          extent_z;
    int          plane_limit;

    function new();
      extent_x     = SLAB_X;
      extent_y     = SLAB_Y;
      extent_z     = SLAB_Z;
      plane_limit  = 32;
      foreach (tile_config[t]) tile_config[t] = new();
      foreach (image[i]) image[i] = 0;
      foreach (sum[i]) sum[i] = 0;
      overflow     = 0;
      mode         = MODE_IDLE;
      tile_enable  = 'hFF;
      event_count  = 0;
      result_count = 0;
      contributions = 0;
      bist_done    = 0;
    endfunction

    function void fill_image(int unsigned value);
      foreach (image[i]) image[i] = value & 'hFFFF;
    endfunction

    // Core reset: tables and image stay, everything else returns to reset
    function void core_reset();
      foreach (tile_config[t]) begin
        tile_config[t].r_code    = R_RESET;
        tile_config[t].bin_width = BW_RESET;
        tile_config[t].tof_scale = TS_RESET;
      end
      foreach (sum[i]) sum[i] = 0;
      overflow     = 0;
      mode         = MODE_IDLE;
      tile_enable  = 'hFF;
      event_count  = 0;
      result_count = 0;
      contributions = 0;
      bist_done    = 0;
    endfunction

    // March C- leaves every macro at zero
    function void bist_run();
      foreach (image[i]) image[i] = 0;
      foreach (sum[i]) sum[i] = 0;
      bist_done = 1;
    endfunction

    function bit tables_uniform();
      for (int t = 1; t < TILES; t++) if (!tile_config[t].same_as(tile_config[0])) return 0;
      return 1;
    endfunction

    // ------------------------------------------------------------------
    // Projection
    // ------------------------------------------------------------------

    // Brute force over every voxel of the slab, straight from the formulas
    function torp_tube project(descriptor_t d, torp_config c);
      torp_tube  tube = new();
      longint    p0 [3];
      longint    p1 [3];
      longint    delta [3];
      longint    half [3];
      longint    size [3];
      int        m;
      int        u;
      int        v;
      longint    slope_u;
      longint    slope_v;
      longint    length;
      longint    plane_steps;
      longint    bin;
      longint    bin_offset;
      longint    low;
      longint    high;
      longint    plane_tof [32];
      longint    plane_u [32];
      longint    plane_v [32];
      bit        plane_on [32];
      bit        word_used [WORDS];
      int        index [3];

      p0[0] = longint'($signed(d.x0));
      p0[1] = longint'($signed(d.y0));
      p0[2] = longint'($signed(d.z0));
      p1[0] = longint'($signed(d.x1));
      p1[1] = longint'($signed(d.y1));
      p1[2] = longint'($signed(d.z1));
      half[0] = 16;
      half[1] = 16;
      half[2] = 4;
      size[0] = longint'(SLAB_X);
      size[1] = longint'(SLAB_Y);
      size[2] = longint'(SLAB_Z);
      foreach (delta[a]) delta[a] = p1[a] - p0[a];

      // Major and minor axes
      m = 0;
      if (magnitude(delta[1]) > magnitude(delta[m])) m = 1;
      if (magnitude(delta[2]) > magnitude(delta[m])) m = 2;
      tube.major_axis = m;
      tube.words      = 0;
      if (delta[m] == 0) return tube;
      u = (m == 0) ? 1 : 0;
      v = (m == 2) ? 1 : 2;

      // Slopes, length per plane and TOF terms
      // The slope carries the sign of D_u / D_m, so that U_i follows the line
      // also when P1 lies below P0 along m. The sign of D_u alone would
      // mirror such a line about P0.
      slope_u     = sign_of(delta[u]) * sign_of(delta[m]) * ((magnitude(delta[u]) * 4096) / magnitude(delta[m]));
      slope_v     = sign_of(delta[v]) * sign_of(delta[m]) * ((magnitude(delta[v]) * 4096) / magnitude(delta[m]));
      length      = isqrt(longint'(1 << 24) + slope_u * slope_u + slope_v * slope_v);
      plane_steps = (length * longint'(c.tof_scale)) / 256;
      bin         = longint'($signed(d.bin));
      bin_offset  = sign_of(bin) * ((magnitude(bin) * longint'(c.bin_width) * longint'(c.tof_scale)) / 16);

      // Walked planes inside the TOF window
      low  = (p0[m] < p1[m]) ? p0[m] : p1[m];
      high = (p0[m] < p1[m]) ? p1[m] : p0[m];
      for (int i = 0; i < plane_limit; i++) begin
        longint centre;
        longint tof_position;
        plane_on[i] = 0;
        plane_tof[i] = 0;
        plane_u[i] = 0;
        plane_v[i] = 0;
        if (longint'(i) >= size[m]) continue;
        centre = (longint'(i) - half[m]) * 64 + 32;
        if (centre < low || centre > high) continue;
        tof_position = sign_of(delta[m]) * (centre * 64 - (p0[m] + p1[m]) * 32) * plane_steps
                       - bin_offset * 4096;
        plane_tof[i] = magnitude(tof_position) / (longint'(1) << 24);
        if (plane_tof[i] >= 32) continue;
        plane_u[i] = p0[u] * 4096 + slope_u * (centre - p0[m]);
        plane_v[i] = p0[v] * 4096 + slope_v * (centre - p0[m]);
        plane_on[i] = 1;
      end

      // Lateral window and weight of every voxel
      foreach (word_used[w]) word_used[w] = 0;
      for (int z = 0; z < extent_z; z++) begin
        for (int y = 0; y < extent_y; y++) begin
          for (int x = 0; x < extent_x; x++) begin
            longint      centre_u;
            longint      centre_v;
            longint      offset_u;
            longint      offset_v;
            int          plane;
            int unsigned ku;
            int unsigned kv;
            longint      w;
            index[0] = x;
            index[1] = y;
            index[2] = z;
            plane = index[m];
            if (!plane_on[plane]) continue;
            centre_u = (longint'(index[u]) - half[u]) * 64 + 32;
            centre_v = (longint'(index[v]) - half[v]) * 64 + 32;
            offset_u = magnitude(centre_u * 4096 - plane_u[plane]) / 32768;
            offset_v = magnitude(centre_v * 4096 - plane_v[plane]) / 32768;
            if (offset_u >= longint'(c.r_code) || offset_v >= longint'(c.r_code)) continue;
            ku = c.kernel[offset_u[4:0]];
            kv = c.kernel[offset_v[4:0]];
            w  = (((longint'(ku) * longint'(kv)) >> 16) * longint'(c.tof[plane_tof[plane][4:0]])) >> 16;
            tube.voxel.push_back(voxel_index(x, y, z));
            tube.weight.push_back(int'(w));
            word_used[voxel_index(x, y, z) / 4] = 1;
          end
        end
      end
      foreach (word_used[w]) begin
        if (word_used[w]) begin
          tube.word.push_back(w);
          tube.words++;
        end
      end
      return tube;
    endfunction

    function longint integral_of(torp_tube tube);
      longint total = 0;
      foreach (tube.voxel[k]) total += longint'(tube.weight[k]) * longint'(image[tube.voxel[k]]);
      total = total >> 8;
      return (total > SUM_MAX) ? SUM_MAX : total;
    endfunction

    function int unsigned forward(descriptor_t d, int tile);
      torp_tube tube = project(d, tile_config[tile]);
      return int'(integral_of(tube));
    endfunction

    function void back_tube(torp_tube tube, int unsigned ratio);
      contributions += longint'(tube.words);
      foreach (tube.voxel[k]) begin
        int     i = tube.voxel[k];
        longint contribution = (longint'(tube.weight[k]) * longint'(ratio)) >> 12;
        longint total = sum[i] + contribution;
        if (total > SUM_MAX) begin
          total = SUM_MAX;
          overflow[bank_of(i % SLAB_X, (i / SLAB_X) % SLAB_Y, i / (SLAB_X * SLAB_Y))] = 1;
        end
        sum[i] = total;
      end
    endfunction

    function void back(descriptor_t d, int tile);
      back_tube(project(d, tile_config[tile]), 32'(d.ratio));
    endfunction

    // Word contributions that the tile sends for one back-projection event
    function int contributions_of(descriptor_t d, int tile);
      return project(d, tile_config[tile]).words;
    endfunction

    // Bank and row of a word index x/4 + 8y + 256z
    function int word_bank(int word);
      return (word % 8 + (word / 8) % SLAB_Y + word / (8 * SLAB_Y)) % BANKS;
    endfunction

    function int word_row(int word);
      return ((word / (8 * SLAB_Y)) << 5) | ((word / 8) % SLAB_Y);
    endfunction

    // ------------------------------------------------------------------
    // Image port
    // ------------------------------------------------------------------

    function void load_beat(int beat, logic [255:0] data);
      for (int n = 0; n < 4; n++) begin
        int word = 4 * beat + n;
        for (int j = 0; j < 4; j++) image[4 * word + j] = 32'(data[64 * n + 16 * j +: 16]);
      end
    endfunction

    function logic [255:0] load_data(int beat);
      logic [255:0] data;
      for (int n = 0; n < 4; n++) begin
        int word = 4 * beat + n;
        for (int j = 0; j < 4; j++) data[64 * n + 16 * j +: 16] = image[4 * word + j][15:0];
      end
      return data;
    endfunction

    // The word index x/4 + 8y + 256z is the voxel index divided by four
    function logic [255:0] unload_beat(int beat);
      logic [255:0] data;
      for (int n = 0; n < 2; n++) begin
        int word = 2 * beat + n;
        for (int j = 0; j < 4; j++) begin
          data[128 * n + 32 * j +: 32] = sum[4 * word + j][31:0];
          sum[4 * word + j] = 0;
        end
      end
      return data;
    endfunction

    function logic [255:0] peek_unload_beat(int beat);
      logic [255:0] data;
      for (int n = 0; n < 2; n++) begin
        int word = 2 * beat + n;
        for (int j = 0; j < 4; j++) data[128 * n + 32 * j +: 32] = sum[4 * word + j][31:0];
      end
      return data;
    endfunction

    // ------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------

    // Table port write through TABLE or TABLE_ALL
    function void table_write(int tile, int address, int unsigned data);
      for (int t = 0; t < TILES; t++) begin
        if (tile >= 0 && t != tile) continue;
        if (address >= TABLE_K && address < TABLE_K + 32) tile_config[t].kernel[address - TABLE_K] = data & 'hFFFF;
        if (address >= TABLE_G && address < TABLE_G + 32) tile_config[t].tof[address - TABLE_G] = data & 'hFFFF;
      end
    endfunction

    // Whether a write is held back until the cluster has drained
    function bit write_drains(logic [15:0] address);
      if (address == ADDR_MODE || address == ADDR_TILE_ENABLE || address == ADDR_R_CODE ||
          address == ADDR_TOF_BIN_WIDTH || address == ADDR_TOF_SCALE)
        return 1;
      if (address >= ADDR_TABLE_BASE && address < ADDR_TABLE_ALL + 'h100) return 1;
      return 0;
    endfunction

    // State after an acknowledged write
    function void register_write(logic [15:0] address, logic [31:0] data);
      case (address)
        ADDR_MODE:          mode        = 32'(data[2:0]);
        ADDR_TILE_ENABLE:   tile_enable = 32'(data[7:0]);
        ADDR_R_CODE:        foreach (tile_config[t]) tile_config[t].r_code    = 32'(data[4:0]);
        ADDR_TOF_BIN_WIDTH: foreach (tile_config[t]) tile_config[t].bin_width = 32'(data[11:0]);
        ADDR_TOF_SCALE:     foreach (tile_config[t]) tile_config[t].tof_scale = 32'(data[11:0]);
        ADDR_OVERFLOW:      overflow = overflow & ~data[7:0];
        ADDR_STATS_CLEAR: begin
          if (data[0]) begin
            event_count   = 0;
            result_count  = 0;
            contributions = 0;
          end
        end
        default: begin
          if (address >= ADDR_TABLE_BASE && address < ADDR_TABLE_ALL)
            table_write(32'(address - ADDR_TABLE_BASE) >> 8, 32'(address[7:0]), data);
          else if (address >= ADDR_TABLE_ALL && address < ADDR_TABLE_ALL + 'h100)
            table_write(-1, 32'(address[7:0]), data);
        end
      endcase
    endfunction

    // Expected read value; bits outside known_bits depend on timing
    function void register_read(logic [15:0] address, output logic [31:0] value,
                                output logic [31:0] known_bits);
      value      = 0;
      known_bits = 32'hFFFF_FFFF;
      case (address)
        ADDR_ID:            value = ID_VALUE;
        ADDR_MODE:          value = mode;
        ADDR_STATUS:        known_bits = 0;
        ADDR_TILE_ENABLE:   value = tile_enable;
        ADDR_R_CODE:        value = tile_config[0].r_code;
        ADDR_TOF_BIN_WIDTH: value = tile_config[0].bin_width;
        ADDR_TOF_SCALE:     value = tile_config[0].tof_scale;
        ADDR_EVENT_COUNT:   value = event_count;
        ADDR_RESULT_COUNT:  value = result_count;
        ADDR_BUSY_CYCLES:   known_bits = 0;
        ADDR_TILE_STATUS:   known_bits = 32'hFF00_0000;
        ADDR_OVERFLOW:      value = 32'(overflow);
        ADDR_BIST_STATUS:   value = bist_done ? 32'h0000_0003 : 32'h0;
        ADDR_MERGE_COUNT,
        ADDR_WRITEBACK_COUNT: known_bits = 0;
        default: begin
          if (address >= ADDR_TABLE_BASE && address < ADDR_TABLE_ALL + 'h100) known_bits = 0;
        end
      endcase
    endfunction

  endclass

endpackage
