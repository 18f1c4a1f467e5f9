Fitted parasitics, leaf clock gates, pin budgets and the floorplan, judged at global route
========================================================================================

Record 015 ended 3.79 ns short of setup, with a clock report of 3.95 ns and 1.04 ns, and with detailed
routing started from a global route that read setup at -2.27 ns. Three causes lay before routing. The
repairs and the clock balance judged nets on an estimate that read the long nets 30% short of their
extraction, the engine's stage gates drove up to 112 registers through three buffer levels, and the
floorplan left the unbuilt north cluster's quarter of the core almost empty. The port budgets counted
from the registers' mean clock arrival, which sign-off's sdc check does not take for pads. This record
covers the changes made for them and the trials that judged them, all on record 015's netlist or
placement and none routed. The routed run with them and the new RTL is record 018.

Port budgets at the pins
------------------------

With every budget counted from the clock at its pin (commit 025b0ed), sign-off's sdc check on record
015's layout passed all 40 items, where it had failed on the budgets. The same run shows what the inputs
now need, because their minimum delay is 0 ns and the clock tree's insertion lies inside each port path.

.. code-block:: text

   fail hold/func/slow_1p08V_125C: -0.85546 ns (at least 0), spi_mosi to u_core.u_spi.is_read$_DFFE_PN0P_/D
   fail hold/shift/slow_1p08V_125C: -3.2561 ns (at least 0), beat[7] to ...u_phasemeter.phase[21]$_DFF_PN0_/SCD
   fail removal/shift/slow_1p08V_125C: -2.9717 ns (at least 0), rst_n to u_core.u_spi.request_toggle$_DFFE_PN0P_/RESET_B

The flow repairs func hold on the SPI inputs, since its constraints carry the same budgets. Shift and
capture hold at the test inputs (``beat``, ``spi_cs_n``, ``spi_mosi``, ``adc_sdo`` and ``rst_n``) is timed
only by sign-off's test modes, and no flow step repairs it yet.

Parasitic estimate
------------------

``scripts/fit_parasitics.py`` fitted per-layer wire figures to record 015's detailed route and the ECO
stage's slow-corner extraction of it, over 12,247 signal and 1,681 clock nets. The flow now reads them
from ``flow/parasitics.tcl`` (the Specification's Parasitic estimate section tables them). The platform's
Metal5 capacitance was less than half the extracted one, and its wire resistance five times too high with
a tenth of the cut resistance. The estimate of record 015's global route against the extraction, per net
at the slow corner:

.. list-table:: Global-route estimate over extraction, record 015's route
   :header-rows: 1
   :widths: 40 30 30

   * - Nets
     - Platform figures
     - Fitted figures
   * - Signal above 0.1 pF, capacitance in total
     - 0.697
     - 1.020
   * - Signal above 0.1 pF, median (10th to 90th percentile)
     - 0.695 (0.514 to 0.935)
     - 0.988 (0.863 to 1.207)
   * - Clock above 0.1 pF, capacitance in total
     - 0.719
     - 1.076
   * - Core-clock latency, estimate less extraction, median
     - -0.137 ns
     - +0.253 ns
   * - Registers within 0.1 ns of the median error
     - 4,979 of 6,292
     - 5,927 of 6,292

The fitted estimate reads the clock late by a nearly common offset, which moves the balance's target with
every register and leaves the skew alone. Short nets read high with either set (median 1.44 and 1.51),
which was not traced further.

Leaf gates and the balance
--------------------------

Trial A took record 015's placement through the clock tree and global route with the fitted figures and
the leaf gates of ``flow/clock_gates.tcl`` (79 functional gates into 383 leaf gates). Its first global
route stopped in the balance, which read the latencies through a helper that the constraints no longer
sourced. The balance now sources it itself, and the second attempt completed.

.. code-block:: text

   clock gates: 79 functional gates into 383 leaf gates of at most 8 registers, 304 clones added
   clock balance: clk_core slow registers 6292 min 0.438 median 2.382 p95 2.720 max 3.336 ns
   clock balance: clk_core slow registers 6292 min 2.968 median 3.203 p95 3.295 max 3.662 ns
   timing repair: round 1, 854 cells added, setup -3.902 ns, hold -4.333 ns, 1126 setup and 46 hold endpoints missing
   timing repair: round 2, 292 cells added, setup -6.364 ns, hold -4.333 ns, 1610 setup and 46 hold endpoints missing

Before the balance the latest register read 3.34 ns and the 95th percentile 2.72 ns, against 3.31 and
2.46 ns on record 015's tree with the platform's figures, which read 0.39 ns lower at the median. After
three passes eleven engine registers under one leaf stood at 3.62 to 3.66 ns, 0.3 ns past the target,
because that branch's chain took more than the 0.2 ns a buffer that the balance counts. A trim now takes
out the topmost delay buffer above such registers where none below falls more than a step short. Run on
trial A's database it took out three buffers and left 2.86 / 3.20 / 3.30 / 3.35 ns (min / median / p95 /
max, estimate). A first version that took out any buffer above a late register took the earliest register
to 2.44 ns.

The timing repair after the balance now sees what sign-off saw on record 015: -3.90 ns after its first
round, led by the shared BIST comparator. Its second round made that -6.36 ns, on a path through a chain
of 30 ``sg13g2_buf_1`` that it had inserted. The second round now sizes only. The hold figure of -4.33 ns
is the ADC clocks' mixed-corner latency that the repair leaves out (``flow/grt_repair.tcl``).

Placement
---------

Trial B placed record 015's netlist with the fitted figures, timing-driven global placement and wires
longer than 1 mm buffered first (17 long wires, 32 buffers). Global placement took 2 min 20 s against
1 min 24 s, and setup read -0.232 ns after the stock repair, against -0.42 ns in record 015 on the
platform's figures. The CI flow of the merged RTL (commit 912d786) then read func setup +0.055 ns at
placement, but shift and capture recovery -2.22 ns: rst_n's test bypass into the new reset stages is a
constant while test_mode is held at 0, so the repair left a ``sg13g2_nand2_1`` driving 30 stages with a
7.9 ns edge. With the electrical repair run once more with test_mode free (trial C, the same placement),
shift setup read +5.95 ns.

Floorplan
---------

The floorplan was redrawn for 24 channels: the four gradient banks in two rows north of the engine shelf
around one gradient channel, and the trace pair alone as the east column. Three trials took record 015's
synthesized netlist through global route with the platform's figures. The second stopped in the balance
on GRT-0183 (heap underflow in 3D maze routing) on a delay-chain net, and reproduced it when run again.
The third set the banks and the loop state two halos apart and completed.

.. list-table:: Global route on record 015's netlist
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Record 015
     - New floorplan
   * - Wire at the first global route (um), overflow
     - 4,161,744, 0
     - 3,796,538, 0
   * - Nets above 0.1 pF on the final database
     - 1,052
     - 682
   * - Setup before repair (ns, endpoints)
     - -4.290, 1,200
     - -2.010, 332
   * - Setup after repair (ns, endpoints)
     - -2.272, 317
     - -2.053, 177
   * - Core clock after the balance, slow, min / median / p95 / max (ns)
     - 2.844 / 3.100 / 3.216 / 3.467
     - 2.499 / 2.795 / 2.863 / 2.932

What failed or went unchecked
-----------------------------

None of these trials was routed, and they ran on record 015's netlist, without the pin registers, reset
stages and piston hold that record 018 carries. The fitted estimate was judged against the route it was
fitted to. Trial A's repair figures include the BIST comparator path that the collars remove. The trim was
run on trial A's database in a session of its own, not inside the global route stage. The new floorplan
and the leaf gates were not tried together before record 018.
