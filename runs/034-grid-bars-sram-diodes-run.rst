The grid's TopMetal2 bars and ring spacing, and antenna diodes at the SRAMs
============================================================================

This record holds a layout run of commit 561d166, built by ``make signoff FLOW_THREADS=12
SIGNOFF_THREADS=12`` from a clean clone. The first start, at commit 866f0b9, stopped at global route on a
variable that the route stage does not see, and commit 561d166 mended it. The run went on from the clock tree
that the first start had written, whose inputs are the same in both commits. During the ECO stage the clone
was moved to commit 3268413, whose further changes are the bench's gradient search test, the Makefile's
own checks and their scripts, which no stage of the flow reads. The run had not reached sign-off when this
record was written, so nothing here is signed off.

Cause
-----

Issue 36 reported three faults in the filled GDS of commit 7e0e73a that sign-off did not show. Each VDD
pad on the north and south edges joined the outer ring through one TopMetal2 bar 65 um wide, and the kit's
full rules want slits in TopMetal2 wider than 30 um in both directions (Slt.c.TM2). The ring's two 12 um
lines stood 4 um apart, where the kit recommends 5 um beside a TopMetal2 line over 5 um wide on a run of
over 50 um (TM2.bR). The address pin ``A_ADDR[1]`` of ``u_grad_bank1`` reached an antenna ratio of 228 on
Metal4 against 200 when the SRAM's own metal and gates are counted. OpenROAD's antenna check reads the
SRAM's abstract, which has the pin's gate area but not the macro's wire behind it.

Change
------

Commit 866f0b9 sets the ring lines 5 um apart (``flow/pdn.tcl``) and draws each VDD pad's bar as two bars
of 25 um with 15 um between them (``flow/pdn_pads.tcl``). Before global route ``flow/macro_diodes.tcl``
puts an ``sg13g2_antennanp`` beside every SRAM input and beside every gate that an SRAM output drives. The
diodes start at the macro's edge and legal placement takes them to the nearest free site.

.. code-block:: text

   macro diodes: 1540 beside SRAM inputs, 320 beside gates that SRAM outputs drive
   max displacement          125.6 u

Commit 910f5ae adds two checks of the final GDS, ``make top-metal-drc`` and ``make strict-antenna``
(README, section Using the repository). The top metal check was run on the grid of commit 7e0e73a, built
again from this netlist's floorplan, and on the grid of commit 866f0b9.

.. list-table:: The top metal check on the floorplan's grid
   :header-rows: 1
   :widths: 40 30 30

   * - Rule
     - Grid of 7e0e73a
     - Grid of 866f0b9
   * - Slt.c.TM2 (kit's full rules)
     - 2, at (1046.00, 311.94) and (1142.00, 1968.62)
     - 0
   * - TM2.bR (project's own rule)
     - 2, at (1139.04, 344.38) and (1139.04, 1938.74)
     - 0
   * - Other markers above Via4
     - 0
     - 0

Layout
------

Placement repeats record 033's: 44,624 cells at 56.0% utilization and setup +0.210 ns at legal placement.
Global route ended without overflow at -0.438 ns on 14 endpoints, against record 033's -0.557 ns on 26.
Detailed routing took 65 minutes at 12 threads and ended without a marker, with 3,441,502 um of wire and
403,532 vias. The routed database met setup before the ECO stage.

.. code-block:: text

   timing repair: round 3, 0 cells added, setup -0.438 ns, hold -2.475 ns, 14 setup and 39 hold endpoints missing
   eco slack: before slow setup 0.055 ns, hold 0.058 ns, recovery 1.418 ns, removal 0.058 ns
   eco: 27 nets over their limit on the extraction buffered at their driver pin
   eco slack: setup slow setup 0.136 ns, hold 0.059 ns, recovery 1.419 ns, removal 0.059 ns
   eco antenna: repair 1 15 nets over the ratio

The routed database with its fill cells, streamed to GDS before the ECO stage, passes the top metal check.

.. code-block:: text

   top metal drc: main rules, 0 markers, 222 in bond pads noted
   top metal drc: maximal rules, 0 markers, 9792 in bond pads noted
   top metal drc: spacing rules, 0 markers, 0 in bond pads noted
   top metal drc: PASS, 0 markers above Via4

The strict antenna check on the same GDS fails. It counts 287 gate markers over 220, of which 8 lie
inside SRAMs, two gates each at four pins, and 279 in standard cells. OpenROAD's own check counted 131
nets over the ratio on this route, which the ECO stage's antenna rounds repair, and those rounds had not
run on this GDS.

.. code-block:: text

   strict antenna: gate at (937.13, 923.26) Ant.b_Metal3 ratio 231.4, over on 5 rules
   strict antenna: gate at (938.66, 923.26) Ant.b_Metal3 ratio 230.5, over on 5 rules
   strict antenna: gate at (1662.61, 1204.50) Ant.b_Metal3 ratio 250.3, over on 5 rules
   strict antenna: gate at (1690.66, 1225.25) Ant.b_Metal3 ratio 238.1, over on 5 rules
   strict antenna: FAIL, 287 gates over the limit by more than 10%, 230 markers within it

The SRAM gates lie, by position, at memory enable pins of ``u_profile`` (``A_MEN``, ``A_BIST_MEN``) and
``u_trace_phase`` (``B_BIST_MEN``, and ``A_MEN`` or ``A_BIST_MEN``), whose nets have no diode. The repairs
after global route had buffered 68 SRAM input nets at the pin, which left their diodes on the driver's
side, and the ECO stage's first two passes split 11 more loads. Commit a9c5596 gives a diode again to
each SRAM net that has none, in the hold repair before detailed routing and in every ECO pass. Its
insertion and legalization were run on this run's databases, and no layout has been built with it.

What failed or was not run
--------------------------

The run was in the third ECO pass's antenna repair when this record was written. The fill, the final GDS,
sign-off and the project's checks of the final database had not run, so the latest sign-off remains record
033's, whose GDS has the faults above. The top metal check's markers in bond pads are the kit's bond pad
against its own I/O cell (Pad.fR) and the TopVia2 under its opening (Pad.kR).
