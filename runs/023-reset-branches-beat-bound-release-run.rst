Reset branches, the beat bound and the multiplier's placement: the release run
==============================================================================

This record holds the release run of commit c0ffd85 and the trials that shaped it. The release run is a
clean clone of that commit built with ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8`` and then ``make
handoff`` at the same counts, in one pass. Against record 021 it changes the test-input hold repair before
detailed routing, the far-register clones of the clock tree step and the functional bound of the beat
inputs. Two trials that held the multiplier's cells together during placement were judged at global route
and were not taken into the run.

Reset branches
--------------

Record 021's recovery misses ran from ``rst_n`` into the SPI front end through eleven delay cells that the
test-input hold repair had put at the ``rst_n`` pad. Commit af8ed4f stops that chain while the functional
bound from ``rst_n`` keeps 1 ns, and gives each reset branch that still misses removal delay cells of its
own, unless its functional room would fall below the same margin. In this run the chain stopped at one cell
and 173 branch cells were added:

.. code-block:: text

   test hold: 1 delay cells on rst_n, removal -2.081 ns, functional bound 2.537 ns before and 1.379 ns after
   test hold: 173 delay cells on reset branches, 2 branches held by the functional bound, removal -0.628 ns

Recovery now passes in every mode, 0.754 ns at the slow corner after the ECO stage. Removal misses in shift
and capture by 0.155 ns at the fast corner on four endpoints, the two flops each of the DAC FIFO's write-side
and read-side reset synchronizers. The worst path reaches the reset pin at 1.00 ns through the reset logic
that joins ``rst_n`` and the soft reset, while group 3's clock arrives at 1.23 ns. The repair reads the
branch delays on the global-route estimate and adds cells only below 0.1 ns of removal slack, so the
estimate was at least 0.25 ns optimistic on these pins.

Beat bound
----------

The first version of the repair in this run kept the beat inputs' functional bound, then 5 ns, as the
setup check of the hold repair and raised the hold margin to 0.55 ns. Read on record 021's global route,
it left ``beat[10]`` and ``beat[11]`` 0.38 ns short of hold at the fast corner:

.. code-block:: text

   test hold: after fast worst at the inputs -0.932 ns into u_core.u_cluster_west.g_channel[10].g_built.u_phasemeter.u_beat_sync.stage_0$_DFF_PN0_/D

The test clock reaches the west cluster's synchronizers about 3.4 ns late at the slow corner, and hold at
that corner asks for as much delay on the beat path, so the two margins left no room under 5 ns. The bound's
written reason is one core cycle, which the synchronizer's own sampling already adds to the spread between
channels, and commit c0ffd85 sets it to 7.142 ns. On the same database the repair then met hold at every
input with its margins. In the release run every beat input meets hold in shift and capture, and the beat
bound passes with 0.32 ns to spare at the slow corner.

Fanout
------

Record 021's fanout misses were the parents of two far-register clones. Commit cee588e adds no clone under
a parent that already drives eight loads, and this run left two groups where they were:

.. code-block:: text

   clock tree: 34 far register groups on a clone of their leaf buffer, 2 left where the parent drives eight

The ECO stage's antenna repair put seven diodes on one clock net of trace port B, and its own report reads
14 loads there. Sign-off counts antenna diodes as capacitance and not as fanout, and passes.

Multiplier placement
--------------------

Record 021's setup misses were the multiplier's product adder, whose registers the placer spread over
490 um, 57 of 190 south of the profile SRAM and most of the rest around the west end of the trace metric
SRAM. Two trials on branch ``trial/multiplier-cluster`` gathered the multiplier's registers and the logic
that only they read (1,907 cells, 30,000 um2) into a box at 35% density after global placement, held them
there while the rest was placed again from its state, and then released them for legal placement.

The placer's regions would hold such a group, but this version of the placer reported 107,810 um2 of fixed
area inside a region of 57,121 um2 that holds no fixed cell, about the keep-out's and the bus channel's
blockages together, and diverged (GPL-0305). Its incremental mode skips a design whose cells are
all placed. Moving the cells into the box without placing the rest again let legalization and the clock
tree's placement push the cells already there up to 250 um away, and the partial sums' paths with them
(-12.6 ns at global route).

.. list-table:: Global route, slow corner, after the global-route repair
   :header-rows: 1
   :widths: 46 18 18 18

   * - Placement
     - WNS (ns)
     - TNS (ns)
     - Endpoints
   * - Record 021, no box
     - -1.726
     - -127.3
     - 429
   * - Box at the engine band's east end
     - -1.850
     - -109.2
     - 243
   * - Box where the placer put most of the cells
     - -5.610
     -
     - 299
   * - This run, no box
     - -1.420
     -
     - 400

With the box in the engine band the product stage met, and the engine's own logic, pushed out of the band,
missed instead (``error_sum`` behind an ``sg13g2_nand2_2`` driving 0.46 pF). Routed from that global route,
the first ECO pass read -1.14 ns against this run's -1.09 ns at the same point. With the box south of the
trace metric SRAM the profile collar's fail flag and the register file's read data missed by up to
5.61 ns, and 19 product bits still missed. Neither trial went into the release run. The engine band has
no room for the multiplier at the placement density, and the plan's sizes for the band count it in.

.. image:: routed-023.png
   :width: 320
   :alt: routed cbc_chip of record 023's release run

ECO stage
---------

.. code-block:: text

   eco slack: before slow setup -2.301 ns, hold 0.134 ns, recovery 0.452 ns, removal 0.698 ns
   eco slack: after slow setup -1.078 ns, hold -0.136 ns, recovery 0.762 ns, removal 0.699 ns
   eco slack: after slow setup -0.835 ns, hold 0.172 ns, recovery 0.754 ns, removal 0.707 ns

Sign-off
--------

.. code-block:: text

   fail pending/fanout/*: nothing fails under the pending row cbc_chip:electrical:fanout/*: remove the row
   fail setup/func/slow_1p08V_125C: -0.83515 ns (at least 0), u_core.u_multiplier.partial_sum[3]$_DFF_PN0_/Q to u_core.u_multiplier.product[34]$_DFF_PN0_/D; 51 of 17137 endpoints miss
   fail removal/shift/fast_1p32V_m40C: -0.15495 ns (at least 0), rst_n to u_core.u_resets.u_fifo_write_sync.data_out$_DFF_PN0_/RESET_B; 4 of 6647 endpoints miss
   SIGNOFF FAIL cbc_chip-workload (not signed off): 25 passed; failed: electrical; open: routing, slack

The only failed check is the stale pending row for the fanout, which is removed. The 51 setup misses are
the product's adder (10, up to -0.84 ns), the CORDIC's ``x``, ``y`` and step registers from the engine's
slot decode ``at[1]`` (30, up to -0.38 ns), the register file's read data (8) and the engine's piston error
(3). The placer again put 57 of the multiplier's 190 flops and 43 of the CORDIC's 79 south of the profile
SRAM.

The project's checks: the scan chain check passes (groups within 0.41%, chains of a group within 0.10%, 9
domain lockup latches feeding only scan data inputs enabled by ``scan_en``), and so do the scan
simulation, the hold area (3.21%), the signal layers (0 of 51,301 signal nets above Metal5) and the final
four-state reset simulation (1,357 samples, none unknown). The clock report passes in func mode at both
corners and fails on skew at the slow corner on the test clock (0.868 ns) and in mbist (0.827 ns), against
0.6 ns; insertion now passes in every mode. Sign-off's gatesim passes every run on both netlists.

Figures
-------

.. list-table:: Global route and extraction, slow corner
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Record 021
     - Record 023
   * - Core clock's balance target (ns)
     - 3.145
     - 3.172
   * - Setup after the global-route repair (ns), endpoints
     - -1.726, 429
     - -1.420, 400
   * - Extracted before the ECO stage, setup (ns)
     - -1.927
     - -2.301
   * - After the ECO stage, setup and recovery (ns)
     - -1.257 and -1.257
     - -0.835 and +0.754

.. list-table:: Sign-off and the project's checks
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Record 021
     - Record 023
   * - Setup, func and mbist, slow (endpoints)
     - -1.12 ns (10), multiplier's product
     - -0.84 ns (51), product, CORDIC, read data
   * - Recovery and removal
     - recovery -1.26 ns (141, ``rst_n``), removal -0.002 ns (1)
     - recovery met, removal -0.155 ns (4, shift and capture, fast)
   * - Hold at the test inputs, shift and capture, fast
     - -0.11 ns (15)
     - met
   * - Beat bound, func, slow (bound)
     - 0.12 ns (5 ns)
     - 0.32 ns (7.142 ns)
   * - Fanout
     - 2 pins at 9
     - passes
   * - Clock report, func, slow (insertion and skew)
     - 2.99 and 0.45 ns
     - 3.07 and 0.54 ns
   * - Clock report, shift and capture, slow
     - 3.53 and 1.26 ns
     - 3.28 and 0.87 ns
   * - Clock report, mbist, slow
     - 3.12 and 0.86 ns
     - 3.24 and 0.83 ns
   * - Hold buffers, share of the cell area
     - 3.18%
     - 3.21%
   * - Power and worst drop, full lock, shift, BIST
     - 108.4 mW 0.71%, 21.3 mW 0.11%, 110.3 mW 0.73%
     - 108.7 mW 0.72%, 21.3 mW 0.11%, 110.7 mW 0.73%
   * - Placed utilization
     - 55.6%
     - 55.6%

Not run or not checked
----------------------

The multiplier trials ran to global route, and the one in the engine band through the first ECO pass, on
branch ``trial/multiplier-cluster``; neither was signed off. The workload gatesim was not repeated from
other seeds outside sign-off in this run. The ECO stage's antenna diodes on clock nets were not examined
beyond the one net whose fanout its report names. The removal misses' branches were not traced past the
reset logic that joins ``rst_n`` and the soft reset. The product stage, the CORDIC's inputs from the slot
decode and the test clock's skew are the next causes to close.
