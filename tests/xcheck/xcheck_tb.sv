`timescale 1ns/1ps
// Unknown control outputs after the minimum reset, from an unknown start
module xcheck_tb;

    real core_period_ns = 0.889;
    localparam realtime LB_PERIOD = 2.0ns;
    localparam realtime RING_PERIOD = 10.0ns;
    localparam realtime MINIMUM_RESET = 100ns;
    localparam int TAP_WORDS = 256;

    logic         core_clk = 1'b0;
    logic         core_rst_n;
    logic         pt_in_valid;
    logic [511:0] pt_in_data;
    logic         pt_out_valid;
    logic [511:0] pt_out_data;
    logic         tap_valid;
    logic [127:0] tap_data;
    logic [7:0]   tap_addr;
    logic         tap_ready;
    logic         lb_clk = 1'b0;
    logic         lb_rst_n;
    logic         lb_valid;
    logic [47:0]  lb_data;
    logic         ring_clk = 1'b0;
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

    // Clocks
    // The three clocks start at unrelated phases, as they would on the chip.
    initial begin
        void'($value$plusargs("core_period_ns=%f", core_period_ns));
        #0.13ns;
        forever #(core_period_ns * 0.5ns) core_clk = ~core_clk;
    end
    initial begin
        #0.71ns;
        forever #(LB_PERIOD / 2) lb_clk = ~lb_clk;
    end
    initial begin
        #3.3ns;
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    realtime reset_length;
    realtime check_from;
    realtime run_length;
    bit      released;
    int      unknown_count;
    int      reset_errors;
    int      core_checks;
    int      ring_checks;
    int      words_taken;
    int      unknown_words;

    function automatic void report_unknown(string what);
        if (unknown_count < 10) begin
            $display("%0.3f ns: %s is unknown", $realtime / 1ns, what);
        end
        unknown_count++;
    endfunction

    // Inputs after the release
    // The valids and tap_ready become known and random. The loopback, ring
    // and scan data stay unknown, because their valids are held low.
    always @(negedge core_clk) begin
        if (released) begin
            pt_in_valid <= $urandom_range(1);
            pt_in_data  <= {16{$urandom}};
            tap_ready   <= $urandom_range(3) != 0;
        end
    end

    // Checks
    always @(negedge core_clk) begin
        if ($realtime >= check_from) begin
            core_checks++;
            if ($isunknown(tap_valid)) begin
                report_unknown("tap_valid");
            end
            if ($isunknown(pt_out_valid)) begin
                report_unknown("pt_out_valid");
            end
            if (tap_valid === 1'b1 && $isunknown({tap_addr, tap_data})) begin
                report_unknown($sformatf("tap word %h:%h", tap_addr, tap_data));
            end
        end
    end

    always @(negedge ring_clk) begin
        if ($realtime >= check_from) begin
            ring_checks++;
            if ($isunknown(ring_out_valid)) begin
                report_unknown("ring_out_valid");
            end
        end
    end

    // Clear stream after the release
    always @(posedge core_clk) begin
        if (released && tap_valid === 1'b1 && tap_ready === 1'b1) begin
            if ($isunknown({tap_addr, tap_data})) begin
                unknown_words++;
            end
            words_taken++;
        end
    end

    initial begin
        realtime reset_ns;
        realtime from_ns;
        realtime run_ns;

        if (!$value$plusargs("reset_ns=%f", reset_ns)) begin
            reset_ns = MINIMUM_RESET / 1ns;
        end
        if (!$value$plusargs("check_from_ns=%f", from_ns)) begin
            from_ns = reset_ns;
        end
        if (!$value$plusargs("run_ns=%f", run_ns)) begin
            run_ns = 3000.0;
        end
        reset_length = reset_ns * 1ns;
        check_from = from_ns * 1ns;
        run_length = run_ns * 1ns;

        // Resets asserted from time 0 for their minimum length, every other input unknown
        // scan_mode and scan_en are held low, as in functional use.
        scan_mode = 1'b0;
        scan_en = 1'b0;
        {core_rst_n, lb_rst_n, ring_rst_n} = 3'b000;
        {pt_in_valid, pt_in_data, tap_ready} = 'x;
        {lb_valid, lb_data, ring_in_valid, ring_in_data} = 'x;
        {scan_clk, scan_in} = 'x;

        #(reset_length);

        // No port offers a transfer while its logic is in reset
        if (tap_valid !== 1'b0 || pt_out_valid !== 1'b0 || ring_out_valid !== 1'b0) begin
            $display("end of reset: tap_valid %b, pt_out_valid %b, ring_out_valid %b, expected 0", tap_valid,
                     pt_out_valid, ring_out_valid);
            reset_errors++;
        end

        {core_rst_n, lb_rst_n, ring_rst_n} = 3'b111;
        {lb_valid, ring_in_valid} = 2'b00;
        pt_in_valid = 1'b0;
        tap_ready = 1'b0;
        released = 1'b1;

        #(run_length);

        $display("checked from %0.1f ns: %0d core_clk and %0d ring_clk samples, %0d unknown",
                 check_from / 1ns, core_checks, ring_checks, unknown_count);
        $display("clear stream: %0d of %0d tap words taken, %0d of them unknown", words_taken, TAP_WORDS,
                 unknown_words);
        if (reset_errors != 0) begin
            $error("XCHECK FAIL: a valid was not 0 at the end of the reset");
        end else if (unknown_count != 0) begin
            $error("XCHECK FAIL: %0d unknown control outputs", unknown_count);
        end else if (core_checks == 0 || ring_checks == 0) begin
            $error("XCHECK FAIL: the run ended before the checks started");
        end else if (words_taken != TAP_WORDS) begin
            $error("XCHECK FAIL: the clear stream had %0d words", words_taken);
        end else begin
            $display("XCHECK PASS");
        end
        $finish;
    end

endmodule
