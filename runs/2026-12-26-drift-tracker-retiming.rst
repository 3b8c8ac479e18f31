Drift tracker retiming and the top's clock skew
===============================================

Run top-2 ended with setup at the slow corner 0.065 ns short between stages 3
and 4 of the drift tracker's CORDIC (sign-off on the flow platform's older
Liberty), and flat timing on the kit's Liberty read -0.278 ns over 103
endpoints, the CORDIC's and the conjugate product's. The skew over every
core_clk sink was 1.038 ns against 0.8 ns. This record covers the trials that
led to commits 1821002 to c0f41e9. They were run on the top in build/ against
the partition of run backend-4 after its repair stage was rerun with a 0.12 ns
margin (the partition's sign-off on the kit's Liberty had read -0.0004 ns).
None of these trials went past the clock tree, so none is a row of the run
table.

Cause
-----

The worst path of top-2 at sign-off, from ``g_cordic[3].out_x[8]`` to
``g_cordic[4].out_y[23]``, splits as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - ns
   * - launch clock, through the stage 3 gate and four buffer levels below it
     - 3.322
   * - capture clock, through the stage 4 gate and three levels (less 0.210
       reconvergence)
     - 2.950 + 0.210
   * - clock-to-output
     - 0.415
   * - logic, two dependent 26-bit iterations
     - about 5.2
   * - repair buffers on the path (seven rebuffer and placement buffers)
     - 1.12

The buffers come from the spread of each stage. Each stage's registers lay
over 1.3 mm along the band under the east plan SRAM (x from 2,000 to
3,330 um, 160 um high), so the sign of y fanned out over the whole width and
the carry chains ran along it.

Placement trials
----------------

Timing is the flow's own at the slow corner after placement and its repair,
with ideal clocks, on the worst CORDIC path.

.. list-table::
   :header-rows: 1

   * - Trial
     - CORDIC stage
     - Placement
     - WNS before repair (ns)
     - WNS after repair (ns)
   * - top-2
     - two plain iterations
     - free
     - n/a
     - +0.044 (worst path of the design, an SRAM read)
   * - A
     - both directions summed as plain multi-operand sums
     - free
     - -1.426
     - -0.447
   * - B
     - as A
     - stage output registers in columns, 160 um apart
     - -0.521
     - -0.142
   * - C
     - both directions in carry-save form, one carry chain each
     - columns
     - -0.660
     - +0.067
   * - D
     - as C, sign of y registered three more times
     - columns
     - -0.781
     - -0.032
   * - E (commit 32c141c)
     - as D
     - columns, loop filter's sum registers after the last stage
     - n/a
     - -0.025

In trial A, Yosys shared the first iteration's partial sums between the two
directions, so the carry chains stood in series again, and it folded the
multiplexer between two sums back into one sum with a multiplexed operand.
The committed form writes each sum as carry-save steps with one adder at the
end and selects with gates. The columns cut the spread of each stage to its
own 160 um, and took 0.3 to 0.9 ns off the worst path. The stage test
(tests/cordic) and the top testbench passed on every form.

The conjugate product moved to two cycles, because its 16x17 multiply had
read -0.268 ns in flat timing. Its two halves then read +0.064 and +0.195 ns
after placement. The plan word of a register access is registered beside each
plan SRAM, since the SRAM's clock-to-output at the slow corner is 5.48 ns and
the old path to the read data register crossed the band (three wire buffers);
it then read +0.184 ns with the SRAMs clocked with their neighbours.

The top's synthesis grew from 24,820 to 30,361 cells, over the specification's
planned 28,000 (sign-off's bar is 1.5 times that); design review entry DR13.

Clock trials
------------

The partitions' views now give the earliest and latest clock arrival at their
sinks as well as the mean (1.005 and 1.506 ns after the pin at the slow
corner). After the tree and the balance the partitions' sinks spanned 2.805
to 3.332 ns and the top's own 2.450 to 3.824 ns, the latest being the gated
trees of the conjugate product's halves and of the CORDIC stages. These are
built apart from the rest of the top's tree, below their clock gates.

.. list-table::
   :header-rows: 1

   * - Trial (placement E)
     - Result
   * - delay cells ahead of each leaf more than 0.70 ns before the latest sink,
       one timing update a cell
     - over 20 minutes, not finished
   * - the same, one cell a leaf in each of six rounds
     - 200 cells (the limit), top's range 2.708 to 3.824 ns: wider
   * - each gate whose sinks arrive more than 0.70 ns after the partitions'
       earliest sink moved one buffer up its branch (27 gates)
     - top's range 2.450 to 3.824 ns; some CORDIC stages clocked 0.8 ns before
       the stage ahead of them, and the repair after the tree strung 28
       buffers on one such path (setup -4.658 ns)

Neither correction is in the flow (commit c0f41e9). The skew over every sink
stays open in signoff/pending. Bringing the gated trees in needs a tree that
balances them against the rest, not a correction after it.
