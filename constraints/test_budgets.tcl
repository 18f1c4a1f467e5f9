source [file join [file dirname [info script]] electrical.tcl]

# Every timed pad, the scan inputs on beat[7:0] and scan outputs on dac_data[7:0] among
# them, has 10 ns on clk_test. rst_n drives every reset directly in test mode.
set test_outside [list -clock clk_test]
set test_inputs [get_ports {beat[*] rst_n spi_cs_n spi_mosi adc_sdo}]
set test_outputs [all_outputs]
set_input_delay {*}$test_outside -max 10.0 $test_inputs
set_input_delay {*}$test_outside -min 0.0 $test_inputs
set_output_delay {*}$test_outside -max 10.0 $test_outputs
set_output_delay {*}$test_outside -min 0.0 $test_outputs
