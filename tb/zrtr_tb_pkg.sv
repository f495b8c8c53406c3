// Cluster link geometry and register addresses for the testbench
package zrtr_tb_pkg;

  localparam int NUM_LINKS = 20;
  localparam int MAX_TAGS = 32;
  localparam int PORTS = 5;
  localparam int ROUTERS = 8;

  localparam int PORT_N = 0;
  localparam int PORT_S = 1;
  localparam int PORT_E = 2;
  localparam int PORT_W = 3;
  localparam int PORT_CORE = 4;

  // Link numbering
  localparam int LINK_N0 = 0;
  localparam int LINK_S0 = 4;
  localparam int LINK_E0 = 8;
  localparam int LINK_W0 = 10;
  localparam int LINK_CORE0 = 12;

  // Cluster registers
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_INFO = 16'h0008;

  // Router window offsets
  localparam logic [11:0] OFFSET_ROUTE = 12'h000;
  localparam logic [11:0] OFFSET_CREDIT = 12'h400;
  localparam logic [11:0] OFFSET_STATUS = 12'h800;
  localparam logic [11:0] OFFSET_ERRORS = 12'h804;
  localparam logic [11:0] OFFSET_DISCARD = 12'h808;
  localparam logic [11:0] OFFSET_COUNT = 12'hC00;

  function automatic int router_row(int router);
    return router / 4;
  endfunction

  function automatic int router_col(int router);
    return router % 4;
  endfunction

  function automatic int link_router(int link);
    if (link < LINK_S0) return link;
    if (link < LINK_E0) return 4 + link - LINK_S0;
    if (link < LINK_W0) return 3 + 4 * (link - LINK_E0);
    if (link < LINK_CORE0) return 4 * (link - LINK_W0);
    return link - LINK_CORE0;
  endfunction

  function automatic int link_port(int link);
    if (link < LINK_S0) return PORT_N;
    if (link < LINK_E0) return PORT_S;
    if (link < LINK_W0) return PORT_E;
    if (link < LINK_CORE0) return PORT_W;
    return PORT_CORE;
  endfunction

  // Edge link at a router port, or -1 where the port faces another router
  function automatic int edge_link(int router, int port);
    int row = router_row(router);
    int col = router_col(router);
    case (port)
      PORT_N: return row == 0 ? LINK_N0 + col : -1;
      PORT_S: return row == 1 ? LINK_S0 + col : -1;
      PORT_E: return col == 3 ? LINK_E0 + row : -1;
      PORT_W: return col == 0 ? LINK_W0 + row : -1;
      default: return LINK_CORE0 + router;
    endcase
  endfunction

  function automatic int neighbour_router(int router, int port);
    case (port)
      PORT_N: return router - 4;
      PORT_S: return router + 4;
      PORT_E: return router + 1;
      PORT_W: return router - 1;
      default: return -1;
    endcase
  endfunction

  function automatic int opposite_port(int port);
    case (port)
      PORT_N: return PORT_S;
      PORT_S: return PORT_N;
      PORT_E: return PORT_W;
      PORT_W: return PORT_E;
      default: return PORT_CORE;
    endcase
  endfunction

  function automatic string port_name(int port);
    case (port)
      PORT_N: return "n";
      PORT_S: return "s";
      PORT_E: return "e";
      PORT_W: return "w";
      default: return "core";
    endcase
  endfunction

  function automatic string link_name(int link);
    if (link < LINK_S0) return $sformatf("mesh_n%0d", link);
    if (link < LINK_E0) return $sformatf("mesh_s%0d", link - LINK_S0);
    if (link < LINK_W0) return $sformatf("mesh_e%0d", link - LINK_E0);
    if (link < LINK_CORE0) return $sformatf("mesh_w%0d", link - LINK_W0);
    return $sformatf("core%0d", link - LINK_CORE0);
  endfunction

  function automatic logic [15:0] router_base(int router);
    return 16'(32'h1000 * (router + 1));
  endfunction

  function automatic logic [15:0] route_address(int router, int tag);
    return router_base(router) + 16'(OFFSET_ROUTE) + 16'(4 * tag);
  endfunction

  function automatic logic [15:0] credit_address(int router, int port, int tag);
    return router_base(router) + 16'(OFFSET_CREDIT) + 16'(4 * (32 * port + tag));
  endfunction

  function automatic logic [15:0] count_address(int router, int tag);
    return router_base(router) + 16'(OFFSET_COUNT) + 16'(4 * tag);
  endfunction

  function automatic logic [15:0] router_register(int router, logic [11:0] offset);
    return router_base(router) + 16'(offset);
  endfunction

  function automatic logic [31:0] route_word(int input_port, logic [4:0] mask, int depth);
    return {8'b0, 8'(depth), 3'b0, mask, 5'b0, 3'(input_port)};
  endfunction

  // Queue of flits or tags with a cycle stamp each. The bench keeps its per-link queues in objects of this
  // class because queues held in unpacked arrays lose entries in the simulator when a function pushes them.
  class zrtr_tb_queue;
    logic [37:0] data [$];
    longint      stamp [$];

    function void push(logic [37:0] value, longint when);
      data.push_back(value);
      stamp.push_back(when);
    endfunction

    function void pop();
      void'(data.pop_front());
      void'(stamp.pop_front());
    endfunction

    function int size();
      return data.size();
    endfunction

    function logic [37:0] front();
      return data[0];
    endfunction

    function longint front_stamp();
      return stamp[0];
    endfunction

    function int find(logic [37:0] value);
      foreach (data[index]) begin
        if (data[index] == value) return index;
      end
      return -1;
    endfunction

    function void clear();
      data.delete();
      stamp.delete();
    endfunction

    function void remove(int index);
      data.delete(index);
      stamp.delete(index);
    endfunction
  endclass

endpackage
