// Traffic, then rst_n alone and apb_presetn alone, with a dump around both resets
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

`define QUIET_LINK(L) \
  L``_rx_valid <= 1'b0; \
  L``_rx_data <= '0; \
  L``_tx_credit_valid <= 1'b0; \
  L``_tx_credit_tag <= '0;

// Every sent flit gets its credit back one cycle later
`define RETURN_CREDITS(L) \
  always @(posedge clk) begin \
    if (traffic) begin \
      L``_tx_credit_valid <= L``_tx_valid; \
      L``_tx_credit_tag <= L``_tx_data[36:32]; \
    end \
  end

`define SEND(L, TAG) \
  L``_rx_valid <= ($urandom % 4) != 0; \
  L``_rx_data <= {1'b0, 5'(TAG), 32'($urandom)};

`define ALL_LINKS(M) \
  `M(mesh_n0) `M(mesh_n1) `M(mesh_n2) `M(mesh_n3) \
  `M(mesh_s0) `M(mesh_s1) `M(mesh_s2) `M(mesh_s3) \
  `M(mesh_e0) `M(mesh_e1) `M(mesh_w0) `M(mesh_w1) \
  `M(core0) `M(core1) `M(core2) `M(core3) `M(core4) `M(core5) `M(core6) `M(core7)

module reset_state_tb;

  localparam int CORE_RESET_CYCLES = 2;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int SETTLE_CYCLES = 40;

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

  // The APB clock is offset so that its edges never meet those of clk
  initial begin
    #0.25;
    forever #5 apb_pclk = ~apb_pclk;
  end

  logic traffic = 1'b0;
  `ALL_LINKS(RETURN_CREDITS)

  // Link traffic
  always @(posedge clk) begin
    if (traffic) begin
      `SEND(core0, 1) `SEND(core1, 1) `SEND(core2, 1) `SEND(core3, 1)
      `SEND(core4, 1) `SEND(core5, 1) `SEND(core6, 1) `SEND(core7, 1)
      `SEND(mesh_n0, 2) `SEND(mesh_n1, 2) `SEND(mesh_n2, 2) `SEND(mesh_n3, 2)
      `SEND(mesh_w0, 3) `SEND(mesh_e1, 20)
    end
  end

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    int waited = 0;
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b1;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 200);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      $display("RESET-STATE BENCH: write of %h to %h failed", data, address);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Routes and credits of every router
  task automatic program_router(input int router);
    logic [15:0] window = 16'(16'h1000 * (router + 1));
    apb_write(window + 16'h004, 32'h00101404);
    apb_write(window + 16'h008, 32'h00101200);
    apb_write(window + 16'h00C, 32'h00100C03);
    apb_write(window + 16'h400 + 16'h80 * 4 + 16'h4, 32'd6);
    apb_write(window + 16'h400 + 16'h80 * 2 + 16'h4, 32'd3);
    apb_write(window + 16'h400 + 16'h80 * 1 + 16'h8, 32'd5);
    apb_write(window + 16'h400 + 16'h80 * 2 + 16'hC, 32'd4);
  endtask

  initial begin
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    `ALL_LINKS(QUIET_LINK)

    // Power-on reset of both sides
    repeat (50) @(posedge clk);
    rst_n <= 1'b1;
    apb_presetn <= 1'b1;
    repeat (50) @(posedge clk);

    for (int router = 0; router < 8; router++) program_router(router);
    apb_write(16'h1000 + 16'h808, 32'd3);
    apb_write(16'h0000, 32'h1);

    // Traffic, then rst_n in the middle of it
    @(posedge clk);
    traffic <= 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    $dumpfile("reset_state.vcd");
    $dumpvars(0, reset_state_tb);
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    traffic <= 1'b0;
    `ALL_LINKS(QUIET_LINK)
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    // apb_presetn alone, for one apb_pclk cycle
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (8) @(posedge apb_pclk);
    $dumpoff;
    $display("RESET-STATE BENCH DONE");
    $finish;
  end

endmodule
