// Four-state run of the cluster from X: control outputs must be known once reset has acted
`timescale 1ns/1ps

`define LINK(L) \
  logic             L``_rx_valid; \
  logic [37:0]      L``_rx_data; \
  logic             L``_rx_credit_valid; \
  logic [4:0]       L``_rx_credit_tag; \
  logic             L``_tx_valid; \
  logic [37:0]      L``_tx_data; \
  logic             L``_tx_credit_valid; \
  logic [4:0]       L``_tx_credit_tag;

`define IDLE_LINK(L) \
  L``_rx_valid = 1'b0; \
  L``_rx_data = 'x; \
  L``_tx_credit_valid = 1'b0; \
  L``_tx_credit_tag = 'x;

`define CHECK_LINK(L) \
  check_known(`"L``_rx_credit_valid`", $isunknown(L``_rx_credit_valid)); \
  check_known(`"L``_tx_valid`", $isunknown(L``_tx_valid)); \
  if (L``_rx_credit_valid === 1'b1) check_known(`"L``_rx_credit_tag`", $isunknown(L``_rx_credit_tag)); \
  if (L``_tx_valid === 1'b1) check_known(`"L``_tx_data`", $isunknown(L``_tx_data));

`define ALL_LINKS(M) \
  `M(mesh_n0) `M(mesh_n1) `M(mesh_n2) `M(mesh_n3) \
  `M(mesh_s0) `M(mesh_s1) `M(mesh_s2) `M(mesh_s3) \
  `M(mesh_e0) `M(mesh_e1) `M(mesh_w0) `M(mesh_w1) \
  `M(core0) `M(core1) `M(core2) `M(core3) `M(core4) `M(core5) `M(core6) `M(core7)

module xprop_tb;

  localparam int RESET_CYCLES = 200;
  localparam int SETTLE_CYCLES = 60;
  localparam int IDLE_CYCLES = 300;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn;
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
  `ALL_LINKS(LINK)

  zrtr_cluster dut (.*);

  always #0.5 clk = ~clk;
  always #5 apb_pclk = ~apb_pclk;

  // Checks
  logic checking = 1'b0;
  int   unknowns = 0;
  int   samples = 0;

  function automatic void check_known(string name, logic unknown);
    if (unknown) begin
      unknowns++;
      if (unknowns <= 10) $display("XPROP at %0t: %s is unknown", $time, name);
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      check_known("apb_pready", $isunknown(apb_pready));
      check_known("apb_pslverr", $isunknown(apb_pslverr));
      `ALL_LINKS(CHECK_LINK)
    end
  end

  // APB transfers
  task automatic apb_transfer(input logic write, input logic [15:0] address, input logic [31:0] data);
    int waited = 0;
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 100);
    if (apb_pready !== 1'b1) begin
      $error("APB transfer to %h never completed", address);
    end
    $display("APB %s %h: prdata %h, pslverr %b after %0d cycles", write ? "write" : "read", address,
             apb_prdata, apb_pslverr, waited);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Stimulus
  initial begin
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    scan_en = 1'b0;
    scan_in = '0;
    `ALL_LINKS(IDLE_LINK)

    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    apb_transfer(1'b0, 16'h0008, '0);
    apb_transfer(1'b0, 16'h0004, '0);
    apb_transfer(1'b1, 16'h0000, 32'h0);
    apb_transfer(1'b0, 16'h1000, '0);
    apb_transfer(1'b1, 16'h4400, 32'd5);
    apb_transfer(1'b0, 16'h4400, '0);
    apb_transfer(1'b0, 16'h0100, '0);
    apb_transfer(1'b1, 16'h0008, 32'h1);
    repeat (100) @(posedge clk);

    $display("XPROP %0d samples, %0d unknown", samples, unknowns);
    if (unknowns > 0) begin
      $error("control outputs went unknown after reset");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
