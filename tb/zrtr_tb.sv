// Cluster testbench with a neighbour at every link, an APB master and a scoreboard
`timescale 1ns / 1ps

module zrtr_tb;

  import zrtr_tb_pkg::*;

  localparam int NUM_TAGS = zrtr_pkg::NUM_TAGS;
  localparam int QUEUE_DEPTH = zrtr_pkg::QUEUE_DEPTH;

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

  // A credit return on the pins releases a flit waiting for it onto the output pins five cycles later
  localparam int CREDIT_RELEASE = 5;

  // Flits timed against an APB access (wait_access_cycles): a STATUS read swept over seven flit cycles
  // around a lone flit, and a stream that starts after a ROUTE write is decided and runs past its walk
  localparam int STATUS_WINDOW_SPAN = 7;
  localparam int WALK_STREAM_START = 20;

  // An access starts on the edge that ends its first cycle only once the acknowledge of the access before
  // it has dropped, which at 2.2 ns takes a few cycles after pready
  localparam int HANDSHAKE_SETTLE = 6;

  // Limits of the bench itself. A run ends at its first failure, because the mutant and gate-level
  // runs repeat every run and a failing one only costs time from there on; +max_errors=N lets a run go
  // on to its Nth failure when debugging.
  localparam int APB_TIMEOUT = 300;
  int max_errors = 1;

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

  // The APB clock is offset by a quarter nanosecond so that its edges never meet the core clock's. It runs
  // at the specification's 100 MHz unless +apb_period_ns gives another period: the runs whose subject is
  // the fabric, not the APB, configure at 2.2 ns (about 455 MHz), which shortens their hundreds of accesses
  // and moves the APB edges against clk from access to access, since 2.2 is no multiple of the clk
  // period. The handshake's cycle counts are judged at 10 ns only.
  localparam real APB_SPEC_PERIOD_NS = 10.0;
  real apb_period_ns;
  initial begin
    apb_period_ns = APB_SPEC_PERIOD_NS;
    void'($value$plusargs("apb_period_ns=%f", apb_period_ns));
    apb_pclk = 1'b0;
    #0.25;
    forever #(apb_period_ns / 2.0) apb_pclk = ~apb_pclk;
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
    if (error_count >= max_errors) begin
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
  int          source_skip_period [NUM_LINKS];
  int          source_skip_phase [NUM_LINKS];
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
  longint      sink_tag_arrivals [NUM_LINKS][MAX_TAGS];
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
  real                  rate_window_start_ns;
  real                  rate_window_end_ns;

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
      source_skip_period[link] = 0;
      source_skip_phase[link] = 0;
      sink_bogus_percent[link] = 0;
      source_sent[link] = 0;
      credit_returns[link] = 0;
      last_credit_delay[link] = 0;
      sink_delay[link] = 1;
      sink_delay_spread[link] = 0;
      sink_stall[link] = 1'b0;
      sink_ignore[link] = 1'b0;
      sink_arrivals[link] = 0;
      for (int tag = 0; tag < tag_limit; tag++) sink_tag_arrivals[link][tag] = 0;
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
    sink_tag_arrivals[link][tag]++;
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
    if (source_skip_period[link] > 0
        && cycle % longint'(source_skip_period[link]) == longint'(source_skip_phase[link])) return;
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
  bit     apb_fall_now;
  bit     apb_fall_before;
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
      apb_length = int'((apb_end_edge - apb_setup_edge) / apb_period_ns) + 1;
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

  // Port rules of the APB half. Its registers take apb_presetn on the second apb_pclk edge after the fall,
  // so up to that edge they can still answer a transfer that the master abandoned at the fall, and the
  // first two edges after a fall are not judged.
  always @(posedge apb_pclk) begin
    apb_fall_now = !apb_presetn && apb_presetn_last;
    if (apb_checked && !apb_fall_now && !apb_fall_before) begin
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
    apb_fall_before = apb_fall_now;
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
    if (outcome == OUTCOME_NORMAL && !resets_near(apb_setup_edge, apb_end_edge)
        && apb_period_ns == APB_SPEC_PERIOD_NS) begin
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
    rate_window_start_ns = $realtime;
    wait_cycles(window);
    idle_watch = '0;
    rate_window_end_ns = $realtime;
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
    $display("FIGURE rate_window_start_ns %0.1f", rate_window_start_ns);
    $display("FIGURE rate_window_end_ns %0.1f", rate_window_end_ns);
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

  // Waits for the next APB access and then for a number of clk edges, counted from the last clk edge
  // before the apb_pclk edge that ends the access's first cycle. The request leaves on that apb_pclk edge
  // and is sampled on the next clk edge, so a flit placed this way meets the access in the same cycle
  // whatever the phase of the two clocks.
  task automatic wait_access_cycles(int edges);
    real first_edge;
    @(posedge apb_psel);
    first_edge = $realtime + apb_period_ns / 2.0;
    do @(posedge clk); while ($realtime + period_ns < first_edge);
    repeat (edges) @(posedge clk);
  endtask

  // Every tag of every router on the core input with an equal share of its 128 entries, sent back to the
  // core output. Every queue of the cluster is then reached from a bench link.
  task automatic plan_core_queues();
    clear_plan();
    for (int router = 0; router < router_count; router++) begin
      for (int tag = 0; tag < tag_count; tag++) begin
        plan_route(router, tag, PORT_CORE, 5'(1 << PORT_CORE), 128 / NUM_TAGS);
        write_route(router, tag, PORT_CORE, 5'(1 << PORT_CORE), 128 / NUM_TAGS, 1'b0);
      end
    end
    refresh_paths();
    reload_source_credits();
  endtask

  // Every queue filled to its depth while disabled; one flit more per tag is a full drop
  task automatic core_queues_full();
    note("every queue of every router filled to its depth");
    for (int router = 0; router < router_count; router++) begin
      for (int tag = 0; tag < tag_count; tag++) begin
        source_budget[LINK_CORE0 + router][tag] = source_limit[LINK_CORE0 + router][tag];
      end
    end
    send_only(400);
    for (int router = 0; router < router_count; router++) begin
      for (int tag = 0; tag < tag_count; tag++) inject_flit(LINK_CORE0 + router, tag);
    end
    wait_cycles(NUM_TAGS + 10);
    for (int router = 0; router < router_count; router++) begin
      check_register(router_register(router, OFFSET_ERRORS), {16'(NUM_TAGS), first_injected(router), 8'h02},
                     $sformatf("ERRORS of router %0d after one flit too many for every tag", router));
      write_register(router_register(router, OFFSET_ERRORS), 32'h0, 1'b0, "ERRORS");
    end
  endtask

  // One credit in circulation per tag, with the queues full and the counters at 0. The sink returns the
  // credit a fixed delay after each flit, and each return must release the next flit CREDIT_RELEASE
  // cycles later, so the flits of a tag arrive at a constant spacing. Two tags run at a time, the second
  // started half a spacing after the first, so that they never want the core output in the same cycle.
  task automatic core_credit_release();
    int flits = 128 / NUM_TAGS;
    int spacing = sink_delay[LINK_CORE0] + CREDIT_RELEASE;
    note("every core counter refilled from 0 by single returns");
    set_enable(1'b1);
    for (int pair = 0; pair < tag_count; pair += 2) begin
      int left [ROUTERS][2];
      longint last [ROUTERS][2];
      int arrivals [ROUTERS][2];
      bit wrong [ROUTERS][2];
      for (int index = 0; index < 2; index++) begin
        int tag = pair + index;
        for (int router = 0; router < router_count; router++) begin
          credit_value[router][PORT_CORE][tag] = 1;
          grant_credits(LINK_CORE0 + router, tag, 1);
          left[router][index] = expected[LINK_CORE0 + router][tag].size();
          arrivals[router][index] = 0;
          wrong[router][index] = 1'b0;
        end
        refresh_paths();
        if (index == 0) wait_cycles(spacing / 2);
      end
      for (int waited = 0; waited < flits * (spacing + 2) + 20; waited++) begin
        wait_cycles(1);
        for (int router = 0; router < router_count; router++) begin
          for (int index = 0; index < 2; index++) begin
            int tag = pair + index;
            if (expected[LINK_CORE0 + router][tag].size() == left[router][index]) continue;
            left[router][index] = expected[LINK_CORE0 + router][tag].size();
            if (arrivals[router][index] > 0 && cycle - last[router][index] != longint'(spacing)
                && !wrong[router][index]) begin
              wrong[router][index] = 1'b1;
              fail($sformatf("core%0d tag %0d: flit %0d came %0d cycles after the one before, expected %0d", router,
                             tag, arrivals[router][index], cycle - last[router][index], spacing));
            end
            last[router][index] = cycle;
            arrivals[router][index]++;
          end
        end
      end
      for (int router = 0; router < router_count; router++) begin
        for (int index = 0; index < 2; index++) begin
          if (arrivals[router][index] != flits) begin
            fail($sformatf("core%0d tag %0d: %0d flits left on one credit, expected %0d", router, pair + index,
                           arrivals[router][index], flits));
          end
        end
      end
    end
  endtask

  // The enable rises while every router is discarding a tag that its core keeps feeding. The flag must
  // clear in the first enabled cycle and the flits still queued leave in order. Two rounds take every tag
  // once somewhere in the cluster.
  task automatic core_discard_enable();
    note("enable during a discard in every router");
    for (int round = 0; round < 2; round++) begin
      int tags [ROUTERS];
      for (int router = 0; router < router_count; router++) tags[router] = (router + 3 + ROUTERS * round) % NUM_TAGS;
      set_enable(1'b0);
      for (int router = 0; router < router_count; router++) source_budget[LINK_CORE0 + router][tags[router]] = 1 << 30;
      wait_cycles(30);
      for (int router = 0; router < router_count; router++) begin
        expected_skip[LINK_CORE0 + router][tags[router]] = 1'b1;
        write_register(router_register(router, OFFSET_DISCARD), 32'(tags[router]), 1'b0, "DISCARD of a tag still fed");
      end
      set_enable(1'b1);
      drain(1000);
      for (int router = 0; router < router_count; router++) begin
        if (expected_skip[LINK_CORE0 + router][tags[router]]) begin
          fail($sformatf("router %0d: no flit of tag %0d was left to send after the enable ended its discard", router,
                         tags[router]));
        end
      end
    end
  endtask

  // A lone flit is inside its router from the input register to the output register, so STATUS reads
  // busy for exactly ROUTER_LATENCY consecutive flit cycles around a read, at the same place in every
  // router.
  task automatic core_status_window();
    int first_router_start = -1;
    note("router STATUS around a lone flit, in every router");
    for (int router = 0; router < router_count; router++) begin
      int tag = (router + 9) % NUM_TAGS;
      string pattern = "";
      int busy = 0;
      int start = -1;
      int stop = -1;
      for (int offset = 0; offset < STATUS_WINDOW_SPAN; offset++) begin
        logic [31:0] data;
        wait_cycles(HANDSHAKE_SETTLE);
        fork
          read_register(router_register(router, OFFSET_STATUS), 1'b0, "STATUS with a lone flit", data);
          begin
            wait_access_cycles(offset);
            source_budget[LINK_CORE0 + router][tag] = 1;
          end
        join
        pattern = {pattern, data[0] ? "." : "B"};
        if (!data[0]) begin
          busy++;
          if (start < 0) start = offset;
          stop = offset;
        end
      end
      if (busy != ROUTER_LATENCY || stop - start + 1 != busy) begin
        fail($sformatf("router %0d: STATUS busy pattern %s over flit offsets 0 to %0d, expected %0d busy in a row",
                       router, pattern, STATUS_WINDOW_SPAN - 1, ROUTER_LATENCY));
      end else if (first_router_start >= 0 && start != first_router_start) begin
        fail($sformatf("router %0d: STATUS busy from offset %0d, router 0 from %0d", router, start, first_router_start));
      end
      if (router == 0) first_router_start = start;
      if (debug) note($sformatf("router %0d STATUS pattern %s", router, pattern));
    end
    drain(200);
  endtask

  // An accepted ROUTE write lays out the regions again. Flits that arrive during the walk are full drops,
  // and the ones after it are queued and sent once enabled, so every flit shows either in the drop count
  // or at the core output.
  task automatic core_walk_drops();
    int flits = 128 / NUM_TAGS;
    int dropped [ROUTERS];
    longint start_count [ROUTERS];
    note("ROUTE rewritten in every router with flits arriving during the walk");
    set_enable(1'b0);
    for (int router = 0; router < router_count; router++) begin
      int tag = (router + 5) % NUM_TAGS;
      int link = LINK_CORE0 + router;
      logic [31:0] errors;
      start_count[router] = sink_arrivals[link];
      wait_cycles(HANDSHAKE_SETTLE);
      fork
        write_register(route_address(router, tag), route_expected(router, tag), 1'b0, "ROUTE with flits on the way");
        begin
          wait_access_cycles(WALK_STREAM_START);
          source_budget[link][tag] = flits;
        end
      join
      wait_cycles(10);
      read_register(router_register(router, OFFSET_ERRORS), 1'b0, "ERRORS after the walk", errors);
      dropped[router] = int'(errors[31:16]);
      if (errors[15:0] != {3'(PORT_CORE), 5'(tag), 8'h02} || dropped[router] == 0 || dropped[router] == flits) begin
        fail($sformatf("router %0d: ERRORS %08h after %0d flits sent across the end of a walk, expected some as full drops",
                       router, errors, flits));
      end

      // Credits of the dropped flits never return, and the queued flits follow the dropped ones
      for (int index = 0; index < dropped[router] && credit_pending[link][tag].size() > 0; index++) begin
        credit_pending[link][tag].pop();
        source_credit[link][tag]++;
      end
      expected_skip[link][tag] = 1'b1;
      write_register(router_register(router, OFFSET_ERRORS), 32'h0, 1'b0, "ERRORS");
    end
    set_enable(1'b1);
    drain(1000);
    for (int router = 0; router < router_count; router++) begin
      int queued = int'(sink_arrivals[LINK_CORE0 + router] - start_count[router]);
      if (debug) note($sformatf("router %0d: %0d dropped during the walk, %0d queued", router, dropped[router], queued));
      if (dropped[router] + queued != flits) begin
        fail($sformatf("router %0d: of %0d flits sent around a ROUTE write %0d were dropped and %0d queued",
                       router, flits, dropped[router], queued));
      end
    end
  endtask

  // A core reset empties every queue, whatever it held, so STATUS reads empty again
  task automatic core_reset_full();
    note("rst_n with every queue of every router holding flits");
    set_enable(1'b0);
    for (int router = 0; router < router_count; router++) begin
      for (int tag = 0; tag < tag_count; tag++) begin
        source_budget[LINK_CORE0 + router][tag] = source_limit[LINK_CORE0 + router][tag];
      end
    end
    send_only(400);
    check_register(ADDR_STATUS, 32'h0, "STATUS with every queue holding flits");
    fresh_start();
    check_register(ADDR_STATUS, 32'h1, "STATUS after rst_n with every queue holding flits");
  endtask

  // Every queue, core counter, discard flag and region walk of the cluster
  task automatic directed_core_queues();
    note("every queue of every router from its core port");
    fresh_start();
    plan_core_queues();
    core_queues_full();
    core_credit_release();
    core_discard_enable();
    core_status_window();
    core_walk_drops();
    core_discard_disabled();
    core_reset_full();
  endtask

  // Every tag of every router on the core input and back out of the core output, with every queue kept
  // backlogged, so all 16 tags are eligible in every cycle. Each core input must then pick them in turn,
  // and its core output carries 0, 1, ... 15, 0 and so on. Breaks are noted per router and failed once
  // for all routers, so that a run which ends at its first failure still names each router that broke.
  task automatic directed_pick_rotation();
    int depth = QUEUE_DEPTH / NUM_TAGS;
    int window = 400;
    string rule = "an input picks its eligible tags in turn";
    longint seen [ROUTERS][MAX_TAGS];
    int previous [ROUTERS];
    int flits [ROUTERS];
    bit broke [ROUTERS];
    string routers = "";
    int fewest = 1 << 30;
    note("round-robin pick over every tag at every core input");
    fresh_start();
    plan_core_queues();
    for (int router = 0; router < router_count; router++) begin
      for (int tag = 0; tag < tag_count; tag++) begin
        credit_value[router][PORT_CORE][tag] = depth;
        grant_credits(LINK_CORE0 + router, tag, depth);
      end
    end
    refresh_paths();

    // Fill while disabled
    feed_every_source(1 << 30);
    wait_cycles(NUM_TAGS * depth + 20);
    set_enable(1'b1);

    // Order of the tags at every core output
    for (int router = 0; router < router_count; router++) begin
      previous[router] = -1;
      flits[router] = 0;
      broke[router] = 1'b0;
      for (int tag = 0; tag < tag_count; tag++) seen[router][tag] = sink_tag_arrivals[LINK_CORE0 + router][tag];
    end
    for (int waited = 0; waited < window; waited++) begin
      wait_cycles(1);
      for (int router = 0; router < router_count; router++) begin
        for (int tag = 0; tag < tag_count; tag++) begin
          if (sink_tag_arrivals[LINK_CORE0 + router][tag] == seen[router][tag]) continue;
          seen[router][tag] = sink_tag_arrivals[LINK_CORE0 + router][tag];
          if (previous[router] >= 0 && tag != (previous[router] + 1) % NUM_TAGS && !broke[router]) begin
            broke[router] = 1'b1;
            note($sformatf("r%0dc%0d: tag %0d left the core output after tag %0d, expected tag %0d",
                           router_row(router), router_col(router), tag, previous[router],
                           (previous[router] + 1) % NUM_TAGS));
          end
          previous[router] = tag;
          flits[router]++;
        end
      end
    end

    // A router that sends too little is a break as well, because its order shows nothing
    for (int router = 0; router < router_count; router++) begin
      if (flits[router] < 2 * NUM_TAGS) begin
        broke[router] = 1'b1;
        note($sformatf("r%0dc%0d: %0d flits on the core output in %0d cycles", router_row(router),
                       router_col(router), flits[router], window));
      end
      if (broke[router]) begin
        routers = {routers, routers == "" ? "" : ", ", $sformatf("r%0dc%0d", router_row(router), router_col(router))};
      end
      if (flits[router] < fewest) fewest = flits[router];
    end
    note($sformatf("core outputs: at least %0d flits each in %0d cycles", fewest, window));
    if (routers != "") begin
      fail($sformatf("%s: the %0d backlogged tags were not taken in turn at the core input of %s over %0d cycles",
                     rule, NUM_TAGS, routers, window));
    end
    drain(1000);
  endtask

  // Queues of the largest depth, 128 entries. In each round every router takes one tag on its core input
  // and the next tag on its mesh edge input, both sent back out of the port they came from. Eight rounds
  // take every tag of every router once. A full queue counts exactly 128, the next flit is a full drop,
  // and all 128 leave in order. The two output counters start at their largest value, 128. Once every
  // credit is back, one more flit of each tag is sent with its return held, and both counters must then
  // read 127. We read them before the return, because a wrong result of a spend from 128 can be put
  // right by the counter's next update.
  task automatic directed_full_depth();
    note("every tag of every router in a queue of 128 entries");
    for (int round = 0; round < tag_count / 2; round++) begin
      fresh_start();
      for (int router = 0; router < router_count; router++) begin
        int core_tag = (2 * round + router) % NUM_TAGS;
        int edge_tag = (core_tag + 1) % NUM_TAGS;
        int edge_port = router < 4 ? PORT_N : PORT_S;
        write_route(router, core_tag, PORT_CORE, 5'(1 << PORT_CORE), QUEUE_DEPTH, 1'b0);
        write_route(router, edge_tag, edge_port, 5'(1 << edge_port), QUEUE_DEPTH, 1'b0);
        credit_value[router][PORT_CORE][core_tag] = QUEUE_DEPTH;
        credit_value[router][edge_port][edge_tag] = QUEUE_DEPTH;
        grant_credits(LINK_CORE0 + router, core_tag, QUEUE_DEPTH);
        grant_credits(edge_link(router, edge_port), edge_tag, QUEUE_DEPTH);
      end
      refresh_paths();
      reload_source_credits();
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
      if (round == 0) begin
        check_register(count_address(0, 0), 32'(QUEUE_DEPTH), "COUNT[0] of router 0 with 128 flits queued");
      end
      check_register(ADDR_STATUS, 32'h0000_FF00, "STATUS with full queues of 128 entries and one flit too many");
      set_enable(1'b1);
      drain(1000);

      // One flit more per tag, whose credit return is held
      for (int router = 0; router < router_count; router++) begin
        int core_tag = (2 * round + router) % NUM_TAGS;
        int edge_port = router < 4 ? PORT_N : PORT_S;
        sink_hold[LINK_CORE0 + router][core_tag] = 1'b1;
        sink_hold[edge_link(router, edge_port)][(core_tag + 1) % NUM_TAGS] = 1'b1;
      end
      for (int link = 0; link < link_count; link++) begin
        for (int tag = 0; tag < tag_count; tag++) source_budget[link][tag] = int'(source_limit[link][tag] > 0);
      end
      send_only(100);
      wait_cycles(12);
      for (int router = 0; router < router_count; router++) begin
        int core_tag = (2 * round + router) % NUM_TAGS;
        int edge_port = router < 4 ? PORT_N : PORT_S;
        check_register(credit_address(router, PORT_CORE, core_tag), 32'(QUEUE_DEPTH - 1),
                       $sformatf("CREDIT[core][%0d] of router %0d after one flit spent from 128", core_tag, router));
        check_register(credit_address(router, edge_port, (core_tag + 1) % NUM_TAGS), 32'(QUEUE_DEPTH - 1),
                       $sformatf("CREDIT[%s][%0d] of router %0d after one flit spent from 128",
                                 port_name(edge_port), (core_tag + 1) % NUM_TAGS, router));
      end
      for (int link = 0; link < link_count; link++) begin
        for (int tag = 0; tag < tag_count; tag++) sink_hold[link][tag] = 1'b0;
      end
      drain(200);
    end
  endtask

  // A CREDIT write changes its own counter only, and every counter keeps what was written. In each router,
  // one counter of every tag is written, at an output that moves on with the tag, and then all five
  // counters of that tag are read back.
  task automatic directed_credit_writes();
    note("one CREDIT write per tag in every router, each followed by the five counters of its tag");
    fresh_start();
    for (int router = 0; router < router_count; router++) begin
      for (int tag = 0; tag < tag_count; tag++) begin
        int port = (tag + router) % PORTS;
        write_credit(router, port, tag, 1 + (37 * tag + 11 * router + 5 * port) % QUEUE_DEPTH, 1'b0);
        for (int read_port = 0; read_port < port_count; read_port++) begin
          check_register(credit_address(router, read_port, tag), 32'(credit_value[router][read_port][tag]),
                         $sformatf("CREDIT[%s][%0d] of router %0d after a write to CREDIT[%s][%0d]",
                                   port_name(read_port), tag, router, port_name(port), tag));
        end
      end
    end
  endtask

  // Every tag of router 0 on its S input, fed through router 4, which takes them at its core input. Both
  // inputs hold two flits of every tag when the enable drops, and every tag is then discarded in both
  // routers. Router 0 returns its credits to router 4's N counters, which must read back full.
  task automatic directed_inner_discard();
    int feeder = neighbour_router(0, PORT_S);
    int entry = edge_link(feeder, PORT_CORE);
    int depth = 2;
    note("DISCARD of every tag at an inner input and at the input feeding it");
    fresh_start();
    clear_plan();
    for (int tag = 0; tag < tag_count; tag++) begin
      plan_route(0, tag, PORT_S, 5'(1 << PORT_W), depth);
      plan_route(feeder, tag, PORT_CORE, 5'(1 << PORT_N), depth);
      plan_edge_credit[LINK_W0][tag] = 0;
    end
    start_plan(1'b0);

    // Router 0 has no credit toward W, so both queues fill
    for (int tag = 0; tag < tag_count; tag++) source_budget[entry][tag] = 2 * depth;
    send_only(300);
    wait_cycles(10);
    set_enable(1'b0);
    for (int tag = 0; tag < tag_count; tag++) begin
      write_register(router_register(0, OFFSET_DISCARD), 32'(tag), 1'b0, "DISCARD at router 0");
      write_register(router_register(feeder, OFFSET_DISCARD), 32'(tag), 1'b0,
                     $sformatf("DISCARD at router %0d", feeder));
    end
    wait_router_quiet(0, 300);
    wait_router_quiet(feeder, 300);

    for (int tag = 0; tag < tag_count; tag++) begin
      check_register(credit_address(feeder, PORT_N, tag), 32'(depth),
                     $sformatf("CREDIT[n][%0d] of router %0d after the discard behind it", tag, feeder));
      if (source_credit[entry][tag] != source_limit[entry][tag]) begin
        $error("%s got %0d of %0d credits of tag %0d back from the discard", link_name(entry),
               source_credit[entry][tag], source_limit[entry][tag], tag);
        fail("credit returns of a discard");
      end
      forget_expected(LINK_W0, tag);
    end
  endtask

  // Every tag of every core input discarded with the enable held at 0. Each queue must empty before the
  // enable returns, with one credit back per flit, and the router must then read empty and idle.
  task automatic core_discard_disabled();
    int flits = 2;
    note("DISCARD of every core queue in every router while disabled");
    if (enable_mirror) set_enable(1'b0);
    for (int router = 0; router < router_count; router++) begin
      for (int tag = 0; tag < tag_count; tag++) source_budget[LINK_CORE0 + router][tag] = flits;
    end
    send_only(NUM_TAGS * flits + 20);
    for (int router = 0; router < router_count; router++) begin
      for (int tag = 0; tag < tag_count; tag++) begin
        forget_expected(LINK_CORE0 + router, tag);
        write_register(router_register(router, OFFSET_DISCARD), 32'(tag), 1'b0, "DISCARD of a core queue");
      end
    end
    wait_cycles(flits + 10);
    for (int router = 0; router < router_count; router++) begin
      check_register(router_register(router, OFFSET_STATUS), 32'h1,
                     $sformatf("STATUS of router %0d after discarding its core queues while disabled", router));
      for (int tag = 0; tag < tag_count; tag++) begin
        if (source_credit[LINK_CORE0 + router][tag] != source_limit[LINK_CORE0 + router][tag]) begin
          fail($sformatf("core%0d got %0d of %0d credits of tag %0d back from a discard while disabled", router,
                         source_credit[LINK_CORE0 + router][tag], source_limit[LINK_CORE0 + router][tag], tag));
        end
      end
    end
  endtask

  // Every core input picks a middle tag, then rst_n. Afterwards a lower and a higher tag wait at each
  // core input for the same output, and the first pick after the enable must be the lower one.
  task automatic core_pick_after_reset();
    int middle = NUM_TAGS / 2;
    int low [ROUTERS];
    int high [ROUTERS];
    int first [ROUTERS];
    bit waiting;
    note("first tag picked at every core input after rst_n");
    for (int router = 0; router < router_count; router++) begin
      write_route(router, middle, PORT_CORE, 5'(1 << PORT_CORE), 2, 1'b0);
      credit_value[router][PORT_CORE][middle] = 1;
      grant_credits(LINK_CORE0 + router, middle, 1);
    end
    refresh_paths();
    reload_source_credits();
    set_enable(1'b1);
    for (int router = 0; router < router_count; router++) source_budget[LINK_CORE0 + router][middle] = 1;
    drain(200);
    fresh_start();

    for (int router = 0; router < router_count; router++) begin
      low[router] = router % middle;
      high[router] = middle + 1 + router % (NUM_TAGS - middle - 1);
      first[router] = -1;
      write_route(router, low[router], PORT_CORE, 5'(1 << PORT_CORE), 2, 1'b0);
      write_route(router, high[router], PORT_CORE, 5'(1 << PORT_CORE), 2, 1'b0);
      credit_value[router][PORT_CORE][low[router]] = 1;
      credit_value[router][PORT_CORE][high[router]] = 1;
      grant_credits(LINK_CORE0 + router, low[router], 1);
      grant_credits(LINK_CORE0 + router, high[router], 1);
    end
    refresh_paths();
    reload_source_credits();
    for (int router = 0; router < router_count; router++) begin
      source_budget[LINK_CORE0 + router][high[router]] = 1;
      source_budget[LINK_CORE0 + router][low[router]] = 1;
    end
    send_only(50);

    // One flit leaves a core output per cycle, so the first tag out is the first picked
    fork
      set_enable(1'b1);
      for (int waited = 0; waited < 200; waited++) begin
        wait_cycles(1);
        waiting = 1'b0;
        for (int router = 0; router < router_count; router++) begin
          if (first[router] >= 0) continue;
          if (expected[LINK_CORE0 + router][low[router]].size() == 0) first[router] = low[router];
          else if (expected[LINK_CORE0 + router][high[router]].size() == 0) first[router] = high[router];
          else waiting = 1'b1;
        end
        if (!waiting) break;
      end
    join
    for (int router = 0; router < router_count; router++) begin
      if (first[router] != low[router]) begin
        fail($sformatf("core%0d: tag %0d left first after rst_n, expected tag %0d, the lowest of tags %0d and %0d",
                       router, first[router], low[router], low[router], high[router]));
      end
    end
    drain(200);
  endtask

  // The error and depth error bit of every router in the cluster STATUS. Depth errors are raised from
  // router 0 up and tag drops from router 7 down, so every bit is read in both states beside others.
  // A core reset then clears them all.
  task automatic status_every_router();
    logic [7:0] errors = '0;
    logic [7:0] depth_errors = '0;
    note("cluster STATUS bits of every router");
    if (enable_mirror) set_enable(1'b0);
    for (int router = 0; router < router_count; router++) begin
      int dropping = ROUTERS - 1 - router;
      int spare = -1;
      int used = 0;
      for (int tag = 0; tag < tag_count; tag++) begin
        if (route_input[router][tag] == PORT_CORE) used += route_depth[router][tag];
        else if (route_input[router][tag] >= PORTS) spare = tag;
      end
      if (spare < 0 || used == 0) fail($sformatf("bench plan: no depth error can be raised in router %0d", router));
      if (NUM_TAGS < MAX_TAGS) begin
        inject_flit(LINK_CORE0 + dropping, NUM_TAGS);
        errors[dropping] = 1'b1;
      end
      write_route(router, spare, PORT_CORE, 5'(1 << PORT_CORE), 129 - used, 1'b0);
      depth_errors[router] = 1'b1;
      check_register(ADDR_STATUS, {8'b0, depth_errors, errors, 8'h01},
                     $sformatf("STATUS with depth errors in routers 0 to %0d and tag drops in routers %0d to 7", router,
                               dropping));
    end
    fresh_start();
    check_register(ADDR_STATUS, 32'h1, "STATUS after rst_n");
  endtask

  function automatic int port_toward(int router, int next);
    for (int port = 0; port < PORT_CORE; port++) begin
      if (edge_link(router, port) < 0 && neighbour_router(router, port) == next) return port;
    end
    return -1;
  endfunction

  // Two snakes through all eight routers, each with one tag, whose queues fill up against a last router
  // that never sends. They enter the inputs of the middle and west column links, where the sweep's rings
  // never discard. With the enable at 0 a DISCARD of both tags in every router must empty every queue,
  // and each pop returns a credit upstream, so every counter along a snake is back at its written value.
  task automatic neighbour_discards();
    int paths [2][ROUTERS] = '{'{0, 4, 5, 1, 2, 6, 7, 3}, '{3, 7, 6, 2, 1, 5, 4, 0}};
    int entries [2] = '{PORT_N, PORT_E};
    int tags [2];
    int depth = 4;
    note("DISCARD of full queues at inputs from other routers");
    fresh_start();
    clear_plan();
    for (int path = 0; path < 2; path++) begin
      tags[path] = (path + 1) * NUM_TAGS / 3;
      for (int step = 0; step < router_count; step++) begin
        int router = paths[path][step];
        int input_port = step == 0 ? entries[path] : port_toward(router, paths[path][step - 1]);
        logic [4:0] mask = step == router_count - 1 ? 5'b0 : 5'(1 << port_toward(router, paths[path][step + 1]));
        plan_route(router, tags[path], input_port, mask, depth);
      end
    end
    start_plan(1'b0);
    for (int path = 0; path < 2; path++) begin
      source_budget[edge_link(paths[path][0], entries[path])][tags[path]] = depth * ROUTERS;
    end
    send_only(400);
    wait_cycles(ROUTERS * (ROUTER_LATENCY + CREDIT_LATENCY) + 20);
    set_enable(1'b0);

    // The last queue of a snake fills last
    for (int path = 0; path < 2; path++) begin
      check_register(count_address(paths[path][ROUTERS - 1], tags[path]), 32'(depth),
                     $sformatf("COUNT[%0d] of router %0d at the end of a snake", tags[path], paths[path][ROUTERS - 1]));
    end

    for (int router = 0; router < router_count; router++) begin
      for (int path = 0; path < 2; path++) begin
        write_register(router_register(router, OFFSET_DISCARD), 32'(tags[path]), 1'b0, "DISCARD of a snake's tag");
      end
    end
    wait_cycles(depth + 10);
    for (int router = 0; router < router_count; router++) begin
      check_register(router_register(router, OFFSET_STATUS), 32'h1,
                     $sformatf("STATUS of router %0d after discarding the snakes' tags", router));
    end
    for (int path = 0; path < 2; path++) begin
      int link = edge_link(paths[path][0], entries[path]);
      if (source_credit[link][tags[path]] != source_limit[link][tags[path]]) begin
        fail($sformatf("%s got %0d of %0d credits of tag %0d back from the discards", link_name(link),
                       source_credit[link][tags[path]], source_limit[link][tags[path]], tags[path]));
      end
      for (int step = 0; step < router_count - 1; step++) begin
        int router = paths[path][step];
        int port = port_toward(router, paths[path][step + 1]);
        check_register(credit_address(router, port, tags[path]), 32'(depth),
                       $sformatf("CREDIT[%s][%0d] of router %0d after the discard downstream", port_name(port),
                                 tags[path], router));
      end
    end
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

  // Contention at r0c0

  // Input N of r0c0 holds tag 1 for E and tag 2 for S, and input W holds tag 3 for E. A match that
  // serves both requested outputs gives E to W and S to N in every cycle, so only the hand-over of E
  // sends tag 1. N and W must take E in turn, which leaves each tag at most one cycle without a flit
  // at its exit, and E must stay busy meanwhile. The bound holds for two requesters only. With a third
  // one on E the rotating start of the search decides, and a tag can wait up to its 120-cycle round.
  task automatic contention_waiting_tag();
    int exits [3] = '{LINK_CORE0 + 1, LINK_CORE0 + 4, LINK_N0 + 1};
    int window = 1000;
    longint start_count [3];
    longint last_count [3];
    int gap [3];
    int longest [3];
    real rate;
    note("a tag waiting for a contended output of r0c0");
    fresh_start();
    clear_plan();
    plan_route(0, 1, PORT_N, 5'(1 << PORT_E), 16);
    plan_route(0, 2, PORT_N, 5'(1 << PORT_S), 16);
    plan_route(0, 3, PORT_W, 5'(1 << PORT_E), 16);
    plan_route(1, 1, PORT_W, 5'(1 << PORT_CORE), 16);
    plan_route(1, 3, PORT_W, 5'(1 << PORT_N), 16);
    plan_route(4, 2, PORT_N, 5'(1 << PORT_CORE), 16);
    for (int index = 0; index < 3; index++) plan_edge_credit[exits[index]][index + 1] = 32;
    start_plan(1'b0);
    feed_every_source(1 << 30);
    wait_cycles(200);

    for (int index = 0; index < 3; index++) begin
      start_count[index] = sink_arrivals[exits[index]];
      last_count[index] = start_count[index];
      gap[index] = 0;
      longest[index] = 0;
    end
    for (int waited = 0; waited < window; waited++) begin
      wait_cycles(1);
      for (int index = 0; index < 3; index++) begin
        if (sink_arrivals[exits[index]] != last_count[index]) gap[index] = 0;
        else gap[index]++;
        last_count[index] = sink_arrivals[exits[index]];
        if (gap[index] > longest[index]) longest[index] = gap[index];
      end
    end

    for (int index = 0; index < 3; index++) begin
      note($sformatf("tag %0d: %0d flits on %s, longest gap %0d cycles", index + 1,
                     last_count[index] - start_count[index], link_name(exits[index]), longest[index]));
      if (longest[index] > 1) begin
        fail($sformatf("two inputs on a contended output take it in turn: tag %0d of r0c0 went %0d cycles without a flit on %s, expected at most 1",
                       index + 1, longest[index], link_name(exits[index])));
      end
    end
    rate = real'(last_count[0] - start_count[0] + last_count[2] - start_count[2]) / real'(window);
    if (rate < 1.0) begin
      fail($sformatf("one flit a cycle on a contended output: E of r0c0 carried %0.3f flits per cycle, expected 1",
                     rate));
    end
    drain(1000);
  endtask

  // W of r0c0 is fed by tag 2 from S and tag 4 from E, while S also holds tag 1 for E and E holds tag 3
  // for N. One input feeds W in each cycle and the other its second output. Tags 1 and 2 come through
  // r1c0 from core4 and mesh_s0, tags 3 and 4 through r0c1 from core1 and mesh_n1, and N brings tag 0
  // for the core. W must carry one flit a cycle with the edge sinks returning credits 1, 4 and 7 cycles
  // after each flit. This also needs r1c0 to alternate its N output between core and S, and r0c1 its W
  // output between core and N, or tags 2 and 4 reach r0c0 too slowly to keep W busy.
  task automatic contention_output_rate();
    int delays [3] = '{1, 4, 7};
    int exits [4] = '{LINK_W0, LINK_N0, LINK_CORE0, LINK_CORE0 + 1};
    real minimum;
    note("a contended output of r0c0 fed by two inputs that each feed a second output");
    fresh_start();
    clear_plan();
    plan_route(0, 0, PORT_N, 5'(1 << PORT_CORE), 16);
    plan_route(0, 1, PORT_S, 5'(1 << PORT_E), 16);
    plan_route(0, 2, PORT_S, 5'(1 << PORT_W), 16);
    plan_route(0, 3, PORT_E, 5'(1 << PORT_N), 16);
    plan_route(0, 4, PORT_E, 5'(1 << PORT_W), 16);
    plan_route(4, 1, PORT_CORE, 5'(1 << PORT_N), 16);
    plan_route(4, 2, PORT_S, 5'(1 << PORT_N), 16);
    plan_route(1, 3, PORT_CORE, 5'(1 << PORT_W), 16);
    plan_route(1, 4, PORT_N, 5'(1 << PORT_W), 16);
    plan_route(1, 1, PORT_W, 5'(1 << PORT_CORE), 16);
    for (int tag = 0; tag < 5; tag++) begin
      foreach (exits[index]) plan_edge_credit[exits[index]][tag] = 32;
    end
    start_plan(1'b0);
    feed_every_source(1 << 30);
    foreach (delays[round]) begin
      foreach (exits[index]) sink_delay[exits[index]] = delays[round];
      measure_rates(NUM_LINKS'(1) << LINK_W0, 200, 500,
                    $sformatf("one flit a cycle on a contended output, credits back after %0d cycles", delays[round]),
                    minimum);
    end
    foreach (exits[index]) sink_delay[exits[index]] = 1;
    drain(1000);
  endtask

  // Flits and the longest run of cycles without a flit of every tag at a set of exit links over a window.
  // A tag that sends nothing in the window has the whole window as its gap.
  longint window_flits [NUM_LINKS][MAX_TAGS];
  int     window_gap [NUM_LINKS][MAX_TAGS];
  longint window_link_flits [NUM_LINKS];

  task automatic watch_exits(logic [NUM_LINKS-1:0] links, int window);
    longint start_count [NUM_LINKS];
    longint last_count [NUM_LINKS][MAX_TAGS];
    int gap [NUM_LINKS][MAX_TAGS];
    for (int link = 0; link < link_count; link++) begin
      start_count[link] = sink_arrivals[link];
      for (int tag = 0; tag < tag_count; tag++) begin
        last_count[link][tag] = sink_tag_arrivals[link][tag];
        window_flits[link][tag] = 0;
        window_gap[link][tag] = 0;
        gap[link][tag] = 0;
      end
    end

    for (int waited = 0; waited < window; waited++) begin
      wait_cycles(1);
      for (int link = 0; link < link_count; link++) begin
        if (!links[link]) continue;
        for (int tag = 0; tag < tag_count; tag++) begin
          if (sink_tag_arrivals[link][tag] != last_count[link][tag]) begin
            window_flits[link][tag] += sink_tag_arrivals[link][tag] - last_count[link][tag];
            gap[link][tag] = 0;
          end else begin
            gap[link][tag]++;
          end
          last_count[link][tag] = sink_tag_arrivals[link][tag];
          if (gap[link][tag] > window_gap[link][tag]) window_gap[link][tag] = gap[link][tag];
        end
      end
    end

    for (int link = 0; link < link_count; link++) window_link_flits[link] = sink_arrivals[link] - start_count[link];
  endtask

  // Output of r0c0 over the last window, as the sum of the one or two exit links that it drains to
  function automatic void check_output_rate(int port, int first, int second, int window, string rule);
    longint flits = window_link_flits[first];
    real rate;
    if (second >= 0) flits += window_link_flits[second];
    rate = real'(flits) / real'(window);
    note($sformatf("output %s of r0c0: %0.3f flits per cycle", port_name(port), rate));
    if (rate < 1.0) begin
      fail($sformatf("%s: output %s of r0c0 carried %0.3f flits per cycle, expected 1", rule, port_name(port), rate));
    end
  endfunction

  function automatic void note_tag(int tag, int link);
    note($sformatf("tag %0d: %0d flits on %s, longest gap %0d cycles", tag, window_flits[link][tag], link_name(link),
                   window_gap[link][tag]));
  endfunction

  // N of r0c0 is fed by S (tag 1), W (tag 3) and core (tag 5). W and core also feed E (tags 4 and 6), and
  // core and E feed W (tags 7 and 2). A match that only looks for covers can serve N from S and W for ever
  // and leave tag 5 behind. Every tag must leave, and tag 5 must go at most 25 cycles without a flit.
  task automatic contention_three_requesters();
    int window = 1000;
    int tags [7] = '{1, 2, 3, 4, 5, 6, 7};
    int exits [7] = '{LINK_N0, LINK_W0, LINK_N0, LINK_CORE0 + 1, LINK_N0, LINK_N0 + 1, LINK_W0};
    logic [NUM_LINKS-1:0] watched = '0;
    string rule = "every feeder of a contended output is granted in turn";
    note("three inputs of r0c0 on one contended output");
    fresh_start();
    clear_plan();
    plan_route(4, 1, PORT_CORE, 5'(1 << PORT_N), 16);
    plan_route(0, 1, PORT_S, 5'(1 << PORT_N), 16);
    plan_route(1, 2, PORT_CORE, 5'(1 << PORT_W), 16);
    plan_route(0, 2, PORT_E, 5'(1 << PORT_W), 16);
    plan_route(0, 3, PORT_W, 5'(1 << PORT_N), 16);
    plan_route(0, 4, PORT_W, 5'(1 << PORT_E), 16);
    plan_route(1, 4, PORT_W, 5'(1 << PORT_CORE), 16);
    plan_route(0, 5, PORT_CORE, 5'(1 << PORT_N), 16);
    plan_route(0, 6, PORT_CORE, 5'(1 << PORT_E), 16);
    plan_route(1, 6, PORT_W, 5'(1 << PORT_N), 16);
    plan_route(0, 7, PORT_CORE, 5'(1 << PORT_W), 16);
    foreach (tags[index]) begin
      plan_edge_credit[exits[index]][tags[index]] = 32;
      watched[exits[index]] = 1'b1;
    end
    start_plan(1'b0);
    feed_every_source(1 << 30);
    wait_cycles(200);
    watch_exits(watched, window);

    foreach (tags[index]) note_tag(tags[index], exits[index]);
    foreach (tags[index]) begin
      if (window_flits[exits[index]][tags[index]] == 0) begin
        fail($sformatf("%s: tag %0d of r0c0 sent no flit on %s in %0d cycles", rule, tags[index],
                       link_name(exits[index]), window));
      end
    end
    if (window_flits[LINK_N0][5] > 0 && window_gap[LINK_N0][5] > 25) begin
      fail($sformatf("%s: tag 5 of r0c0 went %0d cycles without a flit on %s, expected at most 25", rule,
                     window_gap[LINK_N0][5], link_name(LINK_N0)));
    end
    check_output_rate(PORT_N, LINK_N0, -1, window, "one flit a cycle on a contended output");
    check_output_rate(PORT_E, LINK_CORE0 + 1, LINK_N0 + 1, window, "one flit a cycle on a contended output");
    check_output_rate(PORT_W, LINK_W0, -1, window, "one flit a cycle on a contended output");
    drain(1000);
  endtask

  // W of r0c0 holds tags 0 and 3 for N and tag 1 for core, S brings tag 4 for N and E tag 5 for core. W
  // gets N in one cycle of two, and its picks for N must take tags 0 and 3 in turn even though the picks
  // for core come in between. Neither may go more than 8 cycles without a flit.
  task automatic contention_pick_by_output();
    int window = 1000;
    int tags [5] = '{0, 1, 3, 4, 5};
    int exits [5] = '{LINK_N0, LINK_CORE0, LINK_N0, LINK_N0, LINK_CORE0};
    logic [NUM_LINKS-1:0] watched = '0;
    string rule = "an input takes its tags for each output in turn";
    note("picks of one input of r0c0 for two outputs");
    fresh_start();
    clear_plan();
    plan_route(0, 0, PORT_W, 5'(1 << PORT_N), 16);
    plan_route(0, 3, PORT_W, 5'(1 << PORT_N), 16);
    plan_route(0, 1, PORT_W, 5'(1 << PORT_CORE), 16);
    plan_route(4, 4, PORT_CORE, 5'(1 << PORT_N), 16);
    plan_route(0, 4, PORT_S, 5'(1 << PORT_N), 16);
    plan_route(1, 5, PORT_CORE, 5'(1 << PORT_W), 16);
    plan_route(0, 5, PORT_E, 5'(1 << PORT_CORE), 16);
    foreach (tags[index]) begin
      plan_edge_credit[exits[index]][tags[index]] = 32;
      watched[exits[index]] = 1'b1;
    end
    start_plan(1'b0);
    feed_every_source(1 << 30);
    wait_cycles(200);
    watch_exits(watched, window);

    foreach (tags[index]) note_tag(tags[index], exits[index]);
    foreach (tags[index]) begin
      int tag = tags[index];
      if (tag != 0 && tag != 3) continue;
      if (window_flits[LINK_N0][tag] == 0) begin
        fail($sformatf("%s: tag %0d of r0c0 sent no flit on %s in %0d cycles", rule, tag, link_name(LINK_N0), window));
      end else if (window_gap[LINK_N0][tag] > 8) begin
        fail($sformatf("%s: tag %0d of r0c0 went %0d cycles without a flit on %s, expected at most 8", rule, tag,
                       window_gap[LINK_N0][tag], link_name(LINK_N0)));
      end
    end
    check_output_rate(PORT_N, LINK_N0, -1, window, "one flit a cycle on a contended output");
    note($sformatf("output core of r0c0: %0.3f flits per cycle", real'(window_link_flits[LINK_CORE0]) / real'(window)));
    drain(1000);
  endtask

  // E, N and S of r0c0 are each fed by two inputs: S (tag 0) and core (tag 5) feed E, E (tag 2) and core
  // (tag 3) feed N, W (tag 1) and core (tag 4) feed S. The queues are filled while the cluster is disabled.
  // Tags 0 and 2 come from core4 and core1, which skip the same cycle in every five, and the three outputs
  // must still carry one flit a cycle.
  task automatic contention_paced_sources();
    int window = 1000;
    int positions [2] = '{0, 2};
    int paced [2] = '{LINK_CORE0 + 4, LINK_CORE0 + 1};
    int tags [6] = '{0, 1, 2, 3, 4, 5};
    int exits [6] = '{LINK_CORE0 + 1, LINK_CORE0 + 4, LINK_N0, LINK_N0, LINK_S0, LINK_N0 + 1};
    logic [NUM_LINKS-1:0] watched = '0;
    note("r0c0 fed by sources at 4 flits in 5");
    fresh_start();
    clear_plan();
    plan_route(4, 0, PORT_CORE, 5'(1 << PORT_N), 16);
    plan_route(0, 0, PORT_S, 5'(1 << PORT_E), 16);
    plan_route(1, 0, PORT_W, 5'(1 << PORT_CORE), 16);
    plan_route(0, 1, PORT_W, 5'(1 << PORT_S), 16);
    plan_route(4, 1, PORT_N, 5'(1 << PORT_CORE), 16);
    plan_route(1, 2, PORT_CORE, 5'(1 << PORT_W), 16);
    plan_route(0, 2, PORT_E, 5'(1 << PORT_N), 16);
    plan_route(0, 3, PORT_CORE, 5'(1 << PORT_N), 16);
    plan_route(0, 4, PORT_CORE, 5'(1 << PORT_S), 16);
    plan_route(4, 4, PORT_N, 5'(1 << PORT_S), 16);
    plan_route(0, 5, PORT_CORE, 5'(1 << PORT_E), 16);
    plan_route(1, 5, PORT_W, 5'(1 << PORT_N), 16);
    foreach (tags[index]) begin
      plan_edge_credit[exits[index]][tags[index]] = 32;
      watched[exits[index]] = 1'b1;
    end
    apply_plan(1'b0);
    foreach (paced[index]) source_skip_period[paced[index]] = 5;

    foreach (positions[round]) begin
      string rule = $sformatf("one flit a cycle on a contended output, with core4 and core1 skipping cycle %0d of 5",
                              positions[round]);
      note($sformatf("sources skip cycle %0d of every 5 after the enable", positions[round]));

      // Fill while disabled
      if (enable_mirror) set_enable(1'b0);
      feed_every_source(1 << 30);
      wait_cycles(200);
      set_enable(1'b1);

      // Positions count from the end of the enabling access
      foreach (paced[index]) source_skip_phase[paced[index]] = int'((cycle + longint'(positions[round])) % 5);
      wait_cycles(200);
      watch_exits(watched, window);

      foreach (tags[index]) note_tag(tags[index], exits[index]);
      check_output_rate(PORT_E, LINK_CORE0 + 1, LINK_N0 + 1, window, rule);
      check_output_rate(PORT_N, LINK_N0, -1, window, rule);
      check_output_rate(PORT_S, LINK_CORE0 + 4, LINK_S0, window, rule);
      drain(1000);
    end
    foreach (paced[index]) source_skip_period[paced[index]] = 0;
  endtask

  // N of r0c0 holds tag 0 for core, S tags 1 and 2 for E and core, E tag 3 for N, W tag 4 for N, and core
  // tags 5 to 8 for N, S, E and W, with the queues filled while the cluster is disabled. Core's grant for N
  // is bound only in cycles in which S's grant for core is bound too, and no cover keeps both. If such
  // grants were held and released together, tag 5 would wait for the rotating start or stop for good,
  // although N to core, S to E and core to N is a cover. Every tag here is in some cover and must leave
  // with gaps of at most 24 cycles.
  task automatic contention_held_pairs();
    int window = 1000;
    int gap_limit = 24;
    int tags [9] = '{0, 1, 2, 3, 4, 5, 6, 7, 8};
    int exits [9] = '{LINK_CORE0, LINK_CORE0 + 1, LINK_CORE0, LINK_N0, LINK_N0, LINK_N0, LINK_CORE0 + 4, LINK_N0 + 1,
                      LINK_W0};
    logic [NUM_LINKS-1:0] watched = '0;
    string rule = "a held grant binds in its own input's armed cycle";
    note("grants of two inputs of r0c0 that no cover keeps together");
    fresh_start();
    clear_plan();
    plan_route(0, 0, PORT_N, 5'(1 << PORT_CORE), 16);
    plan_route(4, 1, PORT_CORE, 5'(1 << PORT_N), 16);
    plan_route(0, 1, PORT_S, 5'(1 << PORT_E), 16);
    plan_route(1, 1, PORT_W, 5'(1 << PORT_CORE), 16);
    plan_route(4, 2, PORT_S, 5'(1 << PORT_N), 16);
    plan_route(0, 2, PORT_S, 5'(1 << PORT_CORE), 16);
    plan_route(1, 3, PORT_N, 5'(1 << PORT_W), 16);
    plan_route(0, 3, PORT_E, 5'(1 << PORT_N), 16);
    plan_route(0, 4, PORT_W, 5'(1 << PORT_N), 16);
    plan_route(0, 5, PORT_CORE, 5'(1 << PORT_N), 16);
    plan_route(0, 6, PORT_CORE, 5'(1 << PORT_S), 16);
    plan_route(4, 6, PORT_N, 5'(1 << PORT_CORE), 16);
    plan_route(0, 7, PORT_CORE, 5'(1 << PORT_E), 16);
    plan_route(1, 7, PORT_W, 5'(1 << PORT_N), 16);
    plan_route(0, 8, PORT_CORE, 5'(1 << PORT_W), 16);
    foreach (tags[index]) begin
      plan_edge_credit[exits[index]][tags[index]] = 32;
      watched[exits[index]] = 1'b1;
    end
    apply_plan(1'b0);

    // Fill while disabled
    feed_every_source(1 << 30);
    wait_cycles(200);
    set_enable(1'b1);
    wait_cycles(100);
    watch_exits(watched, window);

    foreach (tags[index]) note_tag(tags[index], exits[index]);
    foreach (tags[index]) begin
      int tag = tags[index];
      int link = exits[index];
      if (window_flits[link][tag] == 0) begin
        fail($sformatf("%s: tag %0d of r0c0 sent no flit on %s in %0d cycles", rule, tag, link_name(link), window));
      end else if (window_gap[link][tag] > gap_limit) begin
        fail($sformatf("%s: tag %0d of r0c0 went %0d cycles without a flit on %s, expected at most %0d", rule, tag,
                       window_gap[link][tag], link_name(link), gap_limit));
      end
    end
    drain(1000);
  endtask

  // N of r0c0 holds tags 0 to 2 for E, S and W, W holds tags 3 and 4 for S and W, and core tag 5 for E, all
  // backlogged. Every cover gives E to core and S and W to N and W, so N's tag for E is in no cover and
  // waits as long as the other tags keep E, S and W contended. The other tags must leave with gaps of at
  // most 12 cycles, and E, S and W must carry one flit a cycle.
  task automatic contention_forced_pair();
    int window = 1000;
    int gap_limit = 12;
    int tags [6] = '{0, 1, 2, 3, 4, 5};
    int exits [6] = '{LINK_CORE0 + 1, LINK_CORE0 + 4, LINK_W0, LINK_S0, LINK_W0, LINK_N0 + 1};
    logic [NUM_LINKS-1:0] watched = '0;
    string rule = "a pair that no cover gives waits while its outputs stay contended";
    note("a pair of r0c0 outside every cover");
    fresh_start();
    clear_plan();
    plan_route(0, 0, PORT_N, 5'(1 << PORT_E), 16);
    plan_route(1, 0, PORT_W, 5'(1 << PORT_CORE), 16);
    plan_route(0, 1, PORT_N, 5'(1 << PORT_S), 16);
    plan_route(4, 1, PORT_N, 5'(1 << PORT_CORE), 16);
    plan_route(0, 2, PORT_N, 5'(1 << PORT_W), 16);
    plan_route(0, 3, PORT_W, 5'(1 << PORT_S), 16);
    plan_route(4, 3, PORT_N, 5'(1 << PORT_S), 16);
    plan_route(0, 4, PORT_W, 5'(1 << PORT_W), 16);
    plan_route(0, 5, PORT_CORE, 5'(1 << PORT_E), 16);
    plan_route(1, 5, PORT_W, 5'(1 << PORT_N), 16);
    foreach (tags[index]) begin
      plan_edge_credit[exits[index]][tags[index]] = 32;
      watched[exits[index]] = 1'b1;
    end
    apply_plan(1'b0);

    // Fill while disabled
    feed_every_source(1 << 30);
    wait_cycles(200);
    set_enable(1'b1);
    wait_cycles(100);
    watch_exits(watched, window);

    foreach (tags[index]) note_tag(tags[index], exits[index]);
    if (window_flits[LINK_CORE0 + 1][0] != 0) begin
      fail($sformatf("%s: tag 0 of r0c0 sent %0d flits on %s in %0d cycles, expected none", rule,
                     window_flits[LINK_CORE0 + 1][0], link_name(LINK_CORE0 + 1), window));
    end
    foreach (tags[index]) begin
      int tag = tags[index];
      int link = exits[index];
      if (tag == 0) continue;
      if (window_flits[link][tag] == 0) begin
        fail($sformatf("every pair that some cover gives is matched: tag %0d of r0c0 sent no flit on %s in %0d cycles",
                       tag, link_name(link), window));
      end else if (window_gap[link][tag] > gap_limit) begin
        fail($sformatf("every pair that some cover gives is matched: tag %0d of r0c0 went %0d cycles without a flit on %s, expected at most %0d",
                       tag, window_gap[link][tag], link_name(link), gap_limit));
      end
    end
    check_output_rate(PORT_E, LINK_CORE0 + 1, LINK_N0 + 1, window, "one flit a cycle on a contended output");
    check_output_rate(PORT_S, LINK_CORE0 + 4, LINK_S0, window, "one flit a cycle on a contended output");
    check_output_rate(PORT_W, LINK_W0, -1, window, "one flit a cycle on a contended output");
    drain(1000);
  endtask

  localparam int PACED_SKIP_GAP_LIMIT = 24;

  // The match's rotating priority repeats every 5 cycles and its search start every 119, so its state
  // repeats every 595 cycles from a core reset
  localparam int MATCH_ROTATION = 5 * 119;

  // Waits for the next cycle a whole number of rotations after the last core reset. Sources started
  // there meet the match in the same state however long the configuration took.
  task automatic wait_rotation(output longint start);
    start = core_reset_fall_cycle
            + longint'(MATCH_ROTATION) * ((cycle - core_reset_fall_cycle) / longint'(MATCH_ROTATION) + 1);
    while (cycle < start) wait_cycles(1);
  endtask

  // E of r0c3 holds tags 2, 3 and 4 for core, E and W, sent by mesh_e0 in every cycle. S holds tags 0 and 1
  // for core from core7 through r1c3, core holds tags 6 and 7 for E and W, and W brings tag 5 for N from
  // core2. While S has flits for core and core has flits for both E and W, every cover gives core to S, so
  // E's tag for core can go only in the gaps that core7 and core3 leave by skipping the same cycle in every
  // five. Every tag must still leave with gaps of at most 24 cycles, whichever of the five cycles they skip.
  task automatic contention_paced_skip();
    int window = 1000;
    int paced [2] = '{LINK_CORE0 + 7, LINK_CORE0 + 3};
    int tags [8] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int exits [8] = '{LINK_CORE0 + 3, LINK_CORE0 + 3, LINK_CORE0 + 3, LINK_E0, LINK_CORE0 + 2, LINK_N0 + 3, LINK_E0,
                      LINK_N0 + 2};
    logic [NUM_LINKS-1:0] watched = '0;
    note("r0c3 with core7 and core3 sending 4 flits in 5");
    clear_plan();
    plan_route(7, 0, PORT_CORE, 5'(1 << PORT_N), 16);
    plan_route(3, 0, PORT_S, 5'(1 << PORT_CORE), 16);
    plan_route(7, 1, PORT_CORE, 5'(1 << PORT_N), 16);
    plan_route(3, 1, PORT_S, 5'(1 << PORT_CORE), 16);
    plan_route(3, 2, PORT_E, 5'(1 << PORT_CORE), 16);
    plan_route(3, 3, PORT_E, 5'(1 << PORT_E), 16);
    plan_route(3, 4, PORT_E, 5'(1 << PORT_W), 16);
    plan_route(2, 4, PORT_E, 5'(1 << PORT_CORE), 16);
    plan_route(2, 5, PORT_CORE, 5'(1 << PORT_E), 16);
    plan_route(3, 5, PORT_W, 5'(1 << PORT_N), 16);
    plan_route(3, 6, PORT_CORE, 5'(1 << PORT_E), 16);
    plan_route(3, 7, PORT_CORE, 5'(1 << PORT_W), 16);
    plan_route(2, 7, PORT_E, 5'(1 << PORT_N), 16);
    foreach (tags[index]) begin
      plan_edge_credit[exits[index]][tags[index]] = 32;
      watched[exits[index]] = 1'b1;
    end
    foreach (paced[index]) source_skip_period[paced[index]] = 5;

    for (int position = 0; position < 5; position++) begin
      longint start;
      string rule = $sformatf("every pair that some cover gives is matched, core7 and core3 skipping cycle %0d of 5",
                              position);
      note($sformatf("sources skip cycle %0d of every 5", position));
      fresh_start();
      apply_plan(1'b0);
      set_enable(1'b1);

      // Positions count from the sources' first cycle
      wait_rotation(start);
      foreach (paced[index]) source_skip_phase[paced[index]] = int'((start + longint'(position)) % 5);
      feed_every_source(1 << 30);
      wait_cycles(300);
      watch_exits(watched, window);

      foreach (tags[index]) note_tag(tags[index], exits[index]);
      note($sformatf("outputs of r0c3: core %0.3f, e %0.3f, w %0.3f flits per cycle",
                     real'(window_link_flits[LINK_CORE0 + 3]) / real'(window),
                     real'(window_link_flits[LINK_E0]) / real'(window),
                     real'(window_link_flits[LINK_CORE0 + 2] + window_link_flits[LINK_N0 + 2]) / real'(window)));
      foreach (tags[index]) begin
        int tag = tags[index];
        int link = exits[index];
        if (window_flits[link][tag] == 0) begin
          fail($sformatf("%s: tag %0d of r0c3 sent no flit on %s in %0d cycles", rule, tag, link_name(link), window));
        end else if (window_gap[link][tag] > PACED_SKIP_GAP_LIMIT) begin
          fail($sformatf("%s: tag %0d of r0c3 went %0d cycles without a flit on %s, expected at most %0d", rule, tag,
                         window_gap[link][tag], link_name(link), PACED_SKIP_GAP_LIMIT));
        end
      end
      drain(1000);
    end
    foreach (paced[index]) source_skip_period[paced[index]] = 0;
  endtask

  localparam int PACED_PAIR_WAIT_PERIODS = 8;
  localparam int PACED_PAIR_WARM_UP = 100;

  // N of r0c3 holds tags 0, 1 and 2 for N, core and E, sent by mesh_n3, and E holds tags 4, 5 and 6 for E,
  // N and core, sent by mesh_e0. S brings tag 3 for core from core7 through r1c3, and core sends tag 7 back
  // through r1c3 to core7. N and E share outputs N and E, so while both feed both, every cover gives core
  // to S. mesh_n3 and core3 skip the same cycle in every P, and the cycles in which a cover gives core to N
  // or E come with the skips, at least once in every P. Each run takes one position of the skipped cycle,
  // for every position at five periods. Every tag must leave, and core must carry a flit in every cycle.
  //
  // Eight pairs can wait here, and a cover gives each of N's and E's pairs for core at least once in every
  // P. A rule that takes such pairs in turn matches each within eight of its covered cycles, so we allow a
  // tag 8P cycles from one of its flits to the next, and the window of 6P + 200 cycles is longer than that
  // at every period here. The present rule fails this check, which is a listed miss.
  task automatic contention_paced_pair();
    int periods [5] = '{13, 24, 25, 30, 61};
    int paced [2] = '{LINK_N0 + 3, LINK_CORE0 + 3};
    int tags [8] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int exits [8] = '{LINK_N0 + 3, LINK_CORE0 + 3, LINK_E0, LINK_CORE0 + 3, LINK_E0, LINK_N0 + 3, LINK_CORE0 + 3,
                      LINK_CORE0 + 7};
    logic [NUM_LINKS-1:0] watched = '0;
    note("paced pair at r0c3: mesh_n3 and core3 skipping one cycle in every P");
    clear_plan();
    plan_route(3, 0, PORT_N, 5'(1 << PORT_N), 16);
    plan_route(3, 1, PORT_N, 5'(1 << PORT_CORE), 16);
    plan_route(3, 2, PORT_N, 5'(1 << PORT_E), 16);
    plan_route(7, 3, PORT_CORE, 5'(1 << PORT_N), 16);
    plan_route(3, 3, PORT_S, 5'(1 << PORT_CORE), 16);
    plan_route(3, 4, PORT_E, 5'(1 << PORT_E), 16);
    plan_route(3, 5, PORT_E, 5'(1 << PORT_N), 16);
    plan_route(3, 6, PORT_E, 5'(1 << PORT_CORE), 16);
    plan_route(3, 7, PORT_CORE, 5'(1 << PORT_S), 16);
    plan_route(7, 7, PORT_N, 5'(1 << PORT_CORE), 16);
    foreach (tags[index]) begin
      plan_edge_credit[exits[index]][tags[index]] = 32;
      watched[exits[index]] = 1'b1;
    end

    foreach (periods[round]) begin
      int period = periods[round];
      int window = 6 * period + 200;
      int limit = PACED_PAIR_WAIT_PERIODS * period;
      int longest = 0;
      int longest_tag = 0;
      int longest_position = 0;
      foreach (paced[index]) source_skip_period[paced[index]] = period;
      for (int position = 0; position < period; position++) begin
        longint start;
        string waits = "";
        string rule = $sformatf("every pair that some cover gives is matched, mesh_n3 and core3 skipping cycle %0d of %0d",
                                position, period);
        fresh_start();
        apply_plan(1'b0);
        set_enable(1'b1);

        // Positions count from the sources' first cycle
        wait_rotation(start);
        foreach (paced[index]) source_skip_phase[paced[index]] = int'((start + longint'(position)) % longint'(period));
        feed_every_source(1 << 30);
        wait_cycles(PACED_PAIR_WARM_UP);
        idle_watch = NUM_LINKS'(1) << (LINK_CORE0 + 3);
        idle_reports = 6;
        watch_exits(watched, window);
        idle_watch = '0;

        // A wait counts the cycles from one flit of a tag to its next, with the cycles just outside the
        // window taken as flits
        foreach (tags[index]) begin
          int tag = tags[index];
          int link = exits[index];
          int tag_wait = window_gap[link][tag] + 1;
          waits = {waits, $sformatf(" %0d", tag_wait)};
          if (tag_wait > longest) begin
            longest = tag_wait;
            longest_tag = tag;
            longest_position = position;
          end
          if (window_flits[link][tag] == 0) begin
            fail($sformatf("%s: tag %0d of r0c3 sent no flit on %s in %0d cycles", rule, tag, link_name(link), window));
          end else if (tag_wait > limit) begin
            fail($sformatf("%s: tag %0d of r0c3 waited %0d cycles for a flit on %s, expected at most %0d (%0d periods)",
                           rule, tag, tag_wait, link_name(link), limit, PACED_PAIR_WAIT_PERIODS));
          end
        end
        note($sformatf("period %0d, skipped cycle %0d: waits of tags 0 to 7%s, core %0d flits in %0d cycles", period,
                       position, waits, window_link_flits[LINK_CORE0 + 3], window));
        if (window_link_flits[LINK_CORE0 + 3] != longint'(window)) begin
          fail($sformatf("%s: output core of r0c3 carried %0d flits in %0d cycles, expected one in every cycle", rule,
                         window_link_flits[LINK_CORE0 + 3], window));
        end
        drain(1000);
      end
      note($sformatf("period %0d: longest wait %0d cycles (%0.2f periods), tag %0d at skipped cycle %0d", period,
                     longest, real'(longest) / real'(period), longest_tag, longest_position));
    end
    foreach (paced[index]) source_skip_period[paced[index]] = 0;
  endtask

  // Fails in the first cycle in which a link sends nothing while two tags both have flits on their way to it
  task automatic watch_shared_link(int link, int first_tag, int second_tag, int window, string rule);
    longint last_count = sink_arrivals[link];
    for (int waited = 0; waited < window; waited++) begin
      wait_cycles(1);
      if (sink_arrivals[link] == last_count && expected[link][first_tag].size() > 0
          && expected[link][second_tag].size() > 0) begin
        report_idle(link);
        fail($sformatf("%s: %s idle with tags %0d and %0d both queued for it", rule, link_name(link), first_tag,
                       second_tag));
      end
      last_count = sink_arrivals[link];
    end
  endtask

  // E of r0c0 holds tag 0 for W from core1 through r0c1, W holds tag 1 for core, and core holds tags 2, 3
  // and 4 for S, E and W. Only W is contended, by E and core. The receiver on mesh_w0 holds 5 entries for
  // each of tags 0 and 4 and returns each credit 4 cycles after its flit, so together they have 10 credits
  // on the 9-cycle loop. That is enough for one flit a cycle on W only if core takes W in every cycle in
  // which E waits for a credit. The queues are filled while the cluster is disabled, and W must not idle in
  // any cycle of the window while both tags have flits on their way to it.
  task automatic contention_shared_pair();
    int window = 1000;
    int tags [5] = '{0, 1, 2, 3, 4};
    int exits [5] = '{LINK_W0, LINK_CORE0, LINK_CORE0 + 4, LINK_N0 + 1, LINK_W0};
    logic [NUM_LINKS-1:0] watched = '0;
    string rule = "two inputs that share an output keep it busy at 5 entries each";
    note("two inputs of r0c0 sharing W at 5 entries each");
    fresh_start();
    clear_plan();
    plan_route(1, 0, PORT_CORE, 5'(1 << PORT_W), 16);
    plan_route(0, 0, PORT_E, 5'(1 << PORT_W), 16);
    plan_route(0, 1, PORT_W, 5'(1 << PORT_CORE), 16);
    plan_route(0, 2, PORT_CORE, 5'(1 << PORT_S), 16);
    plan_route(4, 2, PORT_N, 5'(1 << PORT_CORE), 16);
    plan_route(0, 3, PORT_CORE, 5'(1 << PORT_E), 16);
    plan_route(1, 3, PORT_W, 5'(1 << PORT_N), 16);
    plan_route(0, 4, PORT_CORE, 5'(1 << PORT_W), 16);
    foreach (tags[index]) begin
      plan_edge_credit[exits[index]][tags[index]] = 32;
      watched[exits[index]] = 1'b1;
    end
    plan_edge_credit[LINK_W0][0] = 5;
    plan_edge_credit[LINK_W0][4] = 5;
    sink_delay[LINK_W0] = 4;
    apply_plan(1'b0);

    // Fill while disabled
    feed_every_source(1 << 30);
    wait_cycles(200);
    set_enable(1'b1);
    wait_cycles(300);
    fork
      watch_exits(watched, window);
      watch_shared_link(LINK_W0, 0, 4, window, rule);
    join

    foreach (tags[index]) note_tag(tags[index], exits[index]);
    note($sformatf("tags 0 and 4 on %s: %0.3f and %0.3f flits per cycle", link_name(LINK_W0),
                   real'(window_flits[LINK_W0][0]) / real'(window), real'(window_flits[LINK_W0][4]) / real'(window)));
    check_output_rate(PORT_W, LINK_W0, -1, window, rule);
    drain(1000);
    sink_delay[LINK_W0] = 1;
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
    sweep_every_input();
  endtask

  task automatic test_directed();
    directed_multicast_latency();
    directed_r1();
    directed_c3();
    directed_every_output();
    contention_waiting_tag();
    directed_c1();
    directed_stale_picks();
    check_quiet(8'h00, 8);
    directed_pick_rotation();
    directed_core_queues();
    core_pick_after_reset();
    status_every_router();
    neighbour_discards();
    directed_full_depth();
    directed_credit_writes();
    directed_inner_discard();
    first_drop_every_input();
    contention_output_rate();
    contention_three_requesters();
    contention_pick_by_output();
    contention_paced_sources();
    contention_held_pairs();
    contention_forced_pair();
    contention_paced_skip();
  endtask

  // Checks that the present match rule fails, kept as listed misses outside the sign-off's runs, one a run
  task automatic test_misses();
    string miss;
    if (!$value$plusargs("miss=%s", miss)) miss = "";
    if (miss == "shared_pair") begin
      contention_shared_pair();
    end else if (miss == "paced_pair") begin
      contention_paced_pair();
    end else begin
      fail($sformatf("misses: no listed miss named '%s'", miss));
    end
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

    // Every route entry of every router: an entry left unreset would accept its tag
    for (int router = 0; router < router_count; router++) begin
      if (router == 5) continue;
      for (int tag = 0; tag < tag_count; tag++) begin
        check_register(route_address(router, tag), 32'h7, $sformatf("ROUTE[%0d] of router %0d", tag, router));
      end
    end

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

    // In every router, a depth above 128 is refused and only in ROUTE, so a CREDIT word whose unused
    // bits 23:16 read above 128 is still taken
    for (int router = 0; router < router_count; router++) begin
      write_register(route_address(router, 2), route_word(4, 5'b10000, 129), 1'b1,
                     $sformatf("ROUTE with depth 129 in router %0d", router));
      check_register(route_address(router, 2),
                     route_word(route_input[router][2], route_mask[router][2], route_depth[router][2]),
                     $sformatf("ROUTE[2] of router %0d after a refusal", router));
      write_register(credit_address(router, PORT_W, 3), 32'h00CD_0005, 1'b0,
                     $sformatf("CREDIT with bits 23:16 above 128 in router %0d", router));
      check_register(credit_address(router, PORT_W, 3), 32'h5, $sformatf("CREDIT[w][3] of router %0d", router));
      write_credit(router, PORT_W, 3, credit_value[router][PORT_W][3], 1'b0);
    end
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

    // The N flit arrives with the first E flit, and N is the lower input
    check_register(router_register(3, OFFSET_ERRORS), {16'(NUM_TAGS < MAX_TAGS ? 3 : 2), 3'(PORT_N), 5'(tag), 8'h01},
                   "ERRORS of router 3 after tag drops");

    // Four flits fill the queue and two more are full drops
    source_budget[LINK_E0][tag] = 4;
    send_only(100);
    inject_flit(LINK_E0, tag);
    inject_flit(LINK_E0, tag);
    wait_cycles(20);
    check_register(count_address(3, tag), 32'd4, "COUNT of a full queue");
    check_register(router_register(3, OFFSET_ERRORS), {16'(NUM_TAGS < MAX_TAGS ? 5 : 4), 3'(PORT_N), 5'(tag), 8'h03},
                   "ERRORS of router 3 after full drops");
    check_register(router_register(3, OFFSET_ERRORS), {16'(NUM_TAGS < MAX_TAGS ? 5 : 4), 3'(PORT_N), 5'(tag), 8'h03},
                   "ERRORS of router 3 read again");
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
    check_register(router_register(5, OFFSET_ERRORS), {16'd1, 3'(PORT_CORE), 5'd8, 8'h02}, "ERRORS of router 5");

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
  // a changed value there. The written values differ from tag r's, which the mirror holds. A write to the
  // slot of tag NUM_TAGS + r is unmapped and refused, and must not reach tag r either.
  task automatic config_credit_decode();
    note("a CREDIT write reaches its own counter only, at every router and output");
    if (enable_mirror) set_enable(1'b0);
    for (int router = 0; router < router_count; router++) begin
      int other = (router + 1) % tag_count;
      for (int port = 0; port < port_count; port++) begin
        write_credit(router, port, other, (credit_value[router][port][router] + 37 + 5 * port) % 129, 1'b0);
      end
      if (NUM_TAGS + router < MAX_TAGS) begin
        write_register(credit_address(router, router % PORTS, NUM_TAGS + router),
                       32'((credit_value[router][router % PORTS][router] + 41) % 129), 1'b1,
                       "CREDIT of a tag beyond the tag count");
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
    errors_clear_with_drop();
    config_write_with_flit();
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
    capture_every_router(MAX_TAGS - 1);
    reset_first_cycles();
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    note("apb_presetn at its minimum length in mid-traffic");
    plan_background();
    start_plan(1'b0);
    run_background(200);
    capture_every_router(MAX_TAGS - 1);
    pulse_apb_reset(APB_RESET_CYCLES);
    check_register(ADDR_CTRL, 32'h1, "CTRL right after apb_presetn");
    check_register(route_address(1, 4), route_expected(1, 4), "ROUTE[4] of router 1 after apb_presetn");
    check_every_capture(MAX_TAGS - 1, "apb_presetn in mid-capture");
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

    // Refused accesses, a top and a router one, cut in each of their cycles. The core half clears its answer
    // on the second clk edge after apb_presetn falls, so the fall is placed one and a half clk cycles before
    // an apb_pclk edge. That edge is the last one before the APB half takes the reset, and the error answer
    // is still there. pslverr must never show outside a pready cycle.
    for (int index = 0; index < 16; index++) begin
      int offset = index % 8;
      logic [15:0] address = index < 8 ? 16'h000C : router_register(index % ROUTERS, 12'h80C);
      fork
        read_register(address, 1'b1, "refused access cut by apb_presetn", data);
        begin
          @(negedge apb_pclk);
          repeat (offset) @(negedge apb_pclk);
          #(apb_period_ns / 2.0 - 1.5 * period_ns);
          apb_presetn = 1'b0;
          repeat (APB_RESET_CYCLES) @(negedge apb_pclk);
          apb_presetn = 1'b1;
        end
      join
      check_register(ADDR_INFO, {16'b0, 8'd8, 8'(NUM_TAGS)}, "INFO after an abandoned refused access");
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
    capture_every_router(MAX_TAGS - 1);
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
    capture_every_router(MAX_TAGS - 9);
    check_every_capture(MAX_TAGS - 9, "both resets in mid-capture and a new drop");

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

  // Offers every source more flits than the cluster can hold, waits until nothing moves and checks what
  // each entry link took. The room behind an entry is the tree's against held outputs for input_port -1,
  // else that of the chains taking their flits at input_port.
  task automatic offer_and_count(int input_port, string label, string what);
    int offered = 1000;
    for (int link = 0; link < link_count; link++) begin
      for (int tag = 0; tag < tag_count; tag++) begin
        if (source_limit[link][tag] > 0) source_budget[link][tag] = offered;
      end
    end
    wait_settled(3000, label);
    for (int link = 0; link < link_count; link++) begin
      for (int tag = 0; tag < tag_count; tag++) begin
        if (source_limit[link][tag] > 0) begin
          int taken = offered - source_budget[link][tag];
          int wanted = input_port < 0 ? tree_capacity(link_router(link), tag)
                                      : chain_capacity(link_router(link), input_port, tag);
          if (taken != wanted) begin
            $error("%s: %s took %0d flits of tag %0d, expected %0d", label, link_name(link), taken, tag, wanted);
            fail(what);
          end
        end
      end
    end
    stop_sources();
  endtask

  // Fills every ring against held outputs and checks the exact number of flits taken at the entry and
  // received at each held output. A counter one too high shows as a drop or an extra flit, one too low
  // as a flit fewer.
  task automatic sweep_fill(string label, bit every_router, bit overflow);
    hold_sweep_edges(every_router, 1'b1);
    offer_and_count(-1, label, "flits taken against held outputs");
    for (int link = 0; link < link_count; link++) begin
      for (int tag = 0; tag < tag_count; tag++) begin
        if (sink_hold[link][tag] && sink_held[link][tag] != sink_limit[link][tag]) begin
          $error("%s: %s received %0d flits of tag %0d on %0d credits", label, link_name(link),
                 sink_held[link][tag], tag, sink_limit[link][tag]);
          fail("flits received against granted credits");
        end
      end
    end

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
          check_register(router_register(link_router(link), OFFSET_ERRORS),
                         {16'(accepted), first_injected(link_router(link)), 8'h02},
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

  // Output that carries a tag on to the next router when the chains take their flits at input_port, or -1
  // at the last router of a chain. Core inputs make chains of one router.
  function automatic int chain_output(int router, int input_port);
    int port = opposite_port(input_port);
    if (input_port == PORT_CORE || edge_link(router, port) >= 0) return -1;
    return port;
  endfunction

  // With the last router's core output out of credit, every queue along the chain fills to its depth
  function automatic int chain_capacity(int router, int input_port, int tag);
    int room = 0;
    while (router >= 0) begin
      int port = chain_output(router, input_port);
      room += route_depth[router][tag];
      router = port < 0 ? -1 : neighbour_router(router, port);
    end
    return room;
  endfunction

  // Offers every entry link more than its chains hold and checks what each took. A counter between two
  // routers one too low shows as a flit fewer, one too high as a full drop and a flit more.
  task automatic chain_fill(int input_port, string label);
    offer_and_count(input_port, label, "flits taken by the chains of one input");
  endtask

  // Round-robin pick at the last routers of the chains, whose input holds every tag with flits and core
  // credit when the enable rises. Each tag is picked once before any is picked again, in rising tag order
  // from where the pointer stood, so the first tag_count flits on the core output rise with at most one
  // wrap.
  task automatic check_first_picks(int input_port, string label);
    int seen [ROUTERS][$];
    int complete = 0;
    for (int waited = 0; waited < 400 && complete < router_count; waited++) begin
      @(negedge clk);
      complete = 0;
      for (int router = 0; router < router_count; router++) begin
        int link = LINK_CORE0 + router;
        if (chain_output(router, input_port) >= 0 || seen[router].size() == tag_count) begin
          complete++;
        end else if (link_tx_valid[link] === 1'b1) begin
          seen[router].push_back(int'(link_tx_data[link][36:32]));
        end
      end
    end
    for (int router = 0; router < router_count; router++) begin
      int wraps = 0;
      logic [MAX_TAGS-1:0] picked = '0;
      string order = "";
      if (chain_output(router, input_port) >= 0) continue;
      foreach (seen[router][index]) begin
        order = {order, $sformatf(" %0d", seen[router][index])};
        picked[seen[router][index]] = 1'b1;
        if (index > 0 && seen[router][index] <= seen[router][index - 1]) wraps++;
      end
      if ($countones(picked) != tag_count || wraps > 1) begin
        $error("%s: first picks at the %s input of router %0d after the enable:%s", label,
               port_name(input_port), router, order);
        fail("round-robin order of the first picks");
      end
    end
  endtask

  // Every tag of every router at each of its four link inputs in turn (the core inputs are covered by
  // core_queues_full and core_discard_disabled). In the phase of input p, the links on side p feed chains
  // of routers along the rows or columns, and every router takes all tags at p, copies them to its core
  // output and passes them on to the next router of its chain. The
  // core outputs of the chains' last routers start without credit, so all queues fill up. A discard of
  // every tag with the queues full must empty the cluster and return every credit, which a second fill
  // measures, and the flits of the second fill then drain to the cores in order.
  task automatic sweep_every_input();
    int core_credit = 2;
    note("every tag queued and discarded at every link input of every router");
    for (int input_port = 0; input_port < PORT_CORE; input_port++) begin
      string side = port_name(input_port);
      fresh_start();

      // Routes, then the counters between routers. Neighbouring tags get different depths, so a counter
      // or a credit return of the wrong tag shows in the fills.
      for (int router = 0; router < router_count; router++) begin
        int port = chain_output(router, input_port);
        for (int tag = 0; tag < tag_count; tag++) begin
          logic [4:0] mask = 5'(1 << PORT_CORE);
          if (port >= 0) mask[port] = 1'b1;
          write_route(router, tag, input_port, mask, 1 + tag % 3, 1'b0);
        end
      end
      for (int router = 0; router < router_count; router++) begin
        int port = chain_output(router, input_port);
        if (port < 0) continue;
        for (int tag = 0; tag < tag_count; tag++) begin
          write_credit(router, port, tag, route_depth[neighbour_router(router, port)][tag], 1'b0);
        end
      end

      // Core counters of all but the last routers
      for (int router = 0; router < router_count; router++) begin
        if (chain_output(router, input_port) < 0) continue;
        for (int tag = 0; tag < tag_count; tag++) begin
          credit_value[router][PORT_CORE][tag] = core_credit;
          grant_credits(LINK_CORE0 + router, tag, core_credit);
        end
      end
      refresh_paths();
      reload_source_credits();
      set_enable(1'b1);
      chain_fill(input_port, $sformatf("chains into %s inputs", side));

      // Discard with every queue full
      set_enable(1'b0);
      for (int router = 0; router < router_count; router++) begin
        for (int tag = 0; tag < tag_count; tag++) begin
          write_register(router_register(router, OFFSET_DISCARD), 32'(tag), 1'b0,
                         $sformatf("DISCARD at router %0d", router));
        end
      end
      wait_cycles(20);
      check_register(ADDR_STATUS, 32'h1, $sformatf("STATUS after discarding every tag at the %s inputs", side));
      for (int link = 0; link < link_count; link++) begin
        for (int tag = 0; tag < tag_count; tag++) begin
          if (source_credit[link][tag] != source_limit[link][tag]) begin
            $error("%s got %0d of %0d credits of tag %0d back from the discard at the %s inputs", link_name(link),
                   source_credit[link][tag], source_limit[link][tag], tag, side);
            fail("credit returns of a discard");
          end
          forget_expected(link, tag);
        end
      end

      // The second fill takes as much as the first only if the discard returned every credit
      set_enable(1'b1);
      chain_fill(input_port, $sformatf("chains into %s inputs after the discard", side));

      // Core credit for the last routers while disabled, then every tag at their inputs is pickable from
      // the first enabled cycle on
      set_enable(1'b0);
      for (int router = 0; router < router_count; router++) begin
        if (chain_output(router, input_port) >= 0) continue;
        for (int tag = 0; tag < tag_count; tag++) begin
          credit_value[router][PORT_CORE][tag] = core_credit;
          grant_credits(LINK_CORE0 + router, tag, core_credit);
        end
      end
      refresh_paths();
      wait_cycles(tag_count * core_credit + 4);
      fork
        set_enable(1'b1);
        check_first_picks(input_port, $sformatf("chains into %s inputs", side));
      join
      drain(2000);
      check_register(ADDR_STATUS, 32'h1, $sformatf("STATUS after draining the chains into %s inputs", side));
      for (int router = 0; router < router_count; router++) begin
        check_register(router_register(router, OFFSET_ERRORS), 32'h0,
                       $sformatf("ERRORS of router %0d after the chains into %s inputs", router, side));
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
      check_register(router_register(router, OFFSET_ERRORS), {16'd4, first_injected(router), 8'h02},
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
      if (data != {16'd1, 3'(PORT_CORE), 5'(router), 8'h01}) begin
        $error("router %0d: ERRORS %08h after flits sampled on F6 and F7 of rst_n, expected %08h (the F7 flit alone)",
               router, data, {16'd1, 3'(PORT_CORE), 5'(router), 8'h01});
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
    status_first_cycles();
  endtask

  // STATUS after rst_n, read with the core half deciding on F6 up to F13. Before each reset one router
  // reports a depth error and every router a tag drop. Whatever the routers reported before, the first
  // reads after the reset show empty routers without errors.
  task automatic status_first_cycles();
    logic [31:0] data;
    note("STATUS in the first cycles after rst_n, with errors and a depth error before it");
    for (int later = 0; later < 8; later++) begin
      int router = later % ROUTERS;
      write_route(router, 1, PORT_CORE, 5'(1 << PORT_CORE), 100, 1'b0);
      write_route(router, 2, PORT_CORE, 5'(1 << PORT_CORE), 29, 1'b0);
      for (int link = LINK_CORE0; link < LINK_CORE0 + ROUTERS; link++) inject_flit(link, 3);
      check_register(ADDR_STATUS, {8'b0, 8'(1 << router), 8'hFF, 8'h01}, "STATUS with drops and a depth error");

      // The read starts on the apb_pclk negedge after the one below, and rst_n rises 'later' cycles earlier
      // than in the F6 case of reset_first_cycles
      fork
        begin
          @(negedge apb_pclk);
          read_register(ADDR_STATUS, 1'b0, "STATUS right after rst_n", data);
        end
        begin
          @(negedge apb_pclk);
          repeat (11 - later) @(negedge clk);
          rst_n = 1'b0;
          repeat (CORE_RESET_CYCLES) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      if ((apb_setup_edge - core_rise_time[core_rise_time.size() - 1]) / period_ns != 2.25 + later) begin
        fail($sformatf("bench timing: rst_n rose %0.2f cycles before A",
                       (apb_setup_edge - core_rise_time[core_rise_time.size() - 1]) / period_ns));
      end
      if (!last_error && data != 32'h1) begin
        fail($sformatf("STATUS decided on F%0d of rst_n reads %08h, expected 00000001", 6 + later, data));
      end
      settle_core_reset();
    end
  endtask

  // Reset edges, APB side. The APB half takes a transfer from the fourth apb_pclk edge after apb_presetn
  // rises, so one whose first cycle ends on the second edge is held two cycles longer and one that ends
  // on the third edge one cycle longer. The core half takes the reset on the second clk edge after
  // apb_presetn falls: an access it would start on that edge is dropped, and one it started on the edge
  // before is carried out.
  task automatic apb_reset_edges();
    logic [31:0] data;
    int usual;
    note("first transfer after apb_presetn, and an access cut on either side of its start");
    if (enable_mirror) set_enable(1'b0);
    read_register(ADDR_CTRL, 1'b0, "CTRL", data);
    usual = apb_length;
    for (int late = 0; late < 3; late++) begin
      pulse_apb_reset(APB_RESET_CYCLES);
      repeat (late) @(negedge apb_pclk);
      read_register(ADDR_CTRL, 1'b0, "CTRL right after apb_presetn", data);
      if (apb_length != usual + 2 - late) begin
        $error("CTRL read with its first cycle ending on edge %0d after apb_presetn rose took %0d apb_pclk cycles, expected %0d",
               2 + late, apb_length, usual + 2 - late);
        fail("first transfer after apb_presetn");
      end
    end

    for (int started = 0; started < 2; started++) begin
      fork
        write_register(ADDR_CTRL, 32'h1, 1'b0, "CTRL cut by apb_presetn");
        begin
          @(posedge apb_psel);
          @(posedge apb_pclk);
          repeat (1 + started) @(posedge clk);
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

  // First drop in ERRORS

  function automatic logic [31:0] errors_word(int count, int input_port, int tag, logic [1:0] flags);
    return {16'(count), 3'(input_port), 5'(tag), 6'b0, flags};
  endfunction

  // ERRORS bits 15:8 after one flit of every tag that a router accepts at its edge inputs has arrived,
  // every link starting in the same cycle with its lowest tag: that tag at the lowest such input
  function automatic logic [7:0] first_injected(int router);
    for (int port = 0; port < port_count; port++) begin
      int link = edge_link(router, port);
      if (link < 0) continue;
      for (int tag = 0; tag < tag_count; tag++) begin
        if (source_limit[link][tag] > 0) return {3'(port), 5'(tag)};
      end
    end
    return '0;
  endfunction

  // Tag of the first drop at an input in the rounds below. It differs between the routers of a round, and
  // it is never 0 at input N, where the capture would read as 0.
  function automatic int round_tag(int router, int port);
    return (router + 5 * port + 1) % NUM_TAGS;
  endfunction

  // Tag drops at every edge input of every router in one cycle, each with its own tag
  task automatic first_drop_same_cycle();
    note("tag drops at every edge input of every router in one cycle");
    for (int link = 0; link < link_count; link++) inject_flit(link, NUM_TAGS + link % NUM_TAGS);
    wait_cycles(10);
    for (int router = 0; router < router_count; router++) begin
      int lowest = -1;
      int drops = 0;
      for (int port = 0; port < port_count; port++) begin
        if (edge_link(router, port) < 0) continue;
        if (lowest < 0) lowest = port;
        drops++;
      end
      check_register(router_register(router, OFFSET_ERRORS),
                     errors_word(drops, lowest, NUM_TAGS + edge_link(router, lowest) % NUM_TAGS, 2'b01),
                     $sformatf("ERRORS of router %0d after a tag drop at each edge input in one cycle", router));
    end
  endtask

  // First drop at one input of every router, a tag drop or a full drop into a one-entry queue that never
  // sends. An edge input gets its flits from the bench. An inner input gets them from its neighbour, which
  // takes them at its core input, and a full drop there needs that neighbour's counter set to two for the
  // one entry. A tag drop at another input follows and must not replace the first.
  task automatic first_drop_round(int port, bit full);
    int flits = full ? 2 : 1;
    string kind = full ? "full" : "tag";
    for (int router = 0; router < router_count; router++) begin
      int tag = round_tag(router, port);
      if (full) write_route(router, tag, port, 5'b0, 1, 1'b0);
      if (edge_link(router, port) < 0) begin
        int feeder = neighbour_router(router, port);
        write_route(feeder, tag, PORT_CORE, 5'(1 << opposite_port(port)), flits, 1'b0);
        write_credit(feeder, opposite_port(port), tag, flits, 1'b0);
      end
    end
    if (port != PORT_CORE) set_enable(1'b1);

    for (int router = 0; router < router_count; router++) begin
      int tag = round_tag(router, port);
      int link = edge_link(router, port);
      if (link < 0) begin
        link = LINK_CORE0 + neighbour_router(router, port);
        source_limit[link][tag] = flits;
        source_credit[link][tag] = 0;
      end else if (!full) begin
        tag += NUM_TAGS;
      end
      repeat (flits) inject_flit(link, tag);
    end
    wait_cycles(12);

    for (int router = 0; router < router_count; router++) begin
      int outer = router_row(router) == 0 ? PORT_N : PORT_S;
      int later = outer == port ? PORT_CORE : outer;
      inject_flit(edge_link(router, later), NUM_TAGS + (round_tag(router, port) + 8) % NUM_TAGS);
    end
    wait_cycles(10);

    for (int router = 0; router < router_count; router++) begin
      int tag = round_tag(router, port);
      if (!full && edge_link(router, port) >= 0) tag += NUM_TAGS;
      check_register(router_register(router, OFFSET_ERRORS), errors_word(2, port, tag, full ? 2'b11 : 2'b01),
                     $sformatf("ERRORS of router %0d after a %s drop at %s and a later tag drop", router, kind,
                               port_name(port)));
    end
  endtask

  // Every input of every router, each kind of drop in a round of its own after a core reset
  task automatic first_drop_every_input();
    note("first drop in ERRORS at every input of every router");
    fresh_start();
    first_drop_same_cycle();
    for (int port = 0; port < port_count; port++) begin
      for (int full = 0; full < 2; full++) begin
        fresh_start();
        first_drop_round(port, full == 1);
      end
    end
    fresh_start();
  endtask

  // A flit placed this many edges into a write to a router's ERRORS (wait_access_cycles) is dropped in the
  // cycle in which the write clears the register. One placed an edge earlier is dropped before the clear.
  localparam int ERRORS_CLEAR_EDGE = 6;

  // ERRORS writes to router 0 with a tag drop an edge before the clear, in the cycle of the clear with no
  // drop pending, and in the cycle of the clear with one pending. The last two must read as that drop alone.
  task automatic errors_clear_with_drop();
    note("ERRORS written in the cycle of a drop, with and without a drop pending");
    inject_flit(LINK_CORE0, MAX_TAGS - 1);
    wait_cycles(10);
    for (int trial = 0; trial < 3; trial++) begin
      int link = trial == 1 ? LINK_W0 : LINK_N0;
      int tag = NUM_TAGS + 4 * trial + 1;
      wait_cycles(HANDSHAKE_SETTLE);
      fork
        write_register(router_register(0, OFFSET_ERRORS), $urandom, 1'b0, "ERRORS");
        begin
          wait_access_cycles(trial == 0 ? ERRORS_CLEAR_EDGE - 1 : ERRORS_CLEAR_EDGE);
          inject_flit(link, tag);
        end
      join
      wait_cycles(10);
      check_register(router_register(0, OFFSET_ERRORS), trial == 0 ? 32'h0 : errors_word(1, link_port(link), tag, 2'b01),
                     $sformatf("ERRORS of router 0 after a write with a tag drop at %s, trial %0d", link_name(link), trial));
    end
    write_register(router_register(0, OFFSET_ERRORS), 32'h0, 1'b0, "ERRORS");
  endtask

  // ROUTE and CREDIT writes to router 0 with a flit of tag 1 entering at W around the cycle in which the
  // router decides the write. Placed ERRORS_CLEAR_EDGE edges into the write, the flit is in the input
  // register in that cycle, and one edge earlier it is already queued. Either way the router is not empty,
  // so the write is refused and the flit kept. One edge later the write is carried out: a ROUTE write's
  // walk then drops the flit as a full drop, and after a CREDIT write the flit is queued as usual.
  task automatic config_write_with_flit();
    int tag = 1;
    int spare = 5;
    note("ROUTE and CREDIT writes decided while a flit enters router 0");
    fresh_start();
    clear_plan();
    plan_route(0, tag, PORT_W, 5'(1 << PORT_CORE), 16);
    apply_plan(1'b0);
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        bit route = kind == 0;
        bit refused = offset <= 0;
        bit kept = refused || !route;
        string name = route ? "ROUTE[1]" : "CREDIT[e][5]";
        logic [15:0] address = route ? route_address(0, tag) : credit_address(0, PORT_E, spare);
        logic [31:0] word = route ? route_expected(0, tag) : 32'd7;
        string what;
        case (offset)
          -1: what = $sformatf("%s of router 0 with a flit of tag 1 queued at W", name);
          0: what = $sformatf("%s of router 0 with a flit of tag 1 in the W input register", name);
          default: what = $sformatf("%s of router 0 decided a cycle before a flit of tag 1 reaches W", name);
        endcase
        wait_cycles(HANDSHAKE_SETTLE);
        fork
          write_register(address, word, refused, what);
          begin
            wait_access_cycles(ERRORS_CLEAR_EDGE + offset);
            source_budget[LINK_W0][tag] = 1;
          end
        join
        wait_cycles(10);
        check_register(count_address(0, tag), 32'(kept), $sformatf("COUNT[1] after a write to %s", what));
        check_register(router_register(0, OFFSET_ERRORS), kept ? 32'h0 : errors_word(1, PORT_W, tag, 2'b10),
                       $sformatf("ERRORS after a write to %s", what));
        if (!route) begin
          check_register(address, refused ? 32'h0 : word, $sformatf("%s after a write to %s", name, what));
        end

        // The kept flit is discarded and returns its credit; a dropped one never does
        forget_expected(LINK_CORE0, tag);
        if (kept) begin
          write_register(router_register(0, OFFSET_DISCARD), 32'(tag), 1'b0, "DISCARD of the kept flit");
          wait_router_quiet(0, 100);
        end else begin
          credit_pending[LINK_W0][tag].pop();
          source_credit[LINK_W0][tag]++;
          write_register(router_register(0, OFFSET_ERRORS), 32'h0, 1'b0, "ERRORS");
        end
        if (!refused && !route) write_credit(0, PORT_E, spare, 0, 1'b0);
        if (source_credit[LINK_W0][tag] != source_limit[LINK_W0][tag]) begin
          fail($sformatf("%s holds %0d of %0d credits of tag 1 after a write to %s", link_name(LINK_W0),
                         source_credit[LINK_W0][tag], source_limit[LINK_W0][tag], what));
        end
      end
    end
  endtask

  // A tag drop at every router's core input, of tag first_tag - r, which is recorded as sent
  task automatic capture_every_router(int first_tag);
    logic [31:0] data;
    for (int router = 0; router < router_count; router++) inject_flit(LINK_CORE0 + router, first_tag - router);
    wait_cycles(10);
    read_register(ADDR_STATUS, 1'b0, "STATUS with a drop in every router", data);
    if (data[15:8] != 8'hFF) fail($sformatf("STATUS %08h with a tag drop in every router, expected all error bits", data));
  endtask

  task automatic check_every_capture(int first_tag, string what);
    for (int router = 0; router < router_count; router++) begin
      check_register(router_register(router, OFFSET_ERRORS), errors_word(1, PORT_CORE, first_tag - router, 2'b01),
                     $sformatf("ERRORS of router %0d after %s", router, what));
      write_register(router_register(router, OFFSET_ERRORS), 32'h0, 1'b0, "ERRORS");
    end
  endtask

  // Watchdog. The listed misses take longer than the others, mostly in the paced pair's 153 runs.
  initial begin
    int limit_us;
    string test;
    limit_us = 200;
    if ($value$plusargs("test=%s", test) && test == "directed") limit_us = 400;
    if ($value$plusargs("test=%s", test) && test == "misses") limit_us = 600;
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
    void'($value$plusargs("max_errors=%d", max_errors));
    $timeformat(-9, 1, "", 0);
    apb_accesses = 0;
    apb_checked = 1'b0;
    apb_presetn_last = 1'b0;
    apb_fall_before = 1'b0;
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
                            "reset_apb", "reset_both", "reset_transfer", "trace", "misses"})) begin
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
    if (test_name == "misses") begin
      test_misses();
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
