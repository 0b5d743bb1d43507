// ===========================================================================
// burst_request.sv  Miter of the burst memory, request stuck high
// ===========================================================================

module burst_request (
  input logic             clk,
  input logic             rst_n_next,
  input logic             fill_write_next,
  input logic             fill_half_next,
  input logic [3:0]       fill_carrier_next,
  input logic [5:0]       fill_word_next,
  input logic [59:0]      fill_data_next,
  input logic [3:0]       proc_carrier_next,
  input logic [1:0]       client_next,
  input logic [5:0]       estimator_word_next,
  input logic [5:0]       detector_word_next,
  input logic             regen_write_next,
  input logic [5:0]       regen_word_next,
  input logic [59:0]      regen_wdata_next,
  input logic [5:0][63:0] stored
);

  // ---------------------------------------------------------------------------
  // Clock and inputs
  // ---------------------------------------------------------------------------

  // Every input is free but changes only at a rising edge of clk, as it
  // would from a flop of the core clock. rst_n starts low.
  logic        rst_n;
  logic        fill_write;
  logic        fill_half;
  logic [3:0]  fill_carrier;
  logic [5:0]  fill_word;
  logic [59:0] fill_data;
  logic [3:0]  proc_carrier;
  logic [1:0]  client;
  logic [5:0]  estimator_word;
  logic [5:0]  detector_word;
  logic        regen_write;
  logic [5:0]  regen_word;
  logic [59:0] regen_wdata;

  always_ff @(posedge clk) begin
    rst_n          <= rst_n_next;
    fill_write     <= fill_write_next;
    fill_half      <= fill_half_next;
    fill_carrier   <= fill_carrier_next;
    fill_word      <= fill_word_next;
    fill_data      <= fill_data_next;
    proc_carrier   <= proc_carrier_next;
    client         <= client_next;
    estimator_word <= estimator_word_next;
    detector_word  <= detector_word_next;
    regen_write    <= regen_write_next;
    regen_word     <= regen_word_next;
    regen_wdata    <= regen_wdata_next;
  end

  // Processing uses the half that is not filled, and the sequencer runs
  // one client at a time (interface specification, section 5.2).
  logic proc_half;
  logic estimator_req;
  logic detector_req;
  logic regen_req;

  assign proc_half     = ~fill_half;
  assign estimator_req = client == 2'd1;
  assign detector_req  = client == 2'd2;
  assign regen_req     = client == 2'd3;

  // ---------------------------------------------------------------------------
  // Copies
  // ---------------------------------------------------------------------------

  logic [1:0][2:0]  client_valid;
  logic [1:0][59:0] rdata;

  // test_mode is 0 in operation (interface specification, section 1)
  acic_burst_mem original (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .fill_write      (fill_write),
    .fill_half       (fill_half),
    .fill_carrier    (fill_carrier),
    .fill_word       (fill_word),
    .fill_data       (fill_data),
    .proc_half       (proc_half),
    .proc_carrier    (proc_carrier),
    .estimator_req   (estimator_req),
    .estimator_word  (estimator_word),
    .estimator_valid (client_valid[0][0]),
    .detector_req    (detector_req),
    .detector_word   (detector_word),
    .detector_valid  (client_valid[0][1]),
    .regen_req       (regen_req),
    .regen_write     (regen_write),
    .regen_word      (regen_word),
    .regen_wdata     (regen_wdata),
    .regen_valid     (client_valid[0][2]),
    .mem_rdata       (rdata[0])
  );

  acic_burst_mem_mutant mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .fill_write      (fill_write),
    .fill_half       (fill_half),
    .fill_carrier    (fill_carrier),
    .fill_word       (fill_word),
    .fill_data       (fill_data),
    .proc_half       (proc_half),
    .proc_carrier    (proc_carrier),
    .estimator_req   (estimator_req),
    .estimator_word  (estimator_word),
    .estimator_valid (client_valid[1][0]),
    .detector_req    (detector_req),
    .detector_word   (detector_word),
    .detector_valid  (client_valid[1][1]),
    .regen_req       (regen_req),
    .regen_write     (regen_write),
    .regen_word      (regen_word),
    .regen_wdata     (regen_wdata),
    .regen_valid     (client_valid[1][2]),
    .mem_rdata       (rdata[1])
  );

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  // Both copies of a macro read the same word. The assertions keep that
  // sound: equal writes, and every read of the original also made by the
  // mutant at the same address.
  `define SAME_WORD(macro, index)                                                              \
    assign original.macro.u_macro.stored = stored[index];                                      \
    assign mutant.macro.u_macro.stored   = stored[index];                                      \
    always_comb begin                                                                          \
      same_write_``index: assert ((original.macro.u_macro.A_MEN & original.macro.u_macro.A_WEN) \
                                  == (mutant.macro.u_macro.A_MEN & mutant.macro.u_macro.A_WEN)); \
      if (original.macro.u_macro.A_MEN & original.macro.u_macro.A_WEN)                         \
        same_write_word_``index: assert (original.macro.u_macro.A_ADDR == mutant.macro.u_macro.A_ADDR \
                                         && original.macro.u_macro.A_DIN == mutant.macro.u_macro.A_DIN); \
      if (original.macro.u_macro.A_MEN & original.macro.u_macro.A_REN)                         \
        same_read_``index: assert (mutant.macro.u_macro.A_MEN & mutant.macro.u_macro.A_REN     \
                                   && original.macro.u_macro.A_ADDR == mutant.macro.u_macro.A_ADDR); \
    end

  `SAME_WORD(u_burst0, 0)
  `SAME_WORD(u_burst1, 1)
  `SAME_WORD(u_burst2, 2)
  `SAME_WORD(u_burst3, 3)
  `SAME_WORD(u_burst4, 4)
  `SAME_WORD(u_burst5, 5)

  // ---------------------------------------------------------------------------
  // Outputs, in every cycle
  // ---------------------------------------------------------------------------

  always_comb begin
    same_valid: assert (client_valid[0] == client_valid[1]);
    same_rdata: assert (rdata[0] == rdata[1]);
  end

endmodule
