// Zermatt-RTR cluster: eight routers with the APB slave and the configuration and reset distribution
module zrtr_cluster
  import zrtr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // APB
  input  logic                           apb_pclk,
  input  logic                           apb_presetn,
  input  logic                           apb_psel,
  input  logic                           apb_penable,
  input  logic                           apb_pwrite,
  input  logic [15:0]                    apb_paddr,
  input  logic [31:0]                    apb_pwdata,
  output logic [31:0]                    apb_prdata,
  output logic                           apb_pready,
  output logic                           apb_pslverr,

  // Scan
  input  logic                           scan_en,
  input  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in,
  output logic [CLUSTER_SCAN_CHAINS-1:0] scan_out,

  // North mesh links
  input  logic                           mesh_n0_rx_valid,
  input  logic [FLIT_W-1:0]              mesh_n0_rx_data,
  output logic                           mesh_n0_rx_credit_valid,
  output logic [TAG_W-1:0]               mesh_n0_rx_credit_tag,
  output logic                           mesh_n0_tx_valid,
  output logic [FLIT_W-1:0]              mesh_n0_tx_data,
  input  logic                           mesh_n0_tx_credit_valid,
  input  logic [TAG_W-1:0]               mesh_n0_tx_credit_tag,
  input  logic                           mesh_n1_rx_valid,
  input  logic [FLIT_W-1:0]              mesh_n1_rx_data,
  output logic                           mesh_n1_rx_credit_valid,
  output logic [TAG_W-1:0]               mesh_n1_rx_credit_tag,
  output logic                           mesh_n1_tx_valid,
  output logic [FLIT_W-1:0]              mesh_n1_tx_data,
  input  logic                           mesh_n1_tx_credit_valid,
  input  logic [TAG_W-1:0]               mesh_n1_tx_credit_tag,
  input  logic                           mesh_n2_rx_valid,
  input  logic [FLIT_W-1:0]              mesh_n2_rx_data,
  output logic                           mesh_n2_rx_credit_valid,
  output logic [TAG_W-1:0]               mesh_n2_rx_credit_tag,
  output logic                           mesh_n2_tx_valid,
  output logic [FLIT_W-1:0]              mesh_n2_tx_data,
  input  logic                           mesh_n2_tx_credit_valid,
  input  logic [TAG_W-1:0]               mesh_n2_tx_credit_tag,
  input  logic                           mesh_n3_rx_valid,
  input  logic [FLIT_W-1:0]              mesh_n3_rx_data,
  output logic                           mesh_n3_rx_credit_valid,
  output logic [TAG_W-1:0]               mesh_n3_rx_credit_tag,
  output logic                           mesh_n3_tx_valid,
  output logic [FLIT_W-1:0]              mesh_n3_tx_data,
  input  logic                           mesh_n3_tx_credit_valid,
  input  logic [TAG_W-1:0]               mesh_n3_tx_credit_tag,

  // South mesh links
  input  logic                           mesh_s0_rx_valid,
  input  logic [FLIT_W-1:0]              mesh_s0_rx_data,
  output logic                           mesh_s0_rx_credit_valid,
  output logic [TAG_W-1:0]               mesh_s0_rx_credit_tag,
  output logic                           mesh_s0_tx_valid,
  output logic [FLIT_W-1:0]              mesh_s0_tx_data,
  input  logic                           mesh_s0_tx_credit_valid,
  input  logic [TAG_W-1:0]               mesh_s0_tx_credit_tag,
  input  logic                           mesh_s1_rx_valid,
  input  logic [FLIT_W-1:0]              mesh_s1_rx_data,
  output logic                           mesh_s1_rx_credit_valid,
  output logic [TAG_W-1:0]               mesh_s1_rx_credit_tag,
  output logic                           mesh_s1_tx_valid,
  output logic [FLIT_W-1:0]              mesh_s1_tx_data,
  input  logic                           mesh_s1_tx_credit_valid,
  input  logic [TAG_W-1:0]               mesh_s1_tx_credit_tag,
  input  logic                           mesh_s2_rx_valid,
  input  logic [FLIT_W-1:0]              mesh_s2_rx_data,
  output logic                           mesh_s2_rx_credit_valid,
  output logic [TAG_W-1:0]               mesh_s2_rx_credit_tag,
  output logic                           mesh_s2_tx_valid,
  output logic [FLIT_W-1:0]              mesh_s2_tx_data,
  input  logic                           mesh_s2_tx_credit_valid,
  input  logic [TAG_W-1:0]               mesh_s2_tx_credit_tag,
  input  logic                           mesh_s3_rx_valid,
  input  logic [FLIT_W-1:0]              mesh_s3_rx_data,
  output logic                           mesh_s3_rx_credit_valid,
  output logic [TAG_W-1:0]               mesh_s3_rx_credit_tag,
  output logic                           mesh_s3_tx_valid,
  output logic [FLIT_W-1:0]              mesh_s3_tx_data,
  input  logic                           mesh_s3_tx_credit_valid,
  input  logic [TAG_W-1:0]               mesh_s3_tx_credit_tag,

  // East mesh links
  input  logic                           mesh_e0_rx_valid,
  input  logic [FLIT_W-1:0]              mesh_e0_rx_data,
  output logic                           mesh_e0_rx_credit_valid,
  output logic [TAG_W-1:0]               mesh_e0_rx_credit_tag,
  output logic                           mesh_e0_tx_valid,
  output logic [FLIT_W-1:0]              mesh_e0_tx_data,
  input  logic                           mesh_e0_tx_credit_valid,
  input  logic [TAG_W-1:0]               mesh_e0_tx_credit_tag,
  input  logic                           mesh_e1_rx_valid,
  input  logic [FLIT_W-1:0]              mesh_e1_rx_data,
  output logic                           mesh_e1_rx_credit_valid,
  output logic [TAG_W-1:0]               mesh_e1_rx_credit_tag,
  output logic                           mesh_e1_tx_valid,
  output logic [FLIT_W-1:0]              mesh_e1_tx_data,
  input  logic                           mesh_e1_tx_credit_valid,
  input  logic [TAG_W-1:0]               mesh_e1_tx_credit_tag,

  // West mesh links
  input  logic                           mesh_w0_rx_valid,
  input  logic [FLIT_W-1:0]              mesh_w0_rx_data,
  output logic                           mesh_w0_rx_credit_valid,
  output logic [TAG_W-1:0]               mesh_w0_rx_credit_tag,
  output logic                           mesh_w0_tx_valid,
  output logic [FLIT_W-1:0]              mesh_w0_tx_data,
  input  logic                           mesh_w0_tx_credit_valid,
  input  logic [TAG_W-1:0]               mesh_w0_tx_credit_tag,
  input  logic                           mesh_w1_rx_valid,
  input  logic [FLIT_W-1:0]              mesh_w1_rx_data,
  output logic                           mesh_w1_rx_credit_valid,
  output logic [TAG_W-1:0]               mesh_w1_rx_credit_tag,
  output logic                           mesh_w1_tx_valid,
  output logic [FLIT_W-1:0]              mesh_w1_tx_data,
  input  logic                           mesh_w1_tx_credit_valid,
  input  logic [TAG_W-1:0]               mesh_w1_tx_credit_tag,

  // Core links
  input  logic                           core0_rx_valid,
  input  logic [FLIT_W-1:0]              core0_rx_data,
  output logic                           core0_rx_credit_valid,
  output logic [TAG_W-1:0]               core0_rx_credit_tag,
  output logic                           core0_tx_valid,
  output logic [FLIT_W-1:0]              core0_tx_data,
  input  logic                           core0_tx_credit_valid,
  input  logic [TAG_W-1:0]               core0_tx_credit_tag,
  input  logic                           core1_rx_valid,
  input  logic [FLIT_W-1:0]              core1_rx_data,
  output logic                           core1_rx_credit_valid,
  output logic [TAG_W-1:0]               core1_rx_credit_tag,
  output logic                           core1_tx_valid,
  output logic [FLIT_W-1:0]              core1_tx_data,
  input  logic                           core1_tx_credit_valid,
  input  logic [TAG_W-1:0]               core1_tx_credit_tag,
  input  logic                           core2_rx_valid,
  input  logic [FLIT_W-1:0]              core2_rx_data,
  output logic                           core2_rx_credit_valid,
  output logic [TAG_W-1:0]               core2_rx_credit_tag,
  output logic                           core2_tx_valid,
  output logic [FLIT_W-1:0]              core2_tx_data,
  input  logic                           core2_tx_credit_valid,
  input  logic [TAG_W-1:0]               core2_tx_credit_tag,
  input  logic                           core3_rx_valid,
  input  logic [FLIT_W-1:0]              core3_rx_data,
  output logic                           core3_rx_credit_valid,
  output logic [TAG_W-1:0]               core3_rx_credit_tag,
  output logic                           core3_tx_valid,
  output logic [FLIT_W-1:0]              core3_tx_data,
  input  logic                           core3_tx_credit_valid,
  input  logic [TAG_W-1:0]               core3_tx_credit_tag,
  input  logic                           core4_rx_valid,
  input  logic [FLIT_W-1:0]              core4_rx_data,
  output logic                           core4_rx_credit_valid,
  output logic [TAG_W-1:0]               core4_rx_credit_tag,
  output logic                           core4_tx_valid,
  output logic [FLIT_W-1:0]              core4_tx_data,
  input  logic                           core4_tx_credit_valid,
  input  logic [TAG_W-1:0]               core4_tx_credit_tag,
  input  logic                           core5_rx_valid,
  input  logic [FLIT_W-1:0]              core5_rx_data,
  output logic                           core5_rx_credit_valid,
  output logic [TAG_W-1:0]               core5_rx_credit_tag,
  output logic                           core5_tx_valid,
  output logic [FLIT_W-1:0]              core5_tx_data,
  input  logic                           core5_tx_credit_valid,
  input  logic [TAG_W-1:0]               core5_tx_credit_tag,
  input  logic                           core6_rx_valid,
  input  logic [FLIT_W-1:0]              core6_rx_data,
  output logic                           core6_rx_credit_valid,
  output logic [TAG_W-1:0]               core6_rx_credit_tag,
  output logic                           core6_tx_valid,
  output logic [FLIT_W-1:0]              core6_tx_data,
  input  logic                           core6_tx_credit_valid,
  input  logic [TAG_W-1:0]               core6_tx_credit_tag,
  input  logic                           core7_rx_valid,
  input  logic [FLIT_W-1:0]              core7_rx_data,
  output logic                           core7_rx_credit_valid,
  output logic [TAG_W-1:0]               core7_rx_credit_tag,
  output logic                           core7_tx_valid,
  output logic [FLIT_W-1:0]              core7_tx_data,
  input  logic                           core7_tx_credit_valid,
  input  logic [TAG_W-1:0]               core7_tx_credit_tag
);

  // Core reset
  logic core_reset_n;

  zrtr_reset_pipe u_reset_pipe (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_reset_n (core_reset_n)
  );

  // APB crossing
  logic        request;
  logic        request_write;
  logic [13:0] request_address;
  logic [CFG_DATA_W-1:0] request_write_data;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_read_data;

  zrtr_apb_port u_apb_port (
    .apb_pclk           (apb_pclk),
    .apb_presetn        (apb_presetn),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_error     (response_error),
    .response_read_data (response_read_data)
  );

  logic        cfg_request_valid;
  logic [2:0]  cfg_request_router;
  logic        cfg_request_write;
  logic [9:0]  cfg_request_address;
  logic [CFG_DATA_W-1:0] cfg_request_write_data;
  logic        cfg_idle;
  logic        cfg_pipe_response_valid;
  logic        cfg_pipe_response_error;
  logic [31:0] cfg_pipe_response_read_data;
  logic        enable;

  logic                   cluster_empty;
  logic [NUM_ROUTERS-1:0] router_error;
  logic [NUM_ROUTERS-1:0] router_depth_error;

  zrtr_apb_target u_apb_target (
    .clk                    (clk),
    .apb_presetn            (apb_presetn),
    .core_reset_n           (core_reset_n),
    .scan_en                (scan_en),
    .request                (request),
    .request_write          (request_write),
    .request_address        (request_address),
    .request_write_data     (request_write_data),
    .acknowledge            (acknowledge),
    .response_error         (response_error),
    .response_read_data     (response_read_data),
    .cfg_request_valid      (cfg_request_valid),
    .cfg_request_router     (cfg_request_router),
    .cfg_request_write      (cfg_request_write),
    .cfg_request_address    (cfg_request_address),
    .cfg_request_write_data (cfg_request_write_data),
    .cfg_idle               (cfg_idle),
    .cfg_response_valid     (cfg_pipe_response_valid),
    .cfg_response_error     (cfg_pipe_response_error),
    .cfg_response_read_data (cfg_pipe_response_read_data),
    .enable                 (enable),
    .cluster_empty          (cluster_empty),
    .router_error           (router_error),
    .router_depth_error     (router_depth_error)
  );

  // Configuration pipeline
  logic [NUM_ROUTERS-1:0]       cfg_valid;
  logic                         cfg_write;
  logic [11:0]                  cfg_address;
  logic [31:0]                  cfg_write_data;
  logic                         cfg_enable;
  logic [NUM_ROUTERS-1:0]       cfg_response_valid;
  logic [NUM_ROUTERS-1:0]       cfg_response_error;
  logic [NUM_ROUTERS-1:0][31:0] cfg_read_data;
  logic [NUM_ROUTERS-1:0]       cfg_empty;
  logic [NUM_ROUTERS-1:0]       cfg_error;
  logic [NUM_ROUTERS-1:0]       cfg_depth_error;

  zrtr_cfg_pipe u_cfg_pipe (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .request_valid      (cfg_request_valid),
    .request_router     (cfg_request_router),
    .request_write      (cfg_request_write),
    .request_address    (cfg_request_address),
    .request_write_data (cfg_request_write_data),
    .enable             (enable),
    .idle               (cfg_idle),
    .response_valid     (cfg_pipe_response_valid),
    .response_error     (cfg_pipe_response_error),
    .response_read_data (cfg_pipe_response_read_data),
    .cluster_empty      (cluster_empty),
    .router_error       (router_error),
    .router_depth_error (router_depth_error),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_address        (cfg_address),
    .cfg_write_data     (cfg_write_data),
    .cfg_enable         (cfg_enable),
    .cfg_response_valid (cfg_response_valid),
    .cfg_response_error (cfg_response_error),
    .cfg_read_data      (cfg_read_data),
    .cfg_empty          (cfg_empty),
    .cfg_error          (cfg_error),
    .cfg_depth_error    (cfg_depth_error)
  );

  // Links between routers
  logic               r0c0_east_valid;
  logic [FLIT_W-1:0]  r0c0_east_data;
  logic               r0c0_east_credit_valid;
  logic [TAG_W-1:0]   r0c0_east_credit_tag;
  logic               r0c0_south_valid;
  logic [FLIT_W-1:0]  r0c0_south_data;
  logic               r0c0_south_credit_valid;
  logic [TAG_W-1:0]   r0c0_south_credit_tag;
  logic               r0c1_east_valid;
  logic [FLIT_W-1:0]  r0c1_east_data;
  logic               r0c1_east_credit_valid;
  logic [TAG_W-1:0]   r0c1_east_credit_tag;
  logic               r0c1_west_valid;
  logic [FLIT_W-1:0]  r0c1_west_data;
  logic               r0c1_west_credit_valid;
  logic [TAG_W-1:0]   r0c1_west_credit_tag;
  logic               r0c1_south_valid;
  logic [FLIT_W-1:0]  r0c1_south_data;
  logic               r0c1_south_credit_valid;
  logic [TAG_W-1:0]   r0c1_south_credit_tag;
  logic               r0c2_east_valid;
  logic [FLIT_W-1:0]  r0c2_east_data;
  logic               r0c2_east_credit_valid;
  logic [TAG_W-1:0]   r0c2_east_credit_tag;
  logic               r0c2_west_valid;
  logic [FLIT_W-1:0]  r0c2_west_data;
  logic               r0c2_west_credit_valid;
  logic [TAG_W-1:0]   r0c2_west_credit_tag;
  logic               r0c2_south_valid;
  logic [FLIT_W-1:0]  r0c2_south_data;
  logic               r0c2_south_credit_valid;
  logic [TAG_W-1:0]   r0c2_south_credit_tag;
  logic               r0c3_west_valid;
  logic [FLIT_W-1:0]  r0c3_west_data;
  logic               r0c3_west_credit_valid;
  logic [TAG_W-1:0]   r0c3_west_credit_tag;
  logic               r0c3_south_valid;
  logic [FLIT_W-1:0]  r0c3_south_data;
  logic               r0c3_south_credit_valid;
  logic [TAG_W-1:0]   r0c3_south_credit_tag;
  logic               r1c0_east_valid;
  logic [FLIT_W-1:0]  r1c0_east_data;
  logic               r1c0_east_credit_valid;
  logic [TAG_W-1:0]   r1c0_east_credit_tag;
  logic               r1c0_north_valid;
  logic [FLIT_W-1:0]  r1c0_north_data;
  logic               r1c0_north_credit_valid;
  logic [TAG_W-1:0]   r1c0_north_credit_tag;
  logic               r1c1_east_valid;
  logic [FLIT_W-1:0]  r1c1_east_data;
  logic               r1c1_east_credit_valid;
  logic [TAG_W-1:0]   r1c1_east_credit_tag;
  logic               r1c1_west_valid;
  logic [FLIT_W-1:0]  r1c1_west_data;
  logic               r1c1_west_credit_valid;
  logic [TAG_W-1:0]   r1c1_west_credit_tag;
  logic               r1c1_north_valid;
  logic [FLIT_W-1:0]  r1c1_north_data;
  logic               r1c1_north_credit_valid;
  logic [TAG_W-1:0]   r1c1_north_credit_tag;
  logic               r1c2_east_valid;
  logic [FLIT_W-1:0]  r1c2_east_data;
  logic               r1c2_east_credit_valid;
  logic [TAG_W-1:0]   r1c2_east_credit_tag;
  logic               r1c2_west_valid;
  logic [FLIT_W-1:0]  r1c2_west_data;
  logic               r1c2_west_credit_valid;
  logic [TAG_W-1:0]   r1c2_west_credit_tag;
  logic               r1c2_north_valid;
  logic [FLIT_W-1:0]  r1c2_north_data;
  logic               r1c2_north_credit_valid;
  logic [TAG_W-1:0]   r1c2_north_credit_tag;
  logic               r1c3_west_valid;
  logic [FLIT_W-1:0]  r1c3_west_data;
  logic               r1c3_west_credit_valid;
  logic [TAG_W-1:0]   r1c3_west_credit_tag;
  logic               r1c3_north_valid;
  logic [FLIT_W-1:0]  r1c3_north_data;
  logic               r1c3_north_credit_valid;
  logic [TAG_W-1:0]   r1c3_north_credit_tag;

  // Routers
  zrtr_router u_router_r0c0 (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[1:0]),
    .scan_out             (scan_out[1:0]),
    .n_rx_valid           (mesh_n0_rx_valid),
    .n_rx_data            (mesh_n0_rx_data),
    .n_rx_credit_valid    (mesh_n0_rx_credit_valid),
    .n_rx_credit_tag      (mesh_n0_rx_credit_tag),
    .n_tx_valid           (mesh_n0_tx_valid),
    .n_tx_data            (mesh_n0_tx_data),
    .n_tx_credit_valid    (mesh_n0_tx_credit_valid),
    .n_tx_credit_tag      (mesh_n0_tx_credit_tag),
    .s_rx_valid           (r1c0_north_valid),
    .s_rx_data            (r1c0_north_data),
    .s_rx_credit_valid    (r1c0_north_credit_valid),
    .s_rx_credit_tag      (r1c0_north_credit_tag),
    .s_tx_valid           (r0c0_south_valid),
    .s_tx_data            (r0c0_south_data),
    .s_tx_credit_valid    (r0c0_south_credit_valid),
    .s_tx_credit_tag      (r0c0_south_credit_tag),
    .e_rx_valid           (r0c1_west_valid),
    .e_rx_data            (r0c1_west_data),
    .e_rx_credit_valid    (r0c1_west_credit_valid),
    .e_rx_credit_tag      (r0c1_west_credit_tag),
    .e_tx_valid           (r0c0_east_valid),
    .e_tx_data            (r0c0_east_data),
    .e_tx_credit_valid    (r0c0_east_credit_valid),
    .e_tx_credit_tag      (r0c0_east_credit_tag),
    .w_rx_valid           (mesh_w0_rx_valid),
    .w_rx_data            (mesh_w0_rx_data),
    .w_rx_credit_valid    (mesh_w0_rx_credit_valid),
    .w_rx_credit_tag      (mesh_w0_rx_credit_tag),
    .w_tx_valid           (mesh_w0_tx_valid),
    .w_tx_data            (mesh_w0_tx_data),
    .w_tx_credit_valid    (mesh_w0_tx_credit_valid),
    .w_tx_credit_tag      (mesh_w0_tx_credit_tag),
    .core_rx_valid        (core0_rx_valid),
    .core_rx_data         (core0_rx_data),
    .core_rx_credit_valid (core0_rx_credit_valid),
    .core_rx_credit_tag   (core0_rx_credit_tag),
    .core_tx_valid        (core0_tx_valid),
    .core_tx_data         (core0_tx_data),
    .core_tx_credit_valid (core0_tx_credit_valid),
    .core_tx_credit_tag   (core0_tx_credit_tag),
    .cfg_valid            (cfg_valid[0]),
    .cfg_write            (cfg_write),
    .cfg_address          (cfg_address),
    .cfg_write_data       (cfg_write_data),
    .cfg_enable           (cfg_enable),
    .cfg_response_valid   (cfg_response_valid[0]),
    .cfg_response_error   (cfg_response_error[0]),
    .cfg_read_data        (cfg_read_data[0]),
    .cfg_empty            (cfg_empty[0]),
    .cfg_error            (cfg_error[0]),
    .cfg_depth_error      (cfg_depth_error[0])
  );

  zrtr_router u_router_r0c1 (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[3:2]),
    .scan_out             (scan_out[3:2]),
    .n_rx_valid           (mesh_n1_rx_valid),
    .n_rx_data            (mesh_n1_rx_data),
    .n_rx_credit_valid    (mesh_n1_rx_credit_valid),
    .n_rx_credit_tag      (mesh_n1_rx_credit_tag),
    .n_tx_valid           (mesh_n1_tx_valid),
    .n_tx_data            (mesh_n1_tx_data),
    .n_tx_credit_valid    (mesh_n1_tx_credit_valid),
    .n_tx_credit_tag      (mesh_n1_tx_credit_tag),
    .s_rx_valid           (r1c1_north_valid),
    .s_rx_data            (r1c1_north_data),
    .s_rx_credit_valid    (r1c1_north_credit_valid),
    .s_rx_credit_tag      (r1c1_north_credit_tag),
    .s_tx_valid           (r0c1_south_valid),
    .s_tx_data            (r0c1_south_data),
    .s_tx_credit_valid    (r0c1_south_credit_valid),
    .s_tx_credit_tag      (r0c1_south_credit_tag),
    .e_rx_valid           (r0c2_west_valid),
    .e_rx_data            (r0c2_west_data),
    .e_rx_credit_valid    (r0c2_west_credit_valid),
    .e_rx_credit_tag      (r0c2_west_credit_tag),
    .e_tx_valid           (r0c1_east_valid),
    .e_tx_data            (r0c1_east_data),
    .e_tx_credit_valid    (r0c1_east_credit_valid),
    .e_tx_credit_tag      (r0c1_east_credit_tag),
    .w_rx_valid           (r0c0_east_valid),
    .w_rx_data            (r0c0_east_data),
    .w_rx_credit_valid    (r0c0_east_credit_valid),
    .w_rx_credit_tag      (r0c0_east_credit_tag),
    .w_tx_valid           (r0c1_west_valid),
    .w_tx_data            (r0c1_west_data),
    .w_tx_credit_valid    (r0c1_west_credit_valid),
    .w_tx_credit_tag      (r0c1_west_credit_tag),
    .core_rx_valid        (core1_rx_valid),
    .core_rx_data         (core1_rx_data),
    .core_rx_credit_valid (core1_rx_credit_valid),
    .core_rx_credit_tag   (core1_rx_credit_tag),
    .core_tx_valid        (core1_tx_valid),
    .core_tx_data         (core1_tx_data),
    .core_tx_credit_valid (core1_tx_credit_valid),
    .core_tx_credit_tag   (core1_tx_credit_tag),
    .cfg_valid            (cfg_valid[1]),
    .cfg_write            (cfg_write),
    .cfg_address          (cfg_address),
    .cfg_write_data       (cfg_write_data),
    .cfg_enable           (cfg_enable),
    .cfg_response_valid   (cfg_response_valid[1]),
    .cfg_response_error   (cfg_response_error[1]),
    .cfg_read_data        (cfg_read_data[1]),
    .cfg_empty            (cfg_empty[1]),
    .cfg_error            (cfg_error[1]),
    .cfg_depth_error      (cfg_depth_error[1])
  );

  zrtr_router u_router_r0c2 (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[5:4]),
    .scan_out             (scan_out[5:4]),
    .n_rx_valid           (mesh_n2_rx_valid),
    .n_rx_data            (mesh_n2_rx_data),
    .n_rx_credit_valid    (mesh_n2_rx_credit_valid),
    .n_rx_credit_tag      (mesh_n2_rx_credit_tag),
    .n_tx_valid           (mesh_n2_tx_valid),
    .n_tx_data            (mesh_n2_tx_data),
    .n_tx_credit_valid    (mesh_n2_tx_credit_valid),
    .n_tx_credit_tag      (mesh_n2_tx_credit_tag),
    .s_rx_valid           (r1c2_north_valid),
    .s_rx_data            (r1c2_north_data),
    .s_rx_credit_valid    (r1c2_north_credit_valid),
    .s_rx_credit_tag      (r1c2_north_credit_tag),
    .s_tx_valid           (r0c2_south_valid),
    .s_tx_data            (r0c2_south_data),
    .s_tx_credit_valid    (r0c2_south_credit_valid),
    .s_tx_credit_tag      (r0c2_south_credit_tag),
    .e_rx_valid           (r0c3_west_valid),
    .e_rx_data            (r0c3_west_data),
    .e_rx_credit_valid    (r0c3_west_credit_valid),
    .e_rx_credit_tag      (r0c3_west_credit_tag),
    .e_tx_valid           (r0c2_east_valid),
    .e_tx_data            (r0c2_east_data),
    .e_tx_credit_valid    (r0c2_east_credit_valid),
    .e_tx_credit_tag      (r0c2_east_credit_tag),
    .w_rx_valid           (r0c1_east_valid),
    .w_rx_data            (r0c1_east_data),
    .w_rx_credit_valid    (r0c1_east_credit_valid),
    .w_rx_credit_tag      (r0c1_east_credit_tag),
    .w_tx_valid           (r0c2_west_valid),
    .w_tx_data            (r0c2_west_data),
    .w_tx_credit_valid    (r0c2_west_credit_valid),
    .w_tx_credit_tag      (r0c2_west_credit_tag),
    .core_rx_valid        (core2_rx_valid),
    .core_rx_data         (core2_rx_data),
    .core_rx_credit_valid (core2_rx_credit_valid),
    .core_rx_credit_tag   (core2_rx_credit_tag),
    .core_tx_valid        (core2_tx_valid),
    .core_tx_data         (core2_tx_data),
    .core_tx_credit_valid (core2_tx_credit_valid),
    .core_tx_credit_tag   (core2_tx_credit_tag),
    .cfg_valid            (cfg_valid[2]),
    .cfg_write            (cfg_write),
    .cfg_address          (cfg_address),
    .cfg_write_data       (cfg_write_data),
    .cfg_enable           (cfg_enable),
    .cfg_response_valid   (cfg_response_valid[2]),
    .cfg_response_error   (cfg_response_error[2]),
    .cfg_read_data        (cfg_read_data[2]),
    .cfg_empty            (cfg_empty[2]),
    .cfg_error            (cfg_error[2]),
    .cfg_depth_error      (cfg_depth_error[2])
  );

  zrtr_router u_router_r0c3 (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:6]),
    .scan_out             (scan_out[7:6]),
    .n_rx_valid           (mesh_n3_rx_valid),
    .n_rx_data            (mesh_n3_rx_data),
    .n_rx_credit_valid    (mesh_n3_rx_credit_valid),
    .n_rx_credit_tag      (mesh_n3_rx_credit_tag),
    .n_tx_valid           (mesh_n3_tx_valid),
    .n_tx_data            (mesh_n3_tx_data),
    .n_tx_credit_valid    (mesh_n3_tx_credit_valid),
    .n_tx_credit_tag      (mesh_n3_tx_credit_tag),
    .s_rx_valid           (r1c3_north_valid),
    .s_rx_data            (r1c3_north_data),
    .s_rx_credit_valid    (r1c3_north_credit_valid),
    .s_rx_credit_tag      (r1c3_north_credit_tag),
    .s_tx_valid           (r0c3_south_valid),
    .s_tx_data            (r0c3_south_data),
    .s_tx_credit_valid    (r0c3_south_credit_valid),
    .s_tx_credit_tag      (r0c3_south_credit_tag),
    .e_rx_valid           (mesh_e0_rx_valid),
    .e_rx_data            (mesh_e0_rx_data),
    .e_rx_credit_valid    (mesh_e0_rx_credit_valid),
    .e_rx_credit_tag      (mesh_e0_rx_credit_tag),
    .e_tx_valid           (mesh_e0_tx_valid),
    .e_tx_data            (mesh_e0_tx_data),
    .e_tx_credit_valid    (mesh_e0_tx_credit_valid),
    .e_tx_credit_tag      (mesh_e0_tx_credit_tag),
    .w_rx_valid           (r0c2_east_valid),
    .w_rx_data            (r0c2_east_data),
    .w_rx_credit_valid    (r0c2_east_credit_valid),
    .w_rx_credit_tag      (r0c2_east_credit_tag),
    .w_tx_valid           (r0c3_west_valid),
    .w_tx_data            (r0c3_west_data),
    .w_tx_credit_valid    (r0c3_west_credit_valid),
    .w_tx_credit_tag      (r0c3_west_credit_tag),
    .core_rx_valid        (core3_rx_valid),
    .core_rx_data         (core3_rx_data),
    .core_rx_credit_valid (core3_rx_credit_valid),
    .core_rx_credit_tag   (core3_rx_credit_tag),
    .core_tx_valid        (core3_tx_valid),
    .core_tx_data         (core3_tx_data),
    .core_tx_credit_valid (core3_tx_credit_valid),
    .core_tx_credit_tag   (core3_tx_credit_tag),
    .cfg_valid            (cfg_valid[3]),
    .cfg_write            (cfg_write),
    .cfg_address          (cfg_address),
    .cfg_write_data       (cfg_write_data),
    .cfg_enable           (cfg_enable),
    .cfg_response_valid   (cfg_response_valid[3]),
    .cfg_response_error   (cfg_response_error[3]),
    .cfg_read_data        (cfg_read_data[3]),
    .cfg_empty            (cfg_empty[3]),
    .cfg_error            (cfg_error[3]),
    .cfg_depth_error      (cfg_depth_error[3])
  );

  zrtr_router u_router_r1c0 (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[9:8]),
    .scan_out             (scan_out[9:8]),
    .n_rx_valid           (r0c0_south_valid),
    .n_rx_data            (r0c0_south_data),
    .n_rx_credit_valid    (r0c0_south_credit_valid),
    .n_rx_credit_tag      (r0c0_south_credit_tag),
    .n_tx_valid           (r1c0_north_valid),
    .n_tx_data            (r1c0_north_data),
    .n_tx_credit_valid    (r1c0_north_credit_valid),
    .n_tx_credit_tag      (r1c0_north_credit_tag),
    .s_rx_valid           (mesh_s0_rx_valid),
    .s_rx_data            (mesh_s0_rx_data),
    .s_rx_credit_valid    (mesh_s0_rx_credit_valid),
    .s_rx_credit_tag      (mesh_s0_rx_credit_tag),
    .s_tx_valid           (mesh_s0_tx_valid),
    .s_tx_data            (mesh_s0_tx_data),
    .s_tx_credit_valid    (mesh_s0_tx_credit_valid),
    .s_tx_credit_tag      (mesh_s0_tx_credit_tag),
    .e_rx_valid           (r1c1_west_valid),
    .e_rx_data            (r1c1_west_data),
    .e_rx_credit_valid    (r1c1_west_credit_valid),
    .e_rx_credit_tag      (r1c1_west_credit_tag),
    .e_tx_valid           (r1c0_east_valid),
    .e_tx_data            (r1c0_east_data),
    .e_tx_credit_valid    (r1c0_east_credit_valid),
    .e_tx_credit_tag      (r1c0_east_credit_tag),
    .w_rx_valid           (mesh_w1_rx_valid),
    .w_rx_data            (mesh_w1_rx_data),
    .w_rx_credit_valid    (mesh_w1_rx_credit_valid),
    .w_rx_credit_tag      (mesh_w1_rx_credit_tag),
    .w_tx_valid           (mesh_w1_tx_valid),
    .w_tx_data            (mesh_w1_tx_data),
    .w_tx_credit_valid    (mesh_w1_tx_credit_valid),
    .w_tx_credit_tag      (mesh_w1_tx_credit_tag),
    .core_rx_valid        (core4_rx_valid),
    .core_rx_data         (core4_rx_data),
    .core_rx_credit_valid (core4_rx_credit_valid),
    .core_rx_credit_tag   (core4_rx_credit_tag),
    .core_tx_valid        (core4_tx_valid),
    .core_tx_data         (core4_tx_data),
    .core_tx_credit_valid (core4_tx_credit_valid),
    .core_tx_credit_tag   (core4_tx_credit_tag),
    .cfg_valid            (cfg_valid[4]),
    .cfg_write            (cfg_write),
    .cfg_address          (cfg_address),
    .cfg_write_data       (cfg_write_data),
    .cfg_enable           (cfg_enable),
    .cfg_response_valid   (cfg_response_valid[4]),
    .cfg_response_error   (cfg_response_error[4]),
    .cfg_read_data        (cfg_read_data[4]),
    .cfg_empty            (cfg_empty[4]),
    .cfg_error            (cfg_error[4]),
    .cfg_depth_error      (cfg_depth_error[4])
  );

  zrtr_router u_router_r1c1 (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[11:10]),
    .scan_out             (scan_out[11:10]),
    .n_rx_valid           (r0c1_south_valid),
    .n_rx_data            (r0c1_south_data),
    .n_rx_credit_valid    (r0c1_south_credit_valid),
    .n_rx_credit_tag      (r0c1_south_credit_tag),
    .n_tx_valid           (r1c1_north_valid),
    .n_tx_data            (r1c1_north_data),
    .n_tx_credit_valid    (r1c1_north_credit_valid),
    .n_tx_credit_tag      (r1c1_north_credit_tag),
    .s_rx_valid           (mesh_s1_rx_valid),
    .s_rx_data            (mesh_s1_rx_data),
    .s_rx_credit_valid    (mesh_s1_rx_credit_valid),
    .s_rx_credit_tag      (mesh_s1_rx_credit_tag),
    .s_tx_valid           (mesh_s1_tx_valid),
    .s_tx_data            (mesh_s1_tx_data),
    .s_tx_credit_valid    (mesh_s1_tx_credit_valid),
    .s_tx_credit_tag      (mesh_s1_tx_credit_tag),
    .e_rx_valid           (r1c2_west_valid),
    .e_rx_data            (r1c2_west_data),
    .e_rx_credit_valid    (r1c2_west_credit_valid),
    .e_rx_credit_tag      (r1c2_west_credit_tag),
    .e_tx_valid           (r1c1_east_valid),
    .e_tx_data            (r1c1_east_data),
    .e_tx_credit_valid    (r1c1_east_credit_valid),
    .e_tx_credit_tag      (r1c1_east_credit_tag),
    .w_rx_valid           (r1c0_east_valid),
    .w_rx_data            (r1c0_east_data),
    .w_rx_credit_valid    (r1c0_east_credit_valid),
    .w_rx_credit_tag      (r1c0_east_credit_tag),
    .w_tx_valid           (r1c1_west_valid),
    .w_tx_data            (r1c1_west_data),
    .w_tx_credit_valid    (r1c1_west_credit_valid),
    .w_tx_credit_tag      (r1c1_west_credit_tag),
    .core_rx_valid        (core5_rx_valid),
    .core_rx_data         (core5_rx_data),
    .core_rx_credit_valid (core5_rx_credit_valid),
    .core_rx_credit_tag   (core5_rx_credit_tag),
    .core_tx_valid        (core5_tx_valid),
    .core_tx_data         (core5_tx_data),
    .core_tx_credit_valid (core5_tx_credit_valid),
    .core_tx_credit_tag   (core5_tx_credit_tag),
    .cfg_valid            (cfg_valid[5]),
    .cfg_write            (cfg_write),
    .cfg_address          (cfg_address),
    .cfg_write_data       (cfg_write_data),
    .cfg_enable           (cfg_enable),
    .cfg_response_valid   (cfg_response_valid[5]),
    .cfg_response_error   (cfg_response_error[5]),
    .cfg_read_data        (cfg_read_data[5]),
    .cfg_empty            (cfg_empty[5]),
    .cfg_error            (cfg_error[5]),
    .cfg_depth_error      (cfg_depth_error[5])
  );

  zrtr_router u_router_r1c2 (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[13:12]),
    .scan_out             (scan_out[13:12]),
    .n_rx_valid           (r0c2_south_valid),
    .n_rx_data            (r0c2_south_data),
    .n_rx_credit_valid    (r0c2_south_credit_valid),
    .n_rx_credit_tag      (r0c2_south_credit_tag),
    .n_tx_valid           (r1c2_north_valid),
    .n_tx_data            (r1c2_north_data),
    .n_tx_credit_valid    (r1c2_north_credit_valid),
    .n_tx_credit_tag      (r1c2_north_credit_tag),
    .s_rx_valid           (mesh_s2_rx_valid),
    .s_rx_data            (mesh_s2_rx_data),
    .s_rx_credit_valid    (mesh_s2_rx_credit_valid),
    .s_rx_credit_tag      (mesh_s2_rx_credit_tag),
    .s_tx_valid           (mesh_s2_tx_valid),
    .s_tx_data            (mesh_s2_tx_data),
    .s_tx_credit_valid    (mesh_s2_tx_credit_valid),
    .s_tx_credit_tag      (mesh_s2_tx_credit_tag),
    .e_rx_valid           (r1c3_west_valid),
    .e_rx_data            (r1c3_west_data),
    .e_rx_credit_valid    (r1c3_west_credit_valid),
    .e_rx_credit_tag      (r1c3_west_credit_tag),
    .e_tx_valid           (r1c2_east_valid),
    .e_tx_data            (r1c2_east_data),
    .e_tx_credit_valid    (r1c2_east_credit_valid),
    .e_tx_credit_tag      (r1c2_east_credit_tag),
    .w_rx_valid           (r1c1_east_valid),
    .w_rx_data            (r1c1_east_data),
    .w_rx_credit_valid    (r1c1_east_credit_valid),
    .w_rx_credit_tag      (r1c1_east_credit_tag),
    .w_tx_valid           (r1c2_west_valid),
    .w_tx_data            (r1c2_west_data),
    .w_tx_credit_valid    (r1c2_west_credit_valid),
    .w_tx_credit_tag      (r1c2_west_credit_tag),
    .core_rx_valid        (core6_rx_valid),
    .core_rx_data         (core6_rx_data),
    .core_rx_credit_valid (core6_rx_credit_valid),
    .core_rx_credit_tag   (core6_rx_credit_tag),
    .core_tx_valid        (core6_tx_valid),
    .core_tx_data         (core6_tx_data),
    .core_tx_credit_valid (core6_tx_credit_valid),
    .core_tx_credit_tag   (core6_tx_credit_tag),
    .cfg_valid            (cfg_valid[6]),
    .cfg_write            (cfg_write),
    .cfg_address          (cfg_address),
    .cfg_write_data       (cfg_write_data),
    .cfg_enable           (cfg_enable),
    .cfg_response_valid   (cfg_response_valid[6]),
    .cfg_response_error   (cfg_response_error[6]),
    .cfg_read_data        (cfg_read_data[6]),
    .cfg_empty            (cfg_empty[6]),
    .cfg_error            (cfg_error[6]),
    .cfg_depth_error      (cfg_depth_error[6])
  );

  zrtr_router u_router_r1c3 (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:14]),
    .scan_out             (scan_out[15:14]),
    .n_rx_valid           (r0c3_south_valid),
    .n_rx_data            (r0c3_south_data),
    .n_rx_credit_valid    (r0c3_south_credit_valid),
    .n_rx_credit_tag      (r0c3_south_credit_tag),
    .n_tx_valid           (r1c3_north_valid),
    .n_tx_data            (r1c3_north_data),
    .n_tx_credit_valid    (r1c3_north_credit_valid),
    .n_tx_credit_tag      (r1c3_north_credit_tag),
    .s_rx_valid           (mesh_s3_rx_valid),
    .s_rx_data            (mesh_s3_rx_data),
    .s_rx_credit_valid    (mesh_s3_rx_credit_valid),
    .s_rx_credit_tag      (mesh_s3_rx_credit_tag),
    .s_tx_valid           (mesh_s3_tx_valid),
    .s_tx_data            (mesh_s3_tx_data),
    .s_tx_credit_valid    (mesh_s3_tx_credit_valid),
    .s_tx_credit_tag      (mesh_s3_tx_credit_tag),
    .e_rx_valid           (mesh_e1_rx_valid),
    .e_rx_data            (mesh_e1_rx_data),
    .e_rx_credit_valid    (mesh_e1_rx_credit_valid),
    .e_rx_credit_tag      (mesh_e1_rx_credit_tag),
    .e_tx_valid           (mesh_e1_tx_valid),
    .e_tx_data            (mesh_e1_tx_data),
    .e_tx_credit_valid    (mesh_e1_tx_credit_valid),
    .e_tx_credit_tag      (mesh_e1_tx_credit_tag),
    .w_rx_valid           (r1c2_east_valid),
    .w_rx_data            (r1c2_east_data),
    .w_rx_credit_valid    (r1c2_east_credit_valid),
    .w_rx_credit_tag      (r1c2_east_credit_tag),
    .w_tx_valid           (r1c3_west_valid),
    .w_tx_data            (r1c3_west_data),
    .w_tx_credit_valid    (r1c3_west_credit_valid),
    .w_tx_credit_tag      (r1c3_west_credit_tag),
    .core_rx_valid        (core7_rx_valid),
    .core_rx_data         (core7_rx_data),
    .core_rx_credit_valid (core7_rx_credit_valid),
    .core_rx_credit_tag   (core7_rx_credit_tag),
    .core_tx_valid        (core7_tx_valid),
    .core_tx_data         (core7_tx_data),
    .core_tx_credit_valid (core7_tx_credit_valid),
    .core_tx_credit_tag   (core7_tx_credit_tag),
    .cfg_valid            (cfg_valid[7]),
    .cfg_write            (cfg_write),
    .cfg_address          (cfg_address),
    .cfg_write_data       (cfg_write_data),
    .cfg_enable           (cfg_enable),
    .cfg_response_valid   (cfg_response_valid[7]),
    .cfg_response_error   (cfg_response_error[7]),
    .cfg_read_data        (cfg_read_data[7]),
    .cfg_empty            (cfg_empty[7]),
    .cfg_error            (cfg_error[7]),
    .cfg_depth_error      (cfg_depth_error[7])
  );

  // Chains 16 and 17 are stitched in the layout flow
  assign scan_out[CLUSTER_SCAN_CHAINS-1:2*NUM_ROUTERS] = '0;

endmodule
