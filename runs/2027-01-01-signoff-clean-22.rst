signoff-clean-22: both levels rebuilt at 424a496; the top's routed repair ran its three rounds and the top was built to GDS
===========================================================================================================================

What ran
--------

``make signoff THREADS=8 THREADS_cotdr=7`` from a clean clone of 424a496, a
build folder that began empty, both levels built from their RTL. Against
452423b, whose ``make signoff`` stopped in the top's routed repair with
DPL-0033 at the placement check of its third round, 424a496 and 12f566f
change only the routed repair (flow/eco.tcl and flow/cotdr/eco.tcl): the
SRAM input hold cells that a round keeps are legalized even where no clock
delay cell stays, and the top's legalization checks its own result. At the
same commit ``make ci`` from a clean clone with an empty HOME ended with
17 passed, 0 failed (tests/eco_legalize among them).

The partition
-------------

* Built in 3,744 s (build_tone_channel). Final report: setup +0.101 ns,
  hold +0.140 ns (slow) and +0.036 ns (fast).
* Its sign-off in the run: SIGNOFF PASS, 29 groups passed; lock, frozen,
  rebuilt, levels and record not applicable. Figures: setup +0.101 ns, hold
  +0.036 ns, cell area 517,550 um2, 23,758 synthesized cells.

The top
-------

* Built in 13,804 s (build_cotdr), to 7_final.gds.
* Detailed routing ended with 0 violations; each round of the routed repair
  ended its detailed route with 0 violations and its antenna repair with 0
  net violations.
* Round 1 (estimates on changed nets) ended at -0.446 ns of setup by its own
  figure, with 592 delay cells on 2,605 register clocks (FLW-0543), 376 of
  them split for clock slew, and 3,817 cells new, moved or resized.
* Round 2 began at -0.379 ns on the extraction of round 1, added no
  register clock delay cell, one SRAM clock delay cell and one SRAM input
  hold cell, and ended at +0.159 ns by its own figure, 482 cells changed.
* Round 3 began at -0.132 ns on the extraction of round 2. It added no SRAM
  clock delay cell and one SRAM input hold cell (FLW-0537: "0 SRAM clock
  delay cells added, 1 SRAM input hold cells"), no register clock delay
  cell, and 89 cells changed. This is the case that stopped 452423b: a hold
  cell kept with no clock cell beside it. Its placement check passed, and
  each round's input passed the placement checks (FLW-0561); no round
  needed the full legalization (no FLW-0559 or FLW-0560).
* Final report: setup -0.141 ns on 6 endpoints, by 0.673 ns in all, every
  one from u_drift_tracker.g_cordic[2].u_stage.out_y[8] into the sign
  registers of CORDIC stage 3; hold +0.070 ns (slow) and +0.031 ns (fast).

Sign-off of the top and the project's checks
--------------------------------------------

* flat_timing failed: flat setup at the slow corner -0.141 ns on 6 core_clk
  endpoints (the same paths), hold met at every corner; the clock-tree check
  read a core_clk skew over every sink of 1.407 ns at the slow corner
  against its 0.8 ns limit (0.570 ns at the fast corner), from the
  partitions' SRAM clocks to the CORDIC stage 2 registers behind the routed
  repair's register clock delay cells; the ADC capture check passed.
* scan_shift and scan_shift_faults passed; four_state passed.
* The top's sign-off: SIGNOFF FAIL, 27 groups passed (rtl, gatesim,
  mutants, coverage, drc, lvs, routing, electrical, power, ir, levels and
  goals among them); slack open on the setup miss above (its pending row
  still gave signoff-clean-20's figures); clocks failed only because the
  pending row cotdr:clocks had nothing failing under it.
* physical, physical_faults and flat_timing_faults passed.
* signoff/pending now carries cotdr:slack with this run's figures and no
  longer lists cotdr:clocks or top_layout (the layout of this run holds the
  present RTL and flow).

Verdicts
--------

* The partition: SIGNOFF PASS.
* The top: SIGNOFF FAIL, 27 groups passed; failed clocks on the stale
  pending row alone; slack open on 6 endpoints at -0.141 ns.
* The top's sign-off run again on the same build folder with
  signoff/pending of 3c2919b (``signoff run signoff/cotdr.toml -j 4`` into
  a folder of its own): SIGNOFF FAIL, 28 groups passed, clocks among them;
  slack open on the same 6 endpoints; rtl failed: "66 of 4151 registers'
  next states differ from the RTL", all in the drift tracker's CORDIC stage
  0 (u_drift_tracker.g_cordic[0].u_stage.out_x[10] and on), with the RTL
  register u_drift_tracker.g_cordic[0].u_stage.in_x[25] without a partner.
  The netlist and RTL are those on which the first sign-off passed rtl
  (7 of 7 items); the second run's rtl folder holds one more reading of the
  RTL than the first's (read_slang-optimised, whose read.log is empty).
  The cause of the difference was not looked into in this run, and
  whether the 66 registers differ in a reachable state is not known; it is
  listed as open.
* ``make signoff``: 9 steps passed, 2 failed (flat_timing and
  signoff_cotdr).
