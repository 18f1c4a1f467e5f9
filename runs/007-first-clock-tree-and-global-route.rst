First clock tree and global route
=================================

The placed database of the CI flow at commit 33c028b was taken on through the stock clock tree and global
route in a scratch copy of the flow, to find the work that lies after placement. Nothing of this run is in
the flow yet.

Global route first stopped at once on every signal port:

.. code-block:: text

   [ERROR DRT-0302] Unsupported multiple pins on bterm adc_cnv

The pad script that ``flow/floorplan.py`` writes calls ``place_bondpad``, which already gives each signal
port a pin on its bond pad, and then ``place_io_terminals``, which adds a second pin on the pad cell's own
pin. Removing the ``place_io_terminals`` line leaves one pin a port, and global route then reads the design.
The fix is not in ``flow/floorplan.py`` yet.

With that fix global route did not converge. A diagnostic run with five overflow rounds ended as below, with
the vertical overflow in the core where nets cross the SRAMs (only Metal5 is free over them) and between the
six macros of the east column, and horizontal overflow through the east pads.

.. code-block:: text

   Metal2  usage 31.9%  overflow 1519
   Metal3  usage 32.8%  overflow 1363
   Metal4  usage 15.2%  overflow 3954
   Metal5  usage 15.0%  overflow  231
   total   usage 21.0%  overflow 7067

.. list-table:: Timing after the stock clock tree, placement parasitics, func constraints
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - slow
     - -0.063
     - -0.403
   * - fast
     - +3.135
     - -4.391

The fast-corner hold misses are on ``adc_cnv`` and ``adc_cs_n`` against the forwarded ``adc_sck`` and on
``scan_en`` into the adc domain's scan-enable pins. They were read with both corners loaded in one session,
which mixes the divided clock's latencies (a trap that the closing notes describe), so they still need a
one-corner reading. Reading the constraints again after the tree changed no slack.

Next work: the DRT-0302 fix in the floorplan generator, routing channels beside the east SRAM column and
room for the pad nets at the east edge, and the adc port's hold. Detailed route, extraction and every
sign-off check after placement have not run.
