Runs
====

One row per run that decided something. Timing is at the slow corner with 5% derates and the
specification's uncertainties, in func mode with ideal clocks unless the record says otherwise. Hold is at
the fast corner. The DRC column counts the detailed router's violations.

.. list-table::
   :header-rows: 1
   :widths: 24 14 10 10 10 10 8 14

   * - Record
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``001-first-synthesis``
     - synthesis
     -
     -
     -
     -
     -
     -
   * - ``002-first-placement`` (32 channels)
     - placement
     - -1.477
     - -167.7
     - met
     -
     -
     - 819,675
   * - ``003-placement-24-channels``
     - placement
     - -0.636
     - -15.47
     - met
     -
     -
     - 735,868
   * - ``004-grid-and-repair-hook``
     - placement
     - -0.072
     - -0.076
     - met
     -
     -
     - 731,704
   * - ``005-placement-after-engine-timing``
     - placement
     - -0.016
     - -0.045
     - met
     -
     -
     - 731,849
   * - ``006-strobes-outside-test-mode``
     - placement
     - +0.002
     - 0
     - +0.001
     -
     -
     - 733,502
   * - ``007-first-clock-tree-and-global-route``
     - global route (not converged)
     - -0.063
     - -0.110
     - -4.391
     - 7,067
     -
     -
   * - ``008-floorplan-channels-and-clock-tree``
     - global route (not converged after the tree)
     - +0.003
     - 0
     - -4.105
     - 3,975
     -
     -
   * - ``009-first-routed-chip-and-signoff`` (extracted, sign-off)
     - routed GDS, sign-off
     - -8.215
     - -2,899
     - -1.256
     - 2,061
     - 4,803
     - 865,567
   * - ``010-clean-route-fill-and-clock-gates``, first run (extracted, sign-off)
     - routed, filled GDS, sign-off
     - -7.679
     - -1,949
     - -1.055
     - 0
     - 0
     - 870,963
   * - ``010-clean-route-fill-and-clock-gates``, second run (extracted, sign-off)
     - routed, filled GDS, sign-off
     - -7.672
     - -1,534
     - -0.989
     - 5
     - 0
     - 856,823
   * - ``011-clock-balance-and-eco`` (extracted, sign-off)
     - routed, filled GDS, sign-off
     - -4.332
     - -1,616
     - -0.632
     - 4
     - 0
     - 890,090
   * - ``011-clock-balance-and-eco``, clean clone of 81b0d0e (extracted, sign-off)
     - routed, filled GDS, sign-off
     - -4.332
     - -1,616
     - -0.632
     - 4
     - 0
     - 890,090
   * - ``012-tree-buffers-and-repair-after-balance`` (extracted before the ECO stage, flow constraints)
     - detailed route, ECO stage failed
     - -4.545
     - not read
     - -0.112 (slow corner)
     - 0
     - 0, and 55 after the ECO stage
     -
   * - ``013-eco-route-on-the-new-tree`` (extracted, sign-off)
     - routed, filled GDS, sign-off
     - -5.280
     - -791
     - -0.165
     - 0
     - 0
     - 894,345
   * - ``014-second-eco-pass`` (extracted, sign-off)
     - routed, filled GDS, sign-off
     - -4.729
     - -893
     - -0.165
     - 0
     - 0
     - 895,069
   * - ``015-scripted-clock-trunk`` (extracted, sign-off)
     - routed, filled GDS, sign-off
     - -3.793
     - -505
     - -0.312
     - 0
     - 0
     - 900,559
   * - ``016-estimate-leaf-gates-floorplan`` (trials on record 015's netlist, new floorplan, platform figures)
     - global route
     - -2.053
     - -48.1
     -
     - 0
     -
     - 738,787 (placed)
   * - ``017-eco-timing-repair`` (third ECO pass on record 015's result, its own extraction, no sign-off)
     - ECO stage
     - -3.284
     - not read
     - 0.016
     -
     - 0
     - not read
   * - ``018-pin-registers-reset-stages-routed`` (extracted, sign-off's timing checks on ECO pass 1)
     - routed, first ECO pass
     - -1.054
     - -39.1
     - -0.169
     - 0
     - 0
     - 997,485
   * - ``019-engine-band-test-taps-release-run`` (sign-off of the release run, hold in shift)
     - routed, filled, signed off
     - -1.251
     - -14.9
     - -0.232
     - 0
     - 0
     - 1,012,520
   * - ``020-release-1.0``
     - release of record 019
     -
     -
     -
     -
     -
     -
   * - ``021-multiplier-digits-clock-taps-release-run`` (sign-off of the release run; recovery from ``rst_n``, hold in shift)
     - routed, filled, signed off
     - -1.257
     - -5.3 (recovery -82.8)
     - -0.109
     - 0
     - 0
     - 1,015,430
   * - ``022-release-1.1``
     - release of record 021
     -
     -
     -
     -
     -
     -
   * - ``023-reset-branches-beat-bound-release-run`` (sign-off of the release run; removal from ``rst_n`` in shift)
     - routed, filled, signed off
     - -0.835
     - -10.6 (removal -0.6)
     - -0.155
     - 0
     - 0
     - 1,018,406
   * - ``024-release-1.2``
     - release of record 023
     -
     -
     -
     -
     -
     -
   * - ``025-carry-select-test-clock-balance-release-run`` (sign-off of the release run)
     - routed, filled, signed off
     - -0.236
     - -0.89
     - 0.050
     - 0
     - 0
     - 1,022,930
   * - ``026-far-clone-groups-run`` (sign-off of commit 4b49297, reverted)
     - routed, filled, signed off
     - -1.055
     - -24.8
     - removal -0.103
     - 0
     - 0
     -
   * - ``027-operand-selects-far-register-join-run`` (sign-off of commit c39396d)
     - routed, filled, signed off
     - -0.974
     - -18.4
     - 0.051
     - 0
     - 0
     - 1,017,893
   * - ``028-host-reply-register-eco-buffers-run`` (sign-off of commit faea5c2)
     - routed, filled, signed off
     - -1.961
     - -35.2
     - 0.007
     - 0
     - 0
     - 1,023,147
   * - ``029-synthesis-without-generic-mapping-run`` (sign-off of commit 52f2a8a)
     - routed, filled, signed off
     - -1.124
     - -11.5
     - 0.037
     - 0
     - 0
     - 1,028,489
   * - ``030-lock-flags-slew-limit-run`` (commits b8b6e3b to d38e7a2, see the record)
     - routed, signed off
     - -1.157
     - -4.6
     - 0.032
     - 0
     - 0
     -
   * - ``031-fault-mends-drive-pass-run`` (commit 2fc51bb, sign-off at 31148af)
     - routed, filled, signed off
     - -0.731
     - -6.1
     - 0.043
     - 0
     - 0
     - 1,063,901
   * - ``032-trace-decode-multiplier-split-run`` (commit f4ead70, stopped)
     - routed, second ECO pass
     - -0.945
     -
     -
     - 0
     - 0
     -
   * - ``033-multiplier-block-run`` (commit 8b05928, see the record)
     - routed, filled, signed off
     - -0.014
     - -0.014
     - 0.022
     - 0
     - 0
     - 1,053,943
   * - ``034-grid-bars-sram-diodes-run`` (commit 561d166, not finished)
     - routed, third ECO pass
     - +0.055
     - 0
     -
     - 0
     - 0
     -
   * - ``035-sram-diodes-after-repair-run`` (commit ef9e35f)
     - routed, filled, signed off
     - +0.115
     - 0
     - 0.046
     - 0
     - 0
     - 1,064,793
