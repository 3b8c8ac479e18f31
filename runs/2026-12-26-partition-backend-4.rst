Partition signed off (backend-4)
================================

The partition was rebuilt from its RTL on the frozen outline with two changes
that the sign-off misses of run backend-3 called for, and ends in SIGNOFF PASS.

Synthesis and the rtl check
---------------------------

Run backend-3 failed the name-paired rtl check on 705 of 3,545 registers. Yosys
read the FIR's unpacked arrays as memories, narrowed them by a constant bit and
named the flops by the narrowed positions, and opt_merge folded eight twin
flops into one. flow/synth.tcl now maps the arrays to flops before ``synth``
and keeps every flop through it, and for the top it also turns FSM extraction
off and runs synth's fine stage by hand, so that a flop without reset whose
next state is constant after mapping stays. The partition's netlist is the
same with and without the top's part of the change (compared byte for byte),
23,639 cells.

Routed-database repair
----------------------

Backend-3 also failed ``electrical`` on one SRAM data input (0.630 ns against
0.5952 ns), driven by a hold delay cell of the repair on the routed database.
That repair now puts a buffer between driver and pin wherever an SRAM input is
over 0.5 ns after hold repair. In this run no input reached it.

The first repair of this run left the read path from u_averager.u_bank0 short,
and sign-off failed ``slack`` alone::

    fail setup/func/slow_1p08V_125C: -0.048414 ns (at least 0),
         u_averager.u_bank0.u_macro/A_DOUT[5] to u_averager.fetched[5]$_SDFF_PP0_/D; 2 of 7264 endpoints miss

The tree builder had put six delay buffers ahead of bank0's clock pin after
the four that the tree stage takes out, so bank0 was clocked 0.23 ns after its
capturing flops. The repair now takes out further delay buffers, up to three,
while an SRAM's read paths are short of 0.05 ns; a buffer that drives two SRAMs
goes for both. Here it took out the one that bank0 shares with bank1, and the
stage was run again from the same routed database.

.. list-table::
   :header-rows: 1

   * - Stage
     - func setup WNS / TNS, slow (ns)
     - hold WNS, fast (ns)
     - Other
   * - placement
     - +0.040
     - +0.039
     - 26,631 cells
   * - clock tree
     - -0.095 / -0.241
     - +0.080
     - 745 tree buffers over 3,534 sinks
   * - global route
     - -0.506 / -15.5
     - -0.001
     - no overflow
   * - detailed route
     - n/a
     - n/a
     - 0 violations
   * - routed-database repair, final (flow)
     - +0.077
     - +0.028
     - 28 hold buffers, 2 SRAM clock delay buffers out, 0 violations

Sign-off
--------

``signoff run signoff/tone_channel.toml -j 4``: SIGNOFF PASS, 30 checks passed,
four not applicable (frozen, rebuilt, levels, goals).

.. list-table::
   :header-rows: 1

   * - Figure
     - backend-3
     - backend-4
   * - setup WNS, func slow (ns)
     - +0.179
     - +0.063
   * - hold WNS, func fast / typ (ns)
     - +0.019 / +0.068
     - +0.035 / +0.092
   * - rtl registers proved
     - 2,840 of 3,545
     - 3,405 of 3,520, the rest without a difference in 64 random runs
   * - clock-pin slew at typ, port skew at slow
     - 47.2 ps, n/a
     - 57.0 ps, 0.057 ns
   * - IR drop VDD / VSS, power
     - 0.097%, 26.8 mW
     - 0.081% / 0.073%, 26.67 mW
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers (862 rules), clean (93,034 instances, 31,936 nets)
   * - utilization (scripts/check_outline.tcl)
     - 52.97%
     - 53.31%, 31,628 cells
   * - coverage, mutants
     - 99.68% / 98.60%, 29 of 30 and 16 of 20
     - the same

The project's scripts on this layout: the scan shift simulation passes through
all four chains (876, 876, 876 and 877 flops), and the GDS holds no TopMetal2.
The figures were then written to runs/signoff.csv by a second whole run with
``--record``.

The partition's pins moved against backend-3: they are placed against the
placed cells, so the top was placed again on this partition's views. The
second repair changed the views only in rounding (at most 0.3 fF of pin
capacitance and 10 fs of delay in the slow Liberty), so the top's tree and
repair, which had started on the views of the first repair, were not run again.
