    // Timing probe of the frame end, the solve reads and tap_busy, read by tests/timing_probe/analyze.py
    int   probe_file;
    int   probe_beats = 0;
    int   probe_frame = 0;
    logic probe_tap_busy = 1'bx;

    function automatic longint probe_ps(input realtime at);
        return longint'(at * 1000.0);
    endfunction

    initial begin
        string name;

        if (!$value$plusargs("probe=%s", name))
            name = "timing_probe.log";
        probe_file = $fopen(name, "w");
        if (probe_file == 0)
            $fatal(1, "cannot open the probe log %s", name);
        @(posedge core_clk);
        $fdisplay(probe_file, "CORE %0d %0d", probe_ps(core_rise_at), probe_ps(core_period));
    end

    // Beats written to the FIFO, stamped with the lb_clk edge that captured them. The write itself happens at the
    // rising edge after this falling one.
    always @(negedge lb_clk) begin
        #0.05;
        if (dut.u_ingress.write_enable === 1'b1) begin
            $fdisplay(probe_file, "BEAT %0d %0d", probe_beats, probe_ps(lb_rise_at));
            probe_beats++;
        end
    end

    // Core events, sampled 50 ps after the falling edge and stamped with the rising edge that acts on them
    always @(negedge core_clk) begin
        longint edge_ps;

        #0.05;
        edge_ps = probe_ps(core_rise_at + core_period);

        // Sequencer
        if (dut.u_sequencer.sample_take === 1'b1 &&
            (dut.u_sequencer.sample_count == 14'd511 || dut.u_sequencer.sample_count == 14'd16383))
            $fdisplay(probe_file, "TAKE %0d %0d %0d", edge_ps, probe_frame, dut.u_sequencer.sample_count);
        if (dut.u_sequencer.last_sample === 1'b1)
            probe_frame++;

        // Tap stream
        if (tap_valid === 1'b1 && tap_ready === 1'b1 && dut.u_tap_table.port_last === 1'b1)
            $fdisplay(probe_file, "TAPEND %0d %02h", edge_ps, tap_addr);

        // Despread passes and solve reads
        if (dut.u_despread.chip_valid === 1'b1 && dut.u_despread.chip_number == 6'd63)
            $fdisplay(probe_file, "CHIP63 %0d", edge_ps);
        if (dut.u_despread.solve_read_direct === 1'b1 || dut.u_despread.solve_read_image === 1'b1)
            $fdisplay(probe_file, "SOLVEREAD %0d %0d", edge_ps, dut.u_despread.solve_read_element);
        if (dut.u_despread.pass_issue === 1'b1 && dut.u_despread.pass_first === 1'b1)
            $fdisplay(probe_file, "FIRSTPASS %0d %0d", edge_ps, dut.u_despread.pass_address);
        if (dut.u_despread.pass_active === 1'b1 && dut.u_despread.pass_stall === 1'b1 &&
            dut.u_despread.pass_first === 1'b1)
            $fdisplay(probe_file, "HOLD %0d %0d", edge_ps, dut.u_despread.pass_address);

        // STATUS.tap_busy
        if (dut.u_regs.tap_busy !== probe_tap_busy) begin
            $fdisplay(probe_file, "TAPBUSY %0d %b", edge_ps, dut.u_regs.tap_busy);
            probe_tap_busy = dut.u_regs.tap_busy;
        end
        if ((dut.u_despread.despread_busy === 1'b1 || dut.u_despread.pass_active === 1'b1) &&
            dut.u_regs.tap_busy !== 1'b1)
            $fdisplay(probe_file, "BUSYLOW %0d", edge_ps);
    end
