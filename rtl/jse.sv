// Charmeuse-JSE top: core reset, receive channels and host unit

module jse #(
    parameter int CHANNELS = 2
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        rx0_clk,
    input  logic        rx0_rst_n,
    input  logic        rx0_valid,
    input  logic        rx0_hd,
    input  logic [19:0] rx0_video0,
    input  logic [19:0] rx0_video1,
    input  logic [11:0] rx0_phase0,
    input  logic [11:0] rx0_phase1,

    input  logic        rx1_clk,
    input  logic        rx1_rst_n,
    input  logic        rx1_valid,
    input  logic        rx1_hd,
    input  logic [19:0] rx1_video0,
    input  logic [19:0] rx1_video1,
    input  logic [11:0] rx1_phase0,
    input  logic [11:0] rx1_phase1,

    input  logic        host_in_valid,
    output logic        host_in_ready,
    input  logic [31:0] host_in_data,
    output logic        host_out_valid,
    input  logic        host_out_ready,
    output logic [31:0] host_out_data,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    logic core_rst_n;

    // Channel configuration, commands and status
    logic [CHANNELS-1:0]       enable;
    logic [CHANNELS-1:0][2:0]  band;
    logic [CHANNELS-1:0]       band_event;
    logic [CHANNELS-1:0][15:0] line_count;
    logic [CHANNELS-1:0][15:0] frame_count;
    logic [CHANNELS-1:0][15:0] welch_count;
    logic [CHANNELS-1:0][23:0] line_scale;
    logic [CHANNELS-1:0][23:0] frame_scale;
    logic [CHANNELS-1:0][4:0][23:0] settle;

    logic [CHANNELS-1:0][2:0]  average_start;
    logic [CHANNELS-1:0][2:0]  average_stop;
    logic [CHANNELS-1:0][2:0]  average_clear;
    logic [CHANNELS-1:0][2:0]  average_armed;
    logic [CHANNELS-1:0][2:0]  average_running;
    logic [CHANNELS-1:0][2:0]  average_done;
    logic [CHANNELS-1:0][2:0]  average_aborted;
    logic [CHANNELS-1:0][2:0]  average_clearing;

    logic [CHANNELS-1:0]       init_done;
    logic [CHANNELS-1:0]       locked;
    logic [CHANNELS-1:0]       settled;
    logic [CHANNELS-1:0]       rx_hd;
    logic [CHANNELS-1:0]       field;
    logic [CHANNELS-1:0]       vertical_blank;
    logic [CHANNELS-1:0][15:0] lines_done;
    logic [CHANNELS-1:0][15:0] frames_done;
    logic [CHANNELS-1:0][15:0] segments_done;
    logic [CHANNELS-1:0][31:0] line_first;
    logic [CHANNELS-1:0][31:0] frame_first;
    logic [CHANNELS-1:0][31:0] welch_first;
    logic [CHANNELS-1:0][15:0] segment_cycles;
    logic [CHANNELS-1:0][31:0] rx_dropped;
    logic [CHANNELS-1:0][31:0] beats;
    logic [CHANNELS-1:0][31:0] samples;

    logic [CHANNELS-1:0]       read_req;
    logic [CHANNELS-1:0][1:0]  read_target;
    logic [CHANNELS-1:0][9:0]  read_addr;
    logic [CHANNELS-1:0]       read_valid;
    logic [CHANNELS-1:0][31:0] read_data;

    // Scan chains are stitched after the floorplan
    assign scan_out = '0;

    jse_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n_in   (rst_n),
        .scan_mode  (scan_mode),
        .rst_n_out  (core_rst_n)
    );

    jse_channel u_channel0 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .rst_n_async      (rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .rx_clk           (rx0_clk),
        .rx_rst_n         (rx0_rst_n),
        .rx_valid         (rx0_valid),
        .rx_hd            (rx0_hd),
        .rx_video0        (rx0_video0),
        .rx_video1        (rx0_video1),
        .rx_phase0        (rx0_phase0),
        .rx_phase1        (rx0_phase1),
        .enable           (enable[0]),
        .band             (band[0]),
        .band_event       (band_event[0]),
        .line_count       (line_count[0]),
        .frame_count      (frame_count[0]),
        .welch_count      (welch_count[0]),
        .line_scale       (line_scale[0]),
        .frame_scale      (frame_scale[0]),
        .settle           (settle[0]),
        .average_start    (average_start[0]),
        .average_stop     (average_stop[0]),
        .average_clear    (average_clear[0]),
        .average_armed    (average_armed[0]),
        .average_running  (average_running[0]),
        .average_done     (average_done[0]),
        .average_aborted  (average_aborted[0]),
        .average_clearing (average_clearing[0]),
        .init_done        (init_done[0]),
        .locked           (locked[0]),
        .settled          (settled[0]),
        .status_hd        (rx_hd[0]),
        .status_field     (field[0]),
        .status_vertical  (vertical_blank[0]),
        .lines_done       (lines_done[0]),
        .frames_done      (frames_done[0]),
        .segments_done    (segments_done[0]),
        .line_first       (line_first[0]),
        .frame_first      (frame_first[0]),
        .welch_first      (welch_first[0]),
        .segment_cycles   (segment_cycles[0]),
        .rx_dropped       (rx_dropped[0]),
        .beats            (beats[0]),
        .samples          (samples[0]),
        .read_req         (read_req[0]),
        .read_target      (read_target[0]),
        .read_addr        (read_addr[0]),
        .read_valid       (read_valid[0]),
        .read_data        (read_data[0])
    );

    // Channel 1 is removed at CHANNELS == 1, and its receive ports are then unread
    if (CHANNELS > 1) begin : g_channel1
        jse_channel u_channel1 (
            .clk              (clk),
            .rst_n            (core_rst_n),
            .rst_n_async      (rst_n),
            .scan_en          (scan_en),
            .scan_mode        (scan_mode),
            .rx_clk           (rx1_clk),
            .rx_rst_n         (rx1_rst_n),
            .rx_valid         (rx1_valid),
            .rx_hd            (rx1_hd),
            .rx_video0        (rx1_video0),
            .rx_video1        (rx1_video1),
            .rx_phase0        (rx1_phase0),
            .rx_phase1        (rx1_phase1),
            .enable           (enable[1]),
            .band             (band[1]),
            .band_event       (band_event[1]),
            .line_count       (line_count[1]),
            .frame_count      (frame_count[1]),
            .welch_count      (welch_count[1]),
            .line_scale       (line_scale[1]),
            .frame_scale      (frame_scale[1]),
            .settle           (settle[1]),
            .average_start    (average_start[1]),
            .average_stop     (average_stop[1]),
            .average_clear    (average_clear[1]),
            .average_armed    (average_armed[1]),
            .average_running  (average_running[1]),
            .average_done     (average_done[1]),
            .average_aborted  (average_aborted[1]),
            .average_clearing (average_clearing[1]),
            .init_done        (init_done[1]),
            .locked           (locked[1]),
            .settled          (settled[1]),
            .status_hd        (rx_hd[1]),
            .status_field     (field[1]),
            .status_vertical  (vertical_blank[1]),
            .lines_done       (lines_done[1]),
            .frames_done      (frames_done[1]),
            .segments_done    (segments_done[1]),
            .line_first       (line_first[1]),
            .frame_first      (frame_first[1]),
            .welch_first      (welch_first[1]),
            .segment_cycles   (segment_cycles[1]),
            .rx_dropped       (rx_dropped[1]),
            .beats            (beats[1]),
            .samples          (samples[1]),
            .read_req         (read_req[1]),
            .read_target      (read_target[1]),
            .read_addr        (read_addr[1]),
            .read_valid       (read_valid[1]),
            .read_data        (read_data[1])
        );
    end

    jse_host #(
        .CHANNELS (CHANNELS)
    ) u_host (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .host_in_valid    (host_in_valid),
        .host_in_ready    (host_in_ready),
        .host_in_data     (host_in_data),
        .host_out_valid   (host_out_valid),
        .host_out_ready   (host_out_ready),
        .host_out_data    (host_out_data),
        .enable           (enable),
        .band             (band),
        .band_event       (band_event),
        .line_count       (line_count),
        .frame_count      (frame_count),
        .welch_count      (welch_count),
        .line_scale       (line_scale),
        .frame_scale      (frame_scale),
        .settle           (settle),
        .average_start    (average_start),
        .average_stop     (average_stop),
        .average_clear    (average_clear),
        .average_armed    (average_armed),
        .average_running  (average_running),
        .average_done     (average_done),
        .average_aborted  (average_aborted),
        .average_clearing (average_clearing),
        .init_done        (init_done),
        .locked           (locked),
        .settled          (settled),
        .status_hd        (rx_hd),
        .status_field     (field),
        .status_vertical  (vertical_blank),
        .lines_done       (lines_done),
        .frames_done      (frames_done),
        .segments_done    (segments_done),
        .line_first       (line_first),
        .frame_first      (frame_first),
        .welch_first      (welch_first),
        .segment_cycles   (segment_cycles),
        .rx_dropped       (rx_dropped),
        .beats            (beats),
        .samples          (samples),
        .read_req         (read_req),
        .read_target      (read_target),
        .read_addr        (read_addr),
        .read_valid       (read_valid),
        .read_data        (read_data)
    );

endmodule
