// ===========================================================================
// cfar_timeline.sv  Pass timeline of the estimator in the CFAR miter
// ===========================================================================

module cfar_timeline (
  input logic        clk,
  input logic        rst_n_next,
  input logic        start_next,
  input logic        pass_next,
  input logic [2:0]  desired_code_next,
  input logic [2:0]  interferer_code_next,
  input logic [7:0]  multiplier_next,
  input logic [3:0]  matrix_set_next,
  input logic [59:0] mem_rdata_next,
  input logic        coef_grant_next,
  input logic        coef_valid_next,
  input logic [31:0] coef_rdata_next
);

  cfar_decided miter (.*);

  // ---------------------------------------------------------------------------
  // Invariants of the original's control
  // ---------------------------------------------------------------------------

  // The burst memory never stalls the estimator, so after a start the
  // request and response counters, the squares and the CFAR test follow the
  // cycle count alone. Only the matrix can wait, for its coefficients. Every
  // invariant below is asserted and proved, and none is assumed.
  logic [7:0] elapsed;

  always_ff @(posedge clk or negedge miter.rst_n) begin
    if (!miter.rst_n)
      elapsed <= '0;
    else if (miter.start)
      elapsed <= 8'd1;
    else if (elapsed != 8'd255)
      elapsed <= elapsed + 8'd1;
  end

  // Item and count of word n of a pass, 8 words to an estimate lag and 6 to
  // a CFAR lag
  function automatic logic [4:0] item_of(input logic signed [9:0] n);
    item_of = (n < 48) ? 5'(n >>> 3) : 5'(10'sd6 + (n - 10'sd48) / 10'sd6);
  endfunction

  function automatic logic [2:0] count_of(input logic signed [9:0] n);
    count_of = (n < 48) ? 3'(n) : 3'((n - 10'sd48) % 10'sd6);
  endfunction

  function automatic logic last_of(input logic signed [9:0] n);
    last_of = count_of(n) == ((item_of(n) < 5'd6) ? 3'd7 : 3'd5);
  endfunction

  function automatic logic signed [9:0] clamp(input logic signed [9:0] value, input logic signed [9:0] low,
                                               input logic signed [9:0] high);
    clamp = (value < low) ? low : (value > high) ? high : value;
  endfunction

  // Square of a CFAR lag issued in cycle c of pass 1
  function automatic logic square_at(input logic signed [9:0] c);
    square_at = c >= 8 && c <= 121 && last_of(c - 8) && item_of(c - 8) >= 5'd6;
  endfunction

  // Squares issued before cycle c of pass 1, two a CFAR lag
  function automatic logic signed [9:0] squares_before(input logic signed [9:0] c);
    squares_before = 0;
    for (int lag = 0; lag < 11; lag++)
      squares_before += 10'(c > 10'(61 + 6 * lag)) + 10'(c > 10'(62 + 6 * lag));
  endfunction

  // Cycles since start and the pass's figures
  logic signed [9:0] cycle;
  logic              pass_one;
  logic signed [9:0] words;
  logic signed [9:0] ready_cycle;
  logic signed [9:0] final_cycle;
  logic signed [9:0] issued;
  logic              matrix_done;
  logic              pipeline_idle;

  assign cycle         = 10'(elapsed);
  assign pass_one      = miter.original.busy && !miter.original.pass_two;
  assign words         = miter.original.pass_two ? 40 : 114;
  assign ready_cycle   = miter.original.pass_two ? 48 : 56;
  assign final_cycle   = miter.original.pass_two ? 98 : 150;
  assign issued        = miter.original.pass_two
                       ? (4 - 10'(miter.original.matrix_row)) * 10 + 2 * 10'(miter.original.matrix_column)
                         + 10'(miter.original.matrix_component)
                       : (5 - 10'(miter.original.matrix_row)) * 12 + 2 * 10'(miter.original.matrix_column)
                         + 10'(miter.original.matrix_component);
  assign matrix_done   = miter.original.matrix_begun && !miter.original.matrix_active && miter.original.matrix_row == 3'd7
                       && miter.original.matrix_column == 3'd0 && !miter.original.matrix_component;
  assign pipeline_idle = !miter.original.operand_valid && !miter.original.part_valid && !miter.original.product_valid
                       && !miter.original.high_valid && !miter.original.round_i && !miter.original.round_q;

  always_comb begin
    // Sequencer handshake
    running_done: assert (miter.running == (miter.original.busy || miter.done[0]));
    done_idle: assert (!miter.done[0] || !miter.original.busy);
    busy_elapsed: assert (!miter.original.busy || cycle >= 1);

    // Idle between passes
    idle_requests: assert (miter.original.busy || (!miter.original.request_active && miter.mem_pending == '0
                                              && !miter.original.word_valid && !miter.original.correlation_done
                                              && !miter.original.square_second && pipeline_idle
                                              && !miter.original.matrix_active));
    idle_matrix: assert (miter.original.busy || (miter.original.matrix_begun ? matrix_done : !miter.original.estimate_ready));
    idle_test: assert (pass_one || !miter.original.u_cfar.test_active);

    // Requests and responses
    busy_request: assert (!miter.original.busy
                          || (miter.original.request_active == (cycle <= words)
                              && miter.original.request_item == item_of(clamp(cycle - 1, 0, words))
                              && miter.original.request_count == count_of(clamp(cycle - 1, 0, words))));
    busy_pending: assert (!miter.original.busy
                          || miter.mem_pending == {cycle - 5 >= 1 && cycle - 5 <= words,
                                                   cycle - 4 >= 1 && cycle - 4 <= words,
                                                   cycle - 3 >= 1 && cycle - 3 <= words,
                                                   cycle - 2 >= 1 && cycle - 2 <= words,
                                                   cycle - 1 >= 1 && cycle - 1 <= words});
    busy_response: assert (!miter.original.busy
                           || (miter.original.response_item == item_of(clamp(cycle - 6, 0, words))
                               && miter.original.response_count == count_of(clamp(cycle - 6, 0, words))));
    busy_word: assert (!miter.original.busy
                       || (miter.original.word_valid == (cycle >= 7 && cycle <= words + 6)
                           && (!miter.original.word_valid
                               || (miter.original.word_item == item_of(cycle - 7)
                                   && miter.original.word_last == last_of(cycle - 7)))));
    busy_correlation: assert (!miter.original.busy
                              || (miter.original.correlation_done == (cycle >= 8 && cycle <= words + 7 && last_of(cycle - 8))
                                  && (!miter.original.correlation_done
                                      || miter.original.correlation_item == item_of(cycle - 8))));
    busy_estimate: assert (!miter.original.busy || miter.original.estimate_ready == (cycle >= ready_cycle));

    // Squares of pass 1, the last one in cycle 122
    busy_square: assert (!miter.original.busy
                         || miter.original.square_second == (pass_one && square_at(cycle - 1)));
    busy_square_final: assert (!miter.original.square_second || !miter.original.busy
                               || miter.original.square_final == (cycle == 122));
    square_operand: assert (!miter.original.busy
                            || ((miter.original.operand_valid && miter.original.operand_square)
                                == (pass_one && (square_at(cycle - 1) || square_at(cycle - 2)))
                                && (!(miter.original.operand_valid && miter.original.operand_square)
                                    || miter.original.operand_final == (cycle == 123))));
    square_part: assert (!miter.original.busy || !(miter.original.part_valid && miter.original.part_tag[5])
                         || (miter.original.part_tag[0] == (cycle == 124)));
    square_product: assert (!miter.original.busy
                            || (miter.original.product_valid && miter.original.product_tag[5] && miter.original.product_tag[0])
                               == (pass_one && cycle == 125));
    part_square_cycles: assert (!miter.original.busy
                                || (miter.original.part_valid && miter.original.part_tag[5])
                                   == (pass_one && (square_at(cycle - 2) || square_at(cycle - 3))));
    product_square_cycles: assert (!miter.original.busy
                                   || (miter.original.product_valid && miter.original.product_tag[5])
                                      == (pass_one && (square_at(cycle - 3) || square_at(cycle - 4))));

    // CFAR test, energies final in cycle 125
    busy_test: assert (!pass_one
                       || (miter.original.u_cfar.test_active == (cycle >= 126 && cycle <= 145)
                           && miter.original.u_cfar.test_step == 5'(clamp(cycle - 126, 0, 20))
                           && miter.original.cfar_decided == (cycle >= 146)));

    // Matrix, one issue a cycle at most and none beside a square
    matrix_waiting: assert (!miter.original.busy || miter.original.matrix_begun
                            || (!miter.original.matrix_active && miter.original.matrix_row == (miter.original.pass_two ? 3'd4 : 3'd5)
                                && miter.original.matrix_column == 3'd0 && !miter.original.matrix_component));
    matrix_begun_late: assert (!miter.original.busy || !miter.original.matrix_begun || cycle > ready_cycle);
    matrix_range: assert (!miter.original.matrix_active
                          || (miter.original.matrix_row <= (miter.original.pass_two ? 3'd4 : 3'd5)
                              && miter.original.matrix_column <= (miter.original.pass_two ? 3'd4 : 3'd5)));
    matrix_finished: assert (!miter.original.matrix_begun || miter.original.matrix_active || matrix_done);
    matrix_pace: assert (!miter.original.busy || !miter.original.matrix_active || cycle == 255
                         || issued + (pass_one ? squares_before(cycle) : 0) <= cycle - ready_cycle - 1);

    // Last product of the matrix, behind all others
    final_operand: assert (!miter.original.busy || !miter.original.operand_valid || miter.original.operand_square
                           || !miter.original.operand_final || (matrix_done && cycle >= final_cycle + 1));
    final_part: assert (!miter.original.busy || !miter.original.part_valid || miter.original.part_tag[5] || !miter.original.part_tag[0]
                        || (matrix_done && !miter.original.operand_valid && cycle >= final_cycle + 2));
    final_product: assert (!miter.original.busy || !miter.original.product_valid || miter.original.product_tag[5]
                           || !miter.original.product_tag[0]
                           || (matrix_done && !miter.original.operand_valid && !miter.original.part_valid
                               && cycle >= final_cycle + 3));
    final_high: assert (!miter.original.busy || !miter.original.high_valid || !miter.original.high_final
                        || !miter.original.high_component
                        || (matrix_done && !miter.original.operand_valid && !miter.original.part_valid
                            && !miter.original.product_valid && cycle >= final_cycle + 4));
    final_round: assert (!miter.original.busy || !miter.original.round_q || !miter.original.round_final
                         || (matrix_done && !miter.original.operand_valid && !miter.original.part_valid
                             && !miter.original.product_valid && !miter.original.high_valid && cycle >= final_cycle + 5));
    final_taps: assert (!miter.original.busy || !miter.original.taps_finished
                        || (matrix_done && pipeline_idle && cycle >= final_cycle + 6));

    // Pass 1 taps only after the CFAR test
    taps_after_test: assert (!pass_one || !miter.original.taps_finished || miter.original.cfar_decided);
  end

endmodule
