The ECO stage on the new tree's route
====================================

Record 012 moved the tree buffers to their loads and repaired timing after the clock balance, which
improved the routed design before the ECO stage, but the ECO stage then failed on three nets shorted over
an SRAM. This record finds the cause in the ECO stage's incremental global route, takes the flow of
record 012 with that route changed from a clean clone through a sealed GDS and a sign-off run, and traces where setup goes
between global and detailed routing. The RTL is unchanged (frozen at e5f9db2).

.. image:: routed-013.png
   :width: 320
   :alt: routed and filled cbc_chip of this run, with its pad ring and eight SRAMs

The ECO stage's incremental route
---------------------------------

The ECO stage reroutes only the nets that it changed, a few hundred among wires that stay. It used to
set the route stage's layer adjustments (0.35 on Metal2, 0.25 on Metal3 and 0.10 above) before its
incremental global route. Those adjustments hold back room that a whole route needs, and on a finished
route they left the rerouted nets short of capacity, so that the router accepted overflow and sent a few
of them over an SRAM on Metal4, where detailed routing cannot follow. A probe of that incremental route on
record 012's trial route counted 13 guides of 8 rerouted nets lying wholly inside an SRAM, the three
shorted nets among them. More congestion iterations changed nothing. With no adjustment, no guide lay
inside a macro.

The ECO stage now routes with no layer adjustment (commit 34f10b8). It also prints how many of the nets
it rerouted have a guide inside a macro, so that a route like record 012's shows itself before detailed
routing. The flow is otherwise record 012's trial (commit a8df1b0).

Results
-------

A clean clone of commit 34f10b8 ran ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8``. Its global
route, its balance and its repair at global route gave record 012's lines to the last digit, and so did
the ECO stage's extraction of its detailed route. The route stage took 1 hour 48 minutes, most of it in
its two antenna rounds.

.. code-block:: text

   timing repair: round 2, 91 cells added, setup -1.693 ns, hold -4.047 ns, 399 setup and 45 hold endpoints missing
   eco slack: before slow setup -4.545 ns, hold -0.112 ns, recovery -0.297 ns
   eco: 223 cells added, 116 resized, 820 nets routed again
   eco: 0 rerouted nets with guides inside a macro
   eco antenna: repair 2 0 nets over the ratio
   eco: 0 router markers
   eco slack: after slow setup -5.280 ns, hold -0.184 ns, recovery -1.782 ns

The ECO stage routed clean. It took the slew misses from 362 to 196 pins and the capacitance misses from
151 to 44, but it cost 0.7 ns of setup and 1.5 ns of recovery. Its buffers split long nets as their
Steiner trees suggest, and the router then takes the new nets around the SRAMs. The worst setup path now
runs from the SPI's write register into the profile SRAM's data input through an ``sg13g2_buf_1`` that
the stage added, which drives 0.68 pF. The worst recovery path runs down the datapath reset's tree of
small buffers, through one that the stage added with 0.23 pF. A trial that kept ``sg13g2_buf_1``
and ``sg13g2_buf_2`` from the ECO stage's repair routed clean as well, but read -5.93 ns of setup and
-2.97 ns of recovery after it, and is not kept.

Global route and the detailed route
-----------------------------------

Setup at the slow corner read -1.69 ns after the repair at global route and -4.55 ns on the ECO stage's
extraction of the detailed route. The worst path of the routed design runs from a loop-state read
register into the BIST comparator, where an ``sg13g2_inv_1`` and an ``sg13g2_o21ai_1`` each drive about
0.35 pF and reach 1.9 and 4.8 ns of slew. A comparison of every signal net between the global-route
parasitics that the repair read and the ECO stage's extraction shows two causes. The global-route file
that the repair reads back is the same at both corners, while the extraction is scaled by 1.12 at the
slow corner as sign-off scales it. Over all 42,950 signal nets the extraction is 8.5% higher, but on the
881 nets above 0.1 pF at global route it is 38% higher, since long nets also took longer paths in
detailed routing. The three nets of the worst path read 0.269, 0.215 and 0.041 pF at global route and
0.367, 0.318 and 0.102 pF after extraction. The repair at global route, ``repair_design`` with 10% margins
among it, therefore judged these nets a quarter to a half short of their routed load.

A trial of the global-route stage from this run's clock tree scaled the file as the extraction is scaled.
Its repair then read -1.96 ns after two rounds, against -1.69 ns unscaled, so the corner scale accounts for
about 0.3 ns of the 2.9 ns. The rest lies on long nets driven by small cells, whose delay grows faster
than their load.

.. code-block:: text

   timing repair: round 1, 711 cells added, setup -2.087 ns, hold -4.047 ns, 339 setup and 59 hold endpoints missing
   timing repair: round 2, 104 cells added, setup -1.963 ns, hold -4.047 ns, 466 setup and 45 hold endpoints missing

Sign-off and own checks
-----------------------

``signoff run signoff/cbc_chip.toml -j 8`` in the clean clone ended in SIGNOFF FAIL with 23 checks
passing. Its one failure was the record check, since setup, hold and power moved from record 011's
figures. ``make signoff`` stops there, so the power and IR variants and the project's own checks then
ran in the clone by the Makefile's own commands. Sign-off was repeated with ``--record`` and read SIGNOFF
OPEN with the same 23 checks passing, and ``runs/signoff.csv`` holds its figures. drc, lvs, antenna and
crossings pass on the filled, sealed GDS. Routing, slack, clocks, electrical and sdc stay
open, with the figures now in ``signoff/pending``.

.. list-table:: Sign-off and own checks, record 011 and this run
   :header-rows: 1

   * - Figure
     - Record 011
     - This run
   * - Setup, func, slow corner (ns), endpoints missing
     - -4.33
     - -5.28, 827
   * - Hold, worst over modes and corners (ns)
     - -0.78, into the trace SRAM's ``A_MEN``
     - -0.37, from ``beat[2]`` in shift and capture mode
   * - Hold, func, slow and fast corner (ns)
     - -0.78 and -0.63
     - -0.18 and -0.16
   * - Recovery, slow corner (ns)
     - -1.04
     - -1.78
   * - Slew and capacitance misses, core pins, slow corner
     - 142 and 94
     - 197 and 41
   * - Clock slew over 150 ps at the typical corner, pins and worst
     - 341, 0.77 ns
     - 24, 0.46 ns
   * - Clock report, func, slow: insertion / skew (ns)
     - 4.35 / 1.57
     - 4.31 / 1.44
   * - Clock report, func, fast: insertion / skew (ns)
     - 2.38 / 1.22
     - 2.27 / 1.07
   * - Power, full lock (mW) and static IR drop
     - 95.1, 0.78%
     - 93.0, 0.68%
   * - Cell area (um2) and hold buffers
     - 890,090, 0.61%
     - 894,345, 1.43%

.. code-block:: text

   clock report: func slow clk_core sinks 6292 insertion 4.314 ns (limit 3.5) skew 1.435 ns (limit 0.6) FAIL
   clock report: shift slow clk_test sinks 6766 insertion 4.314 ns (limit 3.5) skew 1.776 ns (limit 0.6) FAIL
   clock report: func fast clk_core sinks 6292 insertion 2.270 ns (limit 3.5) skew 1.072 ns (limit 0.6) FAIL
   hold area: 781 hold buffers, 12777 um2, 1.43% of 891351 um2 of cells (limit 8%)

The scan-shift and BIST variants (``--only power,ir``) passed with 19.8 mW and 0.11% and with 94.5 mW
and 0.69% of static drop. On the final netlist the scan check and the scan simulation passed, the
simulation's failing case failed as it should, and the four-state reset simulation passed (1,357 samples
of 15 ports, none unknown). The clock report fails in every mode as before, and ``make signoff`` ends with
an error on it. The hold buffers rose from 334 in record 011 to 781 with the repair at global route, which record 011's flow did not have.

What failed or went unchecked
-----------------------------

Setup and recovery are worse than record 011's, although the route before the ECO stage was much better
(-4.55 against -6.79 ns of setup). Hold, the clock slew and the capacitance misses improved. The ECO
stage's repair is judged on Steiner trees for the nets it changes, and the route of those nets around the
SRAMs undoes part of it. The repair at global route sees long nets short of their routed load. Neither is
changed in this run, and the global-route trial above was not taken to detailed routing. Hold in shift
and capture mode is now led by the beat inputs into their synchronizers, whose port budgets follow the
tree's mean arrival. The double-width rule on the trunk is still not applied.
