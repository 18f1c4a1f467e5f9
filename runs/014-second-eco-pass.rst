A second ECO pass on the first one's extraction
===============================================

Record 013's ECO stage routed clean, but left 196 slew and 44 capacitance misses on its own extraction
and took setup from -4.55 to -5.28 ns. The stage judges the nets that it changes on their Steiner trees,
and the router takes many of them around the SRAMs, so that a buffer sized for a short net ends up
driving 0.68 pF. This record runs the stage a second time on the first pass's result, where every net
it changed is extracted from its route. The RTL is unchanged (frozen at e5f9db2).

.. image:: routed-014.png
   :width: 320
   :alt: routed and filled cbc_chip after the second ECO pass, with its pad ring and eight SRAMs

Change
------

``flow/eco.mk`` runs ``flow/eco.tcl`` twice (commit 6006993). The first pass reads the detailed route
and writes ``5_4_eco_1.odb``. The second reads that database, removes its fill cells, extracts it, and
repairs, reroutes and fills it in the same way, and its ``5_4_eco.odb`` stands in for the route stage's
result. Each pass names its logs, reports and parasitics after itself.

How the run was made
--------------------

The route and the first pass are record 013's clean clone of commit 34f10b8, whose ECO script differs
from the first pass of commit 6006993 only in file names and in removing fill cells where the route has
none. The second pass ran at 8 threads on a copy of the first pass's database, with the script of commit
6006993. Its database was then put in place in the clone, and the finish stage, GDS, seal ring, fill,
sign-off and the project's own checks ran there at commit 6006993. A second clean clone of
commit 6006993, given record 013's detailed route, then ran both passes through ``make`` at 8 threads,
and its ``eco`` lines equal those of record 013's ECO stage and of the second pass above, line for line.

.. code-block:: text

   eco: 31 nets over their limit on the extraction buffered at their driver pin
   eco: 45 cells added, 30 resized, 193 nets routed again
   eco: 0 rerouted nets with guides inside a macro
   eco antenna: repair 1 0 nets over the ratio
   eco: 0 router markers
   eco electrical: after slew 26 pins over, worst 4.17 ns at _73674_/A1 (limit 2.51 ns), and 16 pad pins
   eco slack: after slow setup -4.729 ns, hold -0.185 ns, recovery -1.877 ns

Results
-------

``signoff run signoff/cbc_chip.toml -j 8 --record`` read SIGNOFF OPEN with 23 checks passing, and
``runs/signoff.csv`` holds its figures. drc, lvs, antenna and crossings pass on the filled, sealed GDS.
Routing, slack, clocks, electrical and sdc stay open, with the figures now in ``signoff/pending``. The
second pass took the slew misses at the slow corner from 197 to 27 and the capacitance misses from 41 to
10, and setup from -5.28 to -4.73 ns. Recovery lost 0.1 ns. The worst setup path now runs from the core
soft reset register into the gradient search's bank address. It passes two ``sg13g2_buf_1`` that the
ECO passes added, each driving about 0.2 pF with over a nanosecond of slew, and small NAND and AOI cells
on nets of 0.08 to 0.14 pF.

.. list-table:: Sign-off and own checks, record 013 and this run
   :header-rows: 1

   * - Figure
     - Record 013
     - This run
   * - Setup, func, slow corner (ns), endpoints missing
     - -5.28, 827
     - -4.73, 765
   * - Hold, worst over modes and corners (ns)
     - -0.37
     - -0.35, from ``beat[2]`` in shift and capture mode
   * - Recovery, slow corner (ns)
     - -1.78
     - -1.88
   * - Slew and capacitance misses, core pins, slow corner
     - 197 and 41
     - 27 and 10
   * - Clock slew over 150 ps at the typical corner, pins and worst
     - 24, 0.46 ns
     - 23, 0.46 ns
   * - Clock report, func, slow: insertion / skew (ns)
     - 4.31 / 1.44
     - 4.31 / 1.42
   * - Power, full lock (mW) and static IR drop
     - 93.0, 0.68%
     - 92.9, 0.67%
   * - Cell area (um2) and hold buffers
     - 894,345, 1.43%
     - 895,069, 1.43%

.. code-block:: text

   clock report: func slow clk_core sinks 6292 insertion 4.306 ns (limit 3.5) skew 1.422 ns (limit 0.6) FAIL
   clock report: shift slow clk_test sinks 6766 insertion 4.306 ns (limit 3.5) skew 1.766 ns (limit 0.6) FAIL
   clock report: func fast clk_core sinks 6292 insertion 2.267 ns (limit 3.5) skew 1.067 ns (limit 0.6) FAIL
   hold area: 781 hold buffers, 12777 um2, 1.43% of 892015 um2 of cells (limit 8%)

The scan-shift and BIST variants passed with 19.8 mW and 0.11% and with 94.5 mW and 0.69% of static
drop. On the final netlist the scan check and the scan simulation passed, the simulation's failing case
failed as it should, and the four-state reset simulation passed (1,357 samples of 15 ports, none
unknown). The clock report fails in every mode, and ``make signoff`` ends with an error on it.

What failed or went unchecked
-----------------------------

The design is not signed off. Setup and recovery are still worse than record 011's (-4.33 and -1.04 ns),
although the route before the ECO stage is much better. Both passes size their buffers on Steiner trees,
and ``sg13g2_buf_1`` buffers that they added still lead the worst setup and recovery paths. The repair
at global route judges long nets short of their routed load (record 013), which is not changed. The
second pass was judged on its own result only, not against a third pass or a pass with other margins.
Hold in shift and capture mode is led by the beat inputs into their synchronizers, whose port budgets
follow the tree's mean arrival. The double-width rule on the trunk is still not applied.
