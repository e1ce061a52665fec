// Host command unit: packet parser, channel registers and readout
//
// Packets are executed one at a time. host_in_ready is raised for a header
// only when no command is executing, and for exactly as many payload words
// as the header announces. Each command ends with its response header in
// the response buffer, and a READ then fetches its words one by one, from
// the register file or from the channel's readout port, into that buffer.

module jse_host #(
    parameter int CHANNELS = 2
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           scan_en,

    input  logic                           host_in_valid,
    output logic                           host_in_ready,
    input  logic [31:0]                    host_in_data,
    output logic                           host_out_valid,
    input  logic                           host_out_ready,
    output logic [31:0]                    host_out_data,

    output logic [CHANNELS-1:0]            enable,
    output logic [CHANNELS-1:0][2:0]       band,
    output logic [CHANNELS-1:0]            band_event,
    output logic [CHANNELS-1:0][15:0]      line_count,
    output logic [CHANNELS-1:0][15:0]      frame_count,
    output logic [CHANNELS-1:0][15:0]      welch_count,
    output logic [CHANNELS-1:0][23:0]      line_scale,
    output logic [CHANNELS-1:0][23:0]      frame_scale,
    output logic [CHANNELS-1:0][4:0][23:0] settle,

    output logic [CHANNELS-1:0][2:0]       average_start,
    output logic [CHANNELS-1:0][2:0]       average_stop,
    output logic [CHANNELS-1:0][2:0]       average_clear,
    input  logic [CHANNELS-1:0][2:0]       average_armed,
    input  logic [CHANNELS-1:0][2:0]       average_running,
    input  logic [CHANNELS-1:0][2:0]       average_done,
    input  logic [CHANNELS-1:0][2:0]       average_aborted,
    input  logic [CHANNELS-1:0][2:0]       average_clearing,

    input  logic [CHANNELS-1:0]            init_done,
    input  logic [CHANNELS-1:0]            locked,
    input  logic [CHANNELS-1:0]            settled,
    input  logic [CHANNELS-1:0]            status_hd,
    input  logic [CHANNELS-1:0]            status_field,
    input  logic [CHANNELS-1:0]            status_vertical,
    input  logic [CHANNELS-1:0][15:0]      lines_done,
    input  logic [CHANNELS-1:0][15:0]      frames_done,
    input  logic [CHANNELS-1:0][15:0]      segments_done,
    input  logic [CHANNELS-1:0][31:0]      line_first,
    input  logic [CHANNELS-1:0][31:0]      frame_first,
    input  logic [CHANNELS-1:0][31:0]      welch_first,
    input  logic [CHANNELS-1:0][15:0]      segment_cycles,
    input  logic [CHANNELS-1:0][31:0]      rx_dropped,
    input  logic [CHANNELS-1:0][31:0]      beats,
    input  logic [CHANNELS-1:0][31:0]      samples,

    output logic [CHANNELS-1:0]            read_req,
    output logic [CHANNELS-1:0][1:0]       read_target,
    output logic [CHANNELS-1:0][9:0]       read_addr,
    input  logic [CHANNELS-1:0]            read_valid,
    input  logic [CHANNELS-1:0][31:0]      read_data
);

    localparam logic [3:0] OP_WRITE = 4'd1;
    localparam logic [3:0] OP_READ = 4'd2;
    localparam logic [3:0] OP_CLEAR = 4'd3;
    localparam logic [3:0] OP_START = 4'd4;
    localparam logic [3:0] OP_STOP = 4'd5;

    localparam logic [3:0] STATUS_OK = 4'd0;
    localparam logic [3:0] STATUS_OPCODE = 4'd1;
    localparam logic [3:0] STATUS_TARGET = 4'd2;
    localparam logic [3:0] STATUS_RANGE = 4'd3;
    localparam logic [3:0] STATUS_VALUE = 4'd4;
    localparam logic [3:0] STATUS_ABSENT = 4'd5;

    // Cycles from a command pulse until the channel status shows its effect
    localparam logic [3:0] SETTLE_CYCLES = 4'd8;

    typedef enum logic [2:0] {
        S_IDLE,
        S_DECODE,
        S_PAYLOAD,
        S_PULSE,
        S_WAIT,
        S_RESPOND,
        S_FETCH_ISSUE,
        S_FETCH_WAIT
    } state_t;

    state_t state;
    state_t state_next;

    // Input registers at the pins
    logic        accept;
    logic        in_valid_q;
    logic [31:0] in_data_q;

    assign accept = host_in_valid & host_in_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid_q <= 1'b0;
        end else begin
            in_valid_q <= accept;
        end
    end

    always_ff @(posedge clk) begin
        in_data_q <= host_in_data;
    end

    logic init_all;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_all <= 1'b0;
        end else begin
            init_all <= &init_done;
        end
    end

    // Header
    logic [3:0]  opcode;
    logic        channel;
    logic [2:0]  target;
    logic [11:0] address;
    logic [11:0] count;

    logic header_enable;
    logic header_clk;

    assign header_enable = (state == S_IDLE) & in_valid_q;

    jse_clock_gate u_header_gate (
        .clk       (clk),
        .enable    (header_enable),
        .scan_en   (scan_en),
        .gated_clk (header_clk)
    );

    always_ff @(posedge header_clk) begin
        if (state == S_IDLE && in_valid_q) begin
            opcode <= in_data_q[31:28];
            channel <= in_data_q[27];
            target <= in_data_q[26:24];
            address <= in_data_q[23:12];
            count <= in_data_q[11:0];
        end
    end

    // The channel index is 0 when channel 1 is absent, so that every array
    // below is indexed in range; commands to channel 1 never reach them then.
    logic channel_index;

    assign channel_index = (CHANNELS > 1) ? channel : 1'b0;

    // Header checks
    logic        is_command;
    logic        opcode_valid;
    logic        target_valid;
    logic [12:0] target_size;
    logic [12:0] address_end;
    logic        range_valid;
    logic [3:0]  decoded_status;
    logic [11:0] payload_length;

    assign is_command = (opcode == OP_CLEAR) | (opcode == OP_START) | (opcode == OP_STOP);
    assign opcode_valid = (opcode == OP_WRITE) | (opcode == OP_READ) | is_command;

    always_comb begin
        case (opcode)
            OP_WRITE: target_valid = (target == 3'd0);
            OP_READ:  target_valid = (target <= 3'd3);
            default:  target_valid = (target >= 3'd1) & (target <= 3'd3);
        endcase
    end

    always_comb begin
        case (target[1:0])
            2'd0:    target_size = 13'd32;
            2'd1:    target_size = 13'd512;
            2'd2:    target_size = 13'd1024;
            default: target_size = 13'd256;
        endcase
    end

    assign address_end = {1'b0, address} + {1'b0, count};
    assign range_valid = is_command ? (count == 12'd0) : ((count != 12'd0) & (address_end <= target_size));

    always_comb begin
        if (!opcode_valid) begin
            decoded_status = STATUS_OPCODE;
        end else if (channel && CHANNELS < 2) begin
            decoded_status = STATUS_ABSENT;
        end else if (!target_valid) begin
            decoded_status = STATUS_TARGET;
        end else if (!range_valid) begin
            decoded_status = STATUS_RANGE;
        end else begin
            decoded_status = STATUS_OK;
        end
    end

    // Only READ has no payload, whatever its status
    assign payload_length = (opcode == OP_READ) ? 12'd0 : count;

    logic [3:0] status;

    // Command clock, for the status, the payload count and the register
    // writes. It also opens in reset, so that a simulation that starts with
    // rst_n already low still clocks the reset values in.
    logic command_enable;
    logic command_clk;

    assign command_enable = (state == S_DECODE) | ((state == S_PAYLOAD) & in_valid_q) | ~rst_n;

    jse_clock_gate u_command_gate (
        .clk       (clk),
        .enable    (command_enable),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
    );

    always_ff @(posedge command_clk) begin
        if (state == S_DECODE) begin
            status <= decoded_status;
        end
    end

    // Payload counting
    // accept_count is the number of words still to be taken as it stood a
    // cycle ago. The word taken in that cycle, if any, is in in_valid_q and
    // comes off here, so host_in_valid reaches no counter.
    logic [11:0] accept_count;
    logic [11:0] accept_remaining;
    logic [11:0] process_remaining;
    logic        last_word;

    assign accept_remaining = accept_count - {11'd0, in_valid_q};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_count <= '0;
        end else if (state == S_DECODE) begin
            accept_count <= payload_length;
        end else begin
            accept_count <= accept_remaining;
        end
    end

    always_ff @(posedge command_clk or negedge rst_n) begin
        if (!rst_n) begin
            process_remaining <= '0;
        end else if (state == S_DECODE) begin
            process_remaining <= payload_length;
        end else if (state == S_PAYLOAD && in_valid_q) begin
            process_remaining <= process_remaining - 12'd1;
        end
    end

    assign last_word = (process_remaining == 12'd1) & in_valid_q;

    // Register writes
    logic [4:0]  write_index;
    logic        write_word;
    logic        value_valid;
    logic        value_error;

    always_ff @(posedge command_clk) begin
        if (state == S_DECODE) begin
            write_index <= address[4:0];
        end else if (state == S_PAYLOAD && in_valid_q) begin
            write_index <= write_index + 5'd1;
        end
    end

    assign write_word = (state == S_PAYLOAD) & in_valid_q & (opcode == OP_WRITE) & (status == STATUS_OK);

    always_comb begin
        case (write_index)
            5'h00:   value_valid = (in_data_q[31:1] == '0);
            5'h01:   value_valid = (in_data_q <= 32'd4);
            5'h02:   value_valid = (in_data_q[31:16] == '0) & (in_data_q[15:0] != '0);
            5'h03:   value_valid = (in_data_q[31:16] == '0) & (in_data_q[15:0] != '0);
            5'h04:   value_valid = (in_data_q[31:16] == '0) & (in_data_q[15:0] != '0);
            5'h05:   value_valid = (in_data_q[31:24] == '0);
            5'h06:   value_valid = (in_data_q[31:24] == '0);
            5'h08:   value_valid = (in_data_q[31:24] == '0) & (in_data_q[23:0] != '0);
            5'h09:   value_valid = (in_data_q[31:24] == '0) & (in_data_q[23:0] != '0);
            5'h0A:   value_valid = (in_data_q[31:24] == '0) & (in_data_q[23:0] != '0);
            5'h0B:   value_valid = (in_data_q[31:24] == '0) & (in_data_q[23:0] != '0);
            5'h0C:   value_valid = (in_data_q[31:24] == '0) & (in_data_q[23:0] != '0);
            default: value_valid = 1'b0;
        endcase
    end

    always_ff @(posedge command_clk) begin
        if (state == S_DECODE) begin
            value_error <= 1'b0;
        end else if (write_word && !value_valid) begin
            value_error <= 1'b1;
        end
    end

    // Fetching
    logic [11:0] fetch_address;
    logic [11:0] fetch_remaining;
    logic        fetch_channel;
    logic        fetch_register;
    logic        register_return;
    logic [31:0] register_word;
    logic [31:0] register_value;
    logic        channel_return;
    logic [31:0] channel_word;
    logic        fetch_return;
    logic [31:0] fetch_word;

    logic        response_has_space;
    logic        response_push;
    logic [31:0] response_word;

    // Channel registers
    for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_registers
        logic        selected;
        logic [31:0] strobe;

        assign selected = write_word & value_valid & (channel_index == ch[0]);

        always_comb begin
            strobe = '0;
            strobe[write_index] = selected;
        end

        jse_config_register #(.WIDTH(1), .RESET_VALUE(32'd1)) u_control (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .write_en   (strobe[5'h00]),
            .write_data (in_data_q[0]),
            .value      (enable[ch])
        );

        jse_config_register #(.WIDTH(3), .RESET_VALUE(32'd4)) u_band (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .write_en   (strobe[5'h01]),
            .write_data (in_data_q[2:0]),
            .value      (band[ch])
        );

        jse_config_register #(.WIDTH(16), .RESET_VALUE(32'd1)) u_line_count (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .write_en   (strobe[5'h02]),
            .write_data (in_data_q[15:0]),
            .value      (line_count[ch])
        );

        jse_config_register #(.WIDTH(16), .RESET_VALUE(32'd1)) u_frame_count (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .write_en   (strobe[5'h03]),
            .write_data (in_data_q[15:0]),
            .value      (frame_count[ch])
        );

        jse_config_register #(.WIDTH(16), .RESET_VALUE(32'd1)) u_welch_count (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .write_en   (strobe[5'h04]),
            .write_data (in_data_q[15:0]),
            .value      (welch_count[ch])
        );

        jse_config_register #(.WIDTH(24), .RESET_VALUE(32'd15251)) u_line_scale (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .write_en   (strobe[5'h05]),
            .write_data (in_data_q[23:0]),
            .value      (line_scale[ch])
        );

        jse_config_register #(.WIDTH(24), .RESET_VALUE(32'd59652)) u_frame_scale (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .write_en   (strobe[5'h06]),
            .write_data (in_data_q[23:0]),
            .value      (frame_scale[ch])
        );

        jse_config_register #(.WIDTH(24), .RESET_VALUE(32'd812993)) u_settle0 (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .write_en   (strobe[5'h08]),
            .write_data (in_data_q[23:0]),
            .value      (settle[ch][0])
        );

        jse_config_register #(.WIDTH(24), .RESET_VALUE(32'd81228)) u_settle1 (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .write_en   (strobe[5'h09]),
            .write_data (in_data_q[23:0]),
            .value      (settle[ch][1])
        );

        jse_config_register #(.WIDTH(24), .RESET_VALUE(32'd8125)) u_settle2 (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .write_en   (strobe[5'h0A]),
            .write_data (in_data_q[23:0]),
            .value      (settle[ch][2])
        );

        jse_config_register #(.WIDTH(24), .RESET_VALUE(32'd813)) u_settle3 (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .write_en   (strobe[5'h0B]),
            .write_data (in_data_q[23:0]),
            .value      (settle[ch][3])
        );

        jse_config_register #(.WIDTH(24), .RESET_VALUE(32'd82)) u_settle4 (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .write_en   (strobe[5'h0C]),
            .write_data (in_data_q[23:0]),
            .value      (settle[ch][4])
        );

        // A write to BAND, or one to CONTROL that changes ENABLE, is a band event
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                band_event[ch] <= 1'b0;
            end else begin
                band_event[ch] <= strobe[5'h01] | (strobe[5'h00] & (in_data_q[0] != enable[ch]));
            end
        end

        // Command pulses
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                average_start[ch] <= '0;
                average_stop[ch] <= '0;
                average_clear[ch] <= '0;
            end else begin
                for (int average = 0; average < 3; average++) begin
                    average_start[ch][average] <= (state == S_PULSE) & (opcode == OP_START) & (channel_index == ch[0])
                                                & (target[1:0] == average[1:0] + 2'd1);
                    average_stop[ch][average] <= (state == S_PULSE) & (opcode == OP_STOP) & (channel_index == ch[0])
                                               & (target[1:0] == average[1:0] + 2'd1);
                    average_clear[ch][average] <= (state == S_PULSE) & (opcode == OP_CLEAR) & (channel_index == ch[0])
                                                & (target[1:0] == average[1:0] + 2'd1);
                end
            end
        end

        // Readout request
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_req[ch] <= 1'b0;
            end else begin
                read_req[ch] <= fetch_channel & (channel_index == ch[0]);
            end
        end

        // The gate also opens in reset, so that a simulation that starts
        // with rst_n already low still clocks the reset values in.
        logic read_clk;

        jse_clock_gate u_read_gate (
            .clk       (clk),
            .enable    ((fetch_channel & (channel_index == ch[0])) | ~rst_n),
            .scan_en   (scan_en),
            .gated_clk (read_clk)
        );

        always_ff @(posedge read_clk or negedge rst_n) begin
            if (!rst_n) begin
                read_target[ch] <= '0;
                read_addr[ch] <= '0;
            end else if (fetch_channel && channel_index == ch[0]) begin
                read_target[ch] <= target[1:0];
                read_addr[ch] <= fetch_address[9:0];
            end
        end
    end

    // Command wait
    logic [3:0] wait_count;
    logic       wait_over;

    always_ff @(posedge clk) begin
        if (state == S_PULSE) begin
            wait_count <= SETTLE_CYCLES;
        end else if (wait_count != 4'd0) begin
            wait_count <= wait_count - 4'd1;
        end
    end

    // A CLEAR ends when its array has been swept, START and STOP when their
    // status has had time to reach the channel boundary.
    logic target_clearing;

    always_comb begin
        case (target[1:0])
            2'd1:    target_clearing = average_clearing[channel_index][0];
            2'd2:    target_clearing = average_clearing[channel_index][1];
            2'd3:    target_clearing = average_clearing[channel_index][2];
            default: target_clearing = 1'b0;
        endcase
    end

    assign wait_over = (wait_count == 4'd0) & ~((opcode == OP_CLEAR) & target_clearing);

    assign fetch_channel = (state == S_FETCH_ISSUE) & response_has_space & (target != 3'd0);
    assign fetch_register = (state == S_FETCH_ISSUE) & response_has_space & (target == 3'd0);

    logic fetch_enable;
    logic fetch_clk;

    assign fetch_enable = (state == S_RESPOND) | ((state == S_FETCH_WAIT) & fetch_return);

    jse_clock_gate u_fetch_gate (
        .clk       (clk),
        .enable    (fetch_enable),
        .scan_en   (scan_en),
        .gated_clk (fetch_clk)
    );

    always_ff @(posedge fetch_clk) begin
        if (state == S_RESPOND) begin
            fetch_address <= address;
            fetch_remaining <= count;
        end else if (state == S_FETCH_WAIT && fetch_return) begin
            fetch_address <= fetch_address + 12'd1;
            fetch_remaining <= fetch_remaining - 12'd1;
        end
    end

    logic [31:0] status_word;

    always_comb begin
        status_word = '0;
        status_word[0] = locked[channel_index];
        status_word[1] = settled[channel_index];
        status_word[2] = average_running[channel_index][0];
        status_word[3] = average_done[channel_index][0];
        status_word[4] = average_running[channel_index][1];
        status_word[5] = average_done[channel_index][1];
        status_word[6] = average_running[channel_index][2];
        status_word[7] = average_done[channel_index][2];
        status_word[10:8] = average_armed[channel_index];
        status_word[11] = status_hd[channel_index];
        status_word[12] = status_field[channel_index];
        status_word[13] = status_vertical[channel_index];
        status_word[14] = |average_aborted[channel_index];
        status_word[16] = |average_clearing[channel_index];
    end

    always_comb begin
        case (fetch_address[4:0])
            5'h00:   register_value = {31'd0, enable[channel_index]};
            5'h01:   register_value = {29'd0, band[channel_index]};
            5'h02:   register_value = {16'd0, line_count[channel_index]};
            5'h03:   register_value = {16'd0, frame_count[channel_index]};
            5'h04:   register_value = {16'd0, welch_count[channel_index]};
            5'h05:   register_value = {8'd0, line_scale[channel_index]};
            5'h06:   register_value = {8'd0, frame_scale[channel_index]};
            5'h08:   register_value = {8'd0, settle[channel_index][0]};
            5'h09:   register_value = {8'd0, settle[channel_index][1]};
            5'h0A:   register_value = {8'd0, settle[channel_index][2]};
            5'h0B:   register_value = {8'd0, settle[channel_index][3]};
            5'h0C:   register_value = {8'd0, settle[channel_index][4]};
            5'h10:   register_value = status_word;
            5'h11:   register_value = {16'd0, lines_done[channel_index]};
            5'h12:   register_value = {16'd0, frames_done[channel_index]};
            5'h13:   register_value = {16'd0, segments_done[channel_index]};
            5'h14:   register_value = line_first[channel_index];
            5'h15:   register_value = frame_first[channel_index];
            5'h16:   register_value = welch_first[channel_index];
            5'h17:   register_value = {16'd0, segment_cycles[channel_index]};
            5'h18:   register_value = rx_dropped[channel_index];
            5'h19:   register_value = beats[channel_index];
            5'h1A:   register_value = samples[channel_index];
            default: register_value = '0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            register_return <= 1'b0;
        end else begin
            register_return <= fetch_register;
        end
    end

    logic register_clk;

    jse_clock_gate u_register_gate (
        .clk       (clk),
        .enable    (fetch_register),
        .scan_en   (scan_en),
        .gated_clk (register_clk)
    );

    always_ff @(posedge register_clk) begin
        if (fetch_register) begin
            register_word <= register_value;
        end
    end

    // Readout data is registered again here after crossing from the channel
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_return <= 1'b0;
        end else begin
            channel_return <= read_valid[channel_index];
        end
    end

    always_ff @(posedge clk) begin
        channel_word <= read_data[channel_index];
    end

    assign fetch_return = (target == 3'd0) ? register_return : channel_return;
    assign fetch_word = (target == 3'd0) ? register_word : channel_word;

    // Command sequence
    always_comb begin
        state_next = state;
        case (state)
            S_IDLE: begin
                if (in_valid_q) begin
                    state_next = S_DECODE;
                end
            end
            S_DECODE: begin
                if (payload_length != 12'd0) begin
                    state_next = S_PAYLOAD;
                end else if (decoded_status == STATUS_OK && is_command) begin
                    state_next = S_PULSE;
                end else begin
                    state_next = S_RESPOND;
                end
            end
            S_PAYLOAD: begin
                if (last_word) begin
                    state_next = S_RESPOND;
                end
            end
            S_PULSE: begin
                state_next = S_WAIT;
            end
            S_WAIT: begin
                if (wait_over) begin
                    state_next = S_RESPOND;
                end
            end
            S_RESPOND: begin
                if (response_has_space) begin
                    if (opcode == OP_READ && status == STATUS_OK) begin
                        state_next = S_FETCH_ISSUE;
                    end else begin
                        state_next = S_IDLE;
                    end
                end
            end
            S_FETCH_ISSUE: begin
                if (response_has_space) begin
                    state_next = S_FETCH_WAIT;
                end
            end
            default: begin
                if (fetch_return) begin
                    if (fetch_remaining == 12'd1) begin
                        state_next = S_IDLE;
                    end else begin
                        state_next = S_FETCH_ISSUE;
                    end
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_IDLE;
        end else begin
            state <= state_next;
        end
    end

    // host_in_ready is a register, so it is computed from the next state
    // and drops in the cycle after the word that fills the command.
    // host_in_valid arrives late in the cycle, so both outcomes are worked
    // out from registers and accept only picks one of them.
    logic ready_taken;
    logic ready_waiting;
    logic ready_next;

    always_comb begin
        case (state_next)
            S_IDLE: begin
                ready_taken = init_all & (state != S_IDLE);
                ready_waiting = init_all;
            end
            S_PAYLOAD: begin
                if (state == S_DECODE) begin
                    ready_taken = (payload_length != 12'd0);
                    ready_waiting = (payload_length != 12'd0);
                end else begin
                    ready_taken = (accept_remaining > 12'd1);
                    ready_waiting = (accept_remaining != 12'd0);
                end
            end
            default: begin
                ready_taken = 1'b0;
                ready_waiting = 1'b0;
            end
        endcase
    end

    assign ready_next = accept ? ready_taken : ready_waiting;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_in_ready <= 1'b0;
        end else begin
            host_in_ready <= ready_next;
        end
    end

    // Responses
    logic [3:0]  response_status;
    logic [11:0] response_count;

    assign response_status = ((opcode == OP_WRITE) && (status == STATUS_OK) && value_error) ? STATUS_VALUE : status;
    assign response_count = ((opcode == OP_READ) && (status == STATUS_OK)) ? count : 12'd0;

    always_comb begin
        if (state == S_RESPOND) begin
            response_push = response_has_space;
            response_word = {opcode, channel, target, response_status, 8'd0, response_count};
        end else begin
            response_push = (state == S_FETCH_WAIT) & fetch_return;
            response_word = fetch_word;
        end
    end

    jse_response_fifo #(
        .DEPTH_BITS (3)
    ) u_response (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (response_push),
        .push_data (response_word),
        .has_space (response_has_space),
        .out_valid (host_out_valid),
        .out_ready (host_out_ready),
        .out_data  (host_out_data)
    );

endmodule
