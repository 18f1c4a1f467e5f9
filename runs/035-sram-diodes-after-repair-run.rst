SRAM diodes given again after each repair
=========================================

This record holds a layout run of commit ef9e35f, built by ``make signoff FLOW_THREADS=14
SIGNOFF_THREADS=14`` from a clean clone, every stage at one thread count, on an empty build folder. It is
the first layout with commit a9c5596 and the first with the grid of commit 866f0b9 to reach sign-off and
the project's checks of the final GDS.

Cause
-----

On record 034's route the strict antenna check found eight gates inside the SRAMs at 230.5 to 250.3 on
Metal3, against the check's limit of 220. Their nets are memory enable pins of ``u_profile`` and
``u_trace_phase``. The repairs after global route had buffered those nets at the SRAM pin, so the diode
that global route had placed stayed on the driver's side of the new buffer. The ECO stage's first two
passes split eleven more SRAM loads the same way.

Change
------

Commit a9c5596 calls ``flow/macro_diodes.tcl`` again after the hold repair ahead of detailed routing and
in every ECO pass after its repairs. It gives a diode to each SRAM input net and to each gate driven by
an SRAM output that has none. Global route now places one diode per SRAM input net, where record 034
placed one per pin, so eight nets that reach two pins each get one diode.

.. code-block:: text

   macro diodes: 1532 beside SRAM inputs, 320 beside gates that SRAM outputs drive
   macro diodes: 73 added beside SRAM inputs, 3 beside gates that SRAM outputs drive
   eco: macro diodes added beside 0 SRAM inputs and 12 gates that SRAM outputs drive

The first line is global route's, the second the route stage's after its repairs, and the third the
first ECO pass's. The other three passes added none.

Layout
------

Placement repeats record 034's: 44,624 cells at 56.0% utilization and setup +0.210 ns at legal
placement. Global route ended without overflow at -0.521 ns on 32 endpoints, against record 034's
-0.438 ns on 14. Detailed routing took 42 minutes at 14 threads and ended without a marker, with
3,456,107 um of wire and 403,777 vias. Before the ECO stage setup stood at -0.212 ns on 25 endpoints.

The first ECO pass buffered 25 nets at their driver pins and the second changed nothing but the trunk
nets, which every pass routes again. The third pass sized the failing paths to +0.091 ns and repaired
hold. Its antenna rounds took the nets over OpenROAD's ratio from 104 to 13, 3, 2 and 0, and their new
routes left setup at -0.285 ns on record 033's path from ``u_cordic.pair[0]`` to ``u_cordic.angle[14]``,
where one ``sg13g2_xor2_1`` drove 0.220 pF in 2.2 ns. The drive pass buffered two nets at their driver
pins, among them that gate's, and ended with setup +0.115 ns, no antenna net and no router marker.

.. code-block:: text

   eco slack: before slow setup -0.212 ns, hold -0.077 ns, recovery 1.716 ns, removal -0.077 ns
   eco slack: setup slow setup 0.091 ns, hold -0.058 ns, recovery 1.716 ns, removal -0.058 ns
   eco antenna: repair 4 0 nets over the ratio
   eco slack: after slow setup -0.285 ns, hold 0.282 ns, recovery 1.724 ns, removal 0.659 ns
   eco: 2 nets over their limit on the extraction buffered at their driver pin
   eco slack: after slow setup 0.115 ns, hold 0.282 ns, recovery 1.724 ns, removal 0.659 ns

The fourth line closes the third pass and the last closes the drive pass. The routed picture is
``runs/routed-035.png``.

Sign-off
--------

Sign-off gives SIGNOFF FAIL with 26 checks passed. The slack check fails only on the two pending rows of
record 033's setup miss, under which nothing fails any more. Routing stays open on the top layer item, a
``tool:`` row. Setup is +0.115 ns at the slow corner in func and mbist, on the engine's path from
``sweep_position[4]`` to ``gather[12]``, and hold is +0.046 ns at the fast corner in shift and capture.

.. code-block:: text

   FAIL  slack        84 of 86 items passed, 169 s
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row cbc_chip:slack:setup/func/slow_1p08V_125C: remove the row
   OPEN  routing      5 of 6 items passed, 440 s
   SIGNOFF FAIL cbc_chip-workload (not signed off): 26 passed; failed: slack; open: routing

The two rows are removed from ``signoff/pending`` with this record. Run again alone on the same database
with the new pending list, by ``signoff run signoff/cbc_chip.toml --only slack,routing -j 11``, the slack
check passes and routing stays open on the same item.

.. code-block:: text

   PASS  slack        84 of 84 items passed, 140 s
   OPEN  routing      5 of 6 items passed, 251 s
   SIGNOFF PARTIAL cbc_chip-workload (not signed off): 1 passed; open: routing

A full sign-off of the same database with the new pending list, by ``signoff run signoff/cbc_chip.toml
-j 11`` in its own folder, then gave SIGNOFF OPEN with 28 checks passed, the record check among them, and
only the routing check's top layer item open.

.. code-block:: text

   SIGNOFF OPEN cbc_chip-workload (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

The project's checks of the final GDS and database pass.

.. code-block:: text

   top metal drc: PASS, 0 markers above Via4
   strict antenna: PASS, 0 gates over the limit by more than 10%, 20 markers within it
   clock report: shift slow clk_test sinks 8102 (105 lockup latches at the rising edge) insertion 2.809 ns (limit 3.5) skew 0.598 ns (limit 0.6) PASS
   hold area: 2164 hold buffers (35228 um2) and 154 delay cells (2515 um2), 3.58% of 1052905 um2 of cells (limit 8%)
   signal layers: PASS 0 of 53120 signal nets above Metal5
   scan check: groups 2052 1970 1982 1981 spread 4.00% (limit 5%)
   XCHECK PASS: 1357 samples of 15 ports from 239.257 ns to 7381.257 ns, none unknown

.. list-table:: Record 033's sign-off against this run's
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Record 033
     - Record 035
   * - Setup, slow corner
     - -0.014 ns on 1 endpoint
     - +0.115 ns
   * - Hold, fast corner
     - +0.022 ns
     - +0.046 ns
   * - Wire after detailed routing
     - 3,346,951 um
     - 3,456,107 um
   * - Core-clock skew, worst mode
     - 0.565 ns
     - 0.598 ns (shift and capture, slow)
   * - IR drop, full lock, shift, BIST
     - 0.70%, 0.11%, 0.72%
     - 0.71%, 0.11%, 0.73%
   * - Top metal check
     - 2 Slt.c.TM2, 2 TM2.bR
     - 0 markers
   * - Strict antenna check, gates over 220
     - ``A_ADDR[1]`` of ``u_grad_bank1`` at 228 (issue 36)
     - none

What failed or was not run
--------------------------

The design is not signed off, since the routing check's top layer item fails on the bond pads' pins and
keeps the verdict at SIGNOFF OPEN. The second sign-off ran on the database that ``make signoff`` had
built, not from a new clone. The strict antenna check's 20 markers are over the deck's limit by less than its margin of
10%, which the check lets stand. The test clock's skew in shift and capture is 2 ps inside its limit of 0.6 ns. The
kit's full rules below Via4 are checked only by sign-off's drc check with the main and density decks,
and not with the recommended or maximal rules.
