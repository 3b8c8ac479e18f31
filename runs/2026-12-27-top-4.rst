Top-4: where the routed top loses its setup
============================================

Run top-3 met setup after the tree (+0.158 ns) and missed it by 1.338 ns at
sign-off. This record splits that loss into its stages on the same database,
tries the routed-database repair in rounds, and adds a repair on the global
routes. All trials below started from the databases of top-3, whose flow the
third ``make signoff`` (signoff-clean-3, commit a894944, 8 threads) reproduced
exactly through global routing: the same +0.158 ns after the tree and the
same -0.932 ns over 231 endpoints at global route as top-3 at 6 threads. That
run was stopped in the top's detailed routing at 02:04 UTC, since its outcome
was then known from the trials.

Where the time goes
-------------------

The worst path of top-3, ``pick_a_diff`` to ``real_high`` through the
drift tracker's multiplier, at three stages (slow corner, ns):

.. list-table::
   :header-rows: 1

   * - Part
     - After the tree (placement estimate)
     - Sign-off of top-3
   * - launch clock at ``pick_a_diff``
     - 3.525
     - 3.207
   * - capture clock at ``real_high`` (less the period)
     - 3.361
     - 2.949
   * - data, clock pin to D
     - 6.36
     - 7.99
   * - of which the xnor2_1 net ``_02615_``
     - 0.504 (39 fF)
     - 1.311 (106 fF)

The clock arrives earlier on the routed wires at both ends, and the capture
end gains 0.09 ns more than the launch end. Most of the loss is in the data
path. The net ``_02615_`` read 38.8 fF on the routed database before the
repair and 106 fF after it: the repair resized one of its loads, and the
reroute of that net went round the spine's south mouth. The other failing
paths lost 0.2 to 0.6 ns each, spread over many nets, which already shows at
global route (-0.932 ns against +0.158 ns after the tree). On the routed
database before any repair the top read -1.059 ns over 108 endpoints.

Repair on the routed database
-----------------------------

Each trial below repaired the routed database of top-3 and was then
extracted again and timed with the sign-off corner's capacitance (x1.12),
which gave top-3's -1.338 ns to the picosecond on its own database.

.. list-table::
   :header-rows: 1

   * - Repair
     - Its own estimate
     - After the reroute (WNS / endpoints)
   * - one round, plain legalization (top-3)
     - -0.065
     - -1.338 / 67
   * - a second round on that, unchanged cells held
     - -0.716
     - -1.343 / 58
   * - one round, unchanged cells held, resized cells that found no room
       within 15 um back to their size (39 of them)
     - -0.814
     - -0.962 / 94
   * - a second round on that, held the same way (28 back)
     - -0.863
     - -0.927 / 76

With a plain legalization the 217 new and resized cells moved 52 others over
10 um, a clock buffer by 101 um, and resized cells up to 52 um, so the routes
made afresh matched nothing that the repair had timed. Holding the unchanged
cells makes the estimate hold (-0.814 against -0.962), but the band is too
full to resize in place, and the second round gains little. The resizer's
buffering never worked here: with global routes it stopped on RSZ-0075
("makeBufferedNet failed") on every driver of the worst paths, and without
them the first pin swap crashed (signal 11 in ``GlobalRouter::addDirtyNet``).
The held form with two rounds went into the flow (a894944), because its
reroute keeps what the repair saw.

Repair on the global routes
---------------------------

Buffers can still be placed and routed before detailed routing, so the top
now repairs on its global routes (bfeb224). On the tree database of top-3:

::

    0* |  0 |   0 |   0 | 0 |   0 | +0.0% | -0.913 | -51.9 | -71.2 | 289 | u_drift_tracker.real_high\[23\]$_DFF_P_/D
    final |  0 | 534 | 409 | 0 | 316 | +0.1% | -0.493 | -7.7 | -7.4 | 59 | u_drift_tracker.real_high\[23\]$_DFF_P_/D

After the incremental reroute and the antenna diodes, the flow's report read
-0.616 ns over 72 endpoints at global route (-0.932 over 231 before), with
hold -0.029 ns at the fast corner on the register port inputs. The first try
loaded both modes and spent its effort on the scan outputs, which read 2.7 ns
short there because the port budgets count from the mean clock arrival of one
mode only, so the repair session now loads the functional mode alone.

The same database was then routed and repaired in two held rounds, in the
trial's build folder at 6 threads (RTL of a894944, flow of bfeb224). Detailed
routing left 22 violations for sign-off. Before the repair it read -0.744 ns
(-1.059 for top-3), the first round ended at -0.631 ns over 30 endpoints
after its reroute, and the second at -0.598 ns over 28 endpoints (TNS
-5.920 ns), all timed on fresh extractions. The final stage streamed its GDS,
and ``signoff run signoff/cotdr.toml --only slack`` on that database read the
same setup at the slow corner (-0.598 ns, 28 of 8,855 endpoints, -5.92 ns in
all) and passed the other 35 slack items. Its figures, slow / typical / fast
corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup
     - Hold
   * - func
     - -0.598 / +1.894 / +2.521
     - +0.172 / +0.082 / +0.023
   * - shift
     - +0.029 / +3.068 / +4.698
     - +0.172 / +0.082 / +0.023

Shift setup at the slow corner fell from +0.454 ns (top-3) to +0.029 ns,
since the repair on global routes times the functional mode only. Every
remaining functional path but one counter bit ends in the drift tracker, 14
of them at ``real_high``:

::

    u_drift_tracker.real_high[22]$_DFF_P_/D   9.827   10.458   -0.631 (VIOLATED)
    u_reg_block.u_core_registers.void_count[30]$_DFFE_PN0P_/D   9.447   9.844   -0.397 (VIOLATED)
    u_drift_tracker.pick_a_sum[15]$_DFF_P_/D   9.649   9.949   -0.300 (VIOLATED)

The ``real_high`` path is 28 cells deep after its register: the Booth
encoding of the 9-bit slice, the partial-product compression and the carry
tree of its 25-bit sum, with its source register (a size-1 scan flop) driving
115 fF. It takes about 6.4 ns of logic at the slow corner, so that no repair
of wires gives it the 0.6 ns that it lacks. The next step is in the RTL: a
register inside the multiply (the drift loop has 3 of its 23 cycles to spare
with four tones), rather than another split of the factors.

Trials that did not go on
-------------------------

Each was judged at placement, after the tree or at global route, and
stopped:

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement WNS
     - After the tree
     - Global route
   * - top-3 flow (reference)
     - +0.022
     - +0.158
     - -0.932, no overflow
   * - spine mouth held to 40% for 150 um
     - -0.330
     - -0.490
     - no overflow after 12 extra iterations; stopped in antenna repair
   * - ABC target 4.0 ns instead of 5.0 ns (33,484 cells, +8%)
     - +0.076
     - +0.149
     - overflow after 30 extra iterations; stopped
   * - one site of padding beside every cell
     - -0.569
     - not run
     - not run
   * - multiplier factors split at bits 12 and 6 (31,897 cells)
     - -0.513
     - not run
     - not run

The split multiplier was checked bit-exact (every 16-bit against every
17-bit operand, 2^33 vectors, and the top bench), but its new 16 by 5 slice
was the worst path at placement, against +0.055 ns with the 8-bit split on the
same RTL otherwise, and a mapping of the two stages alone estimated 0.1 to
0.2 ns gained for about 1,000 cells. It was not taken.

Clock skew over the block
-------------------------

On top-3's final database at the slow corner, each arrival the mean of its
early and late one, the top's own sinks span 2.387 ns (plan SRAM
``g_sram[0]``) to 3.428 ns (a CORDIC stage register). Without the two plan
SRAMs the registers alone span 0.945 ns, from 2.483 ns to 3.428 ns. The 25
sinks later than 3.30 ns are all on the gated trees of CORDIC stages 1 to 3.
The plan SRAMs' read paths keep 0.475 ns of setup slack, so they could be
clocked about 0.2 ns later, but that alone leaves the registers at 0.945 ns
against 0.8 ns. No change was tried.

Clean run at 5027ec4
--------------------

``make signoff THREADS=8`` was started at 02:50:11 UTC in a fresh clone of
commit 5027ec4 with an empty build folder (run signoff-clean-4), with the DR21
change in the RTL, the repair on global routes and the held repair rounds.
The partition was built in 1,676 s and signed off with SIGNOFF PASS, 30
checks passed, with the same figures as signoff-clean-2 (setup +0.079 ns,
hold +0.016 ns). The top synthesized to 30,892 cells and read +0.055 ns after
placement, +0.004 ns after the tree and -0.497 ns over 50 endpoints at global
route after its repair there. Its detailed routing converged more slowly than
top-4's on the same flow: 396 violations after the eighth pass, then 27
antenna nets, and 943, 670, 594 and 552 violations in the passes after the
diodes, at about five minutes a pass. With 200 violations allowed it could not
pass, so the run was stopped at 05:42 UTC in the top's detailed routing. Its
top has no routed database, and none of its top checks ran.

Not run
-------

Of the trials here only top-4 reached sign-off, and only its slack group was
run (no DRC, LVS, bench or other group). The other repair figures are the
flow's own timing of a fresh extraction at the sign-off corner's capacitance,
which matched sign-off to the picosecond where both were run.
