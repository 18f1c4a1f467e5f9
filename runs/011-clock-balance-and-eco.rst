Clock balance and the electrical ECO
====================================

Record 010 routed the chip without a marker, but its clock tree spread the registers' clock edges over
4.7 ns at the slow corner, and setup, hold, the port budgets and the clock report all failed on that
spread. This record changes the tree and adds a repair stage on the routed database. The RTL is unchanged
(frozen at e5f9db2), and synthesis and placement are record 010's, reused from its work folder. The run
is commit e7841a8, from the clock tree on at 12 threads, through fill, seal ring and density fill.

Where the spread came from
--------------------------

Record 010's routed design with sign-off's parasitics showed three causes. The tree builder treats clock
gates and SRAM clock pins as sinks of a separate tree below each shift-group gate, and clustered them
across the whole core, so its leaves drove gates a millimetre apart through 0.3 pF of wire. The engine's
stage gates sat four to five buffer levels below their group gate although they stand 200 um from it,
which put the engine's registers at 4.0 to 5.4 ns. Branches behind other gates, the stagger counter on the
trunk and the SRAM clock pins arrived up to 4 ns earlier. The estimate at the clock tree stage was no
guide, since the engine's branches read 0.6 to 0.9 ns earlier there than after global route.

Changes
-------

The tree builder now clusters gates and SRAMs within 100 um and spaces its buffers 200 um apart
(``CTS_ARGS`` in ``flow/config.mk``). Trials of 100, 200, 300 and 500 um at global route put the latest
register at 5.15, 4.48, 4.67 and 5.28 ns. After global route, ``flow/grt_post.tcl`` reads the latency of
every register and SRAM clock pin from global-route parasitics (``flow/clock_balance.tcl``). Functional
gates whose registers lie more than 0.3 ns above the 95th percentile, and that hang three levels or more
below their group gate, are driven from the group tree's root buffer through one ``sg13g2_buf_16`` for at
most eight gates. Then, top down, each branch whose latest register lies below that percentile by more
than 0.2 ns after the delay already added above it gets a chain of ``sg13g2_buf_2`` at its input, three
passes in all. Each pass runs under incremental global routing, with the new nets routed before the
latencies are read again. The constraints are then read again, so that the port budgets follow the
balanced tree.

``flow/eco.tcl`` runs between detailed route and finish (``make eco``). It extracts the routed design as
sign-off does, runs ``repair_design`` with 20% margins, buffers the unchanged nets still over a limit on
the extraction, locks every unchanged cell during legalization, reroutes only the touched nets, and repairs
antennas in up to four rounds, each followed by a detailed route. It fails on any router marker or on more
antenna nets than it found.

.. code-block:: text

   clock balance: clk_core slow registers 6292 min 0.735 median 2.504 p95 3.556 max 5.149 ns
   clock balance: clk_core slow 13 late gates above 3.856 ns driven from their group root by 2 buffers
   clock balance: clk_core slow target 3.231 ns from 6292 registers, 888 chains of 2448 buffers
   clock balance: clk_core slow target 3.231 ns from 6292 registers, 879 chains of 1280 buffers
   clock balance: clk_core slow target 3.231 ns from 6292 registers, 748 chains of 767 buffers
   clock balance: clk_core slow registers 6292 min 2.819 median 3.082 p95 3.237 max 4.111 ns
   eco: 257 cells added, 174 resized, 1050 nets routed again
   eco antenna: repair 2 0 nets over the ratio
   eco: 0 router markers

Results
-------

Global route ended at an overflow of 4 and detailed routing without a marker. The two antenna rounds of
the route stage left 2 nets over the ratio, and the ECO stage none.

.. list-table:: Record 010 and this run, slow corner
   :header-rows: 1

   * - Figure
     - Record 010
     - This run
   * - Clock latency at global route, min / median / max (ns)
     - 0.74 / 2.50 / 5.15 (tree of the 200 um trial)
     - 2.82 / 3.08 / 4.11
   * - Slew misses, core pins, worst (ECO stage's extraction)
     - 615, 5.33 ns
     - 688 before the stage, 141 and 3.63 ns after
   * - Capacitance misses, core pins (ECO stage's extraction)
     - 180
     - 187 before the stage, 97 after
   * - Setup / hold / recovery, flow constraints (ECO stage's extraction)
     - -7.67 / -0.98 / -2.05 ns
     - -4.33 / -0.78 / -1.04 ns
   * - Antenna nets
     - 4
     - 0

The sign-off figures of this run are in ``runs/signoff.csv`` and in the section below.

Sign-off and own checks
-----------------------

``signoff run signoff/cbc_chip.toml -j 12 --record`` on this run ended in SIGNOFF FAIL with 23 checks
passing. Its one failure was the antenna check, which found no net over the ratio and failed only because
the pending row for antennas had nothing left under it. The row is removed, and ``--only antenna`` then
passed. drc, lvs and crossings pass on the filled, sealed GDS. Slack, electrical, clocks, sdc and routing
stay open with the figures now in ``signoff/pending``.

.. list-table:: Sign-off and own checks, record 010 and this run
   :header-rows: 1

   * - Figure
     - Record 010
     - This run
   * - Setup, slow corner (ns)
     - -7.67
     - -4.33
   * - Hold, worst over corners (ns)
     - -1.09
     - -0.78
   * - Recovery, slow corner (ns)
     - -2.05
     - -1.04
   * - Clock report, func, slow: insertion / skew (ns)
     - 5.38 / 4.70
     - 4.35 / 1.57
   * - Clock report, func, fast: insertion / skew (ns)
     - 2.98 / 2.70
     - 2.38 / 1.22
   * - Power, full lock (mW) and static IR drop
     - 91.1, 0.70%
     - 95.1, 0.78%
   * - Cell area (um2) and hold buffers
     - 856,823, 1.06%
     - 890,090, 0.61%

.. code-block:: text

   clock report: func slow clk_core sinks 6292 insertion 4.353 ns (limit 3.5) skew 1.568 ns (limit 0.6) FAIL
   clock report: shift slow clk_test sinks 6766 insertion 4.353 ns (limit 3.5) skew 1.707 ns (limit 0.6) FAIL
   clock report: func fast clk_core sinks 6292 insertion 2.380 ns (limit 3.5) skew 1.223 ns (limit 0.6) FAIL
   hold area: 334 hold buffers, 5454 um2, 0.61% of 887234 um2 of cells (limit 8%)

The scan-shift and BIST variants (``--only power,ir``) passed with 20.1 mW and 0.12% and with 96.8 mW and
0.80% of static drop. On the final netlist the scan check and the scan simulation
passed, the simulation's failing case failed as it should, and the four-state reset simulation passed
(1,357 samples of 15 ports, none unknown).

What failed or went unchecked
-----------------------------

The latest registers are still the engine's and the lockup latches and SRAM clock pins near them, at
about 4.1 ns at global route, since the lift moves a stage gate up but not its own four levels below it.
The balance adds 4,495 buffers, most of them single ``sg13g2_buf_2`` at register clock pins, and it judges
on global-route parasitics, which read up to a few tenths of a nanosecond from the extraction. No timing
repair ran after the balance: the repair after the clock tree saw the unbalanced tree, and a repair at
global route with its parasitics rerouted each changed net at once and was stopped after 20 minutes at a
tenth of the design. Fast-corner hold remains the largest miss. The double-width rule on the trunk is
still not applied. The ECO stage leaves 141 slew and 97 capacitance misses, most on nets it changed,
which it estimates on their Steiner tree. ``flow/clock_balance.tcl`` walks the tree in two places with the
same six lines.
