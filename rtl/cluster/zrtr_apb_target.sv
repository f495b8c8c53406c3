// Core half of the register crossing, and the cluster's own registers.
// A synchronized request loads the held access, which is then answered from
// CTRL, STATUS or INFO, or sent to one router through the configuration
// pipeline. The handshake is reset from apb_presetn, so every request gets an
// answer. When the core reset is active at any cycle of the access, the answer
// is an error and nothing is written.
module zrtr_apb_target
  import zrtr_pkg::*;
(
  input  logic                       clk,
  input  logic                       apb_presetn,
  input  logic                       core_reset_n,
  input  logic                       scan_en,

  // Crossing from the apb_pclk domain
  input  logic                       request,
  input  logic                       request_write,
  input  logic [13:0]                request_address,
  input  logic [CFG_DATA_W-1:0]      request_write_data,
  output logic                       acknowledge,
  output logic                       response_error,
  output logic [31:0]                response_read_data,

  // Configuration pipeline
  output logic                       cfg_request_valid,
  output logic [2:0]                 cfg_request_router,
  output logic                       cfg_request_write,
  output logic [9:0]                 cfg_request_address,
  output logic [CFG_DATA_W-1:0]      cfg_request_write_data,
  input  logic                       cfg_idle,
  input  logic                       cfg_response_valid,
  input  logic                       cfg_response_error,
  input  logic [31:0]                cfg_response_read_data,
  output logic                       enable,

  // Status from the routers
  input  logic                       cluster_empty,
  input  logic [NUM_ROUTERS-1:0]     router_error,
  input  logic [NUM_ROUTERS-1:0]     router_depth_error
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ACCESS,
    STATE_WAIT,
    STATE_DONE
  } state_t;

  logic   handshake_reset_n;
  logic   synchronized_reset_n;
  logic   reset_stage_q;
  logic   request_synchronized;
  state_t state_q;
  logic   acknowledge_q;
  logic   enable_q;

  logic        access_write_q;
  logic [13:0] access_address_q;
  logic [CFG_DATA_W-1:0] access_write_data_q;
  logic        error_q;
  logic [31:0] read_data_q;

  // Reset and request synchronizers
  zrtr_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (apb_presetn),
    .rst_sync_n  (synchronized_reset_n)
  );

  // The synchronizer's output falls at any point of the cycle when apb_presetn falls, so one
  // plain flop retimes it and every register below takes the assertion on the same edge.
  always_ff @(posedge clk) begin
    reset_stage_q <= synchronized_reset_n;
  end

  assign handshake_reset_n = reset_stage_q;

  zrtr_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (handshake_reset_n),
    .d     (request),
    .q     (request_synchronized)
  );

  // Held access
  logic start;
  logic access_clk;

  assign start = (state_q == STATE_IDLE) && request_synchronized;

  zrtr_icg u_access_icg (
    .clk         (clk),
    .enable      (start || !handshake_reset_n),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!handshake_reset_n) begin
      access_write_q      <= 1'b0;
      access_address_q    <= '0;
      access_write_data_q <= '0;
    end else begin
      access_write_q      <= request_write;
      access_address_q    <= request_address;
      access_write_data_q <= request_write_data;
    end
  end

  // Address decode
  logic [3:0] window;
  logic [9:0] offset;
  logic       local_window;
  logic       router_window;
  logic       ctrl_selected;
  logic       status_selected;
  logic       info_selected;

  assign window          = access_address_q[13:10];
  assign offset          = access_address_q[9:0];
  assign local_window    = window == 4'd0;
  assign router_window   = (window != 4'd0) && (window <= 4'(NUM_ROUTERS));
  assign ctrl_selected   = local_window && (offset == 10'd0);
  assign status_selected = local_window && (offset == 10'd1);
  assign info_selected   = local_window && (offset == 10'd2);

  // Local registers
  logic [31:0] status_word;
  logic [31:0] info_word;
  logic        local_error;
  logic [31:0] local_read_data;
  logic        enable_refused;

  assign status_word = {8'd0, router_depth_error, router_error, 7'd0, cluster_empty};
  assign info_word   = {16'd0, 8'(NUM_ROUTERS), 8'(NUM_TAGS)};

  assign enable_refused = access_write_data_q[0] && (|router_depth_error);

  always_comb begin
    local_error     = 1'b0;
    local_read_data = '0;
    if (access_write_q) begin
      local_error = !ctrl_selected || enable_refused;
    end else if (ctrl_selected) begin
      local_read_data = {31'd0, enable_q};
    end else if (status_selected) begin
      local_read_data = status_word;
    end else if (info_selected) begin
      local_read_data = info_word;
    end else begin
      local_error = 1'b1;
    end
  end

  // Access sequencing
  logic in_access;
  logic in_wait;
  logic local_done;
  logic router_issue;
  logic router_done;
  logic complete;

  assign in_access    = state_q == STATE_ACCESS;
  assign in_wait      = state_q == STATE_WAIT;
  assign local_done   = in_access && (!router_window || !core_reset_n);
  assign router_issue = in_access && router_window && core_reset_n && cfg_idle;
  assign router_done  = in_wait && (cfg_response_valid || !core_reset_n);
  assign complete     = local_done || router_done;

  always_ff @(posedge clk) begin
    if (!handshake_reset_n) begin
      state_q       <= STATE_IDLE;
      acknowledge_q <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (request_synchronized) begin
            state_q <= STATE_ACCESS;
          end
        end
        STATE_ACCESS: begin
          if (local_done) begin
            state_q <= STATE_DONE;
          end else if (router_issue) begin
            state_q <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (router_done) begin
            state_q <= STATE_DONE;
          end
        end
        default: begin
          if (!request_synchronized) begin
            state_q <= STATE_IDLE;
          end
        end
      endcase
      acknowledge_q <= complete || (acknowledge_q && request_synchronized);
    end
  end

  // Response
  logic        next_error;
  logic [31:0] next_read_data;
  logic        response_clk;

  assign next_error     = !core_reset_n || (in_wait ? cfg_response_error : local_error);
  assign next_read_data = in_wait ? cfg_response_read_data : local_read_data;

  zrtr_icg u_response_icg (
    .clk         (clk),
    .enable      (complete || !handshake_reset_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!handshake_reset_n) begin
      error_q     <= 1'b0;
      read_data_q <= '0;
    end else begin
      error_q     <= next_error;
      read_data_q <= next_error ? '0 : next_read_data;
    end
  end

  // CTRL, reset by the core reset
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      enable_q <= 1'b0;
    end else if (local_done && access_write_q && !local_error) begin
      enable_q <= access_write_data_q[0];
    end
  end

  assign acknowledge        = acknowledge_q;
  assign response_error     = error_q;
  assign response_read_data = read_data_q;

  assign cfg_request_valid      = router_issue;
  assign cfg_request_router     = 3'(window - 4'd1);
  assign cfg_request_write      = access_write_q;
  assign cfg_request_address    = offset;
  assign cfg_request_write_data = access_write_data_q;

  assign enable = enable_q;

endmodule
