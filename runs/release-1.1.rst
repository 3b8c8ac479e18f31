Release 1.1
===========

Release 1.1 of Uxbridge-COTDR is the commit tagged ``release-1.1``. Its built
inputs (RTL, constraints, flow, scripts, sign-off configurations and locked
limits) are those of commit d38e754, at which signoff-clean-10 ran, except
for flow/eco.tcl: commit 1e1e941 moved the routed repair's placing and
removing of clock delay cells into two procedures, and on the same input at
the same thread count the repair then wrote the same DEF and netlist, byte
for byte (runs/2026-12-28-top-11.rst). A build folder restored at the tag
reruns both levels' routed repair for that change of content, and, by that
comparison, makes the same layout. The other commits after d38e754 change
the pending list (the flat_timing row taken off), the records, the table of
size by unit (``make size`` on signoff-clean-10), the README, the plan, the
integration notes and their generated tables, the run table, the picture and
runs/signoff.csv, none of which a stage of ``make signoff`` builds from.
``make ci`` through .ci/run in a fresh clone with an empty environment passed
15 of 15 steps at 0b01583.

The run
-------

signoff-clean-10: ``make signoff THREADS=8`` in a clean clone with an empty
build folder, 01:22:06 to 03:47:48 UTC on 2026-12-28 (2 h 26 min). It ended
with all 11 of its steps passed: build_tone_channel (1,902 s), build_cotdr
(4,558 s), signoff_tone_channel, four_state, scan_shift, scan_shift_faults,
flat_timing, flat_timing_faults, signoff_cotdr, physical and physical_faults.
Nothing in the clone changed while it ran.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff`` (signoff-clean-10)
     - ``signoff run --release``
   * - tone_channel
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed
   * - cotdr
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed

Both ``--release`` runs read signoff-clean-10's build in its clone at
d38e754, each into an output folder of its own. Figures of the top's run:
setup +0.0310 ns at the slow corner, hold +0.0339 ns at the fast corner,
power 125.49 mW with the partitions, cell area 636,746 um2, 31,100 cells
synthesized; of the partition's: setup +0.0842 ns, hold +0.0156 ns, 27.22 mW.

Own checks
----------

Flat timing passes in func and shift at both corners (func setup +0.031 ns
at the slow corner, hold +0.016 ns at the fast one). The clock tree check
passes: core_clk insertion 3.566 ns (slow) and 1.593 ns (fast) against 5.1
ns, skew inside each partition 0.511 and 0.212 ns against 0.6 ns, skew over
every sink of the block 0.732 and 0.326 ns against 0.8 ns. Scan shift passes
through the 20 chains of the top and the 4 of the partition; four-state
simulation, outline and channel, TopMetal2 spacing and IR drop (top 0.178%
VDD and 0.136% VSS, partition 0.342% and 0.163%) pass, and each check fails on
its planted fault.

Pin statement
-------------

From signoff-clean-10's routed top (scripts/adc_capture.tcl): the block needs
each ADC lane stable 0.586 ns before and 0.461 ns after each ``adc_clk`` rise
at its pin at the slow corner, and 0.391 ns before and 0.219 ns after at the
fast corner. Against the ADC's data change 1.0 to 5.0 ns after each rise that
leaves 4.414 ns and 0.539 ns at the slow corner and 4.609 ns and 0.781 ns at
the fast one. Lane skew 0.188 ns (slow) and 0.063 ns (fast), insertion 2.133
ns and 0.862 ns. These equal release 1.0's.

Hand-off manifest
-----------------

``make handoff HANDOFF_RUN=signoff-clean-10`` in the clone wrote build/handoff
with MANIFEST.txt (commit d38e754, with runs/signoff.csv as the run's
``--record`` left it). Its sources are the final databases and GDS of both
levels of signoff-clean-10; its files:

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
   * - ``tone_channel/tone_channel_slow.lib``
     - 208,421
     - ``5bdf217427af3b77``
   * - ``tone_channel/tone_channel_slow.spef``
     - 28,955,547
     - ``c454fdd727c0697e``
   * - ``tone_channel/tone_channel_typ.lib``
     - 208,419
     - ``534beb599c68040e``
   * - ``tone_channel/tone_channel_typ.spef``
     - 28,955,544
     - ``5d1ee9655bda0bf4``
   * - ``tone_channel/tone_channel_fast.lib``
     - 208,421
     - ``c63c4cbbb9e89832``
   * - ``tone_channel/tone_channel_fast.spef``
     - 28,955,547
     - ``e45ce3e805b101b5``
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
   * - ``cotdr/cotdr_slow.lib``
     - 159,664
     - ``a024f8ea019201ab``
   * - ``cotdr/cotdr_slow.spef``
     - 40,925,110
     - ``5eac9e3f5220bc6c``
   * - ``cotdr/cotdr_typ.lib``
     - 159,672
     - ``2f8934fe6c65c1c1``
   * - ``cotdr/cotdr_typ.spef``
     - 40,925,107
     - ``518660ff10eff209``
   * - ``cotdr/cotdr_fast.lib``
     - 159,692
     - ``ca07890af1178ea6``
   * - ``cotdr/cotdr_fast.spef``
     - 40,925,110
     - ``50cc3b6deef9a13d``

The partition's GDS, LEF, netlists, constraints and Liberty views are those
of release 1.0; its SPEF files differ from release 1.0's in their ``*DATE``
line only. The manifest also states that the partition's layout
inside the top's GDS is equal to the partition's own GDS, and that three
layers of the top's GDS reach past its outline: layer 31/0 (NWell) by 0.24 um
and 14/0 (pSD) by 0.07 um at the ends of the rows, and 126 (TopMetal1) by
0.22 um below the south edge, as the integration notes give.

Open
----

* cell_estimate (pending): the specification's first cell estimates against
  the built counts; runs/size_by_unit.rst gives each unit.
* fir_saturation (pending): the top testbench never reaches the FIR output
  clamp; within the programming rules no ADC input can.
* Design review DR22: not covered at the ports; no bench run aims a void at
  that cycle.
