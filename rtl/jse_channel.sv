// One receive channel: capture, FIFO, front end, filters, averager and spectrum engine

module jse_channel (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             rst_n_async,
    input  logic             scan_en,
    input  logic             scan_mode,

    input  logic             rx_clk,
    input  logic             rx_rst_n,
    input  logic             rx_valid,
    input  logic             rx_hd,
    input  logic [19:0]      rx_video0,
    input  logic [19:0]      rx_video1,
    input  logic [11:0]      rx_phase0,
    input  logic [11:0]      rx_phase1,

    input  logic             enable,
    input  logic [2:0]       band,
    input  logic             band_event,
    input  logic [15:0]      line_count,
    input  logic [15:0]      frame_count,
    input  logic [15:0]      welch_count,
    input  logic [23:0]      line_scale,
    input  logic [23:0]      frame_scale,
    input  logic [4:0][23:0] settle,

    input  logic [2:0]       average_start,
    input  logic [2:0]       average_stop,
    input  logic [2:0]       average_clear,
    output logic [2:0]       average_armed,
    output logic [2:0]       average_running,
    output logic [2:0]       average_done,
    output logic [2:0]       average_aborted,
    output logic [2:0]       average_clearing,

    output logic             init_done,
    output logic             locked,
    output logic             settled,
    output logic             status_hd,
    output logic             status_field,
    output logic             status_vertical,
    output logic [15:0]      lines_done,
    output logic [15:0]      frames_done,
    output logic [15:0]      segments_done,
    output logic [31:0]      line_first,
    output logic [31:0]      frame_first,
    output logic [31:0]      welch_first,
    output logic [15:0]      segment_cycles,
    output logic [31:0]      rx_dropped,
    output logic [31:0]      beats,
    output logic [31:0]      samples,

    input  logic             read_req,
    input  logic [1:0]       read_target,
    input  logic [9:0]       read_addr,
    output logic             read_valid,
    output logic [31:0]      read_data
);

    // Receive reset and restart
    logic rx_side_rst_n;
    logic restart;

    jse_rx_reset u_rx_reset (
        .rx_clk         (rx_clk),
        .rx_rst_n       (rx_rst_n),
        .clk            (clk),
        .rst_n          (rst_n),
        .rst_n_async    (rst_n_async),
        .scan_mode      (scan_mode),
        .rx_side_rst_n  (rx_side_rst_n),
        .restart        (restart)
    );

    // Command and readout registers at the boundary
    logic             band_event_q;
    logic [2:0]       start_q;
    logic [2:0]       stop_q;
    logic [2:0]       clear_q;
    logic             read_req_q;
    logic [1:0]       read_target_q;
    logic [9:0]       read_addr_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            band_event_q <= 1'b0;
            start_q <= '0;
            stop_q <= '0;
            clear_q <= '0;
            read_req_q <= 1'b0;
        end else begin
            band_event_q <= band_event;
            start_q <= average_start;
            stop_q <= average_stop;
            clear_q <= average_clear;
            read_req_q <= read_req;
        end
    end

    always_ff @(posedge clk) begin
        read_target_q <= read_target;
        read_addr_q <= read_addr;
    end

    // Capture and FIFO
    logic        fifo_write_valid;
    logic [64:0] fifo_write_data;
    logic        fifo_ready;
    logic        fifo_valid;
    logic [65:0] fifo_data;
    logic [31:0] fifo_dropped;

    jse_rx_capture u_capture (
        .rx_clk        (rx_clk),
        .rx_rst_n      (rx_side_rst_n),
        .rx_valid      (rx_valid),
        .rx_hd         (rx_hd),
        .rx_video0     (rx_video0),
        .rx_video1     (rx_video1),
        .rx_phase0     (rx_phase0),
        .rx_phase1     (rx_phase1),
        .write_valid   (fifo_write_valid),
        .write_data    (fifo_write_data)
    );

    jse_async_fifo u_fifo (
        .write_clk     (rx_clk),
        .write_rst_n   (rx_side_rst_n),
        .write_valid   (fifo_write_valid),
        .write_data    (fifo_write_data),
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .restart       (restart),
        .read_valid    (fifo_valid),
        .read_ready    (fifo_ready),
        .read_data     (fifo_data),
        .dropped       (fifo_dropped)
    );

    // Front end
    logic        beat_valid;
    logic [11:0] beat_phase0;
    logic [11:0] beat_phase1;
    logic        beat_tagged;
    logic [8:0]  beat_line_bin;
    logic [9:0]  beat_frame_bin;
    logic        beat_line_start;
    logic        beat_frame_start;
    logic        frontend_locked;
    logic        frontend_hd;
    logic        frontend_field;
    logic        frontend_vertical;
    logic [31:0] frontend_beats;

    jse_frontend u_frontend (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .restart          (restart),
        .enable           (enable),
        .line_scale       (line_scale),
        .frame_scale      (frame_scale),
        .fifo_valid       (fifo_valid),
        .fifo_ready       (fifo_ready),
        .fifo_data        (fifo_data),
        .beat_valid       (beat_valid),
        .beat_phase0      (beat_phase0),
        .beat_phase1      (beat_phase1),
        .beat_tagged      (beat_tagged),
        .beat_line_bin    (beat_line_bin),
        .beat_frame_bin   (beat_frame_bin),
        .beat_line_start  (beat_line_start),
        .beat_frame_start (beat_frame_start),
        .locked           (frontend_locked),
        .hd               (frontend_hd),
        .field            (frontend_field),
        .vertical         (frontend_vertical),
        .beats            (frontend_beats)
    );

    // Filter chain
    logic        update_valid;
    logic [19:0] update_h;
    logic        update_tagged;
    logic [8:0]  update_line_bin;
    logic [9:0]  update_frame_bin;
    logic        update_line_start;
    logic        update_frame_start;
    logic        sample_valid;
    logic [15:0] sample;
    logic        filter_settled;
    logic [31:0] filter_samples;

    jse_filter_chain u_filter (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .restart            (restart),
        .band_event         (band_event_q),
        .band               (band),
        .settle             (settle),
        .beat_valid         (beat_valid),
        .beat_phase0        (beat_phase0),
        .beat_phase1        (beat_phase1),
        .beat_tagged        (beat_tagged),
        .beat_line_bin      (beat_line_bin),
        .beat_frame_bin     (beat_frame_bin),
        .beat_line_start    (beat_line_start),
        .beat_frame_start   (beat_frame_start),
        .update_valid       (update_valid),
        .update_h           (update_h),
        .update_tagged      (update_tagged),
        .update_line_bin    (update_line_bin),
        .update_frame_bin   (update_frame_bin),
        .update_line_start  (update_line_start),
        .update_frame_start (update_frame_start),
        .sample_valid       (sample_valid),
        .sample             (sample),
        .settled            (filter_settled),
        .samples            (filter_samples)
    );

    // Averager
    logic        averager_read_req;
    logic        averager_read_valid;
    logic [31:0] averager_read_data;
    logic        averager_init_done;
    logic [1:0]  averager_armed;
    logic [1:0]  averager_running;
    logic [1:0]  averager_done;
    logic [1:0]  averager_aborted;
    logic [1:0]  averager_clearing;
    logic [15:0] averager_lines_done;
    logic [15:0] averager_frames_done;
    logic [31:0] averager_line_first;
    logic [31:0] averager_frame_first;

    assign averager_read_req = read_req_q & (read_target_q != 2'd3);

    jse_averager u_averager (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .restart            (restart),
        .band_event         (band_event_q),
        .settled            (filter_settled),
        .update_valid       (update_valid),
        .update_h           (update_h),
        .update_tagged      (update_tagged),
        .update_line_bin    (update_line_bin),
        .update_frame_bin   (update_frame_bin),
        .update_line_start  (update_line_start),
        .update_frame_start (update_frame_start),
        .line_count         (line_count),
        .frame_count        (frame_count),
        .line_start         (start_q[0]),
        .line_stop          (stop_q[0]),
        .line_clear         (clear_q[0]),
        .frame_start        (start_q[1]),
        .frame_stop         (stop_q[1]),
        .frame_clear        (clear_q[1]),
        .line_armed         (averager_armed[0]),
        .line_running       (averager_running[0]),
        .line_done          (averager_done[0]),
        .line_aborted       (averager_aborted[0]),
        .line_clearing      (averager_clearing[0]),
        .frame_armed        (averager_armed[1]),
        .frame_running      (averager_running[1]),
        .frame_done         (averager_done[1]),
        .frame_aborted      (averager_aborted[1]),
        .frame_clearing     (averager_clearing[1]),
        .lines_done         (averager_lines_done),
        .frames_done        (averager_frames_done),
        .line_first         (averager_line_first),
        .frame_first        (averager_frame_first),
        .init_done          (averager_init_done),
        .read_req           (averager_read_req),
        .read_target        (read_target_q),
        .read_addr          (read_addr_q),
        .read_valid         (averager_read_valid),
        .read_data          (averager_read_data)
    );

    // Spectrum engine
    logic        spectrum_read_req;
    logic        spectrum_read_valid;
    logic [31:0] spectrum_read_data;
    logic        spectrum_init_done;
    logic        welch_armed;
    logic        welch_running;
    logic        welch_done;
    logic        welch_aborted;
    logic        welch_clearing;
    logic [15:0] spectrum_segments_done;
    logic [31:0] spectrum_welch_first;
    logic [15:0] spectrum_segment_cycles;

    assign spectrum_read_req = read_req_q & (read_target_q == 2'd3);

    jse_spectrum u_spectrum (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .restart            (restart),
        .band_event         (band_event_q),
        .sample_valid       (sample_valid),
        .sample             (sample),
        .settled            (filter_settled),
        .welch_count        (welch_count),
        .welch_start        (start_q[2]),
        .welch_stop         (stop_q[2]),
        .welch_clear        (clear_q[2]),
        .welch_armed        (welch_armed),
        .welch_running      (welch_running),
        .welch_done         (welch_done),
        .welch_aborted      (welch_aborted),
        .welch_clearing     (welch_clearing),
        .segments_done      (spectrum_segments_done),
        .welch_first        (spectrum_welch_first),
        .segment_cycles_max (spectrum_segment_cycles),
        .init_done          (spectrum_init_done),
        .read_req           (spectrum_read_req),
        .read_addr          (read_addr_q[7:0]),
        .read_valid         (spectrum_read_valid),
        .read_data          (spectrum_read_data)
    );

    // Readout and status registers at the boundary
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= averager_read_valid | spectrum_read_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_data <= spectrum_read_valid ? spectrum_read_data : averager_read_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            average_armed <= '0;
            average_running <= '0;
            average_done <= '0;
            average_aborted <= '0;
            average_clearing <= '0;
            init_done <= 1'b0;
            locked <= 1'b0;
            settled <= 1'b0;
            status_hd <= 1'b0;
            status_field <= 1'b0;
            status_vertical <= 1'b0;
            lines_done <= '0;
            frames_done <= '0;
            segments_done <= '0;
            line_first <= '0;
            frame_first <= '0;
            welch_first <= '0;
            segment_cycles <= '0;
            rx_dropped <= '0;
            beats <= '0;
            samples <= '0;
        end else begin
            average_armed <= {welch_armed, averager_armed};
            average_running <= {welch_running, averager_running};
            average_done <= {welch_done, averager_done};
            average_aborted <= {welch_aborted, averager_aborted};
            average_clearing <= {welch_clearing, averager_clearing};
            init_done <= averager_init_done & spectrum_init_done;
            locked <= frontend_locked;
            settled <= filter_settled;
            status_hd <= frontend_hd;
            status_field <= frontend_field;
            status_vertical <= frontend_vertical;
            lines_done <= averager_lines_done;
            frames_done <= averager_frames_done;
            segments_done <= spectrum_segments_done;
            line_first <= averager_line_first;
            frame_first <= averager_frame_first;
            welch_first <= spectrum_welch_first;
            segment_cycles <= spectrum_segment_cycles;
            rx_dropped <= fifo_dropped;
            beats <= frontend_beats;
            samples <= filter_samples;
        end
    end

endmodule
