// Core reset: one synchronizer, then a balanced pipeline to every core-domain register
module zrtr_reset_pipe
  import zrtr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic core_reset_n
);

  localparam int RST_PIPE = 3;

  logic                synchronized_reset_n;
  logic [RST_PIPE-1:0] reset_pipe_q;

  zrtr_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (synchronized_reset_n)
  );

  // The first stage sees the asynchronous assertion and may resolve late, so
  // the assertion reaches the output one cycle later at worst.
  always_ff @(posedge clk) begin
    reset_pipe_q <= {reset_pipe_q[RST_PIPE-2:0], synchronized_reset_n};
  end

  assign core_reset_n = reset_pipe_q[RST_PIPE-1];

endmodule
