# Bad input for the IR maps: the full-lock report with its worst VDD drop raised by half a
# millivolt, which the voltage file must contradict.
s/7\.45 mV at clkbuf_1_1_0_clock_group0_north_west/7.95 mV at clkbuf_1_1_0_clock_group0_north_west/
