signoff-clean-18: the top routed and repaired, and its sign-off fails on timing, slew and one register
======================================================================================================

``make signoff THREADS=8 THREADS_cotdr=7`` in a clean clone of 1e009a7, the
commit that clocks the sequencer's and the broadcast's plan frequency gates
from further up the top's tree. It started at 19:00 UTC on 2026-12-30 and its
build steps ended at 22:36. The block is not signed off by it.

Before it
---------

On signoff-clean-16 the latest core_clk sinks were the registers behind the
sequencer's plan frequency gate: 128 registers from x 393 to 2,513 um, five
buffers and a far-leaf buffer below a gate that hangs on a leaf of the top's
tree, at 3.721 to 4.046 ns at the slow corner on the clock-tree database.
The broadcast's plan frequency gate (144 registers over 2,325 um) came next
at 3.499 to 3.831 ns. The routed repair lifts every sink to within the
block's skew limit of the latest, which cost 414 delay cells on 1,957
register clocks and 3,104 changed cells there.

Two trials ran from signoff-clean-16's clock-tree database in trial build
folders, at 8 threads (7 at the top):

* Trial w17, commit 93d3436: such a gate took its clock from further up its
  branch through a buffer placed beside the gate. The placement estimate gave
  the long wire from the tapped net to that buffer 0.99 ns, where the global
  route then gave 0.37 ns. CORDIC stage 1's gate, tapped from the root's net
  on that estimate, came 0.6 ns early, and the global route read setup
  -0.567 ns on the paths from stage 0 to stage 1. It was stopped.
* Trial w17b, the form of 1e009a7: the buffer sits at the driver of the net
  that it taps, so the long wire is a net of two pins, and a tap counts only
  where the gate's clock pin stays within far_leaf_slew. It left the CORDIC
  gates and moved the two plan frequency gates. The global route read setup
  +0.092 ns, hold +0.175 ns (slow) and -0.023 ns (fast, 5 endpoints, which
  the routed repair mends). Its routed repair had not ended when the
  trial was stopped, and its databases were not kept.

signoff-clean-17, started at 93d3436 before trial w17 had reached its global
route, was stopped during the partition's routing and has no result.

What ran
--------

build_tone_channel passed in 3,531 s, and the partition's sign-off ran
beside the top's build and ended in SIGNOFF PASS with 29 checks passed and
the same figures as signoff-clean-16 (setup +0.041 ns at the slow corner,
hold +0.024 ns at the fast one, 31,780 cells, 53.54% utilization).

The top's clock tree, from its log (identical to trial w17b):

.. code-block:: text

    [INFO FLW-0546] late clock gates: other core clock sinks up to 3.659 ns, 10 gates over 1000 um
    [INFO FLW-0549] u_sample_broadcast.u_freq_gate.u_icg: 144 registers over 2325 um from 3.499 to 3.831 ns to 3.227 to 3.559 ns, clocked from clknet_1_1_0_clktop_root_out
    [INFO FLW-0549] u_shot_sequencer.u_freq_gate.u_icg: 128 registers over 2359 um from 3.721 to 4.056 ns to 3.212 to 3.548 ns, clocked from clknet_1_0_0_clktop_root_out
    [INFO FLW-0550] 2 clock gates clocked from further up their branch
    skew window: partitions 2.882 to 3.371 ns, top 2.471 to 3.685 ns

The global route had no overflow (31% of the routing resources used) and
read setup +0.092 ns at the slow corner. Detailed routing ended with no
violation. The routed repair:

.. code-block:: text

    [INFO FLW-0519] worst setup -1.445 ns, hold 0.115 ns (slow) and 0.023 ns (fast) before repair
    [INFO FLW-0526] 27 long nets buffered
    [INFO FLW-0535] core clock sinks from 2.438 to 3.514 ns at the slow corner, skew 1.076 ns; SRAM clock floor 2.774 ns
    [INFO FLW-0537] 4 SRAM clock delay cells added, 0 SRAM input hold cells
    [INFO FLW-0540] latest core clock sink 3.514 ns at the slow corner, register clock floor 2.774 ns
    [INFO FLW-0543] 56 delay cells on 368 register clocks up to the skew floor
    [INFO FLW-0521] worst setup 0.165 ns, hold 0.143 ns (slow) and 0.039 ns (fast) after placement
    [INFO FLW-0501] 748 cells new, moved or resized
    [WARNING FLW-0512] 4 routing violations left for sign-off, see build/cotdr/6_3_eco_drc.rpt

Its reroute went from 8,146 violations to 4, one antenna round on 9 nets
went from 1,307 to 4, and the 4 left are Metal2 shorts at x 959 to 961 um,
y 1,098 um, beside the output pin rdata[36] of the sweep plan's SRAM 0. The
build step passed in 9,522 s.

Results
-------

The top's sign-off ended in SIGNOFF FAIL, with 25 groups passed and four failed:

.. code-block:: text

    FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 4 pins over; worst u_adc_fifo.g_word[14].u_gate.u_icg/GATE 3.019 ns (at most 2.507), _39253_/Y 3.018 ns (at most 2.507)
    FAIL  slack        34 of 36 items passed
        fail setup/func/slow_1p08V_125C: -0.95095 ns (at least 0), plan_addr[0]$_DFF_P_/Q to u_reg_block.core_rdata[22]$_DFF_P_/D; 23 of 9154 endpoints miss, by 9.496 ns in all
        fail setup/shift/slow_1p08V_125C: -0.951 ns (at least 0), plan_addr[0]$_DFF_P_/Q to u_reg_block.core_rdata[22]$_DFF_P_/D; 19 of 9144 endpoints miss, by 8.175 ns in all
    FAIL  clocks       20 of 22 items passed
        fail slew/func/typ_1p20V_25C: 245.34 ps (at most 150), u_drift_tracker.g_cordic[6].u_stage.out_valid$_DFF_PN0_/CLK; 34 of 4120 pins over
    FAIL  rtl          5 of 6 items passed
        fail registers: 1 of 4160 registers' next states differ from the RTL: u_shot_sequencer.last_bins_passed

The other groups passed, drc, lvs, antenna, routing, equiv, gatesim, bench,
coverage and ir among them. Of the project's own steps, scan_shift,
scan_shift_faults, four_state and flat_timing_faults passed and flat_timing
failed, on the same setup misses (func and shift at the slow corner, worst
-0.951 ns, 23 endpoints in func). Its clock-tree script passed: core_clk
skew over the block 0.792 ns at the slow corner (latest sink plan_freq[35],
3.732 ns) and 0.368 ns at the fast one.

What was read
-------------

* Setup. The worst paths run from the plan address registers (``reg_clk``)
  through the register block's read multiplexer to ``core_rdata``
  (``core_clk``), under the crossing's maximum delay of 7.352 ns, and from the
  core reset synchronizer to the register block's clock gates. The same
  database and endpoint were timed three ways with the flow's own timing
  setup (an OpenROAD session on the build folder, not a project script):

  .. list-table::
     :header-rows: 1

     * - Database, parasitics
       - worst setup (ns)
       - core_rdata[22] (ns)
     * - 6_1_grt, global-route estimate
       - +0.092
       - +0.443
     * - 6_2_route, extraction at the slow scale
       - -1.445
       - -0.965
     * - 7_final, extraction at the slow scale
       - -0.951
       - -0.951

  On core_rdata[22] the global-route estimate gave the plan address
  register's output net 129 fF and the next buffer's 145 fF, where the
  extraction gives 186 and 182 fF. The path's nets are driven by placement
  repair buffers of drive 1 and 2 with 0.5 to 0.9 ns of slew at the slow
  corner, so their delay follows the capacitance closely, and the path also
  carries two hold delay cells of 0.65 to 0.69 ns, already in the
  global-routed database. The crossing has no hold check, so they were added
  for other paths through the same gates; which ones was not traced. The routed repair's log gives this endpoint at -0.756 ns on
  its own estimate at its start and -0.147 ns at the end of its sizing, while
  its summary line after placement reads +0.165 ns for the whole top; the
  extraction after its reroute gives -0.951 ns. Why that summary line reads
  positive was not traced.
* Clock-pin slew. The pin named is one of three registers 250 um apart behind
  ``eco_early_2916686``, an ``sg13g2_buf_1`` that the routed repair put ahead
  of them as a register clock delay cell. The repair chooses that cell by
  delay alone and does not hold its load to the clock slew limit.
* Data slew. Two clock gates of the ADC FIFO's words read 2.7 and 3.0 ns of
  slew on their enable; the drivers were not looked at.
* The register ``u_shot_sequencer.last_bins_passed``, added to the RTL for the
  void of a one-shot trace, is found by the sign-off's proof to take another
  next state in the final netlist than in the RTL. Its next state compares
  ``sample`` with ``bins_last``, which the RTL loads at a trace's preparation
  as ``{ACQ_BIN + BINS, 6'd0} - 1``, so that its six low bits are always
  ones once loaded. In the synthesized netlist (build/cotdr/1_synth.v) the
  comparison takes those six bits as constant ones: ``bins_last[1]`` to
  ``[5]`` have no flop, and the flop of ``bins_last[0]`` feeds only its own
  load. The two agree in every state in which ``bins_last`` has been loaded,
  and by reading the RTL it is loaded before ``consume`` can first be 1 after
  a reset; from a start state with other low bits they differ. This was read
  from the netlist and the RTL and not proved. The gate-level simulation and
  the benches passed on the same netlist.

The figures of this run are in runs/signoff.csv (``signoff run --record``).

Not run: the top's hand-off and its comparison, the layout pictures, and
``signoff run --release``.
