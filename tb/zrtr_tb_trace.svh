// Trace run, included in zrtr_tb: the reference model's stimulus and expected pins, cycle by cycle, for
// eight traffic plans (files trace_* to trace8_*), with a core reset before each after the first

  localparam int TRACE_CONFIG_SIZE = 2048;
  localparam int TRACE_SIZE = 65536;
  // The match stage's rotation repeats every 595 cycles: 119 search starts and 5 turns
  localparam int TRACE_ROTATION_LENGTH = 595;

  // The routers leave reset on the seventh clk edge after rst_n rises, and the match stage's rotation
  // counts from the cycle that edge ends
  localparam int TRACE_PHASE_OFFSET = 6;

  localparam logic [3:0] TRACE_WRITE = 4'd1;
  localparam logic [3:0] TRACE_CHECK = 4'd2;
  localparam logic [3:0] TRACE_PHASE = 4'd3;
  localparam logic [3:0] TRACE_LENGTH = 4'd4;

  // {op[3:0], address[15:0], data[31:0]}
  logic [51:0] trace_config [TRACE_CONFIG_SIZE];

  // {cycle[15:0], link[7:0], credit valid[3:0], credit tag[7:0], valid[3:0], data[39:0]}
  logic [79:0] trace_stimulus [TRACE_SIZE];
  logic [79:0] trace_expected [TRACE_SIZE];

  longint trace_reset_rise;

  always @(posedge rst_n) trace_reset_rise = cycle;

  function automatic string trace_pins(logic valid, logic [37:0] data, logic credit_valid, logic [4:0] credit_tag);
    return $sformatf("flit %b tag %0d control %b payload %08h, credit %b tag %0d", valid, data[36:32], data[37],
                     data[31:0], credit_valid, credit_tag);
  endfunction

  function automatic string trace_register(logic [15:0] address, string prefix);
    int router = int'(address[15:12]) - 1;
    if (router >= 0 && router < ROUTERS && address[11:0] >= OFFSET_CREDIT && address[11:0] < 12'h680) begin
      return $sformatf("CREDIT[%s][%0d] of router %0d after %s", port_name(int'(address[9:7])),
                       int'(address[6:2]), router, prefix);
    end
    return {"register after ", prefix};
  endfunction

  // +trace_expected replaces the first plan's expected pins
  task automatic trace_load(input string prefix, output int phase, output int length);
    string folder = "tb/vectors";
    string config_file;
    string stimulus_file;
    string expected_file;
    void'($value$plusargs("trace_dir=%s", folder));
    config_file = {folder, "/", prefix, "_config.hex"};
    stimulus_file = {folder, "/", prefix, "_stimulus.hex"};
    expected_file = {folder, "/", prefix, "_expected.hex"};
    if (prefix == "trace") void'($value$plusargs("trace_expected=%s", expected_file));
    for (int index = 0; index < TRACE_CONFIG_SIZE; index++) trace_config[index] = '1;
    for (int index = 0; index < TRACE_SIZE; index++) begin
      trace_stimulus[index] = '1;
      trace_expected[index] = '1;
    end
    $readmemh(config_file, trace_config);
    $readmemh(stimulus_file, trace_stimulus);
    $readmemh(expected_file, trace_expected);
    note($sformatf("trace from %s, %s and %s", config_file, stimulus_file, expected_file));
    phase = -1;
    length = -1;
    for (int index = 0; index < TRACE_CONFIG_SIZE; index++) begin
      if (trace_config[index][51:48] == TRACE_PHASE) phase = int'(trace_config[index][31:0]);
      if (trace_config[index][51:48] == TRACE_LENGTH) length = int'(trace_config[index][31:0]);
    end
    if (phase < 0 || length <= 0) begin
      fail($sformatf("%s gives no start phase or length", config_file));
    end
  endtask

  task automatic trace_plan(string prefix);
    int phase;
    int length;
    int stimulus_index = 0;
    int expected_index = 0;
    logic [37:0] held [NUM_LINKS];

    trace_load(prefix, phase, length);
    if (phase < 0 || length <= 0) return;

    // Configuration and enable
    for (int index = 0; index < TRACE_CONFIG_SIZE; index++) begin
      if (trace_config[index][51:48] == TRACE_WRITE) begin
        write_register(trace_config[index][47:32], trace_config[index][31:0], 1'b0, "trace configuration");
      end
    end

    // The scoreboard stands aside, and the trace drives the links a quarter cycle after its neighbours
    // have driven them idle, so that the trace's values are the ones sampled
    links_checked = 1'b0;
    for (int link = 0; link < link_count; link++) held[link] = '0;
    do begin
      @(negedge clk);
    end while ((cycle - trace_reset_rise - longint'(TRACE_PHASE_OFFSET)) % longint'(TRACE_ROTATION_LENGTH)
               != longint'(phase));
    note($sformatf("%s starts at phase %0d, %0d cycles", prefix, phase, length));

    for (int trace_cycle = 0; trace_cycle < length; trace_cycle++) begin
      #(period_ns / 4.0);

      // Every output against the trace
      for (int link = 0; link < link_count; link++) begin
        logic        want_valid = 1'b0;
        logic [37:0] want_data = held[link];
        logic        want_credit = 1'b0;
        logic [4:0]  want_tag = '0;
        bit          same;
        if (int'(trace_expected[expected_index][79:64]) == trace_cycle
            && int'(trace_expected[expected_index][63:56]) == link) begin
          want_credit = trace_expected[expected_index][52];
          want_tag = trace_expected[expected_index][48:44];
          want_valid = trace_expected[expected_index][40];
          if (want_valid) want_data = trace_expected[expected_index][37:0];
          expected_index++;
        end
        held[link] = want_data;
        same = link_tx_valid[link] === want_valid && link_tx_data[link] === want_data
               && link_rx_credit_valid[link] === want_credit
               && (!want_credit || link_rx_credit_tag[link] === want_tag);
        if (!same) begin
          $error("%s cycle %0d, %s: expected %s, seen %s", prefix, trace_cycle, link_name(link),
                 trace_pins(want_valid, want_data, want_credit, want_tag),
                 trace_pins(link_tx_valid[link], link_tx_data[link], link_rx_credit_valid[link],
                            link_rx_credit_tag[link]));
          fail($sformatf("%s differs from the reference model at cycle %0d on %s", prefix, trace_cycle,
                         link_name(link)));
          finish_run();
        end
      end

      // Stimulus for this cycle
      link_rx_valid = '0;
      link_rx_data = '0;
      link_tx_credit_valid = '0;
      link_tx_credit_tag = '0;
      while (int'(trace_stimulus[stimulus_index][79:64]) == trace_cycle) begin
        int link = int'(trace_stimulus[stimulus_index][63:56]);
        link_tx_credit_valid[link] = trace_stimulus[stimulus_index][52];
        link_tx_credit_tag[link] = trace_stimulus[stimulus_index][48:44];
        link_rx_valid[link] = trace_stimulus[stimulus_index][40];
        link_rx_data[link] = trace_stimulus[stimulus_index][37:0];
        stimulus_index++;
      end
      @(negedge clk);
    end
    if (trace_expected[expected_index][79:64] != 16'hffff) begin
      fail($sformatf("%s ended with expected entries left, the next for cycle %0d", prefix,
                     trace_expected[expected_index][79:64]));
    end

    // Credit counters, drop counts and status after the trace
    for (int index = 0; index < TRACE_CONFIG_SIZE; index++) begin
      if (trace_config[index][51:48] == TRACE_CHECK) begin
        check_register(trace_config[index][47:32], trace_config[index][31:0],
                       trace_register(trace_config[index][47:32], prefix));
      end
    end
  endtask

  // The later plans start from a core reset, as the model's do, so that the match stage's rotation and every
  // pointer begin again
  task automatic test_trace();
    trace_plan("trace");
    fresh_start();
    trace_plan("trace2");
    fresh_start();
    trace_plan("trace3");
    fresh_start();
    trace_plan("trace4");
    fresh_start();
    trace_plan("trace5");
    fresh_start();
    trace_plan("trace6");
    fresh_start();
    trace_plan("trace7");
    fresh_start();
    trace_plan("trace8");
  endtask

  initial begin
    wait (test_started);
    if (test_name == "trace") begin
      test_trace();
      test_done = 1'b1;
    end
  end
