// Response queue in front of host_out, ending in a register slice at the pins
//
// Words wait in the queue and leave through the slice's output registers,
// which drive the pins. Only those registers take host_out_ready. The pop
// depends on registers alone, among them a registered copy of the ready, so
// the queue can pop a word in a cycle where the host stalls. We keep that
// word in the skid register, and the queue waits until the output registers
// have taken it.

module jse_response_fifo #(
    parameter int DEPTH_BITS = 3
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        push,
    input  logic [31:0] push_data,
    output logic        has_space,

    output logic        out_valid,
    input  logic        out_ready,
    output logic [31:0] out_data
);

    localparam int DEPTH = 1 << DEPTH_BITS;

    // Queue
    logic [31:0]         entries [DEPTH];
    logic [DEPTH_BITS:0] write_pointer;
    logic [DEPTH_BITS:0] read_pointer;
    logic                empty;
    logic                pop;
    logic [31:0]         head;

    assign empty = (write_pointer == read_pointer);
    assign has_space = (write_pointer[DEPTH_BITS] == read_pointer[DEPTH_BITS])
                     | (write_pointer[DEPTH_BITS-1:0] != read_pointer[DEPTH_BITS-1:0]);
    assign head = entries[read_pointer[DEPTH_BITS-1:0]];

    always_ff @(posedge clk) begin
        if (push) begin
            entries[write_pointer[DEPTH_BITS-1:0]] <= push_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
        end
    end

    // Skid register
    // A word popped while the output registers are full is copied here. It
    // is still owed to them unless the host was ready in that cycle, in which
    // case the output registers took it, and ready_q tells us so one cycle
    // later.
    logic        ready_q;
    logic        skid_pending;
    logic        skid_valid;
    logic [31:0] skid_data;

    assign skid_valid = skid_pending & ~ready_q;
    assign pop = ~empty & ~skid_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            skid_pending <= 1'b0;
        end else begin
            ready_q <= out_ready;
            skid_pending <= (pop & out_valid) | skid_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (pop && out_valid) begin
            skid_data <= head;
        end
    end

    // Output registers
    // They reload whenever they are empty or being taken, from the skid
    // register first. out_ready comes late from the pin, so both next
    // values are worked out from registers and out_ready only picks one.
    logic        waiting;
    logic        load_taken;
    logic        load_waiting;
    logic [31:0] next_data;
    logic        valid_taken;
    logic        valid_waiting;
    logic [31:0] data_taken;
    logic [31:0] data_waiting;

    assign waiting = skid_valid | pop;
    assign load_taken = waiting;
    assign load_waiting = waiting & ~out_valid;
    assign next_data = skid_valid ? skid_data : head;

    assign valid_taken = load_taken;
    assign valid_waiting = load_waiting | out_valid;
    assign data_taken = load_taken ? next_data : out_data;
    assign data_waiting = load_waiting ? next_data : out_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= out_ready ? valid_taken : valid_waiting;
        end
    end

    // The data registers have no reset, like the queue and the skid
    // register: a flop without one sets up 0.2 ns sooner at ss, and the
    // pins' data means nothing until out_valid rises.
    always_ff @(posedge clk) begin
        out_data <= out_ready ? data_taken : data_waiting;
    end

    assert property (@(posedge clk) disable iff (!rst_n) push |-> has_space);
    assert property (@(posedge clk) disable iff (!rst_n) skid_valid |-> out_valid);
    assert property (@(posedge clk) disable iff (!rst_n) out_valid & ~out_ready |=> out_valid);

endmodule
