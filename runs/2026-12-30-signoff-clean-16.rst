signoff-clean-16: the top's routed repair leaves too many routing violations
============================================================================

``make signoff THREADS=8 THREADS_cotdr=7`` in a clean clone of 8f571bf, the
commit of signoff-clean-15 with the top's global-route adjustments at 0.25
(Metal2) and 0.15 (Metal3). It started at 03:58 UTC on 2026-12-30. The block
is not signed off by it.

What ran
--------

build_tone_channel passed in 2,008 s, and the partition's final netlist and
DEF equal signoff-clean-15's byte for byte. The partition's sign-off ran
beside the top's build and ended in SIGNOFF PASS (the figures of
signoff-clean-15's record).

The top's global route ran without overflow (Metal3 at 47% of its capacity)
and read setup +0.063 ns at the slow corner. Detailed routing left 5
violations. The routed repair then read:

.. code-block:: text

    [INFO FLW-0519] worst setup -1.562 ns, hold -0.125 ns (slow) and -0.044 ns (fast) before repair
    [INFO FLW-0526] 24 long nets buffered
    [INFO FLW-0535] core clock sinks from 2.398 to 3.848 ns at the slow corner, skew 1.450 ns; SRAM clock floor 3.108 ns
    [INFO FLW-0537] 4 SRAM clock delay cells added, 0 SRAM input hold cells
    [INFO FLW-0540] latest core clock sink 3.848 ns at the slow corner, register clock floor 3.108 ns
    [INFO FLW-0543] 414 delay cells on 1957 register clocks up to the skew floor
    [INFO FLW-0521] worst setup 0.151 ns, hold 0.147 ns (slow) and 0.035 ns (fast) after placement
    [INFO FLW-0501] 3104 cells new, moved or resized

At 5,100 s, while this repair's reroute ran, the build step was ended by a
kill aimed at a trial's build of the same stage, whose command line it
shared, and the steps after it started without the top's layout. The scan
shift step began a second repair session in the same folder, which was
stopped within a minute but had truncated the first session's log. The
remaining steps were stopped. The first repair session was not ended and ran
on to its end:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 386.
    [INFO ANT-0001] Found 0 pin violations.
    [ERROR FLW-0502] 386 routing violations remain, see build/cotdr/6_3_eco_drc.rpt

Cause
-----

The latest core_clk sinks at the global route are the sweep plan words'
registers behind the sequencer's clock gate (``plan_freq``, 4.16 ns of
network latency at the slow corner, the earliest sink 2.25 ns). The routed
repair keeps the skew over every sink within 0.8 ns by clocking earlier
registers later, so a late gated subtree lifts the floor for the whole band.
On trial 3 of run top-13 the latest sink was at 3.457 ns and 94 delay cells
went on 551 register clocks, and the repair changed 843 cells. Here the floor
of 3.108 ns took 414 cells on 1,957 register clocks and 3,104 changed cells,
and the reroute of the crowded band did not clear. Its first reroute ended
with 178 violations after its eight passes. Each antenna round then added
diodes and routed again, which opened 3,733 violations at the first pass of
round 1 and left 332 at its end, and round 2 went from 894 to 386 with no antenna fault left. Why the
gated subtree comes out later on this netlist was not traced further.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-13 trial 3
     - signoff-clean-16
   * - synthesized top cells
     - 31,100
     - 31,204
   * - global route overflow
     - 0
     - 0 (74 at the old adjustments, signoff-clean-15)
   * - setup before the routed repair (ns)
     - not recorded here
     - -1.562
   * - core clock sinks at the slow corner (ns)
     - 2.324 to 3.457
     - 2.398 to 3.848
   * - delay cells on register clocks
     - 94 on 551
     - 414 on 1,957
   * - cells changed by the repair
     - 843
     - 3,104
   * - routing violations after the repair
     - 0
     - 386

Not run: the top's final stage, its sign-off, flat timing, clock insertion
and skew, the ADC capture table, scan shift, outline, TopMetal2 and IR drop
on the top. A trial build of the same routed database in signoff-clean-15's
clone, run beside it, logged the same repair and the same violation counts as
far as it ran, and was stopped during the second antenna round.
