// Wander path latency of both channels at one beat per core cycle

`timescale 1ns/1ps

module jse_latency_tb;

    localparam int MAX_BEATS = 65536;
    localparam int DRAIN_CYCLES = 400;

    // Case and period
    string case_dir = "";
    real   period_ns = 10.0;

    initial begin
        void'($value$plusargs("case=%s", case_dir));
        void'($value$plusargs("period_ns=%f", period_ns));
        if (case_dir == "") $fatal(1, "no +case=DIR");
        if (period_ns < 2.0 || period_ns > 100.0) $fatal(1, "bad +period_ns=%f", period_ns);
    end

    // Clocks
    // Both receive clocks run at the core period, with their rising edges a
    // quarter and 0.65 of a period after the core's.
    logic clk = 1'b0;
    logic rx0_clk = 1'b0;
    logic rx1_clk = 1'b0;

    initial begin
        #1;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        #(1.0 + 0.25 * period_ns);
        forever #(period_ns / 2.0) rx0_clk = ~rx0_clk;
    end

    initial begin
        #(1.0 + 0.65 * period_ns);
        forever #(period_ns / 2.0) rx1_clk = ~rx1_clk;
    end

    // Design
    logic        rst_n = 1'b0;
    logic        rx0_rst_n = 1'b0;
    logic        rx1_rst_n = 1'b0;
    logic        rx0_valid;
    logic        rx0_hd;
    logic [19:0] rx0_video0;
    logic [19:0] rx0_video1;
    logic [11:0] rx0_phase0;
    logic [11:0] rx0_phase1;
    logic        rx1_valid;
    logic        rx1_hd;
    logic [19:0] rx1_video0;
    logic [19:0] rx1_video1;
    logic [11:0] rx1_phase0;
    logic [11:0] rx1_phase1;
    logic        host_in_ready;
    logic        host_out_valid;
    logic [31:0] host_out_data;
    logic [15:0] scan_out;

    jse dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .rx0_clk        (rx0_clk),
        .rx0_rst_n      (rx0_rst_n),
        .rx0_valid      (rx0_valid),
        .rx0_hd         (rx0_hd),
        .rx0_video0     (rx0_video0),
        .rx0_video1     (rx0_video1),
        .rx0_phase0     (rx0_phase0),
        .rx0_phase1     (rx0_phase1),
        .rx1_clk        (rx1_clk),
        .rx1_rst_n      (rx1_rst_n),
        .rx1_valid      (rx1_valid),
        .rx1_hd         (rx1_hd),
        .rx1_video0     (rx1_video0),
        .rx1_video1     (rx1_video1),
        .rx1_phase0     (rx1_phase0),
        .rx1_phase1     (rx1_phase1),
        .host_in_valid  (1'b0),
        .host_in_ready  (host_in_ready),
        .host_in_data   (32'd0),
        .host_out_valid (host_out_valid),
        .host_out_ready (1'b1),
        .host_out_data  (host_out_data),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (16'h0000),
        .scan_out       (scan_out)
    );

    // Probes
    // The filter chain takes a beat in the cycle its beat_valid input is high,
    // and w[n] reaches the interpolator with wander_valid. band_valid is the
    // band filter's input and leave_valid a beat leaving the delay line.
    jse_latency_probe #(.CHANNEL(0)) probe0 (
        .clk          (clk),
        .restart      (dut.u_channel0.u_filter.restart),
        .beat_valid   (dut.u_channel0.u_filter.beat_valid),
        .band_valid   (dut.u_channel0.u_filter.halfband_valid),
        .wander_valid (dut.u_channel0.u_filter.wander_valid),
        .leave_valid  (dut.u_channel0.u_filter.u_interpolator.in_valid),
        .dropped      (dut.u_channel0.fifo_dropped)
    );

    jse_latency_probe #(.CHANNEL(1)) probe1 (
        .clk          (clk),
        .restart      (dut.g_channel1.u_channel1.u_filter.restart),
        .beat_valid   (dut.g_channel1.u_channel1.u_filter.beat_valid),
        .band_valid   (dut.g_channel1.u_channel1.u_filter.halfband_valid),
        .wander_valid (dut.g_channel1.u_channel1.u_filter.wander_valid),
        .leave_valid  (dut.g_channel1.u_channel1.u_filter.u_interpolator.in_valid),
        .dropped      (dut.g_channel1.u_channel1.fifo_dropped)
    );

    // Case stimulus
    // Word 0 of a stimulus file is the beat count, and each beat word holds
    // hd, video0, video1, phase0 and phase1 from the top.
    logic [67:0] beats0 [0:MAX_BEATS];
    logic [67:0] beats1 [0:MAX_BEATS];
    int          count0 = -1;
    int          count1 = -1;
    bit          loaded = 1'b0;

    function automatic int beat_count(input logic [67:0] word);
        if ($isunknown(word) || word == 0 || word > MAX_BEATS) return -1;
        return int'(word);
    endfunction

    initial begin
        beats0[0] = 68'hx;
        beats1[0] = 68'hx;
        #0;
        $readmemh({case_dir, "/stimulus0.hex"}, beats0);
        $readmemh({case_dir, "/stimulus1.hex"}, beats1);
        count0 = beat_count(beats0[0]);
        count1 = beat_count(beats1[0]);
        if (count0 < 0 || count1 < 0) $fatal(1, "stimulus files in %s are missing or unreadable", case_dir);
        $display("case %s: %0d and %0d beats, core period %0.3f ns", case_dir, count0, count1, period_ns);
        loaded = 1'b1;
    end

    // Resets
    // Beats start well after the receive side of each channel takes beats
    // again, 8 receive and 6 core cycles after its reset rises.
    bit go = 1'b0;

    initial begin
        wait (loaded);
        repeat (12) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        rx0_rst_n = 1'b1;
        rx1_rst_n = 1'b1;
        repeat (40) @(posedge clk);
        go = 1'b1;
    end

    // Receive streams, driven at the falling edge of each receive clock
    bit done0 = 1'b0;
    bit done1 = 1'b0;

    initial begin
        {rx0_valid, rx0_hd, rx0_video0, rx0_video1, rx0_phase0, rx0_phase1} = '0;
        wait (go);
        for (int k = 0; k < count0; k++) begin
            @(negedge rx0_clk);
            {rx0_hd, rx0_video0, rx0_video1, rx0_phase0, rx0_phase1} = beats0[k + 1][64:0];
            rx0_valid = 1'b1;
        end
        @(negedge rx0_clk);
        rx0_valid = 1'b0;
        done0 = 1'b1;
    end

    initial begin
        {rx1_valid, rx1_hd, rx1_video0, rx1_video1, rx1_phase0, rx1_phase1} = '0;
        wait (go);
        for (int k = 0; k < count1; k++) begin
            @(negedge rx1_clk);
            {rx1_hd, rx1_video0, rx1_video1, rx1_phase0, rx1_phase1} = beats1[k + 1][64:0];
            rx1_valid = 1'b1;
        end
        @(negedge rx1_clk);
        rx1_valid = 1'b0;
        done1 = 1'b1;
    end

    // Report after the pipelines drain
    initial begin
        wait (done0 && done1);
        repeat (DRAIN_CYCLES) @(posedge clk);
        probe0.report();
        probe1.report();
        $display("LATENCY RUN DONE");
        $finish;
    end

    // Watchdog
    initial begin
        wait (loaded);
        repeat ((count0 > count1 ? count0 : count1) + 20000) @(posedge clk);
        $fatal(1, "time-out: the streams did not finish");
    end

endmodule
