// Raster averager: line array and frame array of one channel
//
// Each tagged beat's h is added into its line bin and its frame bin while the
// line and frame averages run. Each array has its own read-add-write
// pipeline, and the frame array spans two memories selected by bin bit 9.
// Host reads wait for a cycle in which the array's pipeline issues no read,
// and a clear stops the average and sweeps the array once it has drained.

module jse_averager (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        restart,
    input  logic        band_event,
    input  logic        settled,

    input  logic        update_valid,
    input  logic [19:0] update_h,
    input  logic        update_tagged,
    input  logic [8:0]  update_line_bin,
    input  logic [9:0]  update_frame_bin,
    input  logic        update_line_start,
    input  logic        update_frame_start,

    input  logic [15:0] line_count,
    input  logic [15:0] frame_count,
    input  logic        line_start,
    input  logic        line_stop,
    input  logic        line_clear,
    input  logic        frame_start,
    input  logic        frame_stop,
    input  logic        frame_clear,

    output logic        line_armed,
    output logic        line_running,
    output logic        line_done,
    output logic        line_aborted,
    output logic        line_clearing,
    output logic        frame_armed,
    output logic        frame_running,
    output logic        frame_done,
    output logic        frame_aborted,
    output logic        frame_clearing,
    output logic [15:0] lines_done,
    output logic [15:0] frames_done,
    output logic [31:0] line_first,
    output logic [31:0] frame_first,
    output logic        init_done,

    input  logic        read_req,
    input  logic [1:0]  read_target,
    input  logic [9:0]  read_addr,
    output logic        read_valid,
    output logic [31:0] read_data
);

    // Input registers
    logic        in_valid;
    logic        in_tagged;
    logic [19:0] in_h;
    logic [8:0]  in_line_bin;
    logic [9:0]  in_frame_bin;
    logic        in_line_start;
    logic        in_frame_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= update_valid & ~restart;
        end
    end

    always_ff @(posedge clk) begin
        in_tagged <= update_tagged;
        in_h <= update_h;
        in_line_bin <= update_line_bin;
        in_frame_bin <= update_frame_bin;
        in_line_start <= update_line_start;
        in_frame_start <= update_frame_start;
    end

    logic beat_tagged;
    logic line_mark;
    logic frame_mark;

    assign beat_tagged = in_valid & in_tagged;
    assign line_mark = beat_tagged & in_line_start;
    assign frame_mark = beat_tagged & in_frame_start;

    // Average control
    logic line_accumulate;
    logic frame_accumulate;

    jse_average_control u_line_control (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .restart     (restart),
        .band_event  (band_event),
        .settled     (settled),
        .start       (line_start),
        .stop        (line_stop),
        .clear       (line_clear),
        .blocked     (line_clearing),
        .count       (line_count),
        .beat_tagged (beat_tagged),
        .beat_mark   (line_mark),
        .accumulate  (line_accumulate),
        .armed       (line_armed),
        .running     (line_running),
        .done        (line_done),
        .aborted     (line_aborted),
        .marks_done  (lines_done),
        .first       (line_first)
    );

    jse_average_control u_frame_control (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .restart     (restart),
        .band_event  (band_event),
        .settled     (settled),
        .start       (frame_start),
        .stop        (frame_stop),
        .clear       (frame_clear),
        .blocked     (frame_clearing),
        .count       (frame_count),
        .beat_tagged (beat_tagged),
        .beat_mark   (frame_mark),
        .accumulate  (frame_accumulate),
        .armed       (frame_armed),
        .running     (frame_running),
        .done        (frame_done),
        .aborted     (frame_aborted),
        .marks_done  (frames_done),
        .first       (frame_first)
    );

    // Pending host read
    logic       read_pending;
    logic       read_frame;
    logic [9:0] read_bin;
    logic       line_grant;
    logic       frame_grant;
    logic       line_return;
    logic       frame_return;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else if (read_req) begin
            read_pending <= 1'b1;
        end else if (line_grant || frame_grant) begin
            read_pending <= 1'b0;
        end
    end

    // Read request and data clock
    logic read_clk;

    jse_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_req | line_return | frame_return),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (read_req) begin
            read_frame <= (read_target == 2'd2);
            read_bin <= read_addr;
        end
    end

    // Line array
    logic        line_read_en;
    logic [8:0]  line_read_addr;
    logic [31:0] line_read_data;
    logic        line_write_en;
    logic [8:0]  line_write_addr;
    logic [31:0] line_write_data;
    logic        line_init_done;

    jse_bin_updater #(
        .BIN_BITS (9)
    ) u_line_updater (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .update_valid     (line_accumulate),
        .update_bin       (in_line_bin),
        .update_h         (in_h),
        .clear            (line_clear),
        .clearing         (line_clearing),
        .init_done        (line_init_done),
        .host_read_req    (read_pending & ~read_frame),
        .host_read_addr   (read_bin[8:0]),
        .host_read_grant  (line_grant),
        .host_read_return (line_return),
        .mem_read_en      (line_read_en),
        .mem_read_addr    (line_read_addr),
        .mem_read_data    (line_read_data),
        .mem_write_en     (line_write_en),
        .mem_write_addr   (line_write_addr),
        .mem_write_data   (line_write_data)
    );

    jse_sram_512x32 u_line_ram (
        .clk        (clk),
        .scan_en    (scan_en),
        .write_en   (line_write_en),
        .write_addr (line_write_addr),
        .write_data (line_write_data),
        .read_en    (line_read_en),
        .read_addr  (line_read_addr),
        .read_data  (line_read_data)
    );

    // Frame array, bin bit 9 selects the memory
    logic        frame_read_en;
    logic [9:0]  frame_read_addr;
    logic [31:0] frame_read_data;
    logic        frame_write_en;
    logic [9:0]  frame_write_addr;
    logic [31:0] frame_write_data;
    logic        frame_init_done;
    logic [31:0] frame0_read_data;
    logic [31:0] frame1_read_data;
    logic        frame_bank_d1;
    logic        frame_bank_d2;
    logic        frame_bank_d3;

    jse_bin_updater #(
        .BIN_BITS (10)
    ) u_frame_updater (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .update_valid     (frame_accumulate),
        .update_bin       (in_frame_bin),
        .update_h         (in_h),
        .clear            (frame_clear),
        .clearing         (frame_clearing),
        .init_done        (frame_init_done),
        .host_read_req    (read_pending & read_frame),
        .host_read_addr   (read_bin),
        .host_read_grant  (frame_grant),
        .host_read_return (frame_return),
        .mem_read_en      (frame_read_en),
        .mem_read_addr    (frame_read_addr),
        .mem_read_data    (frame_read_data),
        .mem_write_en     (frame_write_en),
        .mem_write_addr   (frame_write_addr),
        .mem_write_data   (frame_write_data)
    );

    jse_sram_512x32 u_frame_ram0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .write_en   (frame_write_en & ~frame_write_addr[9]),
        .write_addr (frame_write_addr[8:0]),
        .write_data (frame_write_data),
        .read_en    (frame_read_en & ~frame_read_addr[9]),
        .read_addr  (frame_read_addr[8:0]),
        .read_data  (frame0_read_data)
    );

    jse_sram_512x32 u_frame_ram1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .write_en   (frame_write_en & frame_write_addr[9]),
        .write_addr (frame_write_addr[8:0]),
        .write_data (frame_write_data),
        .read_en    (frame_read_en & frame_read_addr[9]),
        .read_addr  (frame_read_addr[8:0]),
        .read_data  (frame1_read_data)
    );

    // Each memory holds its last word, so the bank of the read taken two
    // edges before the capture picks the one that was read.
    always_ff @(posedge clk) begin
        frame_bank_d1 <= frame_read_addr[9];
        frame_bank_d2 <= frame_bank_d1;
        frame_bank_d3 <= frame_bank_d2;
    end

    assign frame_read_data = frame_bank_d3 ? frame1_read_data : frame0_read_data;

    // Host read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= line_return | frame_return;
        end
    end

    always_ff @(posedge read_clk) begin
        if (line_return || frame_return) begin
            read_data <= line_return ? line_read_data : frame_read_data;
        end
    end

    assign init_done = line_init_done & frame_init_done;

    assert property (@(posedge clk) disable iff (!rst_n) read_req |-> !read_pending);

endmodule
