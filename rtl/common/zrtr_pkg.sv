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

endpackage
