module cbc_core #(
    parameter int CHANNELS = 24
) (
    input  logic [31:0] beat,
    input  logic        clk_core,
    input  logic        clk_dac,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        irq,
    output logic [7:0]  dac_data,
    output logic        dac_sync_n,
    output logic        dac_ldac_n,
    output logic        adc_sck,
    output logic        adc_cnv,
    output logic        adc_cs_n,
    input  logic        adc_sdo
);

    // shift-group assignment of the units
    localparam int GROUP_WEST = 0;
    localparam int GROUP_SOUTH = 1;
    localparam int GROUP_NORTH = 2;
    localparam int GROUP_WINDOW_LENGTH = 2;
    localparam int GROUP_ENGINE = 0;
    localparam int GROUP_CORDIC = 1;
    localparam int GROUP_MULTIPLIER = 2;
    localparam int GROUP_LOOP_STATE = 0;
    localparam int GROUP_PROFILE = 3;
    localparam int GROUP_SPGD = 1;
    localparam int GROUP_TRACE = 2;
    localparam int GROUP_CONTROL = 3;
    localparam int GROUP_DAC_FIFO = 2;
    // The macros' pin registers and collars hold about 1,100 flops, so the macros are spread over the
    // groups to keep the groups' flop counts within 5%.
    localparam int GROUP_GRADIENT_BANK0 = 1;
    localparam int GROUP_GRADIENT_BANK1 = 1;
    localparam int GROUP_GRADIENT_BANK2 = 1;
    localparam int GROUP_GRADIENT_BANK3 = 2;

    logic [3:0]   group_clock;
    logic         adc_clock;
    logic         adc_port_clock;
    logic         dac_clock;
    logic         spi_clock;
    logic         trace_metric_b_clock;
    logic         trace_phase_b_clock;

    logic         core_reset_n;
    logic         datapath_reset_n;
    logic         fifo_write_reset_n;
    logic         dac_reset_n;
    logic         adc_reset_n;
    logic         spi_frame_reset_n;
    logic         spi_select_reset_n;
    logic         engine_reset_n;
    logic         cordic_reset_n;
    logic         multiplier_reset_n;
    logic         spgd_position_reset_n;
    logic         fifo_write_stage_reset_n;
    logic         spgd_reset_n;
    logic         regs_reset_n;
    logic         spi_reset_n;
    logic         trace_reset_n;
    logic         mbist_reset_n;
    logic         adc_core_reset_n;
    logic         test_access_reset_n;
    logic         clocks_reset_n;
    logic         loop_state_reset_n;
    logic         profile_reset_n;
    logic [3:0]   grad_bank_reset_n;
    logic         trace_metric_reset_n;
    logic         trace_phase_reset_n;

    // registers
    logic         run;
    logic [2:0]   profile_select;
    logic         spgd_enable;
    logic [5:0]   window_slots;
    logic [23:0]  ref_freq;
    logic [15:0]  dpll_kp;
    logic [15:0]  dpll_ki;
    logic [15:0]  lock_threshold;
    logic [15:0]  spgd_gain;
    logic [15:0]  spgd_amplitude;
    logic [3:0]   spgd_shift;
    logic [7:0]   spgd_phase_sweeps;
    logic [7:0]   spgd_settle_sweeps;
    logic [1:0]   spgd_samples;
    logic [3:0]   dac_command;
    logic [4:0]   monitor_channel;
    logic         trace_freeze;
    logic         core_soft_reset;
    logic         dac_soft_reset;

    // host bus
    logic         host_request;
    logic         host_write;
    logic [15:0]  host_address;
    logic [63:0]  host_write_data;
    logic [63:0]  host_read_data;
    logic         engine_host_request;
    logic         engine_host_done;
    logic [63:0]  engine_host_read_data;
    logic         spgd_host_request;
    logic         spgd_host_done;
    logic [63:0]  spgd_host_read_data;

    // test access and bist
    logic         test_write;
    logic [63:0]  test_read_data;
    logic         bist_start;
    logic         bist_abort;
    logic         bist_active;
    logic         bist_busy;
    logic         bist_refused;
    logic         bist_finished;
    logic         bist_failed;
    logic [7:0]   bist_done;
    logic [7:0]   bist_fail;
    logic [1:0]   port_b_select;
    logic         bist_clear;
    logic [7:0]   bist_enable;
    logic [7:0]   bist_select;
    logic [1:0]   bist_enable_b;
    logic [1:0]   bist_select_b;
    logic         bist_write;
    logic         bist_read;
    logic [7:0]   bist_address;
    logic         bist_data;
    logic         bist_compare;
    logic         bist_expected;
    logic [7:0]   collar_fail;
    logic [7:0]   collar_enable;
    logic [7:0]   collar_select;
    logic [7:0]   collar_write;
    logic [7:0]   collar_read;
    logic [7:0]   collar_address [8];
    logic [63:0]  collar_write_data [8];
    logic [1:0]   collar_enable_b;
    logic [1:0]   collar_select_b;
    logic [1:0]   trace_clock_select;

    // loop
    logic [31:0]  beat_built;
    logic [7:0]   sweep_position;
    logic         loop_run;
    logic [4:0]   window_code;
    logic [27:0]  gather_west;
    logic [27:0]  gather_south;
    logic [27:0]  gather_north;
    logic [29:0]  scatter_west;
    logic [29:0]  scatter_south;
    logic [29:0]  scatter_north;
    logic [2:0]   monitor_gather;
    logic [2:0]   monitor_load;
    logic [31:0]  locked_mask;
    logic         trace_valid;
    logic [15:0]  trace_phase_error;
    logic         cordic_start;
    logic [13:0]  cordic_x;
    logic [13:0]  cordic_y;
    logic [15:0]  cordic_angle;
    logic [17:0]  multiplier_a;
    logic [17:0]  multiplier_b;
    logic [35:0]  multiplier_product;

    // gradient search
    logic [31:0]  perturb_sign;
    logic [15:0]  perturb_amplitude;
    logic         perturb_active;
    logic         setpoint_update;
    logic [15:0]  setpoint_step;
    logic [15:0]  spgd_iteration;
    logic [2:0]   spgd_valid_count;
    logic         spgd_shortfall;
    logic         metric_valid;
    logic [15:0]  metric;

    // dac path
    logic         fifo_write;
    logic [1:0]   fifo_index;
    logic [127:0] fifo_data;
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
    logic [7:0]   scan_out;

    // macro ports
    logic         loop_state_select;
    logic         loop_state_write;
    logic         loop_state_read;
    logic [7:0]   loop_state_address;
    logic [63:0]  loop_state_write_data;
    logic [63:0]  loop_state_bit_mask;
    logic [63:0]  loop_state_read_data;
    logic         profile_select_macro;
    logic         profile_write;
    logic         profile_read;
    logic [7:0]   profile_address;
    logic [63:0]  profile_write_data;
    logic [63:0]  profile_bit_mask;
    logic [63:0]  profile_read_data;
    logic [3:0]   grad_select;
    logic [3:0]   grad_write;
    logic [3:0]   grad_read;
    logic [7:0]   grad_address [4];
    logic [31:0]  grad_write_data [4];
    logic [31:0]  grad_bit_mask [4];
    logic [31:0]  grad_read_data [4];
    logic         trace_metric_select;
    logic         trace_metric_write;
    logic         trace_metric_read;
    logic [7:0]   trace_metric_address;
    logic [15:0]  trace_metric_write_data;
    logic [15:0]  trace_metric_bit_mask;
    logic [15:0]  trace_metric_a_read_data;
    logic         trace_phase_select;
    logic         trace_phase_write;
    logic         trace_phase_read;
    logic [7:0]   trace_phase_address;
    logic [15:0]  trace_phase_write_data;
    logic [15:0]  trace_phase_bit_mask;
    logic [15:0]  trace_phase_a_read_data;
    logic         trace_metric_host_read;
    logic         trace_phase_host_read;
    logic [7:0]   trace_host_address;
    logic [15:0]  trace_metric_b_read_data;
    logic [15:0]  trace_phase_b_read_data;
    logic [7:0]   trace_metric_pointer;
    logic [7:0]   trace_phase_pointer;

    // clocks and resets
    cbc_clocks u_clocks (
        .clock_root           (clk_core),
        .dac_clock_in         (clk_dac),
        .spi_clock_in         (spi_sck),
        .core_reset_n         (clocks_reset_n),
        .test_mode            (test_mode),
        .scan_en              (scan_en),
        .trace_port_b_select  (trace_clock_select),
        .group_clock          (group_clock),
        .adc_clock            (adc_clock),
        .adc_port_clock       (adc_port_clock),
        .dac_clock            (dac_clock),
        .spi_clock            (spi_clock),
        .trace_metric_b_clock (trace_metric_b_clock),
        .trace_phase_b_clock  (trace_phase_b_clock)
    );

    cbc_resets u_resets (
        .core_clock         (group_clock[GROUP_CONTROL]),
        .dac_clock          (dac_clock),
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

    // reset stages, one per unit on the unit's clock
    // Every stage of a release leaves reset on the same edge, so each domain still starts as one.
    // The phasemeters and clusters have theirs inside the clusters.
    cbc_reset_stage u_engine_reset (
        .clock          (group_clock[GROUP_ENGINE]),
        .domain_reset_n (datapath_reset_n),
        .test_mode      (test_mode),
        .reset_n        (engine_reset_n)
    );

    cbc_reset_stage u_cordic_reset (
        .clock          (group_clock[GROUP_CORDIC]),
        .domain_reset_n (datapath_reset_n),
        .test_mode      (test_mode),
        .reset_n        (cordic_reset_n)
    );

    cbc_reset_stage u_multiplier_reset (
        .clock          (group_clock[GROUP_MULTIPLIER]),
        .domain_reset_n (datapath_reset_n),
        .test_mode      (test_mode),
        .reset_n        (multiplier_reset_n)
    );

    cbc_reset_stage u_spgd_position_reset (
        .clock          (group_clock[GROUP_SPGD]),
        .domain_reset_n (datapath_reset_n),
        .test_mode      (test_mode),
        .reset_n        (spgd_position_reset_n)
    );

    cbc_reset_stage u_fifo_write_reset (
        .clock          (group_clock[GROUP_DAC_FIFO]),
        .domain_reset_n (fifo_write_reset_n),
        .test_mode      (test_mode),
        .reset_n        (fifo_write_stage_reset_n)
    );

    cbc_reset_stage u_spgd_reset (
        .clock          (group_clock[GROUP_SPGD]),
        .domain_reset_n (core_reset_n),
        .test_mode      (test_mode),
        .reset_n        (spgd_reset_n)
    );

    cbc_reset_stage u_regs_reset (
        .clock          (group_clock[GROUP_CONTROL]),
        .domain_reset_n (core_reset_n),
        .test_mode      (test_mode),
        .reset_n        (regs_reset_n)
    );

    cbc_reset_stage u_spi_reset (
        .clock          (group_clock[GROUP_CONTROL]),
        .domain_reset_n (core_reset_n),
        .test_mode      (test_mode),
        .reset_n        (spi_reset_n)
    );

    cbc_reset_stage u_trace_reset (
        .clock          (group_clock[GROUP_TRACE]),
        .domain_reset_n (core_reset_n),
        .test_mode      (test_mode),
        .reset_n        (trace_reset_n)
    );

    cbc_reset_stage u_mbist_reset (
        .clock          (group_clock[GROUP_CONTROL]),
        .domain_reset_n (core_reset_n),
        .test_mode      (test_mode),
        .reset_n        (mbist_reset_n)
    );

    cbc_reset_stage u_adc_reset (
        .clock          (group_clock[GROUP_CONTROL]),
        .domain_reset_n (core_reset_n),
        .test_mode      (test_mode),
        .reset_n        (adc_core_reset_n)
    );

    cbc_reset_stage u_test_access_reset (
        .clock          (group_clock[GROUP_CONTROL]),
        .domain_reset_n (core_reset_n),
        .test_mode      (test_mode),
        .reset_n        (test_access_reset_n)
    );

    // The stagger counter sits on the ungated root, but its stage is a scan flop and takes the
    // group 3 clock. Its release is timed from that branch into the root.
    cbc_reset_stage u_clocks_reset (
        .clock          (group_clock[GROUP_CONTROL]),
        .domain_reset_n (core_reset_n),
        .test_mode      (test_mode),
        .reset_n        (clocks_reset_n)
    );

    // one stage per macro wrapper and its collar, on the macro's clock
    cbc_reset_stage u_loop_state_reset (
        .clock          (group_clock[GROUP_LOOP_STATE]),
        .domain_reset_n (core_reset_n),
        .test_mode      (test_mode),
        .reset_n        (loop_state_reset_n)
    );

    cbc_reset_stage u_profile_reset (
        .clock          (group_clock[GROUP_PROFILE]),
        .domain_reset_n (core_reset_n),
        .test_mode      (test_mode),
        .reset_n        (profile_reset_n)
    );

    cbc_reset_stage u_grad_bank0_reset (
        .clock          (group_clock[GROUP_GRADIENT_BANK0]),
        .domain_reset_n (core_reset_n),
        .test_mode      (test_mode),
        .reset_n        (grad_bank_reset_n[0])
    );

    cbc_reset_stage u_grad_bank1_reset (
        .clock          (group_clock[GROUP_GRADIENT_BANK1]),
        .domain_reset_n (core_reset_n),
        .test_mode      (test_mode),
        .reset_n        (grad_bank_reset_n[1])
    );

    cbc_reset_stage u_grad_bank2_reset (
        .clock          (group_clock[GROUP_GRADIENT_BANK2]),
        .domain_reset_n (core_reset_n),
        .test_mode      (test_mode),
        .reset_n        (grad_bank_reset_n[2])
    );

    cbc_reset_stage u_grad_bank3_reset (
        .clock          (group_clock[GROUP_GRADIENT_BANK3]),
        .domain_reset_n (core_reset_n),
        .test_mode      (test_mode),
        .reset_n        (grad_bank_reset_n[3])
    );

    cbc_reset_stage u_trace_metric_reset (
        .clock          (group_clock[GROUP_TRACE]),
        .domain_reset_n (core_reset_n),
        .test_mode      (test_mode),
        .reset_n        (trace_metric_reset_n)
    );

    cbc_reset_stage u_trace_phase_reset (
        .clock          (group_clock[GROUP_TRACE]),
        .domain_reset_n (core_reset_n),
        .test_mode      (test_mode),
        .reset_n        (trace_phase_reset_n)
    );

    // phasemeter clusters, unbuilt channels tied off
    for (genvar c = 0; c < 32; c++) begin : g_beat
        if (c < CHANNELS) begin : g_built
            assign beat_built[c] = beat[c];
        end else begin : g_unbuilt
            assign beat_built[c] = 1'b0;
        end
    end

    cbc_pm_cluster #(
        .FIRST        (0),
        .SIZE         (12),
        .CHANNELS     (CHANNELS),
        .LENGTH_GROUP (GROUP_WINDOW_LENGTH)
    ) u_cluster_west (
        .clock            (group_clock[GROUP_WEST]),
        .group_clock      (group_clock),
        .datapath_reset_n (datapath_reset_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .beat             (beat_built[11:0]),
        .sweep_position   (sweep_position),
        .loop_run         (loop_run),
        .window_code      (window_code),
        .monitor_channel  (monitor_channel),
        .scatter          (scatter_west),
        .gather           (gather_west),
        .monitor_gather   (monitor_gather[0]),
        .monitor_load     (monitor_load[0])
    );

    cbc_pm_cluster #(
        .FIRST        (12),
        .SIZE         (12),
        .CHANNELS     (CHANNELS),
        .LENGTH_GROUP (GROUP_WINDOW_LENGTH)
    ) u_cluster_south (
        .clock            (group_clock[GROUP_SOUTH]),
        .group_clock      (group_clock),
        .datapath_reset_n (datapath_reset_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .beat             (beat_built[23:12]),
        .sweep_position   (sweep_position),
        .loop_run         (loop_run),
        .window_code      (window_code),
        .monitor_channel  (monitor_channel),
        .scatter          (scatter_south),
        .gather           (gather_south),
        .monitor_gather   (monitor_gather[1]),
        .monitor_load     (monitor_load[1])
    );

    cbc_pm_cluster #(
        .FIRST        (24),
        .SIZE         (8),
        .CHANNELS     (CHANNELS),
        .LENGTH_GROUP (GROUP_WINDOW_LENGTH)
    ) u_cluster_north (
        .clock            (group_clock[GROUP_NORTH]),
        .group_clock      (group_clock),
        .datapath_reset_n (datapath_reset_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .beat             (beat_built[31:24]),
        .sweep_position   (sweep_position),
        .loop_run         (loop_run),
        .window_code      (window_code),
        .monitor_channel  (monitor_channel),
        .scatter          (scatter_north),
        .gather           (gather_north),
        .monitor_gather   (monitor_gather[2]),
        .monitor_load     (monitor_load[2])
    );

    // loop engine with its cordic and multiplier
    cbc_loop_engine #(
        .CHANNELS (CHANNELS)
    ) u_engine (
        .clock                 (group_clock[GROUP_ENGINE]),
        .reset_n               (engine_reset_n),
        .soft_reset            (core_soft_reset),
        .scan_en               (scan_en),
        .run                   (run),
        .window_slots          (window_slots),
        .ref_freq              (ref_freq),
        .dpll_kp               (dpll_kp),
        .dpll_ki               (dpll_ki),
        .profile_select        (profile_select),
        .lock_threshold        (lock_threshold),
        .monitor_channel       (monitor_channel),
        .sweep_position        (sweep_position),
        .loop_run              (loop_run),
        .window_code           (window_code),
        .west_gather           (gather_west),
        .south_gather          (gather_south),
        .north_gather          (gather_north),
        .west_scatter          (scatter_west),
        .south_scatter         (scatter_south),
        .north_scatter         (scatter_north),
        .cordic_start          (cordic_start),
        .cordic_x              (cordic_x),
        .cordic_y              (cordic_y),
        .cordic_angle          (cordic_angle),
        .multiplier_a          (multiplier_a),
        .multiplier_b          (multiplier_b),
        .multiplier_product    (multiplier_product),
        .loop_state_select     (loop_state_select),
        .loop_state_write      (loop_state_write),
        .loop_state_read       (loop_state_read),
        .loop_state_address    (loop_state_address),
        .loop_state_write_data (loop_state_write_data),
        .loop_state_bit_mask   (loop_state_bit_mask),
        .loop_state_read_data  (loop_state_read_data),
        .profile_memory_select (profile_select_macro),
        .profile_write         (profile_write),
        .profile_read          (profile_read),
        .profile_address       (profile_address),
        .profile_write_data    (profile_write_data),
        .profile_bit_mask      (profile_bit_mask),
        .profile_read_data     (profile_read_data),
        .perturb_sign          (perturb_sign),
        .perturb_amplitude     (perturb_amplitude),
        .perturb_active        (perturb_active),
        .setpoint_update       (setpoint_update),
        .setpoint_step         (setpoint_step),
        .host_request          (engine_host_request),
        .host_write            (host_write),
        .host_address          (host_address),
        .host_write_data       (host_write_data),
        .engine_host_done      (engine_host_done),
        .engine_host_read_data (engine_host_read_data),
        .fifo_write            (fifo_write),
        .fifo_index            (fifo_index),
        .fifo_data             (fifo_data),
        .trace_valid           (trace_valid),
        .trace_phase_error     (trace_phase_error),
        .locked_mask           (locked_mask)
    );

    cbc_cordic u_cordic (
        .clock   (group_clock[GROUP_CORDIC]),
        .reset_n (cordic_reset_n),
        .start   (cordic_start),
        .x_in    (cordic_x),
        .y_in    (cordic_y),
        .angle   (cordic_angle)
    );

    cbc_multiplier u_multiplier (
        .clock     (group_clock[GROUP_MULTIPLIER]),
        .reset_n   (multiplier_reset_n),
        .operand_a (multiplier_a),
        .operand_b (multiplier_b),
        .product   (multiplier_product)
    );

    // gradient search
    cbc_spgd u_spgd (
        .clock                 (group_clock[GROUP_SPGD]),
        .reset_n               (spgd_reset_n),
        .soft_reset            (core_soft_reset),
        .scan_en               (scan_en),
        .position_reset_n      (spgd_position_reset_n),
        .run                   (run),
        .perturb_sign          (perturb_sign),
        .perturb_amplitude     (perturb_amplitude),
        .perturb_active        (perturb_active),
        .setpoint_update       (setpoint_update),
        .setpoint_step         (setpoint_step),
        .metric_valid          (metric_valid),
        .metric                (metric),
        .spgd_enable           (spgd_enable),
        .spgd_gain             (spgd_gain),
        .spgd_shift            (spgd_shift),
        .spgd_amplitude        (spgd_amplitude),
        .spgd_phase_sweeps     (spgd_phase_sweeps),
        .spgd_settle_sweeps    (spgd_settle_sweeps),
        .spgd_samples          (spgd_samples),
        .spgd_iteration        (spgd_iteration),
        .spgd_valid_count      (spgd_valid_count),
        .spgd_shortfall        (spgd_shortfall),
        .host_request          (spgd_host_request),
        .host_write            (host_write),
        .host_address          (host_address),
        .host_write_data       (host_write_data),
        .spgd_host_done        (spgd_host_done),
        .spgd_host_read_data   (spgd_host_read_data),
        .bist_active           (bist_active),
        .grad_bank0_select     (grad_select[0]),
        .grad_bank0_write      (grad_write[0]),
        .grad_bank0_read       (grad_read[0]),
        .grad_bank0_address    (grad_address[0]),
        .grad_bank0_write_data (grad_write_data[0]),
        .grad_bank0_bit_mask   (grad_bit_mask[0]),
        .grad_bank0_read_data  (grad_read_data[0]),
        .grad_bank1_select     (grad_select[1]),
        .grad_bank1_write      (grad_write[1]),
        .grad_bank1_read       (grad_read[1]),
        .grad_bank1_address    (grad_address[1]),
        .grad_bank1_write_data (grad_write_data[1]),
        .grad_bank1_bit_mask   (grad_bit_mask[1]),
        .grad_bank1_read_data  (grad_read_data[1]),
        .grad_bank2_select     (grad_select[2]),
        .grad_bank2_write      (grad_write[2]),
        .grad_bank2_read       (grad_read[2]),
        .grad_bank2_address    (grad_address[2]),
        .grad_bank2_write_data (grad_write_data[2]),
        .grad_bank2_bit_mask   (grad_bit_mask[2]),
        .grad_bank2_read_data  (grad_read_data[2]),
        .grad_bank3_select     (grad_select[3]),
        .grad_bank3_write      (grad_write[3]),
        .grad_bank3_read       (grad_read[3]),
        .grad_bank3_address    (grad_address[3]),
        .grad_bank3_write_data (grad_write_data[3]),
        .grad_bank3_bit_mask   (grad_bit_mask[3]),
        .grad_bank3_read_data  (grad_read_data[3])
    );

    // traces
    cbc_trace u_trace_writer (
        .clock                   (group_clock[GROUP_TRACE]),
        .reset_n                 (trace_reset_n),
        .soft_reset              (core_soft_reset),
        .scan_en                 (scan_en),
        .trace_freeze            (trace_freeze),
        .bist_active             (bist_active),
        .metric_valid            (metric_valid),
        .metric                  (metric),
        .trace_valid             (trace_valid),
        .trace_phase_error       (trace_phase_error),
        .trace_metric_select     (trace_metric_select),
        .trace_metric_write      (trace_metric_write),
        .trace_metric_read       (trace_metric_read),
        .trace_metric_address    (trace_metric_address),
        .trace_metric_write_data (trace_metric_write_data),
        .trace_metric_bit_mask   (trace_metric_bit_mask),
        .trace_phase_select      (trace_phase_select),
        .trace_phase_write       (trace_phase_write),
        .trace_phase_read        (trace_phase_read),
        .trace_phase_address     (trace_phase_address),
        .trace_phase_write_data  (trace_phase_write_data),
        .trace_phase_bit_mask    (trace_phase_bit_mask),
        .trace_metric_pointer    (trace_metric_pointer),
        .trace_phase_pointer     (trace_phase_pointer)
    );

    // memory bist
    cbc_mbist u_mbist (
        .clock                    (group_clock[GROUP_CONTROL]),
        .reset_n                  (mbist_reset_n),
        .scan_en                  (scan_en),
        .bist_start               (bist_start),
        .bist_abort               (bist_abort),
        .run                      (run),
        .bist_active              (bist_active),
        .bist_done                (bist_done),
        .bist_fail                (bist_fail),
        .port_b_select            (port_b_select),
        .bist_clear               (bist_clear),
        .bist_enable              (bist_enable),
        .bist_select              (bist_select),
        .bist_enable_b            (bist_enable_b),
        .bist_select_b            (bist_select_b),
        .bist_write               (bist_write),
        .bist_read                (bist_read),
        .bist_address             (bist_address),
        .bist_data                (bist_data),
        .bist_compare             (bist_compare),
        .bist_expected            (bist_expected),
        .collar_fail              (collar_fail)
    );

    cbc_test_access u_test_access (
        .clock         (group_clock[GROUP_CONTROL]),
        .reset_n       (test_access_reset_n),
        .access_write  (test_write),
        .write_data    (host_write_data),
        .read_data     (test_read_data),
        .run           (run),
        .bist_start    (bist_start),
        .bist_abort    (bist_abort),
        .bist_active   (bist_active),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail),
        .bist_busy     (bist_busy),
        .bist_refused  (bist_refused),
        .bist_finished (bist_finished),
        .bist_failed   (bist_failed)
    );

    // host port
    cbc_spi_slave u_spi (
        .spi_clock              (spi_clock),
        .spi_reset_n            (rst_n),
        .frame_reset_n          (spi_frame_reset_n),
        .select_reset_n         (spi_select_reset_n),
        .spi_mosi               (spi_mosi),
        .spi_miso               (spi_miso),
        .trace_metric_read      (trace_metric_host_read),
        .trace_phase_read       (trace_phase_host_read),
        .trace_read_address     (trace_host_address),
        .trace_metric_read_data (trace_metric_b_read_data),
        .trace_phase_read_data  (trace_phase_b_read_data),
        .clock                  (group_clock[GROUP_CONTROL]),
        .reset_n                (spi_reset_n),
        .host_request           (host_request),
        .host_write             (host_write),
        .host_address           (host_address),
        .host_write_data        (host_write_data),
        .host_read_data         (host_read_data)
    );

    cbc_regs #(
        .CHANNELS (CHANNELS)
    ) u_regs (
        .clock                 (group_clock[GROUP_CONTROL]),
        .reset_n               (regs_reset_n),
        .request               (host_request),
        .request_write         (host_write),
        .request_address       (host_address),
        .request_write_data    (host_write_data),
        .read_data             (host_read_data),
        .engine_host_request   (engine_host_request),
        .engine_host_done      (engine_host_done),
        .engine_host_read_data (engine_host_read_data),
        .spgd_host_request     (spgd_host_request),
        .spgd_host_done        (spgd_host_done),
        .spgd_host_read_data   (spgd_host_read_data),
        .test_write            (test_write),
        .test_read_data        (test_read_data),
        .bist_busy             (bist_busy),
        .bist_refused          (bist_refused),
        .bist_finished         (bist_finished),
        .bist_failed           (bist_failed),
        .run                   (run),
        .profile_select        (profile_select),
        .spgd_enable           (spgd_enable),
        .window_slots          (window_slots),
        .ref_freq              (ref_freq),
        .dpll_kp               (dpll_kp),
        .dpll_ki               (dpll_ki),
        .lock_threshold        (lock_threshold),
        .spgd_gain             (spgd_gain),
        .spgd_amplitude        (spgd_amplitude),
        .spgd_shift            (spgd_shift),
        .spgd_phase_sweeps     (spgd_phase_sweeps),
        .spgd_settle_sweeps    (spgd_settle_sweeps),
        .spgd_samples          (spgd_samples),
        .dac_command           (dac_command),
        .monitor_channel       (monitor_channel),
        .trace_freeze          (trace_freeze),
        .core_soft_reset       (core_soft_reset),
        .dac_soft_reset        (dac_soft_reset),
        .irq                   (irq),
        .locked_mask           (locked_mask),
        .spgd_iteration        (spgd_iteration),
        .spgd_valid_count      (spgd_valid_count),
        .spgd_shortfall        (spgd_shortfall),
        .metric_valid          (metric_valid),
        .metric                (metric),
        .monitor_gather        (|monitor_gather),
        .monitor_load          (|monitor_load),
        .trace_metric_pointer  (trace_metric_pointer),
        .trace_phase_pointer   (trace_phase_pointer),
        .fifo_overflow         (fifo_overflow),
        .dac_ready             (dac_ready)
    );

    // dac path
    cbc_dac_fifo u_dac_fifo (
        .write_clock   (group_clock[GROUP_DAC_FIFO]),
        .write_reset_n (fifo_write_stage_reset_n),
        .fifo_write    (fifo_write),
        .fifo_index    (fifo_index),
        .fifo_data     (fifo_data),
        .dac_command   (dac_command),
        .overflow      (fifo_overflow),
        .dac_ready     (dac_ready),
        .read_clock    (dac_clock),
        .read_reset_n  (dac_reset_n),
        .entry_pop     (entry_pop),
        .entry_valid   (entry_valid),
        .entry_index   (entry_index),
        .entry_command (entry_command),
        .entry_data    (entry_data)
    );

    cbc_dac_lanes u_dac_lanes (
        .clock         (dac_clock),
        .reset_n       (dac_reset_n),
        .entry_valid   (entry_valid),
        .entry_index   (entry_index),
        .entry_command (entry_command),
        .entry_data    (entry_data),
        .entry_pop     (entry_pop),
        .lane_data     (lane_data),
        .dac_sync_n    (lane_sync_n),
        .dac_ldac_n    (lane_ldac_n)
    );

    // Strobes are held high by the reset itself, also with clk_dac stopped. Not in test mode,
    // where rst_n bypasses the synchronizer and would reach the pads combinationally.
    assign dac_sync_n = lane_sync_n || !(dac_reset_n || test_mode);
    assign dac_ldac_n = lane_ldac_n || !(dac_reset_n || test_mode);

    // scan-out buffers: the stitch script connects each input to its chain's last flop
    for (genvar k = 0; k < 8; k++) begin : g_scan_out
        (* keep *)
        sg13g2_buf_2 u_scan_out (
            .A (1'b0),
            .X (scan_out[k])
        );

        assign dac_data[k] = test_mode ? scan_out[k] : lane_data[k];
    end

    // adc
    cbc_adc_rx u_adc_rx (
        .adc_clock    (adc_clock),
        .adc_reset_n  (adc_reset_n),
        .test_mode    (test_mode),
        .adc_sdo      (adc_sdo),
        .adc_cnv      (adc_cnv),
        .adc_cs_n     (adc_cs_n),
        .clock        (group_clock[GROUP_CONTROL]),
        .reset_n      (adc_core_reset_n),
        .metric_valid (metric_valid),
        .metric       (metric)
    );

    assign adc_sck = adc_port_clock;

    // macros and their BIST collars, each collar on its macro's clock
    cbc_mbist_collar #(
        .WIDTH (64)
    ) u_loop_state_collar (
        .clock                (group_clock[GROUP_LOOP_STATE]),
        .reset_n              (loop_state_reset_n),
        .command_clear        (bist_clear),
        .command_enable       (bist_enable[0]),
        .command_select       (bist_select[0]),
        .command_enable_b     (1'b0),
        .command_select_b     (1'b0),
        .command_clock_select (1'b0),
        .command_write        (bist_write),
        .command_read         (bist_read),
        .command_address      (bist_address),
        .command_data         (bist_data),
        .command_compare      (bist_compare),
        .command_expected     (bist_expected),
        .bist_enable          (collar_enable[0]),
        .bist_select          (collar_select[0]),
        .bist_write           (collar_write[0]),
        .bist_read            (collar_read[0]),
        .bist_address         (collar_address[0]),
        .bist_write_data      (collar_write_data[0]),
        .bist_enable_b        (),
        .bist_select_b        (),
        .port_b_select        (),
        .read_data            (loop_state_read_data),
        .read_data_b          (64'd0),
        .fail                 (collar_fail[0])
    );

    cbc_sram_1p64 u_loop_state (
        .clock           (group_clock[GROUP_LOOP_STATE]),
        .reset_n         (loop_state_reset_n),
        .select          (loop_state_select),
        .write           (loop_state_write),
        .read            (loop_state_read),
        .address         (loop_state_address),
        .write_data      (loop_state_write_data),
        .bit_mask        (loop_state_bit_mask),
        .read_data       (loop_state_read_data),
        .bist_enable     (collar_enable[0]),
        .bist_select     (collar_select[0]),
        .bist_write      (collar_write[0]),
        .bist_read       (collar_read[0]),
        .bist_address    (collar_address[0]),
        .bist_write_data (collar_write_data[0])
    );

    cbc_mbist_collar #(
        .WIDTH (64)
    ) u_profile_collar (
        .clock                (group_clock[GROUP_PROFILE]),
        .reset_n              (profile_reset_n),
        .command_clear        (bist_clear),
        .command_enable       (bist_enable[1]),
        .command_select       (bist_select[1]),
        .command_enable_b     (1'b0),
        .command_select_b     (1'b0),
        .command_clock_select (1'b0),
        .command_write        (bist_write),
        .command_read         (bist_read),
        .command_address      (bist_address),
        .command_data         (bist_data),
        .command_compare      (bist_compare),
        .command_expected     (bist_expected),
        .bist_enable          (collar_enable[1]),
        .bist_select          (collar_select[1]),
        .bist_write           (collar_write[1]),
        .bist_read            (collar_read[1]),
        .bist_address         (collar_address[1]),
        .bist_write_data      (collar_write_data[1]),
        .bist_enable_b        (),
        .bist_select_b        (),
        .port_b_select        (),
        .read_data            (profile_read_data),
        .read_data_b          (64'd0),
        .fail                 (collar_fail[1])
    );

    cbc_sram_1p64 u_profile (
        .clock           (group_clock[GROUP_PROFILE]),
        .reset_n         (profile_reset_n),
        .select          (profile_select_macro),
        .write           (profile_write),
        .read            (profile_read),
        .address         (profile_address),
        .write_data      (profile_write_data),
        .bit_mask        (profile_bit_mask),
        .read_data       (profile_read_data),
        .bist_enable     (collar_enable[1]),
        .bist_select     (collar_select[1]),
        .bist_write      (collar_write[1]),
        .bist_read       (collar_read[1]),
        .bist_address    (collar_address[1]),
        .bist_write_data (collar_write_data[1])
    );

    cbc_mbist_collar #(
        .WIDTH (32)
    ) u_grad_bank0_collar (
        .clock                (group_clock[GROUP_GRADIENT_BANK0]),
        .reset_n              (grad_bank_reset_n[0]),
        .command_clear        (bist_clear),
        .command_enable       (bist_enable[2]),
        .command_select       (bist_select[2]),
        .command_enable_b     (1'b0),
        .command_select_b     (1'b0),
        .command_clock_select (1'b0),
        .command_write        (bist_write),
        .command_read         (bist_read),
        .command_address      (bist_address),
        .command_data         (bist_data),
        .command_compare      (bist_compare),
        .command_expected     (bist_expected),
        .bist_enable          (collar_enable[2]),
        .bist_select          (collar_select[2]),
        .bist_write           (collar_write[2]),
        .bist_read            (collar_read[2]),
        .bist_address         (collar_address[2]),
        .bist_write_data      (collar_write_data[2][31:0]),
        .bist_enable_b        (),
        .bist_select_b        (),
        .port_b_select        (),
        .read_data            (grad_read_data[0]),
        .read_data_b          (32'd0),
        .fail                 (collar_fail[2])
    );

    cbc_sram_1p32 u_grad_bank0 (
        .clock           (group_clock[GROUP_GRADIENT_BANK0]),
        .reset_n         (grad_bank_reset_n[0]),
        .select          (grad_select[0]),
        .write           (grad_write[0]),
        .read            (grad_read[0]),
        .address         (grad_address[0]),
        .write_data      (grad_write_data[0]),
        .bit_mask        (grad_bit_mask[0]),
        .read_data       (grad_read_data[0]),
        .bist_enable     (collar_enable[2]),
        .bist_select     (collar_select[2]),
        .bist_write      (collar_write[2]),
        .bist_read       (collar_read[2]),
        .bist_address    (collar_address[2]),
        .bist_write_data (collar_write_data[2][31:0])
    );

    cbc_mbist_collar #(
        .WIDTH (32)
    ) u_grad_bank1_collar (
        .clock                (group_clock[GROUP_GRADIENT_BANK1]),
        .reset_n              (grad_bank_reset_n[1]),
        .command_clear        (bist_clear),
        .command_enable       (bist_enable[3]),
        .command_select       (bist_select[3]),
        .command_enable_b     (1'b0),
        .command_select_b     (1'b0),
        .command_clock_select (1'b0),
        .command_write        (bist_write),
        .command_read         (bist_read),
        .command_address      (bist_address),
        .command_data         (bist_data),
        .command_compare      (bist_compare),
        .command_expected     (bist_expected),
        .bist_enable          (collar_enable[3]),
        .bist_select          (collar_select[3]),
        .bist_write           (collar_write[3]),
        .bist_read            (collar_read[3]),
        .bist_address         (collar_address[3]),
        .bist_write_data      (collar_write_data[3][31:0]),
        .bist_enable_b        (),
        .bist_select_b        (),
        .port_b_select        (),
        .read_data            (grad_read_data[1]),
        .read_data_b          (32'd0),
        .fail                 (collar_fail[3])
    );

    cbc_sram_1p32 u_grad_bank1 (
        .clock           (group_clock[GROUP_GRADIENT_BANK1]),
        .reset_n         (grad_bank_reset_n[1]),
        .select          (grad_select[1]),
        .write           (grad_write[1]),
        .read            (grad_read[1]),
        .address         (grad_address[1]),
        .write_data      (grad_write_data[1]),
        .bit_mask        (grad_bit_mask[1]),
        .read_data       (grad_read_data[1]),
        .bist_enable     (collar_enable[3]),
        .bist_select     (collar_select[3]),
        .bist_write      (collar_write[3]),
        .bist_read       (collar_read[3]),
        .bist_address    (collar_address[3]),
        .bist_write_data (collar_write_data[3][31:0])
    );

    cbc_mbist_collar #(
        .WIDTH (32)
    ) u_grad_bank2_collar (
        .clock                (group_clock[GROUP_GRADIENT_BANK2]),
        .reset_n              (grad_bank_reset_n[2]),
        .command_clear        (bist_clear),
        .command_enable       (bist_enable[4]),
        .command_select       (bist_select[4]),
        .command_enable_b     (1'b0),
        .command_select_b     (1'b0),
        .command_clock_select (1'b0),
        .command_write        (bist_write),
        .command_read         (bist_read),
        .command_address      (bist_address),
        .command_data         (bist_data),
        .command_compare      (bist_compare),
        .command_expected     (bist_expected),
        .bist_enable          (collar_enable[4]),
        .bist_select          (collar_select[4]),
        .bist_write           (collar_write[4]),
        .bist_read            (collar_read[4]),
        .bist_address         (collar_address[4]),
        .bist_write_data      (collar_write_data[4][31:0]),
        .bist_enable_b        (),
        .bist_select_b        (),
        .port_b_select        (),
        .read_data            (grad_read_data[2]),
        .read_data_b          (32'd0),
        .fail                 (collar_fail[4])
    );

    cbc_sram_1p32 u_grad_bank2 (
        .clock           (group_clock[GROUP_GRADIENT_BANK2]),
        .reset_n         (grad_bank_reset_n[2]),
        .select          (grad_select[2]),
        .write           (grad_write[2]),
        .read            (grad_read[2]),
        .address         (grad_address[2]),
        .write_data      (grad_write_data[2]),
        .bit_mask        (grad_bit_mask[2]),
        .read_data       (grad_read_data[2]),
        .bist_enable     (collar_enable[4]),
        .bist_select     (collar_select[4]),
        .bist_write      (collar_write[4]),
        .bist_read       (collar_read[4]),
        .bist_address    (collar_address[4]),
        .bist_write_data (collar_write_data[4][31:0])
    );

    cbc_mbist_collar #(
        .WIDTH (32)
    ) u_grad_bank3_collar (
        .clock                (group_clock[GROUP_GRADIENT_BANK3]),
        .reset_n              (grad_bank_reset_n[3]),
        .command_clear        (bist_clear),
        .command_enable       (bist_enable[5]),
        .command_select       (bist_select[5]),
        .command_enable_b     (1'b0),
        .command_select_b     (1'b0),
        .command_clock_select (1'b0),
        .command_write        (bist_write),
        .command_read         (bist_read),
        .command_address      (bist_address),
        .command_data         (bist_data),
        .command_compare      (bist_compare),
        .command_expected     (bist_expected),
        .bist_enable          (collar_enable[5]),
        .bist_select          (collar_select[5]),
        .bist_write           (collar_write[5]),
        .bist_read            (collar_read[5]),
        .bist_address         (collar_address[5]),
        .bist_write_data      (collar_write_data[5][31:0]),
        .bist_enable_b        (),
        .bist_select_b        (),
        .port_b_select        (),
        .read_data            (grad_read_data[3]),
        .read_data_b          (32'd0),
        .fail                 (collar_fail[5])
    );

    cbc_sram_1p32 u_grad_bank3 (
        .clock           (group_clock[GROUP_GRADIENT_BANK3]),
        .reset_n         (grad_bank_reset_n[3]),
        .select          (grad_select[3]),
        .write           (grad_write[3]),
        .read            (grad_read[3]),
        .address         (grad_address[3]),
        .write_data      (grad_write_data[3]),
        .bit_mask        (grad_bit_mask[3]),
        .read_data       (grad_read_data[3]),
        .bist_enable     (collar_enable[5]),
        .bist_select     (collar_select[5]),
        .bist_write      (collar_write[5]),
        .bist_read       (collar_read[5]),
        .bist_address    (collar_address[5]),
        .bist_write_data (collar_write_data[5][31:0])
    );

    // trace macros: port A written by the trace unit, port B read by the spi front end
    cbc_mbist_collar #(
        .WIDTH    (16),
        .TWO_PORT (1'b1)
    ) u_trace_metric_collar (
        .clock                (group_clock[GROUP_TRACE]),
        .reset_n              (trace_metric_reset_n),
        .command_clear        (bist_clear),
        .command_enable       (bist_enable[6]),
        .command_select       (bist_select[6]),
        .command_enable_b     (bist_enable_b[0]),
        .command_select_b     (bist_select_b[0]),
        .command_clock_select (port_b_select[0]),
        .command_write        (bist_write),
        .command_read         (bist_read),
        .command_address      (bist_address),
        .command_data         (bist_data),
        .command_compare      (bist_compare),
        .command_expected     (bist_expected),
        .bist_enable          (collar_enable[6]),
        .bist_select          (collar_select[6]),
        .bist_write           (collar_write[6]),
        .bist_read            (collar_read[6]),
        .bist_address         (collar_address[6]),
        .bist_write_data      (collar_write_data[6][15:0]),
        .bist_enable_b        (collar_enable_b[0]),
        .bist_select_b        (collar_select_b[0]),
        .port_b_select        (trace_clock_select[0]),
        .read_data            (trace_metric_a_read_data),
        .read_data_b          (trace_metric_b_read_data),
        .fail                 (collar_fail[6])
    );

    cbc_sram_2p16 u_trace_metric (
        .a_clock           (group_clock[GROUP_TRACE]),
        .reset_n           (trace_metric_reset_n),
        .a_select          (trace_metric_select),
        .a_write           (trace_metric_write),
        .a_read            (trace_metric_read),
        .a_address         (trace_metric_address),
        .a_write_data      (trace_metric_write_data),
        .a_bit_mask        (trace_metric_bit_mask),
        .a_read_data       (trace_metric_a_read_data),
        .a_bist_enable     (collar_enable[6]),
        .a_bist_select     (collar_select[6]),
        .a_bist_write      (collar_write[6]),
        .a_bist_read       (collar_read[6]),
        .a_bist_address    (collar_address[6]),
        .a_bist_write_data (collar_write_data[6][15:0]),
        .b_clock           (trace_metric_b_clock),
        .b_select          (trace_metric_host_read),
        .b_write           (1'b0),
        .b_read            (trace_metric_host_read),
        .b_address         (trace_host_address),
        .b_write_data      (16'd0),
        .b_bit_mask        (16'd0),
        .b_read_data       (trace_metric_b_read_data),
        .b_bist_enable     (collar_enable_b[0]),
        .b_bist_select     (collar_select_b[0]),
        .b_bist_write      (collar_write[6]),
        .b_bist_read       (collar_read[6]),
        .b_bist_address    (collar_address[6]),
        .b_bist_write_data (collar_write_data[6][15:0])
    );

    cbc_mbist_collar #(
        .WIDTH    (16),
        .TWO_PORT (1'b1)
    ) u_trace_phase_collar (
        .clock                (group_clock[GROUP_TRACE]),
        .reset_n              (trace_phase_reset_n),
        .command_clear        (bist_clear),
        .command_enable       (bist_enable[7]),
        .command_select       (bist_select[7]),
        .command_enable_b     (bist_enable_b[1]),
        .command_select_b     (bist_select_b[1]),
        .command_clock_select (port_b_select[1]),
        .command_write        (bist_write),
        .command_read         (bist_read),
        .command_address      (bist_address),
        .command_data         (bist_data),
        .command_compare      (bist_compare),
        .command_expected     (bist_expected),
        .bist_enable          (collar_enable[7]),
        .bist_select          (collar_select[7]),
        .bist_write           (collar_write[7]),
        .bist_read            (collar_read[7]),
        .bist_address         (collar_address[7]),
        .bist_write_data      (collar_write_data[7][15:0]),
        .bist_enable_b        (collar_enable_b[1]),
        .bist_select_b        (collar_select_b[1]),
        .port_b_select        (trace_clock_select[1]),
        .read_data            (trace_phase_a_read_data),
        .read_data_b          (trace_phase_b_read_data),
        .fail                 (collar_fail[7])
    );

    cbc_sram_2p16 u_trace_phase (
        .a_clock           (group_clock[GROUP_TRACE]),
        .reset_n           (trace_phase_reset_n),
        .a_select          (trace_phase_select),
        .a_write           (trace_phase_write),
        .a_read            (trace_phase_read),
        .a_address         (trace_phase_address),
        .a_write_data      (trace_phase_write_data),
        .a_bit_mask        (trace_phase_bit_mask),
        .a_read_data       (trace_phase_a_read_data),
        .a_bist_enable     (collar_enable[7]),
        .a_bist_select     (collar_select[7]),
        .a_bist_write      (collar_write[7]),
        .a_bist_read       (collar_read[7]),
        .a_bist_address    (collar_address[7]),
        .a_bist_write_data (collar_write_data[7][15:0]),
        .b_clock           (trace_phase_b_clock),
        .b_select          (trace_phase_host_read),
        .b_write           (1'b0),
        .b_read            (trace_phase_host_read),
        .b_address         (trace_host_address),
        .b_write_data      (16'd0),
        .b_bit_mask        (16'd0),
        .b_read_data       (trace_phase_b_read_data),
        .b_bist_enable     (collar_enable_b[1]),
        .b_bist_select     (collar_select_b[1]),
        .b_bist_write      (collar_write[7]),
        .b_bist_read       (collar_read[7]),
        .b_bist_address    (collar_address[7]),
        .b_bist_write_data (collar_write_data[7][15:0])
    );

endmodule
