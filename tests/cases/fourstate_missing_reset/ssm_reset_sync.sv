// rtl/top/ssm_reset_sync.sv with the reset of ports_open removed, so the readies start unknown
// Reset synchronizer and start-up sequence. rst_n passes two flip-flops, so
// both its edges are synchronous, and the second one clears the port readies
// one edge before the registered resets of the top and the slices act. After
// release a counter waits out the slices' 256-cycle walk, then opens the
// ports and, eight cycles later, starts the sequencer.
module ssm_reset_sync (
    input  logic       clk,
    input  logic       rst_n,
    output logic       port_rst_n,
    output logic       core_rst_n,
    output logic [1:0] slice_rst_n,
    output logic       ports_open,
    output logic       sequencer_run
);

    // With r the first edge at which rst_n is sampled high, the count is n + 1
    // after edge r + 3 + n. The ports open at r + 262, so the readies are
    // sampled 1 from r + 264, and the sequencer runs from r + 271 and loads
    // position 0 at r + 272.
    localparam int unsigned OPEN_COUNT = 259;
    localparam int unsigned RUN_COUNT = 268;

    logic       sync_first;
    logic [8:0] startup_count;

    // Synchronizer
    always_ff @(posedge clk) begin
        sync_first <= rst_n;
        port_rst_n <= sync_first;
    end

    // One reset register for the top and one for each slice row, so that
    // layout can place each row's copy near its slices.
    always_ff @(posedge clk) begin
        core_rst_n <= port_rst_n;
        slice_rst_n <= {2{port_rst_n}};
    end

    // Start-up count
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            startup_count <= '0;
            sequencer_run <= 1'b0;
        end else begin
            if (!sequencer_run) begin
                startup_count <= startup_count + 9'd1;
            end
            if (startup_count == 9'(OPEN_COUNT)) begin
                ports_open <= 1'b1;
            end
            if (startup_count == 9'(RUN_COUNT)) begin
                sequencer_run <= 1'b1;
            end
        end
    end

endmodule
