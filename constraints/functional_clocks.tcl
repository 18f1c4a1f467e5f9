# clocks
create_clock -name clk_core -period 7.142 [get_ports clk_core]
create_clock -name clk_dac -period 20.0 [get_ports clk_dac]
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]

# The divider's top bit reaches the adc domain through the test clock multiplexer,
# so the divided clock is defined at that multiplexer's output, not on the register.
set adc_clock_pin [get_pins *u_clocks.u_adc_mux.u_cell/X]
create_generated_clock -name adc_clk -source [get_ports clk_core] -divide_by 8 $adc_clock_pin

# adc_sck carries adc_clk to the converter, and the port's budgets count from it
create_generated_clock -name adc_sck -source $adc_clock_pin -divide_by 1 [get_ports adc_sck]

set_clock_uncertainty -setup 0.2 [get_clocks {clk_core adc_clk adc_sck}]
set_clock_uncertainty -setup 0.6 [get_clocks clk_dac]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [all_clocks]
