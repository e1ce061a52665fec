// Unit testbench of the SRAM wrappers

`timescale 1ns/1ps

// One wrapper, its request streams and its reference
module jse_sram_bench #(
    parameter int DEPTH = 256
) (
    input  logic clk,
    output logic done,
    output int   error_count
);

    localparam int ADDR_BITS = $clog2(DEPTH);
    localparam bit HAS_MASK = DEPTH == 256;
    localparam string NAME = HAS_MASK ? "256x32" : "512x32";

    // Cycles in the random phase, in segments of one traffic mode
    localparam int RANDOM_CYCLES = 3000;
    localparam int SEGMENT_CYCLES = 64;

    logic                 scan_en = 1'b0;
    logic                 write_en = 1'b0;
    logic [ADDR_BITS-1:0] write_addr = '0;
    logic [31:0]          write_data = '0;
    logic [3:0]           write_mask = 4'hf;
    logic                 read_en = 1'b0;
    logic [ADDR_BITS-1:0] read_addr = '0;
    logic [31:0]          read_data;

    // Wrapper and its macro clock pins
    logic port0_clk;
    logic port1_clk;

    generate
        if (HAS_MASK) begin : g_small
            jse_sram_256x32 dut (
                .clk        (clk),
                .scan_en    (scan_en),
                .write_en   (write_en),
                .write_addr (write_addr),
                .write_data (write_data),
                .write_mask (write_mask),
                .read_en    (read_en),
                .read_addr  (read_addr),
                .read_data  (read_data)
            );

            assign port0_clk = dut.u_macro.clk0;
            assign port1_clk = dut.u_macro.clk1;
        end else begin : g_large
            jse_sram_512x32 dut (
                .clk        (clk),
                .scan_en    (scan_en),
                .write_en   (write_en),
                .write_addr (write_addr),
                .write_data (write_data),
                .read_en    (read_en),
                .read_addr  (read_addr),
                .read_data  (read_data)
            );

            assign port0_clk = dut.u_macro.clk0;
            assign port1_clk = dut.u_macro.clk1;
        end
    endgenerate

    bit finished = 1'b0;
    int errors = 0;
    int cycle = 0;
    int edge_errors = 0;
    int data_errors = 0;
    int unknown_errors = 0;

    function automatic void error(input string text);
        errors++;
        if (errors <= 10) begin
            $display("ERROR %s cycle %0d: %s", NAME, cycle, text);
        end
    endfunction

    // Reference
    // A request taken at edge E reaches the macro at E + 1. Read data is shown
    // from E + 2 until the next capture, and a read of the word written at the
    // same edge shows the whole write data, whatever the mask.
    logic [31:0] model [DEPTH];
    logic [31:0] read_pipe_data [2];
    bit          read_pipe_valid [2] = '{1'b0, 1'b0};
    logic [31:0] shown_data = '0;
    bit          shown_valid = 1'b0;
    int          reads_checked = 0;

    // Macro clock edges due at each edge: port 0 after a write and once more
    // after the last write of a run, port 1 after a read, both in shift
    bit write_taken_1 = 1'b0;
    bit write_taken_2 = 1'b0;
    bit read_taken_1 = 1'b0;
    bit port0_due = 1'b0;
    bit port1_due = 1'b0;
    bit checking_edges = 1'b0;
    bit edge_checked = 1'b0;
    bit edge_in_shift = 1'b0;

    int writes = 0;
    int write_runs = 0;
    int reads = 0;
    int bypasses = 0;
    int shift_cycles = 0;
    int port0_expected = 0;
    int port1_expected = 0;

    always @(posedge clk) begin
        logic [31:0] word;

        cycle <= cycle + 1;

        if (read_pipe_valid[1]) begin
            shown_data = read_pipe_data[1];
            shown_valid = 1'b1;
        end
        if (scan_en) begin
            shown_valid = 1'b0;
        end
        read_pipe_valid[1] = read_pipe_valid[0];
        read_pipe_data[1] = read_pipe_data[0];
        read_pipe_valid[0] = 1'b0;

        if (read_en && !scan_en) begin
            if (write_en && write_addr == read_addr) begin
                read_pipe_data[0] = write_data;
            end else begin
                read_pipe_data[0] = model[read_addr];
            end
            read_pipe_valid[0] = 1'b1;
        end
        if (write_en && !scan_en) begin
            word = model[write_addr];
            for (int byte_index = 0; byte_index < 4; byte_index++) begin
                if (write_mask[byte_index]) begin
                    word[8 * byte_index +: 8] = write_data[8 * byte_index +: 8];
                end
            end
            model[write_addr] = word;
        end

        port0_due = scan_en || write_taken_1 || write_taken_2;
        port1_due = scan_en || read_taken_1;
        edge_checked = checking_edges;
        edge_in_shift = scan_en;
        if (checking_edges) begin
            if (scan_en) begin
                shift_cycles++;
            end else begin
                port0_expected += int'(port0_due);
                port1_expected += int'(port1_due);
                writes += int'(write_en);
                write_runs += int'(write_en && !write_taken_1);
                reads += int'(read_en);
                bypasses += int'(read_en && write_en && write_addr == read_addr);
            end
        end
        write_taken_2 = write_taken_1;
        write_taken_1 = write_en;
        read_taken_1 = read_en;
    end

    // Edge counters
    int port0_edges = 0;
    int port1_edges = 0;
    int port0_counted = 0;
    int port1_counted = 0;
    int port0_functional_edges = 0;
    int port1_functional_edges = 0;
    int port0_shift_edges = 0;
    int port1_shift_edges = 0;

    always @(posedge port0_clk) begin
        port0_edges++;
    end

    always @(posedge port1_clk) begin
        port1_edges++;
    end

    // Checks in the low half of the clock, after the edge's effects settle
    always @(negedge clk) begin
        if (edge_checked) begin
            if (port0_edges - port0_counted != int'(port0_due)) begin
                edge_errors++;
                error($sformatf("u_macro.clk0 had %0d rising edges at the last clock edge, %0d due",
                                port0_edges - port0_counted, int'(port0_due)));
            end
            if (port1_edges - port1_counted != int'(port1_due)) begin
                edge_errors++;
                error($sformatf("u_macro.clk1 had %0d rising edges at the last clock edge, %0d due",
                                port1_edges - port1_counted, int'(port1_due)));
            end
            if (edge_in_shift) begin
                port0_shift_edges += port0_edges - port0_counted;
                port1_shift_edges += port1_edges - port1_counted;
            end else begin
                port0_functional_edges += port0_edges - port0_counted;
                port1_functional_edges += port1_edges - port1_counted;
            end
        end
        port0_counted = port0_edges;
        port1_counted = port1_edges;

        if (shown_valid) begin
            if ($isunknown(read_data)) begin
                unknown_errors++;
                error($sformatf("read_data %h has unknown bits, %h due", read_data, shown_data));
            end else if (read_data !== shown_data) begin
                data_errors++;
                error($sformatf("read_data %h, %h due", read_data, shown_data));
            end
            reads_checked++;
        end
    end

    // Stimulus
    // Inputs change in the low half of the clock, so each call is one request
    // taken at the next rising edge.
    task automatic request(input bit write, input int address, input logic [31:0] data, input logic [3:0] mask,
                           input bit read, input int source);
        write_en = write;
        write_addr = ADDR_BITS'(address);
        write_data = data;
        write_mask = HAS_MASK ? mask : 4'hf;
        read_en = read;
        read_addr = ADDR_BITS'(source);
        @(negedge clk);
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) request(1'b0, $urandom_range(DEPTH - 1), $urandom(), 4'($urandom()), 1'b0,
                                $urandom_range(DEPTH - 1));
    endtask

    task automatic write_word(input int address, input logic [31:0] data, input logic [3:0] mask);
        request(1'b1, address, data, mask, 1'b0, $urandom_range(DEPTH - 1));
    endtask

    task automatic read_word(input int address);
        request(1'b0, $urandom_range(DEPTH - 1), $urandom(), 4'($urandom()), 1'b1, address);
    endtask

    task automatic read_all;
        for (int address = 0; address < DEPTH; address++) begin
            read_word(address);
        end
        idle(3);
    endtask

    function automatic logic [3:0] random_mask;
        return $urandom_range(3) == 0 ? 4'($urandom()) : 4'hf;
    endfunction

    // Scan shift with write requests at random addresses. The requests stop
    // two cycles before shift ends, so that none is still in the launch
    // registers when the chip selects come back.
    task automatic shift(input int cycles);
        idle(4);
        scan_en = 1'b1;
        for (int index = 0; index < cycles; index++) begin
            if (index < cycles - 2) begin
                request($urandom_range(3) != 0, $urandom_range(DEPTH - 1), $urandom(), 4'($urandom()),
                        $urandom_range(1) == 1, $urandom_range(DEPTH - 1));
            end else begin
                idle(1);
            end
        end
        scan_en = 1'b0;
        idle(3);
    endtask

    // Traffic modes of the random phase
    typedef enum int {
        MODE_MIXED,
        MODE_WRITE_RUNS,
        MODE_SPARSE,
        MODE_COLLIDE,
        MODE_READ_BACK
    } mode_t;

    int recent [$];

    function automatic int near_address(input int base);
        return (base + $urandom_range(3)) % DEPTH;
    endfunction

    task automatic random_segment(input mode_t mode);
        int base;
        int run_left;
        int gap_left;
        bit write;
        bit read;
        int address;
        int source;

        base = $urandom_range(DEPTH - 1);
        run_left = 0;
        gap_left = 0;
        for (int index = 0; index < SEGMENT_CYCLES; index++) begin
            address = $urandom_range(DEPTH - 1);
            source = $urandom_range(DEPTH - 1);
            case (mode)
                MODE_MIXED: begin
                    write = $urandom_range(99) < 50;
                    read = $urandom_range(99) < 50;
                end
                MODE_WRITE_RUNS: begin
                    if (run_left == 0 && gap_left == 0) begin
                        run_left = $urandom_range(24, 1);
                        gap_left = $urandom_range(10, 1);
                    end
                    write = run_left > 0;
                    if (run_left > 0) begin
                        run_left--;
                    end else begin
                        gap_left--;
                    end
                    read = $urandom_range(99) < 40;
                end
                MODE_SPARSE: begin
                    write = $urandom_range(99) < 10;
                    read = $urandom_range(99) < 15;
                end
                MODE_COLLIDE: begin
                    write = $urandom_range(99) < 60;
                    read = $urandom_range(99) < 60;
                    address = near_address(base);
                    source = $urandom_range(1) == 1 ? address : near_address(base);
                end
                default: begin
                    write = $urandom_range(99) < 30;
                    read = $urandom_range(99) < 70;
                    if (recent.size() > 0) begin
                        source = recent[$urandom_range(recent.size() - 1)];
                    end
                end
            endcase
            if (write) begin
                recent.push_back(address);
                if (recent.size() > 8) begin
                    void'(recent.pop_front());
                end
            end
            request(write, address, $urandom(), random_mask(), read, source);
        end
    endtask

    initial begin
        int address;
        logic [31:0] data;

        @(negedge clk);
        idle(4);
        checking_edges = 1'b1;

        // Every word written once, as one run of writes
        for (address = 0; address < DEPTH; address++) begin
            write_word(address, $urandom(), 4'hf);
        end
        idle(3);
        read_all();

        // Same-address write and read at one edge, alone, in a run and
        // followed by reads of the new word
        for (int index = 0; index < 8; index++) begin
            address = $urandom_range(DEPTH - 1);
            request(1'b1, address, $urandom(), random_mask(), 1'b1, address);
            idle(index % 3);
            read_word(address);
            idle(2);
        end
        address = $urandom_range(DEPTH - 1);
        for (int index = 0; index < 6; index++) begin
            request(1'b1, address, $urandom(), random_mask(), 1'b1, address);
        end
        read_word(address);
        for (int index = 0; index < 6; index++) begin
            write_word(address, $urandom(), random_mask());
            read_word(address);
        end
        idle(3);

        // A write, port 0 idle for several cycles, then a read of the same
        // word. Without the extra port 0 edge the macro still holds the write
        // and the read collides with it.
        for (int gap = 0; gap <= 8; gap++) begin
            address = $urandom_range(DEPTH - 1);
            if (gap % 2 == 1) begin
                for (int index = 0; index < 4; index++) begin
                    write_word((address + DEPTH - 4 + index) % DEPTH, $urandom(), 4'hf);
                end
            end
            write_word(address, $urandom(), gap == 4 ? 4'b0101 : 4'hf);
            for (int index = 0; index < gap; index++) begin
                if (index % 2 == 1) begin
                    read_word((address + 1) % DEPTH);
                end else begin
                    idle(1);
                end
            end
            read_word(address);
            idle(3);
        end

        // Random traffic
        for (int segment = 0; segment < RANDOM_CYCLES / SEGMENT_CYCLES; segment++) begin
            random_segment(mode_t'($urandom_range(4)));
            if (segment % 16 == 15) begin
                idle($urandom_range(12, 1));
            end
        end
        idle(3);

        // Scan shift leaves every word as it was
        shift(6);
        read_all();
        random_segment(MODE_MIXED);
        shift(11);
        read_all();

        // Totals over the functional cycles
        if (port0_functional_edges != writes + write_runs) begin
            edge_errors++;
            error($sformatf("u_macro.clk0 had %0d rising edges for %0d writes in %0d runs", port0_functional_edges,
                            writes, write_runs));
        end
        if (port1_functional_edges != reads) begin
            edge_errors++;
            error($sformatf("u_macro.clk1 had %0d rising edges for %0d reads", port1_functional_edges, reads));
        end

        // A run that checked too little is a failure, not a pass
        if (writes < DEPTH + 1000 || reads < DEPTH * 3 + 1000 || bypasses < 50 || shift_cycles < 10
            || reads_checked < reads) begin
            error($sformatf("only %0d writes, %0d reads, %0d bypasses, %0d shift cycles and %0d read_data checks",
                            writes, reads, bypasses, shift_cycles, reads_checked));
        end

        finished = 1'b1;
    end

    assign done = finished;
    assign error_count = errors;

    final begin
        $display("%s: %0d writes in %0d runs, port 0 edges %0d (%0d due); %0d reads, port 1 edges %0d (%0d due)",
                 NAME, writes, write_runs, port0_functional_edges, port0_expected, reads, port1_functional_edges,
                 port1_expected);
        $display("%s: %0d same-address reads; %0d shift cycles, port 0 edges %0d, port 1 edges %0d; %0d read_data checks",
                 NAME, bypasses, shift_cycles, port0_shift_edges, port1_shift_edges, reads_checked);
        $display("%s: %0d edge errors, %0d data errors, %0d unknown read_data errors",
                 NAME, edge_errors, data_errors, unknown_errors);
    end

endmodule

module jse_sram_tb;

    logic clk = 1'b0;

    always #5 clk = ~clk;

    logic small_done;
    logic large_done;
    int   small_errors;
    int   large_errors;

    jse_sram_bench #(.DEPTH(256)) u_small (
        .clk    (clk),
        .done        (small_done),
        .error_count (small_errors)
    );

    jse_sram_bench #(.DEPTH(512)) u_large (
        .clk    (clk),
        .done        (large_done),
        .error_count (large_errors)
    );

    initial begin
        #1_000_000;
        $display("BENCH FAIL watchdog");
        $fatal(1);
    end

    initial begin
        wait (small_done === 1'b1 && large_done === 1'b1);
        if (small_errors + large_errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", small_errors + large_errors);
        end
        $finish;
    end

endmodule
