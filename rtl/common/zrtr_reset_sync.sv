module zrtr_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic reset_stage1_q;
  logic reset_stage2_q;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      reset_stage1_q <= 1'b0;
      reset_stage2_q <= 1'b0;
    end else begin
      reset_stage1_q <= 1'b1;
      reset_stage2_q <= reset_stage1_q;
    end
  end

  assign rst_sync_n = reset_stage2_q;

endmodule
