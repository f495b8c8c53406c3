// Crossbar (XB) and output registers
module zrtr_router_crossbar
  import zrtr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  send,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0]      send_tag,
  input  logic [NUM_PORTS-1:0][STORE_W-1:0]    read_data,

  output logic [NUM_PORTS-1:0]                 tx_valid_q,
  output logic [NUM_PORTS-1:0][FLIT_W-1:0]     tx_data_q
);

  logic [NUM_PORTS-1:0] valid_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid_q <= '0;
    end else begin
      tx_valid_q <= valid_d;
    end
  end

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output

    logic              valid;
    logic [FLIT_W-1:0] data;
    logic              data_clk;
    logic [FLIT_W-1:0] data_q;

    // At most one input sends to an output in a cycle
    always_comb begin
      valid = 1'b0;
      data = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        valid = valid | send[i][o];
        data = data | (send[i][o] ? {read_data[i][STORE_W-1], send_tag[i], read_data[i][PAYLOAD_W-1:0]} : '0);
      end
    end


    assign valid_d[o] = valid;

    zrtr_icg u_data_icg (
      .clk         (clk),
      .enable      (!rst_n || valid),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= data;
      end
    end

    assign tx_data_q[o] = data_q;

  end

endmodule
