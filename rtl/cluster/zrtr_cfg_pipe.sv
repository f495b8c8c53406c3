// Configuration pipeline between the register crossing and the eight routers.
// Requests and the enable pass through the same three register stages, so the
// enable reaches every router in the same cycle and never overtakes a request.
// Responses, masked by their valid and OR-combined, and the routers' status
// levels come back through three stages as well.
module zrtr_cfg_pipe
  import zrtr_pkg::*;
(
  input  logic                               clk,
  input  logic                               core_reset_n,

  // From the register crossing
  input  logic                               request_valid,
  input  logic [2:0]                         request_router,
  input  logic                               request_write,
  input  logic [9:0]                         request_address,
  input  logic [CFG_DATA_W-1:0]              request_write_data,
  input  logic                               enable,
  output logic                               idle,
  output logic                               response_valid,
  output logic                               response_error,
  output logic [31:0]                        response_read_data,
  output logic                               cluster_empty,
  output logic [NUM_ROUTERS-1:0]             router_error,
  output logic [NUM_ROUTERS-1:0]             router_depth_error,

  // To and from the routers
  output logic [NUM_ROUTERS-1:0]             cfg_valid,
  output logic                               cfg_write,
  output logic [11:0]                        cfg_address,
  output logic [31:0]                        cfg_write_data,
  output logic                               cfg_enable,
  input  logic [NUM_ROUTERS-1:0]             cfg_response_valid,
  input  logic [NUM_ROUTERS-1:0]             cfg_response_error,
  input  logic [NUM_ROUTERS-1:0][31:0]       cfg_read_data,
  input  logic [NUM_ROUTERS-1:0]             cfg_empty,
  input  logic [NUM_ROUTERS-1:0]             cfg_error,
  input  logic [NUM_ROUTERS-1:0]             cfg_depth_error
);

  localparam int CFG_STAGES = 3;

  // Request stages
  logic [CFG_STAGES-1:0][NUM_ROUTERS-1:0] valid_q;
  logic [CFG_STAGES-1:0]                  write_q;
  logic [CFG_STAGES-1:0][9:0]             address_q;
  logic [CFG_STAGES-1:0][CFG_DATA_W-1:0]  write_data_q;
  logic [CFG_STAGES-1:0]                  enable_q;

  logic [NUM_ROUTERS-1:0] valid_decoded;

  always_comb begin
    valid_decoded = '0;
    valid_decoded[request_router] = request_valid;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      valid_q      <= '0;
      write_q      <= '0;
      address_q    <= '0;
      write_data_q <= '0;
      enable_q     <= '0;
    end else begin
      valid_q      <= {valid_q[CFG_STAGES-2:0], valid_decoded};
      write_q      <= {write_q[CFG_STAGES-2:0], request_write};
      address_q    <= {address_q[CFG_STAGES-2:0], request_address};
      write_data_q <= {write_data_q[CFG_STAGES-2:0], request_write_data};
      enable_q     <= {enable_q[CFG_STAGES-2:0], enable};
    end
  end

  assign cfg_valid      = valid_q[CFG_STAGES-1];
  assign cfg_write      = write_q[CFG_STAGES-1];
  assign cfg_address    = {address_q[CFG_STAGES-1], 2'b00};
  assign cfg_write_data = cfg_data_unpack(write_data_q[CFG_STAGES-1]);
  assign cfg_enable     = enable_q[CFG_STAGES-1];

  // Response combine
  logic        combined_valid;
  logic        combined_error;
  logic [31:0] combined_read_data;

  always_comb begin
    combined_valid     = 1'b0;
    combined_error     = 1'b0;
    combined_read_data = '0;
    for (int r = 0; r < NUM_ROUTERS; r++) begin
      combined_valid     = combined_valid | cfg_response_valid[r];
      combined_error     = combined_error | (cfg_response_valid[r] & cfg_response_error[r]);
      combined_read_data = combined_read_data | ({32{cfg_response_valid[r]}} & cfg_read_data[r]);
    end
  end

  // Response and status stages
  logic [CFG_STAGES-1:0]                  response_valid_q;
  logic [CFG_STAGES-1:0]                  response_error_q;
  logic [CFG_STAGES-1:0][31:0]            response_read_data_q;
  logic [CFG_STAGES-1:0]                  empty_q;
  logic [CFG_STAGES-1:0][NUM_ROUTERS-1:0] error_q;
  logic [CFG_STAGES-1:0][NUM_ROUTERS-1:0] depth_error_q;

  // Status resets to what a router reports after its own reset
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      response_valid_q     <= '0;
      response_error_q     <= '0;
      response_read_data_q <= '0;
      empty_q              <= '1;
      error_q              <= '0;
      depth_error_q        <= '0;
    end else begin
      response_valid_q     <= {response_valid_q[CFG_STAGES-2:0], combined_valid};
      response_error_q     <= {response_error_q[CFG_STAGES-2:0], combined_error};
      response_read_data_q <= {response_read_data_q[CFG_STAGES-2:0], combined_read_data};
      empty_q              <= {empty_q[CFG_STAGES-2:0], &cfg_empty};
      error_q              <= {error_q[CFG_STAGES-2:0], cfg_error};
      depth_error_q        <= {depth_error_q[CFG_STAGES-2:0], cfg_depth_error};
    end
  end

  assign response_valid     = response_valid_q[CFG_STAGES-1];
  assign response_error     = response_error_q[CFG_STAGES-1];
  assign response_read_data = response_read_data_q[CFG_STAGES-1];
  assign cluster_empty      = empty_q[CFG_STAGES-1];
  assign router_error       = error_q[CFG_STAGES-1];
  assign router_depth_error = depth_error_q[CFG_STAGES-1];

  // Outstanding request, kept across an APB reset so that a late response is
  // never taken as the answer to the next access
  logic outstanding_q;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      outstanding_q <= 1'b0;
    end else if (request_valid) begin
      outstanding_q <= 1'b1;
    end else if (response_valid) begin
      outstanding_q <= 1'b0;
    end
  end

  assign idle = !outstanding_q;

endmodule
