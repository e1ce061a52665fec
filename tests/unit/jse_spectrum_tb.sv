// Unit testbench of the spectrum engine against the reference model's powers
`timescale 1ns / 1ps

module jse_spectrum_tb;

    localparam int STREAM_SAMPLES = 24320;
    localparam int SEGMENTS = 94;
    localparam int SEGMENT_LIMIT = 3000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    logic        restart = 1'b0;
    logic        band_event = 1'b0;
    logic        sample_valid = 1'b0;
    logic [15:0] sample = '0;
    logic        settled = 1'b1;
    logic [15:0] welch_count = 16'd1;
    logic        welch_start = 1'b0;
    logic        welch_stop = 1'b0;
    logic        welch_clear = 1'b0;
    logic        welch_armed;
    logic        welch_running;
    logic        welch_done;
    logic        welch_aborted;
    logic        welch_clearing;
    logic [15:0] segments_done;
    logic [31:0] welch_first;
    logic [15:0] segment_cycles_max;
    logic        init_done;
    logic        read_req = 1'b0;
    logic [7:0]  read_addr = '0;
    logic        read_valid;
    logic [31:0] read_data;

    jse_spectrum dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .restart            (restart),
        .band_event         (band_event),
        .sample_valid       (sample_valid),
        .sample             (sample),
        .settled            (settled),
        .welch_count        (welch_count),
        .welch_start        (welch_start),
        .welch_stop         (welch_stop),
        .welch_clear        (welch_clear),
        .welch_armed        (welch_armed),
        .welch_running      (welch_running),
        .welch_done         (welch_done),
        .welch_aborted      (welch_aborted),
        .welch_clearing     (welch_clearing),
        .segments_done      (segments_done),
        .welch_first        (welch_first),
        .segment_cycles_max (segment_cycles_max),
        .init_done          (init_done),
        .read_req           (read_req),
        .read_addr          (read_addr),
        .read_valid         (read_valid),
        .read_data          (read_data)
    );

    logic [15:0] stream_memory [STREAM_SAMPLES];
    logic [31:0] power_memory [SEGMENTS * 256];
    logic [31:0] accumulator [256];
    int errors = 0;
    int bins_checked = 0;
    int sample_index = 0;
    bit feeding = 1'b0;

    // Sample source, one sample every 16 to 24 cycles
    // Past its end the stream starts again from its first sample, for the
    // checks that compare no sums with the model.
    initial begin
        int gap;
        wait (feeding);
        forever begin
            @(posedge clk);
            sample_valid <= 1'b1;
            sample <= stream_memory[sample_index % STREAM_SAMPLES];
            sample_index++;
            @(posedge clk);
            sample_valid <= 1'b0;
            gap = 14 + $urandom_range(0, 8);
            repeat (gap) @(posedge clk);
        end
    end

    typedef enum {START, CLEAR, BAND_EVENT, RESTART} command_t;

    task automatic pulse(input command_t command);
        @(posedge clk);
        welch_start <= command == START;
        welch_clear <= command == CLEAR;
        band_event <= command == BAND_EVENT;
        @(posedge clk);
        welch_start <= 1'b0;
        welch_clear <= 1'b0;
        band_event <= 1'b0;
    endtask

    task automatic read_bin(input int address, output logic [31:0] value);
        int waited;
        @(posedge clk);
        read_req <= 1'b1;
        read_addr <= 8'(address);
        @(posedge clk);
        read_req <= 1'b0;
        waited = 0;
        while (!read_valid) begin
            @(posedge clk);
            waited++;
            if (waited > 400) begin
                $display("ERROR read of bin %0d not answered", address);
                errors++;
                break;
            end
        end
        value = read_data;
    endtask

    task automatic expect_sums(input int first, input int count, input string label);
        logic [31:0] value;
        longint total;
        int mismatches;
        mismatches = 0;
        for (int k = 0; k < 256; k++) begin
            total = 0;
            for (int s = first; s < first + count; s++) begin
                total += longint'(power_memory[s * 256 + k]);
                if (total > longint'(32'hffff_ffff)) begin
                    total = longint'(32'hffff_ffff);
                end
            end
            read_bin(k, value);
            bins_checked++;
            if (value !== 32'(total)) begin
                if (mismatches < 8) begin
                    $display("ERROR %s bin %0d: got %08x, model %08x", label, k, value, 32'(total));
                end
                mismatches++;
            end
        end
        errors += mismatches;
        $display("%s: segments %0d to %0d, %0d bins differ", label, first, first + count - 1, mismatches);
    endtask

    task automatic wait_done(input int limit_blocks);
        int start;
        start = sample_index;
        @(posedge clk);
        while (!welch_done) begin
            @(posedge clk);
            if (sample_index > start + 256 * limit_blocks) begin
                $display("ERROR average not done after %0d blocks", limit_blocks);
                errors++;
                break;
            end
        end
    endtask

    task automatic clear_accumulator();
        pulse(CLEAR);
        @(posedge clk);
        while (welch_clearing) @(posedge clk);
    endtask

    task automatic run_average(input int count, input string label);
        welch_count <= 16'(count);
        pulse(START);
        wait_done(count + 3);
        if (segments_done != 16'(count)) begin
            $display("ERROR %s: %0d segments done, expected %0d", label, segments_done, count);
            errors++;
        end
        expect_sums(int'(welch_first), count, label);
    endtask

    // Reads while segments are being accumulated, answers not checked
    task automatic read_during_segments(input int reads);
        logic [31:0] value;
        for (int i = 0; i < reads; i++) begin
            read_bin($urandom_range(0, 255), value);
            repeat ($urandom_range(0, 40)) @(posedge clk);
        end
    endtask

    // Status checks
    task automatic expect_status(input string label, input bit armed, input bit running, input bit done,
                                 input bit aborted, input int segments);
        if (welch_armed !== armed || welch_running !== running || welch_done !== done || welch_aborted !== aborted
                || segments_done !== 16'(segments)) begin
            $display("ERROR %s: WELCH_ARMED %b WELCH_RUN %b WELCH_DONE %b ABORTED %b SEGMENTS_DONE %0d, expected %b %b %b %b %0d",
                     label, welch_armed, welch_running, welch_done, welch_aborted, segments_done, armed, running, done,
                     aborted, segments);
            errors++;
        end
    endtask

    logic [31:0] snapshot [256];

    task automatic take_snapshot();
        for (int k = 0; k < 256; k++) begin
            read_bin(k, snapshot[k]);
        end
    endtask

    // No segment may reach the accumulator after an average has ended
    task automatic expect_unchanged(input string label);
        logic [31:0] value;
        int changed;
        changed = 0;
        for (int k = 0; k < 256; k++) begin
            read_bin(k, value);
            if (value !== snapshot[k]) changed++;
        end
        if (changed != 0) begin
            $display("ERROR %s: %0d bins changed after the average ended", label, changed);
            errors++;
        end
    endtask

    task automatic wait_segments(input int count, input int limit_blocks);
        int start;
        start = sample_index;
        @(posedge clk);
        while (segments_done < 16'(count)) begin
            @(posedge clk);
            if (sample_index > start + 256 * limit_blocks) begin
                $display("ERROR %0d segments not done after %0d blocks", count, limit_blocks);
                errors++;
                break;
            end
        end
    endtask

    // WELCH_COUNT written at or below SEGMENTS_DONE while no counted segment
    // is in the engine: the average ends within a few cycles
    task automatic count_write_idle(input int written);
        string label;
        label = $sformatf("WELCH_COUNT 6, %0d written at 4 done with the engine idle", written);
        clear_accumulator();
        welch_count <= 16'd6;
        pulse(START);
        wait_segments(4, 8);
        repeat (4) @(posedge clk);
        if (!dut.engine_idle || !welch_running) begin
            $display("ERROR %s: the engine is busy or the average stopped before the write", label);
            errors++;
        end
        welch_count <= 16'(written);
        repeat (8) @(posedge clk);
        expect_status(label, 1'b0, 1'b0, 1'b1, 1'b0, 4);
        take_snapshot();
        repeat (256 * 24 * 3) @(posedge clk);
        expect_status({label, ", three blocks later"}, 1'b0, 1'b0, 1'b1, 1'b0, 4);
        expect_unchanged(label);
    endtask

    // The same with the fourth segment in the engine: the average ends as
    // that segment is counted
    task automatic count_write_busy(input int written);
        string label;
        label = $sformatf("WELCH_COUNT 6, %0d written at 3 done with the fourth segment in the engine", written);
        clear_accumulator();
        welch_count <= 16'd6;
        pulse(START);
        wait_segments(3, 8);
        while (dut.engine_idle) @(posedge clk);
        repeat (20) @(posedge clk);
        if (dut.engine_idle || segments_done != 16'd3) begin
            $display("ERROR %s: the fourth segment is not in the engine at the write", label);
            errors++;
        end
        welch_count <= 16'(written);
        while (!dut.engine_idle) @(posedge clk);
        repeat (8) @(posedge clk);
        expect_status(label, 1'b0, 1'b0, 1'b1, 1'b0, 4);
        take_snapshot();
        repeat (256 * 24 * 3) @(posedge clk);
        expect_status({label, ", three blocks later"}, 1'b0, 1'b0, 1'b1, 1'b0, 4);
        expect_unchanged(label);
    endtask

    // A raised WELCH_COUNT extends the average
    task automatic count_raise();
        string label;
        label = "WELCH_COUNT raised from 2 to 4 at 1 done";
        clear_accumulator();
        welch_count <= 16'd2;
        pulse(START);
        wait_segments(1, 6);
        repeat (4) @(posedge clk);
        welch_count <= 16'd4;
        wait_done(8);
        repeat (8) @(posedge clk);
        expect_status(label, 1'b0, 1'b0, 1'b1, 1'b0, 4);
    endtask

    // START while an abort event is present: taken and aborted at once
    task automatic start_in_abort(input command_t command, input string label);
        @(posedge clk);
        restart <= command == RESTART;
        band_event <= command == BAND_EVENT;
        repeat (3) @(posedge clk);
        welch_start <= 1'b1;
        @(posedge clk);
        welch_start <= 1'b0;
        repeat (3) @(posedge clk);
        restart <= 1'b0;
        band_event <= 1'b0;
        repeat (4) @(posedge clk);
        expect_status(label, 1'b0, 1'b0, 1'b0, 1'b1, 0);
    endtask

    initial begin
        string vectors;
        logic [31:0] value;
        if (!$value$plusargs("vectors=%s", vectors)) begin
            vectors = "build/spectrum_unit";
        end
        $readmemh({vectors, "/stream.hex"}, stream_memory);
        $readmemh({vectors, "/powers.hex"}, power_memory);
        if (^stream_memory[STREAM_SAMPLES - 1] === 1'bx || ^power_memory[SEGMENTS * 256 - 1] === 1'bx) begin
            $fatal(1, "BENCH FAIL: vectors missing in %s", vectors);
        end

        repeat (5) @(posedge clk);
        rst_n <= 1'b1;

        // Cleared by hardware after reset
        wait (init_done);
        for (int k = 0; k < 256; k++) begin
            read_bin(k, value);
            if (value !== 32'd0) begin
                $display("ERROR bin %0d not cleared after reset: %08x", k, value);
                errors++;
            end
        end

        // One segment from sample 0
        welch_count <= 16'd1;
        pulse(START);
        feeding = 1'b1;
        wait_done(4);
        if (welch_first != 32'd0) begin
            $display("ERROR first block %0d, expected 0", welch_first);
            errors++;
        end
        expect_sums(0, 1, "single segment");

        // Four segments with host reads while they accumulate
        clear_accumulator();
        welch_count <= 16'd4;
        pulse(START);
        read_during_segments(60);
        wait_done(8);
        expect_sums(int'(welch_first), 4, "four segments");

        // A band event aborts a running average
        clear_accumulator();
        welch_count <= 16'd3;
        pulse(START);
        while (segments_done == 16'd0) @(posedge clk);
        pulse(BAND_EVENT);
        @(posedge clk);
        if (!welch_aborted || welch_running || welch_armed) begin
            $display("ERROR band event did not abort the average");
            errors++;
        end

        // Held armed until settled
        clear_accumulator();
        settled <= 1'b0;
        welch_count <= 16'd2;
        pulse(START);
        repeat (600 * 20) @(posedge clk);
        if (!welch_armed || welch_running) begin
            $display("ERROR average began before settled");
            errors++;
        end
        settled <= 1'b1;
        wait_done(6);
        expect_sums(int'(welch_first), 2, "after settling");

        // Full-scale constant: the DC bin saturates
        clear_accumulator();
        while (sample_index < 256 * 19 + 8) @(posedge clk);
        run_average(70, "saturation");

        if (segment_cycles_max == 16'd0 || segment_cycles_max > 16'(SEGMENT_LIMIT)) begin
            $display("ERROR longest segment time %0d cycles", segment_cycles_max);
            errors++;
        end
        // Counts written while the average runs
        count_write_idle(1);
        count_write_idle(4);
        count_write_busy(3);
        count_raise();

        // START during a channel restart and with a band event
        clear_accumulator();
        welch_count <= 16'd1;
        pulse(START);
        wait_done(4);
        expect_status("one segment before the restart", 1'b0, 1'b0, 1'b1, 1'b0, 1);
        start_in_abort(RESTART, "START while restart is held");
        expect_status("START while restart is held, after it", 1'b0, 1'b0, 1'b0, 1'b1, 0);
        pulse(START);
        @(posedge clk);
        expect_status("START after the restart", 1'b1, 1'b0, 1'b0, 1'b0, 0);
        wait_done(4);
        expect_status("one segment after the restart", 1'b0, 1'b0, 1'b1, 1'b0, 1);
        start_in_abort(BAND_EVENT, "START with a band event");

        $display("FIGURE segment_cycles %0d", segment_cycles_max);
        $display("%0d bins compared, %0d errors", bins_checked, errors);
        if (errors != 0) begin
            $fatal(1, "BENCH FAIL");
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
