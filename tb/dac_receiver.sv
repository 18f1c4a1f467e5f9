module dac_receiver (
  input logic       clk_dac,
  input logic [7:0] dac_data,
  input logic       dac_sync_n,
  input logic       dac_ldac_n
);

  // input and output registers of the eight quad dacs, by channel
  logic [15:0] input_word [32];
  logic [15:0] output_word [32];
  logic [3:0]  last_command [32];

  // frame collection, all lanes framed by one dac_sync_n
  logic [23:0] shift [8];
  int          bit_count;
  int          frames;
  int          loads;
  int          index_order_breaks;
  int          lane_mismatches;
  int          load_errors;
  int          timing_errors;
  int          unknown_samples;
  int          data_outside_frames;
  int          in_order;
  int          cycles_since_frame;
  int          sync_high_cycles;
  int          ldac_low_cycles;
  logic [1:0]  last_index;
  bit          checking;
  real         last_load_ns;
  real         load_interval_ns;

  // start of the last frame and of the last frame with index 0, at the fall of dac_sync_n
  real         frame_start_ns;
  real         set_start_ns;
  int          set_starts;

  event load_done;

  initial begin
    for (int k = 0; k < 32; k++) begin
      input_word[k] = 16'h8000;
      output_word[k] = 16'h8000;
      last_command[k] = 4'h0;
    end
    for (int l = 0; l < 8; l++) begin
      shift[l] = '0;
    end
    last_index = 2'd3;
    checking = 0;
    last_load_ns = 0.0;
    load_interval_ns = 0.0;
    frame_start_ns = 0.0;
    set_start_ns = 0.0;
    set_starts = 0;
    clear_counts();
  end

  always @(negedge dac_sync_n) begin
    frame_start_ns = $realtime;
  end

  // bits are taken in the middle of each clk_dac cycle, where a dac that samples on
  // the next rising edge sees the same value
  always @(negedge clk_dac) begin
    if (checking && ($isunknown(dac_sync_n) || $isunknown(dac_ldac_n) || $isunknown(dac_data))) begin
      unknown_samples = unknown_samples + 1;
    end
    cycles_since_frame = cycles_since_frame + 1;
    if (dac_sync_n === 1'b0) begin
      if (bit_count == 0 && sync_high_cycles < 2) begin
        timing_errors = timing_errors + 1;
        $display("NOTE dac: frame started after %0d idle cycles", sync_high_cycles);
      end
      sync_high_cycles = 0;
      for (int l = 0; l < 8; l++) begin
        shift[l] = {shift[l][22:0], dac_data[l]};
      end
      bit_count = bit_count + 1;
      if (bit_count == 24) begin
        receive_frame();
        bit_count = 0;
        cycles_since_frame = 0;
      end
    end
    else begin
      // a frame cut short by a reset breaks the set in progress
      if (bit_count != 0) begin
        in_order = -8;
      end
      bit_count = 0;
      sync_high_cycles = sync_high_cycles + 1;
      if (checking && dac_data !== 8'h00) begin
        data_outside_frames = data_outside_frames + 1;
      end
    end
    if (dac_ldac_n === 1'b0) begin
      ldac_low_cycles = ldac_low_cycles + 1;
      if (ldac_low_cycles == 1) begin
        load();
      end
      else begin
        timing_errors = timing_errors + 1;
        $display("NOTE dac: dac_ldac_n low for more than one cycle");
      end
    end
    else begin
      ldac_low_cycles = 0;
    end
  end

  function automatic void receive_frame();
    logic [1:0] index;
    index = shift[0][17:16];
    for (int l = 0; l < 8; l++) begin
      if (shift[l][23:16] != shift[0][23:16] || shift[l][19:18] != 2'b00) begin
        lane_mismatches = lane_mismatches + 1;
      end
      input_word[l + 8 * int'(shift[l][17:16])] = shift[l][15:0];
      last_command[l + 8 * int'(shift[l][17:16])] = shift[l][23:20];
    end
    if (index == 2'd0) begin
      in_order = 1;
      set_start_ns = frame_start_ns;
      set_starts = set_starts + 1;
    end
    else if (index == last_index + 2'd1) begin
      in_order = in_order + 1;
    end
    else begin
      index_order_breaks = index_order_breaks + 1;
      in_order = -8;
    end
    last_index = index;
    frames = frames + 1;
  endfunction

  // a load must follow the four frames of one set, sent as 0, 1, 2, 3, two cycles after the last
  function automatic void load();
    if (!(last_index == 2'd3 && in_order == 4)) begin
      load_errors = load_errors + 1;
      $display("NOTE dac: load after index %0d with %0d frames in order", last_index, in_order);
    end
    if (cycles_since_frame != 2) begin
      timing_errors = timing_errors + 1;
      $display("NOTE dac: load %0d cycles after the frame", cycles_since_frame);
    end
    for (int k = 0; k < 32; k++) begin
      output_word[k] = input_word[k];
    end
    loads = loads + 1;
    in_order = 0;
    load_interval_ns = $realtime - last_load_ns;
    last_load_ns = $realtime;
    -> load_done;
  endfunction

  function automatic void clear_counts();
    bit_count = 0;
    frames = 0;
    loads = 0;
    index_order_breaks = 0;
    lane_mismatches = 0;
    load_errors = 0;
    timing_errors = 0;
    unknown_samples = 0;
    data_outside_frames = 0;
    in_order = 0;
    cycles_since_frame = 100;
    sync_high_cycles = 100;
    ldac_low_cycles = 0;
  endfunction

  function automatic int errors();
    return index_order_breaks + lane_mismatches + load_errors + timing_errors + unknown_samples + data_outside_frames;
  endfunction

endmodule
