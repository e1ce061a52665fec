// Spectrum engine of one channel.  Decimated samples go into a 512-sample
// ring, and every 256 samples of a running Welch average one segment is
// windowed into two transform banks, transformed in place at one butterfly a
// cycle, split into 256 real-input bins, squared and added into the
// accumulator.  Window, butterflies and split share one arithmetic pipeline,
// and the FFT drains that pipeline between stages instead of forwarding.
module jse_spectrum (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        restart,
    input  logic        band_event,
    input  logic        sample_valid,
    input  logic [15:0] sample,
    input  logic        settled,
    input  logic [15:0] welch_count,
    input  logic        welch_start,
    input  logic        welch_stop,
    input  logic        welch_clear,
    output logic        welch_armed,
    output logic        welch_running,
    output logic        welch_done,
    output logic        welch_aborted,
    output logic        welch_clearing,
    output logic [15:0] segments_done,
    output logic [31:0] welch_first,
    output logic [15:0] segment_cycles_max,
    output logic        init_done,
    input  logic        read_req,
    input  logic [7:0]  read_addr,
    output logic        read_valid,
    output logic [31:0] read_data
);

    localparam logic [2:0] PHASE_IDLE = 3'd0;
    localparam logic [2:0] PHASE_LOAD = 3'd1;
    localparam logic [2:0] PHASE_DRAIN = 3'd2;
    localparam logic [2:0] PHASE_FFT = 3'd3;
    localparam logic [2:0] PHASE_SPLIT = 3'd4;
    localparam logic [2:0] PHASE_TAIL = 3'd5;

    // A write is presented 8 cycles after its read, so a pass waits 8 idle
    // cycles (DRAIN_CYCLES + 1) after its last read.  The next pass then
    // starts reading one cycle after the last write of the one before.
    localparam logic [2:0] DRAIN_CYCLES = 3'd7;

    function automatic logic [15:0] saturate16(input logic signed [17:0] value);
        if (value > 18'sd32767) begin
            return 16'h7fff;
        end else if (value < -18'sd32768) begin
            return 16'h8000;
        end else begin
            return value[15:0];
        end
    endfunction

    function automatic logic [7:0] bit_reverse8(input logic [7:0] value);
        for (int i = 0; i < 8; i++) begin
            bit_reverse8[i] = value[7 - i];
        end
    endfunction

    // Sample index and ring writes

    logic        sample_accept;
    logic [7:0]  sample_low_q;
    logic [31:0] block_q;

    assign sample_accept = sample_valid & ~restart;

    logic sample_clk;

    jse_clock_gate u_sample_gate (
        .clk       (clk),
        .enable    (sample_valid | restart),
        .scan_en   (scan_en),
        .gated_clk (sample_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_low_q <= '0;
        end else if (restart) begin
            sample_low_q <= '0;
        end else begin
            sample_low_q <= sample_low_q + 8'd1;
        end
    end

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            block_q <= '0;
        end else if (restart) begin
            block_q <= '0;
        end else if (sample_valid && sample_low_q == 8'hff) begin
            block_q <= block_q + 32'd1;
        end
    end

    logic        ring_write_en;
    logic [7:0]  ring_write_addr;
    logic [31:0] ring_write_data;
    logic [3:0]  ring_write_mask;

    assign ring_write_en = sample_accept;
    assign ring_write_addr = {block_q[0], sample_low_q[7:1]};
    assign ring_write_data = {sample, sample};
    assign ring_write_mask = sample_low_q[0] ? 4'b1100 : 4'b0011;

    // Welch average control

    logic abort_event;
    logic start_accept;
    logic block_start;
    logic block_end;
    logic begin_average;
    logic segment_due;
    logic segment_accept;
    logic segment_complete;
    logic engine_idle;
    logic sweep_active_q;

    logic        armed_q;
    logic        running_q;
    logic        done_q;
    logic        aborted_q;
    logic        first_block_q;
    logic        segment_counts_q;
    logic [15:0] segments_issued_q;
    logic [15:0] segments_done_q;
    logic        last_segment;
    logic        count_reached;
    logic        finish_average;

    // A START that meets an abort event is taken and aborted at once, as in
    // the line and frame averages.
    assign abort_event = restart | band_event | welch_stop | welch_clear;
    assign start_accept = welch_start & ~armed_q & ~running_q;
    assign block_start = sample_accept & (sample_low_q == 8'h00);
    assign block_end = sample_accept & (sample_low_q == 8'hff);
    assign begin_average = armed_q & block_start & settled & ~abort_event;
    assign segment_due = running_q & block_end & ~first_block_q & (segments_issued_q < welch_count) & ~abort_event;
    assign segment_accept = segment_due & engine_idle & ~sweep_active_q;
    assign last_segment = segments_done_q + 16'd1 >= welch_count;

    // WELCH_COUNT can be written while the average runs. One written at or
    // below the segments done ends it once no counted segment is left in the
    // engine, since no further segment is issued to end it.
    assign count_reached = running_q & (segments_done_q >= welch_count) & (segments_issued_q == segments_done_q);
    assign finish_average = (segment_complete & segment_counts_q & last_segment) | (count_reached & ~abort_event);

    // Segment clock, for the sequencer and the segment counts
    // The gate also opens in reset, so that a simulation that starts with
    // rst_n already low still clocks the reset values in.
    logic segment_enable;
    logic segment_clk;

    assign segment_enable = ~engine_idle | segment_complete | sample_valid | welch_start | ~rst_n;

    jse_clock_gate u_segment_gate (
        .clk       (clk),
        .enable    (segment_enable),
        .scan_en   (scan_en),
        .gated_clk (segment_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed_q <= 1'b0;
        end else if (abort_event) begin
            armed_q <= 1'b0;
        end else if (start_accept) begin
            armed_q <= 1'b1;
        end else if (begin_average) begin
            armed_q <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running_q <= 1'b0;
        end else if (abort_event) begin
            running_q <= 1'b0;
        end else if (begin_average) begin
            running_q <= 1'b1;
        end else if (finish_average) begin
            running_q <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_q <= 1'b0;
        end else if (start_accept) begin
            done_q <= 1'b0;
        end else if (finish_average) begin
            done_q <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aborted_q <= 1'b0;
        end else if (abort_event && (armed_q || running_q || start_accept)) begin
            aborted_q <= 1'b1;
        end else if (start_accept) begin
            aborted_q <= 1'b0;
        end
    end

    // The first block of an average only fills the ring
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_block_q <= 1'b0;
        end else if (begin_average) begin
            first_block_q <= 1'b1;
        end else if (block_end) begin
            first_block_q <= 1'b0;
        end
    end

    always_ff @(posedge segment_clk or negedge rst_n) begin
        if (!rst_n) begin
            segments_issued_q <= '0;
        end else if (begin_average) begin
            segments_issued_q <= '0;
        end else if (segment_accept) begin
            segments_issued_q <= segments_issued_q + 16'd1;
        end
    end

    // A segment still in the engine when its average is stopped is written
    // to the accumulator but not counted
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_counts_q <= 1'b0;
        end else if (abort_event || start_accept) begin
            segment_counts_q <= 1'b0;
        end else if (segment_accept) begin
            segment_counts_q <= 1'b1;
        end
    end

    always_ff @(posedge segment_clk or negedge rst_n) begin
        if (!rst_n) begin
            segments_done_q <= '0;
        end else if (start_accept) begin
            segments_done_q <= '0;
        end else if (segment_complete && segment_counts_q) begin
            segments_done_q <= segments_done_q + 16'd1;
        end
    end

    // First block number
    logic first_clk;
    logic [31:0] welch_first_q;

    jse_clock_gate u_first_gate (
        .clk       (clk),
        .enable    (begin_average),
        .scan_en   (scan_en),
        .gated_clk (first_clk)
    );

    always_ff @(posedge first_clk or negedge rst_n) begin
        if (!rst_n) begin
            welch_first_q <= '0;
        end else begin
            welch_first_q <= block_q;
        end
    end

    assign welch_armed = armed_q;
    assign welch_running = running_q;
    assign welch_done = done_q;
    assign welch_aborted = aborted_q;
    assign segments_done = segments_done_q;
    assign welch_first = welch_first_q;

    // A segment that falls due while the engine still holds the previous one
    // is dropped by the logic above, and is a design fault
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!segment_due || (engine_idle && !sweep_active_q));
        end
    end

    // Segment time
    // It counts from the cycle that presents the last sample's ring write to
    // the cycle that presents the last accumulator write.  Both memories take
    // those writes after the same wrapper latency.
    logic [15:0] segment_timer_q;
    logic [15:0] segment_cycles_max_q;

    always_ff @(posedge segment_clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_timer_q <= '0;
        end else if (segment_accept) begin
            segment_timer_q <= 16'd1;
        end else if (!engine_idle && segment_timer_q != 16'hffff) begin
            segment_timer_q <= segment_timer_q + 16'd1;
        end
    end

    always_ff @(posedge segment_clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_cycles_max_q <= '0;
        end else if (segment_complete && segment_timer_q > segment_cycles_max_q) begin
            segment_cycles_max_q <= segment_timer_q;
        end
    end

    assign segment_cycles_max = segment_cycles_max_q;

    // Sequencer

    logic [2:0] phase_q;
    logic [7:0] count_q;
    logic [2:0] fft_stage_q;
    logic       transform_done_q;
    logic [2:0] drain_q;
    logic       segment_parity_q;

    assign engine_idle = phase_q == PHASE_IDLE;

    always_ff @(posedge segment_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q <= PHASE_IDLE;
            count_q <= '0;
            fft_stage_q <= '0;
            transform_done_q <= 1'b0;
            drain_q <= '0;
        end else begin
            case (phase_q)
                PHASE_IDLE: begin
                    if (segment_accept) begin
                        phase_q <= PHASE_LOAD;
                        count_q <= '0;
                        fft_stage_q <= '0;
                        transform_done_q <= 1'b0;
                    end
                end
                PHASE_LOAD: begin
                    count_q <= count_q + 8'd1;
                    if (count_q == 8'hff) begin
                        phase_q <= PHASE_DRAIN;
                        drain_q <= DRAIN_CYCLES;
                    end
                end
                PHASE_DRAIN: begin
                    drain_q <= drain_q - 3'd1;
                    count_q <= '0;
                    if (drain_q == 3'd0) begin
                        phase_q <= transform_done_q ? PHASE_SPLIT : PHASE_FFT;
                    end
                end
                PHASE_FFT: begin
                    count_q <= count_q + 8'd1;
                    if (count_q == 8'h7f) begin
                        phase_q <= PHASE_DRAIN;
                        drain_q <= DRAIN_CYCLES;
                        fft_stage_q <= fft_stage_q + 3'd1;
                        transform_done_q <= fft_stage_q == 3'd7;
                    end
                end
                PHASE_SPLIT: begin
                    count_q <= count_q + 8'd1;
                    if (count_q == 8'hff) begin
                        phase_q <= PHASE_TAIL;
                    end
                end
                PHASE_TAIL: begin
                    if (segment_complete) begin
                        phase_q <= PHASE_IDLE;
                    end
                end
                default: begin
                    phase_q <= PHASE_IDLE;
                end
            endcase
        end
    end

    // The segment's first sample is 256 (q - 1), q being the block that the
    // due sample closes, so its ring words start at half (q - 1) mod 2
    always_ff @(posedge segment_clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_parity_q <= 1'b0;
        end else if (segment_accept) begin
            segment_parity_q <= ~block_q[0];
        end
    end

    // Issue decode

    logic issue_load;
    logic issue_fft;
    logic issue_split;

    assign issue_load = phase_q == PHASE_LOAD;
    assign issue_fft = phase_q == PHASE_FFT;
    assign issue_split = phase_q == PHASE_SPLIT;

    // Butterfly j of stage t pairs a (j with a zero put in at bit 7 - t) with
    // b = a + 128 >> t, and uses twiddle u = (j << t) mod 128
    logic [2:0] span_bit;
    logic [7:0] low_mask;
    logic [7:0] butterfly_index;
    logic [7:0] fft_a;
    logic [7:0] fft_b;
    logic [6:0] fft_twiddle;
    logic       fft_swap;

    assign span_bit = 3'd7 - fft_stage_q;
    assign low_mask = (8'd1 << span_bit) - 8'd1;
    assign butterfly_index = {1'b0, count_q[6:0]};
    assign fft_a = (butterfly_index & low_mask) | ((butterfly_index & ~low_mask) << 1);
    assign fft_b = fft_a | (8'd1 << span_bit);
    assign fft_twiddle = 7'(count_q[6:0] << fft_stage_q);
    assign fft_swap = ^fft_a;

    // The split reads bins in pairs k, 256 - k: 0, 128, 1, 255, 2, 254, ...
    logic [6:0] split_pair;
    logic [7:0] split_bin;
    logic [7:0] split_addr;
    logic       split_bank;

    assign split_pair = count_q[7:1];
    assign split_bin = !count_q[0] ? {1'b0, split_pair} : (split_pair == 7'd0) ? 8'd128 : 8'd0 - {1'b0, split_pair};
    assign split_addr = bit_reverse8(split_bin);
    assign split_bank = ^split_bin;

    // Memory reads
    logic       ring_read_en;
    logic [7:0] ring_read_addr;
    logic       bank_a_read_en;
    logic [6:0] bank_a_read_addr;
    logic       bank_b_read_en;
    logic [6:0] bank_b_read_addr;

    assign ring_read_en = issue_load;
    assign ring_read_addr = {segment_parity_q ^ count_q[7], count_q[6:0]};
    assign bank_a_read_en = issue_fft | (issue_split & ~split_bank);
    assign bank_b_read_en = issue_fft | (issue_split & split_bank);

    always_comb begin
        if (issue_fft) begin
            bank_a_read_addr = fft_swap ? fft_b[6:0] : fft_a[6:0];
            bank_b_read_addr = fft_swap ? fft_a[6:0] : fft_b[6:0];
        end else begin
            bank_a_read_addr = split_addr[6:0];
            bank_b_read_addr = split_addr[6:0];
        end
    end

    // The ring is never read and written at one word in the same cycle,
    // because the byte-masked write would not be merged by the bypass
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(ring_read_en && ring_write_en && ring_read_addr == ring_write_addr));
        end
    end

    // Datapath clocks

    // Data registers below hold no state between segments and run only
    // while a segment is in the engine.  Valid bits stay on clk.  Each
    // section of the pipeline has its own gate with the same enable, so
    // that no gate drives more than about 300 flops and the flops of one
    // gate sit together.
    logic issue_clk;
    logic read_clk;
    logic operand_clk;
    logic rotator_clk;
    logic output_clk;
    logic power_clk;

    jse_clock_gate u_datapath_gate_issue (
        .clk       (clk),
        .enable    (~engine_idle),
        .scan_en   (scan_en),
        .gated_clk (issue_clk)
    );

    jse_clock_gate u_datapath_gate_read (
        .clk       (clk),
        .enable    (~engine_idle),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    jse_clock_gate u_datapath_gate_operand (
        .clk       (clk),
        .enable    (~engine_idle),
        .scan_en   (scan_en),
        .gated_clk (operand_clk)
    );

    jse_clock_gate u_datapath_gate_rotator (
        .clk       (clk),
        .enable    (~engine_idle),
        .scan_en   (scan_en),
        .gated_clk (rotator_clk)
    );

    jse_clock_gate u_datapath_gate_output (
        .clk       (clk),
        .enable    (~engine_idle),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    jse_clock_gate u_datapath_gate_power (
        .clk       (clk),
        .enable    (~engine_idle),
        .scan_en   (scan_en),
        .gated_clk (power_clk)
    );

    // Control pipeline across the memory read latency

    logic       p1_valid_q;
    logic       p1_load_q;
    logic       p1_fft_q;
    logic       p1_split_q;
    logic       p1_last_q;
    logic       p1_swap_q;
    logic       p1_self_q;
    logic       p1_first_q;
    logic [7:0] p1_addr0_q;
    logic [7:0] p1_addr1_q;
    logic [7:0] p1_twiddle_q;

    logic       p2_valid_q;
    logic       p2_load_q;
    logic       p2_fft_q;
    logic       p2_split_q;
    logic       p2_last_q;
    logic       p2_swap_q;
    logic       p2_self_q;
    logic       p2_first_q;
    logic [7:0] p2_addr0_q;
    logic [7:0] p2_addr1_q;
    logic [7:0] p2_twiddle_q;

    logic        p3_valid_q;
    logic        p3_load_q;
    logic        p3_fft_q;
    logic        p3_split_q;
    logic        p3_last_q;
    logic        p3_swap_q;
    logic        p3_self_q;
    logic        p3_first_q;
    logic [7:0]  p3_addr0_q;
    logic [7:0]  p3_addr1_q;
    logic [14:0] p3_cosine_q;
    logic        p3_cosine_negative_q;
    logic [14:0] p3_sine_q;
    logic [14:0] p3_hann_low_q;
    logic [14:0] p3_hann_high_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_valid_q <= 1'b0;
            p2_valid_q <= 1'b0;
            p3_valid_q <= 1'b0;
        end else begin
            p1_valid_q <= issue_load | issue_fft | issue_split;
            p2_valid_q <= p1_valid_q;
            p3_valid_q <= p2_valid_q;
        end
    end

    always_ff @(posedge issue_clk) begin
        p1_load_q <= issue_load;
        p1_fft_q <= issue_fft;
        p1_split_q <= issue_split;
        p1_last_q <= issue_split & (count_q == 8'hff);
        p1_swap_q <= issue_fft ? fft_swap : split_bank;
        p1_self_q <= split_pair == 7'd0;
        p1_first_q <= ~count_q[0];
        p1_addr0_q <= issue_fft ? fft_a : issue_split ? split_bin : count_q;
        p1_addr1_q <= fft_b;
        p1_twiddle_q <= issue_fft ? {fft_twiddle, 1'b0} : split_bin;
    end

    always_ff @(posedge issue_clk) begin
        p2_load_q <= p1_load_q;
        p2_fft_q <= p1_fft_q;
        p2_split_q <= p1_split_q;
        p2_last_q <= p1_last_q;
        p2_swap_q <= p1_swap_q;
        p2_self_q <= p1_self_q;
        p2_first_q <= p1_first_q;
        p2_addr0_q <= p1_addr0_q;
        p2_addr1_q <= p1_addr1_q;
        p2_twiddle_q <= p1_twiddle_q;
    end

    // Coefficient tables
    logic [14:0] rom_cosine;
    logic        rom_cosine_negative;
    logic [14:0] rom_sine;
    logic [6:0]  hann_index;
    logic [14:0] hann_even;
    logic [14:0] hann_odd;

    jse_twiddle_rom u_twiddle_rom (
        .index            (p2_twiddle_q),
        .cosine_magnitude (rom_cosine),
        .cosine_negative  (rom_cosine_negative),
        .sine             (rom_sine)
    );

    // Words 128 to 255 take the window's second half, T[511 - i]
    assign hann_index = p2_addr0_q[7] ? ~p2_addr0_q[6:0] : p2_addr0_q[6:0];

    jse_hann_rom u_hann_rom (
        .index      (hann_index),
        .even_value (hann_even),
        .odd_value  (hann_odd)
    );

    always_ff @(posedge issue_clk) begin
        p3_load_q <= p2_load_q;
        p3_fft_q <= p2_fft_q;
        p3_split_q <= p2_split_q;
        p3_last_q <= p2_last_q;
        p3_swap_q <= p2_swap_q;
        p3_self_q <= p2_self_q;
        p3_first_q <= p2_first_q;
        p3_addr0_q <= p2_addr0_q;
        p3_addr1_q <= p2_addr1_q;
        p3_cosine_q <= rom_cosine;
        p3_cosine_negative_q <= rom_cosine_negative;
        p3_sine_q <= rom_sine;
        p3_hann_low_q <= p2_addr0_q[7] ? hann_odd : hann_even;
        p3_hann_high_q <= p2_addr0_q[7] ? hann_even : hann_odd;
    end

    // Memories

    logic [31:0] ring_read_data;
    logic [31:0] bank_a_read_data;
    logic [31:0] bank_b_read_data;
    logic [31:0] accum_read_data;

    logic        bank_a_write_en;
    logic [6:0]  bank_a_write_addr;
    logic [31:0] bank_a_write_data;
    logic        bank_b_write_en;
    logic [6:0]  bank_b_write_addr;
    logic [31:0] bank_b_write_data;

    logic        accum_write_en;
    logic [7:0]  accum_write_addr;
    logic [31:0] accum_write_data;
    logic        accum_read_en;
    logic [7:0]  accum_read_addr;

    jse_sram_256x32 u_ring_ram (
        .clk        (clk),
        .scan_en    (scan_en),
        .write_en   (ring_write_en),
        .write_addr (ring_write_addr),
        .write_data (ring_write_data),
        .write_mask (ring_write_mask),
        .read_en    (ring_read_en),
        .read_addr  (ring_read_addr),
        .read_data  (ring_read_data)
    );

    jse_sram_256x32 u_bank_a_ram (
        .clk        (clk),
        .scan_en    (scan_en),
        .write_en   (bank_a_write_en),
        .write_addr ({1'b0, bank_a_write_addr}),
        .write_data (bank_a_write_data),
        .write_mask (4'hf),
        .read_en    (bank_a_read_en),
        .read_addr  ({1'b0, bank_a_read_addr}),
        .read_data  (bank_a_read_data)
    );

    jse_sram_256x32 u_bank_b_ram (
        .clk        (clk),
        .scan_en    (scan_en),
        .write_en   (bank_b_write_en),
        .write_addr ({1'b0, bank_b_write_addr}),
        .write_data (bank_b_write_data),
        .write_mask (4'hf),
        .read_en    (bank_b_read_en),
        .read_addr  ({1'b0, bank_b_read_addr}),
        .read_data  (bank_b_read_data)
    );

    jse_sram_256x32 u_accum_ram (
        .clk        (clk),
        .scan_en    (scan_en),
        .write_en   (accum_write_en),
        .write_addr (accum_write_addr),
        .write_data (accum_write_data),
        .write_mask (4'hf),
        .read_en    (accum_read_en),
        .read_addr  (accum_read_addr),
        .read_data  (accum_read_data)
    );

    // Read stage

    // In the split, word_b and word_c hold the two words read before word_a,
    // so a bin meets its partner k, 256 - k one cycle after its own word.
    logic        r_valid_q;
    logic        r_load_q;
    logic        r_fft_q;
    logic        r_split_q;
    logic        r_last_q;
    logic        r_self_q;
    logic        r_first_q;
    logic [7:0]  r_addr0_q;
    logic [7:0]  r_addr1_q;
    logic [15:0] r_coef_a_q;
    logic [15:0] r_coef_b_q;
    logic [15:0] r_coef_c_q;
    logic [31:0] r_word_a_q;
    logic [31:0] r_word_b_q;
    logic [31:0] r_word_c_q;

    logic        r_prev_valid_q;
    logic        r_prev_split_q;
    logic        r_prev_last_q;
    logic        r_prev_self_q;
    logic        r_prev_first_q;
    logic [7:0]  r_prev_addr0_q;
    logic [15:0] r_prev_coef_a_q;
    logic [15:0] r_prev_coef_b_q;

    logic [15:0] cosine_value;
    logic [31:0] bank_first_word;
    logic [31:0] bank_second_word;

    assign cosine_value = p3_cosine_negative_q ? 16'd0 - {1'b0, p3_cosine_q} : {1'b0, p3_cosine_q};
    assign bank_first_word = p3_swap_q ? bank_b_read_data : bank_a_read_data;
    assign bank_second_word = p3_swap_q ? bank_a_read_data : bank_b_read_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r_valid_q <= 1'b0;
            r_prev_valid_q <= 1'b0;
        end else begin
            r_valid_q <= p3_valid_q;
            r_prev_valid_q <= r_valid_q;
        end
    end

    always_ff @(posedge read_clk) begin
        r_load_q <= p3_load_q;
        r_fft_q <= p3_fft_q;
        r_split_q <= p3_split_q;
        r_last_q <= p3_last_q;
        r_self_q <= p3_self_q;
        r_first_q <= p3_first_q;
        r_addr0_q <= p3_addr0_q;
        r_addr1_q <= p3_addr1_q;
        r_coef_a_q <= p3_load_q ? {1'b0, p3_hann_low_q} : cosine_value;
        r_coef_b_q <= p3_load_q ? 16'd0 : {1'b0, p3_sine_q};
        r_coef_c_q <= p3_load_q ? {1'b0, p3_hann_high_q} : cosine_value;
        r_word_a_q <= p3_load_q ? ring_read_data : bank_first_word;
        r_word_b_q <= p3_fft_q ? bank_second_word : r_word_a_q;
        r_word_c_q <= r_word_b_q;
    end

    always_ff @(posedge read_clk) begin
        r_prev_split_q <= r_split_q;
        r_prev_last_q <= r_last_q;
        r_prev_self_q <= r_self_q;
        r_prev_first_q <= r_first_q;
        r_prev_addr0_q <= r_addr0_q;
        r_prev_coef_a_q <= r_coef_a_q;
        r_prev_coef_b_q <= r_coef_b_q;
    end

    // Operand stage

    logic        split_item;
    logic        f_valid_next;
    logic [31:0] first_word;
    logic [31:0] second_word;
    logic signed [16:0] first_real;
    logic signed [16:0] first_imag;
    logic signed [16:0] second_real;
    logic signed [16:0] second_imag;

    // A split bin uses the previous word as A and its partner as conj(B)
    assign split_item = r_prev_valid_q & r_prev_split_q;
    assign f_valid_next = (r_valid_q & ~r_split_q) | split_item;
    assign first_word = split_item ? r_word_b_q : r_word_a_q;

    always_comb begin
        if (!split_item) begin
            second_word = r_word_b_q;
        end else if (r_prev_self_q) begin
            second_word = r_word_b_q;
        end else if (r_prev_first_q) begin
            second_word = r_word_a_q;
        end else begin
            second_word = r_word_c_q;
        end
    end

    assign first_real = 17'(signed'(first_word[31:16]));
    assign first_imag = 17'(signed'(first_word[15:0]));
    assign second_real = 17'(signed'(second_word[31:16]));
    assign second_imag = 17'(signed'(second_word[15:0]));

    logic               f_valid_q;
    logic               f_load_q;
    logic               f_fft_q;
    logic               f_split_q;
    logic               f_last_q;
    logic [7:0]         f_addr0_q;
    logic [7:0]         f_addr1_q;
    logic signed [16:0] f_d0_q;
    logic signed [16:0] f_d1_q;
    logic signed [16:0] f_pass_real_q;
    logic signed [16:0] f_pass_imag_q;
    logic signed [15:0] f_coef_a_q;
    logic signed [15:0] f_coef_b_q;
    logic signed [15:0] f_coef_c_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f_valid_q <= 1'b0;
        end else begin
            f_valid_q <= f_valid_next;
        end
    end

    always_ff @(posedge operand_clk) begin
        f_load_q <= ~split_item & r_load_q;
        f_fft_q <= ~split_item & r_fft_q;
        f_split_q <= split_item;
        f_last_q <= split_item & r_prev_last_q;
        f_addr0_q <= split_item ? r_prev_addr0_q : r_addr0_q;
        f_addr1_q <= r_addr1_q;
        f_coef_a_q <= split_item ? r_prev_coef_a_q : r_coef_a_q;
        f_coef_b_q <= split_item ? r_prev_coef_b_q : r_coef_b_q;
        f_coef_c_q <= split_item ? r_prev_coef_a_q : r_coef_c_q;
        f_pass_real_q <= first_real + second_real;
        f_pass_imag_q <= split_item ? first_imag - second_imag : first_imag + second_imag;
    end

    // Butterfly: d0 = ar - br, d1 = ai - bi.  Split: d0 = Oi, d1 = -Or, so
    // that the same rotation gives Cs Oi - Ss Or and -Cs Or - Ss Oi.
    always_ff @(posedge operand_clk) begin
        if (split_item) begin
            f_d0_q <= first_imag + second_imag;
            f_d1_q <= second_real - first_real;
        end else if (r_load_q) begin
            f_d0_q <= first_imag;
            f_d1_q <= first_real;
        end else begin
            f_d0_q <= first_real - second_real;
            f_d1_q <= first_imag - second_imag;
        end
    end

    // Multiply stages

    logic signed [33:0] rotated_sum;
    logic signed [33:0] rotated_difference;

    jse_rotator u_rotator (
        .clk        (rotator_clk),
        .d0         (f_d0_q),
        .d1         (f_d1_q),
        .coef_a     (f_coef_a_q),
        .coef_b     (f_coef_b_q),
        .coef_c     (f_coef_c_q),
        .sum        (rotated_sum),
        .difference (rotated_difference)
    );

    logic               m1_valid_q;
    logic               m1_load_q;
    logic               m1_fft_q;
    logic               m1_split_q;
    logic               m1_last_q;
    logic [7:0]         m1_addr0_q;
    logic [7:0]         m1_addr1_q;
    logic signed [16:0] m1_pass_real_q;
    logic signed [16:0] m1_pass_imag_q;

    logic               m2_valid_q;
    logic               m2_load_q;
    logic               m2_fft_q;
    logic               m2_split_q;
    logic               m2_last_q;
    logic [7:0]         m2_addr0_q;
    logic [7:0]         m2_addr1_q;
    logic signed [16:0] m2_pass_real_q;
    logic signed [16:0] m2_pass_imag_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m1_valid_q <= 1'b0;
            m2_valid_q <= 1'b0;
        end else begin
            m1_valid_q <= f_valid_q;
            m2_valid_q <= m1_valid_q;
        end
    end

    always_ff @(posedge operand_clk) begin
        m1_load_q <= f_load_q;
        m1_fft_q <= f_fft_q;
        m1_split_q <= f_split_q;
        m1_last_q <= f_last_q;
        m1_addr0_q <= f_addr0_q;
        m1_addr1_q <= f_addr1_q;
        m1_pass_real_q <= f_pass_real_q;
        m1_pass_imag_q <= f_pass_imag_q;
    end

    always_ff @(posedge operand_clk) begin
        m2_load_q <= m1_load_q;
        m2_fft_q <= m1_fft_q;
        m2_split_q <= m1_split_q;
        m2_last_q <= m1_last_q;
        m2_addr0_q <= m1_addr0_q;
        m2_addr1_q <= m1_addr1_q;
        m2_pass_real_q <= m1_pass_real_q;
        m2_pass_imag_q <= m1_pass_imag_q;
    end

    // Output stage: bank writes and split results

    logic [31:0]        upper_word;
    logic [31:0]        lower_word;
    logic [31:0]        window_word;
    logic               output_swap;
    logic signed [19:0] split_real_sum;
    logic signed [19:0] split_imag_sum;

    // The sums of a butterfly are 17 bits and its rotated parts are
    // saturated after the shift.  Window products fit 16 bits after >>> 15.
    assign upper_word = {m2_pass_real_q[16:1], m2_pass_imag_q[16:1]};
    assign lower_word = {saturate16(rotated_sum[33:16]), saturate16(rotated_difference[33:16])};
    assign window_word = {rotated_sum[30:15], rotated_difference[30:15]};
    assign output_swap = ^m2_addr0_q;
    assign split_real_sum = 20'(m2_pass_real_q) + 20'(signed'(rotated_sum[33:15]));
    assign split_imag_sum = 20'(m2_pass_imag_q) + 20'(signed'(rotated_difference[33:15]));

    logic               o_bank_a_en_q;
    logic               o_bank_b_en_q;
    logic [6:0]         o_bank_a_addr_q;
    logic [6:0]         o_bank_b_addr_q;
    logic [31:0]        o_bank_a_data_q;
    logic [31:0]        o_bank_b_data_q;
    logic               o_split_valid_q;
    logic               o_last_q;
    logic [7:0]         o_bin_q;
    logic signed [17:0] o_real_q;
    logic signed [17:0] o_imag_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            o_bank_a_en_q <= 1'b0;
            o_bank_b_en_q <= 1'b0;
            o_split_valid_q <= 1'b0;
        end else begin
            o_bank_a_en_q <= m2_valid_q & (m2_fft_q | (m2_load_q & ~output_swap));
            o_bank_b_en_q <= m2_valid_q & (m2_fft_q | (m2_load_q & output_swap));
            o_split_valid_q <= m2_valid_q & m2_split_q;
        end
    end

    always_ff @(posedge output_clk) begin
        if (m2_load_q) begin
            o_bank_a_addr_q <= m2_addr0_q[6:0];
            o_bank_b_addr_q <= m2_addr0_q[6:0];
            o_bank_a_data_q <= window_word;
            o_bank_b_data_q <= window_word;
        end else if (output_swap) begin
            o_bank_a_addr_q <= m2_addr1_q[6:0];
            o_bank_b_addr_q <= m2_addr0_q[6:0];
            o_bank_a_data_q <= lower_word;
            o_bank_b_data_q <= upper_word;
        end else begin
            o_bank_a_addr_q <= m2_addr0_q[6:0];
            o_bank_b_addr_q <= m2_addr1_q[6:0];
            o_bank_a_data_q <= upper_word;
            o_bank_b_data_q <= lower_word;
        end
    end

    always_ff @(posedge output_clk) begin
        o_last_q <= m2_last_q;
        o_bin_q <= m2_addr0_q;
        o_real_q <= split_real_sum[18:1];
        o_imag_q <= split_imag_sum[18:1];
    end

    assign bank_a_write_en = o_bank_a_en_q;
    assign bank_a_write_addr = o_bank_a_addr_q;
    assign bank_a_write_data = o_bank_a_data_q;
    assign bank_b_write_en = o_bank_b_en_q;
    assign bank_b_write_addr = o_bank_b_addr_q;
    assign bank_b_write_data = o_bank_b_data_q;

    // Power and accumulate

    logic [31:0] bin_power;

    jse_power u_power (
        .clk       (power_clk),
        .real_part (o_real_q),
        .imag_part (o_imag_q),
        .power     (bin_power)
    );

    // The accumulator is read as the split result leaves the output stage,
    // so the old sum arrives together with the power three cycles later.
    logic       q1_valid_q;
    logic       q2_valid_q;
    logic       q3_valid_q;
    logic       q1_last_q;
    logic       q2_last_q;
    logic       q3_last_q;
    logic [7:0] q1_bin_q;
    logic [7:0] q2_bin_q;
    logic [7:0] q3_bin_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q1_valid_q <= 1'b0;
            q2_valid_q <= 1'b0;
            q3_valid_q <= 1'b0;
        end else begin
            q1_valid_q <= o_split_valid_q;
            q2_valid_q <= q1_valid_q;
            q3_valid_q <= q2_valid_q;
        end
    end

    always_ff @(posedge output_clk) begin
        q1_last_q <= o_last_q;
        q2_last_q <= q1_last_q;
        q3_last_q <= q2_last_q;
        q1_bin_q <= o_bin_q;
        q2_bin_q <= q1_bin_q;
        q3_bin_q <= q2_bin_q;
    end

    logic [32:0] accum_sum;
    logic        add_valid_q;
    logic        add_last_q;
    logic [7:0]  add_bin_q;
    logic [31:0] add_data_q;

    assign accum_sum = {1'b0, accum_read_data} + {1'b0, bin_power};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_valid_q <= 1'b0;
        end else begin
            add_valid_q <= q3_valid_q;
        end
    end

    always_ff @(posedge output_clk) begin
        add_last_q <= q3_last_q;
        add_bin_q <= q3_bin_q;
        add_data_q <= accum_sum[32] ? 32'hffff_ffff : accum_sum[31:0];
    end

    assign segment_complete = add_valid_q & add_last_q;

    // Accumulator clear

    // The sweep after rst_n starts at once.  A clear command waits until
    // the engine has written its last bin, so no old sum comes back.
    logic       clear_pending_q;
    logic       clearing_q;
    logic       init_done_q;
    logic [7:0] sweep_addr_q;
    logic       sweep_start;

    assign sweep_start = clear_pending_q & engine_idle & ~sweep_active_q;

    // Accumulator address clock, for the sweep and host reads
    // The gate also opens in reset, so that a simulation that starts with
    // rst_n already low still clocks the reset values in.
    logic address_clk;

    jse_clock_gate u_address_gate (
        .clk       (clk),
        .enable    (read_req | clear_pending_q | sweep_active_q | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (address_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_pending_q <= 1'b0;
        end else if (welch_clear) begin
            clear_pending_q <= 1'b1;
        end else if (sweep_start) begin
            clear_pending_q <= 1'b0;
        end
    end

    always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active_q <= 1'b1;
            sweep_addr_q <= '0;
        end else if (sweep_start) begin
            sweep_active_q <= 1'b1;
            sweep_addr_q <= '0;
        end else if (sweep_active_q) begin
            sweep_active_q <= sweep_addr_q != 8'hff;
            sweep_addr_q <= sweep_addr_q + 8'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing_q <= 1'b0;
        end else if (welch_clear) begin
            clearing_q <= 1'b1;
        end else if (sweep_active_q && sweep_addr_q == 8'hff && !clear_pending_q) begin
            clearing_q <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_done_q <= 1'b0;
        end else if (sweep_active_q && sweep_addr_q == 8'hff) begin
            init_done_q <= 1'b1;
        end
    end

    assign welch_clearing = clearing_q;
    assign init_done = init_done_q;

    assign accum_write_en = add_valid_q | sweep_active_q;
    assign accum_write_addr = sweep_active_q ? sweep_addr_q : add_bin_q;
    assign accum_write_data = sweep_active_q ? 32'd0 : add_data_q;

    // Host reads

    // A host read takes port 1 in any cycle in which the engine reads no bin
    logic       host_pending_q;
    logic [7:0] host_addr_q;
    logic       host_issue;
    logic       host_read1_q;
    logic       host_read2_q;
    logic       host_read3_q;
    logic       read_valid_q;

    assign host_issue = host_pending_q & ~o_split_valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_pending_q <= 1'b0;
        end else if (read_req) begin
            host_pending_q <= 1'b1;
        end else if (host_issue) begin
            host_pending_q <= 1'b0;
        end
    end

    always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            host_addr_q <= '0;
        end else if (read_req) begin
            host_addr_q <= read_addr;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_read1_q <= 1'b0;
            host_read2_q <= 1'b0;
            host_read3_q <= 1'b0;
            read_valid_q <= 1'b0;
        end else begin
            host_read1_q <= host_issue;
            host_read2_q <= host_read1_q;
            host_read3_q <= host_read2_q;
            read_valid_q <= host_read3_q;
        end
    end

    assign accum_read_en = o_split_valid_q | host_issue;
    assign accum_read_addr = o_split_valid_q ? o_bin_q : host_addr_q;

    logic        read_data_clk;
    logic [31:0] read_data_q;

    jse_clock_gate u_read_data_gate (
        .clk       (clk),
        .enable    (host_read3_q),
        .scan_en   (scan_en),
        .gated_clk (read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
        read_data_q <= accum_read_data;
    end

    assign read_valid = read_valid_q;
    assign read_data = read_data_q;

endmodule
