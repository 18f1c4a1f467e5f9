Setup and hold repair in the ECO stage
======================================

Record 015's sign-off read -3.79 ns of setup and -1.87 ns of recovery at the slow corner, and
-0.31 ns of hold at the fast corner, into the profile SRAM's write enable. Its ECO stage repaired
only the electrical limits on the extracted routed database, so no repair saw setup or hold on
extracted parasitics. This record adds a third ECO pass that repairs the electrical limits, then setup
at the slow corner, then hold at the fast corner, and routes the changed nets again. It reports four
trials of that pass on record 015's result. The RTL is unchanged (frozen at e5f9db2), and no sign-off
ran.

Change
------

``flow/eco.mk`` now runs three passes of ``flow/eco.tcl``. The first two are record 015's electrical
passes and write ``5_4_eco_1.odb`` and ``5_4_eco_2.odb``. The third reads the second one's result,
extracts it, and is given ``ECO_REPAIR="setup hold"``. Its ``5_4_eco_3.odb`` becomes ``5_4_eco.odb``
and the route stage's result.

Setup is repaired with ``repair_timing -setup -setup_margin 0.1 -sequence "sizeup,buffer"
-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -repair_tns 20``. Sizing comes before
buffering, and no pin swap, cloning or buffer removal changes the connections. Hold is repaired with
``repair_timing -hold -hold_margin 0.05``, the flow's hold margin, with SRAM pins among the endpoints.
The hold repair and the hold figure that the stage judges itself by leave out two things that only the
flow's two-corner session sees. The ADC clocks get the slow corner's latency at the fast corner too,
which shows hold misses of up to 4.3 ns into them where sign-off reads +0.17 ns. ``scan_en`` has an
input delay of 0 against the core clock here, and its hold to the scan enables, up to 0.42 ns short in
this view, is sign-off's to judge in capture mode.

The stage also reports removal slack and the paths before and after (``5_4_eco_3_paths_before.rpt``
and ``_after.rpt``). Where the detailed router stops on a pin without an access point (DRT-1231) or on
its connectivity check (DRT-0206), the stage destroys the wires of the nets named in the router's log
and routes again, twice at most. No trial met either error, so that path has not run.

Trials
------

Every trial ran the third pass at 4 threads through ORFS's ``run`` target, as ``flow/eco.mk`` runs
it, on record 015's ``5_4_eco.odb`` copied in as ``5_4_eco_2.odb``. The pass's own repair reached the
same point in each trial, by its count on the extraction with the changed nets estimated on their
Steiner trees.

.. code-block:: text

   eco slack: before slow setup -3.792 ns, hold -0.391 ns, recovery -1.871 ns, removal 1.069 ns
   eco slack: before fast hold -0.312 ns without the ADC clocks and scan_en, endpoints missing hold 103
   [INFO RSZ-0051] Resized 305 instances: 290 up, 15 up match, 0 down, 0 VT
   [INFO RSZ-0040] Inserted 64 buffers.
   eco slack: setup slow setup -2.224 ns, hold -0.333 ns, recovery 0.164 ns, removal 1.069 ns
   [INFO RSZ-0032] Inserted 227 hold buffers.
   eco slack: hold fast hold 0.050 ns without the ADC clocks and scan_en, endpoints missing hold 0

The first trial rerouted 1,137 nets and routed clean, but read -15.91 ns of setup on its
extraction. The worst path runs from ``engine_host_done`` into the register file's read data through
three nets of 0.51 to 0.63 pF, which carried 0.05 pF before. The incremental global route is congested
around the engine and the register file, and it took 53 of the rerouted nets more than 300 um beyond
their pins, up to 900 um across the core. Part of those nets belong to resized cells that the legalizer
had moved up to 100 um, 48 of them more than 30 um, since their unchanged neighbours are locked.

The second trial gave each rerouted net whose guides reached more than 50 um beyond its pins, 162
nets, guides of its own over the box of its pins, grown by two global-route cells, on Metal2 to Metal5.
It also legalized within 40 um first, which failed (DPL-0036) and fell back to the unbounded placer.
The detailed router fell from 15,560 to 3,234 markers in five rounds, and the trial was stopped. The
third trial gave such guides only beyond 200 um, 115 nets, grown by three cells, and the router stood
at 3,239 markers after three rounds, and was stopped as well. In that crowded area the detailed
router found no room for those nets near their pins.

The fourth trial keeps the global route's guides and instead gives every resized cell that the
legalizer moved more than 20 um its old cell and place back, so that its wires stay. That put back 78
of the 258 resized cells and left 989 nets to reroute. The detailed route and two antenna rounds ended
without a marker, and no net was left over the antenna ratio. This is the committed stage.

.. code-block:: text

   eco: 78 resized cells moved more than 20 um given back their cell and place
   eco: 296 cells added, 180 resized, 989 nets routed again
   eco antenna: repair 2 0 nets over the ratio
   eco: 0 router markers
   eco electrical: after slew 73 pins over, worst 2.86 ns at ANTENNA_353/A (limit 2.51 ns), and 16 pad pins
   eco electrical: after capacitance 1 pins over, worst 320 fF at _60122_/Y (limit 300 fF), and 15 pad pins
   eco slack: after slow setup -3.284 ns, hold -0.347 ns, recovery -0.748 ns, removal 1.069 ns
   eco slack: after fast setup 2.028 ns, hold -4.254 ns, recovery 4.125 ns, removal 0.383 ns
   eco slack: after endpoints missing setup 1069, hold 375
   eco slack: after fast hold 0.016 ns without the ADC clocks and scan_en, endpoints missing hold 0

On its own extraction the pass took setup from -3.79 to -3.28 ns and the endpoints missing setup from
3,886 to 1,069, recovery from -1.87 to -0.75 ns, and fast-corner hold from -0.31 to +0.02 ns with no
endpoint left, the profile SRAM's pins among them. Of the 1.57 ns of setup that the repair counted,
0.51 ns came through the reroute. The worst path now runs from the gradient search's
``spgd_valid_count[1]`` into ``history_low[5]``. It passes 30 ``rebuffer`` cells, most of them single
``sg13g2_buf_1`` stages in a row, which take 4.2 ns of it and were already in record 015's database.
An ``sg13g2_nand3b_1`` on 0.13 pF takes another 1.44 ns. The worst recovery path is still the
datapath reset's tree.

.. list-table:: Third ECO pass on record 015's result, its own extraction after the reroute
   :header-rows: 1

   * - Figure
     - Record 015 (input)
     - Trial 1
     - Trial 4
   * - Setup, slow corner (ns), endpoints missing
     - -3.792, 3,886
     - -15.908, 1,817
     - -3.284, 1,069
   * - Setup, fast corner (ns)
     - 2.011
     - -0.264
     - 2.028
   * - Hold, slow corner (ns)
     - -0.391
     - -0.363
     - -0.347
   * - Hold, fast corner, without the ADC clocks and scan_en (ns)
     - -0.312
     - 0.003
     - 0.016
   * - Recovery, slow and fast corner (ns)
     - -1.871 and 3.739
     - -1.566 and 3.638
     - -0.748 and 4.125
   * - Removal, slow and fast corner (ns)
     - 1.069 and 0.383
     - 1.069 and 0.383
     - 1.069 and 0.383
   * - Slew and capacitance misses, core pins, slow corner
     - 89 and 6
     - 152 and 19
     - 73 and 1
   * - Cells added and resized
     -
     - 296 and 258
     - 296 and 180
   * - Nets routed again, router markers
     -
     - 1,137, 0
     - 989, 0
   * - Run time of the pass at 4 threads, extraction included
     -
     - 25 min
     - 53 min, two antenna rounds

The fast-corner hold in the table leaves out the ADC clocks and ``scan_en`` as above. With them the
stage reads -4.275 ns before and -4.266 ns after the first trial, all of it into the ADC clocks.

What failed or went unchecked
-----------------------------

No sign-off ran on the new result, and neither did the finish stage, so the figures above are the
ECO stage's own, on its extraction with the flow's constraints. Record 015's sign-off read the same
setup as the stage, -3.792 ns, and the same fast-corner hold, -0.312 ns, on the input. The first two
passes were not run again, since the stage's script changed only in its reports for them, and
``make eco`` was not run from a clean route. Only one timing pass was tried. A second one on the
fourth trial's result, which would reroute the nets changed in the first once more on their
extraction, was not run.

The trials show the cost of the incremental global route. The repair counted setup at -2.22 ns and
recovery at +0.16 ns, and the reroute gave back 1.06 and 0.91 ns of that. The fourth trial still
reported 53 rerouted nets with guides more than 200 um beyond their pins, among them reset-tree
buffers, and those nets were not traced one by one. Restoring a far-moved resize gives up its repair,
and the 78 cells put back were not counted among the endpoints that stayed short. The resized cells
that moved up to 20 um were kept, with their longer nets.

Slow-corner hold reads -0.347 ns in the stage's view, which includes ``scan_en`` into the scan
enables. Sign-off read -0.179 ns there on the input, and the stage's scoped hold figure is taken at the
fast corner only. The ADC clocks' hold and ``scan_en``'s hold are left out of the repair, and any
change the pass made to them was not read. The stage's restart on DRT-1231 and DRT-0206 did not run
in any trial, and the log lines that it reads were matched against a written sample only. The slew
misses that remain, 73 pins up to 2.86 ns, were not examined, nor was the rebuffer chain on the worst
path, which no ECO repair removes since buffer removal is skipped here.
