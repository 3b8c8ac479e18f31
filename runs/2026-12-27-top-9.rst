Top-9 and signoff-clean-6 to -8: subtree roots without a rule, the routed repair and DR25
=========================================================================================

Top-8's first detailed routing round ended at 122 markers and top-7's third
at 212, and no top had reached its routed-database repair since top-4. This
record gives the cause of those markers, the change of commit b1863aa, the
trial top-9 built on it, the sixth clean run signoff-clean-6 at the same
commit, and the change to the routed-database repair of commit eb4d60b.

Cause of the markers
--------------------

The markers of both runs were read from their routing reports
(6_2_route_drc.rpt) by the nets that each one names:

.. list-table::
   :header-rows: 1

   * - Run
     - Markers
     - On a clock subtree's root net
     - Of those, ADC FIFO word gates
     - Of those, trace buffer gates
   * - top-7 (third round)
     - 212
     - 155
     - 145
     - 10
   * - top-8 (first round)
     - 122
     - 90
     - 46
     - 44

Each of those nets is ``clknet_0_`` below a clock gate: the net from the
root buffer of a gated subtree to its first branch buffers. The tree builder
gives every such root a non-default rule of double spacing (203 nets with a
rule in top-8's global-route database, 191 of them the tree builder's
``CTS_NDR_*``, 12 the trunk's own ``clock_trunk``). The subtrees of the ADC
FIFO words and the trace buffers are small (28 and 48 sinks) and lie in the
north spine and beside the west pins among dense logic, where the wider
spacing could not be met: 90 of top-8's markers were Metal2 spacing faults
and 32 shorts, all in the spine box at x 1,600 to 1,800 um, y 1,100 to
1,800 um.

Change (b1863aa)
~~~~~~~~~~~~~~~~

The top builds its tree with ``-apply_ndr none`` (``cts_apply_ndr`` in
flow/cotdr/backend.tcl). The trunk keeps its own double-spacing rule, which
clock_trunk.tcl assigns. The partition's tree is unchanged.

Top-9
-----

Top-9 took top-8's placement (flow of 41fe263) on from the tree stage with
the change, at 6 OpenROAD threads in a trial build folder. signoff-clean-6,
``make signoff THREADS=8`` in a clean clone of b1863aa with an empty build
folder, started at 13:50 UTC, equalled it report for report through the
routed-database repair: the same tree, global-route and repair figures, and
the same violation count after every routing pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, fast (ns)
     - Note
   * - after the tree
     - +0.186 / 0
     - +0.076
     - 706 hold cells (top-8: 707)
   * - global route, after its repair
     - -0.080 / -0.267, 8 endpoints
     - +0.071
     - ``product_shared[4]`` into CORDIC stage 0
   * - detailed route, extracted
     - -0.434 by the repair's report
     - +0.051
     - trace readout, loop filter, product

Detailed routing converged in its first round, and in each of the two
antenna rounds after it:

.. list-table::
   :header-rows: 1

   * - Round
     - Violations after each pass
   * - first
     - 16,541, 6,618, 6,053, 227, 8, 8, 0
   * - after 48 diodes on 37 antenna nets
     - 1,092, 136, 78, 1, 1, 0
   * - after 5 diodes on 2 antenna nets
     - 247, 39, 30, 0

One antenna net was left for the routed-database repair. The stage took 41
minutes in top-9 (6 threads, beside other runs) and 25 in signoff-clean-6
(8 threads).

Routed-database repair
~~~~~~~~~~~~~~~~~~~~~~

On the extracted wires (capacitance x1.12 at the slow corner, as at
sign-off) the worst setup paths were a configuration register into the
trace readout, the loop filter's shift select and one product bit:

::

    u_trace_readout.read_tone[1]$_DFFE_PN0P_/D   -0.26 (VIOLATED)
    u_trace_readout.read_tone[0]$_DFFE_PN0P_/D   -0.22 (VIOLATED)
    u_trace_readout.read_bin[1]$_DFFE_PN0P_/D    -0.04 (VIOLATED)
    u_drift_tracker.product_imag[31]$_DFF_P_/D   -0.04 (VIOLATED)

The trace readout path starts at ``cfg_bins[1]``, a core register on a gated
branch whose clock arrives at 3.347 ns, and ends at ``read_tone[1]`` on the
free tree at 2.527 ns, through 5.5 ns of minimum-size gates. The first
repair round sized three cells and met setup by its own estimate. The top's
legalization holds every cell that the repair left alone and gives a
resized cell its former size and place if it would move more than 15 um;
the one resize on this path found room only 74 um away and was given back,
so setup went from the repair's +0.0 to -0.059 ns after placement. Since the
repair had met its margin, its buffering pass did not run. The second round
then read -0.109 ns, resized two cells, gave one back again and ended at
-0.109 ns. That is signoff-clean-6's routed top.

Change (eb4d60b)
~~~~~~~~~~~~~~~~

* While the legalization gives cells back and setup misses the margin, those
  cells are held at their size and the repair runs again around them (with
  buffering at the top), up to three rounds (``eco_place_rounds``).
* A cell whose pins the repair swapped, without moving or resizing it, kept
  its old wires: the change list compared place and size only. In top-9's
  second round the repair swapped the pins of two cells and nothing else,
  and the stage reported nothing to route again. The list now also compares
  each cell's nets pin by pin, so such a cell's nets are routed again.
* The top's repair aims at +0.05 ns (``eco_setup_margin``, 0 before), for
  the 0.041 ns that the reroute took from the repair's estimate in the first
  trial of the rounds (+0.006 ns after placement, -0.035 ns extracted).

On top-9's routed database the first round with the rounds and the full
change list sized 5 cells, inserted 6 buffers in its third round, reached
+0.074 ns after placement and routed 23 changed cells again.

signoff-clean-6
---------------

``make signoff THREADS=8`` ran in a clean clone of b1863aa. Its partition
was built in 1,779 s and signed off again (SIGNOFF PASS, 30 checks passed,
setup +0.079 ns, hold +0.016 ns, the figures of signoff-clean-2 to -5).
Once top-9 had shown the routed repair's outcome, the make run was stopped at
15:17 UTC, and its top's build went on alone to its final stage. ``signoff
run signoff/cotdr.toml -j 4`` was then run on that build with its own output
folder, without ``--record``, so the project's own scripts (flat timing,
clock tree, ADC capture, scan shift, four-state, outline, TopMetal2, IR) did
not run on it. The sign-off took 1,805 s (started 15:25 UTC):

::

    OPEN  slack        35 of 36 items passed, 802 s
            fail setup/func/slow_1p08V_125C: -0.10695 ns (at least 0),
            cfg_bins[1]$_DFF_PN0_/Q to u_trace_readout.read_tone[1]$_DFFE_PN0P_/D;
            3 of 9092 endpoints miss, by 0.1956 ns in all
    FAIL  record       11 of 18 items passed, 0 s
    SIGNOFF FAIL cotdr (not signed off): 29 passed; failed: record; open: slack;
    not applicable: frozen, rebuilt, faults

Every other group passed at the top, among them drc, lvs, antenna, routing,
electrical, equiv, gatesim, clocks, ir, power, bench, coverage and mutants.
The record group compares the figures with the last ones in
runs/signoff.csv, which that run did not write; ``make signoff`` records
them. Hold at the fast corner is +0.051 ns. The cell area is 635,380 um2,
the wire length 2.62 m and the power 124.92 mW with the four partitions.

signoff-clean-7
---------------

``make signoff THREADS=8`` in a clean clone of eb4d60b with an empty build
folder, started at 15:17:50 UTC, ended at 17:13 UTC (1 h 55 min) with 9 steps
passed and 2 failed (flat_timing, signoff_cotdr).

* tone_channel: SIGNOFF PASS, 30 checks passed, built in 1,562 s. Setup
  +0.084 ns, hold +0.016 ns. The change list of the routed repair (a cell
  whose pins lie on other nets counts as changed) reroutes the nets of the
  partition's four swapped cells, so its layout differs from signoff-clean-6
  and the top was built on other views.
* cotdr: SIGNOFF OPEN, 29 checks passed (drc, lvs, antenna, routing,
  electrical, equiv, gatesim, clocks, ir, power, bench, coverage, mutants
  among them), slack open:

  ::

      OPEN  slack        35 of 36 items passed, 816 s
              fail setup/func/slow_1p08V_125C: -0.89629 ns (at least 0),
              cfg_bins[0]$_DFF_PN0_/Q to u_trace_readout.read_tone[1]$_DFFE_PN0P_/D;
              26 of 9092 endpoints miss, by 11.96 ns in all

  Hold at the fast corner +0.066 ns. The top read -0.454 ns over 15
  endpoints at global route (``cfg_ki_shift[0]`` to ``integral_q[31]``),
  routed in three rounds to no marker, and its routed repair began at
  -0.966 ns and ended its second round at -0.160 ns by its own estimate.
* Own checks: flat timing func slow -0.900 ns over 26 endpoints, all from
  ``cfg_bins[0]`` into the trace readout's ``read_tone`` and ``read_bin``;
  func fast, shift slow and shift fast pass. Clock tree: insertion 3.850 ns
  (limit 5.1), partition skew 0.511 ns (0.6), skew over every sink 1.142 ns
  at the slow corner (0.8, fails), from ``u_sweep_plan.g_sram[1]`` to
  ``shot_freq[92]``. ADC capture, scan shift, four-state, outline and
  channel, TopMetal2 and IR drop pass; the pin statement reads setup 0.625
  ns and hold 0.303 ns against the ADC's 5.0 and 1.0 ns.

The launch clock of ``cfg_bins[0]`` arrives at 3.671 ns, on the gated branch
of the sequencer's copy gate, and the capture clock of ``read_tone[1]`` at
2.599 ns: 1.07 ns of the path's loss is that skew.

Estimate and reroute
~~~~~~~~~~~~~~~~~~~~

The routed repair judges its moves on the extracted parasitics of the
round before. Its cells and buffers are legalized with every other cell
held, and the nets on them are routed again afterwards. The figure after
the reroute was worse than the repair's own each time:

.. list-table::
   :header-rows: 1

   * - Routed database, margin
     - Round 1, repair's estimate
     - Round 2, extracted
   * - top-9, 0 ns
     - +0.006 ns
     - -0.035 ns
   * - top-9, 0.15 ns
     - +0.151 ns
     - -0.031 ns
   * - signoff-clean-7, 0 ns (its own run)
     - -0.160 ns
     - -0.754 ns
   * - signoff-clean-7, 0.15 ns (trial)
     - +0.036 ns
     - -0.534 ns

The cause of the 0.5 to 0.6 ns on signoff-clean-7's database was not found.
In the trial with the 0.15 ns margin every endpoint but one of top-9 kept
+0.01 ns once routed again; the one left was ``product_imag[31]``, whose
xor2_1 (the kit has no larger xor) drives 79 fF to its flop 280 um away,
and which the repair could not buffer (RSZ-0075 on the path's drivers).

Change (b16f248)
~~~~~~~~~~~~~~~~

* DR25 of the design review: the trace readout registers ``BINS - 1`` and
  the loop filter registers ``KI_SHIFT`` on the free-running clock. Both
  copies are static during a trace, so nothing changes at the ports. Run
  rtl-9, ``signoff run signoff/cotdr.toml --only
  design,bench,coverage,mutants`` on the changed RTL: design 14 of 14,
  bench 16 of 16, coverage 8 of 8 (890 points), mutants 2 of 2 with the
  same two survivors as before (``offset_valid`` without reset, byte 1's
  step of ``VOID_COUNT``).
* The routed repair at the top aims at +0.15 ns, and first buffers each
  setup endpoint whose last net has no other load and more than 50 fF, at
  that net's driver.
* The partition's repair is the same as in eb4d60b, so its layout is that
  of signoff-clean-7.

signoff-clean-8
---------------

``make signoff THREADS=8`` in a clean clone of b16f248 with an empty build
folder, started at 16:59:49 UTC.

* tone_channel: built in 1,241 s, SIGNOFF PASS with 30 checks passed and
  the figures of signoff-clean-7 (setup +0.084 ns, hold +0.016 ns), since
  its flow and RTL did not change.
* cotdr: built in 4,196 s. After the tree +0.104 ns with 623 hold cells;
  -0.267 ns over 8 endpoints at global route, all from
  ``sign_select_x`` into CORDIC stage 0; the configuration paths of
  signoff-clean-7 are gone. Detailed routing stopped on 31 markers in each
  of its three rounds (22 spacing faults and 9 shorts on the trunk's
  ``clktrunk_centre_out``, with its double-spacing rule, among the drift
  tracker's operand and measurement nets at x 1,700 to 1,900 um, y 1,000 to
  1,100 um), and the routed repair's reroute ended with none. The repair
  began at -0.800 ns, buffered 6 long last nets (up to 132 fF) and reached
  +0.153 ns by its estimate; its second round began at -0.124 ns, buffered
  2 more and reached +0.105 ns. The final stage's own report, on the final
  extraction at the kit's nominal capacitance, reads +0.073 ns; the same
  extraction at 1.12 times, as sign-off takes it, reads -0.12 ns over 4
  endpoints (CORDIC stage 0 ``out_x[24]``, ``product_real[31]``, ``out_x[25]``,
  ``operand_a_sum[15]``).

It ended at 18:58 UTC (1 h 59 min) with 9 steps passed and 2 failed
(flat_timing, signoff_cotdr):

::

    OPEN  slack        35 of 36 items passed, 249 s
            fail setup/func/slow_1p08V_125C: -0.12257 ns (at least 0),
            u_drift_tracker.sign_select_x$_DFF_P_/Q to
            u_drift_tracker.g_cordic[0].u_stage.out_x[24]$_DFF_P_/D;
            4 of 9123 endpoints miss, by 0.3403 ns in all
    FAIL  clocks       20 of 22 items passed, 616 s
            fail slew/func/typ_1p20V_25C: 163.57 ps (at most 150),
            lost_count[6]$_DFFE_PN0P_/CLK; 1 of 4104 pins over
    SIGNOFF FAIL cotdr (not signed off): 28 passed; failed: clocks; open: slack;
    not applicable: frozen, rebuilt, faults, record

* Hold +0.065 ns at the fast corner. Cell area 636,809 um2, power 125.4 mW
  with the partitions, 31,100 cells synthesized.
* ``lost_count[6]`` (adc_clk) hangs on the far-leaf buffer ``clkfar_9``
  with seven flops at x 1,300 to 1,420 um, while it lies at x 648 um. The
  far-leaf step puts its buffer at the sinks' centroid, which leaves one
  distant sink on a 650 um wire. Not fixed.
* Own checks: flat timing func slow -0.123 ns over 4 endpoints, the paths of
  sign-off; func fast (hold +0.016 ns), shift slow and shift fast pass.
  Clock tree: insertion 3.580 ns slow and 1.623 ns fast; partition skew
  0.511 and 0.212 ns; skew over every sink 0.989 ns slow (fails, 0.8) and
  0.450 ns fast, from ``u_sweep_plan.g_sram[1]`` to a tag register of CORDIC
  stage 0. ADC capture passes (insertion 2.119 and 0.861 ns, lane skew
  0.027 and 0.010 ns, pin statement setup 0.576 ns and hold 0.464 ns). Scan
  shift, four-state, outline and channel, TopMetal2 and IR drop pass.
* The figures of this run are in runs/signoff.csv (``signoff run --record``).

Open after this record
----------------------

* Top setup: the four endpoints above. The routed repair's estimate is
  still 0.2 to 0.3 ns better than the extraction after its reroute, and a
  long-net buffer at a driver leaves the long wire on the buffer (146 fF in
  the second round).
* One adc_clk pin over the clock slew limit at the typical corner.
* The block skew over every sink: the gated branches come about 1 ns after
  the free-running leaves.
* The flow's final timing report reads the extraction at the kit's nominal
  capacitance, not at sign-off's 1.12 times, so it reads 0.2 ns better than
  sign-off at the top.
