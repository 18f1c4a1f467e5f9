Host reply register and the last ECO pass's buffers: the run of commit faea5c2
==============================================================================

This record holds the run of commit faea5c2, built with ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8``
in one pass from a clean clone. The clone was made at commit 8d992e4 and moved forward twice while its
route stage ran, to 3d1922a during detailed routing and to faea5c2 during the ECO stage's first pass. The
three commits differ only in ``flow/eco.tcl`` and in documents. Their changes act only in the ECO stage's
last pass, which ran with faea5c2's script, and the first two passes behave alike under all three, so
the run stands for a clean run of faea5c2. Against record 027 it registers the engine's host reply, sums
the multiplier's product in three sections and buffers every net over its limit in the last ECO pass.
The electrical limits and the clock slew now pass, and setup falls to -1.96 ns on the multiplier's
product.

Changes
-------

Commit 8d992e4 registers the engine's host reply flag and its read data a cycle after the data reach the
macro wrapper's register, so both leave for the register file from flops of their own (loop chapter,
memory schedule). The reply then comes at most 12 cycles after the request, within the owner's 24
cycles that the SPI read timing allows. The same commit forms the product in three 12-bit sections, each
upper one for both carries into it, and gives the phase accumulator's second upper sum its carry-in in a
bit of its own. The bench, coverage and ``make multiplier`` pass, and copies with the product's upper
select stuck or a Booth digit lost fail ``make multiplier``.

Commit faea5c2 makes the ECO stage's last pass buffer at their driver also the nets that were over their
limit on its own extraction, as the trial in record 027 showed.

Global route and ECO stage
--------------------------

The global-route repair ended at -5.30 ns on 103 endpoints, the worst through a ``sg13g2_a221oi_1`` on
0.37 pF with a 7.0 ns edge into the register file's read data, which the ECO stage's electrical repair
mended. The multiplier's product stage read -2.17 ns there.

.. code-block:: text

   eco slack: before slow setup -6.034 ns, hold 0.171 ns, recovery 0.435 ns, removal 0.231 ns
   eco slack: after slow setup -1.865 ns, hold -0.127 ns, recovery 1.558 ns, removal 0.255 ns
   eco slack: after slow setup -1.866 ns, hold -0.143 ns, recovery 0.830 ns, removal 0.372 ns
   eco slack: setup slow setup -1.796 ns, hold -0.143 ns, recovery 0.830 ns, removal 0.372 ns
   eco: 1 nets over their limit on the extraction buffered at their driver pin
   eco electrical: after capacitance 0 pins over, worst 0 fF at none (limit 0 fF), and 15 pad pins
   eco slack: after slow setup -1.961 ns, hold 0.188 ns, recovery 0.830 ns, removal 0.372 ns

The product path runs from ``partial_sum[3]`` through 38 cells and 7.6 ns of logic into ``product[31]``,
with its capture clock 0.29 ns before its launch clock. Record 027's two halves took 33 cells and 7.0 ns.
The three sections gave no shorter chain, since synthesis maps each cone to the 7.14 ns period that it is
given without wires, whatever the RTL's structure.

Sign-off
--------

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.9607 ns (at least 0), u_core.u_multiplier.partial_sum[3]$_DFF_PN0_/Q to u_core.u_multiplier.product[31]$_DFF_PN0_/D; 39 of 17280 endpoints miss, by 35.22 ns in all
   fail synth/test=adc: fails from seed1: BENCH FAIL, after: CHECK FAIL adc protocol at 146406.5 ns: 2 errors
   fail pending/slew/*: nothing fails under the pending row cbc_chip:clocks:slew/*: remove the row
   SIGNOFF FAIL cbc_chip-workload (not signed off): 24 passed; failed: gatesim, clocks; open: routing, slack

The electrical limits pass in every mode, and the clock slew passes (131 ps at the typical corner). The
clocks check fails only on the pending row for the clock slew, which nothing fails under any more, and
the landed ``signoff/pending`` drops the row. With that file, ``signoff run --only clocks,electrical`` on
the same tree passes both (32 of 32 and 37 of 37 items). No ``read_data`` endpoint misses. The 39 setup misses are 23 of the product's
flops, 15 of the engine's ``perturbation`` register and one multiplicand flop.

Gatesim fails on the synthesized netlist in the four runs that use the ADC (``test=adc`` and the three
``test=resets`` runs), each with two protocol errors from the first conversion: a conversion started
while ``adc_cs_n`` was low, and 9 clock edges where the converter takes 16. The same runs pass on the
final netlist and on the RTL, the equivalence check passes, and record 027's synthesized netlist, with the
same ADC RTL, passed them. The ADC clock is the core clock divided by a flop and taken through a
multiplexer, and a simulation that orders that clock's edge after the data launched on the same core edge
would show this. That reading was not checked, and the failure stays open.

The project's checks pass. The clock report reads 2.68 ns of insertion and 0.49 ns of skew at the slow
corner in every mode, and 1.33 and 0.32 ns at the fast one. The scan chain check passes with groups of
1,963 to 2,038 flops (3.68%), group 0 holding 65 flops more than in record 027. Scan simulation, hold area
(3.30%), signal layers (0 of 51,287 signal nets above Metal5) and the final four-state reset simulation
pass, and each failing case fails. Power and IR are 110.1 mW and 0.68% in the full-lock workload and
21.5 mW in scan shift. Coverage is 99.5% of lines and 98.2% of branches, and mutants 28 of 30 and 18 of 20.

.. list-table:: Records 025, 027 and 028, slow corner unless stated
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Record 025
     - Record 027
     - Record 028
   * - Setup after the global-route repair (ns), endpoints
     - -1.449, 165
     - -3.064, 181
     - -5.302, 103
   * - After the ECO stage, setup (ns)
     - -0.236
     - -0.974
     - -1.961
   * - Setup at sign-off, func (endpoints)
     - -0.24 ns (8)
     - -0.97 ns (99)
     - -1.96 ns (39)
   * - Clock slew, typical
     - 251 ps on 6 pins
     - passes
     - passes
   * - Capacitance
     - passes
     - 337 fF on 1 pin
     - passes
   * - Clock report, slow (insertion and skew)
     - 2.82 and 0.48 ns
     - 2.97 and 0.68 ns
     - 2.68 and 0.49 ns
   * - Gatesim
     - passes
     - passes
     - fails on the synthesized netlist (ADC)
   * - Cell area (um2)
     - 1,022,930
     - 1,017,893
     - 1,023,147

.. image:: routed-028.png
   :width: 320
   :alt: routed cbc_chip of commit faea5c2

Not run or not checked
----------------------

The mbist workload's power and IR ran after the sign-off, as ``make signoff`` runs them, and were not read
into this record. ``make handoff`` and ``signoff run --release`` were not run on this tree, and nothing of
it goes into the integration notes. ``runs/signoff.csv`` is record 025's, since neither record 027 nor this
run was a release candidate.

The product stage shows the limit that every setup attempt since record 021 has met: synthesis maps each
cone to the 7.14 ns period without wires, so a change of the RTL's adder structure comes back as a chain
of about the same depth. The next step is a shorter period for synthesis on the product and the engine's
slot decode, judged at global route.
