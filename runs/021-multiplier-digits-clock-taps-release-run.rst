Multiplier digits, test-clock taps and far clock sinks: the release run
=======================================================================

This record holds the release run of commit 5f04a32 and the trials that shaped it. The release run is a
clean clone of that commit built with ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8`` and then ``make
handoff`` at the same counts, in one pass. Against record 019 it changes the multiplier's first stage, the
taps of the clock multiplexers' test inputs, the leaves that straddle a macro, the hold margin of the beat
inputs, the Metal3 fill, the global-route repair, the scan stitch and the scan check.

Multiplier
----------

Record 019's 25 setup misses all ran from the multiplier's operand registers into its partial sums. Read on
record 019's database at the slow corner, the worst path reaches the first Booth row cell at 2.62 ns, 2.07 ns
of it in the digit decode and its fanout buffers:

.. code-block:: text

   0.56  0.56 v u_core.u_multiplier.multiplier[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
   0.42  0.98 ^ _65353_/Y (sg13g2_nor2_2)
   0.38  1.36 v _65358_/Y (sg13g2_nand2_2)
   0.20  1.56 ^ _65359_/Y (sg13g2_o21ai_1)
   0.23  1.78 ^ rebuffer18045/X (sg13g2_buf_8)
   0.43  2.22 ^ rebuffer18044/X (sg13g2_buf_2)
   0.41  2.62 ^ place14097/X (sg13g2_buf_2)
   0.17  2.80 v _65784_/Y (sg13g2_a22oi_1)
   ...
  -1.15  slack (VIOLATED)

The three cells after the register decode a Booth digit, and the buffers spread its select over the 20 bits
of its row. The worst path from the first operand reaches its row cell at 1.91 ns through a
``sg13g2_sdfrbpq_1`` driving 0.17 pF and a ``sg13g2_buf_1``, and misses by 0.42 ns. The product stage had
0.80 ns to spare and the operands' own paths 0.87 ns. Commit 72a4b3b therefore decodes the nine digits
ahead of the register, where the operand paths have the room, and holds the first operand and the digits
twice, each copy serving half of the rows or row bits. The product still leaves two edges after the
operands enter, so the loop's cycle table is unchanged. Synthesis merges equal registers whatever their
attributes, so each second copy stores the inverted value. ``make multiplier`` compares 20,000 products
with the signed product, and ``make multiplier-fault`` fails on a copy that has lost the -2 digit.

On the first trial from the new netlist no partial sum or carry missed at global route. The placer, however,
put 57 of the multiplier's 190 flops south of the profile SRAM, where record 019 had none, and the product
stage's adder then spans about 400 um.

Far clock sinks and the balance
-------------------------------

Record 019's clock slew miss sat on two leaves whose registers straddle the profile SRAM. The tree builder's
leaf buffer was legalized on the SRAM's north side and drove two ``ref_freq`` flops 380 um south on 0.29 pF
of wire. The first trial gave each group of registers more than 200 um from its leaf buffer a
``sg13g2_buf_4`` below that buffer (36 groups). Those registers then became the latest sinks, and the
balance lifted the core clock's target from 3.145 to 3.338 ns. The release run puts them on a clone of their
leaf buffer, driven from the leaf buffer's own input net, so that they keep their depth:

.. code-block:: text

   clock tree: 36 far register groups on a clone of their leaf buffer
   clock balance: clk_core slow target 3.145 ns from 7434 registers, 268 chains of 363 buffers

Test-clock taps
---------------

Record 019 hung the multiplexers' test inputs on the group root nets, and on its database at the slow corner
in shift mode the ADC receiver's registers reached the test clock at 2.10 to 3.19 ns, trace port B's at
2.11 to 2.93 ns, the DAC side's from 2.11 ns, and the SPI registers at a mean of 3.02 ns, against a mean of
2.77 ns over all port registers. The release run moves the ADC, DAC and two trace port B multiplexers to
their group's nearest quadrant buffer after the tree is built, and leaves the SPI multiplexer on the root.

Global-route repair
-------------------

With these changes the first round of setup repair after the balance read -2.40 ns on 869 endpoints before
it started, against -2.37 ns on 274 in record 019, and strung its rebuffer cells in series, 43 on the
engine's ``piston_error`` path and 39 on the multiplier's product path:

.. code-block:: text

   0.204  5.294 ^ rebuffer19972/X (sg13g2_buf_2)
   0.120  5.414 ^ rebuffer19971/X (sg13g2_buf_1)
   ...
   0.101 10.657 ^ rebuffer19930/X (sg13g2_buf_1)
  -1.764  slack (VIOLATED)

Routed incrementally, that round left -5.08 ns. Taking the chains out with ``remove_buffers`` inside the
round stopped the incremental route on GRT-0013 (a new net not yet in the router's structures), and taking
them out at the start of the second round ended the stage with a crash (signal 11). The release run's first
round therefore sizes, swaps pins, clones gates and splits loads but inserts no buffer, and left -1.70 ns on
593 endpoints, and the second round -1.73 ns on 429:

.. code-block:: text

   timing repair: round 1, 569 cells added, setup -1.699 ns, hold -2.568 ns, 593 setup and 9 hold endpoints missing
   timing repair: round 2, 1 cells added, setup -1.726 ns, hold -2.568 ns, 429 setup and 9 hold endpoints missing

Of the 415 endpoints that the global-route estimate read short at the end, 263 are DAC FIFO entries, whose
write-enable decode drives its rows through ``sg13g2_nand4_1`` and ``sg13g2_nand3_1`` cells into 0.12 to
0.14 pF (-0.88 ns), 12 are the multiplier's product, and the worst is the loop-state read data into the
register file's read register, through a ``sg13g2_o21ai_1`` driving 0.29 pF (3.3 ns) and a
``sg13g2_a21oi_2`` driving 0.11 pF (2.0 ns), at -1.73 ns. The gate before detailed routing (-0.10 ns) was not met, and the run went on to detailed routing
and the ECO stage, which repairs the electrical limits and sizes for setup on the extraction.

.. image:: routed-021.png
   :width: 320
   :alt: routed cbc_chip of record 021's release run

ECO stage
---------

Extracted before the ECO stage, the worst check was the functional bound from ``rst_n``. The test-input
hold repair before detailed routing had put eleven delay cells at the ``rst_n`` pad, four more than record
019, because the ADC synchronizer's test clock now arrives later, and the bound of one core cycle into the
SPI front end read -4.27 ns. The third pass's sizing took it to +0.23 ns on its own estimate, and its hold
repair and route to -1.26 ns again. The ECO stage's sizing turned three of the delay cells into buffers.

.. code-block:: text

   eco slack: before slow setup -4.272 ns, hold 0.145 ns, recovery -4.272 ns, removal 0.145 ns
   eco slack: setup slow setup -1.113 ns, hold -0.098 ns, recovery 0.225 ns, removal -0.017 ns
   eco slack: after slow setup -1.257 ns, hold -0.002 ns, recovery -1.257 ns, removal -0.002 ns
   eco electrical: after fanout 2 pins over, worst 9 loads at clkbuf_0_u_core.trace_metric_b_clock_regs/X (limit 8 loads)

Commit af8ed4f, on branch ``closure-next``, holds the pad chain within the functional bound and puts delay
cells on single reset branches instead. Read on this run's global-route database it stops the pad chain at one cell, adds 162
cells on branches, keeps the bound at 1.20 ns or more by the placement estimate, and leaves removal at
-0.64 ns on the ADC synchronizer's two flops, where the bound holds the branch back. Its routed trial is
given under Trials after the run.

Sign-off
--------

.. code-block:: text

   fail recovery/func/slow_1p08V_125C: -1.2574 ns (at least 0), rst_n to u_core.u_spi.shift_register[44]$_DFFE_PN0P_/RESET_B; 141 of 6647 endpoints miss
   fail setup/func/slow_1p08V_125C: -1.116 ns (at least 0), u_core.u_multiplier.partial_sum[1]$_DFF_PN0_/Q to u_core.u_multiplier.product[34]$_DFF_PN0_/D; 10 of 17134 endpoints miss
   fail removal/func/slow_1p08V_125C: -0.001984 ns (at least 0), spi_cs_n to u_core.u_spi.shift_register[16]$_DFFE_PN0P_/RESET_B; 1 of 6557 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.10899 ns (at least 0), beat[8] to ...u_phasemeter.u_beat_sync.stage_0$_DFF_PN0_/D; 15 of 17093 endpoints miss
   fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_u_core.trace_metric_b_clock_regs/X 9 (at most 8)
   fail pending/*: nothing fails under the pending row cbc_chip:clocks:*: remove the row
   fail pending/rule/M3Fil.h: nothing fails under the pending row cbc_chip:drc:rule/M3Fil.h: remove the row
   SIGNOFF FAIL cbc_chip-workload (not signed off): 23 passed; failed: drc, clocks, electrical; open: routing, slack

The clocks check passes in every mode: no clock pin is over the slew limit, and the test clock's port skew
is within 0.75 ns. The Metal3 fill passes the density deck in every window. No partial sum or carry of the
multiplier misses. The setup misses are the product's adder, 34 cell levels on nets of up to 90 fF, and
the recovery misses the ``rst_n`` chain. The fanout misses are two parents of far-register clones, whose
leaf buffer was one of eight loads before the clone, and commit cee588e on branch ``closure-next`` leaves
such groups alone. The test
inputs' hold misses by 0.11 ns where the repair's estimate read +0.11 ns. The stale rows for the clocks
and the Metal3 density are removed from ``signoff/pending``.

The project's checks: the scan chain check passes (groups within 0.41%, chains of a group within 0.10%, 9
domain lockup latches feeding only scan data inputs enabled by ``scan_en``), and so do the scan
simulation, the hold area (3.18%), the signal layers and the final four-state reset simulation. The clock
report passes in func mode and fails on the test clock and in mbist at the slow corner. Sign-off's gatesim
passes every run on both netlists from seeds 1 to 3 and all ones. The workload run was repeated on each
netlist by the command line beside its log with ``+verilator+seed+4`` and ``+verilator+seed+5`` in place
of the third seed, and all four runs print ``BENCH PASS``.

Figures
-------

.. list-table:: Global route and extraction, slow corner
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Record 019
     - Record 021
   * - Core clock's balance target (ns)
     - 3.103
     - 3.145
   * - Setup before the global-route repair (ns), endpoints
     - -2.368, 274
     - -2.403, 869
   * - Setup after the global-route repair (ns), endpoints
     - -1.105, 52
     - -1.726, 429
   * - Extracted before the ECO stage, worst of ``clk_core`` (ns)
     - -1.133
     - -1.927
   * - After the ECO stage, setup and recovery (ns), endpoints
     - -1.251, 25
     - -1.257, 151

.. list-table:: Sign-off and the project's checks
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Record 019
     - Record 021
   * - Setup, func, slow (endpoints)
     - -1.25 ns (25), multiplier's partial sums
     - -1.12 ns (10), multiplier's product
   * - Recovery and removal
     - met
     - recovery -1.26 ns (141, ``rst_n``), removal -0.002 ns (1)
   * - Hold at the test inputs, shift and capture, fast
     - -0.23 ns (16)
     - -0.11 ns (15)
   * - Clock slew and port skew on ``clk_test``
     - 0.259 ns typ on 5 pins, 0.77 ns
     - pass, pass
   * - Fanout
     - pass
     - 2 pins at 9
   * - Metal3 density
     - 23.4% in two windows
     - passes
   * - Clock report, func, slow (insertion and skew)
     - 3.12 and 0.56 ns
     - 2.99 and 0.45 ns
   * - Clock report, shift and capture, slow
     - 3.21 and 1.40 ns
     - 3.53 and 1.26 ns
   * - Clock report, mbist, slow
     - 3.12 and 1.31 ns
     - 3.12 and 0.86 ns
   * - Scan check
     - fails (476 clone hops)
     - passes
   * - Hold buffers, share of the cell area
     - 3.40%
     - 3.18%
   * - Power and worst drop, full lock, shift, BIST
     - 106.5 mW 0.70%, 21.1 mW 0.11%, 108.5 mW 0.72%
     - 108.4 mW 0.71%, 21.3 mW 0.11%, 110.3 mW 0.73%
   * - Placed utilization
     - 55.5%
     - 55.6%

Trials after the run
--------------------

Three trials ran from this run's databases on branch ``closure-next`` and were not signed off in full.

Commit af8ed4f's test-input hold repair was routed from this run's global route through the ECO stage, metal
fill and ``signoff run --only slack,clocks,electrical``. Recovery from ``rst_n`` passes in every mode, and the
rest moves little:

.. code-block:: text

   eco slack: after slow setup -1.073 ns, hold 0.180 ns, recovery 0.878 ns, removal 0.718 ns
   fail setup/func/slow_1p08V_125C: -1.0729 ns (at least 0), ...partial_sum[1]$_DFF_PN0_/Q to ...product[34]$_DFF_PN0_/D; 14 of 17135 endpoints miss
   fail removal/shift/fast_1p32V_m40C: -0.25564 ns (at least 0), rst_n to u_core.u_spi.request_data[38]$_DFFE_PN0P_/RESET_B; 2 of 6647 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.1043 ns (at least 0), beat[8] to ...u_beat_sync.stage_0$_DFF_PN0_/D; 12 of 17093 endpoints miss

The fanout misses stay, since that trial kept this run's tree. Commit bc8c55e sums the product with a
parallel prefix of carries, six levels for 36 bits. From a new synthesis with commit cee588e's tree it read
-1.56 ns at global route on 102 endpoints, the worst a product bit behind 22 rebuffer cells in series from
the repair after the tree. With that repair also kept from buffering (commit c014ca4) it read -1.72 ns on
101 endpoints, again on the product (``product[32]``). The placer put 43 of the multiplier's 190 flops south
of the profile SRAM, so the product's wires, not its logic depth, set the path. The multiplier needs its
cells kept together, or one more register stage.

Not run or not checked
----------------------

The versions of ``flow/route_pre.tcl`` and ``flow/cts_post.tcl`` after this run (commits af8ed4f and
cee588e) were judged only by the trials above, and no trial ran the full sign-off. They stand on branch
``closure-next``, and the release line keeps the run's versions. The multiplier's product
stage and the ``rst_n`` chain are the next causes to close. The integration notes take the pin timing, the
clock insertion range and the scan chains from this run's ``build/handoff/timing`` files, its clock report,
its scan check and its scan simulation. The ADC port's windows are referred to ``adc_sck`` at its pin by the
latency of that clock in a timing report of the same database (7.10 ns at the slow corner, 3.01 ns at the
fast one), which the hand-off files do not give.
