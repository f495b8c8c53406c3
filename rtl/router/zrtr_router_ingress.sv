// Input register (IR) and queue write (WR) of one input port
module zrtr_router_ingress
  import zrtr_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  input  logic                                     rx_valid,
  input  logic [FLIT_W-1:0]                        rx_data,

  input  logic [NUM_TAGS-1:0]                      accepted,
  input  logic [NUM_TAGS-1:0]                      full,
  input  logic [NUM_TAGS-1:0][QUEUE_ADDR_W-1:0]    tail,

  output logic [NUM_TAGS-1:0]                      push,
  output logic                                     write_enable,
  output logic [QUEUE_ADDR_W-1:0]                  write_address,
  output logic [STORE_W-1:0]                       write_data,
  output logic                                     tag_drop,
  output logic                                     full_drop,
  output logic [TAG_W-1:0]                         drop_tag,
  output logic                                     busy
);

  logic                    data_clk;
  logic                    valid_q;
  logic [FLIT_W-1:0]       data_q;
  logic [TAG_W-1:0]        tag;
  logic [NUM_TAGS-1:0]     hit;
  logic                    known;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= rx_valid;
    end
  end

  zrtr_icg u_data_icg (
    .clk         (clk),
    .enable      (!rst_n || rx_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      data_q <= '0;
    end else begin
      data_q <= rx_data;
    end
  end

  // Tag lookup
  assign tag = data_q[PAYLOAD_W +: TAG_W];

  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_tag
    assign hit[t] = (tag == TAG_W'(t)) && accepted[t];
  end

  assign known = |hit;
  assign push = valid_q ? (hit & ~full) : '0;

  // Queue write at the tail
  always_comb begin
    write_address = '0;
    for (int t = 0; t < NUM_TAGS; t++) begin
      write_address = write_address | (hit[t] ? tail[t] : '0);
    end
  end

  assign write_enable = |push;
  assign write_data = {data_q[FLIT_W-1], data_q[PAYLOAD_W-1:0]};

  // Drops
  assign tag_drop = valid_q && !known;
  assign full_drop = valid_q && known && !write_enable;
  assign drop_tag = tag;
  assign busy = valid_q;

endmodule
