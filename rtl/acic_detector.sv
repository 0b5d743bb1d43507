// ===========================================================================
// acic_detector.sv  Trellis detector, traceback and output stream
// ===========================================================================

module acic_detector #(
    parameter int LANES = 4
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          test_mode,

    input  logic          start,
    input  logic          pass,
    input  logic [71:0]   taps_i,
    input  logic [71:0]   taps_q,
    input  logic [3:0]    carrier,
    input  logic [2:0]    timeslot,
    input  logic [3:0]    matrix_set,
    input  logic          detected,

    output logic          mem_req,
    output logic [5:0]    mem_word,
    input  logic          mem_valid,
    input  logic [59:0]   mem_rdata,

    output logic          done,
    output logic [147:0]  interferer_bits,

    output logic [31:0]   m_axis_tdata,
    output logic [7:0]    m_axis_tuser,
    output logic          m_axis_tlast,
    output logic          m_axis_tvalid,
    input  logic          m_axis_tready
);

    localparam int PHASES = 16 / LANES;

    // -----------------------------------------------------------------------
    // Branch unit
    // -----------------------------------------------------------------------

    logic [1:0]   energy_shift;
    logic [15:0]  energy;
    logic         load_desired;
    logic         load_interferer;
    logic [143:0] terms;
    logic         terms_ready;

    acic_branch #(
        .LANES (LANES)
    ) u_branch (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .start           (start),
        .pass            (pass),
        .taps_i          (taps_i),
        .taps_q          (taps_q),
        .mem_req         (mem_req),
        .mem_word        (mem_word),
        .mem_valid       (mem_valid),
        .mem_rdata       (mem_rdata),
        .energy_shift    (energy_shift),
        .energy_out      (energy),
        .load_desired    (load_desired),
        .load_interferer (load_interferer),
        .term_out        (terms),
        .terms_ready     (terms_ready)
    );

    // -----------------------------------------------------------------------
    // Trellis control
    // -----------------------------------------------------------------------

    logic                term_advance;
    logic [63:0]         lane_branch_phase;
    logic                select_active;
    logic                select_initial;
    logic                select_bank;
    logic [PHASES-1:0]   select_phase;
    logic [LANES-1:0]    drop_odd;
    logic [LANES-1:0]    drop_even;
    logic [16*LANES-1:0] lane_metric;
    logic [2*LANES-1:0]  lane_decision;
    logic                trellis_write;
    logic [7:0]          trellis_address;
    logic [31:0]         trellis_data;
    logic                trace_start;
    logic                trace_pass;
    logic [3:0]          final_state;
    logic [7:0]          reliability_tail;

    acic_trellis #(
        .LANES (LANES)
    ) u_trellis (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .start            (start),
        .pass             (pass),
        .terms_ready      (terms_ready),
        .term_advance     (term_advance),
        .lane_branch_phase (lane_branch_phase),
        .select_active    (select_active),
        .select_initial   (select_initial),
        .select_bank      (select_bank),
        .select_phase     (select_phase),
        .drop_odd         (drop_odd),
        .drop_even        (drop_even),
        .lane_metric      (lane_metric),
        .lane_decision    (lane_decision),
        .survivor_write   (trellis_write),
        .survivor_address (trellis_address),
        .survivor_data    (trellis_data),
        .trace_start      (trace_start),
        .trace_pass       (trace_pass),
        .final_state      (final_state),
        .reliability_tail (reliability_tail)
    );

    // -----------------------------------------------------------------------
    // Register file and lanes
    // -----------------------------------------------------------------------

    logic [64*LANES-1:0] lane_energy;
    logic [72*LANES-1:0] lane_desired;
    logic [72*LANES-1:0] lane_interferer;
    logic [64*LANES-1:0] lane_previous;

    acic_regfile #(
        .LANES (LANES)
    ) u_regfile (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .energy_shift    (energy_shift),
        .energy_in       (energy),
        .load_desired    (load_desired),
        .load_interferer (load_interferer),
        .term_in         (terms),
        .term_advance    (term_advance),
        .lane_branch_phase (lane_branch_phase),
        .lane_energy     (lane_energy),
        .lane_desired    (lane_desired),
        .lane_interferer (lane_interferer),
        .select_active   (select_active),
        .select_initial  (select_initial),
        .select_bank     (select_bank),
        .select_phase    (select_phase),
        .lane_metric     (lane_metric),
        .lane_previous   (lane_previous)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        acic_acs_lane u_lane (
            .clk             (clk),
            .energy          (lane_energy[64*lane +: 64]),
            .term_desired    (lane_desired[72*lane +: 72]),
            .term_interferer (lane_interferer[72*lane +: 72]),
            .drop_odd        (drop_odd[lane]),
            .drop_even       (drop_even[lane]),
            .path_metric     (lane_previous[64*lane +: 64]),
            .metric          (lane_metric[16*lane +: 16]),
            .decision        (lane_decision[2*lane +: 2])
        );
    end

    // -----------------------------------------------------------------------
    // Traceback
    // -----------------------------------------------------------------------

    logic        trace_request;
    logic        trace_write;
    logic [7:0]  trace_address;
    logic [31:0] trace_data;
    logic [31:0] survivor_rdata;
    logic        output_idle;
    logic        output_ready;
    logic [10:0] reliability_sum;

    acic_traceback #(
        .LANES (LANES)
    ) u_traceback (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .start            (trace_start),
        .pass             (trace_pass),
        .final_state      (final_state),
        .reliability_tail (reliability_tail),
        .output_idle      (output_idle),
        .survivor_request (trace_request),
        .survivor_write   (trace_write),
        .survivor_address (trace_address),
        .survivor_data    (trace_data),
        .survivor_rdata   (survivor_rdata),
        .interferer_bits  (interferer_bits),
        .reliability_sum  (reliability_sum),
        .done             (done),
        .output_ready     (output_ready)
    );

    // -----------------------------------------------------------------------
    // Output stream
    // -----------------------------------------------------------------------

    logic       stream_request;
    logic [7:0] stream_address;
    logic       stream_grant;

    acic_stream_out u_stream_out (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .capture         (start & pass),
        .carrier         (carrier),
        .timeslot        (timeslot),
        .matrix_set      (matrix_set),
        .detected        (detected),
        .load            (output_ready),
        .reliability_sum (reliability_sum),
        .idle            (output_idle),
        .read_request    (stream_request),
        .read_address    (stream_address),
        .read_grant      (stream_grant),
        .read_data       (survivor_rdata),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tuser    (m_axis_tuser),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready)
    );

    // -----------------------------------------------------------------------
    // Survivor memory
    // -----------------------------------------------------------------------

    // Trellis writes and the traceback never overlap. The output stream reads
    // in the cycles that neither uses.
    logic        survivor_enable;
    logic        survivor_write;
    logic [7:0]  survivor_address;
    logic [31:0] survivor_wdata;

    assign stream_grant = stream_request & ~trellis_write & ~trace_request;

    always_comb begin
        survivor_enable  = trellis_write | trace_request | stream_request;
        survivor_write   = trellis_write | (trace_request & trace_write);
        survivor_address = stream_address;
        survivor_wdata   = trace_data;
        if (trellis_write) begin
            survivor_address = trellis_address;
            survivor_wdata   = trellis_data;
        end else if (trace_request) begin
            survivor_address = trace_address;
        end
    end

    acic_sram_256x32 u_surv (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (survivor_enable),
        .write      (survivor_write),
        .address    (survivor_address),
        .write_data (survivor_wdata),
        .read_data  (survivor_rdata)
    );

endmodule
