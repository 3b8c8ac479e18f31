Release 1.2
===========

Release 1.2 of Uxbridge-COTDR is the commit tagged ``release-1.2``. Its built
inputs (RTL, constraints, flow, scripts, sign-off configurations and locked
limits) are those of commit bd092c2, at which signoff-clean-12 ran. The
commits after bd092c2 change the hand-off's fault tests under tests/faults
(which ``make handoff`` runs, and which no stage of ``make signoff`` reads),
the integration notes and their generated tables, the records, the run table,
the README and runs/signoff.csv. Release 1.1 stays buildable from its tag.

What changed since release 1.1
------------------------------

* The top is signed off, and flat timing and the hand-off time it, with
  partition views that are bounded against flat timing: setup at the slow
  corner and hold at the fast corner read no better than flat timing by more
  than 0.010 ns on any partition pin in either mode (flow/views.tcl,
  scripts/model_values.py).
* The top's hand-off Liberty is an early and a late model for each corner,
  written from flat timing of both levels with the block's derate inside;
  on every port path they ask no less than flat timing by more than 0.010 ns
  and no more than 0.100 ns (0.050 ns on the ADC lanes), and the ADC lanes
  agree with the pin statement within those bounds (scripts/handoff_liberty.tcl).
* ``make handoff`` runs that comparison (``make handoff_compare``) and writes
  no manifest where a bound is broken; tests/faults holds a planted optimistic
  model that it refuses.
* The top's routed repair runs one round; rounds 2 and 3 had been discarded
  on every run since signoff-clean-9.
* The top testbench sweeps register accesses to the sweep plan over the
  sequencer's preparation (``plan_prep``); the worst acknowledge is 120 ns
  against the interface specification's 164.112 ns
  (runs/2026-12-28-sequencer-mutant.rst).

The top's own build still reads the views of release 1.1; it was not rebuilt
on the bounded views (runs/2026-12-28-views.rst).

The run
-------

signoff-clean-12: ``make signoff THREADS=8`` in a clean clone of bd092c2 with
an empty build folder, 16:00:52 to 18:15:21 UTC on 2026-12-28 (2 h 14 min).
It ended with all 11 of its steps passed: build_tone_channel (1,936 s),
build_cotdr (3,708 s), signoff_tone_channel, four_state, scan_shift (403 s),
scan_shift_faults, flat_timing (844 s), flat_timing_faults, signoff_cotdr,
physical and physical_faults. Nothing in the clone changed while it ran.
The synthesized netlists and both levels' final netlists and DEF are the same,
byte for byte, as signoff-clean-10's and signoff-clean-11's; build_cotdr took
850 s less than on signoff-clean-10 (4,558 s), which ran three repair rounds.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff`` (signoff-clean-12)
     - ``signoff run --release``
   * - tone_channel
     - SIGNOFF PASS, 30 checks passed, 4 not applicable
     - SIGNOFF PASS, 31 checks passed
   * - cotdr
     - SIGNOFF PASS, 30 checks passed, 4 not applicable
     - SIGNOFF PASS, 31 checks passed

Both ``--release`` runs read signoff-clean-12's build in its clone at
cea657b, each into an output folder of its own.

.. list-table:: Worst slack per mode and corner (ns)
   :header-rows: 1

   * - Analysis
     - Mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - tone_channel, sign-off
     - func
     - +0.084
     - +2.284
     - +2.750
     - +0.156
     - +0.067
     - +0.016
   * - tone_channel, sign-off
     - shift
     - +15.040
     - +16.499
     - +17.290
     - +0.156
     - +0.067
     - +0.016
   * - cotdr with the views, sign-off
     - func
     - +0.031
     - +1.715
     - +2.443
     - +0.180
     - +0.088
     - +0.034
   * - cotdr with the views, sign-off
     - shift
     - +0.176
     - +3.003
     - +4.606
     - +0.180
     - +0.088
     - +0.034
   * - flat, both levels (scripts/flat_timing.tcl)
     - func
     - +0.031
     - not run
     - +2.437
     - +0.156
     - not run
     - +0.016
   * - flat, both levels (scripts/flat_timing.tcl)
     - shift
     - +0.176
     - not run
     - +4.604
     - +0.156
     - not run
     - +0.016

Other figures of the top's sign-off: power 125.49 mW with the partitions,
cell area 636,746 um2, 31,100 cells synthesized; of the partition's:
27.22 mW, 520,268 um2, 23,639 cells.

Own checks
----------

Flat timing passes in func and shift at both corners. The clock tree check
passes: core_clk insertion 3.566 ns (slow) and 1.593 ns (fast) against 5.1
ns, skew inside each partition 0.511 and 0.212 ns against 0.6 ns, skew over
every sink of the block 0.732 and 0.326 ns against 0.8 ns. Scan shift passes
through the 20 chains of the top and the 4 of the partition; four-state
simulation, outline and channel, TopMetal2 spacing and IR drop (top 0.178%
VDD and 0.136% VSS, partition 0.342% and 0.163%) pass, and each check fails on
its planted fault.

Pin statement
-------------

From signoff-clean-12's routed top (scripts/adc_capture.tcl): the block needs
each ADC lane stable 0.586 ns before and 0.461 ns after each ``adc_clk`` rise
at its pin at the slow corner, and 0.391 ns before and 0.219 ns after at the
fast corner, as in releases 1.0 and 1.1; the tables equal signoff-clean-11's
but for the run's name.

Hand-off and its comparison
---------------------------

``make handoff HANDOFF_RUN=signoff-clean-12`` in the clone at cea657b wrote
build/handoff with MANIFEST.txt after its comparison with flat timing had
passed (``VIEW COMPARE PASS: every port path and partition pin compared and
within its bounds``); ``make handoff_faults`` then saw each hand-off check
refuse its planted fault, the planted optimistic model with ``reg_wdata[0]
setup reg_clk rise optimistic by 0.034 ns``. The comparison's tables are in
the integration notes (Timing views and flat timing). In short: the top's
models read from -0.016 to +0.002 ns against flat timing on every port path
at all three corners, the ADC lanes from -0.023 to +0.004 ns against the pin
statement (slow) and -0.010 to +0.002 ns (fast), and the partition views from
-0.258 to +0.005 ns for setup at the slow corner and -0.182 to +0.002 ns for
hold at the fast corner. Unbounded, as the notes say: hold at the slow corner
up to +0.287 ns better than flat (least flat slack 0.551 ns) and setup at the
fast corner up to +0.186 ns (least flat slack 2.659 ns).

The manifest's sources are the final databases and GDS of both levels of
signoff-clean-12; its files:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256, first 16 digits
   * - ``tone_channel/tone_channel.gds``
     - 33,242,410
     - ``76129a13e14c83f4``
   * - ``tone_channel/tone_channel.lef``
     - 134,741
     - ``1fb96e1bd0dcf39d``
   * - ``tone_channel/tone_channel.v``
     - 3,526,732
     - ``e844dfe32c719ded``
   * - ``tone_channel/tone_channel.pg.v``
     - 4,475,880
     - ``f5f6b5e152aa9e24``
   * - ``tone_channel/tone_channel_func.sdc``
     - 113,899
     - ``e1f1994242be6d1b``
   * - ``tone_channel/tone_channel_shift.sdc``
     - 114,161
     - ``4f83f752aef876bc``
   * - ``tone_channel/tone_channel_slow.spef``
     - 28,955,547
     - ``6389ae0397f9856c``
   * - ``tone_channel/tone_channel_typ.spef``
     - 28,955,544
     - ``d6d57c6bd7643370``
   * - ``tone_channel/tone_channel_fast.spef``
     - 28,955,547
     - ``d33d90837e59f2e4``
   * - ``cotdr/cotdr.gds``
     - 75,821,932
     - ``fd59ea19ed6f6c58``
   * - ``cotdr/cotdr.lef``
     - 108,187
     - ``6413cbe63fc1a948``
   * - ``cotdr/cotdr.v``
     - 5,098,153
     - ``bd2834fba823332c``
   * - ``cotdr/cotdr.pg.v``
     - 6,320,693
     - ``750789680f5c04e7``
   * - ``cotdr/cotdr_func.sdc``
     - 89,543
     - ``233aa33476a496d6``
   * - ``cotdr/cotdr_shift.sdc``
     - 94,014
     - ``f80345c7ba968353``
   * - ``cotdr/cotdr_slow.spef``
     - 40,925,110
     - ``cd91998f442ca422``
   * - ``cotdr/cotdr_typ.spef``
     - 40,925,107
     - ``ded48f1e511cba99``
   * - ``cotdr/cotdr_fast.spef``
     - 40,925,110
     - ``0873428a3bbf3280``
   * - ``tone_channel/tone_channel_slow.lib``
     - 599,393
     - ``9d45c404c0b64f26``
   * - ``cotdr/cotdr_slow_late.lib``
     - 306,546
     - ``c40575d0450000e2``
   * - ``cotdr/cotdr_slow_early.lib``
     - 306,547
     - ``de7602c856242232``
   * - ``tone_channel/tone_channel_typ.lib``
     - 599,563
     - ``2d0a479f5f6c7fae``
   * - ``cotdr/cotdr_typ_late.lib``
     - 306,662
     - ``e7b469fb2cae750e``
   * - ``cotdr/cotdr_typ_early.lib``
     - 306,663
     - ``6b7e1652a79121ef``
   * - ``tone_channel/tone_channel_fast.lib``
     - 599,083
     - ``52433b60bc771ee3``
   * - ``cotdr/cotdr_fast_late.lib``
     - 306,800
     - ``45f51f4ad7ec8602``
   * - ``cotdr/cotdr_fast_early.lib``
     - 306,801
     - ``0a9fbb0f02b1dcff``

The GDS, LEF, netlists and constraints of both levels equal release 1.1's;
the partition's slow SPEF and the top's fast SPEF, compared with release 1.1's
(signoff-clean-10's hand-off), differ in their ``*DATE`` line only; the other
four were not compared. The Liberty files are the new views and models.

Open
----

* The top's build reads the views of release 1.1; the top was not rebuilt on
  the bounded views (trial A ended 1.839 ns short of setup,
  runs/2026-12-28-views.rst). Its sign-off, flat timing and the hand-off read
  the bounded views.
* Hold at the slow corner and setup at the fast corner through the partition
  views are not bounded against flat timing; flat timing covers them.
* The top models match the pin statement for the constraints' driving cell
  (sg13g2_buf_4); with another driver the clock transition at the pins, and
  the checks read at it, differ.
* The split of the release-1.1 differences leaves -0.100 ns (``drift_corr[22]``)
  and part of the 0.102 ns (``bins_rd_data[34]``) in the arrivals at the pin
  unattributed.
* scripts/port_figures.tcl writes two small timing sessions (the lumped clock
  driver and the clock pins' lumped loads) whose opening lines repeat.
* cell_estimate (pending): the specification's first cell estimates against
  the built counts; runs/size_by_unit.rst gives each unit.
* fir_saturation (pending): the top testbench never reaches the FIR output
  clamp; within the programming rules no ADC input can.
* Design review DR22: not covered at the ports; no bench run aims a void at
  that cycle.

CI
--

``make ci`` through .ci/run in a fresh clone of cea657b with an empty
environment passed 15 of 15 steps (18:19 to 18:42 UTC).
