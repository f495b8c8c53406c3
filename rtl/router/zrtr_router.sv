// Five-port router partition with per-tag queues and per-tag credits
module zrtr_router
  import zrtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out,

  input  logic                 n_rx_valid,
  input  logic [FLIT_W-1:0]    n_rx_data,
  output logic                 n_rx_credit_valid,
  output logic [TAG_W-1:0]     n_rx_credit_tag,
  output logic                 n_tx_valid,
  output logic [FLIT_W-1:0]    n_tx_data,
  input  logic                 n_tx_credit_valid,
  input  logic [TAG_W-1:0]     n_tx_credit_tag,

  input  logic                 s_rx_valid,
  input  logic [FLIT_W-1:0]    s_rx_data,
  output logic                 s_rx_credit_valid,
  output logic [TAG_W-1:0]     s_rx_credit_tag,
  output logic                 s_tx_valid,
  output logic [FLIT_W-1:0]    s_tx_data,
  input  logic                 s_tx_credit_valid,
  input  logic [TAG_W-1:0]     s_tx_credit_tag,

  input  logic                 e_rx_valid,
  input  logic [FLIT_W-1:0]    e_rx_data,
  output logic                 e_rx_credit_valid,
  output logic [TAG_W-1:0]     e_rx_credit_tag,
  output logic                 e_tx_valid,
  output logic [FLIT_W-1:0]    e_tx_data,
  input  logic                 e_tx_credit_valid,
  input  logic [TAG_W-1:0]     e_tx_credit_tag,

  input  logic                 w_rx_valid,
  input  logic [FLIT_W-1:0]    w_rx_data,
  output logic                 w_rx_credit_valid,
  output logic [TAG_W-1:0]     w_rx_credit_tag,
  output logic                 w_tx_valid,
  output logic [FLIT_W-1:0]    w_tx_data,
  input  logic                 w_tx_credit_valid,
  input  logic [TAG_W-1:0]     w_tx_credit_tag,

  input  logic                 core_rx_valid,
  input  logic [FLIT_W-1:0]    core_rx_data,
  output logic                 core_rx_credit_valid,
  output logic [TAG_W-1:0]     core_rx_credit_tag,
  output logic                 core_tx_valid,
  output logic [FLIT_W-1:0]    core_tx_data,
  input  logic                 core_tx_credit_valid,
  input  logic [TAG_W-1:0]     core_tx_credit_tag,

  input  logic                 cfg_valid,
  input  logic                 cfg_write,
  input  logic [11:0]          cfg_address,
  input  logic [31:0]          cfg_write_data,
  input  logic                 cfg_enable,
  output logic                 cfg_response_valid,
  output logic                 cfg_response_error,
  output logic [31:0]          cfg_read_data,
  output logic                 cfg_empty,
  output logic                 cfg_error,
  output logic                 cfg_depth_error
);

  logic                                             reset_n_q;
  logic                                             enable_q;

  logic [NUM_PORTS-1:0]                             rx_valid;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]                 rx_data;
  logic [NUM_PORTS-1:0]                             tx_credit_valid;
  logic [NUM_PORTS-1:0][TAG_W-1:0]                  tx_credit_tag;
  logic [NUM_PORTS-1:0]                             rx_credit_valid;
  logic [NUM_PORTS-1:0][TAG_W-1:0]                  rx_credit_tag;
  logic [NUM_PORTS-1:0]                             tx_valid;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]                 tx_data;

  logic [NUM_TAGS-1:0][NUM_PORTS-1:0]               owner;
  logic [NUM_TAGS-1:0][NUM_PORTS-1:0]               route_mask;
  logic [NUM_TAGS-1:0][COUNT_W-1:0]                 route_depth;
  logic [NUM_TAGS-1:0][QUEUE_ADDR_W-1:0]            tail;
  logic [NUM_TAGS-1:0]                              full;
  logic [NUM_PORTS-1:0][NUM_TAGS-1:0]               input_push;
  logic [NUM_TAGS-1:0]                              push;
  logic [NUM_PORTS-1:0]                             write_enable;
  logic [NUM_PORTS-1:0][QUEUE_ADDR_W-1:0]           write_address;
  logic [NUM_PORTS-1:0][STORE_W-1:0]                write_data;
  logic [NUM_PORTS-1:0]                             read_enable;
  logic [NUM_PORTS-1:0][QUEUE_ADDR_W-1:0]           read_address;
  logic [NUM_PORTS-1:0][STORE_W-1:0]                read_data;
  logic [NUM_PORTS-1:0]                             tag_drop;
  logic [NUM_PORTS-1:0]                             full_drop;
  logic [NUM_PORTS-1:0][TAG_W-1:0]                  drop_tag;
  logic [NUM_PORTS-1:0]                             ingress_busy;

  logic [NUM_TAGS-1:0]                              region_write;
  logic [QUEUE_ADDR_W-1:0]                          region_base;
  logic [QUEUE_ADDR_W-1:0]                          region_last;
  logic                                             regions_reset;
  logic                                             regions_busy;
  logic [NUM_TAGS-1:0]                              discard_set;
  logic                                             credit_write;
  logic [TAG_W-1:0]                                 credit_write_tag;
  logic [NUM_PORTS-1:0]                             credit_write_output;
  logic [COUNT_W-1:0]                               credit_write_value;

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]              send_q;
  logic [NUM_PORTS-1:0][TAG_W-1:0]                  send_tag_q;
  logic [NUM_TAGS-1:0][COUNT_W-1:0]                 count;
  logic [NUM_TAGS-1:0][NUM_PORTS-1:0][COUNT_W-1:0]  credit;
  logic                                             queues_empty;
  logic                                             discard_busy;
  logic                                             idle;

  // One local stage on the reset pin, shared by every register of the router
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
    end
  end

  assign scan_out = '0;

  // Ports in the order N, S, E, W, core
  assign rx_valid = {core_rx_valid, w_rx_valid, e_rx_valid, s_rx_valid, n_rx_valid};
  assign rx_data = {core_rx_data, w_rx_data, e_rx_data, s_rx_data, n_rx_data};
  assign tx_credit_valid = {core_tx_credit_valid, w_tx_credit_valid, e_tx_credit_valid, s_tx_credit_valid, n_tx_credit_valid};
  assign tx_credit_tag = {core_tx_credit_tag, w_tx_credit_tag, e_tx_credit_tag, s_tx_credit_tag, n_tx_credit_tag};

  assign {core_rx_credit_valid, w_rx_credit_valid, e_rx_credit_valid, s_rx_credit_valid, n_rx_credit_valid} = rx_credit_valid;
  assign {core_rx_credit_tag, w_rx_credit_tag, e_rx_credit_tag, s_rx_credit_tag, n_rx_credit_tag} = rx_credit_tag;
  assign {core_tx_valid, w_tx_valid, e_tx_valid, s_tx_valid, n_tx_valid} = tx_valid;
  assign {core_tx_data, w_tx_data, e_tx_data, s_tx_data, n_tx_data} = tx_data;

  // Input units and queue memories
  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_input

    logic [NUM_TAGS-1:0] accepted;

    for (genvar t = 0; t < NUM_TAGS; t++) begin : g_tag
      assign accepted[t] = owner[t][i];
    end

    zrtr_router_ingress u_ingress (
      .clk           (clk),
      .rst_n         (reset_n_q),
      .scan_en       (scan_en),
      .rx_valid      (rx_valid[i]),
      .rx_data       (rx_data[i]),
      .accepted      (accepted),
      .full          (full),
      .tail          (tail),
      .push          (input_push[i]),
      .write_enable  (write_enable[i]),
      .write_address (write_address[i]),
      .write_data    (write_data[i]),
      .tag_drop      (tag_drop[i]),
      .full_drop     (full_drop[i]),
      .drop_tag      (drop_tag[i]),
      .busy          (ingress_busy[i])
    );

    zrtr_queue_ram u_queue_ram (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (write_enable[i]),
      .write_address (write_address[i]),
      .write_data    (write_data[i]),
      .read_enable   (read_enable[i]),
      .read_address  (read_address[i]),
      .read_data     (read_data[i])
    );

  end

  always_comb begin
    push = '0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      push = push | input_push[i];
    end
  end

  // Allocation
  zrtr_router_alloc u_alloc (
    .clk                 (clk),
    .rst_n               (reset_n_q),
    .scan_en             (scan_en),
    .enable              (enable_q),
    .owner               (owner),
    .route_mask          (route_mask),
    .route_depth         (route_depth),
    .push                (push),
    .tail                (tail),
    .full                (full),
    .region_write        (region_write),
    .region_base         (region_base),
    .region_last         (region_last),
    .regions_reset       (regions_reset),
    .regions_busy        (regions_busy),
    .discard_set         (discard_set),
    .credit_write        (credit_write),
    .credit_write_tag    (credit_write_tag),
    .credit_write_output (credit_write_output),
    .credit_write_value  (credit_write_value),
    .return_valid        (tx_credit_valid),
    .return_tag          (tx_credit_tag),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .pop_credit_valid_q  (rx_credit_valid),
    .pop_credit_tag_q    (rx_credit_tag),
    .send_q              (send_q),
    .send_tag_q          (send_tag_q),
    .count               (count),
    .credit              (credit),
    .queues_empty        (queues_empty),
    .discard_busy        (discard_busy)
  );

  // Crossbar
  zrtr_router_crossbar u_crossbar (
    .clk        (clk),
    .rst_n      (reset_n_q),
    .scan_en    (scan_en),
    .send       (send_q),
    .send_tag   (send_tag_q),
    .read_data  (read_data),
    .tx_valid_q (tx_valid),
    .tx_data_q  (tx_data)
  );

  // Configuration
  assign idle = queues_empty && !(|ingress_busy) && !(|send_q) && !(|tx_valid);

  zrtr_router_config u_config (
    .clk                 (clk),
    .rst_n               (reset_n_q),
    .scan_en             (scan_en),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_address         (cfg_address),
    .cfg_write_data      (cfg_write_data),
    .enable              (enable_q),
    .response_valid_q    (cfg_response_valid),
    .response_error_q    (cfg_response_error),
    .read_data_q         (cfg_read_data),
    .empty_q             (cfg_empty),
    .error_q             (cfg_error),
    .depth_error_q       (cfg_depth_error),
    .count               (count),
    .credit              (credit),
    .idle                (idle),
    .discard_busy        (discard_busy),
    .tag_drop            (tag_drop),
    .full_drop           (full_drop),
    .drop_tag            (drop_tag),
    .owner               (owner),
    .route_mask          (route_mask),
    .route_depth         (route_depth),
    .region_write        (region_write),
    .region_base         (region_base),
    .region_last         (region_last),
    .regions_reset       (regions_reset),
    .regions_busy        (regions_busy),
    .discard_set         (discard_set),
    .credit_write        (credit_write),
    .credit_write_tag    (credit_write_tag),
    .credit_write_output (credit_write_output),
    .credit_write_value  (credit_write_value)
  );

endmodule
