// Response buffer in front of host_out, with the output registers at the pins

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

    logic [31:0]         entries [DEPTH];
    logic [DEPTH_BITS:0] write_pointer;
    logic [DEPTH_BITS:0] read_pointer;
    logic                empty;
    logic                load;

    assign empty = (write_pointer == read_pointer);
    assign has_space = (write_pointer[DEPTH_BITS] == read_pointer[DEPTH_BITS])
                     | (write_pointer[DEPTH_BITS-1:0] != read_pointer[DEPTH_BITS-1:0]);

    // The output registers reload whenever they are empty or being taken
    assign load = ~empty & (~out_valid | out_ready);

    always_ff @(posedge clk) begin
        if (push) begin
            entries[write_pointer[DEPTH_BITS-1:0]] <= push_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            out_valid <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (load) begin
                read_pointer <= read_pointer + 1'b1;
            end
            if (load) begin
                out_valid <= 1'b1;
            end else if (out_ready) begin
                out_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= '0;
        end else if (load) begin
            out_data <= entries[read_pointer[DEPTH_BITS-1:0]];
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) push |-> has_space);

endmodule
