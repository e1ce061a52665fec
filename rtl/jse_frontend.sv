// Receive front end: timing reference decoding and raster tags
//
// Every beat popped from the FIFO is decoded, so the raster position stays
// right while ENABLE is 0, but only enabled beats are passed on. A beat is
// held until the next one has been decoded, because in HD the LN1 word of a
// line arrives one beat after the position 0 beat that already needs the new
// line number. The frame bin multiply then runs in two stages beside the last
// two beat registers, and the line bin is a running sum of the LINE_SCALE
// taken at the line's EAV.
module jse_frontend (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        restart,
    input  logic        enable,
    input  logic [23:0] line_scale,
    input  logic [23:0] frame_scale,

    input  logic        fifo_valid,
    output logic        fifo_ready,
    input  logic [65:0] fifo_data,

    output logic        beat_valid,
    output logic [11:0] beat_phase0,
    output logic [11:0] beat_phase1,
    output logic        beat_tagged,
    output logic [8:0]  beat_line_bin,
    output logic [9:0]  beat_frame_bin,
    output logic        beat_line_start,
    output logic        beat_frame_start,

    output logic        locked,
    output logic        hd,
    output logic        field,
    output logic        vertical,
    output logic [31:0] beats
);

    assign fifo_ready = 1'b1;

    // FIFO word register
    logic        in_valid;
    logic        in_keep;
    logic        in_drop;
    logic        in_hd;
    logic [9:0]  in_luma0;
    logic [9:0]  in_luma1;
    logic [11:0] in_phase0;
    logic [11:0] in_phase1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= fifo_valid & ~restart;
        end
    end

    always_ff @(posedge clk) begin
        in_keep   <= enable;
        in_drop   <= fifo_data[65];
        in_hd     <= fifo_data[64];
        in_luma0  <= fifo_data[63:54];
        in_luma1  <= fifo_data[43:34];
        in_phase0 <= fifo_data[23:12];
        in_phase1 <= fifo_data[11:0];
    end

    // Decode clock
    // The registers on it change only with a popped beat or in restart, so
    // their blocks leave in_valid out where it is the only condition.
    logic decode_enable;
    logic decode_clk;

    assign decode_enable = in_valid | restart;

    jse_clock_gate u_decode_gate (
        .clk       (clk),
        .enable    (decode_enable),
        .scan_en   (scan_en),
        .gated_clk (decode_clk)
    );

    // Timing reference codes
    // A 3G code fills two beats, so its XYZ word is always video1 of the
    // second beat. An HD code takes four beats.
    logic [9:0] history0;
    logic [9:0] history1;
    logic [9:0] history2;
    logic       code_3g;
    logic       code_hd;
    logic       code_found;
    logic [9:0] code_word;
    logic       eav;

    assign code_3g    = (history1 == 10'h3ff) & (history0 == 10'h000) & (in_luma0 == 10'h000) & in_luma1[9];
    assign code_hd    = (history2 == 10'h3ff) & (history1 == 10'h000) & (history0 == 10'h000) & in_luma0[9];
    assign code_found = in_hd ? code_hd : code_3g;
    assign code_word  = in_hd ? in_luma0 : in_luma1;
    assign eav        = code_found & code_word[6];

    always_ff @(posedge decode_clk or negedge rst_n) begin
        if (!rst_n) begin
            history0 <= 10'h000;
            history1 <= 10'h000;
            history2 <= 10'h000;
        end else if (restart) begin
            history0 <= 10'h000;
            history1 <= 10'h000;
            history2 <= 10'h000;
        end else if (in_hd) begin
            history0 <= in_luma0;
            history1 <= history0;
            history2 <= history1;
        end else begin
            history0 <= in_luma1;
            history1 <= in_luma0;
            history2 <= history0;
        end
    end

    // Last code flags and line format
    always_ff @(posedge decode_clk or negedge rst_n) begin
        if (!rst_n) begin
            field    <= 1'b0;
            vertical <= 1'b0;
            hd       <= 1'b0;
        end else if (restart) begin
            field    <= 1'b0;
            vertical <= 1'b0;
            hd       <= 1'b0;
        end else begin
            hd <= in_hd;
            if (code_found) begin
                field    <= code_word[8];
                vertical <= code_word[7];
            end
        end
    end

    // Line scale of the current line
    // LINE_SCALE is taken at each EAV, so that a write applies from the next
    // line and a line is never binned with two scales.
    logic        line_scale_clk;
    logic [23:0] line_scale_held;

    jse_clock_gate u_line_scale_gate (
        .clk       (clk),
        .enable    (in_valid & eav),
        .scan_en   (scan_en),
        .gated_clk (line_scale_clk)
    );

    always_ff @(posedge line_scale_clk) begin
        line_scale_held <= line_scale;
    end

    // Sample position and line bin
    // position holds the position of the next beat's first word, and
    // line_sum holds position * line_scale_held. Bit 25 of line_sum is
    // sticky, because from 2^25 on the line bin is 511 whatever is added.
    logic [11:0] position;
    logic [25:0] line_sum;
    logic        after_eav;
    logic [1:0]  position_step;
    logic [24:0] line_step;
    logic [8:0]  line_bin;

    always_comb begin
        if (position == 12'd4095) begin
            position_step = 2'd0;
        end else if (in_hd || position == 12'd4094) begin
            position_step = 2'd1;
        end else begin
            position_step = 2'd2;
        end
    end

    always_comb begin
        case (position_step)
            2'd1:    line_step = {1'b0, line_scale_held};
            2'd2:    line_step = {line_scale_held, 1'b0};
            default: line_step = 25'd0;
        endcase
    end

    assign line_bin = line_sum[25] ? 9'd511 : line_sum[24:16];

    always_ff @(posedge decode_clk or negedge rst_n) begin
        if (!rst_n) begin
            position  <= 12'd4095;
            line_sum  <= {1'b1, 25'd0};
            after_eav <= 1'b0;
        end else if (restart) begin
            position  <= 12'd4095;
            line_sum  <= {1'b1, 25'd0};
            after_eav <= 1'b0;
        end else if (eav) begin
            position  <= 12'd0;
            line_sum  <= 26'd0;
            after_eav <= 1'b1;
        end else begin
            position  <= position + {10'd0, position_step};
            after_eav <= 1'b0;
            if (!line_sum[25]) begin
                line_sum <= line_sum + {1'b0, line_step};
            end
        end
    end

    // Hold register
    logic        hold_valid;
    logic        hold_keep;
    logic        hold_drop;
    logic        hold_hd;
    logic        hold_first;
    logic [6:0]  hold_line_low;
    logic [3:0]  hold_line_high_3g;
    logic [8:0]  hold_line_bin;
    logic [11:0] hold_phase0;
    logic [11:0] hold_phase1;
    logic        release_beat;

    assign release_beat = in_valid & hold_valid;

    always_ff @(posedge decode_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else if (restart) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= 1'b1;
        end
    end

    always_ff @(posedge decode_clk) begin
        if (in_valid) begin
            hold_keep         <= in_keep;
            hold_drop         <= in_drop;
            hold_hd           <= in_hd;
            hold_first        <= after_eav;
            hold_line_low     <= in_luma0[8:2];
            hold_line_high_3g <= in_luma1[5:2];
            hold_line_bin     <= line_bin;
            hold_phase0       <= in_phase0;
            hold_phase1       <= in_phase1;
        end
    end

    // Lock and line number, set as the held beat leaves
    // In HD the LN1 word is the beat now being decoded. A drop flag on that
    // beat means LN1 was lost, so the line does not lock.
    logic [10:0] line_number;
    logic [10:0] line_minus_one;
    logic        line_valid;
    logic        locked_next;
    logic [10:0] line_minus_one_q;

    assign line_number    = {hold_hd ? in_luma0[5:2] : hold_line_high_3g, hold_line_low};
    assign line_minus_one = line_number - 11'd1;
    assign line_valid     = (line_number != 11'd0) & ~(hold_hd & in_drop);

    always_comb begin
        if (hold_drop) begin
            locked_next = 1'b0;
        end else if (hold_first) begin
            locked_next = line_valid;
        end else begin
            locked_next = locked;
        end
    end

    always_ff @(posedge decode_clk or negedge rst_n) begin
        if (!rst_n) begin
            locked <= 1'b0;
        end else if (restart) begin
            locked <= 1'b0;
        end else if (release_beat) begin
            locked <= locked_next;
        end
    end

    logic line_clk;

    jse_clock_gate u_line_gate (
        .clk       (clk),
        .enable    (release_beat & hold_first),
        .scan_en   (scan_en),
        .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
        line_minus_one_q <= line_minus_one;
    end

    // Released beat, two stages
    logic        stage1_valid;
    logic        stage1_tagged;
    logic [8:0]  stage1_line_bin;
    logic        stage1_line_start;
    logic        stage1_frame_start;
    logic [11:0] stage1_phase0;
    logic [11:0] stage1_phase1;
    logic        stage2_valid;
    logic        stage2_tagged;
    logic [8:0]  stage2_line_bin;
    logic        stage2_line_start;
    logic        stage2_frame_start;
    logic [11:0] stage2_phase0;
    logic [11:0] stage2_phase1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else if (restart) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            stage1_valid <= release_beat & hold_keep;
            stage2_valid <= stage1_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage1_tagged      <= locked_next;
        stage1_line_bin    <= locked_next ? hold_line_bin : 9'd0;
        stage1_line_start  <= locked_next & hold_first;
        stage1_frame_start <= locked_next & hold_first & (line_minus_one == 11'd0);
        stage1_phase0      <= hold_phase0;
        stage1_phase1      <= hold_phase1;
        stage2_tagged      <= stage1_tagged;
        stage2_line_bin    <= stage1_line_bin;
        stage2_line_start  <= stage1_line_start;
        stage2_frame_start <= stage1_frame_start;
        stage2_phase0      <= stage1_phase0;
        stage2_phase1      <= stage1_phase1;
    end

    // Frame bin multiply
    // The line number register changes on the edge that moves the first beat
    // of a line into stage 1, so a beat in stage 2 always meets the products
    // of its own line.
    logic [29:0] frame_product_low;
    logic [28:0] frame_product_high;
    logic [34:0] frame_product;
    logic [9:0]  frame_bin;

    always_ff @(posedge clk) begin
        frame_product_low  <= {24'd0, line_minus_one_q[5:0]} * {6'd0, frame_scale};
        frame_product_high <= {24'd0, line_minus_one_q[10:6]} * {5'd0, frame_scale};
    end

    assign frame_product = {5'd0, frame_product_low} + {frame_product_high, 6'd0};
    assign frame_bin     = (frame_product[34:26] != 9'd0) ? 10'd1023 : frame_product[25:16];

    // Beat output
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else if (restart) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= stage2_valid;
        end
    end

    always_ff @(posedge clk) begin
        beat_tagged      <= stage2_tagged;
        beat_line_bin    <= stage2_line_bin;
        beat_frame_bin   <= stage2_tagged ? frame_bin : 10'd0;
        beat_line_start  <= stage2_line_start;
        beat_frame_start <= stage2_frame_start;
        beat_phase0      <= stage2_phase0;
        beat_phase1      <= stage2_phase1;
    end

    // Beat count
    logic count_clk;

    jse_clock_gate u_count_gate (
        .clk       (clk),
        .enable    (stage2_valid | restart),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            beats <= 32'd0;
        end else if (restart) begin
            beats <= 32'd0;
        end else begin
            beats <= beats + 32'd1;
        end
    end

endmodule
