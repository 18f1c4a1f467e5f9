include = "signoff/cbc_chip.limits.toml"
design = "design.json"
name = "cbc_chip-$workload"
# Every tool's time-out is tripled for a chip of this size.
patience = 3

# The power and IR workload is a variant: full lock with the gradient search (workload in func
# mode), scan shift with random fill (-D workload=shift -D power_mode=shift, on the 40 MHz test
# clock) and memory BIST (-D workload=mbist -D power_mode=mbist).
[vars]
workload = "workload"
power_mode = "func"

[power]
workload = "test=$workload"
mode = "$power_mode"

[files]
synth = "build/flow/results/ihp-sg13g2/cbc_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/cbc_chip/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/cbc_chip/base/6_final_filled.gds"

# The kit's extra rules are left out, as a release of over 10,000 cells leaves them out. On this
# die they took over an hour a tile.
[decks]
extra_rules = false

# corners, with the pad ring's Liberty
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# kit macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# The board load of 5 pF is above the 16 mA output pad's Liberty limit of 2.1 pF at the slow
# corner, but inside its delay tables, which reach 15 pF.
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_dac_data_*/pad", "u_pad_dac_sync_n/pad",
        "u_pad_dac_ldac_n/pad", "u_pad_adc_sck/pad", "u_pad_adc_cnv/pad", "u_pad_adc_cs_n/pad"]
reason = "5 pF board load, above the pad's 2.1 pF Liberty limit and within its delay tables"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["beat"]
reason = "beat notes from the off-chip comparators, asynchronous to every clock"

[[crossing]]
scheme = "static"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "mbist"]
reason = "the SPI front end is reset by rst_n directly, and the host runs no SCK edge until a frame starts after the release"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously at one synchronizer per domain, whose output the core domain's reset stages take again on each unit's clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the synchronizers and the reset stages are bypassed and rst_n drives every reset directly"

# The binary pointers' top bits equal the Gray codes' and synthesis shares those flops.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_dac_fifo.read_gray", "u_core.u_dac_fifo.read_pointer[2]", "u_core.u_dac_fifo.write_gray",
        "u_core.u_dac_fifo.write_pointer[2]", "u_core.u_spi.request_toggle"]
reason = "DAC FIFO Gray pointers, and the toggle that marks a completed SPI word"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regs.core_soft_reset", "u_core.u_regs.dac_soft_reset"]
to = ["u_core.u_resets.u_dac_sync.*"]
reason = "each soft reset clears the dac domain's release synchronizer asynchronously, and the synchronizer releases the FIFO's read side and the DAC lanes together on clk_dac"

[[crossing]]
scheme = "reset"
from = ["u_core.u_dac_fifo.read_ready"]
to = ["u_core.u_dac_fifo.u_ready_sync.*"]
reason = "the FIFO's read-side ready flag, low while the dac domain is in reset, reaches the write side only through its two-flop ready synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_dac_fifo.storage_data", "u_core.u_dac_fifo.storage_command", "u_core.u_dac_fifo.storage_index"]
reason = "FIFO entries, read only after their write pointer has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.request_data", "u_core.u_spi.request_write", "u_core.u_spi.request_address"]
reason = "the completed SPI word, held from its toggle until the next complete word"

[[crossing]]
scheme = "other"
from = ["u_core.u_regs.read_data"]
to = ["u_core.u_spi.shift_register"]
reason = "read data is held from the owner's reply, within 24 core cycles, until the dummy byte of the frame has passed"

[[crossing]]
scheme = "static"
from = ["u_core.u_trace_metric.b_read_data", "u_core.u_trace_phase.b_read_data"]
to = ["u_core.u_spi.shift_register"]
modes = ["mbist"]
reason = "port B's read data reach the SPI front end on the core clock only under memory test, when the host reads no trace"

[[crossing]]
scheme = "static"
from = ["u_core.u_trace_metric_collar.bist_write", "u_core.u_trace_metric_collar.bist_read",
        "u_core.u_trace_metric_collar.bist_address", "u_core.u_trace_metric_collar.data",
        "u_core.u_trace_metric_collar.bist_select_b",
        "u_core.u_trace_phase_collar.bist_write", "u_core.u_trace_phase_collar.bist_read",
        "u_core.u_trace_phase_collar.bist_address", "u_core.u_trace_phase_collar.data",
        "u_core.u_trace_phase_collar.bist_select_b"]
to = ["u_core.u_trace_metric.b_pin_bist_select", "u_core.u_trace_metric.b_pin_bist_write",
      "u_core.u_trace_metric.b_pin_bist_read", "u_core.u_trace_metric.b_pin_bist_address",
      "u_core.u_trace_metric.b_pin_bist_write_data",
      "u_core.u_trace_phase.b_pin_bist_select", "u_core.u_trace_phase.b_pin_bist_write",
      "u_core.u_trace_phase.b_pin_bist_read", "u_core.u_trace_phase.b_pin_bist_address",
      "u_core.u_trace_phase.b_pin_bist_write_data"]
modes = ["func"]
reason = "BIST is idle outside memory test, so the collars' port B commands hold still while port B's pin registers run on the SPI clock"

[[crossing]]
scheme = "static"
from = ["u_core.u_trace_metric.b_read_data", "u_core.u_trace_phase.b_read_data"]
to = ["u_core.u_trace_metric_collar.fail", "u_core.u_trace_phase_collar.fail"]
modes = ["func"]
reason = "the collars compare port B only under memory test, when it runs on the core clock"

[[crossing]]
scheme = "static"
from = ["u_core.u_spi.trace_pending", "u_core.u_spi.frame_address"]
to = ["u_core.u_trace_metric.b_pin_select", "u_core.u_trace_metric.b_pin_read", "u_core.u_trace_metric.b_pin_address",
      "u_core.u_trace_phase.b_pin_select", "u_core.u_trace_phase.b_pin_read", "u_core.u_trace_phase.b_pin_address"]
modes = ["mbist"]
reason = "the host reads no trace during memory test, so the SPI side of port B holds still while its pin registers run on the core clock"

# scan, swapped in by the flow and stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops are swapped in at the floorplan and their chains stitched after placement"

# lockup latches where a chain crosses from one clock branch to the next
[[allow]]
what = "latch"
names = ["*scan_lockup*"]
reason = "sg13g2_dllrq_1 lockup latches between shift-group clock branches"
