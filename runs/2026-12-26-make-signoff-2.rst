Second make signoff from a clean clone
======================================

``make signoff THREADS=8`` was started at 19:22:53 UTC in a fresh clone of
commit 0595864 with an empty build folder (run signoff-clean-2). Two changes
to the top's placement settings were pulled into the clone while the
partition was being built, because trials of the top's placement ran beside
it: commit 6aecdc2 at about 19:34, and nothing after it. Neither touched a
file that the partition's stages read, so the partition was built from the
same inputs as at 0595864. The run's shell was held (SIGSTOP) from about
19:51 until 20:12:47 while the 0.60 and pin-escape trials of run top-3 were
judged, so the top's build started at 20:12:47 from 6aecdc2.

Partition
---------

The partition was rebuilt in about 30 minutes (the step's 2,991 s include the
hold) and signed off with SIGNOFF PASS, 30 checks passed, with the same
figures as signoff-clean: setup +0.079 / +2.284 / +2.750 ns and hold
+0.156 / +0.067 / +0.016 ns (func, slow / typical / fast), shift setup
+15.040 ns slow, 31,628 placed cells, 27.22 mW, IR drop 0.082%, coverage
100% / 100%, mutants 30 of 30 and 18 of 20 in control.

Top
---

The top's stages matched the trial of run top-3 at 0.55: 31,026 synthesized
cells, setup -0.114 ns after placement and -0.484 ns after the tree's repair,
and global routing without overflow. Detailed routing did not converge:

::

    [INFO DRT-0199]   Number of violations = 17220.
    [INFO DRT-0199]   Number of violations = 7466.
    ...
    [INFO DRT-0199]   Number of violations = 172.
    [INFO ANT-0002] Found 29 net violations.
    [INFO DRT-0199]   Number of violations = 1435.
    ...
    [INFO DRT-0199]   Number of violations = 642.
    [ERROR FLW-0401] 642 routing violations remain, see build/cotdr/6_2_route_drc.rpt

The first pass ended at 172 violations, but each round of antenna diodes
reopened the crowded band, and the second round ended at 642, over the 200
that the stage lets through. At 0.55 the cells are spread over every free
row, which lengthens the nets that cross the band. The step failed after
6,611 s. The steps after it (scan shift, flat timing, the physical checks)
each started the top's detailed routing again, since they need its GDS, so
the run was stopped at 22:06 in the scan shift step. The top's sign-off had
started without a layout and was stopped with it. The four-state simulation
passed.

Outcome
-------

The partition is signed off again from an empty build folder. The top has no
routed database from this run, and its flow was changed afterwards to the
placement with the pin group escapes (93c1f3a), whose routing is recorded as
run top-3. No duration of a whole run exists.
