Timing views and top models bounded against flat timing
=======================================================

Release 1.1 (signoff-clean-10) timed the top with partition views and handed
off a top model that both asked less than flat timing: the views up to
0.549 ns for setup at the slow corner (``u_tone1/drift_corr[22]``) and 0.102 ns
for hold at the fast corner (``u_tone0/bins_rd_data[34]``), the model up to
0.268 ns on input setup, 0.269 ns on input hold, 0.319 ns on the latest output
change and 0.726 ns on the earliest (``reg_irq``), slow corner. This record
gives where each difference came from, what the flow now does, the trial that
built the top on the new views, the fate of repair rounds 2 and 3, and the
comparison on the run that was released.

Where the differences came from
-------------------------------

Each case was timed twice on signoff-clean-10's databases: the top with the
release-1.1 view or model (``report_checks -format full_clock_expanded``), and
flat timing of both levels' netlists and parasitics. The partition cases were
then split by timing the partition alone (its final netlist and SPEF, the
view constraints) with one condition changed at a time, and reading the
check or clock-to-output figure that a model keeps (scripts/port_figures.tcl).

``u_tone1/drift_corr[22]``, setup, slow corner: view slack 4.009 ns, flat
slack 3.461 ns, view better by 0.549 ns. The report lines:

.. code-block:: text

   view:  1.6811    0.1091    4.9273 ^ u_tone1/drift_corr[22] (tone_channel)
          0.1753    0.0901    0.1657    8.7913 ^ clkpart_u_tone1/X (sg13g2_buf_16)
                                0.1962    8.9364   library setup time
   flat:  1.6967    0.1136    4.9416 ^ u_tone1/hold13829/A (sg13g2_dlygate4sd3_1)
          0.1857    0.0765    0.1515    8.7771 ^ clkpart_u_tone1/X (sg13g2_buf_16)
                               -0.3235    9.7058   library setup time

.. list-table:: Setup check at ``drift_corr[22]``, partition alone (ns)
   :header-rows: 1

   * - Condition
     - Check
     - Part
   * - release-1.1 view, as the top reads it
     - -0.196
     -
   * - nominal SPEF, no derate, clock 0.096 ns, data 0 ns at the pin
     - -0.228
     - -0.032 (the view's own table against the session)
   * - data transition 1.681 ns at the pin, as the top's net gives it
     - +0.326
     - +0.554
   * - 5% derate inside the partition
     - +0.461
     - +0.135
   * - capacitance x1.12, as sign-off reads it
     - +0.453
     - -0.008

The clock transition at the pin (0.096 against the view's ideal one) is
already in the rows above; on its own it lowers the check by 0.051 ns. The
check that flat timing implies is thus 0.649 ns larger than the view's. The
remaining -0.100 ns lies in the arrivals at the pin: the session drives the
pin with an ideal ramp, where the top drives it through its own net, and the
top's buffer ``clkpart_u_tone1`` is 0.014 ns slower on the pin's lumped load
than on its wire (0.1657 against 0.1515 ns above). It was not split further.
The largest part is the data transition: write_timing_model leaves the pins'
input transitions out of its checks.

``u_tone0/bins_rd_data[34]``, hold, fast corner: view slack better by
0.102 ns. The view gives the output 1.2652 ns after the clock at the pin:

.. code-block:: text

   view:  0.0497    0.0142    0.6684 ^ u_tone0/core_clk (tone_channel)
          0.0378    0.0485    1.2652    1.9337 ^ u_tone0/bins_rd_data[34] (tone_channel)

.. list-table:: Clock to ``bins_rd_data[34]``, partition alone (ns)
   :header-rows: 1

   * - Condition
     - Delay
     - Part
   * - earliest change, derate, capacitance x0.88, clock 0.06 ns
     - 1.093
     -
   * - nominal capacitance, as the view was written
     - 1.142
     - +0.049
   * - ideal clock transition
     - 1.126
     - -0.016
   * - latest change, nominal, as write_timing_model keeps it for both
     - 1.314
     - +0.129 against the earliest, nominal (1.185)
   * - the top's 5% early derate on the view's arc
     - 1.248
     - the block's own derate is then the top's

The view's arc is thus 0.17 ns later than the earliest change that flat timing
implies, of which the one clock-to-output value for both changes is 0.122 ns
after the top's derate. The rest of the 0.102 ns difference lies in the top's
arrivals at the pin and was not split further.

The top model, slow corner, against flat timing with both sides reading the
hand-off constraints without port drivers:

.. list-table::
   :header-rows: 1

   * - Path
     - Optimism (ns)
     - Parts
   * - ``scan_in[3]`` setup and hold
     - +0.268, +0.269
     - write_timing_model moves the derating factors out while it measures, so
       the model's checks carry no on-chip variation; the figures are the 5% of
       the data and clock paths inside the block
   * - ``reg_irq`` earliest change
     - +0.726
     - one clock-to-output value for both changes, the latest, and no derate
   * - latest output change
     - +0.319
     - the derate alone
   * - worst ADC lane, ``adc_x[6]`` setup
     - +0.148
     - the derate, and the clock pin's wire (below)

What the flow does now
----------------------

The views that the top is signed off with and that the hand-off gives
(flow/views.tcl, one corner and mode a session) keep write_timing_model's pins
and load tables, and replace every check and output change by figures of the
session (scripts/model_values.py): checks with the partition's derates over
data transitions 0 to 2.5 ns and clock transitions 0.03 to 0.4 ns, with the
top's trunk buffer driving the clock pin and its delay on the lumped pin load
taken off; output changes without derate, since the top derates the arc,
late ones in the slow and typical views and early ones in the fast view.
The top models (scripts/handoff_liberty.tcl) are written the same way from
flat timing of both levels, as a late and an early model for each corner.

Two residues remained on signoff-clean-11's databases and were mended:

- Partition outputs with a long net at the top read early through the views
  (``u_tone3/scan_out[2]``, 0.52 pF: +0.036 ns; ``u_tone2/bins_rd_data[43]``,
  0.04 pF: +0.017 ns). The top reads an output's table at its net's effective
  capacitance, below the lumped load that the table's slope was measured on,
  and its wire then starts from the view's transition at the pin. In the
  report of ``scan_out[2]``, the view's pin arrival was 4.786 ns and the
  next buffer's input 5.140 ns (transition 1.036 ns), flat timing 5.150 ns
  (1.106 ns). The late views now take a tenth more load dependence and 5 ps
  on each output change: a tenth alone left ``bins_rd_data[43]`` at
  +0.011 ns, both brought every slow setup within +0.005 ns.
- The top model's ADC lanes read 0.016 to 0.023 ns less setup than the pin
  statement and up to 0.034 ns more hold. Behind a driving cell a timer puts
  the clock pin wire's delay into the cell's delay, and the statement takes
  its clock at the first cell on the net; with an ideal ramp at the pin, as
  the model's figures are measured, the wire (0.0098 ns on ``adc_clk`` at the
  slow corner) stays in the clock path. And a lumped pin load gives the
  driving cell a larger transition than the wire does (0.3187 ns is the
  transition that the wire gives, less what it adds to an ideal ramp), and
  the setup check falls by 0.31 ns for each ns of clock transition. The
  models' setup checks now take the wire's delay back, and each clock pin's
  capacitance is the lumped load on which the constraints' driving cell gives
  that transition (``adc_clk`` 0.1906 pF of 0.2080 pF, slow). The lanes then
  read from -0.023 to +0.004 ns against the statement (slow) and -0.010 to
  +0.002 ns (fast). A first try that gave the clock pins their loads' pins
  alone made the hold checks 0.101 ns optimistic.

The top built on the new views (trial A of run top-12)
------------------------------------------------------

The top's build read the first bounded views (trial A, signoff-clean-10's
partition, build folder of its own). Its final setup was -1.839 ns at the slow
corner with 69 failing endpoints, worst ``u_reg_block.access_addr[15]`` to
``core_rdata[30]``. The views' clock latency moved the tree's targets: the
block's sinks spread from 2.626 to 3.878 ns, the CORDIC stage 0 tags and the
repair-delayed ``plan_freq`` bits latest, and the plan SRAM
``g_sram[1]`` at 3.030 ns missed its read setup by 0.387 ns. The routed repair
went from -0.083 ns estimated to -0.304 ns extracted in round 1 and from
+0.051 ns to -0.567 ns in round 2. The top's build therefore still reads the
release-1.1 views (flow/views_build.tcl, the same figures as signoff-clean-10),
and only its sign-off, flat timing and the hand-off read the bounded views. The
top was not rebuilt on the new views.

Repair rounds 2 and 3
---------------------

On signoff-clean-10 the logs of the routed repair showed round 2 starting
from the extracted +0.031 ns. Its long-net step buffered 82 nets of the
``word_q`` SRAM read paths that were already buffered, since their paths lay
within the step's 0.15 ns margin; the estimate fell to -0.324 ns, sizing
brought it back to -0.052 ns, and the round was discarded. Round 3 began from
the same database and made the same moves, and was discarded the same way.
The flow now runs one round (``eco_rounds_cotdr`` in the Makefile).

Comparison on the released run
------------------------------

The figures of signoff-clean-12 are in the integration notes (Timing views
and flat timing), from ``make handoff_compare``.
