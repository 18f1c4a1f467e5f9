source [file join [file dirname [info script]] electrical.tcl]

# Every pad budget counts from the clock at its pin, as the specification times the pads. Input
# hold at the pins is then met with delay on the input paths, which the repairs add.

# spi, mode 0 on spi_sck
set spi_outside [list -clock spi_sck]
set_input_delay {*}$spi_outside -max 20.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay {*}$spi_outside -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay {*}$spi_outside -max 20.0 [get_ports spi_miso]
set_output_delay {*}$spi_outside -min 0.0 [get_ports spi_miso]

# dac lanes, system-synchronous on clk_dac
set dac_outside [list -clock clk_dac]
set dac_ports [get_ports {dac_data[*] dac_sync_n dac_ldac_n}]
set_output_delay {*}$dac_outside -max 8.0 $dac_ports
set_output_delay {*}$dac_outside -min 0.0 $dac_ports

# adc port, on the forwarded clock
set_input_delay -clock adc_sck -max 23.0 [get_ports adc_sdo]
set_input_delay -clock adc_sck -min 0.0 [get_ports adc_sdo]
set_output_delay -clock adc_sck -max 23.0 [get_ports {adc_cnv adc_cs_n}]
set_output_delay -clock adc_sck -min 0.0 [get_ports {adc_cnv adc_cs_n}]

# The beat notes are asynchronous and enter through two-flop synchronizers. The bound
# keeps each pad-to-synchronizer delay, and so the spread between channels, inside one core cycle,
# which the synchronizer's own sampling already adds. A bound of 5 ns left no room between it and
# the delay that the test-mode hold at these inputs asks for, about 3.4 ns of test-clock insertion
# at the slow corner, once both were given margin (record 023).
set_max_delay 7.142 -ignore_clock_latency -from [get_ports {beat[*]}]
# no hold check on the asynchronous beat inputs
set_false_path -hold -from [get_ports {beat[*]}]

# rst_n is asserted asynchronously and released through one synchronizer per domain. The bound
# keeps its arrival at every reset pin inside one core cycle.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_n]
# no removal check on the asynchronous reset
set_false_path -hold -from [get_ports rst_n]

# irq is a level that the host samples at its own pace. The bound keeps the pad's 5 pF edge
# within two core cycles of the status register.
set_max_delay 14.0 -ignore_clock_latency -to [get_ports irq]
# no hold check on the interrupt level
set_false_path -hold -to [get_ports irq]

# The core and dac domains meet only in the FIFO, whose Gray pointers cross through two-flop
# synchronizers and whose entries are read only after their pointer. One core cycle bounds
# the pointer and entry paths in each direction.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dac]
# read pointer back into the core, bounded alike
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_dac] -to [get_clocks clk_core]
# no hold check on the FIFO crossing, whose receiving flops are synchronizers or held data
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dac]
# no hold check on the read pointer either
set_false_path -hold -from [get_clocks clk_dac] -to [get_clocks clk_core]

# SPI words cross into the core as held data behind a synchronized toggle, and read data
# crosses back held until the dummy byte ends. One core cycle bounds both directions.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk_core]
# read data back into the SPI domain, bounded alike
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sck]
# no hold check on the SPI words, which are held data
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk_core]
# no hold check on the held read data
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sck]

# A lockup latch between two clock domains feeds only the scan data input of the next chain's flop,
# which passes data only while scan_en is high, in test mode, where both domains run on the group 3
# clock at the 25 ns test period. Outside test mode the timer still checks that input against the
# unrelated functional clocks (-3.34 ns from an adc_clk latch into an SPI register at placement), so
# the hop is bounded by the test period instead. The scan check of the final netlist shows that
# each such latch feeds only scan data inputs whose scan enable is the scan_en pad, which func
# and mbist mode hold low, so no flop takes the latch's output there and its hold is no check.
set domain_lockups [get_pins -quiet scan_lockup_domain_*/Q]
if {[llength $domain_lockups]} {
  set_max_delay 25.0 -ignore_clock_latency -through $domain_lockups
  # no hold check between the unrelated clocks on that hop
  set_false_path -hold -through $domain_lockups
}
