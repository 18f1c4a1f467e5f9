`timescale 1ns / 1ps

module cbc_dac_reset_tb;

    localparam real CORE_PERIOD_NS = 7.142;
    localparam real DAC_PERIOD_NS = 20.0;
    localparam int  SOFT_RESET_CYCLES = 16;
    localparam int  SET_CYCLES = 512;
    localparam int  ENTRY_CYCLES = 64;
    localparam int  OFFSETS = 9;
    localparam real OFFSET_STEP_NS = 0.5;
    localparam real FIRST_OFFSET_NS = -2.0;
    localparam int  TRIALS = OFFSETS * OFFSETS * OFFSETS;
    localparam real POP_TIMEOUT_NS = 4000.0;
    localparam int  REPORTED = 6;

    // The releases are synchronous and timed as recovery paths, so only the clears take the swept delays.
    localparam real RELEASE_DELAY_NS = 0.1;

    logic         clk_core = 1'b0;
    logic         clk_dac = 1'b0;
    logic         adc_clock = 1'b0;
    logic         rst_n = 1'b0;
    logic         test_mode = 1'b0;
    logic         spi_cs_n = 1'b1;
    logic         core_soft_reset = 1'b0;
    logic         dac_soft_reset = 1'b0;

    logic         core_reset_n;
    logic         datapath_reset_n;
    logic         fifo_write_reset_n;
    logic         dac_reset_n;
    logic         adc_reset_n;
    logic         spi_frame_reset_n;
    logic         spi_select_reset_n;
    logic         fifo_write_stage_reset_n;

    logic         fifo_write = 1'b0;
    logic [1:0]   fifo_index = '0;
    logic [127:0] fifo_data = '0;
    logic [3:0]   dac_command = 4'h3;
    logic         fifo_overflow;
    logic         dac_ready;
    logic         entry_pop;
    logic         entry_valid;
    logic [1:0]   entry_index;
    logic [3:0]   entry_command;
    logic [127:0] entry_data;
    logic [7:0]   lane_data;
    logic         lane_sync_n;
    logic         lane_ldac_n;
    logic [7:0]   dac_data;
    logic         dac_sync_n;
    logic         dac_ldac_n;

    // clocks, asynchronous to each other
    initial begin
        #1.3;
        forever begin
            clk_core = 1'b1;
            #(CORE_PERIOD_NS / 2.0);
            clk_core = 1'b0;
            #(CORE_PERIOD_NS / 2.0);
        end
    end

    initial begin
        #4.1;
        forever begin
            clk_dac = 1'b1;
            #(DAC_PERIOD_NS / 2.0);
            clk_dac = 1'b0;
            #(DAC_PERIOD_NS / 2.0);
        end
    end

    cbc_resets u_resets (
        .core_clock         (clk_core),
        .dac_clock          (clk_dac),
        .adc_clock          (adc_clock),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .spi_cs_n           (spi_cs_n),
        .core_soft_reset    (core_soft_reset),
        .dac_soft_reset     (dac_soft_reset),
        .core_reset_n       (core_reset_n),
        .datapath_reset_n   (datapath_reset_n),
        .fifo_write_reset_n (fifo_write_reset_n),
        .dac_reset_n        (dac_reset_n),
        .adc_reset_n        (adc_reset_n),
        .spi_frame_reset_n  (spi_frame_reset_n),
        .spi_select_reset_n (spi_select_reset_n)
    );

    // reset nets from cbc_resets to their loads, each with its own delay
    realtime storage_delay = 1.0;
    realtime read_delay = 1.0;
    realtime lanes_delay = 1.0;
    wire     storage_reset_n;
    wire     read_side_reset_n;
    wire     lanes_reset_n;

    assign #(RELEASE_DELAY_NS, storage_delay) storage_reset_n = fifo_write_reset_n;
    assign #(RELEASE_DELAY_NS, read_delay) read_side_reset_n = dac_reset_n;
    assign #(RELEASE_DELAY_NS, lanes_delay) lanes_reset_n = dac_reset_n;

    cbc_reset_stage u_fifo_write_reset (
        .clock          (clk_core),
        .domain_reset_n (storage_reset_n),
        .test_mode      (test_mode),
        .reset_n        (fifo_write_stage_reset_n)
    );

    cbc_dac_fifo u_dac_fifo (
        .write_clock   (clk_core),
        .write_reset_n (fifo_write_stage_reset_n),
        .fifo_write    (fifo_write),
        .fifo_index    (fifo_index),
        .fifo_data     (fifo_data),
        .dac_command   (dac_command),
        .overflow      (fifo_overflow),
        .dac_ready     (dac_ready),
        .read_clock    (clk_dac),
        .read_reset_n  (read_side_reset_n),
        .entry_pop     (entry_pop),
        .entry_valid   (entry_valid),
        .entry_index   (entry_index),
        .entry_command (entry_command),
        .entry_data    (entry_data)
    );

    cbc_dac_lanes u_dac_lanes (
        .clock         (clk_dac),
        .reset_n       (lanes_reset_n),
        .entry_valid   (entry_valid),
        .entry_index   (entry_index),
        .entry_command (entry_command),
        .entry_data    (entry_data),
        .entry_pop     (entry_pop),
        .lane_data     (lane_data),
        .dac_sync_n    (lane_sync_n),
        .dac_ldac_n    (lane_ldac_n)
    );

    // port gates as in cbc_core
    assign dac_sync_n = lane_sync_n || !(lanes_reset_n || test_mode);
    assign dac_ldac_n = lane_ldac_n || !(lanes_reset_n || test_mode);
    assign dac_data = lane_data;

    dac_receiver u_receiver (
        .clk_dac    (clk_dac),
        .dac_data   (dac_data),
        .dac_sync_n (dac_sync_n),
        .dac_ldac_n (dac_ldac_n)
    );

    // engine: one set every 512 core cycles, an entry every 64, idle while the datapath is in reset
    logic [127:0] written_data [$];
    logic [1:0]   written_index [$];
    logic [3:0]   written_command [$];
    int           engine_cycle = 0;

    always @(posedge clk_core or negedge datapath_reset_n) begin
        if (!datapath_reset_n) begin
            engine_cycle <= 0;
            fifo_write <= 1'b0;
            fifo_index <= 2'd0;
        end else begin
            engine_cycle <= (engine_cycle + 1) % SET_CYCLES;
            fifo_write <= 1'b0;
            if (engine_cycle % ENTRY_CYCLES == ENTRY_CYCLES - 1 && engine_cycle < 4 * ENTRY_CYCLES) begin
                write_entry(2'(engine_cycle / ENTRY_CYCLES));
            end
        end
    end

    // DAC_COMMAND changes between sets, so the command of every frame is checked too
    task automatic write_entry(input logic [1:0] index);
        logic [127:0] data;
        logic [3:0]   command;
        data = {$urandom, $urandom, $urandom, $urandom};
        command = index == 2'd0 ? 4'($urandom_range(1, 15)) : dac_command;
        fifo_write <= 1'b1;
        fifo_index <= index;
        fifo_data <= data;
        dac_command <= command;
        written_data.push_back(data);
        written_index.push_back(index);
        written_command.push_back(command);
    endtask

    // frame content: an entry that was written, later than the last one sent
    int frame_errors = 0;
    int next_entry = 0;
    int reported = 0;

    function automatic bit frame_matches(input int entry);
        logic [127:0] data;
        data = written_data[entry];
        for (int l = 0; l < 8; l++) begin
            if (u_receiver.shift[l] != {written_command[entry], 2'b00, written_index[entry], data[16*l+:16]}) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    always @(u_receiver.frames) begin
        int found;
        found = -1;
        for (int entry = next_entry; entry < written_data.size() && found < 0; entry++) begin
            if (frame_matches(entry)) begin
                found = entry;
            end
        end
        if (found >= 0) begin
            next_entry = found + 1;
        end else begin
            frame_errors++;
            if (reported < REPORTED) begin
                reported++;
                $display("dac reset: frame at %0.3f ns (command %h, index %0d, lane 0 data %h) is no entry written",
                         $realtime, u_receiver.shift[0][23:20], u_receiver.shift[0][17:16],
                         u_receiver.shift[0][15:0]);
            end
        end
    end

    // dac_data may change only while dac_sync_n is low or in the instant that it changes
    int edge_errors = 0;

    always @(dac_data or dac_sync_n) begin
        #0.001;
        if (u_receiver.checking && dac_sync_n !== 1'b0 && dac_data !== 8'h00) begin
            edge_errors++;
            if (reported < REPORTED) begin
                reported++;
                $display("dac reset: dac_data %h with dac_sync_n %b at %0.3f ns", dac_data, dac_sync_n, $realtime);
            end
        end
    end

    // arrival of each clear
    realtime storage_clear_ns = 0.0;
    realtime read_clear_ns = 0.0;
    realtime lanes_clear_ns = 0.0;

    always @(negedge storage_reset_n) storage_clear_ns = $realtime;
    always @(negedge read_side_reset_n) read_clear_ns = $realtime;
    always @(negedge lanes_reset_n) lanes_clear_ns = $realtime;

    function automatic int errors();
        return u_receiver.errors() + frame_errors + edge_errors;
    endfunction

    // one trial: a core soft reset whose clears reach storage, read side and lanes at the given
    // offsets from the edge at which the lanes pop the target entry of a set
    realtime pop_ns;
    int      failed_trials = 0;
    int      bench_errors = 0;
    int      read_side_resets = 0;
    int      lanes_resets = 0;

    // a clear that came in this trial came at its planned time
    task automatic check_arrival(input int number, input string name, input realtime clear_ns,
                                 input realtime started, input realtime planned_ns);
        if (clear_ns > started && (clear_ns < planned_ns - 0.002 || clear_ns > planned_ns + 0.002)) begin
            bench_errors++;
            $display("dac reset: trial %0d %s clear at %0.3f ns, planned at %0.3f ns", number, name, clear_ns,
                     planned_ns);
        end
    endtask

    task automatic trial(input int number, input real storage_offset, input real read_offset,
                         input real lanes_offset, input int target_pop);
        int      pops;
        int      errors_before;
        realtime started;

        errors_before = errors();

        // wait for the pop, counted from the set that starts after the last reset
        wait (core_soft_reset == 1'b0 && fifo_write_stage_reset_n && read_side_reset_n);
        pops = 0;
        started = $realtime;
        forever begin
            @(posedge clk_dac);
            #0.001;
            if (entry_pop) begin
                if (pops == target_pop) begin
                    break;
                end
                pops++;
            end
            if ($realtime - started > POP_TIMEOUT_NS) begin
                failed_trials++;
                if (failed_trials <= REPORTED) begin
                    $display("dac reset: trial %0d failed, no pop %0d within %0.0f ns", number, target_pop,
                             POP_TIMEOUT_NS);
                end
                return;
            end
        end
        pop_ns = $realtime - 0.001 + DAC_PERIOD_NS;

        // soft reset from the next core edge, as the register file raises it
        @(posedge clk_core);
        storage_delay = pop_ns + storage_offset - $realtime;
        read_delay = pop_ns + read_offset - $realtime;
        lanes_delay = pop_ns + lanes_offset - $realtime;
        core_soft_reset <= 1'b1;
        repeat (SOFT_RESET_CYCLES) @(posedge clk_core);
        core_soft_reset <= 1'b0;

        // The storage clear is what each trial places, so it must come. Whether the read side and
        // the lanes are cleared is the design's part, and only counted.
        if (storage_clear_ns < started) begin
            bench_errors++;
            $display("dac reset: trial %0d had no storage clear", number);
        end
        check_arrival(number, "storage", storage_clear_ns, started, pop_ns + storage_offset);
        check_arrival(number, "read side", read_clear_ns, started, pop_ns + read_offset);
        check_arrival(number, "lanes", lanes_clear_ns, started, pop_ns + lanes_offset);
        if (read_clear_ns > started) begin
            read_side_resets++;
        end
        if (lanes_clear_ns > started) begin
            lanes_resets++;
        end

        // frames that end after the reset count for this trial
        wait (core_soft_reset == 1'b0 && read_side_reset_n);
        repeat (30) @(posedge clk_dac);
        if (errors() != errors_before) begin
            failed_trials++;
            if (failed_trials <= REPORTED) begin
                $display("dac reset: trial %0d failed, clears at storage %0.1f, read side %0.1f, lanes %0.1f ns from pop %0d",
                         number, storage_offset, read_offset, lanes_offset, target_pop);
            end
        end
    endtask

    initial begin
        #100.0 rst_n = 1'b1;

        // one whole set before the first trial
        @(posedge read_side_reset_n);
        u_receiver.checking = 1;
        wait (u_receiver.loads == 1);

        for (int number = 0; number < TRIALS; number++) begin
            trial(number,
                  FIRST_OFFSET_NS + OFFSET_STEP_NS * (number % OFFSETS),
                  FIRST_OFFSET_NS + OFFSET_STEP_NS * ((number / OFFSETS) % OFFSETS),
                  FIRST_OFFSET_NS + OFFSET_STEP_NS * (number / (OFFSETS * OFFSETS)),
                  number % 4);
        end

        if (u_receiver.errors() != 0) begin
            $display("dac reset: receiver counts %0d order breaks, %0d lane mismatches, %0d load errors, %0d timing errors, %0d unknown samples, %0d data outside frames",
                     u_receiver.index_order_breaks, u_receiver.lane_mismatches, u_receiver.load_errors,
                     u_receiver.timing_errors, u_receiver.unknown_samples, u_receiver.data_outside_frames);
        end
        if (failed_trials == 0 && bench_errors == 0 && u_receiver.frames > TRIALS) begin
            $display("dac reset: PASS, %0d trials, %0d frames, read side cleared in %0d and lanes in %0d", TRIALS,
                     u_receiver.frames, read_side_resets, lanes_resets);
        end else begin
            $display("dac reset: FAIL, %0d of %0d trials failed, %0d frames, %0d bench errors", failed_trials,
                     TRIALS, u_receiver.frames, bench_errors);
        end
        $finish;
    end

    // watchdog
    initial begin
        #(TRIALS * 6000.0 + 10000.0);
        $display("dac reset: FAIL, watchdog");
        $finish;
    end

endmodule
