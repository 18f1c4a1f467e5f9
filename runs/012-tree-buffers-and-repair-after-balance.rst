Tree buffers at their loads and timing repair after the balance
===============================================================

Record 011 balanced the core clock after global route, but no timing repair followed the balance, and
the clock slew at the typical corner reached 0.77 ns on 341 register clock pins. This record tried three
changes to the flow and took them to the ECO stage in a clean clone. The ECO stage then failed, and the
flow returned to record 011's (commit 1ee314a). The RTL is unchanged (frozen at e5f9db2).

.. image:: routed-012.png
   :width: 320
   :alt: detailed route of the trial, before the ECO stage, with no marker

Record 011 from a clean clone
-----------------------------

A clean clone of commit 81b0d0e ran ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8`` to the end. Its ECO
stage, sign-off and own checks gave record 011's figures to the last digit: setup -4.332 ns, hold
-0.782 ns and recovery -1.039 ns on the ECO stage's extraction, SIGNOFF OPEN with 24 checks passing
and sign-off's record check among them, and a clock report of 4.353 ns of insertion and 1.568 ns of skew.
The make run ends with an error, since the clock report fails. Record 011 therefore rebuilds from its
committed files, and the flow repeats exactly at a fixed thread count.

Tree buffers far from their loads
---------------------------------

On record 011's tree, 105 of the 2,027 nets that a tree buffer drives reach a load more than 400 um
away. The tree builder divides each gated tree's region evenly and gives every leaf up to eight loads,
so where a gate's registers crowd into one part of its region, leaves from the empty part take them.
The engine's stage-5 gate has 96 registers over 505 by 714 um, and the builder reported an average sink
wire of 962 um for it. One of its leaf buffers stands 600 um from all six of its registers, and that net
carried 0.49 pF of wire after extraction, with 0.77 ns of slew at the typical corner.

The trial moved every tree buffer with more than one load to the middle of its loads after the tree was
built, leaves first, and kept in place a buffer whose single load is another tree buffer. Trials at
global route from record 011's placement gave these figures.

.. list-table:: Clock at global route after the balance (latency at the slow corner, slew at the typical)
   :header-rows: 1

   * - Tree
     - Latency min / median / p95 / max (ns)
     - Register clock pins over 150 ps
   * - Record 011
     - 2.56 / 3.00 / 3.23 / 4.12
     - 499 of 6,740, worst 0.84 ns
   * - Leaf buffers moved
     - 3.08 / 3.31 / 3.45 / 4.66
     - 32, worst 0.59 ns
   * - Every buffer with several loads moved
     - 2.85 / 3.12 / 3.27 / 4.30
     - 33, worst 0.49 ns

Moving only the leaves put the long wires one level up, and the latency rose by 0.3 ns. Moving the
upper levels as well brought it back near record 011's. The builder's ``-clustering_unbalance_ratio 0.9``
left the same 105 nets over 400 um as without it.

Timing repair after the balance
-------------------------------

The trial repaired setup and hold at the end of the global-route hook, after the balance. It wrote every
net's global-route parasitics to a file (``estimate_parasitics -global_routing -spef_file``) and read
them back, so that the resizer estimated only the nets it changed, from placement, under an incremental
route that took them all at the end. Timing each changed net on global routing instead makes the
resizer reroute it at once, which had run for over half an hour. Buffer removal was skipped, because the
incremental route stopped on GRT-0703 at the first merged net. The ADC clocks' hold was left out of the
repair, because with two corners in one session they get the slow corner's latency at the fast corner
too. That showed fast hold misses of up to 4.1 ns into them, where sign-off reads +0.17 ns (adc_clk) and
+0.79 ns (adc_sck).

.. code-block:: text

   timing repair: round 1, 750 cells added, setup -1.819 ns, hold -4.047 ns, 747 setup and 46 hold endpoints missing
   timing repair: round 2, 91 cells added, setup -1.693 ns, hold -4.047 ns, 399 setup and 45 hold endpoints missing

The hold figure in these lines is the ADC clocks' miss described above. The same repair in the ECO stage,
on the extraction of record 011's route, reached -0.92 ns by its own count. It rerouted 3,390 nets, and
detailed routing stopped at about 1,600 markers, most of them Metal4 shorts. Hold repair alone there added
708 buffers, rerouted 2,359 nets and stopped at about 850 markers.

The ECO stage's buffers
-----------------------

The ECO stage buffers each unchanged net still over a limit at its driver's origin. For an SRAM output
that origin is the macro's corner, and on record 011's route such a buffer took the load on one SRAM data
output from 90 to 290 fF. The trial placed them at the driver pin. On record 011's route, a version that
also buffered SRAM inputs at their pins lowered the capacitance misses from 97 to 67 and routed clean,
but took setup from -4.33 to -5.45 ns, and the trial kept only the driver-pin buffers.

Results
-------

The trial ran ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8`` in a clean clone of commit dbffaf2. Global
route ended without overflow, and detailed routing without a marker after its two antenna rounds, with 3
antenna nets left. The ECO stage's extraction of that route shows what the tree and the repair changed.

.. list-table:: Routed design before the ECO stage, its own extraction, flow constraints
   :header-rows: 1

   * - Figure
     - Record 011 (clean clone)
     - This trial
   * - Setup, slow corner (ns), endpoints missing
     - -6.79, 3,840
     - -4.55, 740
   * - Hold, slow corner (ns)
     - -0.70
     - -0.11
   * - Recovery, slow corner (ns)
     - -2.05
     - -0.30
   * - Slew and capacitance misses, core pins
     - 688 and 187
     - 362 and 151
   * - Route stage, wall time at 8 threads, other runs sharing the machine
     - 51 min
     - 1 h 52 min, most of it in the antenna rounds' routes

The ECO stage then added 223 cells, resized 116 and rerouted 820 nets. Its detailed route ended at 12
markers and its two antenna rounds at 55, all Metal4 shorts on three nets (``u_core.ref_freq[6]``,
``net1883`` and ``net3810``) that the incremental global route had taken across an SRAM, against its
supply pins and the Metal4 blockage. The stage failed, as it should, and wrote no database for the finish
stage. Record 011's ECO script, with its buffers at the driver's origin, was then run on the same route.
It added the same 223 cells, and its detailed route ended at 4 markers and its first antenna round at 6.
It was stopped at 12 markers in its second round, so the driver-pin buffers are not the cause.

.. code-block:: text

   eco slack: before slow setup -4.545 ns, hold -0.112 ns, recovery -0.297 ns
   eco: 223 cells added, 116 resized, 820 nets routed again
   eco: 55 router markers
   eco slack: after slow setup -5.994 ns, hold -0.170 ns, recovery -3.611 ns
   eco: FAIL, 55 router markers, antenna nets from 3 to 0

What failed or went unchecked
-----------------------------

No GDS and no sign-off came from this trial. The session had no room for another full run, so the flow
returned to record 011's, which remains the project's routed result. The figures after the ECO stage
include the three shorted nets and were not read further. The cause of the setup miss of -4.55 ns before
the ECO stage, against -1.69 ns at global route, was not traced. The incremental global route inside the
ECO stage accepts overflow, and it can take a net across an SRAM on Metal4. The trial's scripts are in
commits 815f98a to dbffaf2.
