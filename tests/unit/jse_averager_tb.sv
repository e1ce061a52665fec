// Unit testbench of the raster averager against a behavioural scoreboard

`timescale 1ns/1ps

module jse_averager_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        restart = 1'b0;
    logic        band_event = 1'b0;
    logic        settled = 1'b1;
    logic        update_valid = 1'b0;
    logic [19:0] update_h = '0;
    logic        update_tagged = 1'b0;
    logic [8:0]  update_line_bin = '0;
    logic [9:0]  update_frame_bin = '0;
    logic        update_line_start = 1'b0;
    logic        update_frame_start = 1'b0;
    logic [15:0] line_count = 16'd1;
    logic [15:0] frame_count = 16'd1;
    logic        line_start = 1'b0;
    logic        line_stop = 1'b0;
    logic        line_clear = 1'b0;
    logic        frame_start = 1'b0;
    logic        frame_stop = 1'b0;
    logic        frame_clear = 1'b0;
    logic        line_armed;
    logic        line_running;
    logic        line_done;
    logic        line_aborted;
    logic        line_clearing;
    logic        frame_armed;
    logic        frame_running;
    logic        frame_done;
    logic        frame_aborted;
    logic        frame_clearing;
    logic [15:0] lines_done;
    logic [15:0] frames_done;
    logic [31:0] line_first;
    logic [31:0] frame_first;
    logic        init_done;
    logic        read_req = 1'b0;
    logic [1:0]  read_target = '0;
    logic [9:0]  read_addr = '0;
    logic        read_valid;
    logic [31:0] read_data;

    jse_averager dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .restart            (restart),
        .band_event         (band_event),
        .settled            (settled),
        .update_valid       (update_valid),
        .update_h           (update_h),
        .update_tagged      (update_tagged),
        .update_line_bin    (update_line_bin),
        .update_frame_bin   (update_frame_bin),
        .update_line_start  (update_line_start),
        .update_frame_start (update_frame_start),
        .line_count         (line_count),
        .frame_count        (frame_count),
        .line_start         (line_start),
        .line_stop          (line_stop),
        .line_clear         (line_clear),
        .frame_start        (frame_start),
        .frame_stop         (frame_stop),
        .frame_clear        (frame_clear),
        .line_armed         (line_armed),
        .line_running       (line_running),
        .line_done          (line_done),
        .line_aborted       (line_aborted),
        .line_clearing      (line_clearing),
        .frame_armed        (frame_armed),
        .frame_running      (frame_running),
        .frame_done         (frame_done),
        .frame_aborted      (frame_aborted),
        .frame_clearing     (frame_clearing),
        .lines_done         (lines_done),
        .frames_done        (frames_done),
        .line_first         (line_first),
        .frame_first        (frame_first),
        .init_done          (init_done),
        .read_req           (read_req),
        .read_target        (read_target),
        .read_addr          (read_addr),
        .read_valid         (read_valid),
        .read_data          (read_data)
    );

    always #5 clk = ~clk;

    longint cycle = 0;
    int     errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        #20_000_000;
        $display("BENCH FAIL watchdog at cycle %0d", cycle);
        $fatal(1);
    end

    // Scoreboard
    localparam longint SUM_MAX = 64'sd2147483647;
    localparam longint SUM_MIN = -64'sd2147483648;

    longint line_model [512];
    longint frame_model [1024];

    // Partial sums of every bin since its last clear, with the cycle of the
    // beat that made each one
    longint line_history [512][$];
    longint line_history_cycle [512][$];
    longint frame_history [1024][$];
    longint frame_history_cycle [1024][$];
    int     line_read_index [512];
    int     frame_read_index [1024];

    // Average state as the interface document gives it
    typedef struct {
        bit          armed;
        bit          running;
        bit          done;
        bit          aborted;
        int unsigned marks_done;
        int unsigned first;
        int unsigned sequence_number;
    } average_t;

    average_t line_state;
    average_t frame_state;

    function automatic longint saturate(longint value);
        if (value > SUM_MAX) begin
            return SUM_MAX;
        end
        if (value < SUM_MIN) begin
            return SUM_MIN;
        end
        return value;
    endfunction

    function automatic bit average_takes(ref average_t state, input bit mark, input int unsigned count, input bit is_settled);
        bit take;
        take = 1'b0;
        if (state.armed && mark && is_settled) begin
            state.armed = 1'b0;
            state.running = 1'b1;
            state.first = state.sequence_number;
            take = 1'b1;
        end else if (state.running) begin
            if (mark) begin
                state.marks_done++;
                if (state.marks_done >= count) begin
                    state.running = 1'b0;
                    state.done = 1'b1;
                end else begin
                    take = 1'b1;
                end
            end else begin
                take = 1'b1;
            end
        end
        if (mark) begin
            state.sequence_number++;
        end
        return take;
    endfunction

    function automatic void average_start(ref average_t state);
        if (!state.armed && !state.running) begin
            state.armed = 1'b1;
            state.done = 1'b0;
            state.aborted = 1'b0;
            state.marks_done = 0;
        end
    endfunction

    function automatic void average_abort(ref average_t state);
        if (state.armed || state.running) begin
            state.armed = 1'b0;
            state.running = 1'b0;
            state.aborted = 1'b1;
        end
    endfunction

    function automatic void clear_line_model();
        for (int bin = 0; bin < 512; bin++) begin
            line_model[bin] = 0;
            line_history[bin].delete();
            line_history_cycle[bin].delete();
            line_read_index[bin] = 0;
        end
    endfunction

    function automatic void clear_frame_model();
        for (int bin = 0; bin < 1024; bin++) begin
            frame_model[bin] = 0;
            frame_history[bin].delete();
            frame_history_cycle[bin].delete();
            frame_read_index[bin] = 0;
        end
    endfunction

    // One beat, applied to the model as it is driven
    task automatic beat(input int h, input int line_bin, input int frame_bin, input bit line_mark = 1'b0,
                        input bit frame_mark = 1'b0, input bit is_tagged = 1'b1);
        bit line_take;
        bit frame_take;
        @(negedge clk);
        update_valid = 1'b1;
        update_h = h[19:0];
        update_tagged = is_tagged;
        update_line_bin = line_bin[8:0];
        update_frame_bin = frame_bin[9:0];
        update_line_start = line_mark;
        update_frame_start = frame_mark;
        if (is_tagged) begin
            line_take = average_takes(line_state, line_mark, line_count, settled);
            frame_take = average_takes(frame_state, frame_mark, frame_count, settled);
            if (line_take) begin
                line_model[line_bin] = saturate(line_model[line_bin] + longint'(h));
                line_history[line_bin].push_back(line_model[line_bin]);
                line_history_cycle[line_bin].push_back(cycle);
            end
            if (frame_take) begin
                frame_model[frame_bin] = saturate(frame_model[frame_bin] + longint'(h));
                frame_history[frame_bin].push_back(frame_model[frame_bin]);
                frame_history_cycle[frame_bin].push_back(cycle);
            end
        end
    endtask

    task automatic idle(input int cycles);
        for (int i = 0; i < cycles; i++) begin
            @(negedge clk);
            update_valid = 1'b0;
            update_line_start = 1'b0;
            update_frame_start = 1'b0;
        end
    endtask

    task automatic pulse(ref logic signal);
        @(negedge clk);
        update_valid = 1'b0;
        signal = 1'b1;
        @(negedge clk);
        signal = 1'b0;
    endtask

    // Host read of one bin
    longint read_issue_cycle;
    longint read_return_cycle;
    int     partial_reads = 0;
    int     partial_late = 0;

    task automatic host_read(input int target, input int addr, output logic [31:0] data);
        int waited;
        @(negedge clk);
        read_req = 1'b1;
        read_target = target[1:0];
        read_addr = addr[9:0];
        read_issue_cycle = cycle;
        @(negedge clk);
        read_req = 1'b0;
        waited = 0;
        while (!read_valid) begin
            @(negedge clk);
            waited++;
            if (waited > 2000) begin
                $display("BENCH FAIL read of target %0d bin %0d never returned", target, addr);
                $fatal(1);
            end
        end
        data = read_data;
        read_return_cycle = cycle;
    endtask

    task automatic check_bin(input int target, input int addr);
        logic [31:0] data;
        longint expected;
        host_read(target, addr, data);
        expected = (target == 1) ? line_model[addr] : frame_model[addr];
        if (longint'($signed(data)) != expected) begin
            errors++;
            if (errors < 20) begin
                $display("ERROR target %0d bin %0d read %0d expected %0d", target, addr, $signed(data), expected);
            end
        end
    endtask

    task automatic check_all();
        for (int bin = 0; bin < 512; bin++) begin
            check_bin(1, bin);
        end
        for (int bin = 0; bin < 1024; bin++) begin
            check_bin(2, bin);
        end
    endtask

    // A read that meets updates must return one of the bin's partial sums:
    // at least every sum whose beat came 8 cycles before the request, at
    // most every sum whose beat came before the data returned, and never an
    // earlier one than the last read of that bin.
    task automatic check_partial(input int target, input int addr);
        logic [31:0] data;
        int lowest;
        int highest;
        int found;
        longint value;
        host_read(target, addr, data);
        lowest = 0;
        highest = 0;
        if (target == 1) begin
            for (int i = 0; i < line_history_cycle[addr].size(); i++) begin
                if (line_history_cycle[addr][i] <= read_issue_cycle - 8) begin
                    lowest = i + 1;
                end
                if (line_history_cycle[addr][i] < read_return_cycle) begin
                    highest = i + 1;
                end
            end
            if (line_read_index[addr] > lowest) begin
                lowest = line_read_index[addr];
            end
        end else begin
            for (int i = 0; i < frame_history_cycle[addr].size(); i++) begin
                if (frame_history_cycle[addr][i] <= read_issue_cycle - 8) begin
                    lowest = i + 1;
                end
                if (frame_history_cycle[addr][i] < read_return_cycle) begin
                    highest = i + 1;
                end
            end
            if (frame_read_index[addr] > lowest) begin
                lowest = frame_read_index[addr];
            end
        end
        found = -1;
        for (int index = lowest; index <= highest; index++) begin
            if (index == 0) begin
                value = 0;
            end else if (target == 1) begin
                value = line_history[addr][index - 1];
            end else begin
                value = frame_history[addr][index - 1];
            end
            if (found < 0 && longint'($signed(data)) == value) begin
                found = index;
            end
        end
        if (found < 0) begin
            errors++;
            $display("ERROR partial read target %0d bin %0d gave %0d, not a partial sum %0d to %0d", target, addr,
                     $signed(data), lowest, highest);
        end else if (target == 1) begin
            line_read_index[addr] = found;
        end else begin
            frame_read_index[addr] = found;
        end
        partial_reads++;
        if (found > lowest) begin
            partial_late++;
        end
    endtask

    task automatic wait_cleared();
        @(negedge clk);
        @(negedge clk);
        while (line_clearing || frame_clearing) begin
            @(negedge clk);
        end
    endtask

    task automatic expect_state(input string what, input bit actual, input bit expected);
        if (actual !== expected) begin
            errors++;
            $display("ERROR %s is %b, expected %b at cycle %0d", what, actual, expected, cycle);
        end
    endtask

    task automatic check_status();
        @(negedge clk);
        @(negedge clk);
        expect_state("line_armed", line_armed, line_state.armed);
        expect_state("line_running", line_running, line_state.running);
        expect_state("line_done", line_done, line_state.done);
        expect_state("line_aborted", line_aborted, line_state.aborted);
        expect_state("frame_armed", frame_armed, frame_state.armed);
        expect_state("frame_running", frame_running, frame_state.running);
        expect_state("frame_done", frame_done, frame_state.done);
        expect_state("frame_aborted", frame_aborted, frame_state.aborted);
        if (lines_done != line_state.marks_done[15:0] || frames_done != frame_state.marks_done[15:0]) begin
            errors++;
            $display("ERROR counts %0d %0d, expected %0d %0d", lines_done, frames_done, line_state.marks_done,
                     frame_state.marks_done);
        end
        if (line_first != line_state.first || frame_first != frame_state.first) begin
            errors++;
            $display("ERROR first %0d %0d, expected %0d %0d", line_first, frame_first, line_state.first,
                     frame_state.first);
        end
    endtask

    task automatic start_both();
        pulse(line_start);
        average_start(line_state);
        @(negedge clk);
        frame_start = 1'b1;
        @(negedge clk);
        frame_start = 1'b0;
        average_start(frame_state);
    endtask

    task automatic clear_both();
        @(negedge clk);
        line_clear = 1'b1;
        frame_clear = 1'b1;
        @(negedge clk);
        line_clear = 1'b0;
        frame_clear = 1'b0;
        average_abort(line_state);
        average_abort(frame_state);
        clear_line_model();
        clear_frame_model();
    endtask

    // Count port-1 reads of the line memory
    int line_memory_reads = 0;

    always @(posedge clk) begin
        if (dut.u_line_ram.read_en) begin
            line_memory_reads <= line_memory_reads + 1;
        end
    end

    // Random traffic over a few bins, with marks now and then
    task automatic random_traffic(input int beats, input int line_bins, input int frame_bins, input int gap_percent,
                                  input int run_percent);
        int line_bin;
        int frame_bin;
        int h;
        line_bin = 0;
        frame_bin = 0;
        for (int i = 0; i < beats; i++) begin
            if ($urandom_range(99) >= run_percent) begin
                line_bin = $urandom_range(line_bins - 1);
                frame_bin = $urandom_range(frame_bins - 1) + (($urandom_range(1) == 1) ? 512 : 0);
            end
            h = $urandom_range(1048575) - 524288;
            if ($urandom_range(99) < gap_percent) begin
                idle($urandom_range(3) + 1);
            end
            beat(h, line_bin, frame_bin, $urandom_range(59) == 0, $urandom_range(299) == 0, $urandom_range(19) != 0);
        end
        idle(1);
    endtask

    // Lines of ten beats, each line on bins of its own and every line a
    // frame, so the bins show which lines were added
    task automatic count_lines(input int first, input int lines);
        for (int line = first; line < first + lines; line++) begin
            beat(1000 + line, 200 + line, 600 + line, 1'b1, 1'b1);
            for (int i = 0; i < 9; i++) begin
                beat(10 * line + i, 200 + line, 600 + line);
            end
        end
    endtask

    task automatic expect_average(input string label, input int lines_expected, input int frames_expected);
        check_status();
        if (lines_done != 16'(lines_expected) || line_running || !line_done) begin
            errors++;
            $display("ERROR %s: LINES_DONE %0d, LINE_RUN %b, LINE_DONE %b, expected %0d, 0, 1", label, lines_done,
                     line_running, line_done, lines_expected);
        end
        if (frames_done != 16'(frames_expected) || frame_running || !frame_done) begin
            errors++;
            $display("ERROR %s: FRAMES_DONE %0d, FRAME_RUN %b, FRAME_DONE %b, expected %0d, 0, 1", label, frames_done,
                     frame_running, frame_done, frames_expected);
        end
        for (int bin = 200; bin < 220; bin++) begin
            check_bin(1, bin);
        end
        for (int bin = 600; bin < 620; bin++) begin
            check_bin(2, bin);
        end
    endtask

    // Counts of 6, and LINE_COUNT and FRAME_COUNT written in the line after
    // the fourth mark done
    task automatic count_write(input logic [15:0] line_written, input logic [15:0] frame_written,
                               input int marks_expected);
        string label;
        label = $sformatf("LINE_COUNT %0d and FRAME_COUNT %0d written at 4 done", line_written, frame_written);
        clear_both();
        wait_cleared();
        line_count = 16'd6;
        frame_count = 16'd6;
        start_both();
        count_lines(0, 5);
        idle(4);
        if (lines_done != 16'd4 || frames_done != 16'd4 || !line_running || !frame_running) begin
            errors++;
            $display("ERROR %s: %0d lines and %0d frames done before the write, expected 4 of each, running", label,
                     lines_done, frames_done);
        end
        line_count = line_written;
        frame_count = frame_written;
        for (int i = 0; i < 5; i++) begin
            beat(-20 - i, 204, 604);
        end
        count_lines(5, 12);
        idle(8);
        expect_average(label, marks_expected, marks_expected);
    endtask

    // Counts of 3 raised to 5 after the second mark done
    task automatic count_raise();
        string label;
        label = "LINE_COUNT and FRAME_COUNT raised from 3 to 5 at 2 done";
        clear_both();
        wait_cleared();
        line_count = 16'd3;
        frame_count = 16'd3;
        start_both();
        count_lines(0, 3);
        line_count = 16'd5;
        frame_count = 16'd5;
        for (int i = 0; i < 5; i++) begin
            beat(-20 - i, 202, 602);
        end
        count_lines(3, 8);
        idle(8);
        expect_average(label, 5, 5);
    endtask

    initial begin
        logic [31:0] data;
        int reads_before;

        clear_line_model();
        clear_frame_model();
        line_state = '{default: 0};
        frame_state = '{default: 0};

        // Reset and power-up clear
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        while (!init_done) begin
            @(negedge clk);
        end
        $display("init_done after %0d cycles", cycle);
        check_bin(1, 0);
        check_bin(1, 511);
        check_bin(2, 0);
        check_bin(2, 1023);

        // Back-to-back updates to one bin, to alternating bins and to bins
        // three apart, all at one beat a cycle
        line_count = 16'd1000;
        frame_count = 16'd1000;
        start_both();
        check_status();
        beat(100, 7, 700, 1'b1, 1'b1);
        for (int i = 0; i < 20; i++) begin
            beat(i + 1, 7, 700);
        end
        for (int i = 0; i < 30; i++) begin
            beat(1000 * i - 9000, (i % 2) ? 8 : 9, (i % 2) ? 8 : 520);
        end
        for (int i = 0; i < 40; i++) begin
            beat(-3 * i, 10 + (i % 3), 600 + (i % 3));
        end
        for (int i = 0; i < 40; i++) begin
            beat(77 * i, 20 + (i % 4), 1000 + (i % 4));
        end
        for (int i = 0; i < 40; i++) begin
            beat(5 * i - 90, 30 + (i % 5), 40 + 512 * (i % 2));
        end
        idle(8);
        check_status();
        for (int bin = 0; bin < 40; bin++) begin
            check_bin(1, bin);
        end
        foreach (frame_history[bin]) begin
            if (frame_history[bin].size() != 0) begin
                check_bin(2, bin);
            end
        end

        // A run on one bin reads the memory once
        reads_before = line_memory_reads;
        for (int i = 0; i < 200; i++) begin
            beat(3, 50, 50);
        end
        idle(8);
        if (line_memory_reads - reads_before != 1) begin
            errors++;
            $display("ERROR a run of 200 updates to one bin read the memory %0d times", line_memory_reads - reads_before);
        end
        check_bin(1, 50);

        // Saturation at both ends, in runs and alternating
        for (int i = 0; i < 4200; i++) begin
            beat(524287, 100, 900);
        end
        for (int i = 0; i < 8400; i++) begin
            beat((i % 2) ? -524288 : 524287, (i % 2) ? 101 : 102, (i % 2) ? 901 : 902);
        end
        for (int i = 0; i < 300; i++) begin
            beat(-524288, 100, 900);
        end
        idle(8);
        check_bin(1, 100);
        check_bin(1, 101);
        check_bin(1, 102);
        check_bin(2, 900);
        check_bin(2, 901);
        check_bin(2, 902);
        if (line_model[101] != SUM_MIN || line_model[102] != SUM_MAX) begin
            errors++;
            $display("ERROR saturation was not reached by the stimulus");
        end

        // Random traffic with collisions, full comparison
        random_traffic(20000, 16, 16, 10, 40);
        idle(8);
        check_status();
        check_all();

        // Clear during a running average, then a new average on the same bins
        random_traffic(300, 16, 16, 0, 30);
        fork
            random_traffic(200, 16, 16, 0, 30);
            begin
                repeat (50) @(negedge clk);
                line_clear = 1'b1;
                frame_clear = 1'b1;
                @(negedge clk);
                line_clear = 1'b0;
                frame_clear = 1'b0;
            end
        join
        average_abort(line_state);
        average_abort(frame_state);
        clear_line_model();
        clear_frame_model();
        wait_cleared();
        expect_state("line_aborted", line_aborted, 1'b1);
        expect_state("frame_aborted", frame_aborted, 1'b1);
        expect_state("line_running", line_running, 1'b0);
        expect_state("frame_running", frame_running, 1'b0);
        for (int bin = 0; bin < 16; bin++) begin
            check_bin(1, bin);
            check_bin(2, bin);
            check_bin(2, bin + 512);
        end
        start_both();
        beat(5, 3, 3, 1'b1, 1'b1);
        random_traffic(3000, 16, 16, 5, 50);
        idle(8);
        check_status();
        check_all();

        // Host reads of bins being updated
        fork
            random_traffic(6000, 4, 4, 5, 85);
            begin
                repeat (200) begin
                    check_partial(1, $urandom_range(3));
                    check_partial(2, $urandom_range(3) + (($urandom_range(1) == 1) ? 512 : 0));
                end
            end
        join
        idle(8);
        check_all();
        if (partial_late == 0) begin
            errors++;
            $display("ERROR no read met an update in flight");
        end

        // Counted averages with marks, an unsettled start and aborts
        clear_both();
        wait_cleared();
        line_count = 16'd3;
        frame_count = 16'd2;
        settled = 1'b0;
        start_both();
        beat(11, 1, 1, 1'b1, 1'b1);
        beat(12, 2, 2);
        idle(3);
        check_status();
        settled = 1'b1;
        for (int line = 0; line < 5; line++) begin
            beat(1, 5, 5 + line, 1'b1, line % 2 == 0);
            for (int i = 0; i < 10; i++) begin
                beat(i, i, 5 + line);
            end
        end
        idle(8);
        check_status();
        check_all();
        start_both();
        beat(2, 4, 4, 1'b1, 1'b1);
        beat(2, 4, 4);
        idle(3);
        pulse(band_event);
        average_abort(line_state);
        average_abort(frame_state);
        beat(2, 4, 4);
        idle(8);
        check_status();
        check_all();

        // Counts written while the averages run
        // A count at or below the marks done ends the average at the next
        // mark, and a raised count extends it.
        count_write(16'd1, 16'd4, 5);
        count_write(16'd4, 16'd1, 5);
        count_raise();

        if (errors == 0) begin
            $display("partial reads %0d, %0d of them returned a sum newer than the oldest allowed", partial_reads,
                     partial_late);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
