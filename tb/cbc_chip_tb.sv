module cbc_chip_tb;

  // register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] IRQ_MASK = 16'h0003;
  localparam logic [15:0] SOFT_RESET = 16'h0004;
  localparam logic [15:0] WINDOW_SLOTS = 16'h0008;
  localparam logic [15:0] REF_FREQ = 16'h0009;
  localparam logic [15:0] DPLL_KP = 16'h000A;
  localparam logic [15:0] DPLL_KI = 16'h000B;
  localparam logic [15:0] LOCK_THRESHOLD = 16'h000C;
  localparam logic [15:0] LOCKED = 16'h000D;
  localparam logic [15:0] SPGD_GAIN = 16'h0010;
  localparam logic [15:0] SPGD_AMPLITUDE = 16'h0011;
  localparam logic [15:0] SPGD_SHIFT = 16'h0012;
  localparam logic [15:0] SPGD_PHASE_SWEEPS = 16'h0013;
  localparam logic [15:0] SPGD_SETTLE_SWEEPS = 16'h0014;
  localparam logic [15:0] SPGD_SAMPLES = 16'h0015;
  localparam logic [15:0] SPGD_STATUS = 16'h0016;
  localparam logic [15:0] DAC_COMMAND = 16'h0018;
  localparam logic [15:0] ADC_SAMPLE = 16'h0019;
  localparam logic [15:0] MONITOR_CHANNEL = 16'h0020;
  localparam logic [15:0] CYCLE_COUNT = 16'h0021;
  localparam logic [15:0] MONITOR_GATHER = 16'h0022;
  localparam logic [15:0] MONITOR_LOAD = 16'h0023;
  localparam logic [15:0] TRACE_CONTROL = 16'h0028;
  localparam logic [15:0] TRACE_POINTER = 16'h0029;
  localparam logic [15:0] TEST_INSTRUCTION = 16'h0030;

  // memory map
  localparam logic [15:0] LOOP_STATE = 16'h1000;
  localparam logic [15:0] PROFILE = 16'h1100;
  localparam logic [15:0] GRADIENT_BANK = 16'h1200;
  localparam logic [15:0] TRACE_METRIC = 16'h1600;
  localparam logic [15:0] TRACE_PHASE = 16'h1700;

  // status bits
  localparam int FIFO_OVERFLOW = 0;
  localparam int RUN_REFUSED = 1;
  localparam int BIST_REFUSED = 2;
  localparam int HOST_REFUSED = 3;
  localparam int HOST_TIMEOUT = 4;
  localparam int BIST_DONE = 5;
  localparam int BIST_FAIL = 6;
  localparam int RUN_LIVE = 16;
  localparam int BIST_BUSY = 17;
  localparam int CORE_RESET_ACTIVE = 18;
  localparam int DAC_READY = 19;

  localparam real BIT_NS = 50.0;
  localparam int  SWEEP = 256;

  logic        clk_core;
  logic        clk_dac;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [31:0] beat;
  logic [31:0] generated_beat;
  logic [7:0]  scan_in;
  logic        scan_drive;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        irq;
  logic [7:0]  dac_data;
  logic        dac_sync_n;
  logic        dac_ldac_n;
  logic        adc_sck;
  logic        adc_cnv;
  logic        adc_cs_n;
  logic        adc_sdo;

  bench_clocks u_clocks (
    .clk_core(clk_core),
    .clk_dac(clk_dac),
    .rst_n(rst_n)
  );

  spi_host u_spi (
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  dac_receiver u_dac (
    .clk_dac(clk_dac),
    .dac_data(dac_data),
    .dac_sync_n(dac_sync_n),
    .dac_ldac_n(dac_ldac_n)
  );

  adc_converter u_adc (
    .adc_sck(adc_sck),
    .adc_cnv(adc_cnv),
    .adc_cs_n(adc_cs_n),
    .rst_n(rst_n),
    .adc_sdo(adc_sdo)
  );

  beat_generator u_beats (
    .clk_core(clk_core),
    .beat(generated_beat)
  );

  bench_score u_score ();

  // scan-in pads take the bench's fill in shift runs
  assign beat = scan_drive ? {generated_beat[31:8], scan_in} : generated_beat;

  cbc_chip dut (
    .beat(beat),
    .clk_core(clk_core),
    .clk_dac(clk_dac),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .dac_data(dac_data),
    .dac_sync_n(dac_sync_n),
    .dac_ldac_n(dac_ldac_n),
    .adc_sck(adc_sck),
    .adc_cnv(adc_cnv),
    .adc_cs_n(adc_cs_n),
    .adc_sdo(adc_sdo)
  );

  string       test_name;
  int          seed;
  int unsigned random_state;
  int          channels;
  bit          plant_metric;
  bit          metric_pattern;
  int          metric_run;
  logic [15:0] metric_high;
  logic [15:0] metric_low;
  int          conversions_at_reset;
  bit          port_counting;
  int          port_samples;
  real         core_period_ns;

  // bench random numbers, independent of the simulator's generator
  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // plant: each load moves the beats, and the adc sees the far-field power
  always @(u_dac.load_done) begin
    for (int k = 0; k < 32; k++) begin
      u_beats.apply_actuator(k, u_dac.output_word[k]);
    end
    if (plant_metric) begin
      update_metric();
    end
  end

  function automatic void update_metric();
    real power;
    power = u_beats.bucket_power(channels);
    u_adc.input_code = (power >= 1.0) ? 16'hFFFF : 16'(int'(power * 65535.0));
  endfunction

  always @(posedge rst_n) begin
    conversions_at_reset = u_adc.conversions;
  end

  // host access

  task automatic write(input logic [15:0] address, input logic [63:0] data);
    u_spi.write_word(address, data);
  endtask

  task automatic read(input logic [15:0] address, output logic [63:0] data);
    u_spi.read_word(address, data);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [63:0] expected, input logic [63:0] mask,
                             input string name);
    logic [63:0] data;
    read(address, data);
    u_score.check((data & mask) == (expected & mask), name,
                  $sformatf("address 0x%04x read 0x%016x, expected 0x%016x under mask 0x%016x", address, data,
                            expected, mask));
  endtask

  task automatic wait_ns(input real delay);
    if (delay > 0.0) begin
      #(delay);
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_sweeps(input int sweeps);
    repeat (sweeps * SWEEP) @(posedge clk_core);
  endtask

  // chip reset and first contact
  task automatic power_up();
    logic [63:0] data;
    test_mode = 0;
    scan_en = 0;

    // Before the first clock edge a random start shows in the ports whose flops have no gate,
    // and in the gated ones whose domain reset starts high.
    wait_ns(0.5);
    $display("NOTE outputs at the start: dac_data 0x%02x dac_sync_n %b dac_ldac_n %b adc_cnv %b adc_cs_n %b irq %b spi_miso %b",
             dac_data, dac_sync_n, dac_ldac_n, adc_cnv, adc_cs_n, irq, spi_miso);

    // From a random start the frame flag of the SPI front end is cleared only by a rise of
    // spi_cs_n, and flops without a clock in reset only by a fall of rst_n, so both come
    // before the first clock edge.
    u_clocks.rst_n = 1;
    u_spi.spi_cs_n = 0;
    wait_ns(0.25);
    u_clocks.rst_n = 0;
    u_spi.spi_cs_n = 1;
    wait_ns(249.25);
    if (test_name == "adc" || test_name == "resets") begin
      check_idle_in_reset("outputs idle in the power-up reset");
    end
    wait_ns(50.0);
    u_clocks.rst_n = 1;
    wait_ns(200.0);
    if (test_name != "adc" && test_name != "resets") begin
      u_adc.clear_counts();
    end
    read(ID, data);
    u_score.check(data[31:16] == 16'hCBC1 && data[7:0] == 8'h01, "id", $sformatf("ID reads 0x%08x", data[31:0]));
    channels = int'(data[15:8]);
    u_score.check(channels >= 24 && channels <= 32, "id channels", $sformatf("%0d built channels", channels));
    if (channels < 1 || channels > 32) begin
      channels = 32;
    end
  endtask

  // every port is known
  function automatic void check_outputs_known(input string name);
    u_score.check(!$isunknown({spi_miso, irq, dac_data, dac_sync_n, dac_ldac_n, adc_sck, adc_cnv, adc_cs_n}), name,
                  "an output is unknown");
  endfunction

  function automatic logic [63:0] profile_word(input int kp, input int ki, input int offset, input int setpoint);
    return {16'(ki), 16'(kp), 16'(offset), 16'(setpoint)};
  endfunction

  // integrators preset: dpll integrator g, piston integrator h
  task automatic preset_channel(input int k, input logic [31:0] dpll_integrator, input logic [31:0] piston_integrator);
    write(LOOP_STATE + 16'(8 * k + 1), {dpll_integrator, 32'h0});
    write(LOOP_STATE + 16'(8 * k + 2), {piston_integrator, 16'h8000, 16'h0});
  endtask

  // dpll registers and beats at the programmed frequency
  task automatic program_loop(input int frequency_word, input int dpll_kp, input int dpll_ki, input int threshold);
    write(WINDOW_SLOTS, 64'd32);
    write(REF_FREQ, 64'(frequency_word));
    write(DPLL_KP, 64'(dpll_kp));
    write(DPLL_KI, 64'(dpll_ki));
    write(LOCK_THRESHOLD, 64'(threshold));
  endtask

  function automatic real word_frequency(input int frequency_word, input real offset_hz);
    return real'(frequency_word) / 16777216.0 / core_period_ns + offset_hz * 1.0e-9;
  endfunction

  task automatic start_beats(input int frequency_word);
    u_beats.set_frequency(word_frequency(frequency_word, 0.0));
    for (int k = 0; k < 32; k++) begin
      u_beats.disturbance[k] = real'(random32() % 10000) / 10000.0;
      u_beats.far_field_error[k] = real'(random32() % 10000) / 10000.0;
    end
    u_beats.enabled = 1;
  endtask

  // a set of frames must have been seen well formed since the counts were cleared
  function automatic void check_dac_clean(input string name);
    u_score.check(u_dac.errors() == 0, name,
                  $sformatf("order breaks %0d, lane mismatches %0d, bad loads %0d, timing %0d, unknown %0d, data outside frames %0d",
                            u_dac.index_order_breaks, u_dac.lane_mismatches, u_dac.load_errors, u_dac.timing_errors,
                            u_dac.unknown_samples, u_dac.data_outside_frames));
  endfunction

  task automatic wait_loads(input int count, input real limit_ns, output bit seen);
    int target;
    real started;
    target = u_dac.loads + count;
    started = $realtime;
    while (u_dac.loads < target && $realtime - started < limit_ns) begin
      wait_ns(100.0);
    end
    seen = u_dac.loads >= target;
  endtask

  task automatic wait_status(input int bit_number, input logic value, input real limit_ns, output bit seen);
    logic [63:0] data;
    real started;
    started = $realtime;
    seen = 0;
    while (!seen && $realtime - started < limit_ns) begin
      read(STATUS, data);
      seen = data[bit_number] == value;
    end
  endtask

  // loop monitor figures: each register holds a consistent pair, the last two gathers
  // and the last load with the gather before it
  task automatic loop_monitor(output int sweep_cycles, output int latency);
    logic [63:0] gather;
    logic [63:0] load;
    read(MONITOR_GATHER, gather);
    read(MONITOR_LOAD, load);
    sweep_cycles = int'(16'(gather[15:0] - gather[31:16]));
    latency = int'(16'(load[15:0] - load[31:16]));
  endtask

  // After rst_n the cycle counter and the sweep counter leave reset on the same edge, so they
  // agree modulo 256. Channel k's snapshot enters its gather register at sweep position 8k + 8
  // (engine cycle 0), and the monitor takes that event through one register stage, so with the
  // monitored channel at its reset value of 0 the last gather reads 9 modulo 256, a sweep after
  // the one before.
  task automatic check_gather_after_reset(input string name);
    logic [63:0] data;
    read(MONITOR_GATHER, data);
    u_score.check(data[7:0] == 8'd9 && 16'(data[15:0] - data[31:16]) == 16'(SWEEP), name,
                  $sformatf("MONITOR_GATHER last 0x%04x previous 0x%04x, last 0x..09 a sweep after previous expected",
                            data[15:0], data[31:16]));
  endtask

  task automatic wait_locked(input int limit_sweeps, output logic [31:0] locked_mask);
    logic [63:0] data;
    logic [31:0] wanted;
    real started;
    wanted = (channels >= 32) ? 32'hFFFFFFFF : ((32'h1 << channels) - 1);
    started = $realtime;
    locked_mask = '0;
    while (locked_mask != wanted && $realtime - started < real'(limit_sweeps * SWEEP) * core_period_ns) begin
      wait_sweeps(4);
      read(LOCKED, data);
      locked_mask = data[31:0];
    end
  endtask

  function automatic logic [31:0] built_mask();
    return (channels >= 32) ? 32'hFFFFFFFF : ((32'h1 << channels) - 1);
  endfunction

  // mean bucket power over a number of dac loads
  task automatic average_power(input int loads, output real power);
    real total;
    total = 0.0;
    for (int i = 0; i < loads; i++) begin
      @(u_dac.load_done);
      total = total + u_beats.bucket_power(channels);
    end
    power = total / real'(loads);
  endtask

  // largest phase error of the built channels against their targets (setpoint plus
  // offset), in turns, measured between channels so that the common phase drops out
  function automatic real worst_relative_error(input int targets[32]);
    real worst;
    real error;
    worst = 0.0;
    for (int k = 1; k < channels; k++) begin
      error = u_beats.relative_phase(k, 0) - real'(targets[k] - targets[0]) / 65536.0;
      error = error - $floor(error + 0.5);
      if (error < 0.0) begin
        error = -error;
      end
      if (error > worst) begin
        worst = error;
      end
    end
    return worst;
  endfunction

  // 9.9584 MHz, near 10 MHz but off every simple fraction of clk_core, so that the
  // 256 one-bit samples of a window resolve the piston phase to 0.0041 turn (at
  // 1198373 = clk_core/14 they fall on 14 phases only, 0.071 turn apart)
  localparam int TEN_MHZ_WORD = 1193409;
  localparam int RESTART_WORD = TEN_MHZ_WORD + 91942;

  // profiles, integrators and dpll for a closed loop on profile 0
  task automatic set_up_loop(input int setpoints[32], input int offsets[32], input int piston_kp, input int piston_ki);
    program_loop(TEN_MHZ_WORD, 16'h8000, 16'h1000, 16'h2000);
    for (int k = 0; k < 32; k++) begin
      write(PROFILE + 16'(k), profile_word(piston_kp, piston_ki, offsets[k], setpoints[k]));
      preset_channel(k, 32'h0, 32'h0);
    end
  endtask

  // a DAC set loads at this cycle of the round after the one that wrote it (Phase loops, Actuator delay)
  localparam int LOAD_CYCLE = 129;

  // reset value of SPGD_PHASE_SWEEPS
  localparam int RESET_PHASE_SWEEPS = 8;

  task automatic test_workload();
    int          setpoints[32];
    logic [31:0] locked_mask;
    logic [63:0] data;
    int          sweep_cycles;
    int          latency;
    real         power_before;
    real         power_after;
    int          spgd_sweeps;
    real         access_ns;
    int          load_cycles;
    u_score.watchdog_ns = 8.0e6;
    power_up();
    for (int k = 0; k < 32; k++) begin
      setpoints[k] = 0;
    end
    set_up_loop(setpoints, setpoints, 256, 1024);

    // the search's phase, settle and sample counts keep their reset values
    write(SPGD_GAIN, 64'd4);
    write(SPGD_SHIFT, 64'd2);
    write(SPGD_AMPLITUDE, 64'd1500);
    write(MONITOR_CHANNEL, 64'd5);
    write(IRQ_MASK, 64'h7F);
    start_beats(TEN_MHZ_WORD);

    // far-field errors over half a turn, so that the locked loops give about half the full power
    for (int k = 0; k < 32; k++) begin
      u_beats.far_field_error[k] = real'(random32() % 10000) / 10000.0 * 0.5 - 0.25;
    end
    plant_metric = 1;
    update_metric();
    u_dac.clear_counts();
    u_dac.checking = 1;

    // lock
    write(CONTROL, 64'h1);
    wait_locked(160, locked_mask);
    u_score.check(locked_mask == built_mask(), "workload lock", $sformatf("LOCKED 0x%08x after %0.1f us", locked_mask,
                  $realtime / 1000.0));
    $display("NOTE all channels locked at %0.1f us", $realtime / 1000.0);
    loop_monitor(sweep_cycles, latency);
    $display("FIGURE sweep_cycles %0d", sweep_cycles);
    $display("FIGURE correction_latency %0d", latency);
    u_score.check(sweep_cycles == 256, "sweep cycles", $sformatf("%0d cycles between two gathers of one channel", sweep_cycles));
    u_score.check(latency > 0 && latency <= 24, "correction latency", $sformatf("%0d cycles from snapshot to NCO load", latency));
    u_score.check(latency == 17, "correction latency of the cycle table",
                  $sformatf("%0d cycles from snapshot to NCO load, the Phase loops chapter's cycle table gives 17", latency));

    // Gradient search with every phase starting on a round that writes no DAC set. The round of a
    // load writes none and the next one writes, so CONTROL lands in the middle of a writing round and
    // the first iteration starts on the round after it. Phases of an even number of sweeps keep the parity.
    average_power(4, power_before);
    access_ns = u_dac.last_load_ns + real'(SWEEP - LOAD_CYCLE + SWEEP / 2) * core_period_ns;
    while (access_ns < $realtime + 88.0 * BIT_NS + 100.0) begin
      access_ns = access_ns + real'(2 * SWEEP) * core_period_ns;
    end
    write_at(access_ns, CONTROL, 64'h101);
    @(u_dac.load_done);
    load_cycles = int'((u_dac.last_load_ns - access_ns) / core_period_ns);
    u_score.check(load_cycles > SWEEP / 2 + LOAD_CYCLE - 32 && load_cycles < SWEEP / 2 + LOAD_CYCLE + 32,
                  "search started in a round that writes a set",
                  $sformatf("next load %0d cycles after CONTROL, %0d expected", load_cycles, SWEEP / 2 + LOAD_CYCLE));
    spgd_sweeps = 0;
    if (!$value$plusargs("sweeps=%d", spgd_sweeps)) begin
      spgd_sweeps = 360;
    end
    wait_sweeps(spgd_sweeps);
    average_power(8, power_after);
    $display("NOTE bucket power %0.3f before the search, %0.3f after %0d sweeps", power_before, power_after, spgd_sweeps);
    u_score.check(power_after > power_before + 0.05, "metric rises from the reset counts with phases on rounds without a set",
                  $sformatf("bucket power %0.3f before, %0.3f after %0d sweeps", power_before, power_after, spgd_sweeps));
    read(SPGD_STATUS, data);
    u_score.check(data[15:0] >= 16'(spgd_sweeps / (2 * RESET_PHASE_SWEEPS) - 1) && data[18:16] == 3'd4 && data[24] == 1'b0, "spgd status",
                  $sformatf("iteration %0d, valid count %0d, shortfall %0d", data[15:0], data[18:16], data[24]));
    read(LOCKED, data);
    u_score.check(data[31:0] == built_mask(), "lock held during the search", $sformatf("LOCKED 0x%08x", data[31:0]));
    check_unbuilt_words("unbuilt channels send the zero word during the search");
    read(STATUS, data);
    u_score.check(data[6:0] == 7'h0 && data[RUN_LIVE] && irq == 1'b0, "workload status",
                  $sformatf("STATUS 0x%08x, irq %0d", data[31:0], irq));
    u_score.check(u_dac.loads > spgd_sweeps / 2 - 4, "dac sets", $sformatf("%0d loads", u_dac.loads));
    check_dac_clean("workload dac frames");
    u_score.check(u_adc.protocol_errors == 0, "adc protocol", $sformatf("%0d errors", u_adc.protocol_errors));
    phase_trace();
  endtask

  // the phase trace takes the monitored channel's error once per sweep; after a stop far
  // from that channel's slot its last sample is the error in the channel's loop state
  task automatic phase_trace();
    logic [63:0] data;
    logic [63:0] sample;
    logic [7:0]  first;
    calibrate_sweep();
    wait_sweeps(2);
    read(TRACE_POINTER, data);
    first = data[15:8];
    wait_sweeps(8);
    read(TRACE_POINTER, data);
    u_score.check(8'(data[15:8] - first) >= 8'd9 && 8'(data[15:8] - first) <= 8'd12, "phase trace pointer",
                  $sformatf("pointer moved from %0d to %0d in about 10.6 sweeps", first, data[15:8]));
    write_at(time_of_position(128, $realtime + 88.0 * BIT_NS + 100.0), CONTROL, 64'h0);
    read(TRACE_POINTER, data);
    read(TRACE_PHASE + 16'(8'(data[15:8] - 8'd1)), sample);
    read(LOOP_STATE + 16'd2, data);
    u_score.check(sample == {48'h0, data[15:0]}, "phase trace against the loop state",
                  $sformatf("last sample 0x%04x, channel 0 error 0x%04x", sample[15:0], data[15:0]));
  endtask

  // scan shift with random fill at 40 MHz. Each fill bit is held for four test
  // clocks, so every staggered group takes it once. In RTL the chains are not
  // stitched and the scan-out ports are low; a stitched netlist must show the fill
  // again after the chain's length.
  task automatic test_shift();
    localparam int BLOCKS = 4200;
    logic [7:0] fill [BLOCKS];
    logic [7:0] seen [BLOCKS];
    bit         matched;
    bit         all_low;
    int         lag;
    u_score.watchdog_ns = 2.0e6;
    power_up();
    u_clocks.rst_n = 0;
    wait_ns(100.0);
    test_mode = 1;
    scan_en = 1;
    scan_drive = 1;
    u_clocks.set_core_period(25.0);
    u_beats.enabled = 0;
    wait_ns(200.0);
    u_clocks.rst_n = 1;
    @(posedge clk_core);
    for (int n = 0; n < BLOCKS; n++) begin
      @(negedge clk_core);
      fill[n] = 8'(random32());
      scan_in = fill[n];
      for (int i = 0; i < 3; i++) begin
        @(negedge clk_core);
      end
      seen[n] = dac_data;
      if ($isunknown(dac_data)) begin
        u_score.check(0, "scan out known", $sformatf("dac_data 0x%02x in block %0d", dac_data, n));
      end
    end
    for (int k = 0; k < 8; k++) begin
      all_low = 1;
      for (int n = 0; n < BLOCKS; n++) begin
        if (seen[n][k] !== 1'b0) begin
          all_low = 0;
        end
      end
      matched = 0;
      lag = 0;
      if (!all_low) begin
        for (int l = 1; l < BLOCKS - 256 && !matched; l++) begin
          matched = 1;
          for (int n = l; n < BLOCKS && matched; n++) begin
            if (seen[n][k] !== fill[n - l][k]) begin
              matched = 0;
            end
          end
          lag = l;
        end
      end
      if (all_low) begin
        $display("NOTE chain %0d: scan-out low (chain not stitched)", k);
      end
      else if (matched) begin
        $display("NOTE chain %0d: fill returns after %0d shifts", k, lag);
      end
      u_score.check(all_low || matched, "scan out", $sformatf("chain %0d shows neither a low port nor the delayed fill", k));
    end
    test_mode = 0;
    scan_en = 0;
    scan_drive = 0;
  endtask

  // memory bist through the test instruction register
  task automatic test_mbist();
    logic [63:0]  data;
    logic [63:0]  status_before;
    logic [255:0] returned;
    bit          seen;
    int          frames_before;
    int          loads_before;
    u_score.watchdog_ns = 3.0e6;
    power_up();
    u_dac.clear_counts();
    u_dac.checking = 1;

    // a start is refused while run is set
    write(CONTROL, 64'h1);
    write(TEST_INSTRUCTION, 64'h1);
    read(STATUS, data);
    u_score.check(data[BIST_REFUSED] && !data[BIST_BUSY] && data[RUN_LIVE], "bist refused while running",
                  $sformatf("STATUS 0x%08x", data[31:0]));
    read(TEST_INSTRUCTION, data);
    u_score.check(data[8] == 1'b0, "bist idle after a refused start", $sformatf("TEST_INSTRUCTION 0x%08x", data[31:0]));
    write(CONTROL, 64'h0);
    write(STATUS, 64'h7F);
    expect_read(STATUS, 64'h0, 64'h7F, "status cleared");

    // a run set during bist is refused; no dac frame while bist runs
    wait_ns(8000.0);
    frames_before = u_dac.frames;
    loads_before = u_dac.loads;
    write(IRQ_MASK, 64'h20);
    write(TEST_INSTRUCTION, 64'h1);
    read(TEST_INSTRUCTION, data);
    u_score.check(data[8] == 1'b1, "bist busy after start", $sformatf("TEST_INSTRUCTION 0x%08x", data[31:0]));
    write(CONTROL, 64'h1);
    read(STATUS, data);
    u_score.check(data[RUN_REFUSED] && !data[RUN_LIVE] && data[BIST_BUSY], "run refused during bist",
                  $sformatf("STATUS 0x%08x", data[31:0]));
    read(CONTROL, data);
    u_score.check(data[0] == 1'b0, "run stays clear", $sformatf("CONTROL 0x%08x", data[31:0]));
    read(LOOP_STATE + 16'd5, data);
    read(STATUS, data);
    u_score.check(data[HOST_REFUSED], "memory access refused during bist", $sformatf("STATUS 0x%08x", data[31:0]));

    // a read frame makes its access at bit 24 and none when it ends before
    write(STATUS, 64'(1) << HOST_REFUSED);
    u_spi.frame({160'h0, 8'h03, LOOP_STATE + 16'd5, 8'h00, 64'h0}, 96, returned, 23);
    read(STATUS, data);
    u_score.check(!data[HOST_REFUSED] && data[BIST_BUSY], "read frame of 23 bits makes no access",
                  $sformatf("STATUS 0x%08x", data[31:0]));
    u_spi.frame({160'h0, 8'h03, LOOP_STATE + 16'd5, 8'h00, 64'h0}, 96, returned, 24);
    read(STATUS, data);
    u_score.check(data[HOST_REFUSED] && data[BIST_BUSY], "read frame of 24 bits makes its access",
                  $sformatf("STATUS 0x%08x", data[31:0]));
    wait_status(BIST_DONE, 1'b1, 80000.0, seen);
    u_score.check(seen, "bist done", "bist_done not set within 80 us");
    read(TEST_INSTRUCTION, data);
    u_score.check(data[8] == 1'b0 && data[23:16] == 8'hFF && data[31:24] == 8'h00, "bist result",
                  $sformatf("TEST_INSTRUCTION 0x%08x", data[31:0]));
    read(STATUS, data);
    u_score.check(!data[BIST_FAIL] && !data[BIST_BUSY], "bist pass", $sformatf("STATUS 0x%08x", data[31:0]));
    u_score.check(irq == 1'b1, "irq on bist done", "irq low with bist_done enabled");
    u_score.check(u_dac.frames == frames_before && u_dac.loads == loads_before && dac_sync_n === 1'b1 &&
                  dac_ldac_n === 1'b1, "dac quiet during bist",
                  $sformatf("%0d frames and %0d loads during bist", u_dac.frames - frames_before, u_dac.loads - loads_before));
    write(STATUS, 64'h7F);
    wait_cycles(4);
    u_score.check(irq == 1'b0, "irq cleared", "irq stays high after the status is cleared");

    // A frame to another device clocks spi_sck while spi_cs_n is high, which starts no access.
    // Had it repeated the last request, the bist start, that start would be refused.
    write(IRQ_MASK, 64'(1) << BIST_REFUSED);
    write(TEST_INSTRUCTION, 64'h1);
    for (int edges = 1; edges <= 3; edges++) begin
      u_spi.clock_deselected(edges);
      wait_cycles(8);
    end
    u_score.check(irq == 1'b0, "no access from spi_sck while deselected", "irq raised by a refused bist start");
    read(STATUS, data);
    u_score.check(!data[BIST_REFUSED] && data[BIST_BUSY], "no access from spi_sck while deselected",
                  $sformatf("STATUS 0x%08x", data[31:0]));

    // trace writes while bist is busy set no status bit, host_refused included
    status_before = data;
    write(TRACE_METRIC + 16'h006E, 64'h3C63_66BA_5ECA_4EEF);
    write(TRACE_PHASE + 16'h00C5, {random32(), random32()});
    read(STATUS, data);
    u_score.check((data & ~status_before & 64'h7F) == 64'h0 && data[BIST_BUSY], "trace writes during bist set no status bit",
                  $sformatf("STATUS 0x%08x before the trace writes, 0x%08x after", status_before[31:0], data[31:0]));
    write(TEST_INSTRUCTION, 64'h2);
    wait_status(BIST_BUSY, 1'b0, 10000.0, seen);
    u_score.check(seen, "bist abort after deselected clocks", "bist still busy after abort");
    write(STATUS, 64'h7F);
    write(IRQ_MASK, 64'h0);

    // memories work again after bist
    write(PROFILE + 16'd37, 64'h0123_4567_89AB_CDEF);
    write(GRADIENT_BANK + 16'h0305, 64'hFFFF_FFFF_8765_4321);
    expect_read(PROFILE + 16'd37, 64'h0123_4567_89AB_CDEF, '1, "profile after bist");
    expect_read(GRADIENT_BANK + 16'h0305, 64'h0000_0000_8765_4321, '1, "gradient bank after bist");

    // abort
    write(TEST_INSTRUCTION, 64'h1);
    wait_ns(3000.0);
    write(TEST_INSTRUCTION, 64'h2);
    wait_status(BIST_BUSY, 1'b0, 10000.0, seen);
    u_score.check(seen, "bist abort", "bist still busy after abort");
    read(STATUS, data);
    u_score.check(data[BIST_DONE], "done after abort", $sformatf("STATUS 0x%08x", data[31:0]));
    read(TEST_INSTRUCTION, data);
    u_score.check(data[23:16] == 8'h00, "no macro done after an early abort", $sformatf("TEST_INSTRUCTION 0x%08x", data[31:0]));
    write(CONTROL, 64'h1);
    expect_read(STATUS, 64'(1) << RUN_LIVE, 64'(1) << RUN_LIVE, "run accepted after abort");
    write(CONTROL, 64'h0);
    check_dac_clean("dac frames");
  endtask

  // read/write registers: address, writable bits, reset value
  localparam int RW_COUNT = 15;
  localparam logic [15:0] RW_ADDRESS [RW_COUNT] = '{CONTROL, IRQ_MASK, WINDOW_SLOTS, REF_FREQ, DPLL_KP, DPLL_KI,
      LOCK_THRESHOLD, SPGD_GAIN, SPGD_AMPLITUDE, SPGD_SHIFT, SPGD_PHASE_SWEEPS, SPGD_SETTLE_SWEEPS, SPGD_SAMPLES,
      DAC_COMMAND, MONITOR_CHANNEL};
  localparam logic [63:0] RW_MASK [RW_COUNT] = '{64'h170, 64'h7F, 64'h3F, 64'hFFFFFF, 64'hFFFF, 64'hFFFF, 64'hFFFF,
      64'hFFFF, 64'hFFFF, 64'hF, 64'hFF, 64'hFF, 64'h3, 64'hF, 64'h1F};
  localparam logic [63:0] RW_RESET [RW_COUNT] = '{64'h0, 64'h0, 64'd32, 64'h0, 64'h0, 64'h0, 64'h0, 64'h0, 64'h0,
      64'h0, 64'd8, 64'd4, 64'h0, 64'h3, 64'h0};

  // sweep position of a host request completed at a bench time, from the loop
  // monitor of channel 0 and one read of the cycle counter. Every planned access
  // falls at the same point of the core clock cycle, so each one crosses into the
  // core domain on a known edge and consecutive plans are exactly one cycle apart.
  real calibration_time_ns;
  int  calibration_position;

  function automatic real core_phase_time(input real earliest_ns);
    real edges;
    edges = $ceil((earliest_ns - 1.3) / core_period_ns);
    return 1.3 + edges * core_period_ns + 0.45 * core_period_ns;
  endfunction

  task automatic calibrate_sweep();
    logic [63:0] gather;
    logic [63:0] count;
    real         access_ns;
    write(MONITOR_CHANNEL, 64'd0);
    wait_sweeps(2);
    read(MONITOR_GATHER, gather);
    u_score.check(16'(gather[15:0] - gather[31:16]) == 16'(SWEEP), "sweep between two gathers",
                  $sformatf("MONITOR_GATHER last 0x%04x previous 0x%04x", gather[15:0], gather[31:16]));
    access_ns = core_phase_time($realtime + 24.0 * BIT_NS + 100.0);
    read_at(access_ns, CYCLE_COUNT, count);
    calibration_time_ns = access_ns;
    calibration_position = int'(8'(count[15:0] - gather[15:0] + 16'd8));
  endtask

  // bench time at which the access bit of a frame should complete so that the
  // request reaches the core at a sweep position, no sooner than a given time
  function automatic real time_of_position(input int position, input real earliest_ns);
    real cycles;
    real when;
    cycles = real'((position - calibration_position) & 255);
    when = calibration_time_ns + cycles * core_period_ns;
    while (when < earliest_ns) begin
      when = when + real'(SWEEP) * core_period_ns;
    end
    return when;
  endfunction

  task automatic write_at(input real access_ns, input logic [15:0] address, input logic [63:0] data);
    real delay;
    delay = access_ns - 88.0 * BIT_NS - $realtime;
    u_score.check(delay >= 0.0, "bench schedule", $sformatf("write of 0x%04x planned %0.1f ns too late", address, -delay));
    if (delay > 0.0) begin
      wait_ns(delay);
    end
    write(address, data);
  endtask

  task automatic read_at(input real access_ns, input logic [15:0] address, output logic [63:0] data);
    real delay;
    delay = access_ns - 24.0 * BIT_NS - $realtime;
    u_score.check(delay >= 0.0, "bench schedule", $sformatf("read of 0x%04x planned %0.1f ns too late", address, -delay));
    if (delay > 0.0) begin
      wait_ns(delay);
    end
    read(address, data);
  endtask

  // Host writes met against read-modify-writes at consecutive core cycles. Each
  // write is read back before the owner's next write of the word, so it shows
  // either the owner's update of the host's word (served before the owner's read)
  // or the host's word whole (merged into the owner's write, or served after it).
  // The first write that shows the host's word whole marks the host cycle that
  // follows the owner's read; anything else is a lost or torn write.
  localparam int MERGE_WRITES = 32;

  function automatic int merge_boundary(input bit whole [MERGE_WRITES], input string name);
    int boundary;
    bit ordered;
    boundary = -1;
    ordered = 1;
    for (int i = 0; i < MERGE_WRITES; i++) begin
      if (whole[i] && boundary < 0) begin
        boundary = i;
      end
      if (!whole[i] && boundary >= 0) begin
        ordered = 0;
      end
    end
    u_score.check(ordered && boundary >= 1 && boundary <= MERGE_WRITES - 9, {name, ": one boundary between the owner's read and write"},
                  $sformatf("first whole host word at write %0d of %0d, in order %0d", boundary, MERGE_WRITES, ordered));
    return boundary;
  endfunction

  // Loop state, three words. The dpll and piston gains are zero and the reference
  // word is small, so the engine keeps both integrators, keeps F at the reference
  // word and advances the phase model M by exactly 256 F per sweep. Bits 1:0 of word 0
  // take the side of the slot's residual, which the check leaves out.
  localparam int MERGE_REFERENCE = 3;

  task automatic loop_state_merge();
    logic [63:0] data;
    logic [63:0] host;
    logic [63:0] updated;
    logic [63:0] mask;
    bit          whole [MERGE_WRITES];
    int          first_arrival [3];
    int          boundary [3];
    int          channel;
    int          arrival;
    int          turns;
    real         base;
    write(REF_FREQ, 64'(MERGE_REFERENCE));
    write(DPLL_KP, 64'h0);
    write(DPLL_KI, 64'h0);
    write(LOCK_THRESHOLD, 64'hFFFF);
    for (int k = 0; k < channels; k++) begin
      write(PROFILE + 16'(k), 64'h0);
      write(LOOP_STATE + 16'(8 * k + 1), {32'h0, 24'(MERGE_REFERENCE), 8'h0});
    end
    u_beats.enabled = 0;
    write(CONTROL, 64'h1);
    calibrate_sweep();

    // arrivals in cycles from the channel's slot: the engine reads word 0 of channel c
    // at 8c + 15, word 1 at 8c + 19 and word 2 at 8c + 24, the host cycles are 8c + 6 + 8j
    first_arrival = '{-1, -1, 7};
    for (int word = 0; word < 3; word++) begin
      for (int i = 0; i < MERGE_WRITES; i++) begin
        channel = (word == 1) ? 12 + i % 8 : 1 + i % 8;
        arrival = first_arrival[word] + i;
        base = time_of_position(0, $realtime + 88.0 * BIT_NS + 100.0);
        case (word)
          0: begin
            turns = random_range(-100, 100);
            host = {24'(random32()), 8'(turns), 16'(random32()), 16'(random32() | 4)};
            updated = {host[63:40] + 24'(256 * MERGE_REFERENCE), 40'h0};
            mask = 64'hFFFFFF00_0000FFFC;
          end
          1: begin
            host = {random32(), 24'(random32()), 8'(random_range(0, 14))};
            updated = {host[63:32], 24'((32'(MERGE_REFERENCE) << 8) + 32'd128 + host[63:32] >> 8), host[7:0] + 8'd1};
            mask = '1;
          end
          default: begin
            host = {random32(), 16'h0, 16'(random32())};
            host[31:16] = ~(host[63:48] + 16'h8000);
            updated = {host[63:32], host[63:48] + 16'h8000, 16'h0};
            mask = 64'hFFFFFFFF_FFFF0000;
          end
        endcase
        write_at(base + real'(8 * channel + arrival) * core_period_ns, LOOP_STATE + 16'(8 * channel + word), host);
        read_at(base + real'(8 * channel + 240) * core_period_ns, LOOP_STATE + 16'(8 * channel + word), data);
        whole[i] = data == host;
        if (word == 0 && !whole[i]) begin
          turns = int'(8'(data[39:32] - host[39:32]));
          if (turns > 127) begin
            turns = turns - 256;
          end
          if (turns < -1 || turns > 1) begin
            mask = '0;
          end
        end
        u_score.check(whole[i] || (mask != 0 && (data & mask) == (updated & mask)), $sformatf("loop state word %0d merge", word),
                      $sformatf("channel %0d, arrival %0d: read 0x%016x, host wrote 0x%016x, owner's update 0x%016x under 0x%016x",
                                channel, arrival, data, host, updated, mask));
      end
      boundary[word] = first_arrival[word] + merge_boundary(whole, $sformatf("loop state word %0d", word));
    end
    $display("NOTE loop state: first whole host word at arrival %0d, %0d and %0d for words 0, 1 and 2 (calibrated, 15, 15 and 23 by the schedule)",
             boundary[0], boundary[1], boundary[2]);
    $display("NOTE loop state: arrivals %0d to %0d were merged into the engine's writes of words 0 and 1", boundary[0], boundary[0] + 7);
    u_score.check(boundary[1] == boundary[0] && boundary[2] == boundary[0] + 8, "loop state host cycle",
                  $sformatf("boundaries %0d, %0d and %0d do not follow one host cycle per slot", boundary[0], boundary[1], boundary[2]));
    u_score.check(boundary[0] >= 11 && boundary[0] <= 19, "loop state host cycle against the calibration",
                  $sformatf("word 0 boundary at arrival %0d, 15 expected within 4", boundary[0]));
    write(CONTROL, 64'h0);
  endtask

  // reads spread over every core cycle of the slot, and over the cycle itself
  task automatic read_phases(input logic [15:0] address, input logic [63:0] expected, input logic [63:0] mask,
                             input string name);
    for (int i = 0; i < 9; i++) begin
      wait_ns(real'(i) * core_period_ns * 1.125 + 0.61 * real'(i));
      expect_read(address, expected, mask, name);
    end
  endtask

  task automatic test_spi();
    logic [63:0]  data;
    logic [63:0]  pattern [RW_COUNT];
    logic [255:0] returned;
    logic [63:0]  words [8];
    logic [15:0]  addresses [8];
    logic [63:0]  status_before;
    logic [63:0]  gradient;
    u_score.watchdog_ns = 4.0e6;
    power_up();

    // reset values, read-only and unused addresses
    for (int r = 0; r < RW_COUNT; r++) begin
      expect_read(RW_ADDRESS[r], RW_RESET[r], '1, $sformatf("reset value of 0x%04x", RW_ADDRESS[r]));
    end
    expect_read(STATUS, 64'(1) << DAC_READY, '1, "status after reset");
    expect_read(LOCKED, 64'h0, '1, "locked after reset");
    expect_read(SPGD_STATUS, 64'h0, '1, "spgd status after reset");
    expect_read(TEST_INSTRUCTION, 64'h0, '1, "test instruction after reset");
    expect_read(SOFT_RESET, 64'h0, '1, "soft reset after reset");
    check_gather_after_reset("sweep and cycle counter aligned after rst_n");
    write(ID, 64'h0);
    expect_read(ID, {32'h0, 16'hCBC1, 8'(channels), 8'h01}, '1, "id ignores writes");
    addresses = '{16'h0005, 16'h000E, 16'h0017, 16'h0024, 16'h0031, 16'h00FF, 16'h0FFF, 16'h1800};
    foreach (addresses[i]) begin
      write(addresses[i], '1);
      expect_read(addresses[i], 64'h0, '1, $sformatf("unused address 0x%04x", addresses[i]));
    end

    // every writable bit both ways
    for (int r = 0; r < RW_COUNT; r++) begin
      // run stays clear here; the engine would overwrite the loop state under test
      pattern[r] = {random32(), random32()};
      if (RW_ADDRESS[r] == CONTROL) begin
        pattern[r][0] = 1'b0;
      end
      write(RW_ADDRESS[r], pattern[r]);
    end
    for (int r = 0; r < RW_COUNT; r++) begin
      // reads have no side effect, so a second read returns the same
      expect_read(RW_ADDRESS[r], pattern[r] & RW_MASK[r], '1, $sformatf("register 0x%04x", RW_ADDRESS[r]));
      expect_read(RW_ADDRESS[r], pattern[r] & RW_MASK[r], '1, $sformatf("register 0x%04x read again", RW_ADDRESS[r]));
      write(RW_ADDRESS[r], ~pattern[r] & ~64'(RW_ADDRESS[r] == CONTROL));
    end
    for (int r = 0; r < RW_COUNT; r++) begin
      expect_read(RW_ADDRESS[r], ~pattern[r] & RW_MASK[r] & ~64'(RW_ADDRESS[r] == CONTROL), '1,
                  $sformatf("register 0x%04x inverted", RW_ADDRESS[r]));
      write(RW_ADDRESS[r], RW_RESET[r]);
    end

    // every memory, first and last words and reads at every phase of the slot
    addresses = '{LOOP_STATE, LOOP_STATE + 16'hFF, PROFILE, PROFILE + 16'hFF, GRADIENT_BANK, GRADIENT_BANK + 16'h1FF,
                  GRADIENT_BANK + 16'h2AA, GRADIENT_BANK + 16'h3FF};
    foreach (addresses[i]) begin
      words[i] = {random32(), random32()};
      write(addresses[i], words[i]);
    end
    foreach (addresses[i]) begin
      expect_read(addresses[i], words[i], (addresses[i] >= GRADIENT_BANK) ? 64'hFFFF_FFFF : '1,
                  $sformatf("memory 0x%04x", addresses[i]));
      if (addresses[i] >= GRADIENT_BANK) begin
        expect_read(addresses[i], 64'h0, 64'hFFFF_FFFF_0000_0000, "gradient upper half reads zero");
      end
    end
    read_phases(LOOP_STATE + 16'hFF, words[1], '1, "loop state read phase");
    read_phases(GRADIENT_BANK + 16'h2AA, words[6], 64'hFFFF_FFFF, "gradient read phase");
    expect_read(STATUS, 64'h0, 64'h7F, "memory accesses make no error");

    // trace writes leave the gradient word of the same low address and set no status bit
    read(STATUS, status_before);
    write(GRADIENT_BANK + 16'h006E, 64'h0000_0000_8B3A_3319);
    write(TRACE_METRIC + 16'h006E, 64'h3C63_66BA_5ECA_4EEF);
    expect_read(GRADIENT_BANK + 16'h006E, 64'h0000_0000_8B3A_3319, '1, "metric trace write ignored");
    gradient = {32'h0, random32()};
    write(GRADIENT_BANK + 16'h01C5, gradient);
    write(TRACE_PHASE + 16'h00C5, {random32(), ~gradient[31:0]});
    expect_read(GRADIENT_BANK + 16'h01C5, gradient, '1, "phase trace write ignored");
    read(STATUS, data);
    u_score.check((data & ~status_before & 64'h7F) == 64'h0, "trace writes set no status bit",
                  $sformatf("STATUS 0x%08x before the trace writes, 0x%08x after", status_before[31:0], data[31:0]));

    // with the engine running, profile reads at every phase of the slot
    write(CONTROL, 64'h1);
    read_phases(PROFILE + 16'hFF, words[3], '1, "profile read phase while running");
    write(CONTROL, 64'h0);

    // frames that end early, a bad command, and a deselect right after the last bit
    write(LOCK_THRESHOLD, 64'h1111);
    u_spi.frame({168'h0, 8'h02, LOCK_THRESHOLD, 64'h2222}, 88, returned, 87);
    expect_read(LOCK_THRESHOLD, 64'h1111, '1, "write frame one bit short");
    u_spi.frame({168'h0, 8'h05, LOCK_THRESHOLD, 64'h3333}, 88, returned);
    expect_read(LOCK_THRESHOLD, 64'h1111, '1, "unknown command ignored");
    u_score.check(returned[87:0] == 88'h0, "miso low on a bad command", "miso not low");
    u_spi.frame({160'h0, 8'h03, LOCK_THRESHOLD, 8'h00, 64'h0}, 96, returned, 23);
    u_spi.frame({160'h0, 8'h03, ID, 8'h00, 64'h0}, 96, returned, 48);
    u_score.check(returned[63:48] == 16'h0 && returned[95:80] == 16'h0, "short read returns the bits clocked",
                  $sformatf("returned 0x%024x", returned[95:0]));
    expect_read(STATUS, 64'h0, 64'h7F, "short frames leave no error");

    // frames longer than their access: the extra bits are ignored and miso stays low
    u_spi.frame({152'h0, 8'h02, LOCK_THRESHOLD, 64'h5A5A, 16'hFFFF}, 104, returned);
    expect_read(LOCK_THRESHOLD, 64'h5A5A, '1, "write frame with extra bits");
    u_score.check(returned[103:0] == 104'h0, "miso low in a long write frame", $sformatf("returned 0x%026x", returned[103:0]));
    u_spi.frame({144'h0, 8'h03, LOCK_THRESHOLD, 8'h00, 64'h0, 32'hFFFF_FFFF}, 128, returned);
    u_score.check(returned[95:32] == 64'h5A5A && returned[31:0] == 32'h0 && returned[127:96] == 32'h0,
                  "read frame with extra bits", $sformatf("returned 0x%032x", returned[127:0]));
    // mosi high from the dummy byte on: it is ignored, and miso falls after bit 96
    u_spi.frame({96'h0, 8'h03, LOCK_THRESHOLD, 8'hFF, 64'hFFFF_FFFF_FFFF_FFFF, 64'hFFFF_FFFF_FFFF_FFFF}, 160, returned);
    u_score.check(returned[127:64] == 64'h5A5A && returned[63:0] == 64'h0 && returned[159:128] == 32'h0,
                  "read frame with mosi high", $sformatf("returned 0x%040x", returned[159:0]));
    expect_read(LOCK_THRESHOLD, 64'h5A5A, '1, "a read frame writes nothing");
    for (int i = 0; i < 8; i++) begin
      wait_ns(real'(i) * 3.3);
      u_spi.write_word(LOCK_THRESHOLD, 64'(16'h4000 + 16'(i)), real'(i) * 0.9);
      expect_read(LOCK_THRESHOLD, 64'(16'h4000 + 16'(i)), '1, "write with spi_cs_n raised right after the last bit");
    end

    // rst_n in the middle of a frame: the rest of the frame would be a write of
    // IRQ_MASK and must be ignored
    fork
      u_spi.frame({112'h0, 8'h02, CONTROL, 10'h0, 8'h02, IRQ_MASK, 64'h7F, 22'h0}, 144, returned);
      begin
        wait_ns(1560.0);
        u_clocks.rst_n = 0;
        wait_ns(165.0);
        u_clocks.rst_n = 1;
      end
    join
    expect_read(IRQ_MASK, 64'h0, '1, "frame after rst_n ignored");
    expect_read(CONTROL, 64'h0, '1, "no write from the interrupted frame");
    expect_read(ID, {32'h0, 16'hCBC1, 8'(channels), 8'h01}, '1, "id after rst_n in a frame");
    check_gather_after_reset("sweep and cycle counter aligned after rst_n in a frame");

    // host writes against the engine's read-modify-writes
    loop_state_merge();
    expect_read(STATUS, 64'h0, 64'h7F, "no error after the merge test");
  endtask

  // actuator words that the dac run presets through the piston integrators
  logic [15:0] case_words [64];
  logic [23:0] case_frames [64];
  bit          set_check;
  int          set_errors;
  logic [15:0] set_a [32];
  logic [15:0] set_b [32];

  task automatic load_cases();
    $readmemh("tests/cases/dac_words.hex", case_words);
    $readmemh("tests/cases/dac_frames.hex", case_frames);
    u_score.check(!$isunknown(case_words[63]) && !$isunknown(case_frames[63]), "case files",
                  "tests/cases/dac_words.hex or dac_frames.hex missing or short");
  endtask

  // with zero piston gains the actuator word is 0x8000 plus the integrator's upper half
  task automatic preset_words(input logic [15:0] words [32], input bit profiles);
    for (int k = 0; k < 32; k++) begin
      if (profiles) begin
        write(PROFILE + 16'(k), 64'h0);
      end
      write(LOOP_STATE + 16'(8 * k + 2), {words[k] - 16'h8000, 48'h0});
    end
  endtask

  // every load takes all 32 words from one set, either set_a or set_b
  always @(u_dac.load_done) begin
    bit all_a;
    bit all_b;
    all_a = 1;
    all_b = 1;
    for (int k = 0; k < 32; k++) begin
      if (k < channels) begin
        all_a = all_a && u_dac.output_word[k] == set_a[k];
        all_b = all_b && u_dac.output_word[k] == set_b[k];
      end
    end
    if (set_check && !all_a && !all_b) begin
      set_errors = set_errors + 1;
      $display("NOTE dac: load at %0.1f ns mixes sets, channel 0 0x%04x, channel 31 0x%04x", $realtime,
               u_dac.output_word[0], u_dac.output_word[31]);
    end
  end

  function automatic void check_set(input logic [15:0] words [32], input string name);
    int wrong;
    wrong = 0;
    for (int k = 0; k < 32; k++) begin
      if (u_dac.output_word[k] != ((k < channels) ? words[k] : 16'h8000)) begin
        wrong = wrong + 1;
      end
    end
    u_score.check(wrong == 0, name, $sformatf("%0d channels differ, channel 0 0x%04x expected 0x%04x", wrong,
                                              u_dac.output_word[0], words[0]));
  endfunction

  // a soft reset issued while clk_dac restarts, so that it lands in the second
  // frame of a queued set with two entries still in the fifo
  task automatic soft_reset_in_frame(input logic [63:0] which, input string name);
    logic [63:0] data;
    bit          seen;
    int          loads_before;
    int          frames_before;
    real         access_ns;
    wait_loads(1, 20000.0, seen);
    u_clocks.stop_dac();
    wait_sweeps(3);
    loads_before = u_dac.loads;
    frames_before = u_dac.frames;
    access_ns = $realtime + 88.0 * BIT_NS + 100.0;
    fork
      write_at(access_ns, SOFT_RESET, which);
      begin
        wait_ns(access_ns - 39.0 * 20.0 - $realtime);
        u_clocks.start_dac();
      end
    join
    read(STATUS, data);
    u_score.check(!data[RUN_LIVE] && !data[CORE_RESET_ACTIVE], {name, ": first access after the reset"},
                  $sformatf("STATUS 0x%08x", data[31:0]));
    wait_ns(4000.0);
    u_score.check(u_dac.loads == loads_before, {name, ": the broken set loads nothing"},
                  $sformatf("%0d loads, %0d frames since the reset", u_dac.loads - loads_before, u_dac.frames - frames_before));
    u_score.check(u_dac.frames - frames_before <= 2, {name, ": queued entries dropped"},
                  $sformatf("%0d frames sent", u_dac.frames - frames_before));
    read(STATUS, data);
    u_score.check(data[DAC_READY] && !data[RUN_LIVE], {name, ": dac ready, run clear"}, $sformatf("STATUS 0x%08x", data[31:0]));
    write(STATUS, 64'h7F);
    write(CONTROL, 64'h1);
    wait_loads(2, 20000.0, seen);
    u_score.check(seen, {name, ": sets resume"}, "no load after run was set again");
    check_set(set_a, {name, ": set after the reset"});
  endtask

  task automatic test_dac();
    logic [63:0] data;
    logic [63:0] unbuilt_state [16];
    bit          seen;
    real         first_load;
    int          wrong;
    u_score.watchdog_ns = 4.0e6;
    load_cases();
    power_up();
    for (int k = 0; k < 32; k++) begin
      set_a[k] = case_words[k];
      set_b[k] = case_words[32 + k];
    end
    write(DAC_COMMAND, 64'h5);
    preset_words(set_a, 1);
    for (int k = channels; k < 32; k++) begin
      unbuilt_state[2 * (k - channels)] = {random32(), random32()};
      unbuilt_state[2 * (k - channels) + 1] = {random32(), random32()};
      write(LOOP_STATE + 16'(8 * k), unbuilt_state[2 * (k - channels)]);
      write(LOOP_STATE + 16'(8 * k + 1), unbuilt_state[2 * (k - channels) + 1]);
    end
    write(IRQ_MASK, 64'h1);
    u_dac.clear_counts();
    u_dac.checking = 1;
    set_errors = 0;
    set_check = 1;
    write(CONTROL, 64'h1);

    // frames against the model
    wait_loads(2, 20000.0, seen);
    first_load = $realtime;
    wait_loads(1, 20000.0, seen);
    u_score.check(seen, "dac loads", "no dac load while running");
    u_score.check(u_dac.load_interval_ns > 3600.0 && u_dac.load_interval_ns < 3720.0, "dac set period",
                  $sformatf("%0.1f ns between loads, 3657 ns expected", u_dac.load_interval_ns));
    wrong = 0;
    for (int j = 0; j < 4; j++) begin
      for (int l = 0; l < 8; l++) begin
        // unbuilt channels send the model's frames of the zero word
        if ({u_dac.last_command[8 * j + l], 2'b00, 2'(j), u_dac.input_word[8 * j + l]} !=
            case_frames[(8 * j + l < channels) ? 8 * j + l : 32 + 8 * j + l]) begin
          wrong = wrong + 1;
        end
      end
    end
    u_score.check(wrong == 0, "dac frames against the model", $sformatf("%0d of 32 frames differ", wrong));
    check_set(set_a, "dac words");

    // clk_dac stopped: overflow, irq, and whole sets after the restart
    for (int i = 0; i < 3; i++) begin
      wait_loads(1, 20000.0, seen);
      u_clocks.stop_dac();
      wait_sweeps(6);
      read(STATUS, data);
      u_score.check(data[FIFO_OVERFLOW], "fifo overflow with clk_dac stopped", $sformatf("STATUS 0x%08x", data[31:0]));
      wait_cycles(4);
      u_score.check(irq == 1'b1, "irq on overflow", "irq low");
      preset_words((i % 2 == 0) ? set_b : set_a, 0);
      wait_ns(real'(i) * 1311.0 + real'(random_range(0, 600)));
      u_clocks.start_dac();
      wait_loads(1, 20000.0, seen);
      check_set((i % 2 == 0) ? set_a : set_b, "queued set sent whole after the restart");
      wait_loads(2, 20000.0, seen);
      check_set((i % 2 == 0) ? set_b : set_a, "new set after the restart");
      write(STATUS, 64'h1);
      read(STATUS, data);
      u_score.check(!data[FIFO_OVERFLOW], "overflow cleared", $sformatf("STATUS 0x%08x", data[31:0]));
      u_score.check(irq == 1'b0, "irq cleared", "irq high");
    end
    set_check = 0;
    preset_words(set_a, 0);
    wait_loads(2, 20000.0, seen);
    set_check = 1;

    // soft resets in the middle of a queued set
    soft_reset_in_frame(64'h2, "dac soft reset");
    soft_reset_in_frame(64'h1, "core soft reset");
    expect_read(DAC_COMMAND, 64'h5, '1, "registers keep their values over soft resets");
    u_score.check(set_errors == 0, "every load from one set", $sformatf("%0d mixed loads", set_errors));
    check_dac_clean("dac frames");
    set_check = 0;

    // unbuilt channels make no access: their loop state keeps the host's words
    for (int k = channels; k < 32; k++) begin
      expect_read(LOOP_STATE + 16'(8 * k), unbuilt_state[2 * (k - channels)], '1, "unbuilt loop state untouched");
      expect_read(LOOP_STATE + 16'(8 * k + 1), unbuilt_state[2 * (k - channels) + 1], '1, "unbuilt loop state untouched");
      expect_read(LOOP_STATE + 16'(8 * k + 2), {set_a[k] - 16'h8000, 48'h0}, '1, "unbuilt loop state untouched");
    end
  endtask

  // adc samples against what the converter model was given
  task automatic check_adc_sample(input string name);
    logic [63:0] data;
    int          index;
    read(ADC_SAMPLE, data);
    index = conversions_at_reset + int'(data[31:16]) - 1;
    u_score.check(data[31:16] != 16'h0 && index >= 0 && index < u_adc.conversions &&
                  data[15:0] == u_adc.history[index % 4096], name,
                  $sformatf("sample 0x%04x count %0d, converter gave 0x%04x", data[15:0], data[31:16],
                            u_adc.history[((index % 4096) + 4096) % 4096]));
  endtask

  // the metric for the next conversion: random, or runs of equal samples, high and low in turn
  always @(u_adc.converted) begin
    if (metric_pattern) begin
      u_adc.input_code = ((u_adc.conversions / metric_run) % 2 == 0) ? metric_high : metric_low;
    end
    else if (!plant_metric) begin
      u_adc.input_code = 16'(random32());
    end
  end

  task automatic test_adc();
    logic [63:0] data;
    logic [63:0] sample;
    logic [63:0] trace_word;
    int          pointer;
    int          count;
    int          base;
    u_score.watchdog_ns = 2.0e6;
    power_up();
    for (int i = 0; i < 8; i++) begin
      wait_ns(real'(random_range(100, 3000)));
      check_adc_sample("adc sample");
    end
    u_score.check(u_adc.conversion_interval_ns > 1827.0 && u_adc.conversion_interval_ns < 1830.0, "adc sample period",
                  $sformatf("%0.1f ns between conversions", u_adc.conversion_interval_ns));

    // metric trace: frozen, its pointer and the last samples; fewer than 256
    // samples since reset, so address a holds sample a
    read(ADC_SAMPLE, sample);
    count = int'(sample[31:16]);
    write(TRACE_CONTROL, 64'h1);
    read(TRACE_POINTER, data);
    pointer = int'(data[7:0]);
    u_score.check(count < 250 && pointer >= count && pointer <= count + 4, "trace pointer",
                  $sformatf("pointer %0d, %0d samples before the freeze", pointer, count));
    base = conversions_at_reset;
    for (int j = 0; j < 6; j++) begin
      read(TRACE_METRIC + 16'((pointer - 1 - j) & 255), trace_word);
      u_score.check(trace_word == 64'(u_adc.history[(base + pointer - 1 - j) % 4096]), "metric trace",
                    $sformatf("trace 0x%02x holds 0x%04x, sample was 0x%04x", (pointer - 1 - j) & 255, trace_word[15:0],
                              u_adc.history[(base + pointer - 1 - j) % 4096]));
    end
    write(TRACE_METRIC + 16'((pointer - 1) & 255), 64'hFFFF);
    expect_read(TRACE_METRIC + 16'((pointer - 1) & 255), 64'(u_adc.history[(base + pointer - 1) % 4096]), '1,
                "trace ignores writes");
    expect_read(TRACE_POINTER, 64'(pointer), '1, "frozen pointer holds");
    write(TRACE_CONTROL, 64'h0);

    // the receiver is not touched by the soft resets
    write(SOFT_RESET, 64'h3);
    read(ADC_SAMPLE, data);
    u_score.check(int'(data[31:16]) > count, "adc runs through soft resets", $sformatf("count %0d after %0d", data[31:16], count));
    check_adc_sample("adc sample after soft resets");

    // after rst_n the first sample is the first conversion
    wait_ns(real'(random_range(0, 1800)));
    u_clocks.rst_n = 0;
    wait_ns(100.0);
    u_score.check(adc_cnv === 1'b0 && adc_cs_n === 1'b1, "adc port idle in reset",
                  $sformatf("adc_cnv %0d adc_cs_n %0d", adc_cnv, adc_cs_n));
    u_clocks.rst_n = 1;
    @(u_adc.converted);
    wait_ns(1750.0);
    read(ADC_SAMPLE, data);
    u_score.check(data[31:16] == 16'd1 && data[15:0] == u_adc.history[conversions_at_reset % 4096], "first sample after reset",
                  $sformatf("sample 0x%04x count %0d", data[15:0], data[31:16]));
    check_adc_sample("adc sample after reset");
    u_score.check(u_adc.protocol_errors == 0, "adc protocol", $sformatf("%0d errors", u_adc.protocol_errors));
    test_mode_reset();
    trace_write_at_reset();
    trace_read_after_test_mode();
  endtask

  // samples delivered since a reset, one for each rise of adc_cs_n at the port
  always @(posedge adc_cs_n) begin
    if (port_counting) begin
      port_samples = port_samples + 1;
    end
  end

  // a register read started just after a sample, so that the next one arrives after its request
  task automatic read_between_samples(input logic [15:0] address, output logic [63:0] data, output int samples);
    @(posedge adc_cs_n);
    wait_ns(200.0);
    samples = port_samples;
    read(address, data);
  endtask

  // rst_n in test mode with the test clock stopped, as a reset pattern of the scan test
  // applies it. The synchronizers are bypassed there, so every flop must clear without a
  // clock edge, also a sample on its way from the receiver into the core domain. The reset
  // falls one to four test-clock cycles after a sample's rise of adc_cs_n. The bench then
  // leaves test mode without another reset and reads the sample count and the metric trace
  // pointer, which must both equal the samples seen at the port since the reset. The adc
  // port runs without adc_sck in test mode, so the converter's protocol is not judged here.
  task automatic test_mode_reset();
    logic [63:0] data;
    int          samples;
    for (int offset = 1; offset <= 4; offset++) begin
      @(negedge clk_core);
      test_mode = 1;
      u_clocks.set_core_period(25.0);
      @(posedge adc_cs_n);
      repeat (offset) @(posedge clk_core);
      u_clocks.stop_core();
      wait_ns(40.0);
      u_clocks.rst_n = 0;
      wait_ns(100.0);
      port_samples = 0;
      port_counting = 1;
      u_clocks.rst_n = 1;
      wait_ns(40.0);
      u_clocks.start_core();
      repeat (8) @(posedge clk_core);
      @(negedge clk_core);
      u_clocks.set_core_period(core_period_ns);
      test_mode = 0;
      read_between_samples(ADC_SAMPLE, data, samples);
      u_score.check(int'(data[31:16]) == samples, "sample count after rst_n in test mode",
                    $sformatf("reset %0d test clocks after a sample: count %0d, %0d samples at the port since the reset",
                              offset, data[31:16], samples));
      read_between_samples(TRACE_POINTER, data, samples);
      u_score.check(int'(data[7:0]) == samples, "metric trace pointer after rst_n in test mode",
                    $sformatf("reset %0d test clocks after a sample: pointer %0d, %0d samples at the port since the reset",
                              offset, data[7:0], samples));
      port_counting = 0;
    end
  endtask

  // A trace write whose pin registers are loaded when rst_n falls with the clock stopped is
  // cleared with them, in test mode as in func, since rst_n clears every flop with no clock
  // edge and in test mode drives each reset directly. The clock stops a number of core cycles
  // after the rise of adc_cs_n that ends the target sample, rst_n is pulsed either in test mode
  // or just before it, and the clock restarts in test mode as in a scan reset pattern. The
  // target word must read the same after both. The sweep starts before the sample reaches the
  // core (four cycles after cycle 30) and ends when its write is long done.
  localparam int TRACE_TARGET = 3;
  localparam int TRACE_LAST_OFFSET = 8;

  // every following conversion takes one code
  task automatic hold_metric(input logic [15:0] code);
    metric_pattern = 1;
    metric_run = 1;
    metric_high = code;
    metric_low = code;
    u_adc.input_code = code;
  endtask

  task automatic trace_write_at_reset();
    localparam logic [15:0] FORMER = 16'h5A5A;
    localparam logic [15:0] LATEST = 16'hA5A5;
    logic [63:0]  word;
    logic [15:0]  outcome [2];

    // target word holds the former code, here and again from the samples after each restart
    hold_metric(FORMER);
    @(negedge clk_core);
    u_clocks.rst_n = 0;
    wait_ns(100.0);
    u_clocks.rst_n = 1;
    repeat (TRACE_TARGET + 1) @(posedge adc_cs_n);
    repeat (TRACE_LAST_OFFSET) @(posedge clk_core);
    for (int offset = 0; offset <= TRACE_LAST_OFFSET; offset++) begin
      for (int in_test = 0; in_test < 2; in_test++) begin
        // the target sample takes the latest code
        @(negedge clk_core);
        u_clocks.rst_n = 0;
        wait_ns(100.0);
        u_clocks.rst_n = 1;
        repeat (TRACE_TARGET) @(posedge adc_cs_n);
        hold_metric(LATEST);
        @(posedge adc_cs_n);
        repeat (offset) @(posedge clk_core);
        u_clocks.stop_core();
        hold_metric(FORMER);
        wait_ns(40.0);

        // reset with the clock stopped, then the test clock
        if (in_test) begin
          test_mode = 1;
        end
        u_clocks.rst_n = 0;
        wait_ns(100.0);
        u_clocks.rst_n = 1;
        test_mode = 1;
        u_clocks.set_core_period(25.0);
        wait_ns(40.0);
        u_clocks.start_core();
        repeat (8) @(posedge clk_core);
        @(negedge clk_core);
        u_clocks.set_core_period(core_period_ns);
        test_mode = 0;

        // spi_cs_n high after test_mode falls clears the frame logic that the test clock ran
        wait_ns(50.0);
        read(TRACE_METRIC + 16'(TRACE_TARGET), word);
        outcome[in_test] = word[15:0];
        repeat (TRACE_TARGET + 1) @(posedge adc_cs_n);
        repeat (TRACE_LAST_OFFSET) @(posedge clk_core);
      end
      u_score.check(outcome[1] == outcome[0] && (outcome[0] == FORMER || outcome[0] == LATEST),
                    "trace write at rst_n in test mode",
                    $sformatf("clock stopped %0d cycles after the sample: word reads 0x%04x after a func reset, 0x%04x after a test-mode reset",
                              offset, outcome[0], outcome[1]));
      if (offset == 0) begin
        u_score.check(outcome[0] == FORMER, "trace write not yet made",
                      $sformatf("word reads 0x%04x with the clock stopped at the sample's end", outcome[0]));
      end
      if (offset == TRACE_LAST_OFFSET) begin
        u_score.check(outcome[0] == LATEST, "trace write made",
                      $sformatf("word reads 0x%04x with the clock stopped %0d cycles after the sample", outcome[0], offset));
      end
    end
    metric_pattern = 0;
  endtask

  // Test mode without a reset and back, with the trace frozen on a known word. The test clock
  // runs the SPI frame logic, and only spi_cs_n high after test_mode falls clears it again
  // (Interface, SPI front end and resets). A read frame that starts as test_mode falls continues
  // the count, with a zero command after eight test clocks with spi_mosi low, so it is ignored
  // and returns zero. A read after 50 ns of spi_cs_n high returns the stored word.
  localparam logic [15:0] TRACE_STORED = 16'h3C96;

  // eight test clocks with scan_en low, then test_mode falls at a low clock
  task automatic test_clocks();
    @(negedge clk_core);
    test_mode = 1;
    u_clocks.set_core_period(25.0);
    repeat (8) @(posedge clk_core);
    @(negedge clk_core);
    u_clocks.set_core_period(core_period_ns);
    test_mode = 0;
  endtask

  task automatic trace_read_after_test_mode();
    logic [63:0] data;
    logic [63:0] word;
    logic [15:0] address;

    // two samples of one code, then the freeze
    hold_metric(TRACE_STORED);
    repeat (2) @(posedge adc_cs_n);
    wait_ns(200.0);
    write(TRACE_CONTROL, 64'h1);
    read(TRACE_POINTER, data);
    address = TRACE_METRIC + 16'(8'(data[7:0] - 8'd1));
    expect_read(address, 64'(TRACE_STORED), '1, "trace word before test mode");

    // read frame at the fall of test_mode
    test_clocks();
    read(address, word);
    u_score.check(word == 64'h0, "frame at the fall of test_mode ignored",
                  $sformatf("address 0x%04x reads 0x%04x, stored 0x%04x", address, word[15:0], TRACE_STORED));

    // read frame after the deselect time
    test_clocks();
    wait_ns(50.0);
    read(address, word);
    u_score.check(word == 64'(TRACE_STORED), "first trace read after test mode",
                  $sformatf("address 0x%04x reads 0x%04x, stored 0x%04x", address, word[15:0], TRACE_STORED));
    write(TRACE_CONTROL, 64'h0);
    metric_pattern = 0;
  endtask

  // outputs while a reset holds the chip
  function automatic void check_idle_in_reset(input string name);
    u_score.check(dac_sync_n === 1'b1 && dac_ldac_n === 1'b1 && dac_data === 8'h00 && adc_cnv === 1'b0 &&
                  adc_cs_n === 1'b1 && irq === 1'b0 && spi_miso === 1'b0, name,
                  $sformatf("sync_n %0d ldac_n %0d data 0x%02x cnv %0d cs_n %0d irq %0d miso %0d", dac_sync_n, dac_ldac_n,
                            dac_data, adc_cnv, adc_cs_n, irq, spi_miso));
  endfunction

  // each reset alone and all together, at its minimum length, placed at a random point
  // of a set that moves by a core and a dac period more in each iteration; test
  // reset_sweep steps them cycle by cycle over the fifo transfer
  task automatic test_resets();
    logic [63:0]  data;
    logic [255:0] returned;
    bit           seen;
    int           kind;
    real          access_ns;
    real          offset_ns;
    int           iterations;
    u_score.watchdog_ns = 4.0e6;
    load_cases();
    power_up();

    // the receiver counts from the power-up reset, also from a random start
    wait_ns(3000.0);
    check_adc_sample("adc sample after the power-up reset");
    for (int k = 0; k < 32; k++) begin
      set_a[k] = case_words[k];
      set_b[k] = case_words[k];
    end
    preset_words(set_a, 1);
    u_dac.clear_counts();
    u_dac.checking = 1;
    set_errors = 0;
    set_check = 1;
    iterations = 8;
    for (int i = 0; i < iterations; i++) begin
      kind = (i + seed) % 4;
      write(IRQ_MASK, 64'h1);
      write(CONTROL, 64'h1);
      wait_loads(1, 20000.0, seen);
      u_score.check(seen, "sets before the reset", $sformatf("iteration %0d", i));

      // the reset falls somewhere in the next set, a core cycle and a dac cycle later each time
      offset_ns = real'(random_range(0, 2000)) + real'(i) * (core_period_ns + 20.0) + real'(seed) * 1.7;
      access_ns = u_dac.last_load_ns + 3657.0 * real'(2 + (88 * 50 / 3657)) + offset_ns;
      case (kind)
        0: begin
          // rst_n alone, in the middle of a write frame
          fork
            write_at(access_ns + 40.0 * BIT_NS, IRQ_MASK, 64'h7F);
            begin
              wait_ns(access_ns - $realtime);
              u_clocks.rst_n = 0;
              wait_ns(50.0);
              check_idle_in_reset("outputs idle in rst_n");
              wait_ns(50.0);
              u_clocks.rst_n = 1;
            end
          join
          expect_read(IRQ_MASK, 64'h0, '1, "registers reset by rst_n");
          expect_read(DAC_COMMAND, 64'h3, '1, "dac command reset by rst_n");
          write(DAC_COMMAND, 64'h5);
        end
        1: write_at(access_ns, SOFT_RESET, 64'h1);
        2: write_at(access_ns, SOFT_RESET, 64'h2);
        default: begin
          // both soft resets and rst_n together
          fork
            write_at(access_ns, SOFT_RESET, 64'h3);
            begin
              wait_ns(access_ns + 20.0 - $realtime);
              u_clocks.rst_n = 0;
              wait_ns(50.0);
              check_idle_in_reset("outputs idle in all resets");
              wait_ns(50.0);
              u_clocks.rst_n = 1;
            end
          join
          write(DAC_COMMAND, 64'h5);
        end
      endcase
      check_outputs_known("outputs known after reset");

      // first access after the reset, then the loop again
      read(STATUS, data);
      u_score.check(!data[RUN_LIVE], "run cleared by the reset", $sformatf("kind %0d STATUS 0x%08x", kind, data[31:0]));
      expect_read(ID, {32'h0, 16'hCBC1, 8'(channels), 8'h01}, '1, "id after the reset");
      if (kind == 1 || kind == 2) begin
        expect_read(IRQ_MASK, 64'h1, '1, "registers kept by a soft reset");
      end
      else begin
        check_gather_after_reset($sformatf("sweep and cycle counter aligned after the reset of kind %0d", kind));
      end
      write(STATUS, 64'h7F);
      write(CONTROL, 64'h1);
      wait_loads(2, 20000.0, seen);
      u_score.check(seen, "sets after the reset", $sformatf("kind %0d: no load", kind));
      check_set(set_a, "set after the reset");
      write(CONTROL, 64'h0);
      wait_ns(real'(random_range(0, 3000)));
    end
    u_score.check(set_errors == 0, "every load from one set", $sformatf("%0d mixed loads", set_errors));
    check_dac_clean("dac frames over the resets");
    u_score.check(u_adc.protocol_errors == 0, "adc protocol over the resets", $sformatf("%0d errors", u_adc.protocol_errors));
    set_check = 0;
    soft_reset_restarts_sweep();
  endtask

  // A core soft reset restarts the sweep a fixed number of cycles after its write, so the
  // gather timestamps after two soft resets written SOFT_RESET_SPACING cycles apart differ by
  // that number modulo 256 (152 here). Both writes fall at the same point of the core clock cycle.
  localparam int SOFT_RESET_SPACING = 2200;

  task automatic soft_reset_restarts_sweep();
    logic [63:0] first;
    logic [63:0] second;
    real         access_ns;
    write(MONITOR_CHANNEL, 64'd0);
    access_ns = core_phase_time($realtime + 88.0 * BIT_NS + 100.0);
    write_at(access_ns, SOFT_RESET, 64'h1);
    read(MONITOR_GATHER, first);
    write_at(access_ns + real'(SOFT_RESET_SPACING) * core_period_ns, SOFT_RESET, 64'h1);
    read(MONITOR_GATHER, second);
    u_score.check(8'(second[7:0] - first[7:0]) == 8'(SOFT_RESET_SPACING), "sweep restarted by the core soft reset",
                  $sformatf("last gathers 0x%04x and 0x%04x after soft resets %0d cycles apart", first[15:0], second[15:0],
                            SOFT_RESET_SPACING));
  endtask

  // Reset figures of the Interface document (section Resets), and the Phase loops chapter's
  // delay from a set's index 0 to its first frame. The sweeps below are placed and judged by
  // these alone.
  localparam real RESET_LENGTH_NS = 100.0;
  localparam int  SOFT_RESET_CYCLES = 16;
  localparam int  CORE_RELEASE_EDGES = 3;
  localparam int  ADC_RELEASE_EDGES = 2;
  localparam int  DAC_RELEASE_EDGES = 2;
  localparam int  ADC_DIVIDER = 8;
  localparam real DAC_PERIOD_NS = 20.0;
  localparam real SET_START_DELAY_NS = 60.0;

  // A host request reaches cbc_regs within 5 core cycles of its access bit (Interface, Read
  // timing: 3 through the synchronizer, 2 to the capture and the owner's request).
  localparam int  REQUEST_CYCLES = 5;

  // each sweep steps one core cycle from SWEEP_FIRST to SWEEP_LAST around its transfer
  localparam int  SWEEP_FIRST = -8;
  localparam int  SWEEP_LAST = 16;

  real anchor_ns;
  real set_offset_ns;
  int  anchor_loads;
  int  anchor_sets;
  logic [63:0] spare_profile;

  // adc_sck stays low in reset; after the release the core runs within CORE_RELEASE_EDGES,
  // the divider's first rise follows within ADC_DIVIDER core edges, and adc_cnv rises at
  // cycle 0, ADC_RELEASE_EDGES or one more adc_sck edges into the run
  task automatic check_adc_release(input string name);
    int core_edges;
    int adc_edges;
    core_edges = 0;
    while (adc_sck !== 1'b1 && core_edges <= CORE_RELEASE_EDGES + ADC_DIVIDER + 1) begin
      @(posedge clk_core);
      core_edges = core_edges + 1;
      #(0.5);
    end
    u_score.check(core_edges <= CORE_RELEASE_EDGES + ADC_DIVIDER, {name, ": adc_sck starts after rst_n"},
                  $sformatf("no rise of adc_sck within %0d core edges of the release", core_edges));
    adc_edges = 1;
    while (adc_cnv !== 1'b1 && adc_edges <= ADC_RELEASE_EDGES + 2) begin
      @(posedge adc_sck);
      adc_edges = adc_edges + 1;
      #(1.0);
    end
    u_score.check(adc_edges >= ADC_RELEASE_EDGES && adc_edges <= ADC_RELEASE_EDGES + 1, {name, ": adc domain release"},
                  $sformatf("adc_cnv rose at adc_sck edge %0d after the release", adc_edges));
  endtask

  // rst_n low for its minimum length from a given time; the ports are judged in the middle
  // and at the end, and no adc_sck edge may come in between
  task automatic reset_pulse(input real fall_ns, input string name);
    int adc_edges;
    if (fall_ns > $realtime) begin
      wait_ns(fall_ns - $realtime);
    end
    u_clocks.rst_n = 0;
    adc_edges = 0;
    fork
      begin
        wait_ns(RESET_LENGTH_NS / 2.0);
        check_idle_in_reset({name, ": outputs idle in rst_n"});
        wait_ns(RESET_LENGTH_NS / 2.0 - 0.5);
        check_idle_in_reset({name, ": outputs idle at the end of rst_n"});
        wait_ns(0.5);
      end
      begin
        #(1.0);
        while (u_clocks.rst_n == 1'b0) begin
          @(posedge adc_sck or posedge u_clocks.rst_n);
          if (u_clocks.rst_n == 1'b0) begin
            adc_edges = adc_edges + 1;
          end
        end
      end
      begin
        wait_ns(RESET_LENGTH_NS);
        u_clocks.rst_n = 1;
      end
    join
    anchor_ns = $realtime;
    anchor_loads = u_dac.loads;
    anchor_sets = u_dac.set_starts;
    u_score.check(adc_edges == 0, {name, ": adc_sck stopped in rst_n"}, $sformatf("%0d rising edges in reset", adc_edges));
    fork
      check_adc_release(name);
    join_none
  endtask

  // The host's first frame starts as the reset ends, then run is set. The release falls on a
  // fixed phase of the core clock, so the engine writes every set at the same core cycle after it.
  task automatic restart_after_reset(input string name);
    logic [63:0] data;
    read(ID, data);
    u_score.check(data[31:0] == {16'hCBC1, 8'(channels), 8'h01}, {name, ": first frame after rst_n"},
                  $sformatf("ID reads 0x%08x", data[31:0]));
    write(CONTROL, 64'h1);
  endtask

  // bench time at which the fourth set after the last release writes its index 0, moved by cycles
  function automatic real set_write_time(input int cycles);
    return anchor_ns + set_offset_ns - SET_START_DELAY_NS + real'(cycles) * core_period_ns;
  endfunction

  task automatic check_running(input logic ready, input string name);
    logic [63:0] data;
    read(STATUS, data);
    u_score.check(data[RUN_LIVE] && !data[CORE_RESET_ACTIVE] && data[DAC_READY] == ready && !data[FIFO_OVERFLOW] &&
                  !data[HOST_REFUSED], name, $sformatf("STATUS 0x%08x, dac_ready %0d expected", data[31:0], ready));
  endtask

  // rst_n on a core clock phase, with the release as the new anchor
  task automatic anchor_reset(input string name);
    reset_pulse(core_phase_time($realtime + 100.0), name);
  endtask

  task automatic measure_set_offset();
    real started;
    anchor_reset("calibration");
    restart_after_reset("calibration");
    check_running(1'b1, "calibration: running");
    started = $realtime;
    while (u_dac.set_starts < anchor_sets + 4 && $realtime - started < 30000.0) begin
      wait_ns(100.0);
    end
    set_offset_ns = u_dac.set_start_ns - anchor_ns;
    $display("NOTE reset sweep: the fourth set after the release starts %0.1f ns after it", set_offset_ns);
    u_score.check(u_dac.set_starts >= anchor_sets + 4 && set_offset_ns > 15000.0 && set_offset_ns < 26000.0,
                  "four sets after the release", $sformatf("%0d sets, fourth at %0.1f ns", u_dac.set_starts - anchor_sets,
                                                           set_offset_ns));
  endtask

  // The receiver forgets its words before each reset, so that the next load must bring the
  // whole set, and the frames since the last reset must be clean.
  string last_reset;
  int    dac_errors_seen;

  // one letter a step: the set in transfer had started its first frame (s) or had been
  // accepted (a) when the reset came, else a dash; a sweep must show both
  string outcomes;

  task automatic report_outcomes(input string name, input string mark);
    bit marked;
    bit dashed;
    marked = 0;
    dashed = 0;
    for (int i = 0; i < outcomes.len(); i++) begin
      marked = marked || outcomes[i] == mark[0];
      dashed = dashed || outcomes[i] == "-";
    end
    $display("NOTE %s, cycles %0d to %0d: %s", name, SWEEP_FIRST, SWEEP_LAST, outcomes);
    u_score.check(marked && dashed, {name, ": the sweep crosses the transfer"}, outcomes);
    outcomes = "";
  endtask

  task automatic check_sets_since_reset(input int loads, input string name);
    u_score.check(u_dac.loads - anchor_loads >= loads, {last_reset, ": sets after the reset"},
                  $sformatf("%0d loads since the release, %0d expected by %s", u_dac.loads - anchor_loads, loads, name));
    check_set(set_a, {last_reset, ": whole set after the reset"});
    u_score.check(u_dac.errors() == dac_errors_seen, {last_reset, ": frames after the reset"},
                  $sformatf("order breaks %0d, lane mismatches %0d, bad loads %0d, timing %0d, unknown %0d, data outside frames %0d",
                            u_dac.index_order_breaks, u_dac.lane_mismatches, u_dac.load_errors, u_dac.timing_errors,
                            u_dac.unknown_samples, u_dac.data_outside_frames));
    dac_errors_seen = u_dac.errors();
    for (int k = 0; k < 32; k++) begin
      u_dac.input_word[k] = 16'h0;
      u_dac.output_word[k] = 16'h0;
    end
  endtask

  // Kinds 0 rst_n, 1 core soft reset, 2 dac soft reset, 3 both soft resets, 4 rst_n with both
  // soft resets. The reset lands a number of core cycles from the write of the fourth set's index 0
  // after a release, so that the sweep crosses the write, its pointer's synchronizer, the start of
  // the first frame and the read pointer's way back.
  task automatic reset_in_transfer(input int kind, input int cycles);
    logic [63:0] data;
    bit          seen;
    real         event_ns;
    string       name;
    name = $sformatf("reset kind %0d at cycle %0d of the fifo transfer", kind, cycles);
    restart_after_reset(name);
    check_running(1'b1, {name, ": running before the reset"});
    event_ns = core_phase_time(set_write_time(cycles) - 0.5 * core_period_ns);
    fork
      begin
        wait_ns(set_write_time(SWEEP_FIRST) - 300.0 - $realtime);
        check_sets_since_reset(3, name);
        last_reset = name;
        wait_ns(event_ns - $realtime);
        outcomes = {outcomes, (u_dac.frame_start_ns > set_write_time(SWEEP_FIRST)) ? "s" : "-"};
      end
      case (kind)
        0: reset_pulse(event_ns, name);
        4: begin
          fork
            write_at(event_ns - real'(REQUEST_CYCLES) * core_period_ns, SOFT_RESET, 64'h3);
            reset_pulse(event_ns, name);
          join
        end
        default: begin
          fork
            write_at(event_ns - real'(REQUEST_CYCLES) * core_period_ns, SOFT_RESET, 64'(kind));
            begin
              // the dac soft reset holds the lanes idle over its 16 cycles, wherever they were
              wait_ns(event_ns + real'(SOFT_RESET_CYCLES / 2) * core_period_ns - $realtime);
              if (kind != 1) begin
                u_score.check(dac_sync_n === 1'b1 && dac_ldac_n === 1'b1 && dac_data === 8'h00, {name, ": lanes idle"},
                              $sformatf("sync_n %0d ldac_n %0d data 0x%02x", dac_sync_n, dac_ldac_n, dac_data));
              end
            end
          join

          // the host's first access after the soft reset is a memory read
          expect_read(PROFILE + 16'd255, spare_profile, '1, {name, ": first memory read"});
          read(STATUS, data);
          u_score.check(!data[RUN_LIVE] && !data[CORE_RESET_ACTIVE] && data[DAC_READY] && !data[HOST_REFUSED] &&
                        !data[FIFO_OVERFLOW], {name, ": status after the reset"}, $sformatf("STATUS 0x%08x", data[31:0]));
          anchor_loads = u_dac.loads;
          write(CONTROL, 64'h1);
          wait_loads(1, 12000.0, seen);
          check_sets_since_reset(1, "the first load after run");
          last_reset = {name, ", then rst_n"};
          anchor_reset(name);
        end
      endcase
    join
  endtask

  // clk_dac stopped through rst_n keeps the dac domain in reset while the engine runs and the
  // write side refuses every set. The clock returns at a cycle near the write of the fourth
  // set's index 0, so that the read side's release reaches the write side just before or after it.
  task automatic first_write_after_release(input int cycles);
    logic [63:0] data;
    bit          seen;
    real         restart_ns;
    int          frames_before;
    string       name;
    name = $sformatf("clk_dac back at cycle %0d of the first fifo write", cycles);
    u_clocks.stop_dac();
    wait_ns(40.0);
    frames_before = u_dac.frames;
    anchor_reset(name);
    restart_after_reset(name);
    check_running(1'b0, {name, ": dac held in reset"});
    restart_ns = set_write_time(cycles) - real'(DAC_RELEASE_EDGES) * DAC_PERIOD_NS - 2.0 * core_period_ns;
    wait_ns(restart_ns - $realtime);
    u_score.check(u_dac.frames == frames_before && dac_sync_n === 1'b1 && dac_ldac_n === 1'b1 && dac_data === 8'h00,
                  {name, ": no frame while clk_dac is stopped"}, $sformatf("%0d frames", u_dac.frames - frames_before));
    u_clocks.restart_dac_now();
    wait_loads(1, 9000.0, seen);
    last_reset = name;
    outcomes = {outcomes, (u_dac.set_start_ns < set_write_time(0) + 500.0) ? "a" : "-"};
    check_sets_since_reset(1, "the first load after the restart");
    read(STATUS, data);
    u_score.check(data[RUN_LIVE] && data[DAC_READY] && !data[FIFO_OVERFLOW], {name, ": status after the release"},
                  $sformatf("STATUS 0x%08x", data[31:0]));
  endtask

  // rst_n across the crossing of an SPI word: the write of a register whose reset value differs,
  // and a read whose data phase follows the reset
  task automatic reset_in_word(input int cycles);
    logic [63:0] data;
    real         access_ns;
    string       name;
    name = $sformatf("rst_n at cycle %0d of the spi word crossing", cycles);
    access_ns = core_phase_time($realtime + 88.0 * BIT_NS + 200.0);
    fork
      write_at(access_ns, WINDOW_SLOTS, 64'd7);
      reset_pulse(access_ns + real'(cycles) * core_period_ns, name);
    join
    expect_read(WINDOW_SLOTS, 64'd32, '1, {name, ": write before or during rst_n leaves the reset value"});
    write(WINDOW_SLOTS, 64'd9);
    expect_read(WINDOW_SLOTS, 64'd9, '1, {name, ": next write"});
    access_ns = core_phase_time($realtime + 24.0 * BIT_NS + 200.0);
    fork
      read_at(access_ns, ID, data);
      reset_pulse(access_ns + real'(cycles) * core_period_ns, name);
    join
    u_score.check(data == 64'h0, {name, ": read cut by rst_n returns zero"}, $sformatf("read 0x%016x", data));
    expect_read(ID, {32'h0, 16'hCBC1, 8'(channels), 8'h01}, '1, {name, ": next read"});
  endtask

  // spi_cs_n falls while rst_n is low and the first SCK edge comes a few ns after the release
  task automatic frame_at_release(input real edge_ns);
    logic [63:0] data;
    real         fall_ns;
    real         setup;
    fall_ns = core_phase_time($realtime + 100.0);
    setup = u_spi.cs_setup_ns;
    fork
      reset_pulse(fall_ns, "frame at the release");
      begin
        wait_ns(fall_ns + RESET_LENGTH_NS / 2.0 - $realtime);
        u_spi.cs_setup_ns = RESET_LENGTH_NS / 2.0 + edge_ns - u_spi.half_period_ns;
        read(ID, data);
        u_spi.cs_setup_ns = setup;
      end
    join
    u_score.check(data[31:0] == {16'hCBC1, 8'(channels), 8'h01}, "frame at the release",
                  $sformatf("first edge %0.1f ns after rst_n rises: ID reads 0x%08x", edge_ns, data[31:0]));
  endtask

  // rst_n at each core cycle after a sample leaves the receiver: the count and the metric trace
  // pointer after the reset equal the samples seen at the port since the release
  task automatic reset_in_sample(input int cycles);
    logic [63:0] data;
    int          samples;
    @(posedge adc_cs_n);
    repeat (cycles) @(posedge clk_core);
    port_counting = 0;
    reset_pulse($realtime + 0.45 * core_period_ns, $sformatf("rst_n %0d core cycles after a sample", cycles));
    port_samples = 0;
    port_counting = 1;
    read_between_samples(ADC_SAMPLE, data, samples);
    u_score.check(int'(data[31:16]) == samples, "sample count after rst_n",
                  $sformatf("reset %0d cycles after a sample: count %0d, %0d samples at the port", cycles, data[31:16],
                            samples));
    check_adc_sample("adc sample after rst_n");
    port_counting = 0;
  endtask

  // A soft reset leaves the receiver alone: one at each core cycle after a sample loses no
  // sample and counts none twice. Samples come every 32 adc_sck periods on core clock edges,
  // so the write is planned four samples ahead.
  localparam real SAMPLE_NS = 32.0 * real'(ADC_DIVIDER) * 7.142;
  real last_sample_ns;

  always @(posedge adc_cs_n) begin
    last_sample_ns = $realtime;
  end

  task automatic soft_reset_in_sample(input int kind, input int cycles);
    logic [63:0] data;
    int          count;
    int          pointer;
    int          samples;
    int          after_reset;
    real         access_ns;
    string       name;
    name = $sformatf("soft reset %0d at %0d core cycles after a sample", kind, cycles);
    port_samples = 0;
    port_counting = 1;
    read_between_samples(TRACE_POINTER, data, samples);
    pointer = int'(data[7:0]) - samples;
    read_between_samples(ADC_SAMPLE, data, samples);
    count = int'(data[31:16]) - samples;
    access_ns = core_phase_time(last_sample_ns + 4.0 * SAMPLE_NS + real'(cycles - REQUEST_CYCLES) * core_period_ns -
                                0.5 * core_period_ns);
    write_at(access_ns, SOFT_RESET, 64'(kind));

    // the core soft reset clears the metric trace pointer, which then counts the samples after it
    after_reset = port_samples;
    read_between_samples(ADC_SAMPLE, data, samples);
    u_score.check(int'(data[31:16]) - samples == count, {name, ": sample count"},
                  $sformatf("count %0d, %0d samples at the port since count %0d", data[31:16], samples, count + samples));
    check_adc_sample({name, ": sample"});
    read_between_samples(TRACE_POINTER, data, samples);
    if (kind == 2) begin
      u_score.check(data[7:0] == 8'(pointer + samples), {name, ": metric trace pointer kept"},
                    $sformatf("pointer %0d, %0d expected", data[7:0], 8'(pointer + samples)));
    end
    else begin
      u_score.check(data[7:0] == 8'(samples - after_reset), {name, ": metric trace pointer cleared"},
                    $sformatf("pointer %0d, %0d samples at the port since the reset", data[7:0], samples - after_reset));
    end
    port_counting = 0;
  endtask

  // Every writable register holds a pattern while the engine runs, then a reset falls in the
  // middle of a set. rst_n brings every register to its reset value, and the soft resets
  // clear only the run bit.
  task automatic registers_over_reset(input int kind);
    logic [63:0] pattern [RW_COUNT];
    logic [63:0] expected;
    bit          seen;
    string       name;
    name = (kind == 0) ? "rst_n" : $sformatf("soft reset %0d", kind);
    for (int r = 0; r < RW_COUNT; r++) begin
      pattern[r] = {random32(), random32()};
      if (RW_ADDRESS[r] == CONTROL) begin
        // run on profile 0 without the search, so that the sets keep their words
        pattern[r] = 64'h1;
      end
      write(RW_ADDRESS[r], pattern[r]);
    end
    wait_loads(1, 12000.0, seen);
    u_score.check(seen, {name, ": sets with every register written"}, "no load");
    wait_ns(real'(random_range(0, 2000)));
    if (kind == 0) begin
      reset_pulse(core_phase_time($realtime), {name, " over written registers"});
    end
    else begin
      write(SOFT_RESET, 64'(kind));
    end
    for (int r = 0; r < RW_COUNT; r++) begin
      expected = (kind == 0) ? RW_RESET[r] : (pattern[r] & RW_MASK[r] & ~64'(RW_ADDRESS[r] == CONTROL));
      expect_read(RW_ADDRESS[r], expected, '1, $sformatf("%s: register 0x%04x", name, RW_ADDRESS[r]));
    end
    for (int r = 0; r < RW_COUNT; r++) begin
      write(RW_ADDRESS[r], RW_RESET[r]);
    end
  endtask

  task automatic test_reset_sweep();
    u_score.watchdog_ns = 9.0e6;
    load_cases();
    power_up();
    for (int k = 0; k < 32; k++) begin
      set_a[k] = case_words[k];
    end
    preset_words(set_a, 1);
    spare_profile = {random32(), random32()};
    write(PROFILE + 16'd255, spare_profile);
    u_dac.clear_counts();
    u_dac.checking = 1;
    set_errors = 0;
    set_check = 0;

    // the spi word crossing, and frames that start with the release
    for (int cycles = -3; cycles <= 10; cycles++) begin
      reset_in_word(cycles);
    end
    for (int offset = 0; offset < 4; offset++) begin
      frame_at_release(1.0 + real'(offset) * 8.0);
    end

    // adc samples on their way into the core
    for (int cycles = 0; cycles < 8; cycles++) begin
      reset_in_sample(cycles);
    end
    for (int kind = 1; kind < 4; kind++) begin
      for (int cycles = 0; cycles < 8; cycles++) begin
        soft_reset_in_sample(kind, cycles);
      end
    end

    // every reset kind at each cycle of a fifo transfer
    u_clocks.dac_restart_at_once = 1;
    dac_errors_seen = u_dac.errors();
    measure_set_offset();
    anchor_reset("calibration");
    last_reset = "calibration";
    outcomes = "";
    for (int kind = 0; kind < 5; kind++) begin
      for (int cycles = SWEEP_FIRST; cycles <= SWEEP_LAST; cycles++) begin
        reset_in_transfer(kind, cycles);
      end
      report_outcomes($sformatf("reset kind %0d over the fifo transfer", kind), "s");
    end
    restart_after_reset("after the sweep");
    check_running(1'b1, "after the sweep: running");
    wait_ns(set_write_time(SWEEP_FIRST) - 300.0 - $realtime);
    check_sets_since_reset(3, "the end of the sweep");

    // registers over each reset in traffic
    for (int kind = 0; kind < 4; kind++) begin
      registers_over_reset(kind);
    end

    // the first fifo write after the read side's release
    for (int cycles = SWEEP_FIRST; cycles <= SWEEP_LAST; cycles++) begin
      first_write_after_release(cycles);
    end
    report_outcomes("clk_dac restart over the first fifo write", "a");
    check_dac_clean("dac frames over the reset sweep");
    u_score.check(u_adc.protocol_errors == 0, "adc protocol over the reset sweep", $sformatf("%0d errors", u_adc.protocol_errors));
  endtask

  // unbuilt channels are never locked and always send 0x8000, whatever their beats do
  function automatic void check_unbuilt_words(input string name);
    int wrong;
    wrong = 0;
    for (int k = channels; k < 32; k++) begin
      if (u_dac.output_word[k] != 16'h8000) begin
        wrong = wrong + 1;
      end
    end
    u_score.check(wrong == 0 && u_dac.loads > 0, name, $sformatf("%0d unbuilt channels not at 0x8000 after %0d loads", wrong,
                                                                 u_dac.loads));
  endfunction

  // closed loops: a phase step on one beat, a common frequency offset, a restart
  task automatic test_piston();
    int          setpoints[32];
    int          offsets[32];
    int          targets[32];
    string       profiles;
    logic [31:0] locked_mask;
    logic [63:0] data;
    logic [15:0] held_word [32];
    real         worst;
    real         moved;
    int          stepped;
    real         step_turns;
    int          piston_kp;
    int          piston_ki;
    u_score.watchdog_ns = 8.0e6;
    power_up();

    // Random setpoints with zero offsets, or with +piston_profiles=extremes the extremes of the
    // Acquisition section, +8000 on odd channels and -8000 on even ones for both.
    if (!$value$plusargs("piston_profiles=%s", profiles)) begin
      profiles = "random";
    end
    u_score.check(profiles == "random" || profiles == "extremes", "piston profiles",
                  $sformatf("+piston_profiles=%s is neither random nor extremes", profiles));
    for (int k = 0; k < 32; k++) begin
      if (profiles == "extremes") begin
        setpoints[k] = (k % 2 == 1) ? 8000 : -8000;
        offsets[k] = setpoints[k];
      end
      else begin
        setpoints[k] = random_range(-8000, 8000);
        offsets[k] = 0;
      end
      targets[k] = setpoints[k] + offsets[k];
    end

    // piston gains, for trying other settings from the command line
    if (!$value$plusargs("piston_kp=%d", piston_kp)) begin
      piston_kp = 256;
    end
    if (!$value$plusargs("piston_ki=%d", piston_ki)) begin
      piston_ki = 1024;
    end
    $display("NOTE piston kp %0d, ki %0d, %s profiles", piston_kp, piston_ki, profiles);
    set_up_loop(setpoints, offsets, piston_kp, piston_ki);
    start_beats(TEN_MHZ_WORD);
    u_dac.clear_counts();
    u_dac.checking = 1;
    write(CONTROL, 64'h1);
    wait_locked(120, locked_mask);
    u_score.check(locked_mask == built_mask(), "dpll lock", $sformatf("LOCKED 0x%08x", locked_mask));
    wait_sweeps(80);
    worst = worst_relative_error(targets);
    $display("NOTE locked at %0.1f us, worst phase error %0.4f turn", $realtime / 1000.0, worst);
    u_score.check(worst < 0.03, "piston phases at their setpoints", $sformatf("worst error %0.4f turn", worst));
    check_unbuilt_words("unbuilt channels send the zero word in closed loop");

    // a phase step on one beat is cancelled by its actuator
    stepped = random_range(1, channels - 1);
    step_turns = 0.2;
    u_beats.disturbance[stepped] = u_beats.disturbance[stepped] + step_turns;
    wait_sweeps(80);
    worst = worst_relative_error(targets);
    $display("NOTE step of %0.2f turn on channel %0d: worst error %0.4f turn after 80 sweeps", step_turns, stepped, worst);
    u_score.check(worst < 0.03, "piston cancels a phase step", $sformatf("worst error %0.4f turn", worst));

    // a common frequency offset on every beat must not ramp the actuators
    u_beats.set_frequency(word_frequency(TEN_MHZ_WORD, 2000.0));
    wait_sweeps(150);
    for (int k = 0; k < 32; k++) begin
      held_word[k] = u_dac.output_word[k];
    end
    wait_sweeps(100);
    worst = 0.0;
    for (int k = 0; k < channels; k++) begin
      moved = real'(int'({1'b0, u_dac.output_word[k]}) - int'({1'b0, held_word[k]})) / 8192.0;
      if (moved < 0.0) begin
        moved = -moved;
      end
      if (moved > worst) begin
        worst = moved;
      end
    end
    $display("NOTE 2 kHz common offset: beats moved %0.2f turn, actuators at most %0.4f turn in 100 sweeps",
             2000.0 * 100.0 * 256.0 * core_period_ns * 1.0e-9, worst);
    u_score.check(worst < 0.02, "no actuator ramp under a common offset", $sformatf("actuator moved %0.4f turn", worst));
    read(LOCKED, data);
    u_score.check(data[31:0] == built_mask(), "lock under a common offset", $sformatf("LOCKED 0x%08x", data[31:0]));
    worst = worst_relative_error(targets);
    u_score.check(worst < 0.03, "piston phases under a common offset", $sformatf("worst error %0.4f turn", worst));

    // stop, new frequency word, restart: the loops return to their setpoints
    write(CONTROL, 64'h0);
    wait_sweeps(40);
    write(REF_FREQ, 64'(RESTART_WORD));
    u_beats.set_frequency(word_frequency(RESTART_WORD, 0.0));
    for (int k = 0; k < channels; k++) begin
      u_beats.disturbance[k] = u_beats.disturbance[k] + real'(random_range(-300, 300)) / 10000.0;
    end
    write(CONTROL, 64'h1);
    wait_locked(120, locked_mask);
    u_score.check(locked_mask == built_mask(), "lock after restart", $sformatf("LOCKED 0x%08x", locked_mask));
    wait_sweeps(80);
    worst = worst_relative_error(targets);
    $display("NOTE after restart: worst phase error %0.4f turn", worst);
    u_score.check(worst < 0.03, "piston phases back at their setpoints after restart", $sformatf("worst error %0.4f turn", worst));
    window_raises();
    check_unbuilt_words("unbuilt channels send the zero word after restart");
    check_dac_clean("dac frames");
  endtask

  // WINDOW_SLOTS raised from 27 to 32 with every channel locked, at sweep positions spread over the
  // built channels' slots. A window longer than 32 slots can wrap the 14-bit accumulators and throw
  // its channel out of lock, so LOCKED must keep every built channel two sweeps after each raise. Each
  // raise waits for the lock of every channel, so that a lock lost in one trial does not carry over.
  localparam int WINDOW_TRIALS = 6;

  task automatic window_raises();
    logic [63:0] data;
    logic [31:0] locked_mask;
    int          position;
    calibrate_sweep();
    for (int t = 0; t < WINDOW_TRIALS; t++) begin
      position = 12 + 36 * t;
      write(WINDOW_SLOTS, 64'd27);
      read(LOCKED, data);
      locked_mask = data[31:0];
      if (locked_mask != built_mask()) begin
        wait_locked(60, locked_mask);
      end
      u_score.check(locked_mask == built_mask(), "lock with a window of 27 slots", $sformatf("LOCKED 0x%08x", locked_mask));
      write_at(time_of_position(position, $realtime + 88.0 * BIT_NS + 100.0), WINDOW_SLOTS, 64'd32);
      wait_sweeps(2);
      read(LOCKED, data);
      u_score.check(data[31:0] == built_mask(), "lock kept over a raise of WINDOW_SLOTS",
                    $sformatf("raise from 27 to 32 slots at sweep position %0d: LOCKED 0x%08x", position, data[31:0]));
    end
  endtask

  // Open loop, bit exact: square-wave beats from integer phase accumulators, started at
  // sweep position 0 of sweep 0 as the calibration places it, run set just before channel
  // 0's slot of sweep 1 and cleared after channel 23's slot of the last sweep. Every word of
  // the loop state must equal the model's for one beat delay within the calibration's
  // uncertainty, the same for all channels.
  localparam int LOOP_RUN_POSITION = 4;
  localparam int LOOP_STOP_POSITION = 232;
  localparam int LOOP_DELAY_LIMIT = 16;
  logic [31:0] loop_settings [8];
  logic [31:0] loop_beats [64];
  logic [63:0] loop_profiles [32];
  logic [63:0] loop_words [LOOP_DELAY_LIMIT * 72];

  task automatic open_loop();
    logic [63:0] state [72];
    real         run_ns;
    real         start_ns;
    real         stop_ns;
    int          sweeps;
    int          delays;
    int          first_delay;
    int          matched;
    int          wrong;
    int          fewest;
    $readmemh("tests/cases/loop_settings.hex", loop_settings);
    $readmemh("tests/cases/loop_beats.hex", loop_beats);
    $readmemh("tests/cases/loop_profiles.hex", loop_profiles);
    $readmemh("tests/cases/loop_words.hex", loop_words);
    sweeps = int'(loop_settings[4]);
    first_delay = int'(loop_settings[6]);
    delays = int'(loop_settings[7]);
    u_score.check(!$isunknown(loop_profiles[31]) && delays >= 1 && delays <= LOOP_DELAY_LIMIT &&
                  !$isunknown(loop_words[72 * delays - 1]), "case files", "tests/cases/loop_*.hex missing or short");
    u_score.check(channels == int'(loop_settings[5]), "built channels of the open-loop case",
                  $sformatf("%0d built, the case is for %0d", channels, loop_settings[5]));
    program_loop(int'(loop_settings[0]), int'(loop_settings[1]), int'(loop_settings[2]), int'(loop_settings[3]));
    for (int k = 0; k < 32; k++) begin
      write(PROFILE + 16'(k), loop_profiles[k]);
      if (k < channels) begin
        preset_channel(k, 32'h0, 32'h0);
      end
      u_beats.exact_step[k] = loop_beats[k][23:0];
      u_beats.exact_phase[k] = loop_beats[32 + k][23:0];
    end
    calibrate_sweep();

    // beats from the edge of sweep 0's position 0, run at position 4 of sweep 1
    run_ns = time_of_position(LOOP_RUN_POSITION, $realtime + 88.0 * BIT_NS + 100.0 + real'(2 * SWEEP) * core_period_ns);
    start_ns = run_ns - real'(SWEEP + LOOP_RUN_POSITION) * core_period_ns - 0.45 * core_period_ns + 0.1;
    stop_ns = run_ns + real'((sweeps - 1) * SWEEP + LOOP_STOP_POSITION - LOOP_RUN_POSITION) * core_period_ns;
    fork
      write_at(run_ns, CONTROL, 64'h1);
      begin
        wait_ns(start_ns - $realtime);
        u_beats.exact = 1;
      end
    join
    write_at(stop_ns, CONTROL, 64'h0);
    u_beats.exact = 0;
    for (int k = 0; k < channels && k < 24; k++) begin
      for (int w = 0; w < 3; w++) begin
        read(LOOP_STATE + 16'(8 * k + w), state[3 * k + w]);
      end
    end

    // the delay whose words all match
    matched = -1;
    fewest = 72;
    for (int i = 0; i < delays; i++) begin
      wrong = 0;
      for (int j = 0; j < 72; j++) begin
        if (state[j] !== loop_words[72 * i + j]) begin
          wrong = wrong + 1;
        end
      end
      if (wrong == 0 && matched < 0) begin
        matched = i;
      end
      if (wrong < fewest) begin
        fewest = wrong;
      end
    end
    if (matched >= 0) begin
      $display("NOTE open loop: loop state of %0d channels after %0d sweeps matches the model with the beats %0d cycles late",
               channels, sweeps, first_delay + matched);
    end
    u_score.check(matched >= 0, "open-loop state against the model",
                  $sformatf("%0d of 72 words differ at the nearest of %0d beat delays", fewest, delays));
    for (int j = 0; j < 72 && matched < 0; j++) begin
      if (state[j] !== loop_words[72 * (-first_delay) + j]) begin
        $display("NOTE channel %0d word %0d: 0x%016x, model 0x%016x without delay", j / 3, j % 3, state[j],
                 loop_words[72 * (-first_delay) + j]);
      end
    end
  endtask

  // the loop engine bit exact in open loop, then the gradient search: a first update
  // from preloaded stale banks with a gain written after its sample, and host writes
  // of setpoints against the search's read-modify-writes
  localparam int UPDATE_ITERATIONS = 72;

  // seed of the sign generator, and the signs of the first iteration after a start
  localparam logic [31:0] SIGN_SEED = 32'h6A09E667;

  // Phases of five sweeps, four of them settling, leave one sample in each window, so runs of five
  // equal samples give every iteration the same difference.
  localparam int UPDATE_PHASE_SWEEPS = 5;
  localparam int UPDATE_SETTLE_SWEEPS = 4;
  localparam int ITERATION_SWEEPS = 2 * UPDATE_PHASE_SWEEPS;
  logic [31:0] stale [128];
  logic [31:0] update_settings [5];
  logic [15:0] update_steps [2 * 32 * UPDATE_ITERATIONS];
  int          step_gradient [64];
  int          step_expected [64];
  int          case_gain;
  int          case_shift;

  function automatic int first_step(input int gradient);
    longint product;
    product = longint'(gradient) * longint'(case_gain);
    product = product >>> case_shift;
    if (product > 32767) begin
      product = 32767;
    end
    if (product < -32768) begin
      product = -32768;
    end
    return int'(product);
  endfunction

  function automatic logic [15:0] case_step(input int half, input int iteration, input int channel);
    return update_steps[32 * (UPDATE_ITERATIONS * half + iteration) + channel];
  endfunction

  // Profile switches and stops in update sweeps. Each trial starts the search afresh, so that the
  // case's steps of its first iterations apply. The update sweep of iteration 1 meets a switch to
  // another profile near channel SWITCH_CHANNEL's setpoint read, and that of iteration 2 a stop near
  // the read of a channel whose step differs from the one of the channel before it. Both move by two
  // cycles from trial to trial, so that they cross the read-modify-write. The words of the switched
  // channel in both profiles, and the setpoints of the stopped channel and its neighbours, are read
  // after each trial.
  localparam int EVENT_TRIALS = 6;
  localparam int SWITCH_CHANNEL = 12;
  localparam int SWITCH_PROFILE = 5;

  task automatic update_events();
    logic [63:0] data;
    logic [15:0] address [5];
    logic [63:0] old_words [5];
    logic [63:0] new_words [5];
    logic [15:0] step;
    logic [15:0] updated;
    string       switch_outcomes;
    string       stop_outcomes;
    int          stop_channel;
    int          channel;
    int          difference;
    int          half;
    int          switch_offset;
    int          stop_offset;
    real         start_ns;
    real         iteration_ns;

    // first channel whose step in iteration 1 and the previous channel's are not zero and differ
    stop_channel = -1;
    for (int c = 1; c <= 5 && stop_channel < 0; c++) begin
      if (case_step(0, 1, c - 1) != 16'h0 && case_step(0, 1, c) != 16'h0 && case_step(0, 1, c - 1) != case_step(0, 1, c)) begin
        stop_channel = c;
      end
    end
    u_score.check(stop_channel > 0, "a channel to stop at", "no channel 1 to 5 with a step of its own next to another");
    if (stop_channel < 0) begin
      stop_channel = 1;
    end

    // profile 0 words of the stopped channel and its neighbours, both profiles' words of the switched channel
    for (int w = 0; w < 3; w++) begin
      address[w] = PROFILE + 16'(stop_channel - 1 + w);
    end
    address[3] = PROFILE + 16'(SWITCH_CHANNEL);
    address[4] = PROFILE + 16'(32 * SWITCH_PROFILE + SWITCH_CHANNEL);
    for (int w = 0; w < 5; w++) begin
      new_words[w] = {48'h0, 16'(random32())};
    end
    new_words[4] = {random32(), 16'(random32()), new_words[3][15:0] + 16'h8000};
    for (int w = 0; w < 5; w++) begin
      write(address[w], new_words[w]);
    end

    switch_outcomes = "";
    stop_outcomes = "";
    for (int t = 0; t < EVENT_TRIALS; t++) begin
      switch_offset = 2 * t - 5;
      stop_offset = 2 * t - 3;
      old_words = new_words;
      start_ns = time_of_position(128, $realtime + 88.0 * BIT_NS + 100.0);
      write_at(start_ns, CONTROL, 64'h101);
      iteration_ns = start_ns + real'(SWEEP - 128) * core_period_ns;
      write_at(iteration_ns + real'(ITERATION_SWEEPS * SWEEP + 8 * SWITCH_CHANNEL + switch_offset) * core_period_ns, CONTROL,
               64'h101 | (64'(SWITCH_PROFILE) << 4));
      write(CONTROL, 64'h101);
      write_at(iteration_ns + real'(2 * ITERATION_SWEEPS * SWEEP + 8 * stop_channel + stop_offset) * core_period_ns, CONTROL,
               64'h1);
      read(GRADIENT_BANK, data);
      difference = SIGN_SEED[0] ? -int'(data[31:0]) : int'(data[31:0]);
      half = (difference == int'(metric_high) - int'(metric_low)) ? 0 : 1;
      u_score.check(difference == int'(metric_high) - int'(metric_low) || difference == int'(metric_low) - int'(metric_high),
                    "metric difference of the update events", $sformatf("trial %0d: difference %0d", t, difference));
      for (int w = 0; w < 5; w++) begin
        read(address[w], new_words[w]);
      end

      // the switched channel's step goes to one profile's word, and the other word keeps its value
      step = case_step(half, 0, SWITCH_CHANNEL);
      if (new_words[3] == {old_words[3][63:16], old_words[3][15:0] + step} && new_words[4] == old_words[4]) begin
        switch_outcomes = {switch_outcomes, "0"};
      end
      else if (new_words[3] == old_words[3] && new_words[4] == {old_words[4][63:16], old_words[4][15:0] + step}) begin
        switch_outcomes = {switch_outcomes, "p"};
      end
      else begin
        switch_outcomes = {switch_outcomes, "x"};
      end
      u_score.check(switch_outcomes[t] != "x", "profile switch in an update sweep: the step goes to one profile's word",
                    $sformatf("switch at offset %0d of channel %0d's slot: profile 0 0x%04x to 0x%04x, profile %0d 0x%04x to 0x%04x, step 0x%04x",
                              switch_offset, SWITCH_CHANNEL, old_words[3][15:0], new_words[3][15:0], SWITCH_PROFILE, old_words[4][15:0],
                              new_words[4][15:0], step));

      // iteration 1 updated the channels below the switch, and iteration 2 adds each channel's own step or nothing
      for (int w = 0; w < 3; w++) begin
        channel = stop_channel - 1 + w;
        updated = old_words[w][15:0] + case_step(half, 0, channel);
        step = case_step(half, 1, channel);
        u_score.check(new_words[w] == {old_words[w][63:16], updated} || new_words[w] == {old_words[w][63:16], updated + step},
                      "stop in an update sweep: a setpoint keeps its value or takes its own step",
                      $sformatf("stop at offset %0d of channel %0d's slot: channel %0d reads 0x%04x, 0x%04x before the update, own step 0x%04x",
                                stop_offset, stop_channel, channel, new_words[w][15:0], updated, step));
        if (w == 1) begin
          stop_outcomes = {stop_outcomes, (new_words[w][15:0] == updated) ? "k" : "s"};
        end
      end
    end
    $display("NOTE update events: switch outcomes %s (0 profile 0, p profile %0d), stop outcomes %s at channel %0d (k kept, s stepped)",
             switch_outcomes, SWITCH_PROFILE, stop_outcomes, stop_channel);
    u_score.check(switch_outcomes.len() == EVENT_TRIALS && count_letter(switch_outcomes, "0") > 0 &&
                  count_letter(switch_outcomes, "p") > 0, "profile switches cross the setpoint read", switch_outcomes);
    u_score.check(count_letter(stop_outcomes, "k") > 0 && count_letter(stop_outcomes, "s") > 0,
                  "stops cross the setpoint write", stop_outcomes);
  endtask

  function automatic int count_letter(input string text, input string letter);
    int count;
    count = 0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == letter[0]) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // First iteration: phases of eight sweeps, and a stop early in the second iteration, after the first
  // update and long before the next. The late gain is written in the first iteration's last sweep, about
  // 12 cycles after the gain's sample at position 228 and before the pass's first product at 245. A gain
  // of 1 keeps the steps of the saturating difference within range, so the two gains give different steps.
  localparam int FIRST_PHASE_SWEEPS = 8;
  localparam int FIRST_STOP_SWEEPS = 20;
  localparam int LATE_GAIN_POSITION = 240;
  localparam int LATE_GAIN = 1;

  task automatic test_spgd();
    localparam int CHECKED = 8;
    logic [63:0] data;
    logic [31:0] settings [4];
    logic [15:0] setpoint [CHECKED];
    logic [31:0] gradient [CHECKED];
    logic [15:0] value;
    logic [63:0] unbuilt_profile [8];
    logic [63:0] host;
    logic [63:0] updated;
    logic [15:0] step;
    bit          whole [MERGE_WRITES];
    int          difference;
    int          wrong;
    int          half;
    int          iteration;
    int          arrival;
    int          boundary;
    real         when;
    real         iteration_ns;
    int          channel;
    u_score.watchdog_ns = 4.0e6;
    $readmemh("tests/cases/spgd_stale.hex", stale);
    $readmemh("tests/cases/spgd_settings.hex", settings);
    $readmemh("tests/cases/spgd_steps.hex", step_gradient, 0, 63);
    $readmemh("tests/cases/spgd_expected.hex", step_expected, 0, 63);
    case_gain = int'(settings[0]);
    case_shift = int'(settings[1]);
    wrong = 0;
    for (int i = 0; i < 64; i++) begin
      if (first_step(step_gradient[i]) != step_expected[i]) begin
        wrong = wrong + 1;
      end
    end
    u_score.check(wrong == 0, "bench step formula against the model", $sformatf("%0d of 64 differ", wrong));
    power_up();
    open_loop();

    // stale history in every bank, random setpoints, zero piston gains
    for (int c = 0; c < CHECKED; c++) begin
      for (int b = 0; b < 4; b++) begin
        write(GRADIENT_BANK + 16'(256 * b + 8 * c), 64'(stale[32 * b + c]));
      end
      setpoint[c] = 16'(random32());
      write(PROFILE + 16'(c), {48'h0, setpoint[c]});
    end
    for (int c = channels; c < 32; c++) begin
      unbuilt_profile[c - channels] = {random32(), random32()};
      write(PROFILE + 16'(c), unbuilt_profile[c - channels]);
    end
    write(SPGD_GAIN, 64'(case_gain));
    write(SPGD_SHIFT, 64'(case_shift));
    write(SPGD_AMPLITUDE, 64'd0);
    write(SPGD_PHASE_SWEEPS, 64'(FIRST_PHASE_SWEEPS));
    write(SPGD_SETTLE_SWEEPS, 64'd1);
    write(SPGD_SAMPLES, 64'd0);

    // the plus and minus samples are eight conversions apart, so runs of eight give the largest
    // difference, and the steps of both signs saturate
    metric_high = 16'hFFF0;
    metric_low = 16'h0010;
    metric_run = 8;
    metric_pattern = 1;
    write(CONTROL, 64'h1);
    when = time_of_position(128, $realtime + 88.0 * BIT_NS + 100.0);
    write_at(when, CONTROL, 64'h101);
    iteration_ns = when + real'(SWEEP - 128) * core_period_ns;

    // a gain written after its sample waits for the next iteration
    write_at(iteration_ns + real'((2 * FIRST_PHASE_SWEEPS - 1) * SWEEP + LATE_GAIN_POSITION) * core_period_ns, SPGD_GAIN,
             64'(LATE_GAIN));
    write_at(iteration_ns + real'(FIRST_STOP_SWEEPS * SWEEP) * core_period_ns, CONTROL, 64'h1);
    read(SPGD_STATUS, data);
    u_score.check(data[15:0] == 16'd1 && data[18:16] == 3'd1 && !data[24], "one iteration",
                  $sformatf("SPGD_STATUS iteration %0d valid %0d shortfall %0d", data[15:0], data[18:16], data[24]));
    difference = 0;
    for (int c = 0; c < CHECKED; c++) begin
      read(GRADIENT_BANK + 16'(8 * c), data);
      gradient[c] = data[31:0];
      if (c == 0) begin
        difference = SIGN_SEED[0] ? -int'(gradient[0]) : int'(gradient[0]);
      end
      u_score.check(int'(gradient[c]) == (SIGN_SEED[c] ? -difference : difference), "gradient sign",
                    $sformatf("channel %0d gradient %0d, metric difference %0d", c, int'(gradient[c]), difference));
      read(PROFILE + 16'(c), data);
      value = 16'(setpoint[c] + 16'(first_step(int'(gradient[c]))));
      u_score.check(data[15:0] == value && data[63:16] == 48'h0, "first update is the sampled gain times the first gradient",
                    $sformatf("channel %0d setpoint 0x%04x, expected 0x%04x from gain %0d, not %0d written at position %0d of the last sweep (gradient %0d)",
                              c, data[15:0], value, case_gain, LATE_GAIN, LATE_GAIN_POSITION, int'(gradient[c])));
      for (int b = 1; b < 4; b++) begin
        expect_read(GRADIENT_BANK + 16'(256 * b + 8 * c), 64'(stale[32 * b + c]), '1, "other banks untouched");
      end
    end
    metric_pattern = 0;
    u_score.check(difference == 65504 || difference == -65504, "metric difference",
                  $sformatf("the first iteration saw a difference of %0d, 65504 expected", difference));
    for (int c = channels; c < 32; c++) begin
      read(GRADIENT_BANK + 16'(8 * c), data);
      u_score.check(int'(data[31:0]) == (SIGN_SEED[c] ? -difference : difference), "unbuilt channel gradient",
                    $sformatf("channel %0d gradient %0d, metric difference %0d", c, int'(data[31:0]), difference));
    end

    // host profile writes at consecutive core cycles around the update sweep's
    // setpoint read-modify-write. The metric alternates in runs of one phase's samples,
    // so each iteration sees the same difference and the model gives every step.
    $readmemh("tests/cases/spgd_update_settings.hex", update_settings);
    $readmemh("tests/cases/spgd_update_steps.hex", update_steps);
    u_score.check(!$isunknown(update_settings[4]) && !$isunknown(update_steps[2 * 32 * UPDATE_ITERATIONS - 1]), "case files",
                  "tests/cases/spgd_update_settings.hex or spgd_update_steps.hex missing or short");
    write(SPGD_GAIN, 64'(update_settings[0]));
    write(SPGD_SHIFT, 64'(update_settings[1]));
    write(SPGD_AMPLITUDE, 64'd0);
    write(SPGD_PHASE_SWEEPS, 64'(UPDATE_PHASE_SWEEPS));
    write(SPGD_SETTLE_SWEEPS, 64'(UPDATE_SETTLE_SWEEPS));
    metric_high = 16'(update_settings[2]);
    metric_low = 16'(update_settings[3]);
    metric_run = UPDATE_PHASE_SWEEPS;
    metric_pattern = 1;
    calibrate_sweep();
    when = time_of_position(128, $realtime + 88.0 * BIT_NS + 500.0);
    write_at(when, CONTROL, 64'h101);
    iteration_ns = when + real'(SWEEP - 128) * core_period_ns;

    // the first gradient gives the sign of the difference
    read_at(iteration_ns + real'(ITERATION_SWEEPS * SWEEP + 400) * core_period_ns, GRADIENT_BANK, data);
    difference = SIGN_SEED[0] ? -int'(data[31:0]) : int'(data[31:0]);
    half = (difference == int'(metric_high) - int'(metric_low)) ? 0 : 1;
    u_score.check(difference == int'(metric_high) - int'(metric_low) || difference == int'(metric_low) - int'(metric_high),
                  "metric difference of the update test", $sformatf("difference %0d, metrics 0x%04x and 0x%04x", difference,
                                                                     metric_high, metric_low));
    for (int i = 0; i < MERGE_WRITES; i++) begin
      iteration = 2 + i;
      arrival = -14 + i;
      channel = 2 + (5 * i) % (channels - 2);
      for (int tries = 0; tries < channels && update_steps[32 * (UPDATE_ITERATIONS * half + iteration) + channel] == 16'h0; tries++) begin
        channel = 2 + (channel - 1) % (channels - 2);
      end
      step = update_steps[32 * (UPDATE_ITERATIONS * half + iteration) + channel];
      host = {random32(), random32()};
      updated = {host[63:16], host[15:0] + step};
      // iteration n's steps are carried by the first sweep of iteration n + 1
      when = iteration_ns + real'(ITERATION_SWEEPS * SWEEP * (iteration + 1)) * core_period_ns;
      write_at(when + real'(8 * channel + arrival) * core_period_ns, PROFILE + 16'(channel), host);
      read_at(when + real'(8 * channel + 220) * core_period_ns, PROFILE + 16'(channel), data);
      whole[i] = data == host;
      u_score.check(step != 16'h0, "a nonzero step to test with", $sformatf("iteration %0d channel %0d", iteration, channel));
      u_score.check(whole[i] || data == updated, "profile setpoint merge",
                    $sformatf("channel %0d, arrival %0d: read 0x%016x, host wrote 0x%016x, update 0x%016x (step %0d)", channel,
                              arrival, data, host, updated, int'(signed'(step))));
    end
    boundary = -14 + merge_boundary(whole, "profile setpoint");
    $display("NOTE profile: first whole host word at arrival %0d (calibrated, -3 by the schedule), arrivals %0d to %0d merged",
             boundary, boundary, boundary + 7);
    u_score.check(boundary >= -7 && boundary <= 1, "profile host cycle against the calibration",
                  $sformatf("boundary at arrival %0d, -3 expected within 4", boundary));
    read(SPGD_STATUS, data);
    u_score.check(data[15:0] > 16'(MERGE_WRITES) && data[18:16] == 3'd4 && !data[24], "search ran",
                  $sformatf("SPGD_STATUS 0x%08x", data[31:0]));
    write(CONTROL, 64'h1);
    update_events();
    metric_pattern = 0;
    write(CONTROL, 64'h0);

    // unbuilt channels: gradients like every channel, but the engine leaves their profiles alone
    for (int c = channels; c < 32; c++) begin
      expect_read(PROFILE + 16'(c), unbuilt_profile[c - channels], '1, "unbuilt profile untouched");
    end
  endtask


  initial begin
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    scan_drive = 0;
    plant_metric = 0;
    metric_pattern = 0;
    metric_run = 2;
    metric_high = 16'h0;
    metric_low = 16'h0;
    channels = 32;
    conversions_at_reset = 0;
    port_counting = 0;
    port_samples = 0;
    core_period_ns = 7.142;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B);
    if (random_state == 0) begin
      random_state = 1;
    end
    $display("test %s seed %0d", test_name, seed);
    case (test_name)
      "workload": test_workload();
      "shift": test_shift();
      "mbist": test_mbist();
      "spi": test_spi();
      "dac": test_dac();
      "adc": test_adc();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "piston": test_piston();
      "spgd": test_spgd();
      default: u_score.check(0, "test", {"unknown test ", test_name});
    endcase
    u_score.finish();
  end

endmodule
