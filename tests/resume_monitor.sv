// ----------------------------------------------------------------------
// resume_monitor.sv    Tile clock stop and resume at the gated pins
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module resume_monitor;

  localparam int TILES = 8;
  localparam int STOPPED_CYCLES = 16;

  logic [TILES-1:0] tile_clk;
  logic [TILES-1:0] tile_evt_valid;
  logic [TILES-1:0] tile_evt_ready;

  assign tile_clk       = {torp_cluster_tb.dut.u_tile7.clk_core, torp_cluster_tb.dut.u_tile6.clk_core,
                           torp_cluster_tb.dut.u_tile5.clk_core, torp_cluster_tb.dut.u_tile4.clk_core,
                           torp_cluster_tb.dut.u_tile3.clk_core, torp_cluster_tb.dut.u_tile2.clk_core,
                           torp_cluster_tb.dut.u_tile1.clk_core, torp_cluster_tb.dut.u_tile0.clk_core};
  assign tile_evt_valid = {torp_cluster_tb.dut.u_tile7.evt_valid, torp_cluster_tb.dut.u_tile6.evt_valid,
                           torp_cluster_tb.dut.u_tile5.evt_valid, torp_cluster_tb.dut.u_tile4.evt_valid,
                           torp_cluster_tb.dut.u_tile3.evt_valid, torp_cluster_tb.dut.u_tile2.evt_valid,
                           torp_cluster_tb.dut.u_tile1.evt_valid, torp_cluster_tb.dut.u_tile0.evt_valid};
  assign tile_evt_ready = {torp_cluster_tb.dut.u_tile7.evt_ready, torp_cluster_tb.dut.u_tile6.evt_ready,
                           torp_cluster_tb.dut.u_tile5.evt_ready, torp_cluster_tb.dut.u_tile4.evt_ready,
                           torp_cluster_tb.dut.u_tile3.evt_ready, torp_cluster_tb.dut.u_tile2.evt_ready,
                           torp_cluster_tb.dut.u_tile1.evt_ready, torp_cluster_tb.dut.u_tile0.evt_ready};

  // Core cycles, counted at the cluster's clock port
  int core_cycle;
  int last_tile_edge [TILES];
  int idle_edges [TILES];
  int idle_start_ns;
  int idle_end_ns;

  // Resume of an event accepted while every tile clock stood still
  int accept_cycle;
  bit waiting_edge;
  bit waiting_capture;
  int resumes;
  int worst_edge;
  int worst_capture;
  int failures;

  initial begin
    core_cycle      = 0;
    waiting_edge    = 0;
    waiting_capture = 0;
    resumes         = 0;
    worst_edge      = 0;
    worst_capture   = 0;
    failures        = 0;
    foreach (last_tile_edge[t]) last_tile_edge[t] = 0;
    foreach (idle_edges[t]) idle_edges[t] = 0;
    if (!$value$plusargs("idle_start_ns=%d", idle_start_ns)) idle_start_ns = -1;
    if (!$value$plusargs("idle_end_ns=%d", idle_end_ns)) idle_end_ns = -1;
  end

  function automatic bit all_stopped();
    foreach (last_tile_edge[t]) if (core_cycle - last_tile_edge[t] < STOPPED_CYCLES) return 0;
    return 1;
  endfunction

  always @(posedge torp_cluster_tb.clk_core) begin
    core_cycle <= core_cycle + 1;
    if (torp_cluster_tb.rst_core_n && torp_cluster_tb.evt_valid && torp_cluster_tb.evt_ready &&
        !waiting_edge && !waiting_capture && core_cycle > 64 && all_stopped()) begin
      accept_cycle    <= core_cycle;
      waiting_edge    <= 1;
      waiting_capture <= 1;
    end
  end

  // Gated edges at each tile pin
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    always @(posedge tile_clk[t]) begin
      last_tile_edge[t] = core_cycle;
      if (idle_start_ns >= 0 && $time >= idle_start_ns && $time < idle_end_ns) idle_edges[t]++;
      if (waiting_edge) begin
        waiting_edge = 0;
        report_edge(t, core_cycle - accept_cycle);
      end
      if (waiting_capture && tile_evt_valid[t] && tile_evt_ready[t]) begin
        waiting_capture = 0;
        report_capture(t, core_cycle - accept_cycle);
      end
    end
  end

  task automatic report_edge(int tile, int cycles);
    $display("RESUME event accepted at core cycle %0d, first gated edge at tile %0d after %0d cycles",
             accept_cycle, tile, cycles);
    if (cycles > worst_edge) worst_edge = cycles;
  endtask

  task automatic report_capture(int tile, int cycles);
    resumes++;
    $display("RESUME tile %0d captures the event %0d cycles after its acceptance at the port", tile, cycles);
    if (cycles > worst_capture) worst_capture = cycles;
    if (cycles > 4) failures++;
  endtask

  final begin
    string edges;
    edges = "";
    foreach (idle_edges[t]) edges = {edges, $sformatf(" %0d", idle_edges[t])};
    if (idle_start_ns >= 0) $display("IDLE tile clock edges in the idle window:%s", edges);
    if (resumes == 0) $display("RESUME FAIL: no event reached a stopped tile");
    else if (failures) $display("RESUME FAIL: %0d of %0d resumes over four cycles, worst %0d", failures, resumes, worst_capture);
    else $display("RESUME PASS: %0d resumes, first gated edge within %0d and capture within %0d cycles of acceptance",
                  resumes, worst_edge, worst_capture);
  end

endmodule
