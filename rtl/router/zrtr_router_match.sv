// Match stage (MA). Each tag requests the outputs it is eligible for, minus those that the
// pick now in RD could take away from it, and each input ORs its tags' requests. An output is
// contended when it is requested and two inputs hold tags eligible for it, withheld requests
// included. Each output also grants one of the inputs that fed it in the previous cycle, from a
// rotating pointer, and each input accepts one grant from its own pointer.
// We first look for a permutation of inputs to outputs that keeps every accepted grant the input
// requests and covers every contended output, then for any that covers every contended output,
// and complete either with single-requester outputs; without a cover we fall back to a wavefront
// allocator. The extra outputs that RD may also serve are chosen here too and registered with
// the match, so that neither stage has to derive them at the start of its cycle.
module zrtr_router_match
  import zrtr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 enable,

  input  logic [NUM_TAGS-1:0][NUM_PORTS-1:0]   owner,
  input  logic [NUM_TAGS-1:0][NUM_PORTS-1:0]   eligible,
  input  logic [NUM_TAGS-1:0][NUM_PORTS-1:0]   owed,
  input  logic [NUM_TAGS-1:0][NUM_PORTS-1:0]   safe,

  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  match_q,
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  extra_q
);

  localparam int NUM_PERMUTATIONS = 120;
  localparam int BLOCK_SIZE = 24;
  localparam int HOLD_CYCLES = 3;
  localparam int ARMED_SPAN = 12;

  // Output of input slot k in permutation p, three bits per slot
  function automatic logic [NUM_PERMUTATIONS-1:0][14:0] permutation_table();
    logic [NUM_PERMUTATIONS-1:0][14:0] table_value;
    int index;
    table_value = '0;
    index = 0;
    for (int a = 0; a < 5; a++) begin
      for (int b = 0; b < 5; b++) begin
        for (int c = 0; c < 5; c++) begin
          for (int d = 0; d < 5; d++) begin
            for (int e = 0; e < 5; e++) begin
              if (a != b && a != c && a != d && a != e && b != c && b != d && b != e
                  && c != d && c != e && d != e) begin
                table_value[index] = {3'(e), 3'(d), 3'(c), 3'(b), 3'(a)};
                index = index + 1;
              end
            end
          end
        end
      end
    end
    return table_value;
  endfunction

  localparam logic [NUM_PERMUTATIONS-1:0][14:0] PERMUTATIONS = permutation_table();

  // First set bit at or after the one-hot start position, cyclically
  function automatic logic [4:0] first_from(input logic [4:0] request, input logic [4:0] start);
    logic [4:0] grant;
    logic       blocked;
    grant = '0;
    for (int s = 0; s < 5; s++) begin
      for (int step = 0; step < 5; step++) begin
        blocked = 1'b0;
        for (int m = 0; m < step; m++) begin
          blocked = blocked | request[(s + m) % 5];
        end
        grant[(s + step) % 5] = grant[(s + step) % 5] | (start[s] & request[(s + step) % 5] & ~blocked);
      end
    end
    return grant;
  endfunction

  // OR of all lower bits, in log depth
  function automatic logic [BLOCK_SIZE-1:0] lower_or(input logic [BLOCK_SIZE-1:0] value);
    logic [BLOCK_SIZE-1:0] result;
    result = {value[BLOCK_SIZE-2:0], 1'b0};
    for (int span = 1; span < BLOCK_SIZE; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  logic [4:0]                             turn_q;
  logic [NUM_PORTS-1:0]                   block_q;
  logic [BLOCK_SIZE-1:0]                  offset_mask_q;

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    reachable;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    request;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    fed;
  logic [NUM_PORTS-1:0]                   contended;
  logic [NUM_PORTS-1:0]                   requested;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    fed_q;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    grant_pointer_q;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    accept_pointer_q;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    grant;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    offered;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    accepted;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    bound;
  logic [NUM_PORTS-1:0]                   bound_input;
  logic [NUM_PORTS-1:0]                   bound_output;
  logic [1:0]                             held_q;
  logic                                   hold;
  logic                                   armed;
  logic [NUM_PORTS-1:0]                   priority_pointer_q;
  logic [3:0]                             turn_age_q;
  logic                                   in_turn_q;
  logic                                   armed_q;
  logic                                   in_turn;
  logic                                   turn_open;
  logic                                   turn_kept;
  logic                                   extend;
  logic                                   carry_on;
  logic                                   changed;
  logic                                   stood;
  logic [3:0]                             quiet_q;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    withheld;
  logic [NUM_PORTS-1:0]                   contended_q;
  logic [NUM_PORTS-1:0]                   has_grant;
  logic [NUM_PORTS-1:0]                   chosen;
  logic [NUM_PORTS-1:0]                   waiting;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    keepable;
  logic [NUM_PERMUTATIONS-1:0]            keeping;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    coverable;
  logic [NUM_PERMUTATIONS-1:0]            covering;
  logic [NUM_PORTS-1:0][BLOCK_SIZE-1:0]   block_cover;
  logic [NUM_PORTS-1:0][BLOCK_SIZE-1:0]   first_cover;
  logic [NUM_PORTS-1:0]                   any_cover;
  logic                                   late_found;
  logic [BLOCK_SIZE-1:0]                  start_cover;
  logic [BLOCK_SIZE-1:0]                  start_late;
  logic [BLOCK_SIZE-1:0]                  first_start_late;
  logic [BLOCK_SIZE-1:0]                  start_keep;
  logic [BLOCK_SIZE-1:0]                  start_keep_late;
  logic [BLOCK_SIZE-1:0]                  first_start_keep_late;
  logic [NUM_PORTS-1:0]                   next_block;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0][NUM_PORTS-1:0] block_match_cover;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0][NUM_PORTS-1:0] block_match_late;
  logic                                   found;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    permutation_match;
  logic [NUM_PORTS-1:0][BLOCK_SIZE-1:0]   block_keep;
  logic [NUM_PORTS-1:0][BLOCK_SIZE-1:0]   first_keep;
  logic [NUM_PORTS-1:0]                   any_keep;
  logic                                   keep_late_found;
  logic [NUM_PORTS-1:0]                   next_keep_block;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0][NUM_PORTS-1:0] block_match_keep;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0][NUM_PORTS-1:0] block_match_keep_late;
  logic                                   keep_found;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    keep_match;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    single;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    completion;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    rotated_request;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    rotated_wavefront;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    wavefront_match;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    chosen_match;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    contended_match;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    match;
  logic [NUM_PORTS-1:0]                   taken;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    wavefront_extra;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    extra;

  // Rotating turn and search start. The start walks the permutations in five blocks of 24
  // (block b holds the permutations that give input 0 output b), as a one-hot block and a mask
  // of the positions at or after the start inside the block. It skips permutation 119, which is
  // still searched, because over an odd period of 119 starts a match that repeats every other
  // cycle still meets every start, where over 120 it would meet only one parity.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= 5'b00001;
      block_q <= 5'b00001;
      offset_mask_q <= '1;
    end else begin
      turn_q <= {turn_q[3:0], turn_q[4]};
      if (block_q[4] ? offset_mask_q[BLOCK_SIZE-3] : offset_mask_q[BLOCK_SIZE-2]) begin
        offset_mask_q <= {offset_mask_q[BLOCK_SIZE-2:0], 1'b0};
      end else begin
        block_q <= {block_q[3:0], block_q[4]};
        offset_mask_q <= '1;
      end
    end
  end

  // Input requests. With no match, or for an output outside the input's match and extras, an
  // input requests what any of its tags is eligible for. For an output that the pick now in RD
  // may serve, the request depends on the matched output, so we OR the tags for each possible
  // matched output and select with the match afterwards, which keeps the match registers off
  // the OR over tags. A tag eligible for the matched output keeps requesting that output only if
  // the pick leaves it a second flit and credit, and never requests the extras, since we take
  // the pick to pop only when the matched output is the last one the tag owes.
  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_input_request
    logic [NUM_PORTS-1:0]                 any_eligible;
    logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  kept;
    logic [NUM_PORTS-1:0]                 kept_selected;

    always_comb begin
      any_eligible = '0;
      kept = '0;
      for (int t = 0; t < NUM_TAGS; t++) begin
        for (int o = 0; o < NUM_PORTS; o++) begin
          any_eligible[o] = any_eligible[o] | (owner[t][i] & eligible[t][o]);
          for (int j = 0; j < NUM_PORTS; j++) begin
            if (o == j) begin
              kept[j][o] = kept[j][o] | (owner[t][i] & eligible[t][o] & safe[t][o]
                                         & ~|(owed[t] & ~(NUM_PORTS'(1) << j)));
            end else begin
              kept[j][o] = kept[j][o] | (owner[t][i] & eligible[t][o] & ~eligible[t][j]);
            end
          end
        end
      end
    end

    always_comb begin
      kept_selected = '0;
      for (int j = 0; j < NUM_PORTS; j++) begin
        kept_selected = kept_selected | (match_q[i][j] ? kept[j] : '0);
      end
    end

    assign reachable[i] = (|match_q[i]) ? (match_q[i] | extra_q[i]) : '0;
    assign request[i] = enable ? ((reachable[i] & kept_selected) | (~reachable[i] & any_eligible)) : '0;
    assign fed[i] = enable ? any_eligible : '0;
  end

  // Requested and contended outputs
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      requested[o] = 1'b0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        requested[o] = requested[o] | request[i][o];
      end
    end
  end

  // Contended: requested, and fed by two or more inputs. A request withheld for a tag whose last
  // flit or credit the pick may spend still counts as a feeder, so an output that two inputs feed
  // stays covered in the cycle after one of them was matched to it. Every output requested by two
  // inputs is fed by both.
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      contended[o] = 1'b0;
      for (int a = 0; a < NUM_PORTS; a++) begin
        for (int b = a + 1; b < NUM_PORTS; b++) begin
          contended[o] = contended[o] | (fed[a][o] & fed[b][o]);
        end
      end
      contended[o] = contended[o] & requested[o];
    end
  end

  // Grants. Output o grants the first input from grant_pointer_q[o] that fed it in the previous
  // cycle, and input i accepts the first grant from accept_pointer_q[i]. An accepted grant that
  // the input requests now binds the search. The grants take the registered feeders so that
  // they settle before the requests, which keeps them off the search's critical path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fed_q <= '0;
    end else begin
      fed_q <= fed;
    end
  end

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_grant
    logic [NUM_PORTS-1:0] feeders;

    always_comb begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        feeders[i] = fed_q[i][o];
      end
    end

    assign grant[o] = first_from(feeders, grant_pointer_q[o]);
  end

  // After HOLD_CYCLES held cycles the next cycle is armed and starts a turn. Only the accepted
  // grant of the input that the priority pointer picks can bind in it, and the other requested
  // grants keep their pointers, so that every held grant waits for its own input's turn instead
  // of moving on. A turn whose grant no cover keeps goes on for up to ARMED_SPAN cycles, with
  // the priority pointer parked on its input, since a cover may come with the next change of
  // the requests. Where the requests and the contended outputs have stood for ARMED_SPAN cycles
  // it ends after one cycle, because a pair that no cover gives now has had no cover all along.
  assign in_turn = in_turn_q;
  assign armed = armed_q;

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_accept
    always_comb begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        offered[i][o] = grant[o][i];
      end
    end

    assign accepted[i] = first_from(offered[i], accept_pointer_q[i]);
    assign has_grant[i] = |offered[i];
  end

  assign chosen = in_turn ? priority_pointer_q : first_from(has_grant, priority_pointer_q);
  assign turn_open = armed && (in_turn || (|has_grant));

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_bound
    assign waiting[i] = |(accepted[i] & request[i]);
    assign bound[i] = (armed && !chosen[i]) ? '0 : (accepted[i] & request[i]);
    assign bound_input[i] = |bound[i];
  end

  always_comb begin
    bound_output = '0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      bound_output = bound_output | bound[i];
    end
  end

  // Every accepted grant moves both of its pointers one place past it. When the first search
  // fails, the bound grants keep their pointers for up to HOLD_CYCLES cycles in a row, because
  // a withheld request can fall into step with the pointers and block the same pair at each of
  // its turns. The armed cycle that follows holds the requested grants of every input but the
  // one it picked, and moves the priority pointer past that input.
  assign hold = (|bound_input) && !keep_found && !armed;

  // Turn length. A cycle counts as changed when its feeders or contended outputs differ from the
  // previous cycle's or a request is withheld. Without a withheld request the requests are the
  // feeders, so ARMED_SPAN unchanged cycles in a row have the same requests and contention.
  // quiet_q counts the unchanged cycles up to the last one.
  assign withheld = fed & ~request;
  assign changed = (fed != fed_q) || (|withheld) || (contended != contended_q);
  assign stood = !changed && (quiet_q >= 4'(ARMED_SPAN - 1));
  assign turn_kept = (|bound_input) && keep_found;
  assign extend = in_turn || !stood;
  assign carry_on = turn_open && !turn_kept && extend && (turn_age_q < 4'(ARMED_SPAN - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_age_q <= '0;
      in_turn_q <= 1'b0;
      armed_q <= 1'b0;
      quiet_q <= '0;
      contended_q <= '0;
    end else begin
      turn_age_q <= carry_on ? turn_age_q + 1'b1 : '0;
      in_turn_q <= carry_on;
      armed_q <= (hold && held_q == 2'(HOLD_CYCLES - 1)) || carry_on;
      if (changed) begin
        quiet_q <= '0;
      end else if (quiet_q != 4'(ARMED_SPAN)) begin
        quiet_q <= quiet_q + 1'b1;
      end
      contended_q <= contended;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_pointer_q <= {NUM_PORTS{5'b00001}};
      accept_pointer_q <= {NUM_PORTS{5'b00001}};
      priority_pointer_q <= 5'b00001;
      held_q <= '0;
    end else begin
      held_q <= hold ? held_q + 1'b1 : '0;
      if (turn_open) begin
        priority_pointer_q <= carry_on ? chosen : {chosen[3:0], chosen[4]};
      end
      for (int i = 0; i < NUM_PORTS; i++) begin
        if ((|accepted[i]) && !(hold && bound_input[i]) && !(armed && !chosen[i] && waiting[i])
            && !(carry_on && chosen[i])) begin
          accept_pointer_q[i] <= {accepted[i][3:0], accepted[i][4]};
        end
        for (int o = 0; o < NUM_PORTS; o++) begin
          if (accepted[i][o] && !(hold && bound[i][o]) && !(armed && !chosen[i] && waiting[i])
              && !(carry_on && chosen[i])) begin
            grant_pointer_q[o] <= NUM_PORTS'(1) << ((i + 1) % NUM_PORTS);
          end
        end
      end
    end
  end

  // A keeping permutation gives every bound input its accepted output, gives no other input a
  // bound output, and covers every contended output
  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_coverable
    assign coverable[i] = request[i] | ~contended;
    assign keepable[i] = bound_input[i] ? bound[i] : (coverable[i] & ~bound_output);
    assign single[i] = request[i] & ~contended;
  end

  // Permutations covering every contended output
  for (genvar p = 0; p < NUM_PERMUTATIONS; p++) begin : g_cover
    assign covering[p] = coverable[0][PERMUTATIONS[p][2:0]]
                         & coverable[1][PERMUTATIONS[p][5:3]]
                         & coverable[2][PERMUTATIONS[p][8:6]]
                         & coverable[3][PERMUTATIONS[p][11:9]]
                         & coverable[4][PERMUTATIONS[p][14:12]];
    assign keeping[p] = keepable[0][PERMUTATIONS[p][2:0]]
                        & keepable[1][PERMUTATIONS[p][5:3]]
                        & keepable[2][PERMUTATIONS[p][8:6]]
                        & keepable[3][PERMUTATIONS[p][11:9]]
                        & keepable[4][PERMUTATIONS[p][14:12]];
  end

  // First covering permutation at or after the rotating start. Each block finds its first
  // covering permutation, the start block's vector is also searched from the start offset on,
  // and a small rotating pick over the blocks then selects one of them. The order is the same
  // as a single search over all 120 from the start: the start block from the offset on, the
  // following blocks, and the start block below the offset last.
  for (genvar b = 0; b < NUM_PORTS; b++) begin : g_block
    assign block_cover[b] = covering[BLOCK_SIZE*b +: BLOCK_SIZE];
    assign first_cover[b] = block_cover[b] & ~lower_or(block_cover[b]);
    assign any_cover[b] = |block_cover[b];

    always_comb begin
      block_match_cover[b] = '0;
      block_match_late[b] = '0;
      for (int q = 0; q < BLOCK_SIZE; q++) begin
        for (int i = 0; i < NUM_PORTS; i++) begin
          block_match_cover[b][i][PERMUTATIONS[BLOCK_SIZE*b+q][3*i +: 3]] = block_match_cover[b][i][PERMUTATIONS[BLOCK_SIZE*b+q][3*i +: 3]] | first_cover[b][q];
          block_match_late[b][i][PERMUTATIONS[BLOCK_SIZE*b+q][3*i +: 3]] = block_match_late[b][i][PERMUTATIONS[BLOCK_SIZE*b+q][3*i +: 3]] | first_start_late[q];
        end
      end
    end
  end

  assign found = |any_cover;
  always_comb begin
    start_cover = '0;
    start_keep = '0;
    for (int b = 0; b < NUM_PORTS; b++) begin
      start_cover = start_cover | (block_q[b] ? block_cover[b] : '0);
      start_keep = start_keep | (block_q[b] ? block_keep[b] : '0);
    end
  end

  assign start_late = start_cover & offset_mask_q;
  assign first_start_late = start_late & ~lower_or(start_late);
  assign late_found = |start_late;
  assign next_block = first_from(any_cover, {block_q[3:0], block_q[4]});

  always_comb begin
    permutation_match = '0;
    for (int b = 0; b < NUM_PORTS; b++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        permutation_match[i] = permutation_match[i]
                               | (block_q[b] ? block_match_late[b][i] : '0)
                               | ((next_block[b] && !late_found) ? block_match_cover[b][i] : '0);
      end
    end
    permutation_match = permutation_match & request;
  end

  // First keeping permutation, same order and structure as the cover search
  for (genvar b = 0; b < NUM_PORTS; b++) begin : g_keep_block
    assign block_keep[b] = keeping[BLOCK_SIZE*b +: BLOCK_SIZE];
    assign first_keep[b] = block_keep[b] & ~lower_or(block_keep[b]);
    assign any_keep[b] = |block_keep[b];

    always_comb begin
      block_match_keep[b] = '0;
      block_match_keep_late[b] = '0;
      for (int q = 0; q < BLOCK_SIZE; q++) begin
        for (int i = 0; i < NUM_PORTS; i++) begin
          block_match_keep[b][i][PERMUTATIONS[BLOCK_SIZE*b+q][3*i +: 3]] = block_match_keep[b][i][PERMUTATIONS[BLOCK_SIZE*b+q][3*i +: 3]] | first_keep[b][q];
          block_match_keep_late[b][i][PERMUTATIONS[BLOCK_SIZE*b+q][3*i +: 3]] = block_match_keep_late[b][i][PERMUTATIONS[BLOCK_SIZE*b+q][3*i +: 3]] | first_start_keep_late[q];
        end
      end
    end
  end

  assign keep_found = |any_keep;
  assign start_keep_late = start_keep & offset_mask_q;
  assign first_start_keep_late = start_keep_late & ~lower_or(start_keep_late);
  assign keep_late_found = |start_keep_late;
  assign next_keep_block = first_from(any_keep, {block_q[3:0], block_q[4]});

  always_comb begin
    keep_match = '0;
    for (int b = 0; b < NUM_PORTS; b++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        keep_match[i] = keep_match[i]
                        | (block_q[b] ? block_match_keep_late[b][i] : '0)
                        | ((next_keep_block[b] && !keep_late_found) ? block_match_keep[b][i] : '0);
      end
    end
    keep_match = keep_match & request;
  end

  // Single-requester outputs for inputs left free by the permutation
  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_completion
    assign completion[i] = first_from(single[i], turn_q);
  end

  // Wavefront fallback on inputs relabelled by the turn, diagonal 0 first
  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_rotate
    always_comb begin
      rotated_request[k] = '0;
      for (int r = 0; r < NUM_PORTS; r++) begin
        rotated_request[k] = rotated_request[k] | (turn_q[r] ? request[(k + r) % NUM_PORTS] : '0);
      end
    end
  end

  always_comb begin
    logic [NUM_PORTS-1:0] row_free;
    logic [NUM_PORTS-1:0] column_free;
    row_free = '1;
    column_free = '1;
    rotated_wavefront = '0;
    for (int d = 0; d < NUM_PORTS; d++) begin
      for (int k = 0; k < NUM_PORTS; k++) begin
        rotated_wavefront[k][(k + d) % NUM_PORTS] = rotated_request[k][(k + d) % NUM_PORTS]
                                                    & row_free[k] & column_free[(k + d) % NUM_PORTS];
      end
      for (int k = 0; k < NUM_PORTS; k++) begin
        row_free[k] = row_free[k] & ~rotated_wavefront[k][(k + d) % NUM_PORTS];
        column_free[(k + d) % NUM_PORTS] = column_free[(k + d) % NUM_PORTS]
                                           & ~rotated_wavefront[k][(k + d) % NUM_PORTS];
      end
    end
  end

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_unrotate
    always_comb begin
      wavefront_match[i] = '0;
      for (int r = 0; r < NUM_PORTS; r++) begin
        wavefront_match[i] = wavefront_match[i] | (turn_q[r] ? rotated_wavefront[(i - r + NUM_PORTS) % NUM_PORTS] : '0);
      end
    end
  end

  // Final match. A keeping permutation also covers every contended output, so found holds
  // whenever keep_found does. Inputs without a requested pair in the chosen
  // permutation take a single-requester output.
  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_match
    assign chosen_match[i] = keep_found ? keep_match[i] : permutation_match[i];
    assign contended_match[i] = (|chosen_match[i]) ? chosen_match[i] : completion[i];
    assign match[i] = found ? contended_match[i] : wavefront_match[i];
  end

  // Extra outputs: every output left unmatched goes to one of its requesters. With a cover,
  // every contended output is matched and a single-requester output can only be taken by its
  // own requester, so the extras are the unmatched single requests and need no column OR.
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_extra
    logic [NUM_PORTS-1:0] requesters;
    logic [NUM_PORTS-1:0] granted;

    always_comb begin
      taken[o] = 1'b0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        requesters[i] = request[i][o];
        taken[o] = taken[o] | wavefront_match[i][o];
      end
    end

    assign granted = first_from(requesters, turn_q);

    for (genvar i = 0; i < NUM_PORTS; i++) begin : g_input
      assign wavefront_extra[i][o] = granted[i] && !taken[o];
      assign extra[i][o] = found ? (single[i][o] && !contended_match[i][o]) : wavefront_extra[i][o];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_q <= '0;
      extra_q <= '0;
    end else begin
      match_q <= match;
      extra_q <= extra;
    end
  end

endmodule
