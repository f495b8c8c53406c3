package zrtr_pkg;

  // Channel tags
  localparam int NUM_TAGS = 16;
  localparam int TAG_W = 5;

  // Flit and queue entry
  localparam int PAYLOAD_W = 32;
  localparam int FLIT_W = 38;
  localparam int STORE_W = 33;

  // Ports, in the order N, S, E, W, core
  localparam int NUM_PORTS = 5;
  localparam int PORT_N = 0;
  localparam int PORT_S = 1;
  localparam int PORT_E = 2;
  localparam int PORT_W = 3;
  localparam int PORT_CORE = 4;

  // Queue memory
  localparam int QUEUE_DEPTH = 128;
  localparam int QUEUE_ADDR_W = 7;
  localparam int COUNT_W = 8;

  // Cluster
  localparam int NUM_ROUTERS = 8;
  localparam int ROUTER_SCAN_CHAINS = 2;
  localparam int CLUSTER_SCAN_CHAINS = 18;

  // Write-data bits that some register holds (31:24 and 15:13 are in no
  // field), carried packed from the APB port to the routers
  localparam int CFG_DATA_W = 21;

  function automatic logic [CFG_DATA_W-1:0] cfg_data_pack(input logic [31:0] word);
    return {word[23:16], word[12:0]};
  endfunction

  function automatic logic [31:0] cfg_data_unpack(input logic [CFG_DATA_W-1:0] data);
    return {8'd0, data[20:13], 3'd0, data[12:0]};
  endfunction

endpackage
