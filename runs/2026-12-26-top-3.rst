Top-3: global routing of the retimed top
========================================

The retimed top of signoff-clean (commit 1adef16) placed and got through its
clock tree, but global routing never cleared its overflow. This record covers
the trials that found the cause and the changes of commits b3a9027, 0595864
and 6aecdc2 that came from them. Each trial was judged at global routing,
started from a saved database with ``global_route -allow_congestion`` so that
it ends and reports its overflow. None of them went on to detailed routing
except the first, which was stopped early.

Layer adjustments
-----------------

The top used the partition's global-route adjustments (0.5 on Metal2, 0.4 on
Metal3, 0.1 above). Those take more than half of Metal2 away before a net is
routed, and the band has only Metal2 to Metal5 for all of the top's nets,
since the partitions block every routing layer below TopMetal1. The same tree
database of signoff-clean was routed at three settings:

.. list-table::
   :header-rows: 1

   * - Metal2 / Metal3 / Metal4 / Metal5
     - Metal2, Metal3 tracks left after derating
     - Outcome
   * - 0.5 / 0.4 / 0.1 / 0.1
     - 160,125 / 230,099
     - overflow, 108 extra iterations, stopped
   * - 0.4 / 0.3 / 0.1 / 0.1
     - 199,788 / 261,868
     - overflow, stopped
   * - 0.3 / 0.25 / 0.05 / 0.05
     - 224,004 / 285,347
     - no overflow in 25 s; Metal2 41%, Metal3 48%, Metal4 17%, Metal5 29% used

The last setting went into flow/cotdr/backend.tcl. On that database it read
setup -0.895 ns at global route (268 endpoints, all in the CORDIC), and the
first two passes of detailed routing left 10,109 and 9,163 violations, where
top-2 had 10,932 and 3,774. That run was stopped there, because the RTL
change below replaced its database.

CORDIC stage
------------

The tree stage of signoff-clean put every failing path from a stage's input
sign (``out_y[25]`` of the stage before) to the next stage's outputs:

::

    -0.324 ns  u_drift_tracker.g_cordic[4].u_stage.out_y[25]$_DFF_P_/Q -> u_drift_tracker.g_cordic[5].u_stage.out_y[24]$_DFF_P_/D
    -0.128 ns  u_drift_tracker.g_cordic[1].u_stage.out_y[25]$_DFF_P_/Q -> u_drift_tracker.g_cordic[2].u_stage.out_y[22]$_DFF_P_/D

That sign selected 68 operand bits, the selected y operand then went through a
26-bit carry chain to the sign of the first iteration's y, and that sign in
turn selected 68 result bits. Commit b3a9027 sums the first iteration's y for
both directions from the registers and lets the input sign choose between the
two signs, so the carry chain no longer waits for the select. The x and y
operand selects also got sign registers of their own (five copies in all), so
that no sign register drives more than 26 selects. tests/cordic passed on
60,000 vectors through all seven stages, and the top testbench passed 15 of
15 runs. The top grew from 30,361 to 31,026 synthesized cells.

Placement
---------

With the new stage, the datapath columns were compared with free placement
at the same density of 0.65:

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup after placement (ns)
     - Setup after the tree's repair (ns)
     - Global route
   * - columns, stage of 1adef16 (signoff-clean)
     - -0.025
     - -0.324
     - overflow at 0.5 / 0.4, none at 0.3 / 0.25
   * - free, 0.65, stage of b3a9027
     - +0.105
     - +0.205 (hold +0.065 fast)
     - overflow at 0.3 / 0.25
   * - free, 0.65, routability-driven
     - +0.069
     - not run
     - overflow at 0.3 / 0.25 on the placed database
   * - free, 0.60, routability-driven
     - not reached
     - not run
     - the placer's routability mode diverged (final weighted congestion
       3.68 after 2,057 iterations), and repair then found 4,424 slew
       violations, so the trial was dropped
   * - free, 0.65, routability-driven, pin group escapes at 40%
     - +0.022
     - +0.158 (hold +0.080 fast)
     - 1 overflow on Metal3 after 3 extra iterations on the placed database,
       at the spine's south mouth; none after the tree (5 extra iterations),
       Metal2 42%, Metal3 47%
   * - free, 0.55, routability-driven
     - -0.114 (TNS -0.614)
     - -0.484 (TNS -2.831, 18 endpoints), hold +0.029 fast
     - no overflow, placed and after the tree; after the tree Metal2 42%,
       Metal3 49%

Free placement is faster after the tree, so the columns were dropped
(0595864). Free placement at 0.65 packs the band evenly and more tightly than
the columns did, and its global routing overflowed, with or without the
placer's routability mode. The routability mode's own estimate put the worst
0.5% of the band at 1.23 to 1.28 times its capacity. The congestion report of
the 0.65 trial with routability mode (overflow 22 on Metal3 and 1 on Metal4)
put 16 of its 18 markers along the band's north edge between x = 1,300 and
2,000 um, in front of the northern partitions' pin groups, where their nets
turn along the band, and the other 2 at the south edge.

The placer reports a minimum feasible density of 0.54: the top's cells, at
about 591,000 um2 after the placer's inflation, need 54% of the 1.07 mm2 of
free rows, most of which lie in the band. A target of 0.55 therefore spreads
the cells over nearly every free row, the spine and the east strip included.
That placement routes globally without overflow before and after the tree,
and was taken for the clean run (6aecdc2), at a cost in setup of about 0.7 ns
after the tree against free placement at 0.65.

Holding the rows in front of each pin group to 40% (partial placement
blockages 40 um deep, 30 um beyond the group on each side) at 0.65 keeps the
band's cells where the tree stage can meet timing and leaves the pin escapes
their tracks. It was found after the clean run had started, and it is the
top's flow from commit 93c1f3a (run top-3, built on from its tree stage).

Routing and repair
------------------

The placement with the pin group escapes (93c1f3a) was taken on from its tree
stage through global and detailed routing, the repair on the routed database
and the final stage, in build folder of the trial, with the partition of
signoff-clean. Its placed top has 35,851 cells (550,669 um2, 51.0% of the
rows). Detailed routing converged where the clean run at 0.55 did not:

::

    [INFO DRT-0199]   Number of violations = 18532.
    [INFO DRT-0199]   Number of violations = 8279.
    [INFO DRT-0199]   Number of violations = 7446.
    [INFO DRT-0199]   Number of violations = 491.
    [INFO DRT-0199]   Number of violations = 137.
    ...
    [WARNING FLW-0411] 16 routing violations left for sign-off, see build/cotdr/6_2_route_drc.rpt

The first setup repair on the routed database crashed in the resizer's
buffer removal (signal 11 in ``UnbufferMove``), so the repair at the top now
keeps every buffer (f03a317), and the stage was run again with that change.
On extracted parasitics it started at -1.059 ns over 108 endpoints and ended
at -0.031 ns over 3 by its own estimate, after three attempts that each
stopped on RSZ-0074 (a global route that misses a pin) and left that net
alone. The reroute of the 217 changed cells ended with no violation and no
antenna.

The final report, on the final extraction, reads setup -0.945 ns (TNS -7.353
ns, 14 endpoints) at the slow corner and hold +0.028 ns at the fast one; shift
reads +0.797 ns setup. Every failing path runs from
``u_drift_tracker.pick_a_diff[10]`` through one net into the product
registers ``real_high``:

::

    2    0.115    1.483    1.191    5.972 ^ _29607_/Y (sg13g2_xnor2_1)

The driver stands in the spine at y = 1,417 um and its two loads in the band
at y = 1,247 to 1,259 um, 170 um away, but the net carries 0.115 pF, the
load of several hundred micrometres of wire: its route detours around the
spine's south mouth, where the placed database's last global-route overflow
was. The repair did not mend this path. Two of the attempts stopped with RSZ-0074
on nets along it (driven by ``_46519_`` and ``_46536_``), which the flow then
leaves alone, and the xnor's own net was neither sized nor buffered. The next
fix is on this net and the spine's mouth: buffering it in the repair on
extracted parasitics, and holding the spine's mouth as the pin group escapes
are held.

Sign-off and own checks
-----------------------

``signoff run signoff/cotdr.toml -j 4`` was run on the routed top-3, with the
top testbench of commit 21b0b91, without ``--record``. By landing it had
passed lock, design, size, structure, equiv, grid, antenna, parasitics,
electrical, corners, placement, crossings, power, macros, routing, ir,
bench, clocks, constrained, sdc, exceptions and coverage, and reported slack
open:

::

    OPEN  slack        35 of 36 items passed, 415 s
            fail setup/func/slow_1p08V_125C: -1.3379 ns (at least 0), u_drift_tracker.pick_a_diff[10]$_DFF_P_/Q to u_drift_tracker.real_high[22]$_DFF_P_/D; 67 of 8855 endpoints miss, by 15.28 ns in all

Its DRC, LVS, gate-level simulation, mutants and RTL checks had not finished,
so no verdict of the run exists. From its timing reports: setup +1.666 and
+2.391 ns at the typical and fast corners, hold +0.091, +0.020 and +0.176 ns
(typical, fast, slow), and shift setup +0.454 ns at the slow corner.

The project's own checks on top-3 gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - func slow fails, -1.338 ns setup over 67 endpoints and +0.156 ns
       hold; func fast (+2.388 / +0.016 ns), shift slow (+0.454 / +0.156 ns)
       and shift fast pass; every path across a partition boundary passes
   * - clock insertion and skew
     - core_clk insertion 3.639 / 1.716 ns (slow / fast); each partition
       0.512 / 0.212 ns; over the block 1.041 ns at the slow corner, over
       0.8 ns, and 0.504 ns fast
   * - ADC capture
     - passes; adc_clk insertion 1.426 / 0.583 ns, lane skew 0.169 /
       0.055 ns, pin statement 0.485 ns setup and 0.414 ns hold
   * - scan shift
     - passes on all 20 chains
   * - outline, channel, TopMetal2
     - pass (channel 29.76 um, no cells)
   * - static IR drop on the chip grid
     - top 0.599% VDD and 0.259% VSS (limit 1.0%), partition in the top
       0.342% and 0.163% (limit 2.0%)
   * - four-state simulation
     - passes

The IR drop check read the top's power table of this sign-off run and the
partition's of signoff-clean-2.

Not run or not checked
----------------------

The 0.65 trial with routability mode alone was not taken through the tree.
The trial at 0.60 diverged and gave no usable placement. Run top-3 was built
from its placement on in the trial's build folder, not by ``make signoff``
from a clean clone; the clean run at 6aecdc2 failed in detailed routing
(runs/2026-12-26-make-signoff-2.rst). The trial's flow files differ from
commit f03a317 only in comments, and its stages were marked current by date
after the change, not rerun.
