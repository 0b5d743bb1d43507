// ===========================================================================
// acic_branch.sv  Branch energies and per-symbol correlation terms
// ===========================================================================

module acic_branch #(
    parameter int LANES = 4
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          test_mode,

    input  logic          start,
    input  logic          pass,
    input  logic [71:0]   taps_i,
    input  logic [71:0]   taps_q,

    // Burst memory, read only
    output logic          mem_req,
    output logic [5:0]    mem_word,
    input  logic          mem_valid,
    input  logic [59:0]   mem_rdata,

    // Register file
    output logic [1:0]    energy_shift,
    output logic [15:0]   energy_out,
    output logic          load_desired,
    output logic          load_interferer,
    output logic [143:0]  term_out,
    output logic          terms_ready
);

    localparam int PHASES  = 16 / LANES;
    localparam int DOTS    = (3 * LANES + 7) / 8;
    localparam int CYCLES  = (6 + DOTS - 1) / DOTS;
    localparam int HALFWAY = (3 + DOTS - 1) / DOTS;
    localparam int SYMBOLS = 148;

    // -----------------------------------------------------------------------
    // Taps
    // -----------------------------------------------------------------------

    // Pass 2 places g(3), g(4) at taps 4 and 5 and zero at tap 3, so that its
    // energies and terms come out of the pass-1 datapath at the pass-1 indices
    // the lanes read.
    logic               taps_clk;
    logic               pass_q;
    logic [71:0]        tap_i;
    logic [71:0]        tap_q;
    logic [71:0]        tap_i_next;
    logic [71:0]        tap_q_next;

    acic_clock_gate u_taps_gate (
        .clk       (clk),
        .enable    (start),
        .test_mode (test_mode),
        .gated_clk (taps_clk)
    );

    always_comb begin
        tap_i_next = tap_i;
        tap_q_next = tap_q;
        if (start && pass) begin
            tap_i_next = {taps_i[59:36], 12'd0, taps_i[35:0]};
            tap_q_next = {taps_q[59:36], 12'd0, taps_q[35:0]};
        end else if (start) begin
            tap_i_next = taps_i;
            tap_q_next = taps_q;
        end
    end

    always_ff @(posedge taps_clk) begin
        tap_i <= tap_i_next;
        tap_q <= tap_q_next;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pass_q <= 1'b0;
        else if (start)
            pass_q <= pass;
    end

    // -----------------------------------------------------------------------
    // Energy sequence
    // -----------------------------------------------------------------------

    // Hypotheses are visited in Gray-code order, so that the expected sample
    // changes by one tap per step. Gray bits 0..5 stand for hypothesis bits
    // 3, 0, 1, 2, 4, 5. Six cycles first sum the taps into s(0), then step j
    // gives s(gray(j)), for j = 0..63 in pass 1 and j = 0, 2, .., 62 in pass
    // 2, where tap 3 is zero and odd steps would repeat even ones. Step j goes
    // to chain j mod 2 (both chains in pass 2) at position j / 2.
    function automatic int gray_tap(input int k);
        return (k == 0) ? 3 : (k <= 3) ? k - 1 : k;
    endfunction

    logic       energy_active;
    logic [6:0] energy_count;
    logic       energy_end;
    logic       energy_init;
    logic [5:0] step;
    logic [5:0] gray;
    logic [5:0] following;
    logic [2:0] flip;
    logic       symbols_go;

    assign energy_end  = pass_q ? (energy_count == 7'd37) : (energy_count == 7'd69);
    assign energy_init = (energy_count < 7'd6);
    assign step        = pass_q ? {energy_count[4:0] - 5'd6, 1'b0} : 6'(energy_count - 7'd6);
    assign gray        = step ^ (step >> 1);
    assign following   = step + (pass_q ? 6'd2 : 6'd1);

    always_comb begin
        flip = 3'd0;
        for (int k = 5; k >= 0; k--)
            if (following[k])
                flip = 3'(k);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            energy_active <= 1'b0;
            energy_count  <= 7'd0;
        end else if (start) begin
            energy_active <= 1'b1;
            energy_count  <= 7'd0;
        end else if (energy_active) begin
            energy_count <= energy_count + 7'd1;
            if (energy_end)
                energy_active <= 1'b0;
        end
    end

    assign symbols_go = energy_active & energy_end;

    // Expected sample, updated by one tap a cycle
    logic               sum_clk;
    logic signed [14:0] sum_i;
    logic signed [14:0] sum_q;
    logic signed [14:0] change_i;
    logic signed [14:0] change_q;

    always_comb begin
        logic [11:0] selected_i;
        logic [11:0] selected_q;
        selected_i = '0;
        selected_q = '0;
        for (int k = 0; k < 6; k++) begin
            if (energy_init ? (energy_count[2:0] == 3'(gray_tap(k))) : (flip == 3'(k))) begin
                selected_i = tap_i[12*gray_tap(k) +: 12];
                selected_q = tap_q[12*gray_tap(k) +: 12];
            end
        end
        if (energy_init) begin
            change_i = 15'($signed(selected_i));
            change_q = 15'($signed(selected_q));
        end else if (gray[flip]) begin
            change_i = 15'($signed(selected_i)) <<< 1;
            change_q = 15'($signed(selected_q)) <<< 1;
        end else begin
            change_i = -(15'($signed(selected_i)) <<< 1);
            change_q = -(15'($signed(selected_q)) <<< 1);
        end
    end

    acic_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (energy_active | start),
        .test_mode (test_mode),
        .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        if (start) begin
            sum_i <= '0;
            sum_q <= '0;
        end else begin
            sum_i <= sum_i + change_i;
            sum_q <= sum_q + change_q;
        end
    end

    // Magnitudes of the expected sample during each output step. A part of
    // 4096 or more saturates the energy on its own, so only 12 bits are
    // squared.
    logic        output_step;
    logic        magnitude_clk;
    logic        magnitude_valid;
    logic [1:0]  magnitude_chain;
    logic [14:0] absolute_i;
    logic [14:0] absolute_q;
    logic [11:0] magnitude_i;
    logic [11:0] magnitude_q;
    logic        magnitude_large;

    assign output_step = energy_active & ~energy_init;
    assign absolute_i  = sum_i[14] ? 15'(-sum_i) : 15'(sum_i);
    assign absolute_q  = sum_q[14] ? 15'(-sum_q) : 15'(sum_q);

    acic_clock_gate u_magnitude_gate (
        .clk       (clk),
        .enable    (output_step),
        .test_mode (test_mode),
        .gated_clk (magnitude_clk)
    );

    always_ff @(posedge magnitude_clk) begin
        magnitude_i     <= absolute_i[11:0];
        magnitude_q     <= absolute_q[11:0];
        magnitude_large <= (absolute_i[14:12] != 3'd0) | (absolute_q[14:12] != 3'd0);
    end

    // Squares
    logic        square_clk;
    logic        square_valid;
    logic [1:0]  square_chain;
    logic [23:0] square_i;
    logic [23:0] square_q;
    logic        square_large;

    acic_clock_gate u_square_gate (
        .clk       (clk),
        .enable    (magnitude_valid),
        .test_mode (test_mode),
        .gated_clk (square_clk)
    );

    always_ff @(posedge square_clk) begin
        square_i     <= magnitude_i * magnitude_i;
        square_q     <= magnitude_q * magnitude_q;
        square_large <= magnitude_large;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_valid <= 1'b0;
            magnitude_chain <= 2'b00;
            square_valid    <= 1'b0;
            square_chain    <= 2'b00;
        end else begin
            magnitude_valid <= output_step;
            magnitude_chain <= pass_q ? 2'b11 : {step[0], ~step[0]};
            square_valid    <= magnitude_valid;
            square_chain    <= magnitude_chain;
        end
    end

    // Quantized energy min(|s|^2 / 256, 65535), shifted into its chain
    logic [24:0] power;
    logic [15:0] energy_next;
    logic        energy_clk;

    assign power       = {1'b0, square_i} + {1'b0, square_q};
    assign energy_next = (square_large | power[24]) ? 16'hFFFF : power[23:8];

    acic_clock_gate u_energy_gate (
        .clk       (clk),
        .enable    (square_valid),
        .test_mode (test_mode),
        .gated_clk (energy_clk)
    );

    always_ff @(posedge energy_clk)
        energy_out <= energy_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            energy_shift <= 2'b00;
        else
            energy_shift <= square_valid ? square_chain : 2'b00;
    end

    // -----------------------------------------------------------------------
    // Symbol sequence
    // -----------------------------------------------------------------------

    // Symbol n takes PHASES cycles, with its products in cycles 0..CYCLES-1
    logic              symbol_active;
    logic [7:0]        symbol;
    logic [PHASES-1:0] cycle;
    logic [PHASES-1:0] cycle_next;
    logic [1:0]        sample_index;
    logic [1:0]        index_next;
    logic              symbol_last;
    logic              word_advance;
    logic              advance_ahead;

    assign symbol_last  = cycle[PHASES-1] & (symbol == 8'(SYMBOLS - 1));
    assign word_advance = symbols_go | (symbol_active & cycle[PHASES-1] & ~symbol_last & (sample_index == 2'd2));

    // The working register moves on in the next cycle
    assign advance_ahead = (energy_active & (pass_q ? (energy_count == 7'd36) : (energy_count == 7'd68)))
                         | (symbol_active & cycle[PHASES-2] & (sample_index == 2'd2));

    always_comb begin
        cycle_next = cycle;
        if (symbols_go)
            cycle_next = 1;
        else if (symbol_active && symbol_last)
            cycle_next = '0;
        else if (symbol_active)
            cycle_next = {cycle[PHASES-2:0], cycle[PHASES-1]};
    end

    always_comb begin
        index_next = sample_index;
        if (symbols_go)
            index_next = 2'd0;
        else if (symbol_active && cycle[PHASES-1])
            index_next = (sample_index == 2'd2) ? 2'd0 : sample_index + 2'd1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_active <= 1'b0;
            symbol        <= 8'd0;
            sample_index  <= 2'd0;
        end else begin
            sample_index <= index_next;
            if (symbols_go) begin
                symbol_active <= 1'b1;
                symbol        <= 8'd0;
            end else if (symbol_active) begin
                if (cycle[PHASES-1])
                    symbol <= symbol + 8'd1;
                if (symbol_last)
                    symbol_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cycle <= '0;
        else
            cycle <= cycle_next;
    end

    // -----------------------------------------------------------------------
    // Sample words
    // -----------------------------------------------------------------------

    // Word w + 1 is requested in the cycle in which word w moves to the
    // working register, so that any read latency up to 3 PHASES - 1 cycles
    // is hidden.
    logic        incoming_clk;
    logic        working_clk;
    logic [59:0] incoming;
    logic [59:0] working;
    logic [5:0]  next_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_req   <= 1'b0;
            mem_word  <= 6'd0;
            next_word <= 6'd0;
        end else if (start) begin
            mem_req   <= 1'b1;
            mem_word  <= 6'd0;
            next_word <= 6'd1;
        end else if (advance_ahead && next_word != 6'd50) begin
            mem_req   <= 1'b1;
            mem_word  <= next_word;
            next_word <= next_word + 6'd1;
        end else begin
            mem_req <= 1'b0;
        end
    end

    acic_clock_gate u_incoming_gate (
        .clk       (clk),
        .enable    (mem_valid),
        .test_mode (test_mode),
        .gated_clk (incoming_clk)
    );

    acic_clock_gate u_working_gate (
        .clk       (clk),
        .enable    (word_advance),
        .test_mode (test_mode),
        .gated_clk (working_clk)
    );

    always_ff @(posedge incoming_clk)
        incoming <= mem_rdata;

    always_ff @(posedge working_clk)
        working <= incoming;

    // The sample is selected from the working word and index of the next
    // cycle and registered, so that the multiplies start from flops. Each
    // dot takes its own copy to keep the fanout low, and the synthesis
    // script keeps the copies apart.
    logic                  sample_clk;
    logic [59:0]           working_next;
    logic [19:0]           sample_next;
    logic [DOTS-1:0][19:0] dot_sample;

    assign working_next = word_advance ? incoming : working;

    always_comb begin
        case (index_next)
            2'd1:    sample_next = working_next[39:20];
            2'd2:    sample_next = working_next[59:40];
            default: sample_next = working_next[19:0];
        endcase
    end

    acic_clock_gate u_sample_gate (
        .clk       (clk),
        .enable    (word_advance | (symbol_active & cycle[PHASES-1])),
        .test_mode (test_mode),
        .gated_clk (sample_clk)
    );

    always_ff @(posedge sample_clk)
        dot_sample <= {DOTS{sample_next}};

    // -----------------------------------------------------------------------
    // Products x(k) = rI tI(k) + rQ tQ(k)
    // -----------------------------------------------------------------------

    // Each dot's tap is selected by the cycle to come and registered, as
    // the sample is, so that the multiplies start from flops.
    logic                  dot_tap_clk;
    logic [DOTS-1:0][11:0] dot_tap_i;
    logic [DOTS-1:0][11:0] dot_tap_q;

    acic_clock_gate u_dot_tap_gate (
        .clk       (clk),
        .enable    (symbols_go | symbol_active),
        .test_mode (test_mode),
        .gated_clk (dot_tap_clk)
    );

    always_ff @(posedge dot_tap_clk) begin
        for (int u = 0; u < DOTS; u++) begin
            logic [11:0] selected_i;
            logic [11:0] selected_q;
            selected_i = '0;
            selected_q = '0;
            for (int c = 0; c < CYCLES; c++) begin
                if (c * DOTS + u < 6) begin
                    selected_i = selected_i | ({12{cycle_next[c]}} & tap_i_next[12*(c*DOTS+u) +: 12]);
                    selected_q = selected_q | ({12{cycle_next[c]}} & tap_q_next[12*(c*DOTS+u) +: 12]);
                end
            end
            dot_tap_i[u] <= selected_i;
            dot_tap_q[u] <= selected_q;
        end
    end

    // The two products of each dot are registered apart and added in the
    // next cycle, because a multiply and two additions exceed the period.
    logic                   parts_clk;
    logic [22*DOTS-1:0]     real_part;
    logic [22*DOTS-1:0]     imaginary_part;
    logic [CYCLES-1:0]      parts_cycle;
    logic [137:0]       product;

    acic_clock_gate u_parts_gate (
        .clk       (clk),
        .enable    (symbol_active),
        .test_mode (test_mode),
        .gated_clk (parts_clk)
    );

    always_ff @(posedge parts_clk) begin
        for (int u = 0; u < DOTS; u++) begin
            real_part[22*u +: 22]      <= 22'($signed(dot_sample[u][9:0]) * $signed(dot_tap_i[u]));
            imaginary_part[22*u +: 22] <= 22'($signed(dot_sample[u][19:10]) * $signed(dot_tap_q[u]));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            parts_cycle <= '0;
        else
            parts_cycle <= symbol_active ? cycle[CYCLES-1:0] : '0;
    end

    for (genvar c = 0; c < CYCLES; c++) begin : g_product
        logic product_clk;

        acic_clock_gate u_gate (
            .clk       (clk),
            .enable    (parts_cycle[c]),
            .test_mode (test_mode),
            .gated_clk (product_clk)
        );

        for (genvar u = 0; u < DOTS; u++) begin : g_dot
            if (c * DOTS + u < 6) begin : g_used
                always_ff @(posedge product_clk)
                    product[23*(c*DOTS+u) +: 23] <= 23'($signed(real_part[22*u +: 22]))
                                                  + 23'($signed(imaginary_part[22*u +: 22]));
            end
        end
    end

    // -----------------------------------------------------------------------
    // Terms floor(v(p) / 128), v(p) = sum of sym(bit k of p) x(k)
    // -----------------------------------------------------------------------

    // Desired terms follow two cycles after the product holding x(2), the
    // interferer terms two cycles after the one holding x(5).
    logic sums_desired;
    logic sums_interferer;
    logic side_desired;
    logic side_interferer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sums_desired    <= 1'b0;
            sums_interferer <= 1'b0;
            side_desired    <= 1'b0;
            side_interferer <= 1'b0;
        end else begin
            sums_desired    <= parts_cycle[HALFWAY-1];
            sums_interferer <= parts_cycle[CYCLES-1];
            side_desired    <= sums_desired;
            side_interferer <= sums_interferer;
        end
    end

    assign load_desired    = side_desired;
    assign load_interferer = side_interferer;

    // Sums v(0..3) of one side's three products, in carry-save form and
    // split at bit 7. The lower carry is added in the next cycle.
    logic             pair_clk;
    logic [3:0][16:0] upper;
    logic [3:0]       lower_carry;
    logic [3:0]       exact;

    acic_clock_gate u_pair_gate (
        .clk       (clk),
        .enable    (sums_desired | sums_interferer),
        .test_mode (test_mode),
        .gated_clk (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
        logic [23:0] x0;
        logic [23:0] x1;
        logic [23:0] x2;
        x0 = 24'($signed(sums_interferer ? product[69 +: 23] : product[0 +: 23]));
        x1 = 24'($signed(sums_interferer ? product[92 +: 23] : product[23 +: 23]));
        x2 = 24'($signed(sums_interferer ? product[115 +: 23] : product[46 +: 23]));
        for (int p = 0; p < 4; p++) begin
            logic [23:0] first;
            logic [23:0] second;
            logic [23:0] sum;
            logic [23:0] majority;
            logic [23:0] carry;
            logic [7:0]  lower;

            // -x = ~x + 1, with the first +1 in the free carry bit
            first    = p[0] ? ~x0 : x0;
            second   = p[1] ? ~x1 : x1;
            sum      = x2 ^ first ^ second;
            majority = (x2 & first) | (x2 & second) | (first & second);
            carry    = {majority[22:0], p[0]};
            lower    = 8'(sum[6:0]) + 8'(carry[6:0]) + 8'(p[1]);

            upper[p]       <= sum[23:7] + carry[23:7];
            lower_carry[p] <= lower[7];
            exact[p]       <= (lower[6:0] == 7'd0);
        end
    end

    // v(7 - p) = -v(p), so floor(v(7 - p) / 128) = ~floor(v(p) / 128) plus one
    // when the seven dropped bits of v(p) are zero.
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            logic [16:0] high;
            logic [17:0] term;
            high = upper[p] + 17'(lower_carry[p]);
            term = 18'($signed(high));
            term_out[18*p +: 18]     = term;
            term_out[18*(7-p) +: 18] = ~term + {17'd0, exact[p]};
        end
    end

    // Symbol 0 is complete one cycle after its interferer terms
    logic first_symbol;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_symbol <= 1'b0;
            terms_ready  <= 1'b0;
        end else begin
            if (symbols_go)
                first_symbol <= 1'b1;
            else if (side_interferer)
                first_symbol <= 1'b0;
            terms_ready <= side_interferer & first_symbol;
        end
    end

endmodule
