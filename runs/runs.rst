Run table
=========

Each row is one run of the flow on this machine, with 4 OpenROAD threads.
Timing is from the last stage's report: setup at slow_1p08V_125C and hold at
fast_1p32V_m40C, with 5% derate and the specification's uncertainty, on
estimated parasitics for placement and global route and on extracted ones for
sign-off. Overflow and DRC counts are n/a where the run stopped before
routing. Up to backend-1, cells exclude fill, decap and tie cells and area is
the placed standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - core_clk WNS / TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - place-1
     - caa1d8e
     - tone_channel
     - placement
     - -0.114 / -0.205
     - +0.024
     - n/a
     - n/a
     - 31,492
     - 494,638
   * - place-1
     - caa1d8e
     - cotdr
     - placement
     - -1.175 / -109.533
     - +0.091
     - n/a
     - n/a
     - 33,574
     - 511,681
   * - place-2
     - 1b99fb3
     - tone_channel
     - placement
     - +0.029 / 0
     - +0.029
     - n/a
     - n/a
     - 26,634
     - 442,191
   * - place-2
     - 1b99fb3
     - cotdr
     - placement
     - -0.022 / -0.022
     - +0.106
     - n/a
     - n/a
     - 30,443
     - 488,088

   * - backend-1
     - (scratch)
     - tone_channel
     - detailed route
     - -0.707 / -31.291 at global route
     - -0.100 at global route
     - 0
     - 0
     - 31,492
     - 494,638
   * - backend-2
     - 171b493
     - tone_channel
     - sign-off
     - +0.120 / 0 (sign-off)
     - +0.035 (sign-off)
     - 0
     - 0
     - 31,502
     - 513,624
   * - backend-3
     - 510b0bd
     - tone_channel
     - sign-off
     - +0.179 / 0 (sign-off)
     - +0.019 (sign-off)
     - 0
     - 0
     - 31,382
     - 515,126
   * - top-trial-1
     - (scratch)
     - cotdr
     - global route
     - -1.517 / -192.289
     - -0.007
     - 0
     - n/a
     - n/a
     - n/a
   * - top-trial-2
     - (scratch)
     - cotdr
     - global route
     - -1.041 / -111.784
     - -0.016
     - 0
     - n/a
     - n/a
     - n/a
   * - top-1
     - 224bc7e
     - cotdr
     - final (flow report)
     - -0.160 / -1.377
     - +0.033
     - 0
     - 14 (router)
     - n/a
     - 570,493
   * - backend-4
     - 1af7d84
     - tone_channel
     - sign-off, SIGNOFF PASS
     - +0.063 / 0 (sign-off)
     - +0.035 (sign-off)
     - 0
     - 0
     - 31,628
     - 520,247
   * - top-2
     - a7ad95c
     - cotdr
     - sign-off
     - -0.065 / -0.232 (sign-off)
     - +0.057 (sign-off)
     - 0
     - 0
     - n/a
     - 577,550
   * - signoff-clean
     - 1adef16
     - tone_channel
     - sign-off, SIGNOFF PASS
     - +0.079 / 0 (sign-off)
     - +0.016 (sign-off)
     - 0
     - 0
     - 31,628
     - 520,263
   * - signoff-clean
     - 1adef16
     - cotdr
     - global route, overflow not cleared
     - -0.324 / -1.188 (after the tree)
     - -0.018 (after the tree)
     - not cleared
     - n/a
     - 38,146 (placed)
     - 571,278 (placed)
   * - signoff-clean-2
     - 6aecdc2
     - tone_channel
     - sign-off, SIGNOFF PASS
     - +0.079 / 0 (sign-off)
     - +0.016 (sign-off)
     - 0
     - 0
     - 31,628
     - 520,263
   * - signoff-clean-2
     - 6aecdc2
     - cotdr
     - detailed route, 642 violations left
     - -0.639 / -52.513 (global route)
     - -0.154 (global route)
     - 0
     - 642
     - 36,159 (placed)
     - n/a
   * - top-3
     - f03a317
     - cotdr
     - final (flow report)
     - -0.945 / -7.353 (final)
     - +0.028 (final)
     - 0
     - 0
     - 35,851 (placed)
     - 550,669 (placed)
   * - signoff-clean-3
     - a894944
     - tone_channel
     - sign-off, SIGNOFF PASS
     - +0.079 / 0 (sign-off)
     - +0.016 (sign-off)
     - 0
     - 0
     - 31,628
     - 520,263
   * - signoff-clean-3
     - a894944
     - cotdr
     - detailed route, stopped
     - -0.932 / -71.417 (global route)
     - -0.047 (global route)
     - 0
     - n/a
     - 35,851 (placed)
     - 550,669 (placed)
   * - signoff-clean-4
     - 5027ec4
     - tone_channel
     - sign-off, SIGNOFF PASS
     - +0.079 / 0 (sign-off)
     - +0.016 (sign-off)
     - 0
     - 0
     - 31,628
     - 520,263
   * - signoff-clean-4
     - 5027ec4
     - cotdr
     - detailed route, stopped
     - -0.497 / -7.914 (global route, after its repair)
     - +0.036 (global route)
     - 0
     - 552 (fifth pass after the antenna round)
     - 30,892 (synthesized)
     - n/a
   * - top-4
     - bfeb224 (RTL of a894944)
     - cotdr
     - final, sign-off slack group only
     - -0.598 / -5.920 (sign-off)
     - +0.023 (sign-off)
     - 0
     - 22
     - n/a
     - n/a
   * - top-5
     - RTL of 560a85f without the free tags, flow of d1f39e9
     - cotdr
     - global route
     - -0.775 / -7.462 (global route, after its repair)
     - -0.191 (global route)
     - 0
     - n/a
     - 31,017 (synthesized)
     - n/a
   * - top-6
     - d1f39e9
     - cotdr
     - detailed route, first round
     - -0.129 / -0.443 (global route, after its repair)
     - +0.021 (global route)
     - 0
     - 311 (first round)
     - 35,020 (placed)
     - 547,991 (placed)
   * - signoff-clean-5
     - d1f39e9
     - tone_channel
     - sign-off, SIGNOFF PASS
     - +0.079 / 0 (sign-off)
     - +0.016 (sign-off)
     - 0
     - 0
     - 31,628
     - 520,263
   * - signoff-clean-5
     - d1f39e9
     - cotdr
     - detailed route, stopped
     - -0.129 / -0.443 (global route, after its repair)
     - +0.021 (global route)
     - 0
     - 589 (fifth pass of the second round)
     - 35,020 (placed)
     - 547,991 (placed)
   * - top-7
     - fc08182
     - cotdr
     - detailed route, failed
     - +0.023 / 0 (global route, after its repair)
     - +0.045 (global route)
     - 0
     - 212 (third round; 95 after the first)
     - n/a
     - n/a
   * - top-8
     - 41fe263
     - cotdr
     - detailed route, first round
     - -0.073 / -0.189 (global route, after its repair)
     - +0.019 (global route)
     - 0
     - 122 (first round)
     - n/a
     - n/a
   * - top-9
     - b1863aa
     - cotdr
     - routed-database repair
     - -0.109 (extracted, after the repair)
     - +0.051 (extracted)
     - 0
     - 0 (every round)
     - n/a
     - n/a
   * - signoff-clean-6
     - b1863aa
     - tone_channel
     - sign-off, SIGNOFF PASS
     - +0.079 / 0
     - +0.016
     - 0
     - 0
     - n/a
     - n/a
   * - signoff-clean-6
     - b1863aa
     - cotdr
     - sign-off, SIGNOFF FAIL (slack open)
     - -0.107 / -0.196, 3 endpoints
     - +0.051
     - 0
     - 0
     - n/a
     - 635,380
   * - signoff-clean-7
     - eb4d60b
     - tone_channel
     - sign-off, SIGNOFF PASS
     - +0.084 / 0
     - +0.016
     - 0
     - 0
     - n/a
     - 520,270
   * - signoff-clean-7
     - eb4d60b
     - cotdr
     - sign-off, SIGNOFF OPEN (slack)
     - -0.896 / -11.96, 26 endpoints
     - +0.066
     - 0
     - 0
     - n/a
     - 637,400
   * - signoff-clean-8
     - b16f248
     - tone_channel
     - sign-off, SIGNOFF PASS
     - +0.084 / 0
     - +0.016
     - 0
     - 0
     - n/a
     - 520,270
   * - signoff-clean-8
     - b16f248
     - cotdr
     - sign-off, SIGNOFF FAIL (clocks; slack open)
     - -0.123 / -0.340, 4 endpoints
     - +0.065
     - 0
     - 0
     - n/a
     - 636,809
   * - top-10
     - (trial)
     - cotdr
     - sign-off's slack and clocks groups
     - +0.063 (extracted, after the third round)
     - +0.030
     - 0
     - 0
     - n/a
     - n/a
   * - signoff-clean-9
     - 7297403
     - tone_channel
     - sign-off, SIGNOFF PASS
     - +0.084 / 0
     - +0.016
     - 0
     - 0
     - n/a
     - 520,270
   * - signoff-clean-9
     - 7297403
     - cotdr
     - sign-off, SIGNOFF PASS
     - +0.095 / 0
     - +0.073
     - 0
     - 0
     - n/a
     - 636,473
   * - top-11
     - (trial)
     - cotdr
     - flat timing, clock tree script and sign-off's timing groups
     - +0.031 / 0
     - +0.034
     - 0
     - 0
     - n/a
     - n/a
   * - signoff-clean-10
     - d38e754
     - tone_channel
     - sign-off, SIGNOFF PASS
     - +0.084 / 0
     - +0.016
     - 0
     - 0
     - n/a
     - 520,268
   * - signoff-clean-10
     - d38e754
     - cotdr
     - sign-off, SIGNOFF PASS
     - +0.031 / 0
     - +0.034
     - 0
     - 0
     - n/a
     - 636,746
   * - top-12
     - (trial)
     - cotdr
     - routed repair and final stage, built on the first bounded views
     - -1.839 / n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff-clean-11
     - b266a49
     - tone_channel
     - sign-off, SIGNOFF PASS
     - +0.084 / 0
     - +0.016
     - 0
     - 0
     - 31,629
     - 520,268
   * - signoff-clean-11
     - b266a49
     - cotdr
     - sign-off on the bounded views, SIGNOFF PASS
     - +0.031 / 0
     - +0.034
     - 0
     - 0
     - 40,742
     - 636,746
   * - signoff-clean-12
     - bd092c2
     - tone_channel
     - sign-off, SIGNOFF PASS
     - +0.084 / 0
     - +0.016
     - 0
     - 0
     - 31,629
     - 520,268
   * - signoff-clean-12
     - bd092c2
     - cotdr
     - sign-off on the bounded views, SIGNOFF PASS
     - +0.031 / 0
     - +0.034
     - 0
     - 0
     - 40,742
     - 636,746
   * - top-13 trial 2
     - (trial)
     - cotdr
     - final stage, built on the bounded views, placer's own placement
     - -0.048 / -0.102
     - +0.039
     - 0
     - n/a
     - n/a
     - n/a
   * - top-13 trial 3
     - (trial)
     - cotdr
     - final stage, bounded views, plan read registers under their SRAM,
       routed repair of bc3729b (attempt 3)
     - +0.037 / 0
     - +0.010
     - 0
     - n/a
     - n/a
     - n/a
   * - signoff-clean-15
     - c5d0dbc
     - tone_channel
     - sign-off, SIGNOFF PASS
     - +0.041 / 0
     - +0.024
     - 0
     - 0
     - 31,780
     - 523,752
   * - signoff-clean-15
     - c5d0dbc
     - cotdr
     - global route, stopped with overflow
     - +0.200 / 0 (clock tree)
     - +0.070 (clock tree)
     - 74
     - n/a
     - n/a
     - n/a
   * - signoff-clean-16
     - 8f571bf
     - tone_channel
     - sign-off, SIGNOFF PASS
     - +0.041 / 0
     - +0.024
     - 0
     - 0
     - 31,780
     - 523,752
   * - signoff-clean-16
     - 8f571bf
     - cotdr
     - routed repair, stopped with routing violations
     - +0.151 / 0 (repair's estimate)
     - +0.035 (repair's estimate)
     - 0
     - 386
     - n/a
     - n/a
   * - signoff-clean-18
     - 1e009a7
     - tone_channel
     - sign-off, SIGNOFF PASS
     - +0.041 / 0
     - +0.024
     - 0
     - 0
     - 31,780
     - 523,752
   * - signoff-clean-18
     - 1e009a7
     - cotdr
     - sign-off, SIGNOFF FAIL
     - -0.951 / -9.496
     - +0.041
     - 0
     - 0
     - 40,851
     - 639,612
   * - signoff-clean-19
     - 4594ec4 (231f032 from the routed repair)
     - tone_channel
     - sign-off, SIGNOFF FAIL (rtl), signoff-clean-18's partition
     - +0.041 / 0
     - +0.024
     - 0
     - 0
     - 31,780
     - 523,752
   * - signoff-clean-19
     - 4594ec4
     - cotdr
     - detailed routing, stopped with 557 violations
     - -0.454 / -13.562 (global route)
     - +0.006 (global route)
     - 0
     - 557
     - 41,708 (global route)
     - n/a
   * - x2
     - 4594ec4 on signoff-clean-18
     - cotdr
     - routed repair round 2, final
     - -0.339 / -0.690
     - +0.041
     - 0
     - 18
     - n/a
     - n/a
   * - x3
     - 231f032 on signoff-clean-18
     - cotdr
     - routed repair round 2, final
     - -0.227 / -0.435
     - +0.041
     - 0
     - 0
     - n/a
     - n/a
   * - signoff-clean-20
     - 8cb5d5b (5fc96c4 for signoff/pending)
     - tone_channel
     - sign-off, SIGNOFF FAIL (rtl, only its stale pending row); SIGNOFF PASS run again without it
     - +0.101 / 0
     - +0.036
     - 0
     - 0
     - 31,634
     - 517,550
   * - signoff-clean-20
     - 8cb5d5b
     - cotdr
     - sign-off, SIGNOFF FAIL (slack, clocks, levels)
     - -0.301 / -1.543
     - -0.208 (-0.440 at the slow corner)
     - 0
     - 0
     - 43,084
     - n/a
   * - x4
     - 8cb5d5b on x3
     - cotdr
     - routed repair round 3, final
     - +0.117 / 0
     - +0.041
     - 0
     - 0
     - n/a
     - n/a
   * - x5
     - 03bb468 without its FLW-0558 line, on x1
     - cotdr
     - routed repair round 2, final
     - -0.191 / -0.360
     - +0.041
     - 0
     - 0
     - n/a
     - n/a
   * - signoff-clean-22
     - 424a496
     - tone_channel
     - sign-off, SIGNOFF PASS
     - +0.101 / 0
     - +0.036
     - 0
     - 0
     - n/a
     - 517,550
   * - signoff-clean-22
     - 424a496
     - cotdr
     - sign-off, SIGNOFF FAIL (clocks, only its stale pending row; slack open); run again without the row, SIGNOFF FAIL (rtl; slack open)
     - -0.141 / -0.673
     - +0.031 (+0.070 at the slow corner)
     - 0
     - 0
     - n/a
     - n/a

place-1 used the partition with the constant-multiplier FIR at 12 taps and the
stock adder and multiplier mapping. place-2 used the multiply-accumulate FIR at
8 taps and the arithmetic mapping of the record below. From backend-2 on, rows
that reached sign-off give its figures (max and min RC, 5% derate), and cells
and area include tie cells. backend-3 is the partition on the frozen outline.
backend-4 and top-2 were built after the synthesis change that keeps the RTL's
register names.
The top's trials ran on the outline of place-2. signoff-clean is one
``make signoff`` from a clean clone at 8 OpenROAD threads, the first on the
kit's Liberty at sign-off and the first with the retimed drift tracker; its
top stopped in global routing (2026-12-26-make-signoff.rst). signoff-clean-2
is the second such run, whose top failed detailed routing
(2026-12-26-make-signoff-2.rst). top-3 was built at 6 OpenROAD threads in a
trial's build folder on the partition of signoff-clean, from the placement
with the pin group escapes (2026-12-26-top-3.rst). signoff-clean-3 is the
third ``make signoff`` from a clean clone, stopped in the top's detailed
routing once trials had shown its outcome; through global routing its top
matched top-3 exactly. top-4 took the tree database of signoff-clean-3 on
through the repair on global routes and two held repair rounds on the routed
database, at 6 threads in a trial's build folder, and was timed on its own
extraction and by sign-off's slack group alone, not signed off
(2026-12-27-top-4.rst). signoff-clean-4 is the fourth clean run, at 5027ec4:
its partition was signed off, and its top was stopped in detailed routing
with 552 violations left (same record). top-5 and top-6 were built in trial
build folders on the partition of signoff-clean-3, top-5 at 8 threads through
global routing, top-6 at 8 threads through global routing and 6 after it.
signoff-clean-5 is the fifth clean run, at d1f39e9: its partition was signed
off again, its top equalled top-6 through global routing, and it was stopped
in the second round of detailed routing (2026-12-27-top-5.rst). top-7 took
top-6's synthesis through the flow of fc08182 in a trial build folder, and
top-8 took it through the same flow with the top's scan chains walked by
clock net. top-9 took top-8's placement on from the tree stage with no rule on
the subtree roots, at 6 threads in a trial build folder, and signoff-clean-6
is the sixth clean run, at b1863aa, whose top equalled top-9 through the
routed-database repair and was the first top since top-4 to reach sign-off
(2026-12-27-top-9.rst). signoff-clean-7 is the seventh clean run, at eb4d60b,
the first whole ``make signoff`` to end with every step run (1 h 55 min); its
top was built on a partition whose repair had rerouted its swapped cells (same
record). signoff-clean-8 is the eighth, at b16f248, with the free-clock copies
of DR25 (same record). top-10 is trial W, which took signoff-clean-8's
placement through the changed tree and three rounds of a routed repair that
changed between them, at 8 threads in a trial build folder; signoff-clean-9
is the ninth clean run, the first whose top is signed off: started at
fbacd1c, its top built at 7297403 and signed off at f10e13a, which only
takes the top's setup row off the pending list (2026-12-27-top-10.rst).
top-11 is trial Y, which took signoff-clean-9's routed top and partition
through the routed repair of d38e754, the final stage and the project's flat
timing and clock tree scripts at 8 threads in a trial build folder;
signoff-clean-10 is the tenth clean run, at d38e754, the first with all 11
steps passed (2 h 26 min), whose synthesis and routed databases equal
signoff-clean-9's byte for byte and whose repaired top equals top-11
(2026-12-28-top-11.rst).
top-12 is trial A, which took signoff-clean-10's partition and the top's
synthesis through the top's build with the top timed on the first bounded
partition views, at 8 threads in a trial build folder; its figure is the
extracted setup after the routed repair, slow corner
(2026-12-28-views.rst). signoff-clean-11 is the eleventh clean run, at
b266a49, the first whose top is signed off on the bounded views
(2 h 42 min, 11 steps passed); its hand-off comparison then showed the two
residues of that record. signoff-clean-12 is the twelfth, at bd092c2, with
both residues mended and one routed repair round (2 h 14 min, 11 steps
passed); its netlists and DEF equal signoff-clean-10's and signoff-clean-11's
byte for byte, and it is release 1.2 (release-1.2.rst).
top-13 is a set of trials at 7 threads in trial build folders, on
signoff-clean-12's partition and synthesized top: trial 1 stopped at global
route, trial 2 is the control on the bounded views alone, and trial 3 the
build of 8a3ad10, whose first routed repair (attempt 1) ended at -0.261 ns.
Attempt 3, the routed repair of bc3729b on the same routed database, ended at
+0.037 ns setup (slow) and +0.010 ns hold (fast), with the core_clk skew over
every sink at 0.790 ns (2026-12-28-top-13.rst).
signoff-clean-15 and signoff-clean-16 are ``make signoff`` at 8 threads (7 at
the top) on the RTL with the sequencer's probe-pulse and ``bins_done`` changes
and the present FIR taps. Both signed the partition off. The top of
signoff-clean-15 stopped at global route with 74 overflows, and that of
signoff-clean-16, with the global-route adjustments lowered, in its routed
repair with more routing violations than the flow allows
(2026-12-30-signoff-clean-15.rst, 2026-12-30-signoff-clean-16.rst).
signoff-clean-18 is ``make signoff`` at the same thread counts at 1e009a7,
whose top's clock tree clocks the two late plan frequency gates from further
up their branch. Its top was routed and repaired with 56 delay cells on 368
register clocks, and its sign-off failed on setup, clock-pin slew, data slew
and one register's next state against the RTL
(2026-12-30-signoff-clean-18.rst). signoff-clean-17, at 93d3436, was stopped
in the partition's routing and has no row.
signoff-clean-19 is ``make signoff`` at the same thread counts at 4594ec4,
with the partition's build copied from signoff-clean-18 (the same inputs, so
make rebuilt nothing of it) and the routed-repair script of 231f032. The
top stopped in detailed routing; the partition's sign-off failed rtl on the
netlist that passed on signoff-clean-18. x2 and x3 are trials at 4 threads
of the routed repair's second round on signoff-clean-18's routed database,
after x1, its first round at 231f032; their timing is from the flow's final
report (2026-12-31-signoff-clean-19.rst).
signoff-clean-20 is ``make signoff`` at the same thread counts at 8cb5d5b,
from an empty build folder. Cells are without fill. x4 and x5 are trials at 4
threads on signoff-clean-18's routed database; their timing is from the
flow's final report (2026-12-31-signoff-clean-20.rst).
``make signoff`` at 452423b from a clean checkout, run on other machines,
stopped in the top's routed repair with DPL-0033 at the placement check of
its third round; it has no row. signoff-clean-22 is
``make signoff`` at the same thread counts at 424a496, from an empty build
folder; the top's timing is from the flow's final report
(2027-01-01-signoff-clean-22.rst).

Records
-------

* 2026-12-25-fir-size.rst: FIR architecture and ``FIR_TAPS`` against the size
  estimate.
* 2026-12-25-placement-timing.rst: the placed timing of both levels, from
  place-1 to place-2.
* 2026-12-25-partition-backend-trial.rst: the first clock tree and routing of
  the partition.
* 2026-12-26-partition-signoff.rst: the partition's sign-off runs and the
  outline frozen from them.
* 2026-12-26-top-clock-trial.rst: the top's trunk, balance and repair before
  the outline was frozen.
* 2026-12-26-top-signoff.rst: the top on the frozen outline, first full pass.
* 2026-12-26-partition-backend-4.rst: the partition rebuilt with the synthesis
  and repair changes, signed off.
* 2026-12-26-top-2.rst: the top rebuilt on the signed-off partition, with the
  faults of top-1 mended.
* 2026-12-26-size-by-unit.rst: cells and area of every unit at both levels,
  beside an estimate from its widths.
* 2026-12-26-rebuild-by-content.rst: stages rerun by the content of their
  inputs, shown on the partition.
* 2026-12-26-drift-tracker-retiming.rst: the top-2 CORDIC path split into its
  parts, the retimed tracker's placement trials and the clock skew trials.
* 2026-12-26-make-signoff.rst: ``make signoff`` from a clean clone of 1adef16,
  the partition signed off and the retimed top stopped in global routing.
* 2026-12-26-top-3.rst: the top's global-route overflow traced to its layer
  adjustments and the band's density, the CORDIC stage's sign path, the
  placement trials and the routed top-3.
* 2026-12-26-make-signoff-2.rst: the second ``make signoff`` from a clean
  clone, the partition signed off again and the top stopped in detailed
  routing.
* 2026-12-27-top-4.rst: the routed top's setup loss split by stage, the
  routed-database repair in rounds, the repair on global routes, and the
  trials that were stopped.
* 2026-12-27-top-5.rst: the causes of top-4's setup misses, the operand
  stage, carry-save products, byte counters and free CORDIC tags, the repair
  on global routes without rebuffer chains, and the detailed-routing hotspot
  in front of a partition's pin group.
* 2026-12-27-top-9.rst: the routing markers on the gated subtrees' root
  nets, the tree without their rule, the first top sign-off since top-4
  (signoff-clean-6), and the routed-database repair in rounds around cells
  held at their size.
* 2026-12-27-top-10.rst: the routed repair's figure ahead of its reroute
  traced to nets without wires, later capture clocks, long single-load nets,
  far clock sinks and gates, and the first top sign-off (signoff-clean-9).
* release-1.0.rst: release 1.0, its run (signoff-clean-9), the verdicts of
  ``signoff run --release`` at both levels, the pin statement, the hand-off
  manifest and the open rows.
* 2026-12-28-top-11.rst: where the block's core_clk skew lay, the plan SRAMs
  clocked into the skew window by the routed repair (trial Y), partition
  views at sign-off's capacitance scale (trial Z), and signoff-clean-10.
* release-1.1.rst: release 1.1, its run (signoff-clean-10), the verdicts of
  ``signoff run --release`` at both levels, the pin statement, the hand-off
  manifest and the open rows.
* 2026-12-28-sequencer-mutant.rst: plan accesses swept over the sequencer's
  preparation (plan_prep), the mutant on prep_fetch (worst acknowledge 160 ns
  against 164.112 ns, caught by the crossing timing), and the port driver's
  limit counted from the taking rise.
* release-1.2.rst: release 1.2, its run (signoff-clean-12), the verdicts of
  ``signoff run --release`` at both levels and every mode and corner, the
  hand-off and its comparison, and the open rows.
* 2026-12-28-views.rst: the split of each difference between the release-1.1
  views and models and flat timing, the bounded views and early and late
  models, trial A (the top built on the bounded views), and repair rounds 2
  and 3.
* 2026-12-28-top-13.rst: the cause of trial A, the top built on the views that
  sign it off, the plan read registers under their SRAMs and the routed
  repair's buffering of long nets of a few loads.
* flow-history.rst: how the top's flow came to be, from the README of
  release 1.2.
* 2027-01-01-signoff-clean-22.rst: both levels rebuilt at 424a496; the
  top's routed repair ran its three rounds, one SRAM input hold cell kept
  without its clock cell in the third; setup -0.141 ns on 6 endpoints, hold
  met; the partition signed off.
* 2026-12-31-signoff-clean-20.rst: both levels rebuilt at 8cb5d5b; the
  top's sign-off failed slack and clocks after the routed repair's second
  round put delay cells on register clocks timed without their wires; a
  third round in trial x4 and the register upsizing in trial x5.
* 2026-12-31-signoff-clean-19.rst: the global-route estimate against the
  extraction on signoff-clean-18's failing paths; the routed repair in two
  rounds, the split of register clock delay cells and the hold cells taken
  off setup paths, in trials x1 to x3; signoff-clean-19 stopped in the top's
  detailed routing.
* 2026-12-30-signoff-clean-18.rst: the late plan frequency gates clocked
  from further up the tree (trials w17 and w17b); the top routed with 748
  cells changed by its repair, and its sign-off failed on setup, slew and one
  register.
* 2026-12-30-signoff-clean-16.rst: signoff-clean-15's run with the top's
  global route cleared; the top's routed repair put delay cells on 1,957 register clocks
  behind a late gated subtree, and its reroute kept too many violations.
* 2026-12-30-signoff-clean-15.rst: the first run with the sequencer that
  counts the probe pulse past the bins and the new FIR taps; the partition
  signed off, the top's global route overflowed in one column of the band.

RTL freeze
----------

The RTL is frozen as it stands at commit 737f9df, the last one that changed
rtl/. The outlines were fixed from the routed partition of run backend-2: a
partition die of 1,585.92 x 963.90 um (core at 53% utilization) and a top die
of 3,342.24 x 2,252.88 um (1.48:1). A later change to the RTL needs a reason
from a report, a review or a failing test, and is recorded here.

Commit 1821002 changed the top's RTL on two reasons. The sign-off report of
top-2 put its setup misses in the drift tracker's CORDIC and flat timing added
the conjugate product's multiply, so the CORDIC's stage and the product were
retimed and the plan word of a register access was registered beside its
SRAM (2026-12-26-drift-tracker-retiming.rst). The top testbench's
``settings`` run then failed on a clock stop in the release phase of a
settings transfer, which ``reg_port`` never flagged, and ``reg_port`` now
counts that phase (design review DR16). The partition's RTL is unchanged
since 737f9df.

Commit b3a9027 changed the top's RTL on two more reasons. The tree stage of
signoff-clean put the top's worst setup paths from a CORDIC stage's input sign,
with 68 select loads, through the 26-bit carry chain of the first iteration's
y to the second iteration's select, so the stage now sums that sign for both
directions of the first iteration and gives the operand selects sign
registers of their own (2026-12-26-top-3.rst). The plan word registers beside
the plan SRAMs now load through a clock gate only after a granted read (design
review DR12).

Commit f8c0484 changed the sequencer and the broadcast for design review DR21.
Commit 560a85f changed the top's RTL on the sign-off report of top-4, whose
setup misses lay in the multiplier, the 32-bit event counters and the tone
select's pre-add: the drift tracker gained an operand stage and carry-save
products (the drift loop grows from 20 to 21 cycles of the 23 allowed), the
event counters step byte by byte, and the CORDIC tags load on the free-running
clock after the tree stage of top-5 showed 29 far leaves reaching them
(2026-12-27-top-5.rst, design review DR23 and DR24).
