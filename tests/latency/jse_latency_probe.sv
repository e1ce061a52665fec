// Wander path latency and delay line headroom of one filter chain

`timescale 1ns/1ps

module jse_latency_probe #(
    parameter int CHANNEL = 0
) (
    input logic        clk,
    input logic        restart,
    input logic        beat_valid,
    input logic        band_valid,
    input logic        wander_valid,
    input logic        leave_valid,
    input logic [31:0] dropped
);

    // Event cycles since the last restart
    // Cycle c runs from rising edge c to rising edge c + 1 and is sampled at
    // its falling edge. The filter chain drops its pipeline registers in a
    // restart cycle, so events seen with restart high are not counted.
    int cycle = 0;
    int take_cycle [$];
    int band_cycle [$];
    int wander_cycle [$];
    int leave_cycle [$];
    int restarts = 0;

    always @(posedge clk) cycle++;

    always @(negedge clk) begin
        if (restart) begin
            if (take_cycle.size() + band_cycle.size() + wander_cycle.size() + leave_cycle.size() > 0) restarts++;
            take_cycle.delete();
            band_cycle.delete();
            wander_cycle.delete();
            leave_cycle.delete();
        end else begin
            if (beat_valid) take_cycle.push_back(cycle);
            if (band_valid) band_cycle.push_back(cycle);
            if (wander_valid) wander_cycle.push_back(cycle);
            if (leave_valid) leave_cycle.push_back(cycle);
        end
    end

    // w[n] is in the interpolator's buffer from the cycle after wander_valid.
    function automatic int available(input int n);
        return wander_cycle[n] + 1;
    endfunction

    task automatic report();
        int samples;
        int gaps;
        int lowest;
        int lowest_beat;
        int missing;
        int n;

        // Latency per decimated sample
        samples = 0;
        for (n = 0; 16 * n + 15 < take_cycle.size(); n++) begin
            if (n < wander_cycle.size() && n < band_cycle.size()) begin
                $display("WANDER channel %0d n %0d take %0d band_filter %0d valid %0d available %0d latency %0d", CHANNEL, n,
                         take_cycle[16 * n + 15], band_cycle[n], wander_cycle[n], available(n),
                         available(n) - take_cycle[16 * n + 15]);
                samples++;
            end else begin
                $display("WANDER channel %0d n %0d take %0d missing", CHANNEL, n, take_cycle[16 * n + 15]);
            end
        end

        // Back-to-back check
        gaps = 0;
        for (int k = 1; k < take_cycle.size(); k++) begin
            if (take_cycle[k] != take_cycle[k - 1] + 1) gaps++;
        end
        $display("STREAM channel %0d beats %0d cycles %0d gaps %0d dropped %0d restarts %0d samples %0d", CHANNEL,
                 take_cycle.size(), take_cycle.size() > 0 ? take_cycle[$] - take_cycle[0] + 1 : 0, gaps, dropped, restarts,
                 samples);

        // Headroom of every leaving beat against w[n + 1]
        lowest = 1 << 30;
        lowest_beat = -1;
        missing = 0;
        for (int k = 0; k < leave_cycle.size(); k++) begin
            n = (k + 36) / 16;
            if (n + 1 < wander_cycle.size()) begin
                if (leave_cycle[k] - available(n + 1) < lowest) begin
                    lowest = leave_cycle[k] - available(n + 1);
                    lowest_beat = k;
                end
            end else begin
                missing++;
            end
        end
        if (lowest_beat < 0) begin
            $display("HEADROOM channel %0d beats %0d none", CHANNEL, leave_cycle.size());
        end else begin
            $display("HEADROOM channel %0d beats %0d lowest %0d beat %0d sample %0d missing %0d", CHANNEL, leave_cycle.size(),
                     lowest, lowest_beat, (lowest_beat + 36) / 16 + 1, missing);
        end
    endtask

endmodule
