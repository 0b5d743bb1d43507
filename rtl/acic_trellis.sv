// ===========================================================================
// acic_trellis.sv  Trellis step control, survivors and reliability
// ===========================================================================

module acic_trellis #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_mode,

    input  logic                   start,
    input  logic                   pass,
    input  logic                   terms_ready,

    // Register file schedule
    output logic                   term_advance,
    output logic [63:0]            lane_branch_phase,
    output logic                   select_active,
    output logic                   select_initial,
    output logic                   select_bank,
    output logic [16/LANES-1:0]    select_phase,
    output logic [LANES-1:0]       drop_odd,
    output logic [LANES-1:0]       drop_even,

    // Lanes
    input  logic [16*LANES-1:0]    lane_metric,
    input  logic [2*LANES-1:0]     lane_decision,

    // Survivor writes
    output logic                   survivor_write,
    output logic [7:0]             survivor_address,
    output logic [31:0]            survivor_data,

    // Traceback hand-over
    output logic                   trace_start,
    output logic                   trace_pass,
    output logic [3:0]             final_state,
    output logic [7:0]             reliability_tail
);

    localparam int PHASES = 16 / LANES;
    localparam int GROUPS = (LANES >= 4) ? LANES / 4 : 1;
    localparam int WIDTH  = (LANES >= 4) ? 4 : LANES;
    localparam int LEVELS = $clog2(WIDTH);
    localparam int HALF   = PHASES / 2;
    localparam int LAG    = (PHASES >= 3) ? 1 : 2;
    localparam int LAST   = 147;

    // New state of slot q = phase * LANES + lane, as in the register file
    function automatic int new_state(input int phase, input int lane);
        int q;
        int g;
        int s;
        q = phase * LANES + lane;
        g = q / 4;
        s = q % 4;
        return (s % 2) + 2 * (g % 2) + 4 * (s / 2) + 8 * (g / 2);
    endfunction

    // -----------------------------------------------------------------------
    // Pass and branch-stage step counter
    // -----------------------------------------------------------------------

    logic              pass_q;
    logic              branch_active;
    logic [PHASES-1:0] branch_phase;
    logic [7:0]        branch_step;
    logic              branch_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pass_q <= 1'b0;
        else if (start)
            pass_q <= pass;
    end

    assign branch_last = branch_phase[PHASES-1] & (branch_step == LAST[7:0]);

    logic [PHASES-1:0] branch_phase_next;

    always_comb begin
        branch_phase_next = branch_phase;
        if (terms_ready)
            branch_phase_next = 1;
        else if (branch_active && branch_last)
            branch_phase_next = '0;
        else if (branch_active)
            branch_phase_next = {branch_phase[PHASES-2:0], branch_phase[PHASES-1]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            branch_active <= 1'b0;
            branch_step   <= 8'd0;
        end else if (terms_ready) begin
            branch_active <= 1'b1;
            branch_step   <= 8'd0;
        end else if (branch_active) begin
            if (branch_phase[PHASES-1])
                branch_step <= branch_step + 8'd1;
            if (branch_last)
                branch_active <= 1'b0;
        end
    end

    // Each lane's operand selects load about 200 inputs, so every lane gets
    // its own copy of the phase for each of its four branch sums, about 50
    // loads a copy. The synthesis script keeps the copies apart.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            branch_phase      <= '0;
            lane_branch_phase <= '0;
        end else begin
            branch_phase      <= branch_phase_next;
            lane_branch_phase <= {4*LANES{branch_phase_next}};
        end
    end

    assign term_advance = terms_ready | (branch_active & branch_phase[PHASES-1] & ~branch_last);

    // -----------------------------------------------------------------------
    // Difference stage, one cycle ahead of the ACS
    // -----------------------------------------------------------------------

    logic [7:0] select_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_active <= 1'b0;
            select_phase  <= '0;
            select_step   <= 8'd0;
        end else begin
            select_active <= branch_active;
            select_phase  <= branch_phase;
            select_step   <= branch_step;
        end
    end

    assign select_initial = (select_step == 8'd0);
    assign select_bank    = ~select_step[0];

    // Pass 2 keeps candidates x = b0 of each lane's sub-lane
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            drop_odd[lane]  = 1'b0;
            drop_even[lane] = 1'b0;
            for (int phase = 0; phase < PHASES; phase++) begin
                if (((phase * LANES + lane) % 4) / 2 == 0)
                    drop_odd[lane]  = drop_odd[lane]  | (pass_q & select_phase[phase]);
                else
                    drop_even[lane] = drop_even[lane] | (pass_q & select_phase[phase]);
            end
        end
    end

    // -----------------------------------------------------------------------
    // ACS stage
    // -----------------------------------------------------------------------

    logic              acs_active;
    logic [PHASES-1:0] acs_phase;
    logic [7:0]        acs_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acs_active <= 1'b0;
            acs_phase  <= '0;
            acs_step   <= 8'd0;
        end else begin
            acs_active <= select_active;
            acs_phase  <= select_phase;
            acs_step   <= select_step;
        end
    end

    // -----------------------------------------------------------------------
    // Decision assembly
    // -----------------------------------------------------------------------

    logic [31:0] decision;

    for (genvar phase = 0; phase < PHASES; phase++) begin : g_decision
        logic decision_clk;

        acic_clock_gate u_gate (
            .clk       (clk),
            .enable    (acs_active & acs_phase[phase]),
            .test_mode (test_mode),
            .gated_clk (decision_clk)
        );

        for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
            always_ff @(posedge decision_clk)
                decision[2*new_state(phase, lane) +: 2] <= lane_decision[2*lane +: 2];
        end
    end

    // -----------------------------------------------------------------------
    // Reliability
    // -----------------------------------------------------------------------

    function automatic logic take_second(
        input logic [15:0] first_value,
        input logic [3:0]  first_index,
        input logic [15:0] second_value,
        input logic [3:0]  second_index
    );
        logic [15:0] difference;
        difference = second_value - first_value;
        return difference[15] | ((second_value == first_value) & (second_index < first_index));
    endfunction

    // Lane results
    logic [16*LANES-1:0] result;
    logic [PHASES-1:0] result_phase;
    logic              result_valid;

    always_ff @(posedge clk)
        result <= lane_metric;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_phase <= '0;
        end else begin
            result_valid <= acs_active;
            result_phase <= acs_phase;
        end
    end

    // Least metric of each group of four lanes
    logic [15:0]       group_value [GROUPS];
    logic [3:0]        group_index [GROUPS];
    logic [16*GROUPS-1:0] group_value_q;
    logic [4*GROUPS-1:0]  group_index_q;
    logic [PHASES-1:0] group_phase;
    logic              group_valid;

    always_comb begin
        for (int h = 0; h < GROUPS; h++) begin
            logic [15:0] value [WIDTH];
            logic [3:0]  index [WIDTH];
            for (int k = 0; k < WIDTH; k++) begin
                value[k] = result[16*(h * WIDTH + k) +: 16];
                index[k] = '0;
                for (int phase = 0; phase < PHASES; phase++)
                    index[k] = index[k] | ({4{result_phase[phase]}} & 4'(new_state(phase, h * WIDTH + k)));
            end
            for (int level = 0; level < LEVELS; level++) begin
                for (int k = 0; k < WIDTH; k++) begin
                    if (k % (2 << level) == 0 && k + (1 << level) < WIDTH
                        && take_second(value[k], index[k], value[k+(1<<level)], index[k+(1<<level)])) begin
                        value[k] = value[k+(1<<level)];
                        index[k] = index[k+(1<<level)];
                    end
                end
            end
            group_value[h] = value[0];
            group_index[h] = index[0];
        end
    end

    always_ff @(posedge clk) begin
        for (int h = 0; h < GROUPS; h++) begin
            group_value_q[16*h +: 16] <= group_value[h];
            group_index_q[4*h +: 4]   <= group_index[h];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_valid <= 1'b0;
            group_phase <= '0;
        end else begin
            group_valid <= result_valid;
            group_phase <= result_phase;
        end
    end

    // Least metric of each class of the oldest state bit
    logic        class_first;
    logic        class_last;
    logic        class_high;
    logic [15:0] running_value;
    logic [3:0]  running_index;
    logic [15:0] merged_value;
    logic [3:0]  merged_index;
    logic [1:0][15:0] class_value;
    logic [1:0][3:0]  class_index;
    logic        class_done;

    always_comb begin
        class_first = 1'b0;
        class_last  = 1'b0;
        class_high  = 1'b0;
        for (int phase = 0; phase < PHASES; phase++) begin
            if (phase % HALF == 0)
                class_first = class_first | group_phase[phase];
            if (phase % HALF == HALF - 1)
                class_last = class_last | group_phase[phase];
            if (phase >= HALF)
                class_high = class_high | group_phase[phase];
        end
    end

    always_comb begin
        merged_value = group_value_q[15:0];
        merged_index = group_index_q[3:0];
        for (int h = 1; h < GROUPS; h++) begin
            if (take_second(merged_value, merged_index, group_value_q[16*h +: 16], group_index_q[4*h +: 4])) begin
                merged_value = group_value_q[16*h +: 16];
                merged_index = group_index_q[4*h +: 4];
            end
        end
        if (!class_first && take_second(merged_value, merged_index, running_value, running_index)) begin
            merged_value = running_value;
            merged_index = running_index;
        end
    end

    always_ff @(posedge clk) begin
        running_value <= merged_value;
        running_index <= merged_index;
    end

    logic [1:0] class_clk;

    for (genvar c = 0; c < 2; c++) begin : g_class
        acic_clock_gate u_gate (
            .clk       (clk),
            .enable    (group_valid & class_last & (class_high == c[0])),
            .test_mode (test_mode),
            .gated_clk (class_clk[c])
        );

        always_ff @(posedge class_clk[c]) begin
            class_value[c] <= merged_value;
            class_index[c] <= merged_index;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            class_done <= 1'b0;
        else
            class_done <= group_valid & class_last & class_high;
    end

    // Reliability of the oldest bit, min(|m0 - m1| / 64, 15)
    logic [15:0] spread;
    logic [16:0] magnitude;
    logic [3:0]  reliability_next;
    logic [3:0]  reliability;
    logic [3:0]  reliability_previous;
    logic        reliability_clk;

    assign spread    = class_value[0] - class_value[1];
    assign magnitude = spread[15] ? 17'd0 - {1'b1, spread} : {1'b0, spread};

    always_comb begin
        if (magnitude[16:6] >= 11'd15)
            reliability_next = 4'd15;
        else
            reliability_next = magnitude[9:6];
    end

    acic_clock_gate u_reliability_gate (
        .clk       (clk),
        .enable    (class_done),
        .test_mode (test_mode),
        .gated_clk (reliability_clk)
    );

    always_ff @(posedge reliability_clk) begin
        reliability          <= reliability_next;
        reliability_previous <= reliability;
    end

    // -----------------------------------------------------------------------
    // Survivor word of each step
    // -----------------------------------------------------------------------

    // Word n holds the decisions of step n and, in pass 2, the reliability of
    // step n - LAG, the newest one finished when the word is written.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            survivor_write   <= 1'b0;
            survivor_address <= 8'd0;
        end else begin
            survivor_write   <= acs_active & acs_phase[PHASES-1];
            survivor_address <= acs_step;
        end
    end

    always_comb begin
        survivor_data = '0;
        if (pass_q) begin
            for (int state = 0; state < 16; state++)
                survivor_data[state] = decision[2*state+1];
            survivor_data[19:16] = reliability;
        end else begin
            for (int state = 0; state < 16; state++)
                survivor_data[2*state +: 2] = decision[2*state +: 2];
        end
    end

    // -----------------------------------------------------------------------
    // Traceback hand-over
    // -----------------------------------------------------------------------

    // The last reliability is registered three cycles after the last ACS
    logic [3:0] finish;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            finish <= '0;
        else
            finish <= {finish[2:0], acs_active & acs_phase[PHASES-1] & (acs_step == LAST[7:0])};
    end

    assign trace_start = finish[3];
    assign trace_pass  = pass_q;

    always_comb begin
        logic [15:0] difference;
        difference  = class_value[1] - class_value[0];
        final_state = difference[15] ? class_index[1] : class_index[0];
    end

    assign reliability_tail = (LAG == 1) ? {4'd0, reliability} : {reliability_previous, reliability};

endmodule
