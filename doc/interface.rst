Uxbridge-COTDR interface specification
======================================

This document specifies what is seen at the ports of ``cotdr`` and
``tone_channel`` and in the register map, fully enough to verify the block
from. Function, internal timing and resets are in the Uxbridge-COTDR
specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``adc_clk``
     - in
     - 1
     -
     - west
     - ADC forwarded clock, 100 MHz
   * - ``adc_rst_n``
     - in
     - 1
     - async
     - west
     - adc domain reset, active low
   * - ``adc_x``, ``adc_y``
     - in
     - 12 each
     - adc_clk
     - west
     - X and Y samples, two's complement, changing 1.0 to 5.0 ns after each
       ``adc_clk`` rise
   * - ``probe_trigger``
     - out
     - 1
     - core_clk
     - west
     - high for the first ``PULSE_LEN`` samples of every shot. After a
       trace's last shot it falls ``PULSE_LEN`` samples after the shot's
       first pair or at the shot's end, whichever comes first, also while
       the trace is read out.
   * - ``probe_tone_index``
     - out
     - 8
     - core_clk
     - west
     - sweep-plan step of the current shot, changing with the shot's
       first pair. While ``PULSE_LEN`` is below ``SHOT_LEN`` that is the
       rise of ``probe_trigger``. With a longer pulse the trigger stays
       high and the index changes without a rise.
   * - ``reg_clk``
     - in
     - 1
     -
     - north
     - register clock, 50 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - reg domain reset, active low
   * - ``reg_req``, ``reg_write``
     - in
     - 1 each
     - reg_clk
     - north
     - access request and direction (1 for a write)
   * - ``reg_addr``
     - in
     - 16
     - reg_clk
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - north
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - north
     - read data, valid while ``reg_ack`` is 1 for a read and unchanged by a
       write
   * - ``reg_irq``
     - out
     - 1
     - reg_clk
     - north
     - interrupt, high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero
   * - ``trace_valid``, ``trace_ready``
     - out, in
     - 1 each
     - core_clk
     - north
     - stream handshake
   * - ``trace_data``
     - out
     - 32
     - core_clk
     - north
     - stream word
   * - ``trace_last``
     - out
     - 1
     - core_clk
     - north
     - final word of a trace
   * - ``core_clk``
     - in
     - 1
     -
     - south, at the southeast corner
     - core clock, 136 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south, at the southeast corner
     - core domain reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - south, east strip
     - scan shift enable and test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - chain's clock
     - south, east strip
     - scan chains; bits 4t to 4t + 3 are partition t's, 16 and 17 the top's
       core_clk chains, 18 its adc_clk chain and 19 its reg_clk chain. The
       top's chains are stitched in the placement stage, after synthesis,
       so in the RTL ``scan_out[19:16]`` are tied to 0.

Register port
-------------

The port is a four-phase handshake in the reg_clk domain. The CPU raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the
block raises ``reg_ack`` (with ``reg_rdata`` for a read), the CPU drops
``reg_req``, and the block drops ``reg_ack`` at the first ``reg_clk`` rise at
which ``reg_req`` is low. The CPU keeps its outputs stable
from ``reg_req``'s rise until it sees ``reg_ack``, and raises ``reg_req``
again only after ``reg_ack`` has fallen. An access to a reg-domain register is
acknowledged within 3 ``reg_clk`` cycles. An access to a core-domain register
or to the sweep plan crosses into the core domain and back, and is acknowledged
within 6 ``reg_clk`` plus 6 ``core_clk`` cycles while the core domain is out
of reset. A read of an unmapped address returns 0, and a write to one or to a
read-only register is acknowledged and ignored. An unmapped address from 0x0100
to 0x01FF is acknowledged as a core-domain access, any other as a reg-domain
access.

After ``reg_rst_n`` rises the port takes no request before the fifth
``reg_clk`` rise. Two rises release its reset synchronizer, and two more clear
its synchronizer of the core side's acknowledge, which leaves reset at 1. An
access raised before the fourth rise is acknowledged within the limits above
counted from that rise. The core domain enters reset at the third ``core_clk``
rise after ``core_rst_n`` falls and leaves it at the third rise after
``core_rst_n`` rises.

An access to the core domain crosses a two-flop synchronizer each way. Its
steps fall on the clock rises below, counted from the ``reg_clk`` rise at
which the port takes the request, which is the first rise at which ``reg_req``
is high once the previous access has ended. The sequencer reads the plan at
the ``core_clk`` rise at which ``probe_trigger`` rises. It also reads the first
step once as a trace starts or restarts, before the first pair of its shot 0,
at a rise that shows at no port.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Step
     - Rise
   * - the port passes the request to the core domain
     - the next ``reg_clk`` rise (P)
   * - the core side sees the request
     - the second ``core_clk`` rise after P (C)
   * - a core register write takes effect, or a read takes its word
     - C + 1
   * - a plan access is performed in the SRAM
     - C + 2, or C + 3 if the sequencer reads the plan at C + 2
   * - the core side acknowledges
     - C + 2 for a register, the third rise after the SRAM access for the
       plan
   * - ``reg_ack`` rises
     - the third ``reg_clk`` rise after the core side's acknowledge

These are the rises where the edges of the two clocks lie well apart, as they
do in simulation. In silicon a synchronizer can take one more cycle where they
come close.

Accesses cut by a reset
~~~~~~~~~~~~~~~~~~~~~~~

The port holds the address, direction and write data of an access, and the
core domain holds the read data it returns, in registers without reset, so an
access is never performed with words of two accesses.

A reg reset withdraws the port's request to the core domain. The core side
performs the access if it has already seen the request, and then gives no
acknowledge, so a cut write to a core register or to the plan lands whole or
not at all. ``reg_ack`` stays low during the reset, and after it the port
waits for the core side to drop any acknowledge of the cut access before it
takes a request.

A core reset clears the core side's view of the request, its acknowledge and
its registers, but the port keeps its request up until it has captured the
acknowledge in its synchronizer. An access to a core register or to the plan
is cut by the core reset when the core domain enters reset after the port has
taken the access and before ``reg_ack`` rises. The outcome depends only on
whether the core side's acknowledge had reached the first flop of the port's
synchronizer by then:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Acknowledge when the core domain enters reset
     - Outcome
   * - captured by the port
     - The access was performed before the reset and completes as it stood.
       ``reg_ack`` rises while the core domain is still in reset. A written
       core register then returns to its reset value with the rest of the
       core domain, and a read returns the value read before the reset.
   * - not yet captured
     - The core side performs the access after the reset ends, a second
       time if it had already performed it. ``reg_ack`` rises after the core
       domain leaves reset, within the limit above counted from then. A
       written core register holds the written value after the reset, and a
       read returns the value after the reset, which is the reset value for
       a register that the reset clears.

An access that reaches the core side while the core domain is in reset waits
and is performed after it, as in the second case. The plan keeps its contents
through a core reset, so a cut plan write lands in both cases and changes no
other word, and a cut plan read returns the word. Software cannot choose the
case. It must therefore write no core register while it asserts
``core_rst_n``, or write the registers again after the reset ends. In
particular a ``CTRL`` write with ``RUN`` at 1 that is performed after the
reset starts the block after it.

Register map
------------

Addresses are word addresses. Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - reg
     - RO
     - 0xC07D0100
     - block identifier and version
   * - 0x0001
     - ``IRQ_STATUS``
     - reg
     - W1C
     - 0
     - [0] ``TRACE_DONE``, [1] ``SHOT_VOID``, [2] ``ADC_CLK_MISSING``,
       [3] ``PAIRS_LOST``. ``TRACE_DONE`` is set within 2 ``core_clk`` and 4
       ``reg_clk`` cycles of the final word's move, ``SHOT_VOID`` within 6
       ``core_clk`` and 4 ``reg_clk`` cycles of the fall of ``adc_rst_n`` or
       the lost pair's ``adc_clk`` rise that causes the void,
       ``ADC_CLK_MISSING`` as given under ADC settings and status, and
       ``PAIRS_LOST`` at the acknowledge of the transfer that returns the
       grown count.
   * - 0x0002
     - ``IRQ_ENABLE``
     - reg
     - RW
     - 0
     - [3:0] one enable per ``IRQ_STATUS`` bit
   * - 0x0010
     - ``ADC_GAIN_X``
     - reg
     - RW
     - 0x4000
     - [15:0] X gain, 0x4000 is one
   * - 0x0011
     - ``ADC_GAIN_Y``
     - reg
     - RW
     - 0x4000
     - [15:0] Y gain
   * - 0x0012
     - ``ADC_DC_CTRL``
     - reg
     - RW
     - 10
     - [3:0] DC shift k, 0 turns DC removal off
   * - 0x0013
     - ``ADC_STATUS``
     - reg
     - RO
     - 0
     - [0] ``SETTINGS_PENDING``, [1] ``ADC_CLK_MISSING``, [2] ``ADC_IN_RESET``
   * - 0x0014
     - ``ADC_DC_X``
     - reg
     - RO
     - 0
     - [23:0] X DC estimate, sign-extended to 32 bits, as held at the
       ``adc_clk`` rise at which the adc domain takes the last transfer's DC
       shift
   * - 0x0015
     - ``ADC_DC_Y``
     - reg
     - RO
     - 0
     - [23:0] Y DC estimate, as for X
   * - 0x0016
     - ``PAIRS_LOST``
     - reg
     - RO
     - 0
     - [15:0] pairs dropped at a full FIFO since the ADC reset, saturating,
       at the last transfer
   * - 0x0100
     - ``CTRL``
     - core
     - RW
     - 0
     - [0] ``RUN``, [1] ``DRIFT_EN``
   * - 0x0101
     - ``STATUS``
     - core
     - RO
     - 0
     - [0] ``BUSY``, [1] ``READOUT``. ``BUSY`` is 1 from a trace's start,
       while it waits for its first pair too, until its last shot's bins are
       done in all four partitions, and ``READOUT`` from then until its final
       word is accepted.
   * - 0x0102
     - ``SHOT_LEN``
     - core
     - RW
     - 67,584
     - [23:0] samples per shot
   * - 0x0103
     - ``PULSE_LEN``
     - core
     - RW
     - 64
     - [15:0] samples with ``probe_trigger`` high, 1 or more
   * - 0x0104
     - ``LEAK_START``
     - core
     - RW
     - 128
     - [15:0] first sample of the leak-through window
   * - 0x0105
     - ``LEAK_HALF``
     - core
     - RW
     - 256
     - [11:0] samples in each half of the window, 1 or more
   * - 0x0106
     - ``ACQ_BIN``
     - core
     - RW
     - 16
     - [11:0] FIR output that becomes bin 0
   * - 0x0107
     - ``BINS``
     - core
     - RW
     - 1,024
     - [10:0] bins per trace, even, 2 to 1,024
   * - 0x0108
     - ``SHOTS``
     - core
     - RW
     - 16
     - [14:0] shots per trace, 1 to 16,384
   * - 0x0109
     - ``STEP_FIRST``
     - core
     - RW
     - 0
     - [7:0] step of a trace's first shot
   * - 0x010A
     - ``STEP_COUNT``
     - core
     - RW
     - 256
     - [8:0] steps in the cycle, 1 to 256
   * - 0x010B
     - ``DRIFT_CFG``
     - core
     - RW
     - 0x4208
     - [3:0] ``DRIFT_SHIFT``, [4] ``DRIFT_POL`` (1 for Y), [11:8]
       ``KP_SHIFT``, [15:12] ``KI_SHIFT``
   * - 0x010C
     - ``DRIFT_CLEAR``
     - core
     - WO
     -
     - writing 1 to [0] clears the integrators, corrections and
       ``DRIFT_LATENCY``. Reads 0.
   * - 0x0110 to 0x0113
     - ``DRIFT_CORR0`` to ``DRIFT_CORR3``
     - core
     - RO
     - 0
     - correction word ``C_t`` of tone t
   * - 0x0114
     - ``DRIFT_LATENCY``
     - core
     - RO
     - 0
     - [7:0] largest drift loop length in core cycles since the last clear
   * - 0x0115
     - ``PAIR_COUNT``
     - core
     - RO
     - 0
     - pairs read from the FIFO, modulo 2^32
   * - 0x0116
     - ``TRACE_COUNT``
     - core
     - RO
     - 0
     - traces fully streamed, modulo 2^32
   * - 0x0117
     - ``VOID_COUNT``
     - core
     - RO
     - 0
     - voids that restarted a trace, modulo 2^32
   * - 0x1000 to 0x13FF
     - ``PLAN``
     - core
     - RW
     - none
     - frequency word of tone ``a[1:0]`` at step ``a[9:2]``

The plan words of tones 0 and 1 are the low and high halves of the first
256x64 SRAM, and those of tones 2 and 3 of the second. A plan write changes
only its own half (bit mask). The plan is not initialised by any reset.

ADC settings and status
~~~~~~~~~~~~~~~~~~~~~~~

``ADC_GAIN_X``, ``ADC_GAIN_Y`` and ``ADC_DC_CTRL`` are held in the reg domain
and acknowledged there, so an access never waits for ``adc_clk``. A write sets
``SETTINGS_PENDING``. While it is set, the reg domain sends all three settings
to the adc domain in one four-phase transfer, and the adc domain returns its DC
estimates and lost-pair count with the acknowledge. The reg domain clears
``SETTINGS_PENDING`` when a transfer that began after the last write is
acknowledged. With ``adc_clk`` running, the acknowledge rises at the fourth
``adc_clk`` rise after the request and is seen at the third ``reg_clk`` rise
after that. It falls at the third ``adc_clk`` rise after the request falls and
is seen at the third ``reg_clk`` rise after that, and the next transfer can
start at the following ``reg_clk`` rise, so ``SETTINGS_PENDING`` clears within
two transfers of the last write. A status refresh is due every 256 ``reg_clk``
cycles, counted from the reg reset, and its transfer starts once none is in
flight and the adc domain is out of reset. A transfer started for a write or a
resend serves a refresh that is due. ``ADC_DC_X``, ``ADC_DC_Y`` and
``PAIRS_LOST`` take the returned words together at each acknowledge. A
transfer that returns a lost-pair count other than 0 and other than
``PAIRS_LOST`` sets ``IRQ_STATUS.PAIRS_LOST``, which in operation means that
the count has grown.

If an acknowledge has not risen 64 ``reg_clk`` cycles after its request, or
has not fallen 64 cycles after the request was withdrawn, ``ADC_CLK_MISSING``
is set in ``ADC_STATUS`` and in ``IRQ_STATUS``. The count pauses while
``ADC_IN_RESET`` is 1 and goes on from where it stopped. The status bit clears
when the awaited edge of the acknowledge arrives, its rise in the request
phase or its fall in the release phase. The transfer waits, so settings
written while the clock is missing take effect when it returns.

``ADC_IN_RESET`` shows the adc domain's reset through two ``reg_clk`` flops.
The adc domain enters reset as ``adc_rst_n`` falls and leaves it at the second
``adc_clk`` rise after ``adc_rst_n`` rises, so after an ADC reset the bit stays
1 while ``adc_clk`` is stopped or has not yet run. After an ADC
reset ends, or after a reg reset, the settings are sent again, so the adc
domain always converges to the reg domain's copies. Neither this resend nor
the ADC reset sets ``SETTINGS_PENDING``, so the bit reads 0 while the adc
domain holds its defaults, from the ADC reset until the resend is
acknowledged. To know that the adc domain holds its words again, software
writes one of the three settings once ``ADC_IN_RESET`` reads 0 and waits for
``SETTINGS_PENDING`` to clear.

A reg reset returns the reg domain's copies of ``ADC_DC_X``, ``ADC_DC_Y`` and
``PAIRS_LOST`` to 0, while the adc domain keeps its lost-pair count. The first
transfer after the reset restates the count. If it is not zero, that transfer
sets ``IRQ_STATUS.PAIRS_LOST`` once, and ``PAIRS_LOST`` then reads the count.
This is the only event that a reg reset raises.

Readout stream
--------------

The stream follows the valid/ready rule: a word moves in a ``core_clk`` cycle
in which both ``trace_valid`` and ``trace_ready`` are 1. Once raised,
``trace_valid`` stays high and ``trace_data`` and ``trace_last`` stay stable
until the word moves. ``trace_ready`` may be held low for any time. A trace is
the bins of tone 0, then tones 1, 2 and 3, each from bin 0 to ``BINS - 1``.
Bins are packed in pairs into three words:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 31 to 16
     - Bits 15 to 0
   * - 0
     - bin 2j, bits 31 to 16
     - bin 2j, bits 15 to 0
   * - 1
     - bin 2j + 1, bits 15 to 0
     - bin 2j, bits 47 to 32
   * - 2
     - bin 2j + 1, bits 47 to 32
     - bin 2j + 1, bits 31 to 16

A trace is ``6 * BINS`` words, 6,144 at 1,024 bins, and ``trace_last`` marks
its final word. ``TRACE_COUNT`` counts and ``IRQ_STATUS.TRACE_DONE`` flags
the acceptance of that word.

Contention
----------

The table gives the outcome wherever two requests can meet on one register,
SRAM port, handshake or state, and the run of the top testbench
(tb/cotdr_tb.sv) that shows it. A run is named as the testbench prints it,
by test and step (``collisions/plan_race``). Where the order of two requests
cannot be seen at the ports, the outcome states that the order is free and
what holds for either order.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Run
   * - register access to ``PLAN`` in the cycle in which the sequencer reads
       the plan
     - The sequencer's read wins and the access is granted in the next
       cycle. The access reads or writes its own word, and the shot gets the
       words held before the access, so a write to the words being read acts
       from the next read of that step.
     - ``collisions/plan_race`` (accesses aimed at the sequencer's reads,
       each placed by the crossing timing under Register port, which its
       ``reg_ack`` must match)
   * - ``PLAN`` write while a trace runs
     - A shot's words are those in the SRAM when the sequencer reads them, at
       the start of the previous shot (before the first shot for shot 0). A
       write after that read acts from the next read of its step.
     - ``collisions/plan_in_shot``
   * - write to ``SHOT_LEN`` to ``DRIFT_CFG`` while a trace runs or starts
     - The values are copied as a trace starts, so a write after the start
       acts from the next trace. The order of a write and the start is free,
       and the trace uses the old or the new value of each register whole.
     - ``collisions/timing_in_trace``, ``collisions/timing_next_trace``
   * - ``CTRL`` write while a trace runs
     - ``RUN`` at 0 lets the trace finish and starts no other. A measurement
       is used only if ``DRIFT_EN`` is 1 when it reaches the tracker and when
       it enters the loop filter, so it is used or discarded whole.
     - ``consistency/consistency`` (``RUN`` cleared in shot 0),
       ``drift/drift_enable`` (``DRIFT_EN`` cleared one sample earlier each
       time across shot 1's measurements, whose lower tones use them while
       the higher ones, already in the tracker, discard them)
   * - ``CTRL`` write of ``RUN`` as the sequencer returns to idle after the
       final word of a trace is accepted
     - The sequencer is idle from the ``core_clk`` rise after the one at
       which the final word moves. Another trace starts at the first rise
       after that at which ``RUN`` is 1 and ``probe_trigger`` is low. A write
       of ``RUN`` at 0 that takes effect at a later rise than that start (see
       Register port) lets one more trace run whole and be streamed, and no
       other follows. One that takes effect earlier starts none.
     - ``collisions/run_at_idle``
   * - ``DRIFT_CLEAR`` while corrections are computed
     - The clear wins over every correction computed before it. Measurements
       inside the loop filter or entering it in the same cycle are discarded,
       and later ones start from cleared integrators. ``DRIFT_LATENCY``
       returns to 0.
     - ``drift/drift_clear_aimed``
   * - measurements of several tones in the same cycle
     - The tracker serves the lowest tone first, one per cycle, and loses
       none. Each loop ends within 23 ``core_clk`` cycles.
     - ``workload/workload``, ``drift/drift_loop``
   * - a second measurement of one tone before the tracker has taken the
       first
     - They do not meet. The tracker takes every measurement within 4
       ``core_clk`` cycles of its arrival, three lower tones at most going
       first, and one tone's measurements come further apart than that.
     - not seen at the ports. ``workload/workload`` and
       ``drift/drift_loop``, with four tones at once, show every measurement
       used (corrections as the reference model).
   * - read of ``PAIR_COUNT``, ``TRACE_COUNT`` or ``VOID_COUNT`` while it
       changes
     - The value before or after the change, never a mix, because the word
       is taken in one ``core_clk`` cycle.
     - ``collisions/counter_read``
   * - read of ``STATUS``, ``DRIFT_CORR0`` to ``DRIFT_CORR3``,
       ``DRIFT_LATENCY``, ``IRQ_STATUS``, ``ADC_STATUS``, ``ADC_DC_X``,
       ``ADC_DC_Y`` or ``PAIRS_LOST`` while it is updated
     - The value before or after the update, never a mix, because the word
       is taken in one cycle of its own domain's clock. ``DRIFT_LATENCY`` can
       rise in consecutive cycles as the four tones' loops end, so a read
       can return any of those values. ``ADC_DC_X``, ``ADC_DC_Y`` and
       ``PAIRS_LOST`` change together at a transfer's acknowledge, but two
       reads can see two transfers.
     - ``drift/status_read`` (back-to-back reads of ``DRIFT_CORR0`` to
       ``DRIFT_CORR2``, ``STATUS`` and ``ADC_STATUS``, each read between two
       that differ checked against them)
   * - ``ADC_GAIN_X``, ``ADC_GAIN_Y`` or ``ADC_DC_CTRL`` written while a
       settings transfer is in flight, or in the cycle in which one starts
     - The transfer carries the words held at its start, ``SETTINGS_PENDING``
       stays set and the next transfer carries the new words.
       ``SETTINGS_PENDING`` reads 0 only once the adc domain holds every word
       written before, except after an ADC reset as given under ADC settings
       and status.
     - ``settings/settings_race``
   * - ADC settings written while ``adc_clk`` is stopped
     - The transfer waits, ``ADC_CLK_MISSING`` is set as given under ADC
       settings and status, and the words take effect when the clock
       returns.
     - ``settings/settings_race`` (acknowledge stuck low),
       ``settings/adc_clock_stopped`` (acknowledge stuck high, as a status
       refresh waits for it to fall) and
       ``settings/adc_clock_stopped_release`` (stop moved in 8 ns steps
       until it falls in a transfer's release phase)
   * - ``IRQ_STATUS`` clear in the cycle in which an event of the same bit
       arrives
     - The event wins, so the bit stays set and ``reg_irq`` follows it. A
       clear in a later cycle clears it.
     - ``reset_adc/irq_clear_race``
   * - readout of a trace and the next trace
     - They never meet. The next trace starts only after the final word of
       the previous one is accepted, so no bin is read while it is written.
       ``trace_ready`` may stay low for any time.
     - ``stall/readout_stall``, ``reset_sweep/void_last_bin`` (readouts
       held by ``trace_ready`` as a void restarts a one-shot trace)
   * - pair written into a full ADC FIFO
     - The pair is dropped and counted in ``PAIRS_LOST``, and the trace in
       progress is voided.
     - ``reset_adc/pairs_lost``
   * - void during a shot
     - The trace restarts from its first shot, ``VOID_COUNT`` counts it and
       ``SHOT_VOID`` is set.
     - ``reset_adc/adc_void_in_shot``, ``reset_sweep/fifo_resets``
   * - void in the second half of a leak-through window with ``DRIFT_EN``
       set
     - The cut-short window gives no drift measurement, ``DRIFT_CORR0`` to
       ``DRIFT_CORR3`` keep their values, and the restarted trace matches
       the model.
     - ``drift_void/lost_in_window``
   * - void between traces, while a started trace waits for its first pair,
       or during the readout
     - Only ``SHOT_VOID`` is set. A waiting trace starts with the first pair
       after the void, and a readout completes unchanged.
     - ``reset_adc/void_states``, ``reset_adc/irq_clear_race``
   * - void as the last shot's bins complete
     - A void that reaches the sequencer before the last shot's bins are
       done in all four partitions restarts the trace, which runs the
       restarted shot and then streams it. A later void leaves the trace to
       be streamed with only ``SHOT_VOID`` set. No voided shot reaches a
       streamed bin, and the restarted shot writes no bin during the readout.
     - ``reset_adc/adc_void_in_shot``, ``reset_adc/void_states``,
       ``reset_sweep/void_last_bin`` (``adc_rst_n`` in a one-shot trace at
       15 points from 14 samples before to 40 after the last bin's final
       sample, five of them with ``trace_ready`` held low for 6 us, each
       after a trace that leaves other bins in the SRAMs)
   * - access cut by ``reg_rst_n``
     - A write lands whole or not at all. ``reg_ack`` stays low during the
       reset, and the port takes a new request at the fifth ``reg_clk`` rise
       after the reset ends at the earliest, once the core side's
       acknowledge of the cut access has fallen.
     - ``reset_sweep/reg_cut``
   * - ``PLAN`` or core register access cut by ``core_rst_n``
     - As given under Accesses cut by a reset. A cut plan write always lands
       and changes no other word. A cut core register write holds its value
       if the core side performs it after the reset, and is cleared by the
       reset otherwise. A cut read returns the value after the reset or the
       value read before it, in the same two cases.
     - ``reset_sweep/core_cut`` (plan write, ``STEP_FIRST`` and ``CTRL``
       writes and ``SHOT_LEN`` read at 32 points, each judged by the rise of
       ``reg_ack`` against the end of the core reset)
   * - access to a core register during ``core_rst_n``
     - The access waits and completes after the core domain leaves reset,
       against the register's reset value.
     - ``reset_core/core_held_access``
   * - settings transfer cut by ``adc_rst_n`` or by ``reg_rst_n``
     - The transfer ends cleanly and the reg domain's copies are sent again,
       so the adc domain holds them (the defaults after a reg reset).
       ``SETTINGS_PENDING`` and ``ADC_CLK_MISSING`` end at 0.
     - ``reset_sweep/adc_cut``, ``reset_sweep/reg_cut_settings``
   * - event on its way to ``IRQ_STATUS`` when ``reg_rst_n`` asserts
     - The order is free. The event, and any event that arises while
       ``reg_rst_n`` is asserted, is flagged after the reset or dropped, and
       an event flagged before the reset is cleared by it. The reset
       raises no event of its own, except ``PAIRS_LOST`` when the adc
       domain's lost-pair count is not zero, as given under ADC settings and
       status.
     - ``reset_sweep/event_cut`` (no pairs lost),
       ``reset_adc/lost_reg_reset`` (pairs lost)
   * - ``core_rst_n`` during a trace or its readout
     - The trace is dropped, ``trace_valid`` falls and ``RUN`` returns to 0,
       unless a ``CTRL`` write cut by the reset is performed after it (see
       Accesses cut by a reset). The plan and the settings in the reg domain
       are kept.
     - ``reset_core/core_mid_shot``, ``reset_core/core_readout_cut``
   * - ``adc_rst_n`` or ``core_rst_n`` at any point of a pair's FIFO crossing
     - Both pointers are held until both domains are out of reset. No stale
       pair is read and none is lost after it, and an ADC reset voids the
       trace in progress.
     - ``reset_sweep/fifo_resets``
   * - access raised in the first ``reg_clk`` cycle after ``reg_rst_n`` rises
     - It waits for the port's reset and acknowledge synchronizers and is
       acknowledged within the limits given under Register port.
     - ``reset_reg/reg_mid_shot``, ``reset_reg/reg_first_write``
   * - access raised in the first ``reg_clk`` cycle after ``core_rst_n``
       rises
     - It completes against the reset values and a write lands.
     - ``reset_core/core_mid_shot``, ``reset_core/core_held_access``
   * - ADC settings written in the first ``reg_clk`` cycle after
       ``adc_rst_n`` rises
     - The words reach the adc domain with the resend or with the transfer
       that follows it, and ``SETTINGS_PENDING`` clears after that.
     - ``reset_adc/adc_release_access``

Partition ports
---------------

Every ``tone_channel`` output is driven by a flop and every input lands on a
flop. All ports are timed against ``core_clk``, or ``scan_clk`` in shift. A
latency of N cycles counts from the cycle in which an input is presented to the
cycle in which the output shows the result. Bin data requested in cycle k are
presented in cycle k + 3, and ``drift_valid`` pulses with the new
``drift_meas`` in cycle k + 8 when the first pair past the window is presented
in cycle k.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1 each
     - clock, and the top's synchronized core reset
   * - ``smp_valid``
     - in
     - 1
     - a sample pair is present
   * - ``smp_x``, ``smp_y``
     - in
     - 14 each
     - balanced X and Y samples
   * - ``shot_start``
     - in
     - 1
     - the pair is sample 0 of a shot
   * - ``shot_first``
     - in
     - 1
     - with ``shot_start``: the shot is the first of its trace
   * - ``shot_leak``
     - in
     - 2
     - 01 in the window's first half, 10 in its second
   * - ``shot_settle``
     - in
     - 1
     - the pair is the settle sample
   * - ``shot_freq``
     - in
     - 32
     - planned frequency word of this tone for the current shot, valid from
       the pair that carries ``shot_start``
   * - ``cfg_acq_bin``
     - in
     - 12
     - ``ACQ_BIN``, static during a trace
   * - ``cfg_bins``
     - in
     - 11
     - ``BINS``, static during a trace
   * - ``cfg_drift_pol``
     - in
     - 1
     - ``DRIFT_POL``, static during a trace
   * - ``cfg_drift_shift``
     - in
     - 4
     - ``DRIFT_SHIFT``, static during a trace
   * - ``drift_valid``
     - out
     - 1
     - one-cycle pulse: ``drift_meas`` holds a new measurement
   * - ``drift_meas``
     - out
     - 64
     - {Bq, Bi, Aq, Ai}, 16 bits each
   * - ``drift_corr``
     - in
     - 32
     - correction word of this tone
   * - ``bins_rd_en``, ``bins_rd_addr``
     - in
     - 1, 10
     - bin read request
   * - ``bins_rd_valid``, ``bins_rd_data``
     - out
     - 1, 48
     - bin read data, exactly 3 cycles after the request
   * - ``bins_done``
     - out
     - 1
     - one-cycle pulse after the last bin of a shot is written, 37 +
       ceil(``FIR_TAPS`` / 2) cycles after the pair that completes that bin
       (sample ``64 * (ACQ_BIN + BINS) - 1``), 41 at the 8 taps in use. The
       cycles are 6 to the CIC filter, 11 in it, ceil(``FIR_TAPS`` / 2) + 4
       in the FIR filter, 9 in the power stage and 7 in the averager.
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains

A bin read while the averager writes is not issued by the top. The top issues
bin reads only between the last ``bins_done`` of a trace and the start of the
next trace.
