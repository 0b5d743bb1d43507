// ===========================================================================
// acic_burst_mem.sv  Double-buffered burst memory and its ports
// ===========================================================================

module acic_burst_mem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Fill port, from the input stream
  input  logic        fill_write,
  input  logic        fill_half,
  input  logic [3:0]  fill_carrier,
  input  logic [5:0]  fill_word,
  input  logic [59:0] fill_data,

  // Burst in process
  input  logic        proc_half,
  input  logic [3:0]  proc_carrier,

  // Processing clients
  input  logic        estimator_req,
  input  logic [5:0]  estimator_word,
  output logic        estimator_valid,
  input  logic        detector_req,
  input  logic [5:0]  detector_word,
  output logic        detector_valid,
  input  logic        regen_req,
  input  logic        regen_write,
  input  logic [5:0]  regen_word,
  input  logic [59:0] regen_wdata,
  output logic        regen_valid,
  output logic [59:0] mem_rdata
);

  logic        request;
  logic        request_write;
  logic [5:0]  request_word;
  logic [2:0]  fill_macro;
  logic [2:0]  proc_macro;
  logic [4:0][2:0]  read_client;
  logic [3:0][2:0]  read_macro;
  logic [63:0] macro_rdata [6];
  logic [2:0][59:0] pair_rdata;

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  // The sequencer runs one client at a time, so the requests are merged by OR.
  assign request       = estimator_req | detector_req | regen_req;
  assign request_write = regen_req & regen_write;
  assign request_word  = ({6{estimator_req}} & estimator_word)
                       | ({6{detector_req}}  & detector_word)
                       | ({6{regen_req}}     & regen_word);

  // Carrier c of half h lives in macro 2 (c / 4) + h. The writer only uses
  // the fill half and the clients only the other one, so they never meet.
  assign fill_macro = {fill_carrier[3:2], fill_half};
  assign proc_macro = {proc_carrier[3:2], proc_half};

  // ---------------------------------------------------------------------------
  // Read return tags
  // ---------------------------------------------------------------------------

  // The macro tag is needed up to the final select, the client up to the
  // read data register after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 5; stage++)
        read_client[stage] <= 3'b000;
      for (int stage = 0; stage < 4; stage++)
        read_macro[stage] <= 3'd0;
    end else begin
      read_client[0] <= {regen_req & ~regen_write, detector_req, estimator_req};
      read_macro[0]  <= proc_macro;
      for (int stage = 1; stage < 5; stage++)
        read_client[stage] <= read_client[stage - 1];
      for (int stage = 1; stage < 4; stage++)
        read_macro[stage] <= read_macro[stage - 1];
    end
  end

  assign estimator_valid = read_client[4][0];
  assign detector_valid  = read_client[4][1];
  assign regen_valid     = read_client[4][2];

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  // Each macro has its own port registers, placed in its channel, so that
  // the nets that reach several macros end at the channel mouths and never
  // cross a macro.
  for (genvar m = 0; m < 6; m++) begin : g_port
    logic        fill_select;
    logic        proc_select;
    logic        enable;
    logic        write;
    logic        read;
    logic        address_clk;
    logic        data_clk;
    logic [7:0]  address;
    logic [59:0] data;

    assign fill_select = fill_write & (fill_macro == 3'(m));
    assign proc_select = request & (proc_macro == 3'(m));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write  <= 1'b0;
        read   <= 1'b0;
      end else begin
        enable <= fill_select | proc_select;
        write  <= fill_select | (proc_select & request_write);
        read   <= ~fill_select & proc_select & ~request_write;
      end
    end

    acic_clock_gate u_address_gate (
      .clk       (clk),
      .enable    (fill_select | proc_select),
      .test_mode (test_mode),
      .gated_clk (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= fill_select ? {fill_carrier[1:0], fill_word} : {proc_carrier[1:0], request_word};
    end

    acic_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (fill_select | (proc_select & request_write)),
      .test_mode (test_mode),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= fill_select ? fill_data : regen_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  acic_sram_256x64 u_burst0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (g_port[0].enable),
    .write      (g_port[0].write),
    .read       (g_port[0].read),
    .address    (g_port[0].address),
    .write_data ({4'd0, g_port[0].data}),
    .read_data  (macro_rdata[0])
  );

  acic_sram_256x64 u_burst1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (g_port[1].enable),
    .write      (g_port[1].write),
    .read       (g_port[1].read),
    .address    (g_port[1].address),
    .write_data ({4'd0, g_port[1].data}),
    .read_data  (macro_rdata[1])
  );

  acic_sram_256x64 u_burst2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (g_port[2].enable),
    .write      (g_port[2].write),
    .read       (g_port[2].read),
    .address    (g_port[2].address),
    .write_data ({4'd0, g_port[2].data}),
    .read_data  (macro_rdata[2])
  );

  acic_sram_256x64 u_burst3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (g_port[3].enable),
    .write      (g_port[3].write),
    .read       (g_port[3].read),
    .address    (g_port[3].address),
    .write_data ({4'd0, g_port[3].data}),
    .read_data  (macro_rdata[3])
  );

  acic_sram_256x64 u_burst4 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (g_port[4].enable),
    .write      (g_port[4].write),
    .read       (g_port[4].read),
    .address    (g_port[4].address),
    .write_data ({4'd0, g_port[4].data}),
    .read_data  (macro_rdata[4])
  );

  acic_sram_256x64 u_burst5 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (g_port[5].enable),
    .write      (g_port[5].write),
    .read       (g_port[5].read),
    .address    (g_port[5].address),
    .write_data ({4'd0, g_port[5].data}),
    .read_data  (macro_rdata[5])
  );

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // Each channel's pair is selected into a register at its mouth. The final
  // select is registered east of the stack, because the wire from the three
  // mouths and the clients' arithmetic after it do not fit in one cycle.
  for (genvar k = 0; k < 3; k++) begin : g_pair
    logic pair_clk;

    acic_clock_gate u_pair_gate (
      .clk       (clk),
      .enable    ((|read_client[2]) & (read_macro[2][2:1] == 2'(k))),
      .test_mode (test_mode),
      .gated_clk (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_rdata[k] <= read_macro[2][0] ? macro_rdata[2 * k + 1][59:0] : macro_rdata[2 * k][59:0];
    end
  end

  logic rdata_clk;

  acic_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (|read_client[3]),
    .test_mode (test_mode),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    case (read_macro[3][2:1])
      2'd0:    mem_rdata <= pair_rdata[0];
      2'd1:    mem_rdata <= pair_rdata[1];
      default: mem_rdata <= pair_rdata[2];
    endcase
  end

endmodule
