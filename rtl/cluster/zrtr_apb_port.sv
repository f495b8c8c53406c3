// APB half of the register crossing, in the apb_pclk domain.
// The first cycle of a transfer loads address, direction and write data into
// held registers and raises request, which stays high until the synchronized
// acknowledge returns. That edge loads the core half's answer and drives
// pready for one cycle. A new request waits until the acknowledge has dropped.
module zrtr_apb_port
  import zrtr_pkg::*;
(
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        scan_en,

  // APB slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Crossing to the clk domain
  output logic        request,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [CFG_DATA_W-1:0] request_write_data,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_read_data
);

  logic apb_reset_n;
  logic synchronized_reset_n;
  logic reset_stage_q;
  logic acknowledge_synchronized;

  logic request_q;
  logic pending_q;
  logic ready_q;
  logic error_q;

  logic        held_write_q;
  logic [13:0] held_address_q;
  logic [CFG_DATA_W-1:0] held_write_data_q;
  logic [31:0] read_data_q;

  // Reset and acknowledge synchronizers
  zrtr_reset_sync u_reset_sync (
    .clk         (apb_pclk),
    .rst_async_n (apb_presetn),
    .rst_sync_n  (synchronized_reset_n)
  );

  // The synchronizer's output falls at any point of the cycle when apb_presetn falls, so one
  // plain flop retimes it and every register below takes the assertion on the same edge.
  always_ff @(posedge apb_pclk) begin
    reset_stage_q <= synchronized_reset_n;
  end

  assign apb_reset_n = reset_stage_q;

  zrtr_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (apb_pclk),
    .rst_n (apb_reset_n),
    .d     (acknowledge),
    .q     (acknowledge_synchronized)
  );

  // Handshake. The capture also takes a transfer that is already in its
  // access phase, because a setup phase in the cycles after apb_presetn rises
  // is missed while the synchronized reset is still low.
  logic idle;
  logic capture;
  logic request_start;
  logic response_capture;

  assign idle             = !request_q && !pending_q && !ready_q;
  assign capture          = idle && apb_psel;
  assign request_start    = (capture || pending_q) && !acknowledge_synchronized;
  assign response_capture = request_q && acknowledge_synchronized;

  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      request_q <= 1'b0;
      pending_q <= 1'b0;
      ready_q   <= 1'b0;
      error_q   <= 1'b0;
    end else begin
      request_q <= request_start || (request_q && !acknowledge_synchronized);
      pending_q <= (capture || pending_q) && acknowledge_synchronized;
      ready_q   <= response_capture;
      error_q   <= response_capture && response_error;
    end
  end

  // Held request
  logic request_clk;

  zrtr_icg u_request_icg (
    .clk         (apb_pclk),
    .enable      (capture || !apb_reset_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!apb_reset_n) begin
      held_write_q      <= 1'b0;
      held_address_q    <= '0;
      held_write_data_q <= '0;
    end else begin
      held_write_q      <= apb_pwrite;
      held_address_q    <= apb_paddr[15:2];
      held_write_data_q <= cfg_data_pack(apb_pwdata);
    end
  end

  // Read data, zero outside the ready cycle
  logic response_clk;

  zrtr_icg u_response_icg (
    .clk         (apb_pclk),
    .enable      (response_capture || ready_q || !apb_reset_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!apb_reset_n || !response_capture) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= response_read_data;
    end
  end

  assign request            = request_q;
  assign request_write      = held_write_q;
  assign request_address    = held_address_q;
  assign request_write_data = held_write_data_q;

  assign apb_prdata  = read_data_q;
  assign apb_pready  = ready_q;
  assign apb_pslverr = error_q;

endmodule
