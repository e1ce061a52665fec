// Receive reset of one channel
//
// The capture logic and the FIFO write side are reset asynchronously by the
// receive reset pin or the core reset pin, and released through a reset
// synchronizer in rx_clk. The release is further held until the core side
// has seen the receive reset and released its own synchronous clear, which
// comes back through a synchronizer into rx_clk. In clk the receive reset is
// only a level (restart) that the core units take as a synchronous clear.
module jse_rx_reset (
    input  logic clk,
    input  logic rst_n,
    input  logic rst_n_async,
    input  logic scan_mode,
    input  logic rx_clk,
    input  logic rx_rst_n,
    output logic rx_side_rst_n,
    output logic restart
);

    // Receive domain reset
    logic rx_async_rst_n;
    logic rx_sync_rst_n;

    assign rx_async_rst_n = rx_rst_n & rst_n_async;

    jse_reset_sync u_rx_reset_sync (
        .clk       (rx_clk),
        .rst_n_in  (rx_async_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rx_sync_rst_n)
    );

    // Receive reset seen in clk
    logic rx_rst_n_core;

    jse_sync #(.WIDTH(1)) u_restart_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rx_rst_n),
        .q     (rx_rst_n_core)
    );

    assign restart = ~rx_rst_n_core;

    // Core clear released, back in rx_clk
    // These flops are reset with the receive side, so the write side waits
    // for a fresh report from the core and never acts on one from before the
    // reset.
    logic core_ready_rx;

    jse_sync #(.WIDTH(1)) u_ready_sync (
        .clk   (rx_clk),
        .rst_n (rx_sync_rst_n),
        .d     (rx_rst_n_core),
        .q     (core_ready_rx)
    );

    assign rx_side_rst_n = scan_mode ? rx_async_rst_n : (rx_sync_rst_n & core_ready_rx);

endmodule
