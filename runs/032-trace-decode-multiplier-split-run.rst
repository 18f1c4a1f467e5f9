Trace-write decode and the multiplier's last 3:2 level behind its register
==========================================================================

This record holds the layout run of issue 31's mend together with a change of the multiplier for issue 13,
``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8`` from a clean clone of commit f4ead70. After legal
placement the clone was moved to commit ccdcfbe, whose changes are the bench (``tb/cbc_chip_tb.sv``), two
documents and the README, which no stage of the flow reads. The run was placed and routed and the first
two of the ECO stage's four passes ran. It was stopped twice in the third pass, the second time for good,
once record 033's routed database had met setup, so no sign-off has run on this layout and nothing here is
signed off.

.. image:: routed-032.png
   :width: 320
   :alt: routed cbc_chip of record 032's run after the second pass of its ECO stage

Changes
-------

The register file decodes the gradient search's macros as 0x1200 to 0x15FF only (commit 17023dd), so a
host write to the trace addresses makes no core request. Before, such a write reached ``cbc_spgd``,
which took it as word xx of ``u_grad_bank0`` or ``u_grad_bank1``. The bench's ``test=spi`` and
``test=mbist`` fail on the old decode (commit 257701f).

The multiplier's second register now holds the sum and carry after four 3:2 levels and the nine negative
digits, and the product stage compresses them with the row of sign constants before its 12-bit sections
(commit f4ead70). In record 031 the first stage missed by 0.73 ns at sign-off while the product stage
had 1.07 ns to spare. The change adds nine flops to shift group 2. The groups hold 2,052, 1,970, 1,982
and 1,981 flops, 4.00% apart, and the synthesized netlist has 47,858 cells against record 031's 47,794.

Placement
---------

.. code-block:: text

   check: cells 44554, cell area 833800 um2, macro area 499356 um2, utilization 0.560
   check: func setup: WNS -0.561 ns, TNS -1.677 ns

Legal placement reads 56.0%, as in record 031, and -0.56 ns on four endpoints, all of them
``partial_sum`` and ``partial_carry`` bits 17 to 19 behind ``digit_two[3]``, against record 031's -1.34 ns
on 13. The product stage reads +0.37 ns at placement.

Global route and routing
------------------------

.. code-block:: text

   timing repair: round 1, 2338 cells added, setup -0.837 ns, hold -2.564 ns, 29 setup and 40 hold endpoints missing
   timing repair: round 2, 3 cells added, setup -0.682 ns, hold -2.564 ns, 27 setup and 40 hold endpoints missing
   timing repair: round 3, 2 cells added, setup -0.682 ns, hold -2.564 ns, 27 setup and 40 hold endpoints missing

Global route ends at -0.68 ns with no overflow. Its worst endpoints are now the product stage's:
``product[27]`` at -0.68 ns, behind ``partial_carry[8]``, the last 3:2 level, the low section's carry and
both selects, some 21 gates. ``partial_sum[17]`` follows at -0.43 ns, and two phasemeter bits and the
register file's ``read_data[9]`` miss by up to 0.37 ns. The multiplier's registers lie over about 400 by
500 um (the first operand's from x 1,260 to 1,631 um, the second register's from y 756 to 1,262 um), so
the single gates of both stages drive 30 to 100 fF of wire. Detailed routing took 12 iterations and 1 h 26
min and ended without a marker at -0.938 ns on 25 endpoints, the worst ``partial_negative[4]`` to
``product[33]``.

ECO stage
---------

The first pass buffered 24 nets over their limits at their drivers and routed 102 nets again, 9 of them
more than 200 um beyond their pins (record 031: 94 and 8). The second buffered one more and left no slew
or capacitance miss. Both ended at -0.945 ns on 25 endpoints. The third pass's sizing reached -0.432 ns,
and 19 of its 26 enlarged cells, moved more than 20 um by detailed placement, were given back. Its
antenna repair found 108 nets over the ratio after the route. The first round's detailed route ran about
an hour and left four nets over, the second about 15 minutes and left two. The third round inserted two
diodes, and its detailed route still held 46 markers at its 14th iteration, an hour after it began, when
the session that ran it ended.

The run was resumed from the third pass in the same clone, moved to commit c510966, which gives a route
that ends with markers up to two more detailed routes. The first two passes' databases were kept, since
the change acts only on a route that ends with markers and theirs had none. At 8 threads the third pass
repeated the first attempt's figures step by step, 175 nets routed again, 108 over the antenna ratio,
then four and two after the first two rounds, and its third round stood at 114 markers in its 8th
iteration, as the first attempt had. It was stopped there, since record 033's route had met setup by
then and the machine went to that run.

.. code-block:: text

   eco slack: before slow setup -0.938 ns, hold 0.226 ns, recovery 1.673 ns, removal 0.709 ns
   eco slack: after slow setup -0.945 ns, hold 0.118 ns, recovery 1.673 ns, removal 0.709 ns
   eco slack: setup slow setup -0.432 ns, hold 0.118 ns, recovery 1.673 ns, removal 0.709 ns
   eco: 19 resized cells moved more than 20 um given back their cell and place
   eco antenna: repair 1 4 nets over the ratio clknet_5_13__leaf_u_core.spi_clock_regs net14364 net19384 net21984
   eco antenna: repair 2 2 nets over the ratio net21986 net21994

.. list-table:: Against record 031, slow corner setup
   :header-rows: 1
   :widths: 46 27 27

   * - Stage
     - Record 031
     - Record 032
   * - Legal placement
     - -1.34 ns on 13, 56.0%
     - -0.56 ns on 4, 56.0%
   * - Global route, rounds 1 to 3
     - -0.87, -0.82, -0.82 ns
     - -0.84, -0.68, -0.68 ns
   * - Routed, before the ECO stage
     - -1.13 ns on 13
     - -0.94 ns on 25
   * - Second ECO pass
     - -1.03 ns
     - -0.95 ns on 25
   * - Third ECO pass, its sizing
     - -0.49 ns, 20 cells given back
     - -0.43 ns, 19 cells given back
   * - After the ECO stage
     - -0.73 ns on 13
     - not reached, stopped in the third pass

What was not run
----------------

The rest of the third pass, the drive pass, fill, the final report, sign-off, the shift and BIST power runs
and the project's checks of the final database did not run, so there is no figure for hold, recovery or
removal at sign-off, or for DRC, LVS, antennas, equivalence, power or IR. The picture is of the second ECO
pass's database. Whether the third antenna round would have ended clean, and whether the retries of
commit c510966 would have cleared it otherwise, is not known.

Against record 031 the change of the multiplier improved every stage that ran, but it moved the miss
rather than removing it: the product stage, with its added 3:2 level, now leads at global route and after
routing, and the first stage still misses. The registers of both stages are spread over about 400 by
500 um (design review F20).
