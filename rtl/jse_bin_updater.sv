// Read-add-write pipeline of one bin array, with forwarding and zero sweep
//
// An update reads its bin on the memory's read port, adds h to the old sum
// with 32-bit saturation and writes the sum back three edges after the read
// request. An update to the same bin as the update before it takes the last
// sum and issues no read, and an update whose bin was written by the update
// two requests earlier takes that sum, since the memory cannot hold it yet.
// A clear waits for the pipeline to drain and then writes zero to every bin.
// The read port serves host reads in every cycle that no update reads.

module jse_bin_updater #(
    parameter int BIN_BITS = 9
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    input  logic                update_valid,
    input  logic [BIN_BITS-1:0] update_bin,
    input  logic [19:0]         update_h,

    input  logic                clear,
    output logic                clearing,
    output logic                init_done,

    input  logic                host_read_req,
    input  logic [BIN_BITS-1:0] host_read_addr,
    output logic                host_read_grant,
    output logic                host_read_return,

    output logic                mem_read_en,
    output logic [BIN_BITS-1:0] mem_read_addr,
    input  logic [31:0]         mem_read_data,
    output logic                mem_write_en,
    output logic [BIN_BITS-1:0] mem_write_addr,
    output logic [31:0]         mem_write_data
);

    // Request
    logic                last_request_valid;
    logic [BIN_BITS-1:0] last_request_bin;
    logic                same_as_last;
    logic                forward_older;
    logic                update_read;

    logic                s1_valid;
    logic [BIN_BITS-1:0] s1_bin;
    logic [19:0]         s1_h;
    logic                s1_same;
    logic                s1_older;
    logic                s2_valid;
    logic [BIN_BITS-1:0] s2_bin;
    logic [19:0]         s2_h;
    logic                s2_same;
    logic                s2_older;
    logic                s3_valid;
    logic [BIN_BITS-1:0] s3_bin;
    logic [19:0]         s3_h;
    logic                s3_use_last;
    logic                s3_use_older;
    logic                s3_use_read;

    assign same_as_last = last_request_valid & (update_bin == last_request_bin);
    assign forward_older = s1_valid & s2_valid & (update_bin == s2_bin);
    assign update_read = update_valid & ~same_as_last;

    assign host_read_grant = host_read_req & ~update_read;
    assign mem_read_en = update_read | host_read_grant;
    assign mem_read_addr = update_read ? update_bin : host_read_addr;

    // Pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
        end else begin
            s1_valid <= update_valid;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
        end
    end

    always_ff @(posedge clk) begin
        s1_bin <= update_bin;
        s1_h <= update_h;
        s1_same <= same_as_last;
        s1_older <= ~same_as_last & forward_older;
        s2_bin <= s1_bin;
        s2_h <= s1_h;
        s2_same <= s1_same;
        s2_older <= s1_older;
        s3_bin <= s2_bin;
        s3_h <= s2_h;
        s3_use_last <= s2_same;
        s3_use_older <= s2_older;
        s3_use_read <= ~s2_same & ~s2_older;
    end

    // Host read return
    logic host_d1;
    logic host_d2;
    logic host_d3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_d1 <= 1'b0;
            host_d2 <= 1'b0;
            host_d3 <= 1'b0;
        end else begin
            host_d1 <= host_read_grant;
            host_d2 <= host_d1;
            host_d3 <= host_d2;
        end
    end

    assign host_read_return = host_d3;

    // Forwarding mux and saturating add
    // This cycle holds only the select, the 33-bit add and the clip, because
    // the sum goes straight to the write launch registers beside the macro.
    // The selects are registered one-hot, so the mux is a single AND-OR.
    logic [31:0] last_sum;
    logic [31:0] older_sum;
    logic [31:0] operand;
    logic [32:0] wide_sum;
    logic        overflow;
    logic [31:0] new_sum;

    assign operand = ({32{s3_use_last}} & last_sum) | ({32{s3_use_older}} & older_sum)
                   | ({32{s3_use_read}} & mem_read_data);

    assign wide_sum = {operand[31], operand} + {{13{s3_h[19]}}, s3_h};
    assign overflow = wide_sum[32] ^ wide_sum[31];
    assign new_sum = overflow ? {wide_sum[32], {31{~wide_sum[32]}}} : wide_sum[31:0];

    logic sum_clk;

    jse_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (s3_valid),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        last_sum <= new_sum;
        older_sum <= last_sum;
    end

    // Clear and sweep
    logic                clear_pending;
    logic                sweep_active;
    logic [BIN_BITS-1:0] sweep_addr;
    logic                pipeline_empty;
    logic                sweep_begin;

    assign pipeline_empty = ~s1_valid & ~s2_valid & ~s3_valid;
    assign sweep_begin = clear_pending & pipeline_empty;

    // Every bin is cleared after reset, since the memory powers up unknown
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_pending <= 1'b1;
            sweep_active <= 1'b0;
            init_done <= 1'b0;
        end else begin
            if (sweep_begin) begin
                clear_pending <= 1'b0;
            end else if (clear) begin
                clear_pending <= 1'b1;
            end
            if (sweep_begin) begin
                sweep_active <= 1'b1;
            end else if (sweep_active && (&sweep_addr)) begin
                sweep_active <= 1'b0;
            end
            if (sweep_active && (&sweep_addr)) begin
                init_done <= 1'b1;
            end
        end
    end

    // The sweep gate also opens in reset, so that a simulation that starts
    // with rst_n already low still clocks the reset value in.
    logic sweep_clk;

    jse_clock_gate u_sweep_gate (
        .clk       (clk),
        .enable    (sweep_active | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (sweep_clk)
    );

    always_ff @(posedge sweep_clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_addr <= '0;
        end else begin
            sweep_addr <= sweep_addr + 1'b1;
        end
    end

    assign clearing = clear_pending | sweep_active;

    // The last-bin register is dropped when a sweep starts, so no sum from
    // before the clear can be forwarded into an update after it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_request_valid <= 1'b0;
        end else if (sweep_begin) begin
            last_request_valid <= 1'b0;
        end else if (update_valid) begin
            last_request_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (update_valid) begin
            last_request_bin <= update_bin;
        end
    end

    // Write port
    assign mem_write_en = s3_valid | sweep_active;
    assign mem_write_addr = sweep_active ? sweep_addr : s3_bin;
    assign mem_write_data = sweep_active ? 32'd0 : new_sum;

    // Updates must never meet a clear
    assert property (@(posedge clk) disable iff (!rst_n) update_valid |-> !clearing);
    assert property (@(posedge clk) disable iff (!rst_n) sweep_active |-> !s3_valid);

endmodule
