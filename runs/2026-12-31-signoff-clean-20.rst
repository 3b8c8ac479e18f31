signoff-clean-20 and trials x4 and x5: both levels rebuilt, the top's clock skew broken by the routed repair's second round
==========================================================================================================================

What ran
--------

``make signoff THREADS=8 THREADS_cotdr=7`` from a clean clone of 8cb5d5b, a
build folder that began empty, both levels built from their RTL. 8cb5d5b
registers only the varying bits of the compensating FIR's product rows
(rtl/tone/comp_fir.sv), proved by tests/fir_product. While the partition's
sign-off ran, the clone took 5fc96c4, which only takes the rows
tone_channel:rtl and cotdr:slack, clocks, electrical and rtl out of
signoff/pending; signoff/pending is no input of any build stage.

The partition
-------------

* Built in 4,131 s. Final report: setup +0.101 ns, hold +0.140 ns (slow) and
  +0.036 ns (fast), 31,634 cells without fill, cell area 517,550 um2.
* Its sign-off in the run passed 28 groups and failed only rtl, and that
  only because the row tone_channel:rtl was still listed with nothing under
  it: every register compared, 104 of 11,536 points resting on 20,000 random
  cycles (the mixer's lower and upper products).
* The partition's sign-off was then run again on the same build folder with
  the rows taken out (``signoff run signoff/tone_channel.toml -j 4`` into its
  own folder); its verdict is below.

The top
-------

* Built in 13,580 s. Detailed routing ended with 0 violations, and the
  routed repair's two rounds with 0.
* Round 1 (estimates on changed nets) began at -1.120 ns of setup on the
  extraction of the routed database and ended at -0.563 ns by its own figure,
  with 595 delay cells on 2,605 register clocks (FLW-0543) and 376 of them
  split for clock slew.
* Round 2 (no estimates) began at -0.391 ns on the extraction of round 1,
  took 21 hold cells off failing setup paths, and added 798 delay cells on
  1,705 register clocks behind those of round 1; it ended at +0.151 ns of
  setup and +0.157 / +0.007 ns of hold by its own figures.
* The final extraction read setup -0.301 ns on 10 endpoints (the core reset
  into the register block's write gate g_write[9], and CORDIC stage 2 into
  stage 3), hold -0.440 ns at the slow corner and -0.208 ns at the fast one
  (partition outputs drift_meas into the drift tracker's meas_hold
  registers, and the sequencer's scan path done_mask[1] to done_mask[0]),
  and a core clock skew of 2.74 ns (1.53 to 4.28 ns).
* Cause, read from the logs and the final report and not shown by a run
  without it: a round without estimates reads each net that it makes as its
  pins alone, so the 798 delay cells of round 2 were timed without their
  wires. 173d03e keeps the early-register step to the first round.
* The top's sign-off: see the verdict below.

Trials x4 and x5 (signoff-clean-18's routed top, RTL of 1e009a7, 4 threads)
---------------------------------------------------------------------------

* x4: a third round of the routed repair on the extraction of x3's result
  (the flow of 8cb5d5b). It began at -0.227 ns, ended at +0.165 ns by its own
  figure, and its final report read setup +0.117 ns on no failing endpoint,
  hold +0.143 ns (slow) and +0.041 ns (fast). Its detailed route took an hour
  and ended with 0 violations. Its sign-off was not run.
* x5: x3 again (round 2 on x1) with the launching-register step of 03bb468.
  Of four registers found, the repair had already resized three; the step
  took the fourth. Final report: setup -0.191 ns on 3 endpoints against x3's
  -0.227 ns; plan_addr[7] was back at sdfrbpq_1 after legalization, which
  gives a resized cell without room its size back.
* 03bb468 sets three rounds for the top and adds the register step; neither
  has run in a full ``make signoff``.

Verdicts
--------

* The partition's sign-off in the run: SIGNOFF FAIL, 28 groups passed, rtl
  failed only on the stale row tone_channel:rtl.
* The partition's sign-off run again on the same build folder, with
  signoff/pending of 5fc96c4 (``signoff run signoff/tone_channel.toml -j 4``
  into a folder of its own): SIGNOFF PASS, 30 groups passed, lock, frozen,
  rebuilt and levels not applicable; setup +0.101 ns, hold +0.036 ns.
* The top's sign-off: SIGNOFF FAIL, 26 groups passed; slack, clocks and
  levels failed. levels read the partition's report of the run's first
  sign-off (FAIL on the stale row), not the second. clocks: clock-pin slew
  238.9 ps at the typical corner against 150 ps on 43 of 4,119 pins, and
  core_clk port skew 0.537 ns against 0.5 ns on 2 of 70 port registers. rtl,
  electrical, drc, lvs, gatesim, mutants and the rest passed.
* ``make signoff``: 8 steps passed, 3 failed (signoff_tone_channel on the
  stale row, flat_timing on the same setup and hold misses, signoff_cotdr);
  four_state, scan_shift, scan_shift_faults, flat_timing_faults, physical
  and physical_faults passed.

The partition of the present RTL is signed off on this build; the top is not.
