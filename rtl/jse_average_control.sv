// State of one raster average (line or frame)

module jse_average_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        restart,
    input  logic        band_event,
    input  logic        settled,

    input  logic        start,
    input  logic        stop,
    input  logic        clear,
    input  logic        blocked,
    input  logic [15:0] count,

    input  logic        beat_tagged,
    input  logic        beat_mark,
    output logic        accumulate,

    output logic        armed,
    output logic        running,
    output logic        done,
    output logic        aborted,
    output logic [15:0] marks_done,
    output logic [31:0] first
);

    // Count clock
    logic count_clk;

    jse_clock_gate u_count_gate (
        .clk       (clk),
        .enable    (beat_mark | start | restart),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    // Sequence number of the marks since the last channel restart
    logic [31:0] sequence_number;

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_number <= '0;
        end else if (restart) begin
            sequence_number <= '0;
        end else if (beat_mark) begin
            sequence_number <= sequence_number + 32'd1;
        end
    end

    // Last mark
    // The count can be written while the average runs. A count at or below
    // the marks already done ends the average at the next mark, so the
    // compare is at least, not equal. Its bound is prepared a cycle ahead.
    logic [15:0] last_mark_count;
    logic        last_mark;

    always_ff @(posedge clk) begin
        last_mark_count <= count - 16'd1;
    end

    assign last_mark = (marks_done >= last_mark_count);

    // Transitions
    logic begin_average;
    logic finish_average;
    logic start_taken;
    logic abort;

    assign begin_average = armed & beat_mark & settled;
    assign finish_average = running & beat_mark & last_mark;
    assign start_taken = start & ~armed & ~running;
    assign abort = stop | clear | band_event | restart;

    assign accumulate = beat_tagged & ~blocked & ~abort & (begin_average | (running & ~finish_average));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            running <= 1'b0;
            done <= 1'b0;
            aborted <= 1'b0;
        end else begin
            if (abort) begin
                armed <= 1'b0;
            end else if (start_taken) begin
                armed <= 1'b1;
            end else if (begin_average) begin
                armed <= 1'b0;
            end

            if (abort) begin
                running <= 1'b0;
            end else if (begin_average) begin
                running <= 1'b1;
            end else if (finish_average) begin
                running <= 1'b0;
            end

            if (start_taken) begin
                done <= 1'b0;
            end else if (finish_average && !abort) begin
                done <= 1'b1;
            end

            if (abort && (armed || running || start_taken)) begin
                aborted <= 1'b1;
            end else if (start_taken) begin
                aborted <= 1'b0;
            end
        end
    end

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            marks_done <= '0;
            first <= '0;
        end else begin
            if (start_taken) begin
                marks_done <= '0;
            end else if (running && beat_mark && !abort) begin
                marks_done <= marks_done + 16'd1;
            end

            if (begin_average && !abort) begin
                first <= sequence_number;
            end
        end
    end

endmodule
