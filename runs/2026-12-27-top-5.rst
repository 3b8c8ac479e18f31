Top-5 and top-6: the product, the counters and the CORDIC tags
===============================================================

The sign-off of top-4 left 28 setup endpoints at the slow corner. This record
traces each class to its cause, gives the RTL and flow changes of commits
560a85f and d1f39e9, and follows two trial builds of the top on the partition
of signoff-clean-3: top-5 (the RTL change without the CORDIC tags, stopped
after global routing) and top-6 (commit d1f39e9, 8 threads through global
routing, 6 after it). The fifth clean run, signoff-clean-5, was started from
d1f39e9 while top-6 was being built.

Causes in top-4
---------------

The setup report of top-4's sign-off (slow corner, functional mode):

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Worst slack (ns)
     - Cause
   * - ``real_high`` of the multiplier
     - -0.598
     - a 16 x 9 Booth product and its 25-bit carry chain in one cycle,
       6.8 ns of logic
   * - ``VOID_COUNT`` and ``PAIR_COUNT``
     - -0.422, -0.180
     - a ripple incrementer of 19 minimum-size cells with the event as its
       carry in (6.5 ns)
   * - ``pick_a_sum``, ``pick_b_sum``, ``pick_a_diff``
     - -0.231
     - the tone select's 4:1 multiplexer and a 17-bit carry chain (4.7 ns)
       in one cycle
   * - CORDIC stage 1 ``out_x[2]``
     - -0.174
     - 32 rebuffers in series, 3.9 ns, strung by the repair on global routes

Synthesis maps for delay against a target of the period less 2.35 ns, so
each of these chains met 5.0 ns in the mapper's model and took 6.5 to 6.8 ns
once placed and routed. The rebuffer chains came from the repair on global
routes (chains of 10, 21, 25 and 32 in top-4; 28 and 30 in signoff-clean-4),
where no chain removal ran.

Detailed routing of signoff-clean-4 stopped at 552 violations. Its first
round ended with 354 markers, of which 213 lay in one 100 um square (x 1,300
to 1,400 um, y 1,000 to 1,100 um) around the counters of the register block,
whose nets the repair on global routes had buffered (``void_count``,
``pair_count`` and ``net12xxx`` repeaters among the sources).

Changes
-------

* The three pre-adds have a stage of their own after the tone select. Each
  16 x 17 product leaves its first cycle as a sum word and a carry word
  (radix-4 Booth rows, ten rows reduced in five carry-save steps), which the
  next stage adds. tests/multiplier checks every one of the 2^33 products.
  The drift loop takes 18 cycles for one tone and 21 for four (was 17 and
  20), against 23.
* ``PAIR_COUNT``, ``TRACE_COUNT`` and ``VOID_COUNT`` step byte by byte, each
  byte on registered all-ones flags of the bytes below it.
  tests/event_counter proves the counter equal to a plain one by induction.
* The CORDIC tags load on the free-running clock (below).
* The repair on global routes runs in two sessions, the second one removing
  the rebuffer chains before it routes, since the resizer crashes in the
  global router (signal 11 in ``removeNet``) when it removes a buffer after a
  global route of the same session.
* The first placement pass stops at an overflow of 0.3.
* The net from each synchronizer's first stage stays unbuffered through
  global placement.

The first placement pass of every earlier top diverged near an overflow of
0.21 and was reverted to its best iteration (GPL-0999, iterations 382 to
395). On the new RTL it was not reverted and ran on to its 5,000th iteration
at 0.92 (GPL-1010), and ``repair_design`` then added over 60,000 buffers, so
that run was stopped. With the pass ended at 0.3 the partition's placement is
unchanged: its 4_place.rpt equals that of signoff-clean-4 line for line.

Top-5
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Failing endpoints
   * - placement
     - +0.067
     - 0
   * - after the tree
     - -0.324
     - 11
   * - global route, before repair
     - -0.914
     - 235
   * - global route, after both sessions
     - -0.775
     - 22

The multiplier, the counters and the tone select left the worst paths. The
worst path after the tree ran from ``g_cordic[3].sign_select_y`` to
``g_cordic[4].out_x[22]``, with the launch clock at 4.235 ns and the capture
clock at 3.407 ns. The launch flop hung on ``clkfar_1317258``, one of 29
far-leaf buffers (8 to 10 in earlier tops). 42 of the sinks on leaves slower
than 0.15 ns were CORDIC tags: ``out_tag`` of stage 3, for example, lay at x
1,646 to 1,729 um, about 900 um from its leaf buffer at x 2,550 um, since a
tag has no logic that holds it beside its stage. The tags now load on every
edge of the free-running clock, so the main tree reaches them where they
lie. The tree builder's ``-balance_levels`` was tried on the same placement
and gave the same clock arrivals at every CORDIC register.

Top-6
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Failing endpoints
   * - placement
     - +0.069
     - 0
   * - after the tree
     - +0.075
     - 0
   * - global route, before repair
     - -0.760
     - 230
   * - global route, first session (with buffers)
     - +0.068
     - 5 within the 0.1 ns margin
   * - global route, second session (125 rebuffers removed)
     - -0.129
     - 4

Far-leaf buffers fell from 29 to 10. After the tree the worst paths are a
configuration register into the trace readout (+0.075 ns), and no CORDIC
path is among them. The removal of the rebuffers took the configuration
path ``cfg_ki_shift[0]`` to ``integral_q[31]`` of the loop filter from
above the margin to -0.142 ns, since the rule removes every rebuffer that
drives, or is driven by, a lone buffer, which also takes out pairs that the
first session placed on purpose. The four endpoints left at global route
are all of that path. Hold at the fast corner is +0.021 ns.

Detailed routing of top-6 and signoff-clean-5
---------------------------------------------

signoff-clean-5 is the fifth ``make signoff`` from a clean clone, at d1f39e9
with 8 OpenROAD threads, started at 07:46 UTC. Its partition was signed off
again (SIGNOFF PASS, 30 checks, the figures of signoff-clean-4) and built in
1,921 s. Its top equalled top-6 report for report through global routing
(placement, tree and global-route reports identical), and its detailed
routing took the same first round.

.. list-table::
   :header-rows: 1

   * - Round
     - Violations after each pass
   * - first, 8 passes
     - 19,945, 9,018, 8,470, 1,273, 946, 715, 472, 363, 311
   * - second, after 73 antenna diodes (signoff-clean-5)
     - 2,230, 851, 748, 629, 589

The flow allows 200 markers after its rounds, and the second round was
falling by about 40 a pass, so signoff-clean-5 was stopped at 10:20 UTC and
no top check ran. The 311 markers of the first round were 177 shorts and 134
spacing faults, 243 of them on Metal2, and 240 lay in one 200 x 100 um square
(x 1,300 to 1,500 um, y 1,000 to 1,100 um). That square lies in front of the
pin group of ``u_tone2``, as did the 213 of 354 markers of signoff-clean-4.
It held 786 cells at global route (660 in top-4, whose routing ended with 22
markers). Among them were 60 delay cells (``hold*``, sg13g2_dlygate4sd3_1) on
``u_tone2``'s ``drift_meas`` inputs to ``g_input[2].meas_hold``.

Those delay cells come from the hold repair at placement, with ideal clocks,
which put one on each of the 256 drift measurement inputs of the four
partitions (266 hold buffers in all). Once the tree is built such a path
keeps +0.532 ns at the fast corner with its cell and about +0.28 ns without
it (``drift_meas[52]`` of ``u_tone2``: 0.247 ns in the cell). A trial of 20
passes in the first round, on top-6's global routes, was stopped after its
fourth pass because the machine was needed for the next trial.

Next
----

* The top repairs hold from the tree on only, so that the partitions' pin
  groups keep their rows free of delay cells (``place_hold_repair``).
* The second session of the repair on global routes removes only runs of
  three or more rebuffers. The rule of the tree stage, which also removes a
  rebuffer beside any lone buffer, took out pairs on the loop filter's shift
  select: ``cfg_ki_shift[0]`` to ``integral_q[31]`` went from at least
  +0.068 ns after the first session to -0.142 ns after the second.
* Both changes are built from top-6's synthesis in the trial top-7
  (commit fc08182, 6 threads through global routing, 7 after it).

Top-7
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Top-6
     - Top-7
   * - hold buffers at placement
     - 266
     - 0
   * - hold buffers after the tree
     - 485
     - 490
   * - setup WNS after the tree (ns)
     - +0.075
     - +0.195
   * - rebuffers removed at global route
     - 125
     - 97
   * - setup WNS / failing endpoints at global route (ns)
     - -0.129 / 4
     - +0.023 / 0
   * - hold WNS at the fast corner, global route (ns)
     - +0.021
     - +0.045
   * - first routing round, violations after each pass
     - 19,945, 9,018, 8,470, 1,273, 946, 715, 472, 363, 311
     - 18,724, 7,818, 7,304, 673, 216, 154, 103, 95, 95

The square in front of ``u_tone2``'s pin group still holds 775 cells after
the tree, 31 of them delay cells of the hold repair on paths inside the top,
and the first round now ends at 95 markers against 311. After it the antenna
check found 45 violations and placed 55 diodes.

.. list-table::
   :header-rows: 1

   * - Round of top-7
     - Violations after each pass
   * - second, after 55 diodes
     - 1,896, 472, 373, 223, 200, 181, 179, 175, 158
   * - third, after 2 diodes
     - 360, 226, 225, 215, 215, 212, 212, 212

The third round ended at 212 markers, over the 200 that the flow allows, so
the stage stopped (FLW-0401) without a routed database, and top-7 has no
repair on routed wires, sign-off or own checks. 195 of the 212 lay in the
square named below.

Of the 158 markers after the second round, 141 lay in one square of the
north spine between ``u_tone0`` and ``u_tone1`` (x 1,600 to 1,700 um, y
1,700 to 1,800 um), 143 of all on Metal2, most of them spacing faults against
the clock nets of ``u_adc_fifo``'s word gates. The spine's box there (x 1,590
to 1,760 um, y 1,690 to 1,810 um) held 891 cells at global route against 628
in top-4, 144 of them delay cells against 91. The hold repair after the tree
put them on ``u_trace_readout.buffer`` (25 on D, 21 on the scan input), the
registers that take the partitions' bin read data. The tree stage's hold
repair reported 180 insertions (RSZ-0032) in signoff-clean-4 and 490 in
top-7, and added 864 and 1,308 delay cells (sg13g2_dlygate4sd3_1). So the
next routing fault is again a crowd of hold cells, now from the tree stage.

A count of the delay cells after the tree, by the pin that each drives,
shows where they go (top-7 against signoff-clean-4):

.. list-table::
   :header-rows: 1

   * - Load
     - signoff-clean-4
     - top-7
   * - delay cells after the tree, from both hold repairs
     - 1,120
     - 1,308
   * - another delay cell (cells in series)
     - 124
     - 350
   * - ``g_input[].meas_hold`` D (from placement)
     - 254
     - 0
   * - ``u_adc_fifo`` word registers, scan input
     - 19
     - 94
   * - ``u_trace_readout.buffer``, D and scan input
     - 58
     - 82

Cells in series mean hold deficits of several delay cells each. The largest
growth is on scan inputs, where a chain can join two registers whose clocks
differ by up to the 1 ns spread between the top's gated trees and the rest
(the skew that fails the block's 0.8 ns limit); that reading was not checked
path by path. With no cells from placement, the design held 188 more delay
cells after the tree than before, and they gathered in the spine. The hold
path from ``return_data[6]`` to ``buffer[150]`` keeps +0.26 ns at the fast
corner without a cell, and which paths the spine's cells serve was not split
out.

Top-8: scan chains walked by clock net
--------------------------------------

Top-8 is top-7 with the top's scan chains stitched so that, within each
chain's slice, the flops of one clock net follow one another
(``scan_by_clock_net``), built from the same synthesis at 8 threads. The
partition keeps its order.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-7
     - Top-8
   * - hold endpoints found after the tree
     - 1,043
     - 598
   * - delay cells after the tree
     - 1,308
     - 707
   * - of them driving another delay cell
     - 350
     - 104
   * - setup WNS after the tree (ns)
     - +0.195
     - +0.186
   * - setup WNS / failing endpoints at global route (ns)
     - +0.023 / 0
     - -0.073 / 3
   * - hold WNS at the fast corner, global route (ns)
     - +0.045
     - +0.019
   * - cells / delay cells in the spine's box at global route
     - 891 / 144
     - 789 / 37

The three endpoints at global route are the loop filter's shift select from
``cfg_ki_shift[0]`` again. The scan inputs left the list of loads with the
most delay cells. The first detailed-routing round of top-8 read 19,862,
8,319, 7,354, 942, 545, 284, 168, 128 and 122 violations after its passes
(95 after top-7's first round, 311 after top-6's). Its antenna rounds were
still to run when this was written, so whether it ends under the 200 markers
that the flow allows is not known.

Next steps
----------

* Bring the top's gated trees within the skew of the rest of the tree, so
  that functional paths between them need no delay cells either and the
  block's skew meets 0.8 ns.
* Then a ``make signoff`` from a clean clone, with the top through detailed
  routing.
