Plan accesses against the sequencer's preparation
=================================================

The sequencer prepares every trace in three core_clk cycles. In the first it
reads the plan for the first step, and a register access to the plan that
reaches the SRAM in the same cycle is granted in the next one, because the
sequencer's read wins. A mutant that sign-off drew and the testbench did not
catch holds ``prep_count == 0`` at 1 in ``prep_fetch``, so the sequencer reads
the same step in all three cycles. The words and the step are unchanged, but a
plan access can wait for more reads. The question was whether that can take
``reg_ack`` past the interface specification's bound: 6 reg_clk plus 6
core_clk cycles from the reg_clk rise at which the port takes the request,
164.112 ns at 50 and 136 MHz (Register port). The RTL was not changed.

Worst alignment
---------------

From the RTL, with the rises counted from the one at which the sequencer is
idle after a trace's final word has moved (idle below), the sequencer reads
the plan at these rises:

.. list-table::
   :header-rows: 1

   * - Read
     - Design
     - Mutant
   * - preparation
     - idle + 3
     - idle + 3, idle + 4, idle + 5
   * - first shot, with the first pair in the first cycle after the
       preparation
     - idle + 6
     - idle + 6
   * - first shot, with the first pair one cycle later
     - idle + 7
     - idle + 7

Pairs arrive in about 73% of core_clk cycles and never leave two cycles in a
row empty, so the first shot's read comes at idle + 6 or idle + 7. An access
whose first try (C + 2 under Register port) falls at idle + 3, with the first
pair at once,
meets four reads in a row under the mutant and is performed at C + 6 instead
of C + 3. That is the longest wait. A trace restarted by a void from an ADC
reset gets no pair in the void's cycle and none before the ADC reset ends, so
it meets at most the three preparation reads. A trace that starts as an ADC
reset ends gets its first pair 5 or 6 core_clk cycles after ``adc_active``
rises, at least one cycle after the sequencer could first take it, so it meets
at most three reads too. These two cases were read from the RTL and not
simulated. A trace started by a ``CTRL`` write cannot meet a plan access,
because the port carries one access at a time.

With reg_clk period R and core_clk period K, the port passes the request at
the next reg_clk rise P = T + R, C is at most P + 2K, the core side
acknowledges 3 cycles after the SRAM access, and ``reg_ack`` rises within 3 R
after that. An access performed at C + 2 + w is therefore acknowledged at most
4 R + (7 + w) K after T. With w = 4 that is 160.872 ns, and since ``reg_ack``
rises on a reg_clk rise, 160 ns. The bound would need w of 5 or more at these
clocks, or a core_clk period above 0.4 R with w = 4. The 160 ns case needs C
to come late, with a core_clk rise less than 0.87 ns before P. The design
itself waits at most one cycle, and every access is acknowledged 120 ns (6
reg_clk cycles) after T.

The test
--------

The top testbench has a twelfth run, ``+test=plan_prep`` (step
``plan_prep/prep_sweep``), on the collisions case's third trace with
``SHOTS`` at 1. The final word of each trace is held and released at a chosen
core_clk rise, and the next trace starts from there. Ten traces without an
access first find the adc_clk phases at the release that give each case of
the first pair (idle + 6 from 8.5 to 4.5 ns, idle + 7 from 5.5 to 7.5 ns).
Because a reg_clk period is two adc_clk periods, that phase cannot be moved by
the choice of reg_clk rise, so reg_clk is stretched once before each access.
Then 144 accesses cover the first try at idle + 1 to idle + 9, four delays
from P to the next core_clk rise (0.6, 2.7, 4.8 and 7.1 ns), both cases of
the first pair, and a read of the first step's word and a write of a step 200
word at each point. Every read is checked against the programmed word and
every write is read back.

Each ``reg_ack`` is measured from T and held to the bound. It is also held to
the crossing timing of the Register port section, which puts the SRAM access
at C + 2 or C + 3, and the run prints the range of SRAM rises that the
acknowledge fits. The run fails if the aim misses, if a crossing cannot be
judged, or if the adc_clk phases do not give both cases. It prints the worst
acknowledge as ``FIGURE plan_prep_ack_ns``. It takes about 4 s of CPU (3.8
to 4.9 s over the runs made). Sign-off's bench runs it with the others,
listed in design.json::

   signoff run signoff/cotdr.toml --only bench

While writing it, the port driver's own limit was found to count from the
raise of ``reg_req``, 19 ns before the rise at which the port takes the
request, so it was stricter than the specification by that gap. It now counts
from that rise. With the old count, the mutant's two 160 ns acknowledges
failed it in a scratch run, at 179 ns after the raise against 164.1 ns.

Results
-------

The design was run with sign-off's bench (``signoff run signoff/cotdr.toml
--only design,bench``), and the mutant on a scratch copy of
shot_sequencer.sv in the build folder with sign-off's own Verilator command
line and kit models, the file swapped. Both use ``+verilator+seed+1`` and
core_clk at 7.352 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Design
     - Mutant
   * - worst ``reg_ack`` after T
     - 120.000 ns (6.00 reg_clk, 16.32 core_clk)
     - 160.000 ns (8.00 reg_clk, 21.76 core_clk)
   * - margin to the bound of 164.112 ns
     - 44.112 ns
     - 4.112 ns
   * - where
     - every access
     - first try at idle + 3, first shot read at idle + 6, core_clk at
       P + 7.12 ns (read and write)
   * - accesses at 140 / 160 ns
     - 0 / 0
     - 34 / 2
   * - accesses performed after C + 3
     - 0
     - 36
   * - run
     - BENCH PASS
     - BENCH FAIL

The mutant stays inside the bound at every alignment, with its worst
acknowledge at 160 ns against 164.112 ns, and the analysis above shows that it
cannot exceed it at the specified clocks. The run still catches it, by the
crossing timing:

.. code-block:: text

   prep_sweep: read of 0x102a, core_clk at P + 7.12 ns, first try idle + 3, first shot read idle + 6: ack 160.000 ns (8.00 reg_clk, 21.76 core_clk), SRAM access C + 6 to C + 8
   prep_sweep: 144 accesses, worst ack 160.000 ns after the port took the request (8.00 reg_clk, 21.76 core_clk), bound 164.112 ns
   ERROR 1054858.764 ns [plan_prep/prep_sweep] 36 plan accesses performed after C + 3

Sign-off's bench passed all 12 runs, 17 of 17 items, with the figure
``bench_plan_prep_ack_ns`` at 120. Together the runs took 19.6 s of CPU.

The bound check on a bad input
------------------------------

In a scratch copy of the testbench the bound was tightened by one core_clk
cycle, to 6 reg_clk plus 5 core_clk (156.760 ns). On the mutant the run
failed on the two accesses at 160 ns:

.. code-block:: text

   prep_sweep: write of 0x1322, core_clk at P + 7.09 ns, first try idle + 3, first shot read idle + 6: ack 160.000 ns (8.00 reg_clk, 21.76 core_clk), SRAM access C + 6 to C + 8, past the bound
   ERROR 1054858.764 ns [plan_prep/prep_sweep] 2 plan accesses acknowledged past the bound of 156.760 ns

On the design it passed, at 120 ns.

Not checked
-----------

Sign-off's mutants, coverage and gatesim checks were not run, so the drawn
mutant was applied by hand and no new mutant score exists. A void from lost
pairs needs a core_clk slower than the ADC rate, outside the specification.
There a shot read in the void's cycle can come just before the preparation's
reads, and that case was not simulated. The alignments where the two clocks'
edges come within 2 ps, where a synchronizer can take a cycle more, are not
simulated.
