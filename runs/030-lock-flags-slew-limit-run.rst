Lock flags from registers, a slew limit at global route and a new ECO stage
===========================================================================

This record holds the run of commit b8b6e3b, built with ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8``
from a clean clone up to the ECO stage. Before that stage began the clone was moved to commit bea2d70,
which changes only ``flow/eco.tcl``. Its third ECO pass stopped on a router error. The clone was then
moved to commit d38e7a2, whose only flow change is in the same pass, the outputs of the first two passes
were kept (neither pass runs the changed code), and ``make signoff FLOW_THREADS=14 SIGNOFF_THREADS=14``
ran the third pass and sign-off. This is not the clean-clone run that closes issue 13.

.. image:: routed-030.png
   :width: 320
   :alt: routed cbc_chip of record 030's run after its ECO stage

Causes
------

On record 029's route before the ECO stage, 84 endpoints missed setup. Seventy of them lay behind the
engine's subtraction of 2 from the slot counter and the 32-way selects of ``locked_mask`` and
``acquired`` at that slot, and the worst four behind the perturbation's negation after the amplitude's
route from the gradient search (design review F18). Every one of these paths also carried one or two
single gates that drove 75 to 110 fF with a 1.0 to 1.3 ns edge, within the cells' own slew limit of about
2.5 ns, so neither the electrical repair nor the sizing after global route saw them (F19).

The ECO stage took record 029 from -0.67 ns to -1.12 ns. Its first pass routed again the 147 nets over
the antenna ratio, 56 of them more than 200 um beyond their pins. The diodes of that pass then counted as
loads in the timer's fanout check, and the second pass answered them with ``sg13g2_buf_1`` fanout
buffers on the host reply's nets, which its route took far round (F17).

Changes
-------

Commits 7c42ed3 and 892bf3d register the slot two back at offset 7 and hold its two lock flags in
registers that follow the masks, and keep a negative perturbation as the inverted amplitude, whose top
bit enters the next stage's sum as a carry. Register copies of the slots one and three back were tried
first and dropped, since they took the engine's scan group to 2,065 flops against 1,955, 5.33% apart, and
stopped the first placement at the scan stitch's 5% limit.

Commit b8b6e3b holds data nets to a 0.6 ns edge, the SRAM inputs' limit at the slow corner, in the
repair after global route. In the ECO stage the nets over the antenna ratio keep their wires until the
last pass, the antenna repair runs in that pass only, and ``sg13g2_buf_1`` is barred. Commits bea2d70 and
d38e7a2 route the antenna nets again in the last pass before its repair, and take the trunk's
double-width rule off for that repair, after the trials and the stop below.

Trials
------

Each trial ran one ECO pass at 4 threads on record 029's routed database, or on this run's, outside the
flow.

.. list-table:: ECO trials
   :header-rows: 1
   :widths: 40 60

   * - Trial
     - Result
   * - First pass, trunk nets kept
     - 287 nets rerouted, 91 detours (309 and 93 as the stage stood); stopped before its route
   * - First pass, antenna nets kept (commit b8b6e3b's first pass)
     - 180 nets rerouted, 40 detours, setup -0.667 ns after its route, no slew miss, 11 capacitance
       misses
   * - Second pass of commit b8b6e3b
     - 40 nets rerouted, 6 detours, setup -0.667 ns, no fanout miss
   * - Third pass of commit b8b6e3b
     - sizing to -0.571 ns, then GRT-0183 in the antenna repair at ``clock_group0_west_net17145``
   * - Third pass, antenna nets routed again (commit bea2d70)
     - setup -0.555 ns after route against record 029's -1.124 ns, but one slew miss (0.65 ns on
       ``u_profile`` ``A_BM[59]``) and 7 capacitance misses (340 fF), left by the antenna nets' route
   * - Third pass, trunk nets kept
     - GRT-0183 at ``clock_group3_west_net17167``
   * - Third pass on this run's route with buffer removal in the sizing
     - GRT-0703 at the first removed buffer, as the repair after global route had seen

Placement, global route and routing
-----------------------------------

The scan groups hold 2,055, 1,975, 1,955 and 1,983 flops, 4.87% apart. The legal placement reads
-0.58 ns at 55.9% utilization, against record 029's -1.74 ns. After the clock tree and its balance, the
first repair round with the slew limit added 2,189 cells, and global route ended with no overflow.

.. code-block:: text

   timing repair: round 1, 2189 cells added, setup -0.858 ns, hold -2.609 ns, 19 setup and 33 hold endpoints missing
   timing repair: round 2, 39 cells added, setup -0.624 ns, hold -2.609 ns, 14 setup and 33 hold endpoints missing
   timing repair: round 3, 6 cells added, setup -0.839 ns, hold -2.609 ns, 14 setup and 33 hold endpoints missing

The engine's lock-flag paths and the perturbation no longer appear among the misses, and every endpoint
that still misses is in the multiplier. The gate of -0.10 ns before detailed routing was not met, and the
flow routed on, since it has no stop there. Detailed routing ended without a marker, at -1.10 ns on 12
endpoints. The worst path runs from the Booth digit ``digit_one[1]`` to ``partial_sum[8]``. It carries
four buffers in series that the electrical repair of successive rounds placed on one net of 4 to 27 fF
(``load_slew21498``, ``load_slew21468``, ``load_slew19379``, ``wire19378``, 0.75 ns together), and its
capture clock arrives 0.27 ns before its launch clock.

.. code-block:: text

   eco slack: before slow setup -1.100 ns, hold 0.195 ns, recovery 1.721 ns, removal 0.784 ns
   eco slack: before endpoints missing setup 12, hold 23

ECO stage
---------

The first pass buffered 34 nets at their drivers, rerouted 104 nets with 15 detours beyond 200 um, and
left no slew or capacitance miss at -1.12 ns. The second found nothing to repair and rerouted 30 nets,
among them the trunk nets, which every pass routes again. In the third pass the sizing reached -0.704 ns on 4 endpoints, and 21 of the 27
cells it enlarged were given back their old cell, since detailed placement had moved them more than
20 um. Its antenna repair then stopped on GRT-0183, which commit d38e7a2 answers. Run again with
that commit, the pass took the rule off 30 trunk nets, inserted 186 diodes and routed without a marker
after two antenna rounds. Once routed and extracted, the worst path was the same as before the stage,
with none of its cells resized.

.. code-block:: text

   eco: double-width rule taken off 30 trunk nets for the antenna repair
   eco antenna: repair 2 0 nets over the ratio
   eco: 0 router markers
   eco electrical: after slew 3 pins over, worst 0.67 ns at u_core.u_profile.u_macro/A_BM[46] (limit 0.6 ns), and 15 pad pins
   eco electrical: after capacitance 0 pins over, worst 0 fF at none (limit 0 fF), and 15 pad pins
   eco slack: after slow setup -1.157 ns, hold 0.179 ns, recovery 1.695 ns, removal 0.782 ns
   eco slack: after endpoints missing setup 11, hold 23
   eco slack: after fast hold 0.032 ns without the ADC clocks and scan_en, endpoints missing hold 0

.. list-table:: Against record 029, slow corner setup unless named
   :header-rows: 1
   :widths: 46 27 27

   * - Stage
     - Record 029
     - Record 030
   * - Legal placement
     - -1.74 ns
     - -0.58 ns
   * - Global route after repair
     - -0.85 ns, 76 endpoints
     - -0.84 ns, 14 endpoints
   * - Routed, before the ECO stage
     - -0.67 ns, 84 endpoints
     - -1.10 ns, 12 endpoints
   * - Rerouted nets and detours, first ECO pass
     - 309 and 93
     - 104 and 15
   * - After the ECO stage
     - -1.12 ns, 67 endpoints
     - -1.16 ns, 11 endpoints
   * - Slew and capacitance misses after the stage
     - 0 and 2 (310 fF)
     - 3 (0.67 ns, SRAM inputs) and 0
   * - Fast hold after the stage, ADC clocks and ``scan_en`` aside
     - +0.046 ns
     - +0.032 ns
   * - Sign-off setup, func and mbist
     - -1.12 ns, 67 endpoints, -11.5 ns in all
     - -1.16 ns, 11 endpoints, -4.62 ns in all
   * - Sign-off failures besides setup
     - clocks (185 ps edge), electrical (306 fF)
     - electrical (0.67 ns edge on SRAM inputs)

Sign-off
--------

Sign-off gives SIGNOFF FAIL with 25 checks passed, electrical failed, and routing and slack open on their
pending rows. Clocks now pass in every mode, where record 029 failed on one clock pin's 185 ps edge.
Antennas, DRC, LVS, equivalence, crossings, power, IR, gatesim on both netlists, the bench, coverage and
mutants pass.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core.u_profile.u_macro/A_BM[46] 0.6746 ns (at most 0.5952), u_core.u_trace_metric.u_macro/B_BIST_MEN 0.6213 ns (at most 0.5952)
   fail setup/func/slow_1p08V_125C: -1.1573 ns (at least 0), u_core.u_multiplier.digit_one[1]$_DFF_PN0_/Q to u_core.u_multiplier.partial_sum[8]$_DFF_PN0_/D; 11 of 17330 endpoints miss, by 4.624 ns in all
   SIGNOFF FAIL cbc_chip-workload (not signed off): 25 passed; failed: electrical; open: routing, slack

The power and IR runs of the shift and BIST workloads and the project's own checks of the final
database (clock report, scan, hold area, signal layers, final four-state check) were still running at
the stop and were stopped, so this record has no figure from them. The release was not run.

What remains
------------

Every endpoint that misses is now in the multiplier's first stage, from the Booth digit registers
through the selection and the carry-save tree into ``partial_sum`` and ``partial_carry``. Three causes
stand on the worst path. The repair rounds after global route stacked slew buffers on one net, the
capture clock is 0.27 ns early against the launch, and the ECO stage's sizing gave back 21 of its 27
enlarged cells, since detailed placement moved them more than 20 um in the crowded engine band. Sizing
with buffer removal stops the incremental route on GRT-0703, as in the repair after global route.

The ECO stage now ends with three slew misses on SRAM inputs, from the antenna nets that its last pass
routes again after the electrical repair, and it still routes about 40 nets more than 200 um beyond their
pins in that pass (F17). The antenna repair needs the trunk nets without their rule, so a trunk net that
gets a diode loses its double width.


.. code-block:: text

   eco slack: after slow setup -1.119 ns, hold 0.186 ns, recovery 1.704 ns, removal 0.784 ns
   eco slack: setup slow setup -0.704 ns, hold 0.186 ns, recovery 1.704 ns, removal 0.784 ns
   [INFO GRT-0015] Inserted 186 diodes.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_group0_east_net17131
   [ERROR GRT-0183] Net clock_group0_west_net17130: heap underflow during 3D maze routing.
