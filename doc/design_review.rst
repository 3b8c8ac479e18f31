Design review
=============

The plan was read against the requirements by reviewers who had no part in it,
working concrete cases through it step by step. Each finding below states the
failing case in the project's terms, its severity, the fix now in the
specification, and the test or run that covers it. Findings DR1 to DR7 came
from the first review of the plan, and DR8 to DR11 from a second one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - In scan shift one 40 ns clock on all three pins times a reg_clk flop
       (tree about 1.0 ns) into a core_clk flop (tree about 3.6 ns). The kit's
       scan flops time D while ``scan_en`` is 1, so about 83 crossing
       endpoints miss hold by 0.7 to 1.5 ns, and the 40 chain-end registers
       spread 2.5 ns around their mean.
     - high
     - Three shift clocks, ``scan_clk``, ``scan_adc_clk`` and
       ``scan_reg_clk``, one per pin, not timed together. Crossings keep
       their functional bounds. No chain crosses a domain. Hold is repaired in
       both modes.
     - sign-off timing (slack, clocks, constrained) in shift at both levels;
       the scan shift simulation
   * - DR2
     - In func the 20 ``scan_out`` ports and the ``scan_in`` ports have no
       budget, and in shift the ADC, register, trace and probe ports and every
       partition port have none, so check_setup reports unconstrained
       endpoints.
     - medium
     - Scan ports get 40% of their chain's clock in both modes, every other
       top port 40% of its domain's scan clock in shift, and the partition's
       own budgets cover both modes.
     - the unconstrained-endpoint check of the placement stage in CI;
       ``signoff run --early`` at both levels
   * - DR3
     - A register write is in flight and the core request synchronizer has
       reached its second stage when ``reg_rst_n`` falls 0.2 ns before the
       core edge that takes address and data. With reset pins on the holding
       flops the core writes a mix of the data and zero to a mix of the
       address and zero. The same holds for read data under a core reset and
       for a FIFO word under an ADC reset.
     - medium
     - Holding registers have no reset; only requests, acknowledges, valids and
       pointers are reset. An access cut by a reset lands whole or not at
       all. An ADC reset voids the trace in progress.
     - top testbench run ``reset_sweep`` (reg, core and ADC resets asserted
       at 32 points of a register transfer, with read-back)
   * - DR4
     - Software trims the Y gain from 0x4000 to 0x3FFF while samples flow. A
       core or reg register read directly by the adc_clk multiply can give
       0x7FFF for one sample, and the bus is an unsynchronized crossing.
     - medium
     - The ADC settings cross in a four-phase transfer into adc-domain
       shadow registers, held until the acknowledge returns, and change
       between two samples.
     - top testbench runs ``settings`` and ``reset_sweep``; sign-off
       crossings
   * - DR5
     - The Liberty fanout limit of 8 holds on clock nets, so 24 capture flops
       cannot share one leaf. With data matched to clock, the capture edge
       sits 5.0 ns into the 5.0 to 11.0 ns window, 4.1 ns from setup and 0.8
       ns from hold, not centred, and a delay chain centres it at one corner
       only.
     - medium
     - One driver and three leaves of 8 capture flops grouped by pin order,
       0.1 ns of the 0.4 ns lane budget kept for leaf skew, matched paths, and
       the margins stated rather than centred.
     - the per-lane capture table at both corners; the pin timing statement
   * - DR6
     - 930 + 250 + 930 um is more than the 2,100 um die, 1,500 + 150 + 1,500
       um leaves no halo, and the top's cells and SRAMs fill the band and
       spine to 61% before the clock tree, denser than the partitions.
     - medium
     - Band 300 um, 10 um halos, partitions 1,520 x 920 um, outline about
       3,220 x 2,160 um as a first estimate, replaced at RTL freeze from the
       measured partition area at 53%.
     - the floorplan check in CI; utilization at placement
   * - DR7
     - Timed from its clock pin, ``probe_trigger`` leaves at about 4.4 ns
       against a 3.45 ns budget, and the partition's far sink, about 2,440 um
       from its corner clock pin, needs more than a 1.8 ns tree.
     - low
     - Port delays count from the mean clock arrival at the port registers
       (the ADC lanes from the pin), and the integration notes give the
       insertion for the chip top to balance. The partition tree budget is
       2.0 ns, total insertion 3.8 ns against 5.1 ns.
     - sign-off sdc and slack at the top; the insertion and skew script on the
       routed design
   * - DR8
     - A trace averages 16 shots. During shot 10, after bin 511 has been
       accumulated, ``adc_rst_n`` is pulsed. If only that shot is voided and
       repeated, bins 0 to 511 hold 17 shots and the rest 16, a false step of
       about 0.3 dB at bin 512 that looks like a fibre loss.
     - high
     - A void restarts the whole trace from its first shot, in all four
       partitions, and the first shot writes the bins instead of adding.
     - top testbench run ``reset_adc`` (the shortest ADC reset in shot 1 and
       during the probe pulse, each trace compared bit for bit with the
       model's clean trace)
   * - DR9
     - The consumer stalls ``trace_ready`` after 2,000 of 6,144 words and the
       sequencer starts the next trace on its shot period. Its first shot
       overwrites bins that are still unread, and the stream delivers a
       mixture of two traces with a normal ``trace_last``.
     - high
     - The sequencer starts a trace only after the final word of the previous
       one has been accepted.
     - top testbench run ``stall``
   * - DR10
     - The CPU writes plan word 200 and ``core_rst_n`` falls just before the
       core edge at which the SRAM samples the write. The flops that drive the
       enables and the address clear asynchronously inside the SRAM's setup
       and hold window, so the macro may write a wrong word. RTL simulation and
       STA both pass.
     - high
     - The fall of ``core_rst_n`` is synchronized first, every SRAM enable is
       blocked one cycle later, and the core domain's reset asserts one cycle
       after that, so every SRAM pin moves only on a clock edge. The
       partitions block their SRAM enables from their own reset pipeline. The
       minimum core reset length includes these cycles.
     - the reset structure in RTL (``reset_sync`` with synchronous assertion);
       recovery and removal in sign-off timing; top testbench run
       ``reset_sweep`` (a core reset at 32 points of a plan write, with
       read-back)
   * - DR11
     - The ADC is not started, or its clock has failed, and the CPU reads the
       ADC status. A handshake into the adc domain never completes, so
       ``reg_ack`` never comes and the whole register port hangs until a
       register reset.
     - high
     - ADC settings and status copies live in the reg domain and are
       acknowledged there. A background transfer carries them, with
       ``SETTINGS_PENDING`` and ``ADC_CLK_MISSING`` status, and the settings
       are sent again after an ADC reset.
     - top testbench run ``settings`` (``adc_clk`` stopped in shot 1)

Drift tracker and plan read retiming
------------------------------------

The retiming of the drift tracker and of the plan read path was reviewed in
the same way as the plan. The change computes each conjugate product in two
cycles, sums the second vectoring iteration of each CORDIC stage for both
directions from the first iteration's operands, and registers the plan word
of a register access beside each plan SRAM before it is selected.

No functional fault was found. The combinational part of every CORDIC stage
(``ITERATION`` 0 to 12) was proved equal to two plain iterations for
``|x|`` and ``|y|`` below 2^24 (SymbiYosys, smtbmc with z3, stages 2 and 4
split by the signs of ``y``, the first iteration's ``y`` and ``x``). The
same check fails without the range limit and with the carry of the low bits
removed. The largest magnitude that any stage sees is 13,814,027 (``x`` after
iteration 11, all four inputs at -32768), below 2^24, so the specification's
bound of 2^25 holds with room. Both products are exact, since neither partial
product exceeds 2^23 in magnitude. The loop is 17 cycles for one tone and 17
to 20 for four tones arriving together, as the specification's table gives,
and ``DRIFT_LATENCY`` reads the same figures. These checks ran outside the
project's testbench and are not part of it; tests/cordic takes the stage check
into the landing check by simulation.

The proof covered the first form of the change, whose second iteration used
plain multi-operand sums. The committed form writes the same sums in
carry-save steps with one carry chain each, and registers the sign of y three
more times for its loads. A whole-tracker simulation of the committed form
against the model matched all 40,750 measurements, with the loop at 17 and 20
cycles, and tests/cordic checks every committed stage against two plain
iterations on 60,000 vectors. The proof was not run again on the committed
form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR12
     - A trace runs with no register traffic. The 64 ``word_q`` flops beside
       the plan SRAMs load the SRAM output on every ``core_clk`` edge,
       although they carry a word only in the cycle after a register
       access's read. They are the only flops of the change on an ungated
       clock, against clock gating throughout.
     - medium
     - Fixed: ``word_q`` loads through a ``clock_gate`` whose enable is a flop
       set in the cycle after a granted plan read, inside ``sweep_plan``, and
       holds its word until the next read.
     - the top testbench's plan access cases (``consistency``,
       ``collisions``, ``reset_sweep``), 15 of 15 runs passing on the fixed
       RTL; the workload's clock power is in the top's sign-off power figure
   * - DR13
     - The drift tracker grows from about 13,700 to 18,300 cells (plus about
       130 in ``sweep_plan``) in a plain Yosys mapping to the slow library
       outside the flow. Each CORDIC stage roughly doubles, by 740 to 820
       cells. The flow's synthesis of the committed form gives 30,361 cells
       for the top's own logic, over the planned 28,000 (the sign-off bar is
       1.5 times the plan).
     - medium
     - None for size alone. Where a later change allows, keep the
       two-direction form only in the stages whose paths need it (see DR15).
     - the flow's synthesis cell count (synth_stat.txt) and sign-off's size
       check
   * - DR14
     - Four tones finish their leak-through windows together and pairs arrive
       every cycle. The measurement leaves ``drift_meas`` 8 cycles after the
       first pair past the window enters the partition, and the NCO restart
       at the settle pair reads the frequency register 2 cycles after that
       pair enters. The corrected word of the last tone is therefore in place
       5 cycles early with the operand stage of DR23 (6 before it, 7 before
       the tracker was retimed, 3 at the limit of 23). The
       specification's reason counts only the loop and the pair spacing.
     - low
     - The NCO section of the specification now states the margin, counting
       the partition's 8 cycles before the loop starts and its 2 cycles after
       the settle pair.
     - not covered at the ports; a top testbench case with four tones, a pair
       in every cycle and ``LEAK_START + 2 * LEAK_HALF`` equal in all channels
       is still missing. The unit harness of DR23 (four partitions beside the
       tracker) measured 8, 7, 6 and 5 cycles to spare.
   * - DR15
     - The speed gain of the two-direction stage is shown only for the first
       stages. In a plain mapping with OpenSTA at the slow corner, stage 0
       drops from 12.06 to 6.88 ns, while stage 12 goes from 10.80 to
       11.16 ns. There the angle path (sign of ``y``, two 16-bit adds, then
       the select on the sign of the first iteration's ``y``) becomes the
       longest.
     - low
     - Compare every stage's paths before and after in the flow's synthesis
       and keep the plain form where it is not slower.
     - the flow's synthesis timing report of ``cordic_stage``, per stage
   * - DR16
     - The ADC clock stops while a settings transfer is in its release phase,
       after the acknowledge has risen and before it falls. The reg domain
       waits for the acknowledge to fall and never starts another request, so
       ``ADC_CLK_MISSING`` is never set and ``SETTINGS_PENDING`` stays set.
       The ``settings`` run of the top testbench met it after the plan read
       took one more core cycle and moved the refresh transfer's phase.
     - high
     - ``reg_port`` counts the release phase as it counts the request phase:
       an acknowledge that has not fallen 64 ``reg_clk`` cycles after the
       request was withdrawn sets ``ADC_CLK_MISSING`` and its interrupt, and
       the bit clears when the acknowledge falls.
     - top testbench run ``settings`` (``adc_clk`` stopped in shot 1, at the
       timing of the committed RTL)


Interface specification review
------------------------------

The interface specification was checked against the RTL and the top
testbench by reading them, with two small simulations of ``reg_block`` and
its reset synchronizers outside the project's testbench. Ports, register
addresses, widths, reset values, access types, the plan address decode, the
readout word packing and the interrupt bit order match. With the RTL frozen,
the findings below were answered by changes to the interface specification and
the top testbench. Each row gives the run that shows the outcome, with figures
from its log and the planted faults, in copies of the RTL or the testbench,
that make it fail, and says what is still open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR17
     - A reg reset alone while the adc domain's lost-pair count is not zero.
       The reset clears the reg domain's copy, and the first transfer after
       it finds the returned count different from the copy and sets
       ``IRQ_STATUS.PAIRS_LOST``, against the specification's rule that the
       reset raises no event of its own. In a simulation with the count at 5,
       ``IRQ_STATUS`` read 0x8 after a 4-cycle reg reset.
     - high
     - The interface specification states the event. A reg reset returns
       the reg domain's copies of ``ADC_DC_X``, ``ADC_DC_Y`` and
       ``PAIRS_LOST`` to 0, and the first transfer after it restates the adc
       domain's count and sets ``IRQ_STATUS.PAIRS_LOST`` once when the count
       is not zero. The contention row of an event cut by a reg reset names
       it as the one event that the reset raises.
     - top testbench run ``reset_adc/lost_reg_reset``: 101 pairs lost at a
       16 ns core clock, ``PAIRS_LOST`` 101 at two reads 12 us apart, then a
       4-cycle reg reset. ``IRQ_STATUS`` reads 0x8 and ``PAIRS_LOST`` 101,
       ``reg_irq`` rises once, and after the clear neither comes back over
       two refresh transfers. With the copy's reset removed from a planted
       RTL copy the run fails (``IRQ_STATUS 0x0, expected 0x8``).
   * - DR18
     - A register write cut by ``core_rst_n`` between the core side's write
       and the reg side's synchronized acknowledge. The core reset clears the
       acknowledge, the reg side keeps its request up, and the core side
       performs the same write again after the reset. A ``SHOT_LEN`` write cut
       40 to 62 ns in was performed twice and kept its value, and a cut
       ``CTRL`` write with ``RUN`` at 1 would start the block again, against
       the specification's "the write lands whole or not at all" and "``RUN``
       returns to 0".
     - high
     - The interface specification states the rule under Accesses cut by a
       reset. If the core side's acknowledge had reached the port's
       synchronizer when the core domain entered reset, the access completes
       as performed before the reset, ``reg_ack`` rises during the reset, a
       written register is then cleared and a read returns the old value.
       Otherwise the core side performs it after the reset, again if it had
       already done so, ``reg_ack`` rises after the reset, a written register
       keeps the value and a read returns the value after the reset. A cut
       plan write always lands. Software must not write core registers while
       it asserts the core reset, or must write them again after, since a
       ``CTRL`` write with ``RUN`` at 1 can start the block. The interface
       specification's "lands whole or not at all" (core reset) and "``RUN``
       returns to 0" were replaced, and so was the same claim in the Resets
       and Verification sections of the Uxbridge-COTDR specification.
     - top testbench run ``reset_sweep/core_cut``: a plan write,
       ``STEP_FIRST`` and ``CTRL`` writes and a ``SHOT_LEN`` read at each of
       32 cut offsets, each checked against the case that the rise of
       ``reg_ack`` gives. Of 128 cut accesses, 68 were performed after the
       reset, 29 acknowledged during it and 31 before it. Planted RTL copies
       fail it: registers kept through the core reset (``SHOT_LEN read cut by
       the core reset at 0.5 ns gave 0x0000b104, expected 0x00010800``), and
       the port taking the core reset for an acknowledge (``register 0x12c9
       reads 0x00000000, expected 0x37b27c3e``).
   * - DR19
     - The contention rows' runs do not all show their outcome.
       ``collisions/plan_race`` writes step 200 while its trace reads steps 10
       and 11, and does not check that a collision cycle occurred.
       ``settings/adc_clock_stopped`` stops the clock before a new transfer
       starts, so the acknowledge is stuck low, not high as its row says.
       ``drift/drift_enable`` clears ``DRIFT_EN`` before the window instead of
       racing a measurement in the tracker. Two step names
       (``timing_in_trace``, ``settings_in_traffic``) are printed twice.
     - medium
     - The sign-off's bench rules forbid the testbench to reach inside the
       design, so every check works at the ports. ``collisions/plan_race``
       aims its accesses at the sequencer's reads with the crossing timing
       that the interface specification now gives, checks each access's
       ``reg_ack`` against it and fails if no access met a read. Its accesses
       write back or read the words of the step being read, or write step
       200, and the trace and the access's own words are checked. A met
       access waits one core cycle, which at these clock periods does not
       move ``reg_ack``, so the meeting itself is given by the timing and not
       seen, and that part stays open. ``settings/adc_clock_stopped`` fails on
       an RTL copy without the DR16 fix, so at the committed timing it does
       stop the clock with the acknowledge stuck high, as a status refresh
       waits for it to fall. The finding's reading did not hold there, but
       the stop is not aimed, so ``settings/adc_clock_stopped_release`` aims
       it, and ``settings/settings_race`` is named for the acknowledge stuck
       low. ``drift/drift_enable`` clears ``DRIFT_EN`` one sample earlier each
       time across shot 1's measurements. The second steps were renamed
       ``collisions/timing_next_trace`` and ``settings/gains_mid_trace``.
     - ``collisions/plan_race``: 21 of 57 aimed accesses met the read, every
       ``reg_ack`` as the timing gives, and it fails with accesses aimed
       2 us late or with the access winning the SRAM in a planted copy.
       ``settings/adc_clock_stopped_release``: ``ADC_STATUS`` 0x3 for stops
       20 to 52 ns after the write, 0x2 at 60 ns, 0x3 after a further write,
       0 once the clock returns, and it fails on the RTL copy without the
       DR16 fix. ``drift/drift_enable``: all four tones used shot 1 down to
       offset 17, tone 0 alone at 16 and 15, none at 14, and it fails when a
       planted loop filter ignores ``DRIFT_EN``.
   * - DR20
     - Wording of the interface specification: the port takes a request at
       the fifth ``reg_clk`` edge after a reg reset, not the first cycle;
       ``SETTINGS_PENDING`` reads 0 after an ADC reset while the adc domain
       holds its defaults; ``ADC_CLK_MISSING`` clears when the acknowledge
       arrives and its count pauses during an ADC reset; the top's scan
       chains 16 to 19 are stitched after synthesis; ``probe_tone_index``
       changes only with the trigger's rise while ``PULSE_LEN`` is below
       ``SHOT_LEN``; three shared resources are not listed (a ``RUN`` write
       against the sequencer's return to idle, a second measurement of one
       tone before the first is taken, and reads of status words as they are
       updated).
     - low
     - Each item was corrected in the interface specification, which now
       also gives the acknowledge limit after a reg reset from the fourth
       ``reg_clk`` rise and the clock rises of a core-domain access. The three
       rows were added. ``collisions/run_at_idle`` clears ``RUN`` at 24 points
       around the final word's acceptance and checks each outcome against
       the crossing timing. ``drift/status_read`` reads status words back to
       back as they change. A second measurement of one tone cannot meet the
       first, which rests on reading the RTL, since the tracker's input
       register is not seen at the ports.
     - ``collisions/run_at_idle``: 7 returns to idle started one more trace
       and 17 none, each as the timing gives, and it fails when a planted
       sequencer samples ``RUN`` a cycle late. ``drift/status_read``: 8
       core-domain and 4 reg-domain reads lay between two different values,
       none a mix, and it fails when one read is corrupted in the testbench.
   * - DR21
     - A pair is lost in the second half of a leak-through window. The pairs
       read while the sequencer restarts still reach the partitions without
       a shot start, so ``drift_meas`` ends the cut-short window and sends a
       measurement, which changed all four corrections (``DRIFT_CORR0`` read
       0xff71b700 instead of 0) and 31 of 48 words of the restarted trace.
     - medium
     - The sequencer flags its restart, and the top passes no pair to the
       partitions while the flag is set. The specification states the
       outcome. The run failed on the RTL before the change with 12 errors
       and passes after it.
     - ``drift_void/lost_in_window``
   * - DR22
     - A void arrives after the last sample of a leak-through window but
       before the pair that ends the window is read. With the fix of DR21 that
       pair is held back with the restart, and the next pair that reaches the
       partitions carries the shot start, so the complete window gives no
       measurement. A void from an ADC reset read no pair there before the
       fix either. Found by a unit-level simulation of the sequencer, the
       broadcast and ``drift_meas`` with random voids (43 such windows in
       2,000,000 cycles).
     - low
     - The specification states that a window gives its measurement only when
       the pair after its last sample reaches the partitions before the void,
       and that the pairs read during the restart reach no partition.
     - not covered at the ports; no bench run aims a void at that cycle
   * - DR23
     - The operand stage of the drift tracker (products in carry-save form)
       makes the drift loop 18 cycles for one tone and 18 to 21 for four
       arriving together. The testbench moved its ``DRIFT_CLEAR`` write one
       ADC sample per attempt, which moves the landing by 0 or about 2.7
       core cycles since the write leaves on a ``reg_clk`` rise, and it
       stepped over the one cycle that clears tones 0 to 2 and spares tone 3.
     - low
     - Each attempt first aligns ``core_clk`` to ``reg_clk`` and then delays
       the write in 5 ns steps by stretching one low phase of ``reg_clk``,
       so that the landing moves by one core cycle at most. The
       specification gives the new cycle counts. A loop harness of four
       partitions beside the tracker measured 18, 19, 20 and 21 cycles and
       ``DRIFT_LATENCY`` 21.
     - ``drift/drift_clear_aimed``: landed after tone 2 at the third attempt,
       and fails when held to two attempts or to 20 ns steps.
       ``drift/drift_enable`` still steps by whole samples and reached its
       split by the phase of the clocks (a weakness, not fixed).
   * - DR24
     - The event counters of ``PAIR_COUNT``, ``TRACE_COUNT`` and
       ``VOID_COUNT`` kept an all-ones flag beside their top byte that nothing
       reads, so synthesis removed it and the RTL had a register with no
       partner in the netlist.
     - low
     - The flag is left out. The counter is proved equal to a plain 32-bit
       counter in every cycle by k-induction.
     - tests/event_counter, which also refuses a copy whose flags leave reset
       set. The flags of the upper bytes act only after 256 or 65,536
       events, which no bench run reaches, so a mutant there survives
       (``count`` stuck at 1 in byte 1's step of ``VOID_COUNT``).
   * - DR25
     - ``BINS`` and ``KI_SHIFT`` reach the trace readout's last-bin compare
       and the loop filter's shift from the copies that the sequencer takes
       as a trace starts, on the gated branch of its copy gate, whose clock
       arrives up to 0.8 ns after that of the registers they feed. Those
       paths were the worst of the top at the routed-database repair in
       runs signoff-clean-6 (-0.107 ns at sign-off, ``cfg_bins[1]`` to
       ``read_tone[1]``) and signoff-clean-7 (-0.45 ns at global route,
       ``cfg_ki_shift[0]`` to ``integral_q[31]``).
     - medium
     - The trace readout registers ``BINS - 1`` and the loop filter
       registers ``KI_SHIFT`` on the free-running clock, so the compare and
       the shift start there. Both copies are static during a trace, the
       readout starts after its last shot and no measurement reaches the
       filter in the cycle after a start, so the ports see no change.
     - the top bench's 16 runs, coverage (890 points) and mutants, run on
       the changed RTL by ``signoff run --only design,bench,coverage,mutants``
       (run rtl-9 in runs/2026-12-27-top-9.rst); no run writes ``BINS`` or
       ``KI_SHIFT`` in the cycle before their use, which the programming
       rule of the interface specification excludes
