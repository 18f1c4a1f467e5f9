module bench_clocks (
  output logic clk_core,
  output logic clk_dac,
  output logic rst_n
);

  real core_period_ns;
  real dac_period_ns;
  bit  core_running;
  bit  dac_running;
  bit  dac_restart_at_once;
  longint unsigned core_cycles;

  initial begin
    core_period_ns = 7.142;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
    end
    dac_period_ns = 20.0;
    core_running = 1;
    dac_running = 1;
    dac_restart_at_once = 0;
    core_cycles = 0;
    clk_core = 0;
    clk_dac = 0;
    rst_n = 0;
  end

  // core clock, also the 40 MHz test clock in shift runs
  initial begin
    #1.3;
    forever begin
      if (core_running) begin
        clk_core = 1;
        core_cycles = core_cycles + 1;
        #(core_period_ns / 2.0);
        clk_core = 0;
        #(core_period_ns - core_period_ns / 2.0);
      end
      else begin
        #(core_period_ns);
      end
    end
  end

  // dac clock is asynchronous: its phase drifts against the core clock
  initial begin
    #4.1;
    forever begin
      if (dac_running) begin
        clk_dac = 1;
        #(dac_period_ns / 2.0);
        clk_dac = 0;
        #(dac_period_ns - dac_period_ns / 2.0);
      end
      else if (dac_restart_at_once) begin
        wait (dac_running);
      end
      else begin
        #(dac_period_ns);
      end
    end
  end

  task automatic set_core_period(input real period);
    core_period_ns = period;
  endtask

  // the clock stays low from the next period on
  task automatic stop_core();
    core_running = 0;
  endtask

  task automatic start_core();
    core_running = 1;
  endtask

  task automatic stop_dac();
    dac_running = 0;
  endtask

  task automatic start_dac();
    dac_running = 1;
  endtask

  // a restart whose first rising edge falls at the call, off the clock's old grid
  task automatic restart_dac_now();
    dac_restart_at_once = 1;
    dac_running = 1;
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic dac_wait(input int cycles);
    repeat (cycles) @(posedge clk_dac);
  endtask

  // reset pulse of a length in ns, asserted a given time after the call
  task automatic pulse_reset(input real delay_ns, input real length_ns);
    #(delay_ns);
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic assert_reset();
    rst_n = 0;
  endtask

  task automatic release_reset();
    rst_n = 1;
  endtask

endmodule
