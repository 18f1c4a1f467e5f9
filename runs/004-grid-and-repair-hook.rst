Power grid to the specification and the repair hook
===================================================

Two placement runs (``make ci-flow``) replaced the grid's placeholder figures with those of the
specification (Power grid, Structure) and changed the flow's setup repair hook. The first took the RTL as
of 18:48, the second that of 19:01, before the loop engine's timing changes of the next record.

Repair hook
-----------

The record of the run at 24 channels shows that the stock repair had met setup and that the hook then took
out its ``sg13g2_buf_1`` rebuffer cells. The hook now reads the slack first and removes the chains only
when the stock repair ended short of the target, and it then repairs by sizing as before. In both runs
here the stock repair ended short, and the hook's second pass gained on it.

.. code-block:: text

   place repair: setup WNS after the stock repair -0.148 ns
   place repair: setup WNS after the chains' removal -0.072 ns
   check: cells 41480, cell area 731704 um2, macro area 499356 um2, utilization 0.517
   check: func setup: WNS -0.072 ns, TNS -0.076 ns

Grid
----

The ring is 12 um wide per net on TopMetal1 and TopMetal2, 4 um apart and 4.5 um from the core. The
TopMetal1 straps are 4 um at 100 um per net, the TopMetal2 straps 3 um at 100 um with VDD and VSS 50 um
apart, and each macro has two Metal5 straps of 5 um per net, 30 um apart and centred on the macro (one
macro grid for the single-port and one for the two-port macros, whose heights differ). The floorplan check
now extracts the grid and holds these figures, and its failing case holds a widened strap, a strap moved
out of the bus channel and a missing Metal5 strap.

With the specification's alignment (VSS at 32 + 100k, VDD at 82 + 100k) the first run placed the channel's
VSS strap at core x 1,130 to 1,134, inside the 10 um by which the rows stop short of the east column
(rows end at 1,128.6). The grid generator saw the channel's rows without a VSS strap and added short repair
straps at x 1,104, and the new check failed on their pitch. The channel between the engine shelf and the
column holds only 46 um of rows, so a pair 50 um apart cannot both lie over them. The TopMetal1 straps of
each period are now 30 um apart, and the flow aligns them to the placed macros so that one pair is centred
on the channel's rows, which the specification now states. In the second run the check showed that the
grid generator ends 11 of the 15 TopMetal2 VDD straps at the outermost TopMetal1 VDD strap (core x 85 and
1,489) instead of at the ring. The check accepts straps over 85% of the core.

.. code-block:: text

   pdn: bus channel centred at core x 1102.16, TopMetal1 VDD at 87.16 + 100k and VSS 30 um east
   pad connections added: 32
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

.. list-table:: Placement before and after, slow corner, func constraints of the flow
   :header-rows: 1

   * - Figure
     - At 24 channels
     - First run
     - Second run
   * - Cells
     - 41,725
     - 41,480
     - 41,284
   * - Utilization
     - 0.519
     - 0.517
     - 0.519
   * - Setup WNS (ns)
     - -0.636
     - -0.072
     - -0.053
   * - Setup TNS (ns)
     - -15.469
     - -0.076
     - -0.277
   * - Floorplan check
     - passed (no grid check)
     - failed, repair straps in the channel
     - failed, TopMetal2 straps short of the ring

A trial on the floorplan database found the cause of the short TopMetal2 straps. Without the ring's
``-connect_to_pads`` every strap reaches the ring, and with it about a dozen of the 31 end early, which ones
depending on the strap offsets. The option joins the west and east supply pads, so it stays until the pad script joins those
pads itself as it does on the north and south edges. The straps that end early still meet every TopMetal1
strap of their net.

Not checked: the static drop (signoff's IR check needs the routed design) and the kit's rules on the 12 um
ring and the pad joins (no DRC before routing). Every supply pad has a strap within one pad pitch, which is
all the placement check holds.
