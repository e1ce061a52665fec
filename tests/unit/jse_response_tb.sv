// Unit testbench of the response queue and its register slice

`timescale 1ns/1ps

module jse_response_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        push = 1'b0;
    logic [31:0] push_data = '0;
    logic        has_space;
    logic        out_valid;
    logic        out_ready = 1'b0;
    logic [31:0] out_data;

    jse_response_fifo dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (push),
        .push_data (push_data),
        .has_space (has_space),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (out_data)
    );

    always #5 clk = ~clk;

    // Words in the first phase, with no gaps and no stalls, and in all
    localparam int FULL_RATE_WORDS = 1000;
    localparam int WORDS = 200000;

    // Cycles from a push into the empty queue until its word is on the pins
    localparam int FIRST_WORD_CYCLES = 2;

    int errors = 0;
    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        #50_000_000;
        $display("BENCH FAIL watchdog");
        $fatal(1);
    end

    function automatic void error(input string text);
        errors++;
        if (errors <= 10) begin
            $display("ERROR cycle %0d: %s", cycle, text);
        end
    endfunction

    // Each word carries its index in bits 19:0 and random upper bits
    function automatic logic [31:0] make_word(input int index);
        logic [11:0] upper;
        upper = 12'($urandom());
        return {upper, index[19:0]};
    endfunction

    // Modes, drawn afresh every 200 cycles after the first phase
    typedef enum int {
        READY_ALWAYS,
        READY_RANDOM,
        READY_ALTERNATE,
        READY_RUNS
    } ready_mode_t;

    bit          full_rate_phase = 1'b1;
    int          gap_percent = 0;
    ready_mode_t ready_mode = READY_ALWAYS;
    int          stall_percent = 0;
    int          run_left = 0;
    bit          draining = 1'b0;

    always @(negedge clk) begin
        if (!full_rate_phase && !draining && cycle % 200 == 0) begin
            case ($urandom_range(4))
                0:       gap_percent = 0;
                1:       gap_percent = 20;
                2:       gap_percent = 50;
                3:       gap_percent = 80;
                default: gap_percent = 95;
            endcase
            ready_mode = ready_mode_t'($urandom_range(3));
            case ($urandom_range(3))
                0:       stall_percent = 10;
                1:       stall_percent = 50;
                2:       stall_percent = 80;
                default: stall_percent = 95;
            endcase
        end
    end

    // Sender with random gaps, only when the queue has space
    int          pushed = 0;
    logic [31:0] expected [$];

    always @(negedge clk) begin
        push <= 1'b0;
        if (rst_n && pushed < WORDS && has_space && !(gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
            if (!full_rate_phase || pushed < FULL_RATE_WORDS) begin
                push <= 1'b1;
                push_data <= make_word(pushed);
                pushed <= pushed + 1;
            end
        end
    end

    always @(posedge clk) begin
        if (push) begin
            expected.push_back(push_data);
        end
    end

    // Receiver with stalls. Ready changes at the falling edge, so it rises
    // and falls in every position relative to transfers.
    always @(negedge clk) begin
        if (!rst_n) begin
            out_ready <= 1'b0;
        end else if (full_rate_phase || draining) begin
            out_ready <= 1'b1;
        end else begin
            case (ready_mode)
                READY_ALWAYS: begin
                    out_ready <= 1'b1;
                end
                READY_RANDOM: begin
                    out_ready <= ($urandom_range(99) >= stall_percent);
                end
                READY_ALTERNATE: begin
                    out_ready <= ~out_ready;
                end
                default: begin
                    if (run_left == 0) begin
                        out_ready <= ~out_ready;
                        run_left <= $urandom_range(30);
                    end else begin
                        run_left <= run_left - 1;
                    end
                end
            endcase
        end
    end

    // Checks at the rising edge, on the values of the cycle that ends there
    int          received = 0;
    int          stalled_cycles = 0;
    int          taken_as_ready_rose = 0;
    int          stalled_as_ready_fell = 0;
    bit          last_valid = 1'b0;
    bit          last_ready = 1'b0;
    bit          last_transfer = 1'b0;
    logic [31:0] last_data = '0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (last_valid && !last_ready) begin
                if (out_valid !== 1'b1) begin
                    error("host_out_valid dropped without a transfer");
                end else if (out_data !== last_data) begin
                    error($sformatf("host_out_data changed from %h to %h while stalled", last_data, out_data));
                end
            end
            if (out_valid === 1'b1 && $isunknown(out_data)) begin
                error("host_out_data unknown while valid");
            end

            if (out_valid && out_ready) begin
                check_word(out_data);
                received <= received + 1;
                if (last_valid && !last_ready) begin
                    taken_as_ready_rose <= taken_as_ready_rose + 1;
                end
            end
            if (out_valid && !out_ready) begin
                stalled_cycles <= stalled_cycles + 1;
                if (last_transfer) begin
                    stalled_as_ready_fell <= stalled_as_ready_fell + 1;
                end
            end
        end
        last_valid <= rst_n && out_valid;
        last_ready <= out_ready;
        last_transfer <= rst_n && out_valid && out_ready;
        last_data <= out_data;
    end

    // A word that is not the oldest expected one is reported as lost words
    // when it is found further on, and as repeated or corrupt otherwise.
    function automatic void check_word(input logic [31:0] word);
        int position;
        if (expected.size() == 0) begin
            error($sformatf("word %h arrived with none expected", word));
            return;
        end
        if (word === expected[0]) begin
            void'(expected.pop_front());
            return;
        end
        position = -1;
        for (int index = 1; index < expected.size() && index < 32; index++) begin
            if (word === expected[index] && position < 0) begin
                position = index;
            end
        end
        if (position > 0) begin
            error($sformatf("word %0d arrived, expected word %0d: %0d words lost", word[19:0], expected[0][19:0], position));
            repeat (position + 1) void'(expected.pop_front());
        end else begin
            error($sformatf("word %h arrived, expected %h: repeated or corrupt", word, expected[0]));
        end
    endfunction

    // First push and its word on the pins
    int first_push_cycle = -1;
    int first_valid_cycle = -1;

    always @(posedge clk) begin
        if (push && first_push_cycle < 0) begin
            first_push_cycle <= cycle;
        end
        if (rst_n && out_valid === 1'b1 && first_valid_cycle < 0) begin
            first_valid_cycle <= cycle;
        end
    end

    initial begin
        int start_cycle;
        int waited;

        repeat (5) @(negedge clk);
        rst_n = 1'b1;

        // Back-to-back words with ready held high must leave at one a cycle
        wait (received == 1);
        start_cycle = cycle;
        wait (received == FULL_RATE_WORDS);
        $display("first word on the pins %0d cycles after its push", first_valid_cycle - first_push_cycle);
        $display("%0d words at full rate in %0d cycles", FULL_RATE_WORDS - 1, cycle - start_cycle);
        if (first_valid_cycle - first_push_cycle > FIRST_WORD_CYCLES) begin
            error($sformatf("first word took %0d cycles, more than %0d", first_valid_cycle - first_push_cycle,
                            FIRST_WORD_CYCLES));
        end
        if (cycle - start_cycle != FULL_RATE_WORDS - 1) begin
            error("words did not leave at one a cycle");
        end
        @(negedge clk);
        full_rate_phase = 1'b0;

        // Random gaps and stalls, then a drain with ready high
        wait (pushed == WORDS);
        @(negedge clk);
        draining = 1'b1;
        waited = 0;
        while (expected.size() != 0 && waited < 1000) begin
            @(negedge clk);
            waited++;
        end
        if (expected.size() != 0) begin
            error($sformatf("%0d words never arrived", expected.size()));
        end
        repeat (20) @(negedge clk);

        $display("%0d words received, %0d stalled cycles", received, stalled_cycles);
        $display("%0d words taken as ready rose, %0d stalls as ready fell after a transfer",
                 taken_as_ready_rose, stalled_as_ready_fell);
        if (taken_as_ready_rose < 1000 || stalled_as_ready_fell < 1000) begin
            error("too few transfers where ready changed");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
