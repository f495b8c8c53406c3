// Cluster testbench with a neighbour at every link, an APB master and a scoreboard
`timescale 1ns / 1ps

module zrtr_tb;

  import zrtr_tb_pkg::*;

  localparam int NUM_TAGS = zrtr_pkg::NUM_TAGS;

  // Minimum reset lengths, in cycles of their own clocks
  localparam int CORE_RESET_CYCLES = 2;
  localparam int APB_RESET_CYCLES = 1;

  // Links are quiet from the sixth clk edge after rst_n falls, and the routers run again from the
  // seventh edge after it rises
  localparam int RESET_LATENCY = 6;
  localparam int RESET_RECOVERY = 8;

  // Router timing without contention
  localparam int ROUTER_LATENCY = 5;
  localparam int CREDIT_LATENCY = 4;

  // Limits of the bench itself
  localparam int APB_TIMEOUT = 300;
  localparam int MAX_ERRORS = 20;

  // Clocks
  real period_ns;
  logic clk;
  logic apb_pclk;
  logic rst_n;
  logic apb_presetn;
  longint cycle;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock is offset by a quarter nanosecond so that its edges never meet the core clock's
  initial begin
    apb_pclk = 1'b0;
    #0.25;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Cluster ports
  logic [NUM_LINKS-1:0]       link_rx_valid;
  logic [NUM_LINKS-1:0][37:0] link_rx_data;
  logic [NUM_LINKS-1:0]       link_rx_credit_valid;
  logic [NUM_LINKS-1:0][4:0]  link_rx_credit_tag;
  logic [NUM_LINKS-1:0]       link_tx_valid;
  logic [NUM_LINKS-1:0][37:0] link_tx_data;
  logic [NUM_LINKS-1:0]       link_tx_credit_valid;
  logic [NUM_LINKS-1:0][4:0]  link_tx_credit_tag;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        scan_en;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  zrtr_cluster dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .apb_pclk                (apb_pclk),
    .apb_presetn             (apb_presetn),
    .apb_psel                (apb_psel),
    .apb_penable             (apb_penable),
    .apb_pwrite              (apb_pwrite),
    .apb_paddr               (apb_paddr),
    .apb_pwdata              (apb_pwdata),
    .apb_prdata              (apb_prdata),
    .apb_pready              (apb_pready),
    .apb_pslverr             (apb_pslverr),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in),
    .scan_out                (scan_out),
    .mesh_n0_rx_valid        (link_rx_valid[0]),
    .mesh_n0_rx_data         (link_rx_data[0]),
    .mesh_n0_rx_credit_valid (link_rx_credit_valid[0]),
    .mesh_n0_rx_credit_tag   (link_rx_credit_tag[0]),
    .mesh_n0_tx_valid        (link_tx_valid[0]),
    .mesh_n0_tx_data         (link_tx_data[0]),
    .mesh_n0_tx_credit_valid (link_tx_credit_valid[0]),
    .mesh_n0_tx_credit_tag   (link_tx_credit_tag[0]),
    .mesh_n1_rx_valid        (link_rx_valid[1]),
    .mesh_n1_rx_data         (link_rx_data[1]),
    .mesh_n1_rx_credit_valid (link_rx_credit_valid[1]),
    .mesh_n1_rx_credit_tag   (link_rx_credit_tag[1]),
    .mesh_n1_tx_valid        (link_tx_valid[1]),
    .mesh_n1_tx_data         (link_tx_data[1]),
    .mesh_n1_tx_credit_valid (link_tx_credit_valid[1]),
    .mesh_n1_tx_credit_tag   (link_tx_credit_tag[1]),
    .mesh_n2_rx_valid        (link_rx_valid[2]),
    .mesh_n2_rx_data         (link_rx_data[2]),
    .mesh_n2_rx_credit_valid (link_rx_credit_valid[2]),
    .mesh_n2_rx_credit_tag   (link_rx_credit_tag[2]),
    .mesh_n2_tx_valid        (link_tx_valid[2]),
    .mesh_n2_tx_data         (link_tx_data[2]),
    .mesh_n2_tx_credit_valid (link_tx_credit_valid[2]),
    .mesh_n2_tx_credit_tag   (link_tx_credit_tag[2]),
    .mesh_n3_rx_valid        (link_rx_valid[3]),
    .mesh_n3_rx_data         (link_rx_data[3]),
    .mesh_n3_rx_credit_valid (link_rx_credit_valid[3]),
    .mesh_n3_rx_credit_tag   (link_rx_credit_tag[3]),
    .mesh_n3_tx_valid        (link_tx_valid[3]),
    .mesh_n3_tx_data         (link_tx_data[3]),
    .mesh_n3_tx_credit_valid (link_tx_credit_valid[3]),
    .mesh_n3_tx_credit_tag   (link_tx_credit_tag[3]),
    .mesh_s0_rx_valid        (link_rx_valid[4]),
    .mesh_s0_rx_data         (link_rx_data[4]),
    .mesh_s0_rx_credit_valid (link_rx_credit_valid[4]),
    .mesh_s0_rx_credit_tag   (link_rx_credit_tag[4]),
    .mesh_s0_tx_valid        (link_tx_valid[4]),
    .mesh_s0_tx_data         (link_tx_data[4]),
    .mesh_s0_tx_credit_valid (link_tx_credit_valid[4]),
    .mesh_s0_tx_credit_tag   (link_tx_credit_tag[4]),
    .mesh_s1_rx_valid        (link_rx_valid[5]),
    .mesh_s1_rx_data         (link_rx_data[5]),
    .mesh_s1_rx_credit_valid (link_rx_credit_valid[5]),
    .mesh_s1_rx_credit_tag   (link_rx_credit_tag[5]),
    .mesh_s1_tx_valid        (link_tx_valid[5]),
    .mesh_s1_tx_data         (link_tx_data[5]),
    .mesh_s1_tx_credit_valid (link_tx_credit_valid[5]),
    .mesh_s1_tx_credit_tag   (link_tx_credit_tag[5]),
    .mesh_s2_rx_valid        (link_rx_valid[6]),
    .mesh_s2_rx_data         (link_rx_data[6]),
    .mesh_s2_rx_credit_valid (link_rx_credit_valid[6]),
    .mesh_s2_rx_credit_tag   (link_rx_credit_tag[6]),
    .mesh_s2_tx_valid        (link_tx_valid[6]),
    .mesh_s2_tx_data         (link_tx_data[6]),
    .mesh_s2_tx_credit_valid (link_tx_credit_valid[6]),
    .mesh_s2_tx_credit_tag   (link_tx_credit_tag[6]),
    .mesh_s3_rx_valid        (link_rx_valid[7]),
    .mesh_s3_rx_data         (link_rx_data[7]),
    .mesh_s3_rx_credit_valid (link_rx_credit_valid[7]),
    .mesh_s3_rx_credit_tag   (link_rx_credit_tag[7]),
    .mesh_s3_tx_valid        (link_tx_valid[7]),
    .mesh_s3_tx_data         (link_tx_data[7]),
    .mesh_s3_tx_credit_valid (link_tx_credit_valid[7]),
    .mesh_s3_tx_credit_tag   (link_tx_credit_tag[7]),
    .mesh_e0_rx_valid        (link_rx_valid[8]),
    .mesh_e0_rx_data         (link_rx_data[8]),
    .mesh_e0_rx_credit_valid (link_rx_credit_valid[8]),
    .mesh_e0_rx_credit_tag   (link_rx_credit_tag[8]),
    .mesh_e0_tx_valid        (link_tx_valid[8]),
    .mesh_e0_tx_data         (link_tx_data[8]),
    .mesh_e0_tx_credit_valid (link_tx_credit_valid[8]),
    .mesh_e0_tx_credit_tag   (link_tx_credit_tag[8]),
    .mesh_e1_rx_valid        (link_rx_valid[9]),
    .mesh_e1_rx_data         (link_rx_data[9]),
    .mesh_e1_rx_credit_valid (link_rx_credit_valid[9]),
    .mesh_e1_rx_credit_tag   (link_rx_credit_tag[9]),
    .mesh_e1_tx_valid        (link_tx_valid[9]),
    .mesh_e1_tx_data         (link_tx_data[9]),
    .mesh_e1_tx_credit_valid (link_tx_credit_valid[9]),
    .mesh_e1_tx_credit_tag   (link_tx_credit_tag[9]),
    .mesh_w0_rx_valid        (link_rx_valid[10]),
    .mesh_w0_rx_data         (link_rx_data[10]),
    .mesh_w0_rx_credit_valid (link_rx_credit_valid[10]),
    .mesh_w0_rx_credit_tag   (link_rx_credit_tag[10]),
    .mesh_w0_tx_valid        (link_tx_valid[10]),
    .mesh_w0_tx_data         (link_tx_data[10]),
    .mesh_w0_tx_credit_valid (link_tx_credit_valid[10]),
    .mesh_w0_tx_credit_tag   (link_tx_credit_tag[10]),
    .mesh_w1_rx_valid        (link_rx_valid[11]),
    .mesh_w1_rx_data         (link_rx_data[11]),
    .mesh_w1_rx_credit_valid (link_rx_credit_valid[11]),
    .mesh_w1_rx_credit_tag   (link_rx_credit_tag[11]),
    .mesh_w1_tx_valid        (link_tx_valid[11]),
    .mesh_w1_tx_data         (link_tx_data[11]),
    .mesh_w1_tx_credit_valid (link_tx_credit_valid[11]),
    .mesh_w1_tx_credit_tag   (link_tx_credit_tag[11]),
    .core0_rx_valid        (link_rx_valid[12]),
    .core0_rx_data         (link_rx_data[12]),
    .core0_rx_credit_valid (link_rx_credit_valid[12]),
    .core0_rx_credit_tag   (link_rx_credit_tag[12]),
    .core0_tx_valid        (link_tx_valid[12]),
    .core0_tx_data         (link_tx_data[12]),
    .core0_tx_credit_valid (link_tx_credit_valid[12]),
    .core0_tx_credit_tag   (link_tx_credit_tag[12]),
    .core1_rx_valid        (link_rx_valid[13]),
    .core1_rx_data         (link_rx_data[13]),
    .core1_rx_credit_valid (link_rx_credit_valid[13]),
    .core1_rx_credit_tag   (link_rx_credit_tag[13]),
    .core1_tx_valid        (link_tx_valid[13]),
    .core1_tx_data         (link_tx_data[13]),
    .core1_tx_credit_valid (link_tx_credit_valid[13]),
    .core1_tx_credit_tag   (link_tx_credit_tag[13]),
    .core2_rx_valid        (link_rx_valid[14]),
    .core2_rx_data         (link_rx_data[14]),
    .core2_rx_credit_valid (link_rx_credit_valid[14]),
    .core2_rx_credit_tag   (link_rx_credit_tag[14]),
    .core2_tx_valid        (link_tx_valid[14]),
    .core2_tx_data         (link_tx_data[14]),
    .core2_tx_credit_valid (link_tx_credit_valid[14]),
    .core2_tx_credit_tag   (link_tx_credit_tag[14]),
    .core3_rx_valid        (link_rx_valid[15]),
    .core3_rx_data         (link_rx_data[15]),
    .core3_rx_credit_valid (link_rx_credit_valid[15]),
    .core3_rx_credit_tag   (link_rx_credit_tag[15]),
    .core3_tx_valid        (link_tx_valid[15]),
    .core3_tx_data         (link_tx_data[15]),
    .core3_tx_credit_valid (link_tx_credit_valid[15]),
    .core3_tx_credit_tag   (link_tx_credit_tag[15]),
    .core4_rx_valid        (link_rx_valid[16]),
    .core4_rx_data         (link_rx_data[16]),
    .core4_rx_credit_valid (link_rx_credit_valid[16]),
    .core4_rx_credit_tag   (link_rx_credit_tag[16]),
    .core4_tx_valid        (link_tx_valid[16]),
    .core4_tx_data         (link_tx_data[16]),
    .core4_tx_credit_valid (link_tx_credit_valid[16]),
    .core4_tx_credit_tag   (link_tx_credit_tag[16]),
    .core5_rx_valid        (link_rx_valid[17]),
    .core5_rx_data         (link_rx_data[17]),
    .core5_rx_credit_valid (link_rx_credit_valid[17]),
    .core5_rx_credit_tag   (link_rx_credit_tag[17]),
    .core5_tx_valid        (link_tx_valid[17]),
    .core5_tx_data         (link_tx_data[17]),
    .core5_tx_credit_valid (link_tx_credit_valid[17]),
    .core5_tx_credit_tag   (link_tx_credit_tag[17]),
    .core6_rx_valid        (link_rx_valid[18]),
    .core6_rx_data         (link_rx_data[18]),
    .core6_rx_credit_valid (link_rx_credit_valid[18]),
    .core6_rx_credit_tag   (link_rx_credit_tag[18]),
    .core6_tx_valid        (link_tx_valid[18]),
    .core6_tx_data         (link_tx_data[18]),
    .core6_tx_credit_valid (link_tx_credit_valid[18]),
    .core6_tx_credit_tag   (link_tx_credit_tag[18]),
    .core7_rx_valid        (link_rx_valid[19]),
    .core7_rx_data         (link_rx_data[19]),
    .core7_rx_credit_valid (link_rx_credit_valid[19]),
    .core7_rx_credit_tag   (link_rx_credit_tag[19]),
    .core7_tx_valid        (link_tx_valid[19]),
    .core7_tx_data         (link_tx_data[19]),
    .core7_tx_credit_valid (link_tx_credit_valid[19]),
    .core7_tx_credit_tag   (link_tx_credit_tag[19])
  );

  // Loop bounds are held in variables because constant bounds let the simulator unroll every nested loop
  // of the bench into each place it is used
  int link_count = NUM_LINKS;
  int tag_limit = MAX_TAGS;
  int tag_count = NUM_TAGS;
  int router_count = ROUTERS;
  int port_count = PORTS;

  // Core reset edge in clk cycles
  longint core_reset_fall_cycle;

  // Failures
  bit debug;
  int error_count;
  string test_name;

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0t ns, cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= MAX_ERRORS) begin
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t ns, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  // Configuration mirror: what software has written since the last core reset
  int         route_input [ROUTERS][MAX_TAGS];
  logic [4:0] route_mask [ROUTERS][MAX_TAGS];
  int         route_depth [ROUTERS][MAX_TAGS];
  int         credit_value [ROUTERS][PORTS][MAX_TAGS];
  bit         enable_mirror;

  // Plan for the next configuration
  int         plan_input [ROUTERS][MAX_TAGS];
  logic [4:0] plan_mask [ROUTERS][MAX_TAGS];
  int         plan_depth [ROUTERS][MAX_TAGS];
  int         plan_edge_credit [NUM_LINKS][MAX_TAGS];

  // Paths through the cluster from each entry link
  logic [NUM_LINKS-1:0] path_exits [NUM_LINKS][MAX_TAGS];
  bit                   path_clean [NUM_LINKS][MAX_TAGS];

  function automatic void reset_mirror();
    for (int router = 0; router < router_count; router++) begin
      for (int tag = 0; tag < tag_limit; tag++) begin
        route_input[router][tag] = 7;
        route_mask[router][tag] = '0;
        route_depth[router][tag] = 0;
        for (int port = 0; port < port_count; port++) begin
          credit_value[router][port][tag] = 0;
        end
      end
    end
    enable_mirror = 1'b0;
  endfunction

  function automatic void clear_plan();
    for (int router = 0; router < router_count; router++) begin
      for (int tag = 0; tag < tag_limit; tag++) begin
        plan_input[router][tag] = 7;
        plan_mask[router][tag] = '0;
        plan_depth[router][tag] = 0;
      end
    end
    for (int link = 0; link < link_count; link++) begin
      for (int tag = 0; tag < tag_limit; tag++) begin
        plan_edge_credit[link][tag] = 16;
      end
    end
  endfunction

  function automatic void plan_route(int router, int tag, int input_port, logic [4:0] mask, int depth);
    plan_input[router][tag] = input_port;
    plan_mask[router][tag] = mask;
    plan_depth[router][tag] = depth;
  endfunction

  // Credit that output port of a router must hold for a tag under the plan
  function automatic int plan_credit(int router, int port, int tag);
    int link;
    int next;
    if (!plan_mask[router][tag][port]) return 0;
    link = edge_link(router, port);
    if (link >= 0) return plan_edge_credit[link][tag];
    next = neighbour_router(router, port);
    if (plan_input[next][tag] != opposite_port(port)) return 0;
    return plan_depth[next][tag];
  endfunction

  function automatic void walk_path(int link, int tag, output logic [NUM_LINKS-1:0] exits, output bit clean);
    int pending_router[$];
    int pending_port[$];
    bit visited [ROUTERS];
    exits = '0;
    clean = 1'b1;
    for (int router = 0; router < router_count; router++) visited[router] = 1'b0;
    if (tag >= NUM_TAGS) begin
      clean = 1'b0;
      return;
    end
    pending_router.push_back(link_router(link));
    pending_port.push_back(link_port(link));
    while (pending_router.size() > 0) begin
      int router = pending_router.pop_front();
      int port = pending_port.pop_front();
      if (route_input[router][tag] != port || route_depth[router][tag] == 0 || visited[router]) begin
        clean = 1'b0;
        continue;
      end
      visited[router] = 1'b1;
      for (int output_port = 0; output_port < port_count; output_port++) begin
        if (route_mask[router][tag][output_port]) begin
          int exit_link = edge_link(router, output_port);
          if (exit_link >= 0) begin
            exits[exit_link] = 1'b1;
          end else begin
            pending_router.push_back(neighbour_router(router, output_port));
            pending_port.push_back(opposite_port(output_port));
          end
        end
      end
    end
  endfunction

  // Neighbours as sources: one credit counter per link and tag, set to the receiving queue's depth
  int          source_credit [NUM_LINKS][MAX_TAGS];
  int          source_limit [NUM_LINKS][MAX_TAGS];
  int          source_budget [NUM_LINKS][MAX_TAGS];
  int          source_idle_percent [NUM_LINKS];
  int          source_next_tag [NUM_LINKS];
  int          source_gap [NUM_LINKS];
  int          source_wait [NUM_LINKS];
  bit          sources_on;
  bit          reset_noise;
  zrtr_tb_queue injected [NUM_LINKS];
  longint      source_sent [NUM_LINKS];
  zrtr_tb_queue credit_pending [NUM_LINKS][MAX_TAGS];
  longint      credit_returns [NUM_LINKS];
  int          last_credit_delay [NUM_LINKS];

  // Neighbours as sinks: credits go back after a delay
  int          sink_limit [NUM_LINKS][MAX_TAGS];
  int          sink_held [NUM_LINKS][MAX_TAGS];
  int          sink_delay [NUM_LINKS];
  int          sink_delay_spread [NUM_LINKS];
  int          sink_bogus_percent [NUM_LINKS];
  bit          sink_stall [NUM_LINKS];
  bit          sink_ignore [NUM_LINKS];
  zrtr_tb_queue sink_returns [NUM_LINKS];
  longint      sink_arrivals [NUM_LINKS];
  int          last_latency [NUM_LINKS];
  int          latency_min [NUM_LINKS];
  int          latency_max [NUM_LINKS];
  int          credit_delay_min [NUM_LINKS];
  int          credit_delay_max [NUM_LINKS];

  // Returns held back per tag, and flits placed in one exact cycle
  bit          sink_hold [NUM_LINKS][MAX_TAGS];
  bit          timed_armed [NUM_LINKS][2];
  longint      timed_cycle [NUM_LINKS][2];
  logic [37:0] timed_data [NUM_LINKS][2];

  // First due return whose tag is not held
  function automatic int next_return(int link);
    for (int index = 0; index < sink_returns[link].size(); index++) begin
      if (sink_returns[link].stamp[index] > cycle) return -1;
      if (!sink_hold[link][sink_returns[link].data[index][4:0]]) return index;
    end
    return -1;
  endfunction

  function automatic bit drive_timed_flit(int link);
    for (int slot = 0; slot < 2; slot++) begin
      if (timed_armed[link][slot] && timed_cycle[link][slot] == cycle) begin
        timed_armed[link][slot] = 1'b0;
        link_rx_valid[link] = 1'b1;
        link_rx_data[link] = timed_data[link][slot];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Scoreboard: per exit link and tag, the flits still to come in order
  zrtr_tb_queue expected [NUM_LINKS][MAX_TAGS];
  bit          expected_skip [NUM_LINKS][MAX_TAGS];
  longint      expected_total;

  // Idle cycles of measured outputs, reported with the backlog behind them
  logic [NUM_LINKS-1:0] idle_watch;
  int                   idle_reports;

  function automatic void report_idle(int link);
    string backlog = "";
    for (int tag = 0; tag < tag_count; tag++) begin
      if (expected[link][tag].size() > 0) begin
        backlog = {backlog, $sformatf(" tag %0d: %0d in flight, %0d of %0d credits held;", tag,
                                      expected[link][tag].size(), sink_held[link][tag], sink_limit[link][tag])};
      end
    end
    note($sformatf("%s idle with%s", link_name(link), backlog));
  endfunction

  // Core reset tracking
  bit          links_checked;
  bit          reset_tracked;
  longint      flush_cycle;

  function automatic void clear_links();
    for (int link = 0; link < link_count; link++) begin
      for (int tag = 0; tag < tag_limit; tag++) begin
        source_credit[link][tag] = 0;
        source_limit[link][tag] = 0;
        source_budget[link][tag] = 0;
        credit_pending[link][tag].clear();
        sink_limit[link][tag] = 0;
        sink_held[link][tag] = 0;
        expected[link][tag].clear();
        expected_skip[link][tag] = 1'b0;
        path_exits[link][tag] = '0;
        path_clean[link][tag] = 1'b0;
      end
      injected[link].clear();
      sink_returns[link].clear();
      source_next_tag[link] = 0;
    end
    expected_total = 0;
  endfunction

  function automatic void init_links();
    for (int link = 0; link < link_count; link++) begin
      injected[link] = new();
      sink_returns[link] = new();
      for (int tag = 0; tag < tag_limit; tag++) begin
        credit_pending[link][tag] = new();
        expected[link][tag] = new();
      end
    end
    clear_links();
    for (int link = 0; link < link_count; link++) begin
      source_idle_percent[link] = 0;
      source_gap[link] = 0;
      source_wait[link] = 0;
      sink_bogus_percent[link] = 0;
      source_sent[link] = 0;
      credit_returns[link] = 0;
      last_credit_delay[link] = 0;
      sink_delay[link] = 1;
      sink_delay_spread[link] = 0;
      sink_stall[link] = 1'b0;
      sink_ignore[link] = 1'b0;
      sink_arrivals[link] = 0;
      last_latency[link] = 0;
    end
    clear_statistics();
    sources_on = 1'b1;
    reset_noise = 1'b0;
    idle_watch = '0;
    idle_reports = 0;
    links_checked = 1'b0;
    reset_tracked = 1'b0;
    flush_cycle = 0;
  endfunction

  function automatic void clear_statistics();
    for (int link = 0; link < link_count; link++) begin
      latency_min[link] = 1 << 30;
      latency_max[link] = -1;
      credit_delay_min[link] = 1 << 30;
      credit_delay_max[link] = -1;
    end
  endfunction

  // Source limits, sink limits and paths follow the mirror
  function automatic void refresh_paths();
    int owner [NUM_LINKS][MAX_TAGS];
    for (int link = 0; link < link_count; link++) begin
      for (int tag = 0; tag < tag_limit; tag++) begin
        owner[link][tag] = -1;
      end
    end
    for (int link = 0; link < link_count; link++) begin
      int router = link_router(link);
      int port = link_port(link);
      for (int tag = 0; tag < tag_limit; tag++) begin
        logic [NUM_LINKS-1:0] exits;
        bit clean;
        source_limit[link][tag] = (tag < NUM_TAGS && route_input[router][tag] == port) ? route_depth[router][tag] : 0;
        sink_limit[link][tag] = credit_value[router][port][tag];
        walk_path(link, tag, exits, clean);
        path_exits[link][tag] = exits;
        path_clean[link][tag] = clean;
      end
    end
    for (int link = 0; link < link_count; link++) begin
      for (int tag = 0; tag < tag_count; tag++) begin
        if (source_limit[link][tag] > 0 && !path_clean[link][tag]) begin
          fail($sformatf("bench plan: tag %0d from %s is dropped on its way", tag, link_name(link)));
        end
        if (source_limit[link][tag] > 0) begin
          for (int exit_link = 0; exit_link < link_count; exit_link++) begin
            if (path_exits[link][tag][exit_link]) begin
              if (owner[exit_link][tag] >= 0) begin
                fail($sformatf("bench plan: tag %0d reaches %s from %s and %s", tag, link_name(exit_link),
                               link_name(owner[exit_link][tag]), link_name(link)));
              end
              owner[exit_link][tag] = link;
            end
          end
        end
      end
    end
  endfunction

  // Neighbours' counters start full once the fabric is quiet
  function automatic void reload_source_credits();
    for (int link = 0; link < link_count; link++) begin
      for (int tag = 0; tag < tag_limit; tag++) begin
        source_credit[link][tag] = source_limit[link][tag];
        credit_pending[link][tag].clear();
      end
    end
  endfunction

  function automatic string flit_text(logic [32:0] flit);
    return $sformatf("control %0d payload %08h", flit[32], flit[31:0]);
  endfunction

  // Flit leaving the cluster
  function automatic void observe_output(int link);
    logic [4:0] tag;
    logic [32:0] flit;
    int position;
    if ($isunknown(link_tx_valid[link])) begin
      fail($sformatf("%s_tx_valid unknown", link_name(link)));
      return;
    end
    if (!link_tx_valid[link]) return;
    if ($isunknown(link_tx_data[link])) begin
      fail($sformatf("%s_tx_data unknown with valid", link_name(link)));
      return;
    end
    tag = link_tx_data[link][36:32];
    flit = {link_tx_data[link][37], link_tx_data[link][31:0]};
    if (debug) note($sformatf("arrival %s tag %0d %s", link_name(link), tag, flit_text(flit)));
    sink_arrivals[link]++;
    if (sink_ignore[link]) return;
    if (int'(tag) >= NUM_TAGS) begin
      fail($sformatf("%s sent tag %0d, beyond the tag count", link_name(link), tag));
      return;
    end
    if (sink_held[link][tag] >= sink_limit[link][tag]) begin
      fail($sformatf("%s sent tag %0d without credit (%0d held, %0d granted)", link_name(link), tag,
                     sink_held[link][tag], sink_limit[link][tag]));
    end else begin
      int delay = sink_delay[link];
      if (sink_delay_spread[link] > 0) delay += $urandom_range(sink_delay_spread[link]);
      sink_held[link][tag]++;
      sink_returns[link].push(38'(tag), cycle + longint'(delay));
    end
    if (expected[link][tag].size() == 0) begin
      fail($sformatf("%s sent tag %0d (%s) that no source sent there", link_name(link), tag, flit_text(flit)));
      return;
    end
    if (expected[link][tag].front() == 38'(flit)) begin
      expected_skip[link][tag] = 1'b0;
      last_latency[link] = int'(cycle - expected[link][tag].front_stamp());
      if (last_latency[link] < latency_min[link]) latency_min[link] = last_latency[link];
      if (last_latency[link] > latency_max[link]) latency_max[link] = last_latency[link];
      expected[link][tag].pop();
      expected_total--;
      return;
    end
    position = expected[link][tag].find(38'(flit));

    // Leading flits of a discarded tag are gone, the rest must follow in order
    if (expected_skip[link][tag] && position > 0) begin
      for (int index = 0; index < position; index++) expected[link][tag].pop();
      expected_total -= longint'(position);
      expected_skip[link][tag] = 1'b0;
      last_latency[link] = int'(cycle - expected[link][tag].front_stamp());
      expected[link][tag].pop();
      expected_total--;
      return;
    end
    if (position < 0) begin
      fail($sformatf("%s tag %0d: got %s, expected %s (duplicate or corrupted)", link_name(link), tag,
                     flit_text(flit), flit_text(33'(expected[link][tag].front()))));
    end else begin
      fail($sformatf("%s tag %0d: got %s, %0d earlier flits skipped (lost or out of order)", link_name(link),
                     tag, flit_text(flit), position));
      for (int index = 0; index <= position; index++) begin
        expected[link][tag].pop();
        expected_total--;
      end
    end
  endfunction

  // Credit returned by the cluster for a flit it took
  function automatic void observe_credit(int link);
    logic [4:0] tag;
    if ($isunknown(link_rx_credit_valid[link])) begin
      fail($sformatf("%s_rx_credit_valid unknown", link_name(link)));
      return;
    end
    if (!link_rx_credit_valid[link]) return;
    tag = link_rx_credit_tag[link];
    if ($isunknown(tag)) begin
      fail($sformatf("%s_rx_credit_tag unknown with valid", link_name(link)));
      return;
    end
    credit_returns[link]++;
    if (debug) note($sformatf("credit %s tag %0d", link_name(link), tag));
    if (source_credit[link][tag] >= source_limit[link][tag]) begin
      fail($sformatf("%s returned a credit for tag %0d beyond its depth %0d", link_name(link), tag,
                     source_limit[link][tag]));
      return;
    end
    source_credit[link][tag]++;
    if (credit_pending[link][tag].size() > 0) begin
      last_credit_delay[link] = int'(cycle - credit_pending[link][tag].front_stamp());
      credit_pending[link][tag].pop();
      if (last_credit_delay[link] < credit_delay_min[link]) credit_delay_min[link] = last_credit_delay[link];
      if (last_credit_delay[link] > credit_delay_max[link]) credit_delay_max[link] = last_credit_delay[link];
    end
  endfunction

  // Returns for tags beyond NUM_TAGS must be ignored, so some sinks send them in idle cycles
  function automatic void drive_credit(int link);
    int returned;
    int index;
    logic [37:0] entry;
    link_tx_credit_valid[link] = 1'b0;
    link_tx_credit_tag[link] = 5'($urandom);
    if (reset_noise && !rst_n && reset_tracked && cycle >= flush_cycle) begin
      link_tx_credit_valid[link] = 1'($urandom);
      return;
    end
    if (!rst_n || reset_tracked || sink_stall[link]) return;
    index = next_return(link);
    if (index < 0) begin
      if (NUM_TAGS < MAX_TAGS && sink_bogus_percent[link] > 0 && $urandom_range(99) < sink_bogus_percent[link]) begin
        link_tx_credit_valid[link] = 1'b1;
        link_tx_credit_tag[link] = 5'($urandom_range(MAX_TAGS - 1, NUM_TAGS));
      end
      return;
    end
    entry = sink_returns[link].data[index];
    returned = int'(entry[4:0]);
    link_tx_credit_valid[link] = 1'b1;
    link_tx_credit_tag[link] = entry[4:0];
    if (!entry[37]) sink_held[link][returned]--;
    sink_returns[link].remove(index);
  endfunction

  function automatic void send_flit(int link, int tag);
    logic [32:0] flit = {1'($urandom), 32'($urandom)};
    link_rx_valid[link] = 1'b1;
    link_rx_data[link] = {flit[32], 5'(tag), flit[31:0]};
    source_credit[link][tag]--;
    source_budget[link][tag]--;
    source_sent[link]++;
    credit_pending[link][tag].push('0, cycle);
    if (debug) note($sformatf("send %s tag %0d %s", link_name(link), tag, flit_text(flit)));
    for (int exit_link = 0; exit_link < link_count; exit_link++) begin
      if (path_exits[link][tag][exit_link]) begin
        expected[exit_link][tag].push(38'(flit), cycle);
        expected_total++;
      end
    end
  endfunction

  function automatic void drive_source(int link);
    link_rx_valid[link] = 1'b0;
    link_rx_data[link] = {6'($urandom), 32'($urandom)};
    if (drive_timed_flit(link)) return;
    if (reset_noise && !rst_n && reset_tracked && cycle >= flush_cycle) begin
      link_rx_valid[link] = 1'($urandom);
      return;
    end
    if (!rst_n || reset_tracked || !sources_on) return;
    if (injected[link].size() > 0) begin
      link_rx_valid[link] = 1'b1;
      link_rx_data[link] = injected[link].front();
      injected[link].pop();
      return;
    end
    if (source_wait[link] > 0) begin
      source_wait[link]--;
      return;
    end
    if (source_idle_percent[link] > 0 && $urandom_range(99) < source_idle_percent[link]) return;
    for (int step = 1; step <= tag_limit; step++) begin
      int tag = (source_next_tag[link] + step) % MAX_TAGS;
      if (source_budget[link][tag] > 0 && source_credit[link][tag] > 0) begin
        send_flit(link, tag);
        source_next_tag[link] = tag;
        source_wait[link] = source_gap[link];
        return;
      end
    end
  endfunction

  // A sink can also fill an output's counter with returns alone, which the counter takes like any other
  function automatic void grant_credits(int link, int tag, int count);
    for (int index = 0; index < count; index++) sink_returns[link].push({1'b1, 37'(tag)}, cycle);
  endfunction

  // Flits that will never arrive because the cluster discards them
  function automatic void forget_expected(int link, int tag);
    expected_total -= longint'(expected[link][tag].size());
    expected[link][tag].clear();
  endfunction

  function automatic void inject_flit(int link, int tag);
    injected[link].push({1'($urandom), 5'(tag), 32'($urandom)}, cycle);
  endfunction

  // Flits and credits still owed when a core reset clears the cluster are gone
  function automatic void flush_after_reset();
    clear_links();
    reset_mirror();
    refresh_paths();
  endfunction

  always @(negedge clk) begin
    if (links_checked) begin
      for (int link = 0; link < link_count; link++) begin
        observe_output(link);
        observe_credit(link);
        if (idle_watch[link] && !link_tx_valid[link] && idle_reports > 0) begin
          idle_reports--;
          report_idle(link);
        end
      end
      if (reset_tracked && cycle == flush_cycle) begin
        flush_after_reset();
      end
      if (reset_tracked && cycle >= flush_cycle) begin
        if (!rst_n && (link_tx_valid != '0 || link_rx_credit_valid != '0)) begin
          fail($sformatf("link activity %0d cycles after rst_n fell in cycle %0d (tx valid %05h, credit valid %05h)",
                         cycle - core_reset_fall_cycle, core_reset_fall_cycle, link_tx_valid, link_rx_credit_valid));
        end
        if (rst_n) reset_tracked = 1'b0;
      end
    end
    for (int link = 0; link < link_count; link++) begin
      drive_credit(link);
      drive_source(link);
    end
  end

  // APB master
  typedef enum int {OUTCOME_NORMAL, OUTCOME_ERROR, OUTCOME_EITHER} outcome_t;

  int     apb_accesses;
  bit     apb_checked;
  bit     apb_presetn_last;
  real    apb_setup_edge;
  real    apb_end_edge;
  int     apb_length;
  bit     last_error;
  bit     last_aborted;
  real    apb_release_time;
  real    core_fall_time [$];
  real    core_rise_time [$];

  // The links are judged against the cycle in which rst_n fell, wherever in the cycle that was
  always @(negedge rst_n) begin
    core_reset_fall_cycle = cycle;
    if (links_checked && !reset_tracked) begin
      reset_tracked = 1'b1;
      flush_cycle = cycle + longint'(RESET_LATENCY);
    end
    core_fall_time.push_back($realtime);
    if (debug) note("rst_n falls");
  end

  always @(posedge rst_n) begin
    core_rise_time.push_back($realtime);
    if (debug) note("rst_n rises");
  end

  always @(posedge apb_presetn) apb_release_time = $realtime;

  // Outcome that the core reset allows for a transfer, from the edge A that ends its first cycle and the
  // edge that samples pready
  function automatic outcome_t core_reset_outcome(real a_time, real end_time);
    outcome_t result = OUTCOME_NORMAL;
    for (int index = 0; index < core_fall_time.size(); index++) begin
      real fall = core_fall_time[index];
      real rise = index < core_rise_time.size() ? core_rise_time[index] : 1.0e30;
      if (end_time < fall) continue;
      if (a_time >= fall + period_ns && a_time <= rise) return OUTCOME_ERROR;
      if (a_time >= rise + 3.0 * period_ns) continue;
      result = OUTCOME_EITHER;
    end
    return result;
  endfunction

  function automatic bit resets_near(real a_time, real end_time);
    if (a_time - apb_release_time < 100.0) return 1'b1;
    foreach (core_fall_time[index]) begin
      real rise = index < core_rise_time.size() ? core_rise_time[index] : 1.0e30;
      if (core_fall_time[index] < end_time + 10.0 && rise > a_time - 100.0) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    int waited = 0;
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    @(negedge apb_pclk);
    while (!apb_presetn) @(negedge apb_pclk);

    // Setup
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge apb_pclk);
    apb_setup_edge = $realtime;
    @(negedge apb_pclk);

    // Access until pready
    apb_penable = 1'b1;
    forever begin
      if (!apb_presetn) begin
        aborted = 1'b1;
        break;
      end
      if ($isunknown(apb_pready)) begin
        fail($sformatf("apb_pready unknown during the access to %04h", address));
      end else if (apb_pready) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr unknown at the end of the access to %04h", address));
        if (!write && $isunknown(apb_prdata)) fail($sformatf("apb_prdata unknown at the end of the read of %04h", address));
        break;
      end
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB %s of %04h did not complete in %0d cycles", write ? "write" : "read", address,
                       APB_TIMEOUT));
        aborted = 1'b1;
        break;
      end
      @(negedge apb_pclk);
    end

    // The transfer completes on the next rising edge
    if (!aborted) begin
      @(posedge apb_pclk);
      apb_end_edge = $realtime;
      apb_length = int'((apb_end_edge - apb_setup_edge) / 10.0) + 1;
      @(negedge apb_pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 16'($urandom);
    apb_pwdata = $urandom;
    apb_accesses++;
    last_error = error;
    last_aborted = aborted;
  endtask

  // Port rules of the APB half
  always @(posedge apb_pclk) begin
    if (apb_checked && !(!apb_presetn && apb_presetn_last)) begin
      if ($isunknown({apb_pready, apb_pslverr, apb_prdata})) begin
        fail("APB outputs unknown after reset");
      end else begin
        if (apb_pready && !(apb_psel && apb_penable)) fail("apb_pready outside an access phase");
        if (!apb_pready && (apb_pslverr || apb_prdata != '0)) begin
          fail($sformatf("apb_prdata %08h and apb_pslverr %0d outside the pready cycle", apb_prdata, apb_pslverr));
        end
      end
    end
    apb_presetn_last = apb_presetn;
  end

  // Judges one finished access against the expected refusal and the core reset around it
  function automatic void judge_access(bit write, logic [15:0] address, bit expect_error, string what);
    outcome_t outcome;
    string kind = write ? "write to" : "read of";
    if (last_aborted) return;
    outcome = core_reset_outcome(apb_setup_edge, apb_end_edge);
    if (!last_error && expect_error) begin
      fail($sformatf("%s %s (%04h) was not refused", kind, what, address));
    end else if (!last_error && outcome == OUTCOME_ERROR) begin
      fail($sformatf("%s %s (%04h) during a core reset was not refused", kind, what, address));
    end else if (last_error && !expect_error && outcome == OUTCOME_NORMAL) begin
      fail($sformatf("%s %s (%04h) was refused", kind, what, address));
    end
    if (outcome == OUTCOME_NORMAL && !resets_near(apb_setup_edge, apb_end_edge)) begin
      int shortest = address < 16'h1000 ? 4 : 5;
      int longest = address < 16'h1000 ? 6 : 7;
      if (write && address >= 16'h1000 && address[11:10] == 2'b00 && !expect_error) longest = 12;
      if (apb_length < shortest || apb_length > longest) begin
        fail($sformatf("%s %s (%04h) took %0d apb_pclk cycles, expected %0d to %0d", kind, what, address,
                       apb_length, shortest, longest));
      end
    end
  endfunction

  // One server thread carries out every access, so that its code exists once and is not copied into each
  // place that asks for an access
  bit          apb_request;
  bit          apb_request_write;
  logic [15:0] apb_request_address;
  logic [31:0] apb_request_data;
  bit          apb_request_expect_error;
  bit          apb_request_check;
  logic [31:0] apb_request_expected;
  string       apb_request_what;
  logic [31:0] apb_result_data;

  initial begin
    apb_request = 1'b0;
    forever begin
      bit error;
      bit aborted;
      wait (apb_request);
      apb_access(apb_request_write, apb_request_address, apb_request_data, apb_result_data, error, aborted);
      judge_access(apb_request_write, apb_request_address, apb_request_expect_error, apb_request_what);
      if (!aborted && error && !apb_request_write && apb_result_data != '0) begin
        fail($sformatf("read of %s (%04h) refused with prdata %08h, expected 0", apb_request_what,
                       apb_request_address, apb_result_data));
      end
      if (apb_request_check && !error && !aborted && apb_result_data !== apb_request_expected) begin
        fail($sformatf("read of %s (%04h): %08h, expected %08h", apb_request_what, apb_request_address,
                       apb_result_data, apb_request_expected));
      end
      apb_request = 1'b0;
    end
  end

  task automatic apb_call(bit write, logic [15:0] address, logic [31:0] data, bit expect_error, string what,
                          bit check, logic [31:0] wanted);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_expect_error = expect_error;
    apb_request_what = what;
    apb_request_check = check;
    apb_request_expected = wanted;
    apb_request = 1'b1;
    wait (!apb_request);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input bit expect_error,
                                input string what);
    apb_call(1'b1, address, data, expect_error, what, 1'b0, '0);
  endtask

  task automatic read_register(input logic [15:0] address, input bit expect_error, input string what,
                               output logic [31:0] data);
    apb_call(1'b0, address, '0, expect_error, what, 1'b0, '0);
    data = apb_result_data;
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] wanted, input string what);
    apb_call(1'b0, address, '0, 1'b0, what, 1'b1, wanted);
  endtask

  task automatic check_unmapped(input logic [15:0] address);
    logic [31:0] data;
    read_register(address, 1'b1, "an unmapped address", data);
    write_register(address, $urandom, 1'b1, "an unmapped address");
  endtask

  // Register view of the mirror
  function automatic logic [31:0] route_expected(int router, int tag);
    return route_word(route_input[router][tag], route_mask[router][tag], route_depth[router][tag]);
  endfunction

  task automatic write_route(int router, int tag, int input_port, logic [4:0] mask, int depth, bit read_back);
    string what = $sformatf("ROUTE[%0d] of router %0d", tag, router);
    write_register(route_address(router, tag), route_word(input_port, mask, depth), 1'b0, what);
    if (last_error || last_aborted) return;
    route_input[router][tag] = input_port;
    route_mask[router][tag] = mask;
    route_depth[router][tag] = depth;
    if (read_back) check_register(route_address(router, tag), route_expected(router, tag), what);
  endtask

  task automatic write_credit(int router, int port, int tag, int value, bit read_back);
    string what = $sformatf("CREDIT[%s][%0d] of router %0d", port_name(port), tag, router);
    write_register(credit_address(router, port, tag), 32'(value), 1'b0, what);
    if (last_error || last_aborted) return;
    credit_value[router][port][tag] = value;
    if (read_back) check_register(credit_address(router, port, tag), 32'(value), what);
  endtask

  task automatic set_enable(bit value);
    write_register(ADDR_CTRL, {31'b0, value}, 1'b0, "CTRL");
    if (last_error || last_aborted) return;
    enable_mirror = value;
    check_register(ADDR_CTRL, {31'b0, value}, "CTRL");
  endtask

  // Writes what differs between the plan and the mirror, then loads the neighbours' counters
  task automatic apply_plan(bit read_back);
    for (int router = 0; router < router_count; router++) begin
      for (int tag = 0; tag < tag_count; tag++) begin
        if (plan_input[router][tag] != route_input[router][tag] || plan_mask[router][tag] != route_mask[router][tag]
            || plan_depth[router][tag] != route_depth[router][tag]) begin
          write_route(router, tag, plan_input[router][tag], plan_mask[router][tag], plan_depth[router][tag],
                      read_back || $urandom_range(7) == 0);
        end
      end
    end
    for (int router = 0; router < router_count; router++) begin
      for (int port = 0; port < port_count; port++) begin
        for (int tag = 0; tag < tag_count; tag++) begin
          int value = plan_credit(router, port, tag);
          if (value != credit_value[router][port][tag]) begin
            write_credit(router, port, tag, value, read_back || $urandom_range(7) == 0);
          end
        end
      end
    end
    refresh_paths();
    reload_source_credits();
  endtask

  // Common steps
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_apb_cycles(int count);
    repeat (count) @(posedge apb_pclk);
  endtask

  function automatic bit scoreboard_empty();
    if (expected_total != 0) return 1'b0;
    for (int link = 0; link < link_count; link++) begin
      if (sink_returns[link].size() != 0 || injected[link].size() != 0) return 1'b0;
      for (int tag = 0; tag < tag_limit; tag++) begin
        if (source_credit[link][tag] != source_limit[link][tag]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void stop_sources();
    for (int link = 0; link < link_count; link++) begin
      for (int tag = 0; tag < tag_limit; tag++) begin
        source_budget[link][tag] = 0;
      end
    end
  endfunction

  function automatic void report_outstanding();
    for (int link = 0; link < link_count; link++) begin
      for (int tag = 0; tag < tag_limit; tag++) begin
        if (expected[link][tag].size() != 0) begin
          note($sformatf("  %s tag %0d: %0d flits still expected, oldest sent in cycle %0d", link_name(link), tag,
                         expected[link][tag].size(), expected[link][tag].front_stamp()));
        end
        if (source_credit[link][tag] != source_limit[link][tag]) begin
          note($sformatf("  %s tag %0d: source holds %0d of %0d credits", link_name(link), tag,
                         source_credit[link][tag], source_limit[link][tag]));
        end
      end
    end
  endfunction

  function automatic bit budgets_spent();
    for (int link = 0; link < link_count; link++) begin
      for (int tag = 0; tag < tag_limit; tag++) begin
        if (source_budget[link][tag] > 0) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Sends what the sources still have, without waiting for it to leave
  task automatic send_only(int timeout_cycles);
    int waited = 0;
    while (!budgets_spent()) begin
      wait_cycles(1);
      waited++;
      if (waited >= timeout_cycles) begin
        fail($sformatf("sources could not send their flits in %0d cycles", timeout_cycles));
        report_outstanding();
        break;
      end
    end
    wait_cycles(4);
  endtask

  // Sends what the sources still have, then drains
  task automatic send_all(int timeout_cycles);
    int waited = 0;
    while (!budgets_spent()) begin
      wait_cycles(1);
      waited++;
      if (waited >= timeout_cycles) begin
        fail($sformatf("sources could not send their flits in %0d cycles", timeout_cycles));
        report_outstanding();
        break;
      end
    end
    drain(timeout_cycles);
  endtask

  // Every flit out and every credit back
  task automatic drain(int timeout_cycles);
    int waited = 0;
    stop_sources();
    while (!scoreboard_empty()) begin
      wait_cycles(1);
      waited++;
      if (waited >= timeout_cycles) begin
        fail($sformatf("traffic did not drain in %0d cycles", timeout_cycles));
        report_outstanding();
        return;
      end
    end
    wait_cycles(4);
  endtask

  // Registers of a quiet, drained cluster. The cluster STATUS stands for the empty and error flags of
  // every router, and one router's own registers are read as well. Counters must be back at their
  // written values, and one in every sample of them is read.
  task automatic check_quiet(logic [7:0] error_routers, int sample);
    int checked_router = $urandom_range(ROUTERS - 1);
    check_register(ADDR_STATUS, {16'b0, error_routers, 8'h01}, "STATUS");
    for (int router = 0; router < router_count; router++) begin
      if (router == checked_router) begin
        check_register(router_register(router, OFFSET_STATUS), 32'h1, $sformatf("STATUS of router %0d", router));
        if (!error_routers[router]) begin
          check_register(router_register(router, OFFSET_ERRORS), 32'h0, $sformatf("ERRORS of router %0d", router));
        end
      end
      for (int tag = 0; tag < tag_count; tag++) begin
        if (route_depth[router][tag] != 0 && $urandom_range(sample - 1) == 0) begin
          check_register(count_address(router, tag), 32'h0, $sformatf("COUNT[%0d] of router %0d", tag, router));
        end
        for (int port = 0; port < port_count; port++) begin
          if (credit_value[router][port][tag] != 0 && $urandom_range(sample - 1) == 0) begin
            check_register(credit_address(router, port, tag), 32'(credit_value[router][port][tag]),
                           $sformatf("CREDIT[%s][%0d] of router %0d after draining", port_name(port), tag, router));
          end
        end
      end
    end
  endtask

  // Reset values of every register kind in one router
  task automatic check_router_reset(int router, bit every_tag);
    check_register(router_register(router, OFFSET_STATUS), 32'h1, $sformatf("STATUS of router %0d", router));
    check_register(router_register(router, OFFSET_ERRORS), 32'h0, $sformatf("ERRORS of router %0d", router));
    check_register(router_register(router, OFFSET_DISCARD), 32'h0, $sformatf("DISCARD of router %0d", router));
    for (int tag = 0; tag < tag_count; tag++) begin
      if (every_tag || tag == router) begin
        check_register(route_address(router, tag), 32'h7, $sformatf("ROUTE[%0d] of router %0d", tag, router));
      end
      if (every_tag ? tag % 3 == 0 : tag == router) begin
        check_register(count_address(router, tag), 32'h0, $sformatf("COUNT[%0d] of router %0d", tag, router));
        for (int port = 0; port < port_count; port++) begin
          if (port == (every_tag ? tag : router) % PORTS) begin
            check_register(credit_address(router, port, tag), 32'h0,
                           $sformatf("CREDIT[%s][%0d] of router %0d", port_name(port), tag, router));
          end
        end
      end
    end
  endtask

  task automatic check_cluster_reset();
    check_register(ADDR_CTRL, 32'h0, "CTRL");
    check_register(ADDR_STATUS, 32'h1, "STATUS");
    check_register(ADDR_INFO, {16'b0, 8'd8, 8'(NUM_TAGS)}, "INFO");
  endtask

  // Resets
  real core_pulse_fall;
  real core_pulse_rise;

  task automatic pulse_core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    core_pulse_fall = $realtime;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    core_pulse_rise = $realtime;
  endtask

  task automatic pulse_apb_reset(int length);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (length) @(negedge apb_pclk);
    apb_presetn = 1'b1;
  endtask

  // The link process clears the mirror after a core reset, and this waits for it
  task automatic settle_core_reset();
    wait_cycles(RESET_LATENCY + 2);
    while (reset_tracked) wait_cycles(1);
    wait_cycles(RESET_RECOVERY);
  endtask

  // A core reset is the quickest way back to empty route tables between cases
  task automatic fresh_start();
    pulse_core_reset(CORE_RESET_CYCLES);
    settle_core_reset();
  endtask

  task automatic power_on_reset(bit minimum);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    fork
      begin
        repeat (minimum ? CORE_RESET_CYCLES : 4 * CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (minimum ? APB_RESET_CYCLES : 2 * APB_RESET_CYCLES) @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
    join
    wait_cycles(RESET_RECOVERY);
    wait_apb_cycles(4);
    reset_mirror();
    clear_links();
    refresh_paths();
    core_fall_time.delete();
    core_rise_time.delete();
    links_checked = 1'b1;
    apb_checked = 1'b1;
  endtask

  // Uncontended latencies
  task automatic measure_path(int entry, int tag, int exit_link, int routers, string label, output int latency);
    int planned = routers * ROUTER_LATENCY;
    clear_statistics();

    // Single flits, then a back-to-back burst
    for (int round = 0; round < 3; round++) begin
      source_budget[entry][tag] = 1;
      send_all(200);
      wait_cycles(round * 3);
    end
    source_budget[entry][tag] = 6;
    send_all(200);

    latency = latency_max[exit_link];
    if (latency_min[exit_link] != latency_max[exit_link]) begin
      fail($sformatf("%s: latency varies from %0d to %0d cycles without contention", label, latency_min[exit_link],
                     latency_max[exit_link]));
    end
    if (latency != planned) begin
      fail($sformatf("%s: %0d cycles pin to pin, expected %0d", label, latency, planned));
    end
    if (credit_delay_min[entry] != CREDIT_LATENCY || credit_delay_max[entry] != CREDIT_LATENCY) begin
      fail($sformatf("%s: credit returned %0d to %0d cycles after the flit, expected %0d", label,
                     credit_delay_min[entry], credit_delay_max[entry], CREDIT_LATENCY));
    end
    note($sformatf("%s: %0d cycles", label, latency));
  endtask

  task automatic test_latency();
    int west_east_tag = 1;
    int north_south_tag = NUM_TAGS - 2;
    int core_tag = NUM_TAGS - 1;
    int latency;
    int west_east = 0;
    int north_south = 0;
    int core_min = 1 << 30;
    int core_max = 0;

    // Straight paths along both rows and both columns' links, and a U-turn at every core port
    clear_plan();
    for (int row = 0; row < 2; row++) begin
      for (int col = 0; col < 4; col++) begin
        plan_route(4 * row + col, west_east_tag, PORT_W, 5'(1 << PORT_E), 16);
      end
    end
    for (int col = 0; col < 4; col++) begin
      plan_route(col, north_south_tag, PORT_N, 5'(1 << PORT_S), 16);
      plan_route(4 + col, north_south_tag, PORT_N, 5'(1 << PORT_S), 16);
    end
    for (int router = 0; router < router_count; router++) begin
      plan_route(router, core_tag, PORT_CORE, 5'(1 << PORT_CORE), 16);
    end
    apply_plan(1'b0);
    set_enable(1'b1);

    for (int row = 0; row < 2; row++) begin
      measure_path(LINK_W0 + row, west_east_tag, LINK_E0 + row, 4, $sformatf("mesh_w%0d to mesh_e%0d", row, row),
                   latency);
      if (latency > west_east) west_east = latency;
    end
    for (int col = 0; col < 4; col++) begin
      measure_path(LINK_N0 + col, north_south_tag, LINK_S0 + col, 2, $sformatf("mesh_n%0d to mesh_s%0d", col, col),
                   latency);
      if (latency > north_south) north_south = latency;
    end
    for (int router = 0; router < router_count; router++) begin
      measure_path(LINK_CORE0 + router, core_tag, LINK_CORE0 + router, 1, $sformatf("core%0d to core%0d", router,
                   router), latency);
      if (latency < core_min) core_min = latency;
      if (latency > core_max) core_max = latency;
    end

    $display("FIGURE west_east_latency %0d", west_east);
    $display("FIGURE north_south_latency %0d", north_south);
    $display("FIGURE core_latency_spread %0d", core_max - core_min);
    check_quiet(8'h00, 8);
  endtask

  // Edge ports of a router, in port order
  function automatic void router_edge_ports(int router, ref int ports[$]);
    ports.delete();
    for (int port = 0; port < port_count; port++) begin
      if (edge_link(router, port) >= 0) ports.push_back(port);
    end
  endfunction

  // Flits per cycle on a set of outputs over a window, all sources kept busy
  task automatic measure_rates(logic [NUM_LINKS-1:0] outputs, int warm_up, int window, string label,
                               output real minimum);
    longint start_count [NUM_LINKS];
    wait_cycles(warm_up);
    for (int link = 0; link < link_count; link++) start_count[link] = sink_arrivals[link];
    idle_watch = outputs;
    idle_reports = 6;
    wait_cycles(window);
    idle_watch = '0;
    minimum = 2.0;
    for (int link = 0; link < link_count; link++) begin
      if (outputs[link]) begin
        real rate = real'(sink_arrivals[link] - start_count[link]) / real'(window);
        if (rate < minimum) minimum = rate;
        if (rate < 1.0) begin
          fail($sformatf("%s: %s carried %0.3f flits per cycle, expected 1", label, link_name(link), rate));
        end
      end
    end
    note($sformatf("%s: lowest rate %0.3f flits per cycle", label, minimum));
  endtask

  // Every edge output is fed by two tags from two inputs of its router. The corner routers have three edge
  // ports and get the cyclic pattern in which a maximal match can leave one contended output idle.
  task automatic test_workload();
    int ports[$];
    logic [NUM_LINKS-1:0] contended = '0;
    real minimum;
    clear_plan();
    for (int router = 0; router < router_count; router++) begin
      int base = (router * 5) % (NUM_TAGS - 5);
      int tag = base;
      router_edge_ports(router, ports);
      for (int in_index = 0; in_index < ports.size(); in_index++) begin
        for (int out_index = 0; out_index < ports.size(); out_index++) begin
          if (ports.size() == 3 && out_index == in_index) continue;
          plan_route(router, tag, ports[in_index], 5'(1 << ports[out_index]), 16);
          tag++;
        end
      end
      foreach (ports[index]) contended[edge_link(router, ports[index])] = 1'b1;
    end
    apply_plan(1'b0);
    set_enable(1'b1);

    for (int link = 0; link < link_count; link++) begin
      for (int tag = 0; tag < tag_count; tag++) begin
        if (source_limit[link][tag] > 0) source_budget[link][tag] = 1 << 30;
      end
    end
    measure_rates(contended, 200, 1000, "workload", minimum);
    $display("FIGURE contended_output_rate %0.3f", minimum);
    drain(1000);
    check_quiet(8'h00, 8);
  endtask

  // Applies the plan on a drained, disabled cluster and enables it
  task automatic start_plan(bit read_back);
    if (enable_mirror) set_enable(1'b0);
    apply_plan(read_back);
    set_enable(1'b1);
  endtask

  function automatic void feed_every_source(int flits);
    for (int link = 0; link < link_count; link++) begin
      for (int tag = 0; tag < tag_count; tag++) begin
        if (source_limit[link][tag] > 0) source_budget[link][tag] = flits;
      end
    end
  endfunction

  // R1: N holds tags for E and S, W for E and S, core for S. E and S must both run at one flit a cycle.
  task automatic directed_r1();
    int a = 3;
    int b = 4;
    int c = 5;
    int d = 6;
    int e = 7;
    real minimum;
    note("R1: separable allocation leaving E idle");
    fresh_start();
    clear_plan();
    plan_route(0, a, PORT_N, 5'(1 << PORT_E), 16);
    plan_route(0, c, PORT_N, 5'(1 << PORT_S), 16);
    plan_route(0, b, PORT_W, 5'(1 << PORT_E), 16);
    plan_route(0, e, PORT_W, 5'(1 << PORT_S), 16);
    plan_route(0, d, PORT_CORE, 5'(1 << PORT_S), 16);
    plan_route(1, a, PORT_W, 5'(1 << PORT_CORE), 16);
    plan_route(1, b, PORT_W, 5'(1 << PORT_CORE), 16);
    plan_route(4, c, PORT_N, 5'(1 << PORT_CORE), 16);
    plan_route(4, e, PORT_N, 5'(1 << PORT_CORE), 16);
    plan_route(4, d, PORT_N, 5'(1 << PORT_CORE), 16);
    start_plan(1'b0);
    feed_every_source(1 << 30);
    measure_rates((NUM_LINKS'(1) << (LINK_CORE0 + 1)) | (NUM_LINKS'(1) << (LINK_CORE0 + 4)), 200, 400, "R1", minimum);
    drain(1000);
  endtask

  // C3: N wants W and core, S wants E and core, core wants W and E. All three outputs must stay busy.
  task automatic directed_c3();
    real minimum;
    note("C3: maximal match leaving the core output idle");
    fresh_start();
    clear_plan();
    plan_route(0, 1, PORT_N, 5'(1 << PORT_W), 16);
    plan_route(0, 2, PORT_N, 5'(1 << PORT_CORE), 16);
    plan_route(0, 3, PORT_S, 5'(1 << PORT_E), 16);
    plan_route(0, 4, PORT_S, 5'(1 << PORT_CORE), 16);
    plan_route(0, 5, PORT_CORE, 5'(1 << PORT_W), 16);
    plan_route(0, 6, PORT_CORE, 5'(1 << PORT_E), 16);
    plan_route(4, 3, PORT_S, 5'(1 << PORT_N), 16);
    plan_route(4, 4, PORT_S, 5'(1 << PORT_N), 16);
    plan_route(1, 3, PORT_W, 5'(1 << PORT_CORE), 16);
    plan_route(1, 6, PORT_W, 5'(1 << PORT_CORE), 16);
    start_plan(1'b0);
    feed_every_source(1 << 30);
    measure_rates((NUM_LINKS'(1) << LINK_W0) | (NUM_LINKS'(1) << LINK_CORE0) | (NUM_LINKS'(1) << (LINK_CORE0 + 1)),
                  200, 400, "C3", minimum);
    drain(1000);
  endtask

  // C1: the heads of N and W both owe E, S and core, and one output is left to the extras
  task automatic directed_c1();
    note("C1: two multicast heads owing one unmatched output");
    fresh_start();
    clear_plan();
    plan_route(0, 8, PORT_N, 5'b10110, 16);
    plan_route(0, 9, PORT_W, 5'b10110, 16);
    plan_route(1, 8, PORT_W, 5'(1 << PORT_CORE), 16);
    plan_route(1, 9, PORT_W, 5'(1 << PORT_CORE), 16);
    plan_route(4, 8, PORT_N, 5'(1 << PORT_CORE), 16);
    plan_route(4, 9, PORT_N, 5'(1 << PORT_CORE), 16);
    start_plan(1'b0);
    feed_every_source(200);
    wait_cycles(150);
    sink_delay[LINK_CORE0] = 3;
    send_all(2000);
    sink_delay[LINK_CORE0] = 1;
  endtask

  // R3 and C4: single flits and short bursts with every gap, against small queues and one or two credits,
  // so that picks meet the last flit and the last credit of a tag
  task automatic directed_stale_picks();
    note("R3 and C4: last flit and last credit of a tag");
    fresh_start();
    clear_plan();
    plan_route(0, 10, PORT_N, 5'(1 << PORT_E), 2);
    plan_route(0, 11, PORT_W, 5'(1 << PORT_E), 3);
    plan_route(0, 12, PORT_CORE, 5'b10100, 2);
    plan_route(1, 10, PORT_W, 5'(1 << PORT_CORE), 1);
    plan_route(1, 11, PORT_W, 5'(1 << PORT_CORE), 2);
    plan_route(1, 12, PORT_W, 5'(1 << PORT_CORE), 1);
    plan_edge_credit[LINK_CORE0][12] = 1;
    plan_edge_credit[LINK_CORE0 + 1][10] = 1;
    plan_edge_credit[LINK_CORE0 + 1][11] = 2;
    plan_edge_credit[LINK_CORE0 + 1][12] = 1;
    start_plan(1'b0);
    for (int gap = 0; gap <= 8; gap++) begin
      for (int delay = gap % 2 == 0 ? 1 : 4; delay <= 4; delay += 5) begin
        source_gap[LINK_N0] = gap;
        source_gap[LINK_W0] = (gap + 3) % 9;
        source_gap[LINK_CORE0] = 8 - gap;
        sink_delay[LINK_CORE0] = delay;
        sink_delay[LINK_CORE0 + 1] = 5 - delay;
        source_budget[LINK_N0][10] = 6;
        source_budget[LINK_W0][11] = 6;
        source_budget[LINK_CORE0][12] = 6;
        send_all(2000);
      end
    end
    source_gap[LINK_N0] = 0;
    source_gap[LINK_W0] = 0;
    source_gap[LINK_CORE0] = 0;
    sink_delay[LINK_CORE0] = 1;
    sink_delay[LINK_CORE0 + 1] = 1;
  endtask

  // An uncontended multicast flit leaves all its outputs in the same cycle
  task automatic directed_multicast_latency();
    note("multicast without contention");
    clear_plan();
    plan_route(7, NUM_TAGS - 1, PORT_CORE, 5'b10110, 16);
    start_plan(1'b0);
    clear_statistics();
    source_budget[LINK_CORE0 + 7][NUM_TAGS - 1] = 4;
    source_gap[LINK_CORE0 + 7] = 3;
    send_all(500);
    source_gap[LINK_CORE0 + 7] = 0;
    for (int link = 0; link < link_count; link++) begin
      if (link == LINK_CORE0 + 7 || link == LINK_E0 + 1 || link == LINK_S0 + 3) begin
        if (latency_min[link] != ROUTER_LATENCY || latency_max[link] != ROUTER_LATENCY) begin
          fail($sformatf("multicast copy on %s took %0d to %0d cycles, expected %0d", link_name(link),
                         latency_min[link], latency_max[link], ROUTER_LATENCY));
        end
      end
    end
  endtask

  // Every output of router 0 fed by two tags: input i holds tags for outputs i+1 and i+2. S and E are fed
  // through routers 4 and 1, and drain through them, so the rates of r0c0's S and E outputs are each the sum
  // of two edge outputs downstream.
  task automatic directed_every_output();
    longint start_count [NUM_LINKS];
    int window = 400;
    int sums [5][2] = '{'{LINK_N0, -1}, '{LINK_CORE0 + 4, LINK_W0 + 1}, '{LINK_CORE0 + 1, LINK_N0 + 1},
                        '{LINK_W0, -1}, '{LINK_CORE0, -1}};
    note("requested-output cover: every output of r0c0 contended");
    fresh_start();
    clear_plan();
    plan_route(0, 0, PORT_N, 5'(1 << PORT_S), 16);
    plan_route(0, 1, PORT_N, 5'(1 << PORT_E), 16);
    plan_route(0, 2, PORT_S, 5'(1 << PORT_E), 16);
    plan_route(0, 3, PORT_S, 5'(1 << PORT_W), 16);
    plan_route(0, 4, PORT_E, 5'(1 << PORT_W), 16);
    plan_route(0, 5, PORT_E, 5'(1 << PORT_CORE), 16);
    plan_route(0, 6, PORT_W, 5'(1 << PORT_CORE), 16);
    plan_route(0, 7, PORT_W, 5'(1 << PORT_N), 16);
    plan_route(0, 8, PORT_CORE, 5'(1 << PORT_N), 16);
    plan_route(0, 9, PORT_CORE, 5'(1 << PORT_S), 16);
    plan_route(4, 2, PORT_S, 5'(1 << PORT_N), 16);
    plan_route(4, 3, PORT_S, 5'(1 << PORT_N), 16);
    plan_route(4, 0, PORT_N, 5'(1 << PORT_CORE), 16);
    plan_route(4, 9, PORT_N, 5'(1 << PORT_W), 16);
    plan_route(1, 4, PORT_CORE, 5'(1 << PORT_W), 16);
    plan_route(1, 5, PORT_CORE, 5'(1 << PORT_W), 16);
    plan_route(1, 1, PORT_W, 5'(1 << PORT_CORE), 16);
    plan_route(1, 2, PORT_W, 5'(1 << PORT_N), 16);
    start_plan(1'b0);
    feed_every_source(1 << 30);
    wait_cycles(200);
    for (int link = 0; link < link_count; link++) start_count[link] = sink_arrivals[link];
    wait_cycles(window);
    for (int port = 0; port < port_count; port++) begin
      longint flits = sink_arrivals[sums[port][0]] - start_count[sums[port][0]];
      real rate;
      if (sums[port][1] >= 0) flits += sink_arrivals[sums[port][1]] - start_count[sums[port][1]];
      rate = real'(flits) / real'(window);
      if (rate < 1.0) begin
        fail($sformatf("every-output pattern: output %s of r0c0 carried %0.3f flits per cycle, expected 1",
                       port_name(port), rate));
      end
    end
    drain(1000);
  endtask

  // Every tag through every router: even tags go clockwise around the cluster from core0, odd tags the
  // other way from core4. Each router copies a tag to its next router and to all its own edge ports, whose
  // counters are filled by credit returns from the sinks rather than by register writes.
  task automatic test_sweep();
    int clockwise [8][3] = '{'{0, PORT_CORE, PORT_E}, '{1, PORT_W, PORT_E}, '{2, PORT_W, PORT_E}, '{3, PORT_W, PORT_S},
                             '{7, PORT_N, PORT_W}, '{6, PORT_E, PORT_W}, '{5, PORT_E, PORT_W}, '{4, PORT_E, PORT_CORE}};
    int counter [8][3] = '{'{4, PORT_CORE, PORT_E}, '{5, PORT_W, PORT_E}, '{6, PORT_W, PORT_E}, '{7, PORT_W, PORT_N},
                           '{3, PORT_S, PORT_W}, '{2, PORT_E, PORT_W}, '{1, PORT_E, PORT_W}, '{0, PORT_E, PORT_CORE}};
    logic [31:0] data;
    note("every tag through every router");
    clear_plan();
    for (int tag = 0; tag < tag_count; tag++) begin
      for (int hop = 0; hop < 8; hop++) begin
        int router = tag % 2 == 0 ? clockwise[hop][0] : counter[hop][0];
        int input_port = tag % 2 == 0 ? clockwise[hop][1] : counter[hop][1];
        logic [4:0] mask = 5'(1 << (tag % 2 == 0 ? clockwise[hop][2] : counter[hop][2]));
        for (int port = 0; port < port_count; port++) begin
          if (edge_link(router, port) >= 0) mask[port] = 1'b1;
        end
        // Depths differ from tag to tag, so a counter written for the wrong tag shows
        plan_route(router, tag, input_port, mask, 3 + (5 * tag) % 7);
      end
    end
    for (int link = 0; link < link_count; link++) begin
      for (int tag = 0; tag < tag_limit; tag++) plan_edge_credit[link][tag] = 0;
    end
    apply_plan(1'b0);

    // Edge counters filled by returns
    for (int router = 0; router < router_count; router++) begin
      for (int port = 0; port < port_count; port++) begin
        int link = edge_link(router, port);
        if (link < 0) continue;
        for (int tag = 0; tag < tag_count; tag++) begin
          if (plan_mask[router][tag][port]) begin
            credit_value[router][port][tag] = 4;
            grant_credits(link, tag, 4);
          end
        end
      end
    end
    refresh_paths();
    wait_cycles(4 * NUM_TAGS + 10);
    set_enable(1'b1);

    // Every router refuses configuration while enabled
    for (int router = 0; router < router_count; router++) begin
      write_register(route_address(router, router), route_word(PORT_N, 5'b00001, 1), 1'b1, "ROUTE while enabled");
      write_register(credit_address(router, router % PORTS, NUM_TAGS - 1 - router), 32'd1, 1'b1, "CREDIT while enabled");
    end
    check_register(route_address(3, 3), route_expected(3, 3), "ROUTE[3] of router 3 after refused writes");
    check_register(credit_address(5, PORT_W, 2), 32'(credit_value[5][PORT_W][2]), "CREDIT[w][2] of router 5 after refused writes");

    feed_every_source(6);
    send_all(2000);
    check_quiet(8'h00, 16);
    sweep_discard_all();
    read_back_credits();
  endtask

  task automatic test_directed();
    directed_multicast_latency();
    directed_r1();
    directed_c3();
    directed_every_output();
    directed_c1();
    directed_stale_picks();
    check_quiet(8'h00, 8);
  endtask

  // Random trees: every tag gets one or two trees from random entry links, each router at most once per tag,
  // with random depths that fit each input's 128 entries
  task automatic build_random_plan(int tags, int multicast_percent, int largest_depth);
    int used [ROUTERS][PORTS];
    for (int router = 0; router < router_count; router++) begin
      for (int port = 0; port < port_count; port++) used[router][port] = 0;
    end
    clear_plan();
    for (int tag = 0; tag < tag_count; tag++) begin
      int trees = $urandom_range(99) < 40 ? 2 : 1;
      if ($urandom_range(tag_count - 1) >= tags) continue;
      for (int tree = 0; tree < trees; tree++) begin
        int entry = $urandom_range(NUM_LINKS - 1);
        int pending_router[$];
        int pending_port[$];
        int pending_hops[$];
        if (plan_input[link_router(entry)][tag] != 7) continue;
        if (used[link_router(entry)][link_port(entry)] + 2 > 128) continue;
        pending_router.push_back(link_router(entry));
        pending_port.push_back(link_port(entry));
        pending_hops.push_back(0);
        while (pending_router.size() > 0) begin
          int router = pending_router.pop_front();
          int port = pending_port.pop_front();
          int hops = pending_hops.pop_front();
          int depth = $urandom_range(largest_depth, 2);
          int choices[$];
          logic [4:0] mask = '0;
          if (used[router][port] + depth > 128) depth = 128 - used[router][port];
          used[router][port] += depth;

          // Outputs this router may copy the tag to
          for (int output_port = 0; output_port < port_count; output_port++) begin
            int next = neighbour_router(router, output_port);
            if (edge_link(router, output_port) >= 0) begin
              choices.push_back(output_port);
            end else if (hops < 4 && plan_input[next][tag] == 7
                         && used[next][opposite_port(output_port)] + 2 <= 128) begin
              choices.push_back(output_port);
              choices.push_back(output_port);
            end
          end
          choices.shuffle();
          mask[choices[0]] = 1'b1;
          for (int index = 1; index < choices.size(); index++) begin
            if ($urandom_range(99) < multicast_percent) mask[choices[index]] = 1'b1;
          end

          // Claim the neighbours before they can be reached another way
          for (int output_port = 0; output_port < port_count; output_port++) begin
            if (mask[output_port] && edge_link(router, output_port) < 0) begin
              int next = neighbour_router(router, output_port);
              if (plan_input[next][tag] != 7) begin
                mask[output_port] = 1'b0;
              end else begin
                plan_input[next][tag] = opposite_port(output_port);
                pending_router.push_back(next);
                pending_port.push_back(opposite_port(output_port));
                pending_hops.push_back(hops + 1);
              end
            end
          end
          if (mask == '0) mask[PORT_CORE] = 1'b1;
          plan_route(router, tag, port, mask, depth);
        end
      end
    end
    for (int link = 0; link < link_count; link++) begin
      for (int tag = 0; tag < tag_limit; tag++) begin
        plan_edge_credit[link][tag] = $urandom_range(16, 1);
      end
    end
  endtask

  task automatic test_random(int multicast_percent);
    int rounds = 2;
    void'($value$plusargs("rounds=%d", rounds));
    build_random_plan(multicast_percent > 50 ? 4 : 6, multicast_percent, 16);
    for (int link = 0; link < link_count; link++) begin
      source_idle_percent[link] = $urandom_range(60);
      sink_delay[link] = $urandom_range(4, 1);
      sink_delay_spread[link] = $urandom_range(3);
      sink_bogus_percent[link] = $urandom_range(1) * 20;
    end
    start_plan(1'b0);

    for (int round = 0; round < rounds; round++) begin
      for (int link = 0; link < link_count; link++) begin
        for (int tag = 0; tag < tag_count; tag++) begin
          if (source_limit[link][tag] > 0) source_budget[link][tag] = $urandom_range(24, 5);
        end
      end

      // Stalled sinks, a disabled spell and reads under traffic
      wait_cycles($urandom_range(300, 100));
      for (int link = 0; link < link_count; link++) sink_stall[link] = $urandom_range(3) == 0;
      wait_cycles($urandom_range(150, 50));
      for (int link = 0; link < link_count; link++) sink_stall[link] = 1'b0;
      set_enable(1'b0);
      wait_cycles($urandom_range(100, 20));
      begin
        logic [31:0] data;
        int router = $urandom_range(ROUTERS - 1);
        read_register(count_address(router, $urandom_range(NUM_TAGS - 1)), 1'b0, "COUNT under traffic", data);
        read_register(credit_address(router, $urandom_range(PORTS - 1), $urandom_range(NUM_TAGS - 1)), 1'b0,
                      "CREDIT under traffic", data);
      end
      set_enable(1'b1);
      send_all(3000);
    end
    for (int link = 0; link < link_count; link++) sink_bogus_percent[link] = 0;
    check_quiet(8'h00, 4);
  endtask

  task automatic wait_router_quiet(int router, int timeout_cycles);
    logic [31:0] data;
    int waited = 0;
    forever begin
      read_register(router_register(router, OFFSET_STATUS), 1'b0, $sformatf("STATUS of router %0d", router), data);
      if (data[0] && !data[2]) break;
      waited += 60;
      if (waited > timeout_cycles) begin
        fail($sformatf("router %0d not empty after %0d cycles (STATUS %08h)", router, timeout_cycles, data));
        break;
      end
    end
  endtask

  task automatic config_reset_values();
    note("register reset values, unmapped addresses and read-only registers");
    check_cluster_reset();
    check_router_reset(5, 1'b1);
    check_router_reset(2, 1'b0);
    check_router_reset(7, 1'b0);

    // Unmapped
    check_unmapped(16'h000C);
    check_unmapped(16'h9000);
    check_unmapped(router_register(1, 12'h80C));
    check_unmapped(router_register(4, 12'h680));
    check_unmapped(router_register(6, 12'hFFC));
    if (NUM_TAGS < MAX_TAGS) begin
      check_unmapped(route_address(7, NUM_TAGS));
      check_unmapped(credit_address(0, PORT_CORE, MAX_TAGS - 1));
      check_unmapped(count_address(1, NUM_TAGS));
    end

    // Read-only registers
    write_register(ADDR_STATUS, 32'h0, 1'b1, "STATUS");
    write_register(ADDR_INFO, 32'h0, 1'b1, "INFO");
    write_register(router_register(2, OFFSET_STATUS), 32'h6, 1'b1, "router STATUS");
    write_register(count_address(3, 1), 32'h5, 1'b1, "COUNT");
    check_cluster_reset();
    check_register(router_register(2, OFFSET_STATUS), 32'h1, "router STATUS");
    check_register(count_address(3, 1), 32'h0, "COUNT");

    // Nothing aliased into the routers
    check_register(route_address(0, 0), 32'h7, "ROUTE[0] of router 0");
    check_register(route_address(7, NUM_TAGS - 1), 32'h7, "ROUTE of router 7");
  endtask

  task automatic config_fields();
    logic [31:0] word;
    note("register fields, unused bits and address bits 1:0");

    // Unused bits are ignored on write and read as 0
    write_register(ADDR_CTRL, 32'hFFFF_FFFE, 1'b0, "CTRL");
    check_register(ADDR_CTRL, 32'h0, "CTRL");
    write_register(route_address(1, 2) + 16'h3, 32'hFF10_E0FD, 1'b0, "ROUTE with unused bits");
    check_register(route_address(1, 2) + 16'h1, 32'h0010_0005, "ROUTE with input 5");
    write_register(route_address(1, 2), 32'h5A80_1F06, 1'b0, "ROUTE[2] of router 1");
    check_register(route_address(1, 2) + 16'h2, 32'h0080_1F06, "ROUTE[2] of router 1");
    route_input[1][2] = 6;
    route_mask[1][2] = 5'b11111;
    route_depth[1][2] = 128;
    write_register(credit_address(2, PORT_W, 3), 32'hABCD_0005, 1'b0, "CREDIT with unused bits");
    check_register(credit_address(2, PORT_W, 3), 32'h5, "CREDIT[w][3] of router 2");

    // Limits of depth and credit
    write_register(route_address(1, 2), route_word(4, 5'b10000, 129), 1'b1, "ROUTE with depth 129");
    write_register(route_address(1, 2), route_word(4, 5'b10000, 255), 1'b1, "ROUTE with depth 255");
    check_register(route_address(1, 2), 32'h0080_1F06, "ROUTE[2] of router 1 after refusals");
    write_register(credit_address(2, PORT_W, 3), 32'd129, 1'b1, "CREDIT of 129");
    write_register(credit_address(2, PORT_W, 3), 32'd128, 1'b0, "CREDIT of 128");
    check_register(credit_address(2, PORT_W, 3), 32'd128, "CREDIT[w][3] of router 2");
    write_register(credit_address(2, PORT_W, 3), 32'd0, 1'b0, "CREDIT of 0");
    credit_value[2][PORT_W][3] = 0;
    write_route(1, 2, 7, 5'b0, 0, 1'b1);
  endtask

  // Depths of one input adding up to more than 128 block the enable
  task automatic config_depth_error();
    note("depth sum error");
    write_route(2, 1, PORT_N, 5'b00010, 100, 1'b0);
    write_route(2, 3, 7, 5'b00010, 128, 1'b0);
    write_route(2, 2, PORT_N, 5'b00010, 28, 1'b0);
    check_register(router_register(2, OFFSET_STATUS), 32'h1, "STATUS of router 2 with 128 entries used");
    write_route(2, 2, PORT_N, 5'b00010, 29, 1'b1);
    check_register(router_register(2, OFFSET_STATUS), 32'h3, "STATUS of router 2 with 129 entries used");
    check_register(ADDR_STATUS, 32'h0004_0001, "STATUS with a depth error");
    write_register(ADDR_CTRL, 32'h1, 1'b1, "CTRL enable with a depth error");
    check_register(ADDR_CTRL, 32'h0, "CTRL");
    write_register(ADDR_CTRL, 32'h0, 1'b0, "CTRL enable 0 with a depth error");
    write_route(2, 2, PORT_N, 5'b00010, 28, 1'b0);
    check_register(ADDR_STATUS, 32'h0000_0001, "STATUS after the depths fit");
    set_enable(1'b1);

    // Writes refused while enabled
    write_register(route_address(2, 5), route_word(PORT_S, 5'b00001, 4), 1'b1, "ROUTE while enabled");
    write_register(credit_address(2, PORT_S, 1), 32'd4, 1'b1, "CREDIT while enabled");
    write_register(router_register(2, OFFSET_DISCARD), 32'd1, 1'b1, "DISCARD while enabled");
    check_register(route_address(2, 5), 32'h7, "ROUTE[5] of router 2 after a refused write");
    check_register(credit_address(2, PORT_S, 1), 32'h0, "CREDIT[s][1] of router 2 after a refused write");
    check_register(router_register(2, OFFSET_DISCARD), 32'h0, "DISCARD of router 2");
    set_enable(1'b0);
    write_route(2, 1, 7, 5'b0, 0, 1'b0);
    write_route(2, 2, 7, 5'b0, 0, 1'b0);
    write_route(2, 3, 7, 5'b0, 0, 1'b1);
  endtask

  // Drops of every kind, counted exactly, and flits held while disabled
  task automatic config_drops();
    int tag = 6;
    note("drops, ERRORS and a router that is not empty");
    fresh_start();
    clear_plan();
    plan_route(3, tag, PORT_E, 5'(1 << PORT_CORE), 4);
    plan_route(5, 8, PORT_CORE, 5'b0, 2);
    apply_plan(1'b1);

    // Tag drops: beyond the tag count, not accepted by this input, input none
    if (NUM_TAGS < MAX_TAGS) inject_flit(LINK_E0, NUM_TAGS);
    inject_flit(LINK_E0, tag + 1);
    inject_flit(LINK_N0 + 3, tag);
    wait_cycles(20);
    check_register(router_register(3, OFFSET_ERRORS), {16'(NUM_TAGS < MAX_TAGS ? 3 : 2), 16'h1}, "ERRORS of router 3 after tag drops");

    // Four flits fill the queue and two more are full drops
    source_budget[LINK_E0][tag] = 4;
    send_only(100);
    inject_flit(LINK_E0, tag);
    inject_flit(LINK_E0, tag);
    wait_cycles(20);
    check_register(count_address(3, tag), 32'd4, "COUNT of a full queue");
    check_register(router_register(3, OFFSET_ERRORS), {16'(NUM_TAGS < MAX_TAGS ? 5 : 4), 16'h3}, "ERRORS of router 3 after full drops");
    check_register(router_register(3, OFFSET_ERRORS), {16'(NUM_TAGS < MAX_TAGS ? 5 : 4), 16'h3}, "ERRORS of router 3 read again");
    check_register(router_register(3, OFFSET_STATUS), 32'h0, "STATUS of router 3 with flits queued");
    check_register(ADDR_STATUS, 32'h0000_0800, "STATUS with flits queued and errors");

    // Not empty: configuration refused
    write_register(route_address(3, 9), route_word(PORT_S, 5'b00001, 4), 1'b1, "ROUTE while not empty");
    write_register(credit_address(3, PORT_CORE, tag), 32'd2, 1'b1, "CREDIT while not empty");
    check_register(credit_address(3, PORT_CORE, tag), 32'd16, "CREDIT after a refused write");

    // A tag with mask 0 stores flits and never sends them
    source_budget[LINK_CORE0 + 5][8] = 2;
    send_only(100);
    inject_flit(LINK_CORE0 + 5, 8);
    wait_cycles(20);
    check_register(count_address(5, 8), 32'd2, "COUNT of a tag with mask 0");
    check_register(router_register(5, OFFSET_ERRORS), 32'h0001_0002, "ERRORS of router 5");

    // Any write clears ERRORS
    write_register(router_register(3, OFFSET_ERRORS), $urandom, 1'b0, "ERRORS");
    check_register(router_register(3, OFFSET_ERRORS), 32'h0, "ERRORS after the clear");
    write_register(router_register(5, OFFSET_ERRORS), 32'h0, 1'b0, "ERRORS");

    // The held flits leave once enabled, the mask 0 tag is discarded
    set_enable(1'b1);
    wait_cycles(30);
    set_enable(1'b0);
    write_register(router_register(5, OFFSET_DISCARD), 32'd8, 1'b0, "DISCARD");
    wait_router_quiet(5, 600);
    drain(500);
    check_quiet(8'h00, 8);
  endtask

  // R5: pointers in mid-region when the depths change
  task automatic fill_and_check(int tags[3], int depths[3]);
    for (int index = 0; index < 3; index++) source_budget[LINK_W0][tags[index]] = depths[index];
    send_only(200);
    for (int index = 0; index < 3; index++) begin
      check_register(count_address(0, tags[index]), 32'(depths[index]), $sformatf("COUNT[%0d] of a full queue", tags[index]));
    end
    set_enable(1'b1);
    wait_cycles(20);
    drain(1000);
    set_enable(1'b0);
  endtask

  task automatic config_depth_change();
    note("R5: depths shrunk and grown");
    fresh_start();
    clear_plan();
    plan_route(0, 3, PORT_W, 5'(1 << PORT_CORE), 32);
    plan_route(0, 4, PORT_W, 5'(1 << PORT_CORE), 32);
    plan_route(0, 5, PORT_W, 5'(1 << PORT_CORE), 16);
    apply_plan(1'b1);
    fill_and_check('{3, 4, 5}, '{32, 32, 16});

    // Move the pointers into the middle of their regions
    source_budget[LINK_W0][3] = 7;
    source_budget[LINK_W0][4] = 21;
    source_budget[LINK_W0][5] = 3;
    set_enable(1'b1);
    send_all(500);
    set_enable(1'b0);

    plan_route(0, 3, PORT_W, 5'(1 << PORT_CORE), 16);
    plan_route(0, 4, PORT_W, 5'(1 << PORT_CORE), 48);
    apply_plan(1'b1);
    fill_and_check('{3, 4, 5}, '{16, 48, 16});
  endtask

  // C2: a neighbour's reset recovered with DISCARD
  task automatic config_discard();
    logic [31:0] data;
    note("C2: DISCARD recovery");
    fresh_start();
    clear_plan();
    plan_route(6, 9, PORT_S, 5'(1 << PORT_CORE), 100);
    plan_route(6, 13, PORT_S, 5'(1 << PORT_CORE), 28);
    plan_route(7, 10, PORT_CORE, 5'(1 << PORT_E), 16);
    plan_edge_credit[LINK_E0 + 1][10] = 8;
    apply_plan(1'b1);

    // The enable comes back while the discard is busy: the flag clears and the rest is sent in order,
    // beside another tag of the same input
    source_budget[LINK_S0 + 2][9] = 100;
    source_budget[LINK_S0 + 2][13] = 28;
    send_only(300);
    check_register(count_address(6, 9), 32'd100, "COUNT before the discard");
    expected_skip[LINK_CORE0 + 6][9] = 1'b1;
    write_register(router_register(6, OFFSET_DISCARD), 32'd9, 1'b0, "DISCARD of tag 9");
    read_register(router_register(6, OFFSET_STATUS), 1'b0, "STATUS of router 6 while discarding", data);
    if (data != 32'h4) fail($sformatf("STATUS of router 6 while discarding: %08h, expected 00000004", data));
    set_enable(1'b1);
    wait_cycles(150);
    check_register(router_register(6, OFFSET_DISCARD), 32'h0, "DISCARD busy after the enable");
    check_register(count_address(6, 9), 32'd0, "COUNT after the discard");
    if (expected_skip[LINK_CORE0 + 6][9]) begin
      note("the discard had finished before the enable rose");
      forget_expected(LINK_CORE0 + 6, 9);
    end
    drain(300);
    set_enable(1'b0);

    // Refused discards, and one of an empty tag
    write_register(router_register(6, OFFSET_DISCARD), 32'(NUM_TAGS), NUM_TAGS < MAX_TAGS, "DISCARD beyond the tags");
    write_register(router_register(6, OFFSET_DISCARD), 32'd9, 1'b0, "DISCARD of an empty tag");
    check_register(router_register(6, OFFSET_STATUS), 32'h1, "STATUS after discarding an empty tag");

    // The neighbour on mesh_e1 is reset: its flits are lost and its credits never return
    set_enable(1'b1);
    sink_ignore[LINK_E0 + 1] = 1'b1;
    sink_stall[LINK_E0 + 1] = 1'b1;
    source_budget[LINK_CORE0 + 7][10] = 40;
    wait_cycles(150);
    stop_sources();
    wait_cycles(20);
    sink_returns[LINK_E0 + 1].clear();
    for (int tag = 0; tag < tag_limit; tag++) sink_held[LINK_E0 + 1][tag] = 0;
    forget_expected(LINK_E0 + 1, 10);
    sink_ignore[LINK_E0 + 1] = 1'b0;
    sink_stall[LINK_E0 + 1] = 1'b0;
    check_register(credit_address(7, PORT_E, 10), 32'd0, "CREDIT toward the reset neighbour");

    // Recovery: disable, discard, wait, rewrite the counter, enable
    set_enable(1'b0);
    read_register(count_address(7, 10), 1'b0, "COUNT before the recovery", data);
    if (data != 32'd16) fail($sformatf("COUNT[10] of router 7 before the recovery: %0d, expected 16", data));
    write_register(router_register(7, OFFSET_DISCARD), 32'd10, 1'b0, "DISCARD of tag 10");
    wait_router_quiet(7, 600);
    write_credit(7, PORT_E, 10, 8, 1'b1);
    if (source_credit[LINK_CORE0 + 7][10] != 16) begin
      fail($sformatf("%0d of 16 credits came back to core7 after the recovery", source_credit[LINK_CORE0 + 7][10]));
    end
    set_enable(1'b1);
    source_budget[LINK_CORE0 + 7][10] = 30;
    send_all(1000);
    set_enable(1'b0);
  endtask

  // R4: one router reconfigured while its neighbours keep their counters
  task automatic config_one_router();
    note("R4: one router reconfigured");
    fresh_start();
    clear_plan();
    plan_route(0, 11, PORT_CORE, 5'(1 << PORT_E), 8);
    plan_route(1, 11, PORT_W, 5'(1 << PORT_E), 8);
    plan_route(2, 11, PORT_W, 5'(1 << PORT_CORE), 8);
    plan_route(0, 12, PORT_N, 5'(1 << PORT_E), 8);
    plan_route(1, 12, PORT_W, 5'(1 << PORT_CORE), 6);
    start_plan(1'b0);
    feed_every_source(60);
    send_all(1500);
    set_enable(1'b0);

    // Router 1 alone gets new depths, and router 0 rewrites only the counter that changed
    plan_route(1, 11, PORT_W, 5'(1 << PORT_E), 12);
    plan_route(1, 13, PORT_W, 5'(1 << PORT_CORE), 4);
    apply_plan(1'b1);
    check_register(credit_address(0, PORT_E, 12), 32'd6, "CREDIT[e][12] of router 0 kept");
    check_register(credit_address(0, PORT_E, 11), 32'd12, "CREDIT[e][11] of router 0 rewritten");
    set_enable(1'b1);
    feed_every_source(60);
    send_all(1500);
    set_enable(1'b0);
  endtask

  // A CREDIT write changes its own counter only. At each router r, one write to tag r + 1 at every
  // output, then tag r read back at every output: a write decoded into a wrong tag's counter shows as
  // a changed value there. The written values differ from tag r's, which the mirror holds.
  task automatic config_credit_decode();
    note("a CREDIT write reaches its own counter only, at every router and output");
    if (enable_mirror) set_enable(1'b0);
    for (int router = 0; router < router_count; router++) begin
      int other = (router + 1) % tag_count;
      for (int port = 0; port < port_count; port++) begin
        write_credit(router, port, other, (credit_value[router][port][router] + 37 + 5 * port) % 129, 1'b0);
      end
      for (int port = 0; port < port_count; port++) begin
        check_register(credit_address(router, port, router), 32'(credit_value[router][port][router]),
                       $sformatf("CREDIT[%s][%0d] of router %0d after a write to tag %0d", port_name(port), router,
                                 router, other));
      end
    end
  endtask

  task automatic test_config();
    config_reset_values();
    config_fields();
    config_depth_error();
    config_drops();
    config_depth_change();
    config_discard();
    config_one_router();
    queue_depths();
    check_quiet(8'h00, 8);
    config_credit_decode();
  endtask

  // A plan with traffic through every router: straight rows and columns, core U-turns and a multicast tree
  task automatic plan_background();
    clear_plan();
    for (int row = 0; row < 2; row++) begin
      for (int col = 0; col < 4; col++) begin
        plan_route(4 * row + col, 1, PORT_W, 5'(1 << PORT_E), 12);
        plan_route(4 * row + col, NUM_TAGS - 1, PORT_CORE, 5'(1 << PORT_CORE), 12);
      end
    end
    for (int col = 0; col < 4; col++) begin
      plan_route(col, 3, PORT_N, 5'(1 << PORT_S), 12);
      plan_route(4 + col, 3, PORT_N, 5'(1 << PORT_S), 12);
    end
    plan_route(1, 4, PORT_CORE, 5'b10111, 12);
    plan_route(0, 4, PORT_E, 5'b11000, 12);
    plan_route(2, 4, PORT_W, 5'b10100, 12);
    plan_route(3, 4, PORT_W, 5'b10000, 12);
    plan_route(5, 4, PORT_N, 5'b10010, 12);
  endtask

  function automatic void plan_uturns();
    clear_plan();
    for (int router = 0; router < router_count; router++) begin
      plan_route(router, router % 4, PORT_CORE, 5'(1 << PORT_CORE), 12);
    end
  endfunction

  // Every register that the plan wrote must be back at its reset value
  task automatic check_plan_cleared();
    int checked_router = $urandom_range(ROUTERS - 1);
    check_cluster_reset();
    check_register(router_register(checked_router, OFFSET_STATUS), 32'h1, "STATUS of a router after rst_n");
    check_register(router_register(checked_router, OFFSET_ERRORS), 32'h0, "ERRORS of a router after rst_n");
    for (int router = 0; router < router_count; router++) begin
      for (int tag = 0; tag < tag_count; tag++) begin
        if (plan_input[router][tag] != 7) begin
          if ($urandom_range(1) == 0) begin
            check_register(route_address(router, tag), 32'h7, $sformatf("ROUTE[%0d] of router %0d", tag, router));
          end
          if ($urandom_range(3) == 0) begin
            check_register(count_address(router, tag), 32'h0, $sformatf("COUNT[%0d] of router %0d", tag, router));
          end
          for (int port = 0; port < port_count; port++) begin
            if (plan_mask[router][tag][port] && $urandom_range(3) == 0) begin
              check_register(credit_address(router, port, tag), 32'h0,
                             $sformatf("CREDIT[%s][%0d] of router %0d", port_name(port), tag, router));
            end
          end
        end
      end
    end
  endtask

  task automatic run_background(int cycles);
    feed_every_source(1 << 30);
    wait_cycles(cycles);
  endtask

  // Clears the mirror's view of a ROUTE register after an access that may or may not have taken effect
  task automatic settle_route(int router, int tag, logic [31:0] written, string what);
    logic [31:0] data;
    read_register(route_address(router, tag), 1'b0, what, data);
    if (data != 32'h7 && data != written) begin
      fail($sformatf("%s reads %08h, expected the reset value or %08h", what, data, written));
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] word = route_word(PORT_S, 5'b00101, 9);
    logic [31:0] data;
    bit refused;

    // Minimum pulse in mid-traffic, then an access in the first apb_pclk cycle after it
    note("rst_n at its minimum length in mid-traffic");
    plan_background();
    start_plan(1'b0);
    run_background(400);
    pulse_core_reset(CORE_RESET_CYCLES);
    write_register(route_address(6, 7), word, 1'b0, "ROUTE[7] of router 6 right after rst_n");
    refused = last_error;
    note($sformatf("the access right after rst_n was %s", refused ? "refused" : "carried out"));
    settle_core_reset();
    check_register(route_address(6, 7), refused ? 32'h7 : word, "ROUTE[7] of router 6 after the access");
    write_route(6, 7, 7, 5'b0, 0, 1'b1);
    check_plan_cleared();

    // Traffic again after reprogramming
    plan_uturns();
    start_plan(1'b0);
    run_background(300);

    // A long reset: accesses inside it are refused, flits and credits arriving are ignored
    note("long rst_n with accesses and link noise inside");
    reset_noise = 1'b1;
    fork
      pulse_core_reset(400);
      begin
        wait_cycles(40);
        write_register(ADDR_CTRL, 32'h1, 1'b1, "CTRL during rst_n");
        read_register(ADDR_INFO, 1'b1, "INFO during rst_n", data);
        write_register(route_address(3, 2), word, 1'b1, "ROUTE during rst_n");
        read_register(credit_address(3, PORT_E, 1), 1'b1, "CREDIT during rst_n", data);
      end
    join
    reset_noise = 1'b0;
    settle_core_reset();
    check_plan_cleared();
    check_quiet(8'h00, 8);
    reset_first_cycles();
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    note("apb_presetn at its minimum length in mid-traffic");
    plan_background();
    start_plan(1'b0);
    run_background(200);
    pulse_apb_reset(APB_RESET_CYCLES);
    check_register(ADDR_CTRL, 32'h1, "CTRL right after apb_presetn");
    check_register(route_address(1, 4), route_expected(1, 4), "ROUTE[4] of router 1 after apb_presetn");
    run_background(200);

    // Reset in the middle of accesses of both kinds, which the master abandons
    for (int offset = 0; offset < 8; offset++) begin
      fork
        read_register(offset % 2 == 0 ? ADDR_INFO : credit_address(2, PORT_E, 1), 1'b0, "access cut by apb_presetn", data);
        begin
          @(negedge apb_pclk);
          repeat (offset) @(negedge apb_pclk);
          apb_presetn = 1'b0;
          repeat (APB_RESET_CYCLES) @(negedge apb_pclk);
          apb_presetn = 1'b1;
        end
      join
      check_register(ADDR_INFO, {16'b0, 8'd8, 8'(NUM_TAGS)}, "INFO after an abandoned access");
    end
    drain(1000);
    check_quiet(8'h00, 8);
    apb_reset_edges();
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    int wait_before = $urandom_range(600, 100);
    note("both resets together from a random state");
    build_random_plan(4, 40, 12);
    for (int link = 0; link < link_count; link++) source_idle_percent[link] = $urandom_range(40);
    start_plan(1'b0);
    feed_every_source(1 << 30);
    fork
      begin
        wait_cycles(wait_before);
        @(negedge apb_pclk);
        #($urandom_range(9000) / 1000.0);
        rst_n = 1'b0;
        apb_presetn = 1'b0;
        fork
          begin
            #(CORE_RESET_CYCLES * period_ns + ($urandom_range(1) == 1 ? 0.0 : 10.0));
            rst_n = 1'b1;
          end
          begin
            #(APB_RESET_CYCLES * 10.0 + ($urandom_range(1) == 1 ? 0.0 : 20.0));
            apb_presetn = 1'b1;
          end
        join
      end
      begin
        wait_cycles(wait_before - 30);
        read_register(router_register(4, OFFSET_STATUS), 1'b0, "STATUS when both resets came", data);
      end
    join
    settle_core_reset();
    for (int link = 0; link < link_count; link++) source_idle_percent[link] = 0;
    check_plan_cleared();

    // Traffic again through every router
    plan_uturns();
    start_plan(1'b0);
    run_background(300);
    drain(1000);
    check_quiet(8'h00, 8);
  endtask

  // R6: a minimum rst_n pulse in every clk cycle of a transfer, for a top register and a router register,
  // and apb_presetn in every apb_pclk cycle of one
  task automatic test_reset_transfer();
    logic [31:0] data;
    int longest = 56;
    bit refused;
    real write_setup_edge;
    real write_end_edge;
    real write_reset_fall;
    real write_reset_rise;
    note("rst_n in every cycle of a transfer");
    for (int offset = 0; offset < longest; offset++) begin
      bit router_access = offset % 2 == 1 || offset >= 32;
      logic [31:0] word = route_word(offset % 5, 5'(offset), offset % 100);
      fork
        begin
          if (router_access) begin
            write_register(route_address(offset % 8, offset % NUM_TAGS), word, 1'b0, "ROUTE with rst_n during the transfer");
          end else begin
            write_register(ADDR_CTRL, 32'h1, 1'b0, "CTRL with rst_n during the transfer");
          end
          write_setup_edge = apb_setup_edge;
          write_end_edge = apb_end_edge;
        end
        begin
          @(negedge apb_pclk);
          repeat (offset) @(negedge clk);
          pulse_core_reset(CORE_RESET_CYCLES);
          write_reset_fall = core_pulse_fall;
          write_reset_rise = core_pulse_rise;
        end
      join
      refused = last_error;
      settle_core_reset();

      // A refused write changed nothing, and the reset cleared the register. An accepted one stays only if it
      // was carried out after the reset.
      begin
        logic [15:0] address = router_access ? route_address(offset % 8, offset % NUM_TAGS) : ADDR_CTRL;
        logic [31:0] reset_value = router_access ? 32'h7 : 32'h0;
        logic [31:0] written = router_access ? word : 32'h1;
        outcome_t outcome = core_reset_outcome(write_setup_edge, write_end_edge);
        read_register(address, 1'b0, "register after rst_n during its write", data);
        if (refused && data != reset_value) begin
          fail($sformatf("%04h reads %08h after a refused write and rst_n, expected %08h", address, data, reset_value));
        end else if (!refused && outcome == OUTCOME_NORMAL && write_setup_edge > write_reset_rise
                     && data != written) begin
          fail($sformatf("%04h reads %08h after a write that followed rst_n, expected %08h", address, data, written));
        end else if (!refused && outcome == OUTCOME_NORMAL && write_end_edge < write_reset_fall
                     && data != reset_value) begin
          fail($sformatf("%04h reads %08h after a write and then rst_n, expected %08h", address, data, reset_value));
        end else if (data != reset_value && data != written) begin
          fail($sformatf("%04h reads %08h, expected %08h or %08h", address, data, reset_value, written));
        end
        if (data != reset_value) begin
          if (router_access) write_register(address, 32'h7, 1'b0, "ROUTE back to its reset value");
          else write_register(address, 32'h0, 1'b0, "CTRL back to 0");
        end
      end
    end

    note("apb_presetn in every cycle of a transfer");
    for (int offset = 0; offset < 10; offset++) begin
      int router = offset % 8;
      logic [31:0] old_word = route_word(PORT_N, 5'(offset), 3);
      logic [31:0] new_word = route_word(PORT_E, 5'(offset + 1), 5);
      write_route(router, 2, PORT_N, 5'(offset), 3, 1'b0);
      fork
        write_register(route_address(router, 2), new_word, 1'b0, "ROUTE cut by apb_presetn");
        begin
          @(negedge apb_pclk);
          repeat (offset) @(negedge apb_pclk);
          apb_presetn = 1'b0;
          repeat (APB_RESET_CYCLES) @(negedge apb_pclk);
          apb_presetn = 1'b1;
        end
      join
      read_register(route_address(router, 2), 1'b0, "ROUTE after its write was cut", data);
      if (data != old_word && data != new_word) begin
        fail($sformatf("ROUTE[2] of router %0d reads %08h after a cut write, expected %08h or %08h", router, data,
                       old_word, new_word));
      end
      write_route(router, 2, 7, 5'b0, 0, 1'b0);
      check_register(ADDR_INFO, {16'b0, 8'd8, 8'(NUM_TAGS)}, "INFO after a cut write");
    end
    check_router_reset(5, 1'b0);
  endtask

  // Credits, queues, discards and reset edges

  // Last router of a sweep ring: even tags end at r1c0, odd tags at r0c0
  function automatic int sweep_last_router(int tag);
    return tag % 2 == 0 ? 4 : 0;
  endfunction

  // Holds the returns of every edge output, or of the last router's edge outputs alone
  function automatic void hold_sweep_edges(bit every_router, bit hold);
    for (int link = 0; link < link_count; link++) begin
      for (int tag = 0; tag < tag_count; tag++) begin
        sink_hold[link][tag] = hold && (every_router || link_router(link) == sweep_last_router(tag));
      end
    end
  endfunction

  // Flits that the tree of a tag can take from a router on once the held outputs stop returning credits:
  // its own queue, and the least that any of its outputs can take. Relaxed once per router so that the
  // values settle from the leaves up.
  function automatic int tree_capacity(int root, int tag);
    int room [ROUTERS];
    for (int router = 0; router < router_count; router++) room[router] = 1 << 20;
    for (int pass = 0; pass < router_count; pass++) begin
      for (int router = 0; router < router_count; router++) begin
        int least = 1 << 20;
        if (route_input[router][tag] >= PORTS) continue;
        for (int port = 0; port < port_count; port++) begin
          int link = edge_link(router, port);
          int take;
          if (!route_mask[router][tag][port]) continue;
          if (link >= 0) take = sink_hold[link][tag] ? credit_value[router][port][tag] : 1 << 20;
          else take = room[neighbour_router(router, port)];
          if (take < least) least = take;
        end
        room[router] = route_depth[router][tag] + least;
      end
    end
    return room[root];
  endfunction

  // Waits until no source sends and no sink receives for a while
  task automatic wait_settled(int timeout_cycles, string label);
    longint last_arrivals = -1;
    longint last_budget = -1;
    for (int waited = 0; waited < timeout_cycles; waited += 40) begin
      longint arrivals = 0;
      longint budget = 0;
      wait_cycles(40);
      for (int link = 0; link < link_count; link++) begin
        arrivals += sink_arrivals[link];
        for (int tag = 0; tag < tag_count; tag++) budget += longint'(source_budget[link][tag]);
      end
      if (arrivals == last_arrivals && budget == last_budget) return;
      last_arrivals = arrivals;
      last_budget = budget;
    end
    fail($sformatf("%s: traffic still moving after %0d cycles", label, timeout_cycles));
  endtask

  // Fills every ring against held outputs and checks the exact number of flits taken at the entry and
  // received at each held output. A counter one too high shows as a drop or an extra flit, one too low
  // as a flit fewer.
  task automatic sweep_fill(string label, bit every_router, bit overflow);
    int offered = 1000;
    hold_sweep_edges(every_router, 1'b1);
    for (int link = 0; link < link_count; link++) begin
      for (int tag = 0; tag < tag_count; tag++) begin
        if (source_limit[link][tag] > 0) source_budget[link][tag] = offered;
      end
    end
    wait_settled(3000, label);
    for (int link = 0; link < link_count; link++) begin
      for (int tag = 0; tag < tag_count; tag++) begin
        if (source_limit[link][tag] > 0) begin
          int wanted = tree_capacity(link_router(link), tag);
          if (offered - source_budget[link][tag] != wanted) begin
            $error("%s: %s took %0d flits of tag %0d, expected %0d", label, link_name(link),
                   offered - source_budget[link][tag], tag, wanted);
            fail("flits taken against held outputs");
          end
        end
        if (sink_hold[link][tag] && sink_held[link][tag] != sink_limit[link][tag]) begin
          $error("%s: %s received %0d flits of tag %0d on %0d credits", label, link_name(link),
                 sink_held[link][tag], tag, sink_limit[link][tag]);
          fail("flits received against granted credits");
        end
      end
    end
    stop_sources();

    // One more flit at every full entry queue is a full drop
    if (overflow) begin
      for (int link = 0; link < link_count; link++) begin
        for (int tag = 0; tag < tag_count; tag++) begin
          if (source_limit[link][tag] > 0) inject_flit(link, tag);
        end
      end
      wait_cycles(40);
      for (int link = 0; link < link_count; link++) begin
        int accepted = 0;
        for (int tag = 0; tag < tag_count; tag++) accepted += source_limit[link][tag] > 0;
        if (accepted > 0) begin
          check_register(router_register(link_router(link), OFFSET_ERRORS), {16'(accepted), 16'h2},
                         $sformatf("ERRORS of router %0d after one flit too many per tag", link_router(link)));
          write_register(router_register(link_router(link), OFFSET_ERRORS), 32'h0, 1'b0, "ERRORS");
        end
      end
    end
  endtask

  // Every queue of every router full, then a discard of every tag in every router. Each discard must
  // empty its queue and return one credit per flit, which the second fill measures.
  task automatic sweep_discard_all();
    note("every edge output held, then full rings and DISCARD of every tag in every router");
    sweep_fill("every edge output held", 1'b1, 1'b1);
    hold_sweep_edges(1'b1, 1'b0);
    drain(2000);
    sweep_fill("last edge outputs held", 1'b0, 1'b0);
    set_enable(1'b0);
    for (int router = 0; router < router_count; router++) begin
      for (int tag = 0; tag < tag_count; tag++) begin
        write_register(router_register(router, OFFSET_DISCARD), 32'(tag), 1'b0, "DISCARD");
      end
    end
    wait_cycles(20);
    for (int router = 0; router < router_count; router++) begin
      check_register(router_register(router, OFFSET_STATUS), 32'h1,
                     $sformatf("STATUS of router %0d after discarding every tag", router));
    end
    for (int link = 0; link < link_count; link++) begin
      for (int tag = 0; tag < tag_count; tag++) begin
        if (source_credit[link][tag] != source_limit[link][tag]) begin
          $error("%s got %0d of %0d credits of tag %0d back from the discard", link_name(link),
                 source_credit[link][tag], source_limit[link][tag], tag);
          fail("credit returns of a discard");
        end
        forget_expected(link, tag);
      end
    end
    hold_sweep_edges(1'b1, 1'b0);
    wait_cycles(10);

    set_enable(1'b1);
    sweep_fill("last edge outputs held after the discards", 1'b0, 1'b0);
    hold_sweep_edges(1'b1, 1'b0);
    drain(2000);
    check_register(ADDR_STATUS, 32'h1, "STATUS after the discards");
  endtask

  // Counters read back against the bench's accounting: every output of one tag in every router, the
  // tag moving on by two from router to router. All 640 would take about 40 us of APB time.
  task automatic read_back_credits();
    for (int router = 0; router < router_count; router++) begin
      int tag = (2 * router + router / 4) % NUM_TAGS;
      for (int port = 0; port < port_count; port++) begin
        check_register(credit_address(router, port, tag), 32'(credit_value[router][port][tag]),
                       $sformatf("CREDIT[%s][%0d] of router %0d after traffic", port_name(port), tag, router));
      end
    end
  endtask

  // Queues of several depths at the edge inputs of every router, filled to exactly their depth while
  // disabled. One flit more per tag is a counted full drop, and every stored flit leaves in order on the
  // core output.
  task automatic queue_depths();
    int depths[4] = '{1, 6, 16, 105};
    int ports[$];
    note("queues filled to their depth in every router");
    fresh_start();
    clear_plan();
    for (int router = 0; router < router_count; router++) begin
      router_edge_ports(router, ports);
      for (int index = 0; index < 4; index++) begin
        plan_route(router, router % 4 + 4 * index, ports[index % ports.size()], 5'(1 << PORT_CORE),
                   depths[(index + router) % 4]);
      end
    end
    for (int link = 0; link < link_count; link++) begin
      for (int tag = 0; tag < tag_limit; tag++) plan_edge_credit[link][tag] = 0;
    end
    apply_plan(1'b0);

    // Core output counters filled by returns. The deepest queue's counter starts above 64, so that its
    // upper bits count down and up again.
    for (int router = 0; router < router_count; router++) begin
      for (int index = 0; index < 4; index++) begin
        int tag = router % 4 + 4 * index;
        int credits = index == (7 - router) % 4 ? 66 : 2 + index;
        credit_value[router][PORT_CORE][tag] = credits;
        grant_credits(LINK_CORE0 + router, tag, credits);
      end
    end
    refresh_paths();
    wait_cycles(90);

    for (int link = 0; link < link_count; link++) begin
      for (int tag = 0; tag < tag_count; tag++) source_budget[link][tag] = source_limit[link][tag];
    end
    send_only(400);
    for (int link = 0; link < link_count; link++) begin
      for (int tag = 0; tag < tag_count; tag++) begin
        if (source_limit[link][tag] > 0) inject_flit(link, tag);
      end
    end
    wait_cycles(20);
    for (int router = 0; router < router_count; router++) begin
      int largest = router % 4 + 4 * ((7 - router) % 4);
      check_register(count_address(router, largest), 32'(route_depth[router][largest]),
                     $sformatf("COUNT[%0d] of router %0d when full", largest, router));
      check_register(router_register(router, OFFSET_ERRORS), {16'd4, 16'h2},
                     $sformatf("ERRORS of router %0d after one flit too many per tag", router));
      write_register(router_register(router, OFFSET_ERRORS), 32'h0, 1'b0, "ERRORS");
    end
    set_enable(1'b1);
    drain(1500);
    set_enable(1'b0);
    for (int router = 0; router < router_count; router++) begin
      int largest = router % 4 + 4 * ((7 - router) % 4);
      check_register(credit_address(router, PORT_CORE, largest), 32'd66,
                     $sformatf("CREDIT[core][%0d] of router %0d after draining", largest, router));
    end
  endtask

  // Reset release, core side. The routers take flits from F7 (the seventh clk edge after rst_n rises),
  // and right after a reset every flit is a counted tag drop. A flit sampled on F6 must vanish.
  task automatic reset_first_cycles();
    logic [31:0] data;
    note("first cycle after rst_n for flits and APB accesses");
    pulse_core_reset(CORE_RESET_CYCLES);

    // Still the negedge at which rst_n rose, so the cycle count is that of F0
    for (int router = 0; router < router_count; router++) begin
      for (int slot = 0; slot < 2; slot++) begin
        timed_armed[LINK_CORE0 + router][slot] = 1'b1;
        timed_cycle[LINK_CORE0 + router][slot] = cycle + (slot == 0 ? 64'd5 : 64'd6);
        timed_data[LINK_CORE0 + router][slot] = {1'b0, 5'(router), 32'($urandom)};
      end
    end
    settle_core_reset();
    for (int router = 0; router < router_count; router++) begin
      read_register(router_register(router, OFFSET_ERRORS), 1'b0, "ERRORS", data);
      if (data != 32'h0001_0001) begin
        $error("router %0d: ERRORS %08h after flits sampled on F6 and F7 of rst_n, expected 00010001 (the F7 flit alone)",
               router, data);
        fail("first flit after rst_n");
      end
      write_register(router_register(router, OFFSET_ERRORS), 32'h0, 1'b0, "ERRORS");
    end

    // A CTRL write is decided on the fourth clk edge after A. If that edge is F6 it is carried out, if it
    // is F5 it is refused.
    for (int early = 0; early < 2; early++) begin
      real rise_before_a;
      fork
        write_register(ADDR_CTRL, 32'h1, early == 1, "CTRL around the rst_n release");
        begin
          @(posedge apb_psel);
          repeat (early + 1) @(negedge clk);
          rst_n = 1'b0;
          repeat (CORE_RESET_CYCLES) @(negedge clk);
          rst_n = 1'b1;
          @(posedge apb_pclk);
          rise_before_a = ($realtime - core_rise_time[core_rise_time.size() - 1]) / period_ns;
        end
      join
      if (rise_before_a != (early == 1 ? 1.25 : 2.25)) begin
        fail($sformatf("bench timing: rst_n rose %0.2f cycles before A", rise_before_a));
      end
      if (last_error != (early == 1)) begin
        $error("CTRL write decided on F%0d of rst_n was %s", early == 1 ? 5 : 6, last_error ? "refused" : "carried out");
        fail("first APB access after rst_n");
      end
      settle_core_reset();
      if (early == 1) check_register(ADDR_CTRL, 32'h0, "CTRL after a refused write and rst_n");
    end
    check_register(ADDR_CTRL, 32'h0, "CTRL");
  endtask

  // Reset edges, APB side. The APB half takes a transfer from the third apb_pclk edge after apb_presetn
  // rises, so one whose first cycle ends on the second edge is held a cycle longer. The core half is reset
  // as soon as apb_presetn falls: an access it would start on the next clk edge is dropped, and one it
  // started before the fall is carried out.
  task automatic apb_reset_edges();
    logic [31:0] data;
    int usual;
    note("first transfer after apb_presetn, and an access cut on either side of its start");
    if (enable_mirror) set_enable(1'b0);
    read_register(ADDR_CTRL, 1'b0, "CTRL", data);
    usual = apb_length;
    for (int late = 0; late < 2; late++) begin
      pulse_apb_reset(APB_RESET_CYCLES);
      if (late == 1) @(negedge apb_pclk);
      read_register(ADDR_CTRL, 1'b0, "CTRL right after apb_presetn", data);
      if (apb_length != usual + 1 - late) begin
        $error("CTRL read with its first cycle ending on edge %0d after apb_presetn rose took %0d apb_pclk cycles, expected %0d",
               2 + late, apb_length, usual + 1 - late);
        fail("first transfer after apb_presetn");
      end
    end

    for (int started = 0; started < 2; started++) begin
      fork
        write_register(ADDR_CTRL, 32'h1, 1'b0, "CTRL cut by apb_presetn");
        begin
          @(posedge apb_psel);
          @(posedge apb_pclk);
          repeat (2 + started) @(posedge clk);
          @(negedge clk);
          apb_presetn = 1'b0;
          repeat (2) @(negedge apb_pclk);
          apb_presetn = 1'b1;
        end
      join
      if (!last_aborted) fail("CTRL write was not cut by apb_presetn");
      read_register(ADDR_CTRL, 1'b0, "CTRL after a cut write", data);
      if (data != 32'(started)) begin
        $error("CTRL reads %0d after apb_presetn fell %s the core half started the write", data,
               started == 1 ? "after" : "before");
        fail("access cut by apb_presetn");
      end
    end
    set_enable(1'b0);
  endtask

  // Watchdog
  initial begin
    int limit_us;
    limit_us = 200;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
    finish_run();
  end

  // Each test runs in a process of its own, which keeps the simulator's code for each one apart
  bit test_started = 1'b0;
  bit test_done = 1'b0;

  initial begin
    int seed;
    seed = 1;
    error_count = 0;
    debug = $test$plusargs("debug");
    $timeformat(-9, 1, "", 0);
    apb_accesses = 0;
    apb_checked = 1'b0;
    apb_presetn_last = 1'b0;
    core_reset_fall_cycle = 0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    link_rx_valid = '0;
    link_rx_data = '0;
    link_tx_credit_valid = '0;
    link_tx_credit_tag = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "latency";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reset_mirror();
    clear_plan();
    init_links();
    note($sformatf("test %s, seed %0d, clock period %0.3f ns, %0d tags", test_name, seed, period_ns, NUM_TAGS));

    power_on_reset(test_name == "reset_both");
    if (!(test_name inside {"latency", "workload", "directed", "sweep", "config", "random", "reset_core",
                            "reset_apb", "reset_both", "reset_transfer", "trace"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    test_started = 1'b1;
    wait (test_done);
    note($sformatf("%0d APB accesses", apb_accesses));
    finish_run();
  end

  initial begin
    wait (test_started);
    if (test_name == "latency") begin
      test_latency();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "directed") begin
      test_directed();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "sweep") begin
      test_sweep();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "config") begin
      test_config();
      test_done = 1'b1;
    end
  end

  initial begin
    int seed;
    seed = 1;
    wait (test_started);
    if (test_name == "random") begin
      void'($value$plusargs("seed=%d", seed));
      test_random(seed == 1 ? 25 : 70);
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_both") begin
      test_reset_both();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_transfer") begin
      test_reset_transfer();
      test_done = 1'b1;
    end
  end

`include "zrtr_tb_trace.svh"

endmodule
