// ===========================================================================
// acic_regfile.sv  Path metrics, branch energies and correlation terms
// ===========================================================================

module acic_regfile #(
    parameter int LANES = 4
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     test_mode,

    // Branch energies, two shift chains filled on alternate steps
    input  logic [1:0]               energy_shift,
    input  logic [15:0]              energy_in,

    // Correlation terms
    input  logic                     load_desired,
    input  logic                     load_interferer,
    input  logic [143:0]             term_in,
    input  logic                     term_advance,

    // Branch metric stage, two cycles ahead of the ACS
    input  logic [63:0]              lane_branch_phase,
    output logic [64*LANES-1:0]      lane_energy,
    output logic [72*LANES-1:0]      lane_desired,
    output logic [72*LANES-1:0]      lane_interferer,

    // Path metric schedule for the next cycle
    input  logic                     select_active,
    input  logic                     select_initial,
    input  logic                     select_bank,
    input  logic [16/LANES-1:0]      select_phase,

    // Path metrics
    input  logic [16*LANES-1:0]      lane_metric,
    output logic [64*LANES-1:0]      lane_previous
);

    localparam int PHASES = 16 / LANES;
    localparam int GROUPS = (LANES >= 4) ? LANES / 4 : 1;
    localparam int REACH  = (PHASES >= 4) ? 4 : PHASES;

    // -----------------------------------------------------------------------
    // Schedule functions
    // -----------------------------------------------------------------------

    // Slot q = phase * LANES + lane computes new state a0 + 2a1 + 4b0 + 8b1
    // with group g = a1 + 2b1 = q / 4 and sub-lane s = a0 + 2b0 = q mod 4.
    // Pass 2 reads the same slots, with its a2, a3 in place of b0, b1, its
    // pass-2 energies and terms stored at the pass-1 indices.
    function automatic int hypothesis(input int phase, input int lane, input int j);
        int q;
        int g;
        int s;
        q = phase * LANES + lane;
        g = q / 4;
        s = q % 4;
        return (s % 2) + 2 * (g % 2) + 4 * (j % 2) + 8 * (s / 2) + 16 * (g / 2) + 32 * (j / 2);
    endfunction

    function automatic int desired_slot(input int phase, input int lane, input int j);
        int h;
        h = hypothesis(phase, lane, j);
        return h % 8;
    endfunction

    function automatic int interferer_slot(input int phase, input int lane, input int j);
        int h;
        h = hypothesis(phase, lane, j);
        return h / 8;
    endfunction

    // Group read by port group h at reach index k
    function automatic int reach_group(input int h, input int k);
        return (LANES >= 4) ? k * (LANES / 4) + h : k;
    endfunction

    function automatic int group_of(input int lane);
        return (LANES >= 4) ? lane / 4 : 0;
    endfunction

    function automatic int reach_index(input int phase);
        return (LANES >= 4) ? phase : phase / 2;
    endfunction

    function automatic int predecessor(input int g, input int j);
        return (g % 2) + 4 * (g / 2) + 2 * (j % 2) + 8 * (j / 2);
    endfunction

    function automatic int write_phase(input int state);
        int g;
        int s;
        g = ((state >> 1) & 1) + 2 * ((state >> 3) & 1);
        s = (state & 1) + 2 * ((state >> 2) & 1);
        return (4 * g + s) / LANES;
    endfunction

    function automatic int write_lane(input int state);
        int g;
        int s;
        g = ((state >> 1) & 1) + 2 * ((state >> 3) & 1);
        s = (state & 1) + 2 * ((state >> 2) & 1);
        return (4 * g + s) % LANES;
    endfunction

    // -----------------------------------------------------------------------
    // Branch energies
    // -----------------------------------------------------------------------

    logic [1:0]             energy_clk;
    logic [1023:0]          energy;

    for (genvar c = 0; c < 2; c++) begin : g_energy
        acic_clock_gate u_gate (
            .clk       (clk),
            .enable    (energy_shift[c]),
            .test_mode (test_mode),
            .gated_clk (energy_clk[c])
        );

        always_ff @(posedge energy_clk[c]) begin
            energy[512*c +: 496]     <= energy[512*c+16 +: 496];
            energy[512*c+496 +: 16] <= energy_in;
        end
    end

    // Hypothesis h sits at step j of the Gray-code order of the branch unit,
    // with Gray bits 0..5 taken from hypothesis bits 3, 0, 1, 2, 4, 5, in
    // chain j mod 2 at position j / 2.
    function automatic logic [15:0] energy_of(input int h);
        int gray;
        int step;
        gray = ((h >> 3) & 1) | (((h >> 0) & 1) << 1) | (((h >> 1) & 1) << 2)
             | (((h >> 2) & 1) << 3) | (((h >> 4) & 1) << 4) | (((h >> 5) & 1) << 5);
        step = 0;
        for (int k = 5; k >= 0; k--)
            step = step | ((((step >> (k + 1)) & 1) ^ ((gray >> k) & 1)) << k);
        return energy[16 * (32 * (step % 2) + step / 2) +: 16];
    endfunction

    // -----------------------------------------------------------------------
    // Correlation terms, next and current symbol
    // -----------------------------------------------------------------------

    logic        desired_clk;
    logic        interferer_clk;
    logic        advance_clk;
    logic [143:0] next_desired;
    logic [143:0] next_interferer;
    logic [143:0] current_desired;
    logic [143:0] current_interferer;

    acic_clock_gate u_desired_gate (
        .clk       (clk),
        .enable    (load_desired),
        .test_mode (test_mode),
        .gated_clk (desired_clk)
    );

    acic_clock_gate u_interferer_gate (
        .clk       (clk),
        .enable    (load_interferer),
        .test_mode (test_mode),
        .gated_clk (interferer_clk)
    );

    acic_clock_gate u_advance_gate (
        .clk       (clk),
        .enable    (term_advance),
        .test_mode (test_mode),
        .gated_clk (advance_clk)
    );

    always_ff @(posedge desired_clk)
        next_desired <= term_in;

    always_ff @(posedge interferer_clk)
        next_interferer <= term_in;

    always_ff @(posedge advance_clk) begin
        current_desired    <= next_desired;
        current_interferer <= next_interferer;
    end

    // -----------------------------------------------------------------------
    // Branch stage operands
    // -----------------------------------------------------------------------

    // Sum j of a lane takes its operands under its own copy of the phase
    always_comb begin
        lane_energy     = '0;
        lane_desired    = '0;
        lane_interferer = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            for (int j = 0; j < 4; j++) begin
                for (int phase = 0; phase < PHASES; phase++) begin
                    lane_energy[64*lane+16*j +: 16] = lane_energy[64*lane+16*j +: 16]
                        | ({16{lane_branch_phase[PHASES*(4*lane + j) + phase]}} & energy_of(hypothesis(phase, lane, j)));
                    lane_desired[72*lane+18*j +: 18] = lane_desired[72*lane+18*j +: 18]
                        | ({18{lane_branch_phase[PHASES*(4*lane + j) + phase]}} & current_desired[18*desired_slot(phase, lane, j) +: 18]);
                    lane_interferer[72*lane+18*j +: 18] = lane_interferer[72*lane+18*j +: 18]
                        | ({18{lane_branch_phase[PHASES*(4*lane + j) + phase]}} & current_interferer[18*interferer_slot(phase, lane, j) +: 18]);
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Path metric write enables and read selects
    // -----------------------------------------------------------------------

    logic [31:0] write_next;
    logic [31:0] write_enable;

    always_comb begin
        for (int b = 0; b < 2; b++)
            for (int state = 0; state < 16; state++)
                write_next[16*b + state] = select_active
                                     & (select_bank != b[0])
                                     & select_phase[write_phase(state)];
    end

    // Port (h, j) selects bank b, reach index k, or the initial 8192. Each
    // lane has its own copy of its group's selects and read multiplexers,
    // which keeps the fanout inside the one-cycle loop low. The synthesis
    // script keeps the copies apart.
    logic [8*REACH*GROUPS-1:0] read_next;
    logic [4*GROUPS-1:0]       initial_next;

    always_comb begin
        for (int h = 0; h < GROUPS; h++) begin
            for (int j = 0; j < 4; j++) begin
                initial_next[4*h + j] = 1'b0;
                for (int b = 0; b < 2; b++)
                    read_next[REACH*(8*h + 2*j + b) +: REACH] = '0;
                for (int phase = 0; phase < PHASES; phase++) begin
                    if (select_phase[phase]) begin
                        if (select_initial)
                            initial_next[4*h + j] = select_active
                                & (predecessor(reach_group(h, reach_index(phase)), j) != 0);
                        else
                            read_next[REACH*(8*h + 2*j + select_bank) + reach_index(phase)] = select_active;
                    end
                end
            end
        end
    end

    logic [LANES-1:0][8*REACH-1:0] lane_read_select;
    logic [LANES-1:0][3:0]         lane_initial_select;

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_read_select[lane]    <= read_next[8*REACH*group_of(lane) +: 8*REACH];
            lane_initial_select[lane] <= initial_next[4*group_of(lane) +: 4];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_enable <= '0;
        else
            write_enable <= write_next;
    end

    // -----------------------------------------------------------------------
    // Path metric banks
    // -----------------------------------------------------------------------

    logic [511:0] bank;

    for (genvar b = 0; b < 2; b++) begin : g_bank
        for (genvar state = 0; state < 16; state++) begin : g_state
            logic metric_clk;

            acic_clock_gate u_gate (
                .clk       (clk),
                .enable    (write_enable[16*b + state]),
                .test_mode (test_mode),
                .gated_clk (metric_clk)
            );

            always_ff @(posedge metric_clk)
                bank[16*(16*b + state) +: 16] <= lane_metric[16*write_lane(state) +: 16];
        end
    end

    // -----------------------------------------------------------------------
    // Read ports
    // -----------------------------------------------------------------------

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            for (int j = 0; j < 4; j++) begin
                lane_previous[64*lane + 16*j +: 16] = {2'b0, lane_initial_select[lane][j], 13'b0};
                for (int b = 0; b < 2; b++)
                    for (int k = 0; k < REACH; k++)
                        lane_previous[64*lane + 16*j +: 16] = lane_previous[64*lane + 16*j +: 16]
                            | ({16{lane_read_select[lane][REACH*(2*j + b) + k]}}
                               & bank[16*(16*b + predecessor(reach_group(group_of(lane), k), j)) +: 16]);
            end
        end
    end

endmodule
