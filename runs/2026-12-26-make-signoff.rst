make signoff from a clean clone
===============================

``make signoff THREADS=8`` was started in a fresh clone of commit 1adef16 with
an empty build folder, at 16:27:10 UTC. It builds both levels from their RTL,
runs the ``signoff`` command at each level with ``--record``, and then the
project's own scripts. Three earlier starts of the same kind were stopped and
begun again from an empty folder: one was ended by a mistaken stop of the
wrong process, and two were restarted at a later commit after a trial of the
top's clock stage, which runs ahead of the clean run on the same inputs,
showed a fault (commits a005551, c0f41e9 and 1adef16 in the log). The
partition's part was the same in every start.

Partition
---------

The partition was built in 1,617 s and signed off with SIGNOFF PASS (30
checks passed; frozen, rebuilt, levels and record not applicable). Its
figures went into runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS slow / typ / fast (ns)
     - Hold WNS slow / typ / fast (ns)
   * - func
     - +0.079 / +2.454 / +2.792
     - +0.156 / +0.067 / +0.016
   * - shift
     - +15.127 / +16.514 / +17.297
     - +0.156 / +0.067 / +0.016

Sign-off read the kit's standard-cell Liberty (revision 0.1.4) at all three
corners. Other figures: 23,639 synthesized cells, cell area 520,263 um2,
power 27.22 mW on the rate workload at the typical corner, static IR drop
0.082% VDD and 0.074% VSS, port skew 0.057 ns, clock-pin slew 58.6 ps at the
typical corner, DRC 0 markers (862 rules), LVS clean, coverage 100% of lines
and branches, mutants 30 of 30 and 18 of 20 in control.

The partition's repair stage ran with the committed flow/eco.tcl and a setup
margin of 0.12 ns. Its repaired database, final netlist, final reports, slow
view and latency file are the same byte for byte as those of the rerun of that
stage in build/ at 4 threads, so the flow repeats at 8 threads as at 4. The
two GDS files differ; they were not compared further.

Top
---

The top's stages up to the clock tree gave the same reports as the trial in
build/ at 6 threads: 30,361 synthesized cells, 38,146 placed cells at
52.9% density over the rows, setup -0.025 ns after placement and -0.324 ns
after the tree (12 endpoints, from the sign of y of CORDIC stages 1 and 4
into the next stage), hold -0.018 ns at the fast corner before routing. The
tree stage's skew window line puts the top's own sinks at 2.699 to 3.856 ns
against the partitions' 2.805 to 3.332 ns, 1.16 ns in all, over the 0.8 ns
limit.

Global routing did not clear its overflow. On the trial it ran over 280 extra
iterations in 30 minutes and took the non-default rule off clock nets,
among them the trunk's (GRT-0273), without ending. The congestion lies in the
band under the east plan SRAM, where the CORDIC's stage columns and their
logic pack the rows to about 100% in 40 um bins (the densest bins read 1.02 to
1.09 at y = 1,040 um, x = 2,200 to 3,240 um). The retimed CORDIC stage is
about 40% larger than the one it replaces, and the space under the SRAM is
163 um high. A trial in build/ with the columns left out (free placement, the
working tree of 3b3131b with ``datapath_columns`` emptied) placed at +0.080 ns
and its global routing was also still in its extra iterations after 15
minutes, so the columns are not the only cause: the band now holds 38,146
placed cells where top-2 held 31,005.

The clean run's global routing was still in its extra iterations (336 of
them) when the run was stopped at 18:04 UTC for landing, so no sign-off
verdict of the retimed top exists, no duration of the whole run either, and
the project's own scripts that read the routed top (flat timing, clock tree,
scan shift, outline, IR drop) did not run.

Not run or not checked
----------------------

The top's routing, repair on the routed database, stream, sign-off and the
project's own checks that read the routed top. ``make handoff`` was not run
on this build.
