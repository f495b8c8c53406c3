// One queue memory: the 128x64 two-port SRAM, with its write and read clocks
// gated so that each port is clocked only in the cycles that use it
module zrtr_queue_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [32:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [32:0] read_data
);

  logic        write_clk;
  logic        read_clk;
  logic [63:0] macro_read_data;

  // The SRAM charges its internal energy on every edge of each clock pin,
  // whatever its enables, so an idle port is kept from toggling. The
  // enables also stay on the SRAM's own enable pins, and scan shift opens
  // both gates as it opens every other gate.
  zrtr_icg u_write_icg (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  zrtr_icg u_read_icg (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Only the low 33 bits of each word are used
  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({31'b0, write_data}),
    .wmask_in  ({31'b0, {33{1'b1}}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data)
  );

  assign read_data = macro_read_data[32:0];

endmodule
