Top rebuilt on the signed-off partition (top-2)
===============================================

The top was built again from its RTL, with the synthesis that keeps the RTL's
register names, on the views of the backend-4 partition, against the faults
that run top-1 showed in sign-off. 4 OpenROAD threads throughout.

Faults of top-1 and their fixes
-------------------------------

.. list-table::
   :header-rows: 1

   * - top-1 miss
     - Cause found
     - Change
   * - five trunk nets open (routing, LVS, parasitics)
     - segments of the double-width trunk wires were lost when the detailed
       router ran again on the routed database (the nets had 36 fF after
       routing and 7.6 fF after the repair stage)
     - the trunk's rule keeps double spacing at default width
   * - branch to u_tone0's clock pin shorted into the partition
     - a 0.4 um wire at a 0.3 um pin on the partition's edge
     - the branches keep the default rule
   * - VSS shorted to pins on the north and south edges (LVS short)
     - rows on the die's edges put rails and their via stacks on the pins
     - those rows are removed
   * - VDD on Metal1 shorted to u_tone0's obstruction
     - cut_rows left three rows inside the partition's halo, where an SRAM's
       halo meets it
     - rows under a partition's halo are cut back
   * - 7 Metal4 spacing markers at the north partitions' edge
     - core straps ended 0.58 um short of partition pins that lie under them
     - Metal4 and Metal5 straps stop 5 um from the partitions
   * - ADC port skew 0.691 ns
     - capture flops on their own driver arrived 0.7 ns before the rest of
       adc_clk
     - a delay cell and buffers ahead of the capture driver until they meet
       the mean of the rest (1.464 ns against 1.444 ns at the tree stage)
   * - clock-pin slew 154.6 ps at typ
     - a leaf of CORDIC tags driven over a long last wire
     - a buffer at the sinks of every leaf over 0.15 ns at the slow corner
       (8 leaves)
   * - setup repair on the routed database stopped by RSZ-0074
     - a net whose global route misses a pin; a fresh global route did not
       cure it
     - the repair is run again with that net left alone
   * - gatesim failed on partition assertions
     - the bench started the design's assertions at time zero, before the
       reset synchronizers had passed a reset from a random start
     - assertions are turned on once core_rst_n is released
   * - rtl: 282 registers and 16 SRAM address inputs
     - FSM recoding and constant flops removed by synthesis
     - FSM extraction off, constant flops kept

A trial on the backend-3 views with tree repeaters every 150 um instead of 300
(to cure the slew) gave 1,110 tree buffers against 890, and the global route
no longer converged: 367 overflows after ten extra iterations, at the mouth of
the spine between the band and the north partitions (x 1,500 to 1,800 um, y
1,200 to 1,390 um), through which every net between the band and the spine
passes. It was stopped, and the leaf buffers above took its place.

Placement to routing
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - func setup WNS / TNS, slow (ns)
     - hold WNS, fast (ns)
     - Other
   * - placement
     - +0.044
     - +0.039
     - 31,005 cells
   * - clock tree and both repairs
     - -0.912 / -29.3
     - +0.077
     - 890 tree buffers, 2 balance buffers ahead of the top's root
   * - global route
     - -0.868 / -124.1
     - 0.000
     - no overflow after 11 extra iterations
   * - detailed route
     - n/a
     - n/a
     - 0 violations after the eighth pass and two antenna rounds

Every setup miss lies in the drift tracker's CORDIC stages, as in top-1. A
stage does two vectoring iterations, two dependent 26-bit additions, which take
about 5.3 ns of logic at the slow corner; the repair's buffers on the spread
datapath add about 1.1 ns more.

Repair on the routed database
-----------------------------

The stage now makes a fresh global route before it repairs, and the repair
still stopped on ``RSZ-0074`` (``place14092/X``, found route to 1 pins,
expected 2). It now leaves such a net alone and runs again, without removing
buffers: a second attempt that removed buffers crashed in the resizer
(``UnbufferMove``, signal 11). The stage's own view of setup at the slow corner
(the routed parasitics scaled by 1.12, the kit's Liberty):

.. code-block:: text

   hold repair            12 buffers, +0.032 ns
   setup, first attempt   -0.431 -> -0.118 ns, stopped on RSZ-0074
   setup, second attempt  -0.118 -> -0.000 ns, 34 resized, 127 pin swaps
   buffering round        +0.002 ns

The reroute of the 100 changed cells' nets then gave back up to 0.12 ns: the
final flow report reads -0.111 ns over 20 endpoints. A variant with a setup
margin of 0.1 ns reached +0.055 ns in its own view and -0.243 ns after the
reroute, and was not used. A buffer at each SRAM output whose load is over
60 fF mended the one electrical miss of the first sign-off of this run
(``u_sweep_plan.g_sram[0]`` ``A_DOUT[53]``, 65.33 fF against 64 fF).

Sign-off
--------

``signoff run signoff/cotdr.toml -j 6 --record``: SIGNOFF FAIL, 27 checks
passed. ``antenna`` fails on one net that the repair stage routed again, whose
one round of antenna repair had left it (the flow's final check saw it and
left it to sign-off)::

    FAIL  antenna  nets: 1 nets break an antenna rule: net16927 on Metal2 at output16927/A
          (ratio 446.83, at most 200.00)

``slack`` stands open under its pending row::

    OPEN  slack  setup/func/slow_1p08V_125C: -0.064785 ns,
          u_drift_tracker.g_cordic[3].u_stage.out_x[8]$_DFF_P_/Q to
          u_drift_tracker.g_cordic[4].u_stage.out_y[23]$_DFF_P_/D; 7 of 8342 endpoints miss, by 0.232 ns in all

.. list-table::
   :header-rows: 1

   * - Check
     - top-1
     - top-2
   * - routing, LVS
     - trunk open in five nets, 14 router markers, one short
     - clean, 0 router markers
   * - DRC
     - not finished
     - 0 markers
   * - antenna
     - passes
     - one net over the ratio, then clean after a second repair round
   * - rtl
     - 282 registers, 16 SRAM inputs differ
     - passes
   * - gatesim
     - fails on partition assertions
     - 20 of 20
   * - clocks (ADC port skew, clock-pin slew)
     - 0.691 ns, 154.6 ps
     - pass
   * - electrical
     - 305.3 fF against 300 fF
     - passes
   * - setup WNS, func slow
     - -0.127 ns, 12 endpoints
     - -0.065 ns, 7 endpoints

The repair stage now repeats its antenna round, as detailed routing does: the
second round left no violation, and the stage was run again from the same
routed database. Its repair came out the same, and the second sign-off run
(``--record``) gave the same slack to the picosecond, with ``antenna``
passing. A last whole run, after the antenna row had left signoff/pending,
ends ``SIGNOFF OPEN cotdr (not signed off): 30 passed; open: slack``. The
figures below are from that layout.

The project's scripts on the final netlists and parasitics of both levels:

.. code-block:: text

   flat timing   func slow  setup -0.278 ns (103 endpoints, all in the top's drift tracker)
                 func fast  hold  +0.016 ns; shift slow and fast pass
   clock tree    insertion 3.645 / 1.692 ns, skew in each partition 0.512 / 0.212 ns,
                 skew over every sink 1.038 ns (FAIL, limit 0.8) / 0.483 ns
   adc capture   insertion 1.440 / 0.592 ns, worst setup 4.748 ns, worst hold 0.432 ns
   scan shift    20 of 20 chains pass
   outline       channel 29.76 um, no cells; no TopMetal2
   IR drop       top 0.246% VDD, 0.252% VSS (limit 1.0%); partition 0.337%, 0.158%

Flat timing reads the kit's Liberty, whose cells are slower than the copy that
sign-off reads, and is 0.21 ns worse on the same CORDIC paths. The block's
skew runs from the second plan SRAM, clocked early on purpose, to the CORDIC's
gated trees, whose leaves carry the buffers that cured the clock-pin slew.
