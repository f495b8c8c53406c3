module zrtr_queue_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [32:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [32:0] read_data
);

  logic [63:0] macro_read_data;

  // Only the low 33 bits of each word are used
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({31'b0, write_data}),
    .wmask_in  ({31'b0, {33{1'b1}}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data)
  );

  assign read_data = macro_read_data[32:0];

endmodule
