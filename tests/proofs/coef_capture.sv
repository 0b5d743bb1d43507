// ===========================================================================
// coef_capture.sv  Miter of the coefficient SRAM, capture on every cycle
// ===========================================================================

module coef_capture (
  input logic        clk,
  input logic        enable_next,
  input logic        write_next,
  input logic [7:0]  address_next,
  input logic [31:0] write_data_next,
  input logic [31:0] stored
);

  // ---------------------------------------------------------------------------
  // Inputs
  // ---------------------------------------------------------------------------

  // Free, but changing only at a rising edge of clk
  logic        enable;
  logic        write;
  logic [7:0]  address;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    enable     <= enable_next;
    write      <= write_next;
    address    <= address_next;
    write_data <= write_data_next;
  end

  // ---------------------------------------------------------------------------
  // Copies
  // ---------------------------------------------------------------------------

  logic [1:0][31:0] read_data;

  // test_mode is 0 in operation (interface specification, section 1)
  acic_sram_256x32 original (
    .clk        (clk),
    .test_mode  (1'b0),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data[0])
  );

  acic_sram_256x32_mutant mutant (
    .clk        (clk),
    .test_mode  (1'b0),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data[1])
  );

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  // Both copies read the same word, which is sound while they write alike
  // and the mutant reads wherever the original does.
  assign original.u_macro.stored = stored;
  assign mutant.u_macro.stored   = stored;

  always_comb begin
    same_write: assert ((original.u_macro.A_MEN & original.u_macro.A_WEN)
                        == (mutant.u_macro.A_MEN & mutant.u_macro.A_WEN));
    if (original.u_macro.A_MEN & original.u_macro.A_WEN)
      same_write_word: assert (original.u_macro.A_ADDR == mutant.u_macro.A_ADDR
                               && original.u_macro.A_DIN == mutant.u_macro.A_DIN);
    if (original.u_macro.A_MEN & original.u_macro.A_REN)
      same_read: assert (mutant.u_macro.A_MEN & mutant.u_macro.A_REN
                         && original.u_macro.A_ADDR == mutant.u_macro.A_ADDR);
  end

  // ---------------------------------------------------------------------------
  // Output, in every cycle
  // ---------------------------------------------------------------------------

  always_comb
    same_read_data: assert (read_data[0] == read_data[1]);

endmodule
