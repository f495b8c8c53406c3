// Fixed latencies of the cluster, one flit at a time on an idle fabric
`timescale 1ns / 1ps

`define LATENCY_LINK(name, index) \
    .name``_rx_valid        (rx_valid[index]), \
    .name``_rx_data         (rx_data[index]), \
    .name``_rx_credit_valid (rx_credit_valid[index]), \
    .name``_rx_credit_tag   (rx_credit_tag[index]), \
    .name``_tx_valid        (tx_valid[index]), \
    .name``_tx_data         (tx_data[index]), \
    .name``_tx_credit_valid (tx_credit_valid[index]), \
    .name``_tx_credit_tag   (tx_credit_tag[index])

module latency_tb;

  import zrtr_tb_pkg::*;

  localparam int FLIT_W = zrtr_pkg::FLIT_W;

  // Tags of the three route sets
  localparam int TAG_WEST_EAST = 1;
  localparam int TAG_NORTH_SOUTH = 2;
  localparam int TAG_CORE = 3;
  localparam int DEPTH = 16;

  localparam int RESET_CYCLES = 20;
  localparam int APB_TIMEOUT = 100;
  localparam int FLIT_TIMEOUT = 60;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  // Offset so that no APB edge meets a core clock edge
  initial begin
    #0.25;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  logic [NUM_LINKS-1:0]             rx_valid = '0;
  logic [NUM_LINKS-1:0][FLIT_W-1:0] rx_data = '0;
  logic [NUM_LINKS-1:0]             rx_credit_valid;
  logic [NUM_LINKS-1:0][4:0]        rx_credit_tag;
  logic [NUM_LINKS-1:0]             tx_valid;
  logic [NUM_LINKS-1:0][FLIT_W-1:0] tx_data;
  logic [NUM_LINKS-1:0]             tx_credit_valid = '0;
  logic [NUM_LINKS-1:0][4:0]        tx_credit_tag = '0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  zrtr_cluster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    `LATENCY_LINK(mesh_n0, 0),
    `LATENCY_LINK(mesh_n1, 1),
    `LATENCY_LINK(mesh_n2, 2),
    `LATENCY_LINK(mesh_n3, 3),
    `LATENCY_LINK(mesh_s0, 4),
    `LATENCY_LINK(mesh_s1, 5),
    `LATENCY_LINK(mesh_s2, 6),
    `LATENCY_LINK(mesh_s3, 7),
    `LATENCY_LINK(mesh_e0, 8),
    `LATENCY_LINK(mesh_e1, 9),
    `LATENCY_LINK(mesh_w0, 10),
    `LATENCY_LINK(mesh_w1, 11),
    `LATENCY_LINK(core0, 12),
    `LATENCY_LINK(core1, 13),
    `LATENCY_LINK(core2, 14),
    `LATENCY_LINK(core3, 15),
    `LATENCY_LINK(core4, 16),
    `LATENCY_LINK(core5, 17),
    `LATENCY_LINK(core6, 18),
    `LATENCY_LINK(core7, 19)
  );

  // Core port registers of every router, bound by the generated probe file
  logic [ROUTERS-1:0]             input_valid_q;
  logic [ROUTERS-1:0][FLIT_W-1:0] input_data_q;
  logic [ROUTERS-1:0]             output_valid_q;
  logic [ROUTERS-1:0][FLIT_W-1:0] output_data_q;

  `include "latency_probes.svh"

  int errors = 0;

  function automatic void bench_error(string message);
    errors++;
    $display("LATENCY ERROR cycle %0d: %s", cycle, message);
  endfunction

  // APB writes, checked for an error answer
  task automatic apb_write(logic [15:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waited < APB_TIMEOUT) begin
      @(negedge apb_pclk);
      waited++;
    end
    if (apb_pready !== 1'b1) begin
      bench_error($sformatf("APB write of %04h got no answer", address));
    end else if (apb_pslverr !== 1'b0) begin
      bench_error($sformatf("APB write of %04h refused", address));
    end
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Route tables first, then the counters, then the enable
  task automatic configure();
    int tags [3] = '{TAG_WEST_EAST, TAG_NORTH_SOUTH, TAG_CORE};
    int inputs [3] = '{PORT_W, PORT_N, PORT_CORE};
    int outputs [3] = '{PORT_E, PORT_S, PORT_CORE};
    for (int router = 0; router < ROUTERS; router++) begin
      for (int index = 0; index < 3; index++) begin
        apb_write(route_address(router, tags[index]), route_word(inputs[index], 5'(1 << outputs[index]), DEPTH));
      end
    end
    for (int router = 0; router < ROUTERS; router++) begin
      for (int index = 0; index < 3; index++) begin
        apb_write(credit_address(router, outputs[index], tags[index]), DEPTH);
      end
    end
    apb_write(ADDR_CTRL, 32'h1);
  endtask

  // First cycle in which each observed point holds the flit under test
  logic [FLIT_W-1:0] probe_flit;
  int                probe_router;
  int                probe_exit;
  longint            seen_input_q;
  longint            seen_output_q;
  longint            seen_exit;

  always @(negedge clk) begin
    if (probe_router >= 0) begin
      if (seen_input_q < 0 && input_valid_q[probe_router] === 1'b1 && input_data_q[probe_router] === probe_flit) begin
        seen_input_q = cycle;
      end
      if (seen_output_q < 0 && output_valid_q[probe_router] === 1'b1
          && output_data_q[probe_router] === probe_flit) begin
        seen_output_q = cycle;
      end
    end
    if (probe_exit >= 0 && seen_exit < 0 && tx_valid[probe_exit] === 1'b1 && tx_data[probe_exit] === probe_flit) begin
      seen_exit = cycle;
    end
  end

  // One flit from entry to exit, watched until it has left
  task automatic send_flit(int entry, int exit_link, int router, int tag, output longint sent);
    int waited = 0;
    probe_flit = {1'($urandom), 5'(tag), 32'($urandom)};
    probe_router = router;
    probe_exit = exit_link;
    seen_input_q = -1;
    seen_output_q = -1;
    seen_exit = -1;
    @(negedge clk);
    rx_valid[entry] = 1'b1;
    rx_data[entry] = probe_flit;
    sent = cycle;
    @(negedge clk);
    rx_valid[entry] = 1'b0;
    rx_data[entry] = '0;
    while (seen_exit < 0 && waited < FLIT_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    repeat (8) @(negedge clk);
    probe_router = -1;
    probe_exit = -1;
  endtask

  // Cycles between two sightings, or -1 where either is missing
  function automatic longint elapsed(longint from, longint to);
    return (from < 0 || to < 0) ? -1 : to - from;
  endfunction

  // LATENCY <path> <from> <to> <router> <cycles>
  function automatic void report(string path, int entry, int exit_link, string router, longint cycles);
    $display("LATENCY %s %s %s %s %0d", path, link_name(entry), link_name(exit_link), router, cycles);
  endfunction

  function automatic string router_label(int router);
    return $sformatf("r%0dc%0d", router_row(router), router_col(router));
  endfunction

  initial begin
    longint sent;
    probe_router = -1;
    probe_exit = -1;

    // Both resets, long enough to clear every register from X
    repeat (3) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);

    // Straight routes along both rows and all four columns, and a turn at every core port
    configure();
    repeat (20) @(negedge clk);

    for (int row = 0; row < 2; row++) begin
      automatic string routers = $sformatf("%s-%s", router_label(4 * row), router_label(4 * row + 3));
      send_flit(LINK_W0 + row, LINK_E0 + row, -1, TAG_WEST_EAST, sent);
      report("west_east", LINK_W0 + row, LINK_E0 + row, routers, elapsed(sent, seen_exit));
    end
    for (int col = 0; col < 4; col++) begin
      automatic string routers = $sformatf("%s-%s", router_label(col), router_label(4 + col));
      send_flit(LINK_N0 + col, LINK_S0 + col, -1, TAG_NORTH_SOUTH, sent);
      report("north_south", LINK_N0 + col, LINK_S0 + col, routers, elapsed(sent, seen_exit));
    end
    for (int router = 0; router < ROUTERS; router++) begin
      automatic int link = LINK_CORE0 + router;
      send_flit(link, link, router, TAG_CORE, sent);
      report("core_in", link, link, router_label(router), elapsed(sent, seen_input_q));
      report("core_out", link, link, router_label(router), elapsed(seen_output_q, seen_exit));
      report("core_core", link, link, router_label(router), elapsed(sent, seen_exit));
    end

    $display("LATENCY DONE %0d errors", errors);
    $finish;
  end

endmodule
