Top-11: plan SRAMs clocked into the block's skew window
=======================================================

On signoff-clean-9 (commit 7297403) both levels were signed off, and the
project's clock tree check failed on one figure: the core_clk skew over every
sink of the block, 0.999 ns at the slow corner against the specification's
0.8 ns (0.446 ns at the fast corner). This record gives where that spread
lay, the change of commit d38e754, trial Y that decided it, and the tenth
clean run signoff-clean-10.

Where the spread lay
--------------------

A flat timing session on signoff-clean-9's final netlists and parasitics
(the clock tree check's own loading, slow corner, capacitance x1.12) listed
the mean of the early and late arrival at each of the 17,148 core_clk sinks,
as the check judges them:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Mean arrival, slow (ns)
   * - plan SRAM ``u_sweep_plan.g_sram[1]``
     - 2.360
   * - plan SRAM ``u_sweep_plan.g_sram[0]``
     - 2.465
   * - earliest register (``u_trace_readout.return_data[6]``)
     - 2.627
   * - partitions' sinks (each partition's averager SRAM first)
     - 2.655 to 3.182
   * - sinks from 3.2 ns on, all in the top's own logic
     - 195, of them 128 ``shot_freq`` bits and 29 of CORDIC stage 0
   * - latest (``g_cordic[0].u_stage.in_tag[6]``)
     - 3.359

Without the two plan SRAMs the spread is 0.732 ns. With the SRAMs where they
were, a spread of 0.75 ns would have needed an earlier clock at the 2,423
sinks over 3.11 ns, 1,079 of them inside the partitions.

The plan SRAMs' early clock is what their read paths used. On
signoff-clean-9 the worst read path of ``g_sram[1]`` kept 0.278 ns of setup:
5.501 ns from its clock to ``A_DOUT[34]``, then four wire buffers (0.97 ns)
and a mux2 to ``u_sweep_plan.word_q[34]``, whose clock comes through the
word gate at 3.246 ns (late arrival). The 64 ``word_q`` registers launch paths
with 4.99 to 5.89 ns of setup slack, so they can take a later clock where the
SRAM's does.

The change (d38e754)
--------------------

The top's routed repair (``flow/eco.tcl``, early SRAM clocks) finds the
latest core_clk sink, the partitions' sinks from their slow view's latency
included, and sets a floor 0.74 ns before it (``eco_skew_limit`` 0.8 less
``eco_skew_margin`` 0.06). Each SRAM below the floor gets delay cells on its
clock pin, the cell that comes nearest the floor each time, within 0.03 ns of
hold at its inputs at both corners. The step comes after the sizing repair,
and the later capture clocks that follow then take the read paths that it
shortens; their limit went from 50 to 100 registers a round.

Trial Y
-------

Trial Y ran the three repair rounds, the final stage and the project's flat
timing and clock tree scripts on a copy of signoff-clean-9's routed top and
partition (8 threads).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Plan SRAM clocks (ns)
     - Result
   * - step ahead of the repair, first cell that reaches the floor
     - ``g_sram[1]`` 2.363 to 2.897 (buf_1 short, then dlygate4sd1_1),
       ``g_sram[0]`` 2.464 to 2.645
     - read setup -0.277 ns; 89 long-net buffers on the read wires; the setup
       repair stopped in the global router (GRT-0228, an edge usage of 65535)
       and the session ended on EST-0104
   * - step after the repair, nearest cell each time (d38e754)
     - ``g_sram[1]`` 2.363 to 2.700 (two cells), ``g_sram[0]`` 2.464 to
       2.645
     - read setup -0.063 ns, then 21 ``word_q`` and 2 ``plan_freq`` registers
       clocked later; 30 registers in all with CORDIC stage 0's

In the second attempt rounds 2 and 3 ended below their start (-0.052
against +0.031 ns) and kept the first round's database, as on
signoff-clean-9. Figures of that database:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-clean-9
     - trial Y
   * - core_clk skew, every sink, slow / fast (clock tree script)
     - 0.999 / 0.446 ns
     - 0.732 / 0.326 ns
   * - earliest and latest sink, slow
     - ``g_sram[1]``, ``in_tag[6]``
     - ``return_data[6]``, ``in_tag[6]``
   * - insertion, slow
     - 3.566 ns
     - 3.566 ns
   * - setup, func slow (flat timing)
     - +0.084 ns
     - +0.031 ns
   * - hold, func fast (flat timing, core_clk)
     - +0.016 ns
     - +0.016 ns
   * - top's own hold, func fast (final report)
     - +0.073 ns
     - +0.034 ns

The setup loss is the read paths': ``word_q[34]`` took a dlygate4sd2_1 and
left 0.038 ns of hold at its inputs by the repair's figure. ``signoff run
signoff/cotdr.toml --only timing`` on trial Y passed its 8 timing checks,
setup +0.031 ns and hold +0.034 ns.

Partition views at sign-off's scale
-----------------------------------

The partition's timing views are written from its nominal extraction at
every corner, while sign-off and flat timing read it at 1.12 (slow) and 0.88
(fast). Trial Z wrote the views of signoff-clean-9's partition from scaled
copies (``flow/views.tcl`` changed in its own worktree only): the mean
latency inside the partition went from 1.3217 to 1.3474 ns at the slow corner
and from 0.6345 to 0.6203 ns at the fast one. The hand-off's comparison of
the top with those views against flat timing (``scripts/view_compare.tcl``
on a copy of signoff-clean-9's hand-off with the partition's Liberty
replaced, partition corners only) read, as view slack less flat slack:

.. list-table::
   :header-rows: 1

   * - Check
     - Nominal views (signoff-clean-9)
     - Scaled views (trial Z)
   * - setup, slow
     - +0.048 to +0.549 ns
     - -0.021 to +0.550 ns
   * - setup, fast
     - -0.080 to +0.244 ns
     - -0.007 to +0.240 ns
   * - hold, slow
     - -0.340 to +0.080 ns
     - -0.352 to +0.090 ns
   * - hold, fast
     - -0.151 to +0.103 ns
     - -0.146 to +0.041 ns

The scale is thus not what makes the views up to 0.55 ns optimistic for
setup (``u_tone1/drift_corr[22]`` in both); it takes the fast hold optimism
from 0.103 to 0.041 ns. The change is not in the flow: it changes the views
that the top is built with, and so every stage of the top, which the clean
run of this session could not also try.

One procedure for the clock delay cells (1e1e941)
-------------------------------------------------

After d38e754 the early SRAM clocks and the later capture clocks share one
procedure that puts a delay cell on a clock pin and one that takes it off.
Run on trial Y's input again at 8 threads, the three repair rounds and the
final stage wrote the same DEF and netlist, byte for byte, as d38e754 had.
signoff-clean-10 ran at d38e754; its routed databases equal trial Y's input,
so the same holds for its repair.

signoff-clean-10
----------------

``make signoff THREADS=8`` in a clean clone at d38e754 with an empty build
folder, 01:22:06 to 03:47:48 UTC on 2026-12-28 (2 h 26 min; trials and
view comparisons ran beside it). It counted 11 of 11 steps passed:
build_tone_channel (1,902 s), build_cotdr (4,558 s), signoff_tone_channel,
four_state, scan_shift, scan_shift_faults, flat_timing, flat_timing_faults,
signoff_cotdr, physical and physical_faults.

Both levels' synthesized netlists, placements and routed databases equal
signoff-clean-9's byte for byte, and the top's final DEF and netlist equal
trial Y's.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup WNS / TNS, slow (ns)
     - Hold WNS / TNS, fast (ns)
   * - tone_channel, func (sign-off)
     - +0.084 / 0
     - +0.016 / 0
   * - tone_channel, shift (sign-off)
     - +15.040 / 0
     - +0.016 / 0
   * - cotdr, func (sign-off)
     - +0.031 / 0
     - +0.034 / 0
   * - cotdr, shift (sign-off)
     - +0.176 / 0
     - +0.034 / 0
   * - flat, func (scripts/flat_timing.tcl)
     - +0.031 / 0
     - +0.016 / 0
   * - flat, shift (scripts/flat_timing.tcl)
     - +0.176 / 0
     - +0.016 / 0

Sign-off also read setup +2.750 ns (partition) and +2.440 ns (top) at the
fast corner in func, and hold +0.156 ns and +0.180 ns at the slow one. Flat
timing read func setup +2.437 ns at the fast corner and hold +0.156 ns at the
slow one.

.. list-table::
   :header-rows: 1

   * - Clock figure (scripts/clock_tree.tcl)
     - Slow
     - Fast
     - Limit
   * - core_clk insertion
     - 3.566 ns
     - 1.593 ns
     - 5.1 ns
   * - core_clk skew, every sink of the block
     - 0.732 ns
     - 0.326 ns
     - 0.8 ns
   * - core_clk skew inside each partition
     - 0.511 ns
     - 0.212 ns
     - 0.6 ns
   * - adc_clk insertion, capture flops
     - 2.133 ns
     - 0.862 ns
     - 2.7 ns

The skew's ends are ``u_trace_readout.return_data[6]`` and CORDIC stage 0's
``in_tag[6]`` at the slow corner. Static IR drop: partition 0.342% (VDD) and
0.163% (VSS), top 0.178% and 0.136%. Sign-off's power on the workload: 27.22
mW for the partition, 125.49 mW for the top with its partitions; top cell
area 636,746 um2 (636,473 on signoff-clean-9).
