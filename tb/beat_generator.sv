module beat_generator (
  input  logic        clk_core,
  output logic [31:0] beat
);

  // per channel: beat frequency in turns per ns, carrier phase, and the optical
  // phase in turns that the amplifier adds, a fixed part and the actuator's part
  real frequency [32];
  real phase [32];
  real disturbance [32];
  real actuator_phase [32];
  real far_field_error [32];
  real actuator_turns_per_step;
  real last_time_ns;
  bit  enabled;

  // square waves from integer phase accumulators, bit exact against the reference model
  bit          exact;
  logic [23:0] exact_phase [32];
  logic [23:0] exact_step [32];

  initial begin
    for (int k = 0; k < 32; k++) begin
      frequency[k] = 0.0;
      phase[k] = 0.0;
      disturbance[k] = 0.0;
      actuator_phase[k] = 0.0;
      far_field_error[k] = 0.0;
    end
    actuator_turns_per_step = 1.0 / 8192.0;
    last_time_ns = 0.0;
    enabled = 0;
    exact = 0;
    beat = '0;
  end

  function automatic real wrap(input real turns);
    return turns - $floor(turns);
  endfunction

  // beats change on the falling core edge, away from the sampling edge; a beat is
  // high while the cosine of its phase is positive
  always @(negedge clk_core) begin
    real now_ns;
    real step_ns;
    now_ns = $realtime;
    step_ns = now_ns - last_time_ns;
    last_time_ns = now_ns;
    if (exact) begin
      for (int k = 0; k < 32; k++) begin
        beat[k] = !exact_phase[k][23];
        exact_phase[k] = exact_phase[k] + exact_step[k];
      end
    end
    else if (enabled) begin
      for (int k = 0; k < 32; k++) begin
        phase[k] = wrap(phase[k] + frequency[k] * step_ns);
        beat[k] = wrap(phase[k] + disturbance[k] + actuator_phase[k] + 0.25) < 0.5;
      end
    end
  end

  // plant: the actuator word moves the beat's phase, 0x8000 is no move
  function automatic void apply_actuator(input int k, input logic [15:0] word);
    actuator_phase[k] = actuator_turns_per_step * (real'(int'({1'b0, word})) - 32768.0);
  endfunction

  function automatic real optical_phase(input int k);
    return disturbance[k] + actuator_phase[k];
  endfunction

  // phase difference of two channels in turns, within half a turn
  function automatic real relative_phase(input int k, input int j);
    real difference;
    difference = wrap(optical_phase(k) - optical_phase(j) + 0.5) - 0.5;
    return difference;
  endfunction

  // far-field power in the bucket of the built channels, 1.0 when all are in phase
  function automatic real bucket_power(input int channels);
    real in_phase;
    real quadrature;
    real angle;
    in_phase = 0.0;
    quadrature = 0.0;
    for (int k = 0; k < channels; k++) begin
      angle = 6.283185307179586 * (optical_phase(k) + far_field_error[k]);
      in_phase = in_phase + $cos(angle);
      quadrature = quadrature + $sin(angle);
    end
    return (in_phase * in_phase + quadrature * quadrature) / (real'(channels) * real'(channels));
  endfunction

  function automatic void set_frequency(input real turns_per_ns);
    for (int k = 0; k < 32; k++) begin
      frequency[k] = turns_per_ns;
    end
  endfunction

endmodule
