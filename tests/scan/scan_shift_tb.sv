`timescale 1ns/1ps
// Scan shift through every chain of the stitched netlist
module scan_shift_tb;

    // CHAIN_COUNT, CHAIN_LENGTH, MAX_LENGTH and flop_qn, written from the chain list
    `include "scan_chains.svh"

    localparam int FLUSH_LENGTH = 48;
    localparam int MARKER_LENGTH = 16;
    localparam int PATTERN_LENGTH = FLUSH_LENGTH + MARKER_LENGTH;
    localparam int TAIL_LENGTH = 16;
    localparam int SHIFTS = MAX_LENGTH + PATTERN_LENGTH + TAIL_LENGTH;
    localparam int PEEKS = 8;
    localparam real HALF_PERIOD = 5.0;

    logic         core_clk;
    logic         core_rst_n;
    logic         pt_in_valid;
    logic [511:0] pt_in_data;
    logic         pt_out_valid;
    logic [511:0] pt_out_data;
    logic         tap_valid;
    logic [127:0] tap_data;
    logic [7:0]   tap_addr;
    logic         tap_ready;
    logic         lb_clk;
    logic         lb_rst_n;
    logic         lb_valid;
    logic [47:0]  lb_data;
    logic         ring_clk;
    logic         ring_rst_n;
    logic         ring_in_valid;
    logic [15:0]  ring_in_data;
    logic         ring_out_valid;
    logic [15:0]  ring_out_data;
    logic         scan_clk;
    logic         scan_mode;
    logic         scan_en;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    ceibo_iqc dut (.*);

    logic stimulus [CHAIN_COUNT][SHIFTS + PEEKS];
    logic observed [CHAIN_COUNT][SHIFTS];
    int   stream_errors [CHAIN_COUNT];
    int   flop_errors [CHAIN_COUNT];

    // Stimulus of one chain
    // 0011 repeated, then a marker that carries the chain number, then
    // pseudo-random bits. The random tail lets the flop checks tell
    // neighbouring positions apart.
    function automatic void make_stimulus(int chain);
        logic [15:0] marker;
        logic [31:0] state;

        marker = {8'b1110_1101, 4'(chain), ~4'(chain)};
        state = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0001_0003);
        for (int n = 0; n < SHIFTS + PEEKS; n++) begin
            if (n < FLUSH_LENGTH) begin
                stimulus[chain][n] = (n % 4) >= 2;
            end else if (n < PATTERN_LENGTH) begin
                stimulus[chain][n] = marker[PATTERN_LENGTH - 1 - n];
            end else begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                stimulus[chain][n] = state[0];
            end
        end
    endfunction

    // Value of the flop at a position after a number of shifts
    // Each hop goes through QN, so the flop at position k shows scan_in
    // inverted k + 1 times.
    function automatic logic expected_flop(int chain, int position, int shifts);
        return stimulus[chain][shifts - 1 - position] ^ ((position + 1) % 2);
    endfunction

    task automatic shift_once(int cycle);
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            scan_in[chain] = stimulus[chain][cycle];
        end
        #HALF_PERIOD scan_clk = 1'b1;
        if (cycle == MODE_SWITCH_CYCLE) begin
            #1 scan_mode = 1'b0;
            #1 scan_mode = 1'b1;
            #(HALF_PERIOD - 2) scan_clk = 1'b0;
        end else begin
            #HALF_PERIOD scan_clk = 1'b0;
        end
    endtask

    task automatic check_flops(int shifts);
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
                if (flop_qn[chain][position] !== expected_flop(chain, position, shifts)) begin
                    if (flop_errors[chain] < 3) begin
                        $display("chain %0d position %0d after %0d shifts: QN is %b, expected %b", chain, position,
                                 shifts, flop_qn[chain][position], expected_flop(chain, position, shifts));
                    end
                    flop_errors[chain]++;
                end
            end
        end
    endtask

    // scan_mode is static: it may change only while every clock is stopped
    // and low, which the flow SDC relies on when it leaves its paths untimed.
    realtime clock_edge_time = 0;
    always @(core_clk or lb_clk or ring_clk or scan_clk) clock_edge_time = $realtime;
    always @(scan_mode) begin
        if ($realtime > 0) begin
            assert ({core_clk, lb_clk, ring_clk, scan_clk} == 4'b0 && $realtime - clock_edge_time >= HALF_PERIOD)
            else $error("ASSERT FAIL scan_mode changed while a clock was running");
        end
    end

    initial begin
        int failed;

        // Shift mode with the functional clocks held still and every other input unknown
        core_clk = 1'b0;
        lb_clk = 1'b0;
        ring_clk = 1'b0;
        scan_clk = 1'b0;
        scan_mode = 1'b1;
        scan_en = 1'b1;
        scan_in = 'x;
        {core_rst_n, lb_rst_n, ring_rst_n} = 'x;
        {pt_in_valid, pt_in_data, tap_ready} = 'x;
        {lb_valid, lb_data, ring_in_valid, ring_in_data} = 'x;

        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            make_stimulus(chain);
            stream_errors[chain] = 0;
            flop_errors[chain] = 0;
        end

        // Shift, sampling scan_out at each falling edge
        #HALF_PERIOD;
        for (int cycle = 0; cycle < SHIFTS; cycle++) begin
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                observed[chain][cycle] = scan_out[chain];
            end
            shift_once(cycle);
        end

        // A chain of length L shows on scan_out what entered L shifts earlier, inverted if L is odd
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            int length;
            length = CHAIN_LENGTH[chain];
            for (int cycle = length; cycle < SHIFTS; cycle++) begin
                if (observed[chain][cycle] !== (stimulus[chain][cycle - length] ^ (length % 2))) begin
                    stream_errors[chain]++;
                end
            end
        end

        // Length that scan_out shows for a chain that failed
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            int best_length;
            int best_errors;
            if (stream_errors[chain] == 0) begin
                continue;
            end
            best_length = -1;
            best_errors = SHIFTS;
            for (int length = 1; length < SHIFTS - PATTERN_LENGTH; length++) begin
                int errors;
                errors = 0;
                for (int cycle = length; cycle < SHIFTS; cycle++) begin
                    errors += observed[chain][cycle] !== (stimulus[chain][cycle - length] ^ (length % 2));
                end
                if (errors < best_errors) begin
                    best_length = length;
                    best_errors = errors;
                end
            end
            if (best_errors == 0) begin
                $display("chain %0d: scan_out fits a chain of %0d flops, %0d %s than listed", chain, best_length,
                         best_length > CHAIN_LENGTH[chain] ? best_length - CHAIN_LENGTH[chain]
                                                           : CHAIN_LENGTH[chain] - best_length,
                         best_length > CHAIN_LENGTH[chain] ? "more" : "fewer");
            end else begin
                $display("chain %0d: scan_out fits no chain length", chain);
            end
        end

        // Every listed flop holds its own bit, over a few more shifts
        check_flops(SHIFTS);
        for (int cycle = SHIFTS; cycle < SHIFTS + PEEKS - 1; cycle++) begin
            shift_once(cycle);
            check_flops(cycle + 1);
        end

        // Report
        failed = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            string stream;
            stream = "";
            for (int cycle = 0; cycle < SHIFTS; cycle++) begin
                stream = {stream, $sformatf("%b", observed[chain][cycle])};
            end
            $display("scan_out %0d %s", chain, stream);
            $display("chain %0d: %0d flops, %0d of %0d shifts wrong at scan_out, %0d flop values wrong: %s",
                     chain, CHAIN_LENGTH[chain], stream_errors[chain], SHIFTS - CHAIN_LENGTH[chain],
                     flop_errors[chain], (stream_errors[chain] == 0 && flop_errors[chain] == 0) ? "pass" : "FAIL");
            if (stream_errors[chain] != 0 || flop_errors[chain] != 0) begin
                failed++;
            end
        end

        if (failed != 0) begin
            $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
        end else begin
            $display("SCAN SHIFT PASS: %0d chains", CHAIN_COUNT);
        end
        $finish;
    end

endmodule
