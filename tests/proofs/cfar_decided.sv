// ===========================================================================
// cfar_decided.sv  Miter of the estimator, CFAR decided set early
// ===========================================================================

module cfar_decided (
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

  // ---------------------------------------------------------------------------
  // Clock and inputs
  // ---------------------------------------------------------------------------

  // Every input is free but changes only at a rising edge of clk, as it
  // would from a flop of the core clock. rst_n starts low.
  logic        rst_n;
  logic        start_wanted;
  logic        pass;
  logic [2:0]  desired_code;
  logic [2:0]  interferer_code;
  logic [7:0]  multiplier;
  logic [3:0]  matrix_set;
  logic [59:0] mem_rdata;
  logic        coef_grant;
  logic        coef_valid;
  logic [31:0] coef_rdata;

  always_ff @(posedge clk) begin
    rst_n           <= rst_n_next;
    start_wanted    <= start_next;
    pass            <= pass_next;
    desired_code    <= desired_code_next;
    interferer_code <= interferer_code_next;
    multiplier      <= multiplier_next;
    matrix_set      <= matrix_set_next;
    mem_rdata       <= mem_rdata_next;
    coef_grant      <= coef_grant_next;
    coef_valid      <= coef_valid_next;
    coef_rdata      <= coef_rdata_next;
  end

  // The sequencer starts the estimator only on entering EstimatePass1 or
  // EstimatePass2, after the estimator's own done (acic_sequencer).
  logic [1:0] done;
  logic       running;
  logic       start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      running <= 1'b0;
    else if (start)
      running <= 1'b1;
    else if (done[0])
      running <= 1'b0;
  end

  assign start = start_wanted & ~running;

  // The burst memory answers each estimator request five cycles later
  // with the estimator's valid strobe, whatever the other clients do
  // (read_client in acic_burst_mem).
  logic [1:0] mem_req;
  logic [4:0] mem_pending;
  logic       mem_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mem_pending <= '0;
    else
      mem_pending <= {mem_pending[3:0], mem_req[0]};
  end

  assign mem_valid = mem_pending[4];

  // ---------------------------------------------------------------------------
  // Copies
  // ---------------------------------------------------------------------------

  logic [1:0][5:0]  mem_word;
  logic [1:0]       coef_req;
  logic [1:0][7:0]  coef_address;
  logic [1:0][71:0] taps_i;
  logic [1:0][71:0] taps_q;
  logic [1:0]       detected;

  // test_mode is 0 in operation (interface specification, section 1)
  acic_estimator original (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .start           (start),
    .pass            (pass),
    .desired_code    (desired_code),
    .interferer_code (interferer_code),
    .multiplier      (multiplier),
    .matrix_set      (matrix_set),
    .mem_req         (mem_req[0]),
    .mem_word        (mem_word[0]),
    .mem_valid       (mem_valid),
    .mem_rdata       (mem_rdata),
    .coef_req        (coef_req[0]),
    .coef_address    (coef_address[0]),
    .coef_grant      (coef_grant),
    .coef_valid      (coef_valid),
    .coef_rdata      (coef_rdata),
    .done            (done[0]),
    .taps_i          (taps_i[0]),
    .taps_q          (taps_q[0]),
    .detected        (detected[0])
  );

  acic_estimator_mutant mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .start           (start),
    .pass            (pass),
    .desired_code    (desired_code),
    .interferer_code (interferer_code),
    .multiplier      (multiplier),
    .matrix_set      (matrix_set),
    .mem_req         (mem_req[1]),
    .mem_word        (mem_word[1]),
    .mem_valid       (mem_valid),
    .mem_rdata       (mem_rdata),
    .coef_req        (coef_req[1]),
    .coef_address    (coef_address[1]),
    .coef_grant      (coef_grant),
    .coef_valid      (coef_valid),
    .coef_rdata      (coef_rdata),
    .done            (done[1]),
    .taps_i          (taps_i[1]),
    .taps_q          (taps_q[1]),
    .detected        (detected[1])
  );

  // ---------------------------------------------------------------------------
  // Outputs, in every cycle
  // ---------------------------------------------------------------------------

  always_comb begin
    same_mem_req: assert (mem_req[0] == mem_req[1]);
    same_mem_word: assert (mem_word[0] == mem_word[1]);
    same_coef_req: assert (coef_req[0] == coef_req[1]);
    same_coef_address: assert (coef_address[0] == coef_address[1]);
    same_done: assert (done[0] == done[1]);
    same_taps_i: assert (taps_i[0] == taps_i[1]);
    same_taps_q: assert (taps_q[0] == taps_q[1]);
    same_detected: assert (detected[0] == detected[1]);
  end

endmodule
