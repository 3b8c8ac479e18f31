Flow history
============

How the top's flow came to be as it is, run by run. Each step names the record
that decided it; runs.rst has the run table.

* Since top-2, the CORDIC stage sums the sign of its first iteration for both
  directions and gives its operand selects sign registers of their own, and
  the top places at 0.65 with routability-driven placement and the rows in
  front of each partition pin group held to 40%, after the top's global-route
  adjustments were lowered to 0.3 on Metal2 and 0.25 on Metal3
  (2026-12-26-top-3.rst).
* Since top-3, the top repairs timing on its global routes, where buffers can
  still be placed, and repairs the routed database on fresh extractions,
  holding every cell that the repair leaves alone (2026-12-27-top-4.rst). The
  sequencer passes no pair to the partitions while it restarts after a void
  (design review DR21).
* Since top-9, the top's tree puts no rule on its subtree roots, and the routed
  repair runs again around cells that its legalization gave back their size
  (2026-12-27-top-9.rst).
* Since commit fbacd1c, the top's routed repair estimates the nets that it
  changes from their global routes at sign-off's scale, buffers long
  single-load nets on failing paths, sizes and swaps without buffering, and
  gives a register that still misses a delay cell on its clock pin within its
  launch and hold slack and within the latest register clock of the level; a
  round whose repair ends worse than it began keeps the database that it read.
  The tree's far-leaf step gives sinks that lie apart, and clock gates far
  from their driver, a buffer of their own (2026-12-27-top-10.rst).
* Since commit d38e754, the top's routed repair puts delay cells on the clock
  pin of each SRAM that comes earlier than the latest core_clk sink less
  0.74 ns, after its sizing repair and ahead of the later capture clocks
  (2026-12-28-top-11.rst).
* Since commit b266a49, the routed repair runs one round, since rounds 2 and 3
  moved nothing that they kept (2026-12-28-views.rst). The top is signed off,
  timed flat and handed off with partition views bounded against flat timing,
  and the hand-off's top models come early and late from flat figures.
* Since commit bd092c2, the late partition views take a tenth more load
  dependence and 5 ps on each output change, and the top models give each
  clock pin the effective load of the constraints' driving cell
  (2026-12-28-views.rst).
* Since release 1.2, the top's build reads the same bounded views as its
  sign-off, and the sweep plan's read registers are placed under their SRAM's
  output pins (2026-12-28-top-13.rst).
* Since commit 8a3ad10, the top's routed repair counts only the registers
  that the tree clocks for its later-clock ceiling, and buffers nets of up to
  four loads over 100 fF on failing paths at their driver. Since commit
  bc3729b, it gives SRAM inputs whose hold a later SRAM clock would take under
  the margin hold cells of their own, and one delay cell on each leaf net of
  the tree whose registers are clocked earlier than the skew window
  (2026-12-28-top-13.rst).
* Since commit 1e009a7, the top's clock tree gives a clock gate whose
  registers lie over 1,000 um apart and arrive after every other core_clk
  sink its clock from further up its branch, through a buffer at the driver
  of the net that it taps (2026-12-30-signoff-clean-18.rst).
* Since commit 231f032, the top's routed repair runs in two rounds. The
  first also repairs slew and load on the extraction and splits register
  clock delay cells whose registers are over far_leaf_slew; the second reads
  the extraction of the first one's routes, estimates nothing, takes the hold
  repair's delay cells off failing setup paths where hold keeps its margin,
  and only sizes and swaps (2026-12-31-signoff-clean-19.rst).
