// ===========================================================================
// acic_regen.sv  Interferer regeneration and subtraction
// ===========================================================================

module acic_regen (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         start,
    input  logic [35:0]  taps_i,
    input  logic [35:0]  taps_q,
    input  logic [147:0] interferer_bits,
    output logic         mem_req,
    output logic         mem_write,
    output logic [5:0]   mem_word,
    output logic [59:0]  mem_wdata,
    input  logic         mem_valid,
    input  logic [59:0]  mem_rdata,
    output logic         done
);

    localparam logic [5:0] LAST_WORD = 6'd49;

    // h0 + sym(b1) h1 + sym(b2) h2 for pattern b1 + 2 b2, saturated to 11
    // bits. A level beyond that range saturates every sample in the same
    // direction, so the clamp changes no result and narrows the subtractors.
    function automatic logic [10:0] level(input logic [35:0] taps, input logic [1:0] pattern);
        logic [11:0]        second;
        logic [11:0]        third;
        logic signed [13:0] sum;
        second = taps[23:12] ^ {12{pattern[0]}};
        third  = taps[35:24] ^ {12{pattern[1]}};
        sum    = $signed(14'($signed(taps[11:0])) + 14'($signed(second)) + 14'($signed(third))
               + 14'(pattern[0]) + 14'(pattern[1]));
        if (sum > 14'sd1023)
            level = 11'h3FF;
        else if (sum < -14'sd1024)
            level = 11'h400;
        else
            level = sum[10:0];
    endfunction

    // Sample plus or minus a level, saturated to 10 bits
    function automatic logic [9:0] cleaned(input logic [9:0] sample, input logic [10:0] value,
                                           input logic add);
        logic [11:0]        operand;
        logic signed [11:0] sum;
        operand = 12'($signed(add ? value : ~value));
        sum     = $signed(12'($signed(sample)) + operand + 12'(!add));
        if (sum > 12'sd511)
            cleaned = 10'h1FF;
        else if (sum < -12'sd512)
            cleaned = 10'h200;
        else
            cleaned = sum[9:0];
    endfunction

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------

    logic       setup_active;
    logic       stream_active;
    logic       read_word_clk;
    logic       write_word_clk;
    logic [1:0] setup_count;
    logic       write_turn;
    logic       write_pending;
    logic       write_due;
    logic       reads_left;
    logic [5:0] read_word;
    logic [5:0] write_word;
    logic       issue_write;
    logic       issue_read;

    assign write_due   = mem_valid | write_pending;
    assign issue_write = stream_active & write_turn & write_due;
    assign issue_read  = stream_active & ~write_turn & reads_left;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup_active  <= 1'b0;
            stream_active <= 1'b0;
            write_turn    <= 1'b0;
            write_pending <= 1'b0;
            reads_left    <= 1'b0;
            done          <= 1'b0;
        end else begin
            done <= mem_req & mem_write & (mem_word == LAST_WORD);
            if (start) begin
                setup_active  <= 1'b1;
                stream_active <= 1'b0;
                write_turn    <= 1'b0;
                write_pending <= 1'b0;
                reads_left    <= 1'b1;
            end else begin
                if (setup_active && setup_count == 2'd3) begin
                    setup_active  <= 1'b0;
                    stream_active <= 1'b1;
                end
                if (stream_active)
                    write_turn <= ~write_turn;
                if (issue_write)
                    write_pending <= 1'b0;
                else if (mem_valid)
                    write_pending <= 1'b1;
                if (issue_read && read_word == LAST_WORD)
                    reads_left <= 1'b0;
                if (mem_req && mem_write && mem_word == LAST_WORD)
                    stream_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            setup_count <= '0;
        else if (start)
            setup_count <= '0;
        else if (setup_active)
            setup_count <= setup_count + 2'd1;
    end

    acic_clock_gate u_read_word_gate (
        .clk       (clk),
        .enable    (start | issue_read),
        .test_mode (test_mode),
        .gated_clk (read_word_clk)
    );

    always_ff @(posedge read_word_clk or negedge rst_n) begin
        if (!rst_n)
            read_word <= '0;
        else
            read_word <= start ? 6'd0 : read_word + 6'd1;
    end

    acic_clock_gate u_write_word_gate (
        .clk       (clk),
        .enable    (start | issue_write),
        .test_mode (test_mode),
        .gated_clk (write_word_clk)
    );

    always_ff @(posedge write_word_clk or negedge rst_n) begin
        if (!rst_n)
            write_word <= '0;
        else
            write_word <= start ? 6'd0 : write_word + 6'd1;
    end

    // -----------------------------------------------------------------------
    // Requests
    // -----------------------------------------------------------------------

    // Reads and writes take alternate cycles. A word read lands in mem_wdata
    // and is written back at the next write turn. At a read latency of five
    // cycles the port registers take it on the same edge that loads the
    // following word into mem_wdata.
    logic request_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_req   <= 1'b0;
            mem_write <= 1'b0;
        end else begin
            mem_req   <= issue_read | issue_write;
            mem_write <= issue_write;
        end
    end

    acic_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (issue_read | issue_write),
        .test_mode (test_mode),
        .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n)
            mem_word <= '0;
        else
            mem_word <= issue_write ? write_word : read_word;
    end

    // -----------------------------------------------------------------------
    // Levels
    // -----------------------------------------------------------------------

    logic        level_clk;
    logic [10:0] level_i [4];
    logic [10:0] level_q [4];

    acic_clock_gate u_level_gate (
        .clk       (clk),
        .enable    (setup_active),
        .test_mode (test_mode),
        .gated_clk (level_clk)
    );

    always_ff @(posedge level_clk) begin
        level_i[3] <= level(taps_i, setup_count);
        level_q[3] <= level(taps_q, setup_count);
        for (int entry = 0; entry < 3; entry++) begin
            level_i[entry] <= level_i[entry + 1];
            level_q[entry] <= level_q[entry + 1];
        end
    end

    // -----------------------------------------------------------------------
    // Interferer bits
    // -----------------------------------------------------------------------

    // Sign and level of each sample of the next word to return. With i(n)
    // set the rebuilt sample is -v(~b1, ~b2), so four levels serve all eight
    // bit patterns.
    logic         bits_clk;
    logic [5:0]   bits_word;
    logic [2:0]   next_bits;
    logic [149:0] padded_bits;
    logic [2:0]   current_bits;
    logic [4:0]   window_next;
    logic [2:0]   sample_add;
    logic [1:0]   sample_pattern [3];
    logic         last_word;

    assign padded_bits = {2'b00, interferer_bits};
    assign sample_add  = current_bits;

    always_comb begin
        next_bits = '0;
        for (int word = 0; word < 50; word++)
            if (bits_word == 6'(word))
                next_bits = padded_bits[3 * word +: 3];
    end

    assign window_next = start ? {interferer_bits[2:0], 2'b00} : {next_bits, current_bits[2:1]};

    acic_clock_gate u_bits_gate (
        .clk       (clk),
        .enable    (start | mem_valid),
        .test_mode (test_mode),
        .gated_clk (bits_clk)
    );

    // The level selects are registered, as each drives 22 multiplexers
    always_ff @(posedge bits_clk or negedge rst_n) begin
        if (!rst_n) begin
            bits_word    <= '0;
            current_bits <= '0;
            last_word    <= 1'b0;
            for (int position = 0; position < 3; position++)
                sample_pattern[position] <= '0;
        end else begin
            bits_word    <= start ? 6'd1 : bits_word + 6'd1;
            current_bits <= window_next[4:2];
            last_word    <= !start && bits_word == LAST_WORD;
            for (int position = 0; position < 3; position++)
                sample_pattern[position] <= {window_next[position], window_next[position + 1]}
                                          ^ {2{window_next[position + 2]}};
        end
    end

    // -----------------------------------------------------------------------
    // Subtraction
    // -----------------------------------------------------------------------

    logic        data_clk;
    logic [59:0] clean_word;

    always_comb begin
        for (int position = 0; position < 3; position++) begin
            // samples 148 and 149 go back unchanged
            if (last_word && position > 0) begin
                clean_word[20 * position +: 20] = mem_rdata[20 * position +: 20];
            end else begin
                clean_word[20 * position +: 10]      = cleaned(mem_rdata[20 * position +: 10],
                                                               level_i[sample_pattern[position]],
                                                               sample_add[position]);
                clean_word[20 * position + 10 +: 10] = cleaned(mem_rdata[20 * position + 10 +: 10],
                                                               level_q[sample_pattern[position]],
                                                               sample_add[position]);
            end
        end
    end

    acic_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (mem_valid),
        .test_mode (test_mode),
        .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk)
        mem_wdata <= clean_word;

endmodule
