Uxbridge-COTDR specification
============================

Uxbridge-COTDR is the coherent OTDR detection processor of the submarine
line-monitoring SoC. It captures the X and Y polarizations of the
received heterodyne signal from two 12-bit ADC ports, demodulates the four
frequency-diverse probe tones of each shot in four identical tone channels,
accumulates each tone's backscatter power into a trace of up to 1,024 bins
and streams the traces out. A drift tracker measures the residual laser
frequency on the probe's leak-through and corrects every channel's NCO before
the first bin of the same shot.

The block is built in IHP SG13G2 at 136 MHz. The top level is the module
``cotdr``. The tone channel ``tone_channel`` is hardened once and placed four
times (``u_tone0`` to ``u_tone3``). Ports, registers and the readout stream are
specified in the interface specification (doc/interface.rst). This document
covers function, widths, timing, resets, clocks and the floorplan.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Units
     - SRAMs
   * - top
     - ``cotdr``
     - ``adc_capture``, ``dc_gain``, ``adc_fifo``, ``sample_broadcast``,
       ``sweep_plan``, ``shot_sequencer``, ``drift_tracker``, ``reg_block``,
       ``trace_readout``, reset synchronizers
     - 2 x RM_IHPSG13_1P_256x64_c2_bm_bist
   * - partition
     - ``tone_channel``
     - ``nco``, ``mixer`` (X and Y), ``cic3``, ``comp_fir``, ``power_stage``,
       ``averager``, ``drift_meas``
     - 4 x RM_IHPSG13_1P_256x48_c2_bm_bist

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``sram_256x48``, ``sram_256x64``, ``clock_gate`` (sg13g2_slgcp_1,
test enable on ``scan_en``), ``sync_cell`` (two flops) and ``reset_sync``.
``FIR_TAPS`` is the partition's only size parameter. It is set once in
``tone_channel`` and never overridden per instance. It is 8, the accepted value
that brings the partition nearest its size estimate (runs/, FIR record).

Cells are counted on the placed database before the clock tree, without fill,
decap or tie cells. The partition is planned at about 27,000 cells and
444,000 um2 of standard cells beside its four SRAMs, and the top's own logic
at about 38,000 cells and 571,000 um2. These are the placed counts of runs
backend-4 (26,631) and signoff-clean (38,146, with the retimed drift tracker),
and they replace the first estimates of 17,000 and 14,000. An estimate from
the units' widths, with four cells per adder bit, gives 14,839 and 15,416
cells (before the retiming). Synthesis makes about 1.6 times that, because
every adder is mapped to a carry tree and every multiplier is Booth-encoded
for the 136 MHz clock, and placement adds repair buffers. The drift tracker
holds 19,264 of the top's 33,089 final cells of run top-2, and its retiming
added about 5,500 synthesized cells (24,820 to 30,361). ``make size`` gives
the size of every unit at synthesis, placement and the final database.

Signal chain
------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right,
which rounds towards minus infinity. ``sat(v, n)`` clamps v to the range of an
n-bit signed number. Every width below is exact, and the reference model
(model/) follows it bit for bit.

.. list-table:: Widths from the ADC pins to the bins
   :header-rows: 1

   * - Point
     - Width
     - Definition
   * - ADC sample ``x``
     - 12 signed
     - ``adc_x`` or ``adc_y``, captured on each ``adc_clk`` rise
   * - DC estimate ``d``
     - 24 signed
     - 12 fraction bits
   * - DC-free sample
     - 13 signed
     - ``x - (d >>> 12)``
   * - balanced sample
     - 14 signed
     - ``sat((x - (d >>> 12)) * gain >>> 14, 14)``, ``gain`` 16 unsigned
   * - NCO sine and cosine
     - 12 signed
     - quarter-wave table, amplitude 2,047
   * - mixer output
     - 18 signed
     - ``(s * cos) >>> 8`` and ``(-(s * sin)) >>> 8``
   * - CIC register
     - 30 signed
     - modulo 2^30
   * - CIC output
     - 20 signed
     - ``c >>> 10``
   * - FIR output
     - 20 signed
     - ``sat(sum(h[k] * u[j - k]) >>> 11, 20)``, ``h`` 12 signed
   * - power
     - 36 unsigned
     - ``(XI^2 + XQ^2 + YI^2 + YQ^2) >> 6``
   * - bin
     - 48 unsigned
     - modulo 2^48

DC removal and gain balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dc_gain`` works on each polarization in the adc domain, one sample per
``adc_clk`` cycle. For sample n with DC shift k (``ADC_DC_CTRL``):

* ``y[n] = x[n] - (d[n] >>> 12)``
* ``d[n+1] = d[n] + (((x[n] <<< 12) - d[n]) >>> k)`` for k from 1 to 15, and
  ``d[n+1] = 0`` for k = 0, which turns DC removal off.
* ``out[n] = sat((y[n] * gain) >>> 14, 14)``, where 0x4000 is a gain of one.

``d`` is cleared by an ADC reset. New settings take effect between two samples,
so every output uses either the old or the new settings of both gain and
shift, never a mix. The X and Y settings are independent registers, but both
are carried by one transfer and change on the same sample.

The X and Y outputs of one ``adc_clk`` cycle form a sample pair. Pairs are
written into ``adc_fifo`` (16 entries, Gray-coded pointers). After an ADC
reset, the first pair written is the sample on the pins at the third
``adc_clk`` rise after ``adc_rst_n`` rises (when the release lies at least
1 ns from a rise), and every later rise writes the next sample. A pair that
meets a full FIFO is dropped and counted as lost. With the core clock running
at 136 MHz the FIFO never fills in normal operation. ``core_clk`` may run slower
than rated, as in test. Below the ``adc_clk`` rate the FIFO fills, and each
dropped pair voids the trace in progress, as the interface specification gives
under Contention.

Sample broadcast and shot flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core side reads one pair per cycle while the FIFO is not empty.
``sample_broadcast`` registers each pair twice and drives it to all four
partitions with ``smp_valid``, except the pairs read while the sequencer
restarts after a void (see below). ``shot_sequencer`` counts the pairs and drives
the per-sample flags ``shot_start``, ``shot_first``, ``shot_leak`` and
``shot_settle`` in the same cycle as the pair that they describe. The flags
are only meaningful while ``smp_valid`` is 1.

NCO
~~~

The NCO holds a 32-bit phase ``phi`` and a 32-bit frequency word ``F``. ``F``
is the planned word of the shot's step (``shot_freq``) plus the tone's drift
correction (``drift_corr``), modulo 2^32, and the frequency register loads it in
every cycle. Sample n of a shot (n counted from 0 at the pair that carries
``shot_start``) is mixed with the phase:

* ``phi[0] = 0``, and ``phi[n] = phi[n-1] + F`` for later samples;
* at the settle sample S (the pair that carries ``shot_settle``),
  ``phi[S] = 0`` again, and ``phi[n] = phi[n-1] + F'`` after it.

``F'`` is the word with the correction computed from this shot's leak-through.
A correction acts from the cycle after it reaches the partition's input
register, and the settle sample comes 32 samples after the window, so this one
has always arrived by then. With a pair in every cycle, ``drift_meas`` loads its
output register 8 cycles after the first pair past the window enters the
partition, the loop takes at most 21 cycles (four tones together, 23 allowed)
and the NCO restart reads the frequency register 2 cycles after the settle pair
enters, which leaves 5 cycles to spare (3 at the loop's limit of 23). Pairs
between the correction's arrival and the settle sample reach no bin and no
measurement. A correction that changes at another point of a shot changes ``F``
or ``F'`` from the cycle after its arrival, inside the bins too. This happens
after a ``DRIFT_CLEAR``, and when the measurement of a voided attempt's last
window arrives after the restarted shot 0 has begun. Before the first shot of a
trace, while no shot runs, the NCO advances by ``F`` on every pair that reaches
the partition.

The phase index ``p = phi[31:22]`` gives quadrant ``q = p[9:8]`` and position
``i = p[7:0]``. The table holds ``T[i] = round(2047 * sin(pi/2 * (i + 0.5) /
256))`` for i from 0 to 255. The sine is ``T[i]``, ``T[255 - i]``, ``-T[i]``
and ``-T[255 - i]`` for q = 0, 1, 2 and 3. The cosine is the sine of
``p + 256`` (modulo 1,024).

Mixers
~~~~~~

For each polarization the mixer forms ``I = (s * cos) >>> 8`` and ``Q = (-(s *
sin)) >>> 8``, which shifts the tone at the NCO frequency down to zero. The four
outputs are XI, XQ, YI and YQ.

CIC filter
~~~~~~~~~~

``cic3`` is a third-order CIC filter with decimation 16 and differential delay
one on each of the four mixer outputs. Its integrators and combs are 30 bits
wide and wrap, which is exact because the gain is 2^12 and the input 18 bits.
The decimation phase restarts at ``shot_start``: CIC output j of a shot is
taken after the input sample 16j + 15, and its value is ``c >>> 10``. The
integrators are not cleared at a shot start, because the combs cancel their
history.

Compensating FIR
~~~~~~~~~~~~~~~~

``comp_fir`` is a symmetric FIR of ``FIR_TAPS`` fixed taps (8 to 16, Q1.11,
sum 2,048) that compensates the CIC droop over the lower 80% of the output
band. It decimates by 4: FIR output m of a shot is computed after CIC output
4m + 3, from CIC outputs ``4m + 3 - k`` for k from 0 to ``FIR_TAPS - 1``
(its delay line holds the CIC outputs of the shot and of the samples before
it), and its value is ``sat(sum >>> 11, 20)``. The taps come from
model/fir_coef.py, which also writes rtl/tone/comp_fir_coef_pkg.sv. Each of
the four lanes has its own delay line in flops and its own multiply-accumulate
unit, which steps through the folded taps once per output. An output is needed
at most every 64 cycles (a pair in every cycle), and one takes at most
``FIR_TAPS / 2`` steps, so throughput does not depend on ``FIR_TAPS``, while
the delay lines and the tap selection grow with it.

One FIR output covers 64 input samples, 640 ns at 100 MS/s, or 64 m of fibre
counted both ways. 1,024 bins cover 65.5 km.

The lower 80% of the output band runs from 0 to 0.1 of the CIC output rate,
625 kHz at 100 MS/s. Over it the CIC and the FIR together stay within +-0.1 dB
of their DC gain (0.9886 to 1.0116) for every accepted ``FIR_TAPS``.
At 8 taps a tone at 625 kHz from the NCO frequency keeps 0.990 of the
amplitude of one at the NCO frequency, where the CIC alone gives 0.952.

The taps are a least-squares fit to zero from 0.15 of the CIC output rate
(937.5 kHz) to half of it, because the decimation by 4 folds that band onto
the lower 80% of the output band. The pass band is weighted just enough that
the quantized taps stay within the ripple, and the script refuses a set that
does not. With so few taps the transition band is too narrow for much alias
rejection, and the table gives the highest gain of any frequency up to
50 MHz that folds onto the lower 80% of the band. That gain is at 937.5 kHz.
At 8 taps it falls to -10.3 dB from 1.5625 MHz (0.25 of the CIC output rate)
on.

.. list-table:: Taps and response of CIC and FIR together, relative to DC
   :header-rows: 1

   * - ``FIR_TAPS``
     - Taps
     - Gain from 0 to 625 kHz
     - Highest gain folded onto it (dB)
   * - 8
     - -47, -161, 370, 862, 862, 370, -161, -47
     - 0.9899 to 1.0101
     - -1.3
   * - 9
     - 21, -230, 139, 653, 882, 653, 139, -230, 21
     - 0.9912 to 1.0102
     - -1.3
   * - 10
     - 54, -225, -5, 435, 765, 765, 435, -5, -225, 54
     - 0.9892 to 1.0105
     - -1.6
   * - 11
     - 89, -205, -105, 250, 613, 764, 613, 250, -105, -205, 89
     - 0.9895 to 1.0068
     - -1.8
   * - 12
     - 104, -166, -152, 104, 448, 686, 686, 448, 104, -152, -166, 104
     - 0.9891 to 1.0046
     - -2.3
   * - 13
     - 108, -115, -169, -8, 291, 573, 688, 573, 291, -8, -169, -115, 108
     - 0.9894 to 1.0025
     - -2.9
   * - 14
     - 68, -17, -142, -109, 122, 439, 663, 663, 439, 122, -109, -142, -17, 68
     - 0.9890 to 1.0022
     - -3.1
   * - 15
     - 14, 69, -81, -159, -27, 275, 579, 708, 579, 275, -27, -159, -81, 69, 14
     - 0.9902 to 1.0019
     - -2.8
   * - 16
     - -11, 94, -31, -151, -105, 130, 441, 657, 657, 441, 130, -105, -151, -31,
       94, -11
     - 0.9887 to 1.0015
     - -3.1

FIR output limit
^^^^^^^^^^^^^^^^

``comp_fir`` clamps an output to the 20-bit range when ``sum >>> 11`` leaves
it, that is when the sum reaches 2^30 or falls below -2^30. While software
keeps the rule on ``ACQ_BIN`` (Shot and trace timing), no bin is computed from
a clamped output, whatever the samples, frequency words and timing registers.
``python3 model/fir_coef.py limit`` prints the figures below for the RTL's
``FIR_TAPS``.

A mixer output is at most 8,192 x 2,047 / 2^8 = 65,504 in magnitude. A CIC
output whose three latest decimation groups are 16 pairs long is the mixer
output convolved with the CIC's impulse response, which is never negative and
sums to 4,096. Its register then stays within 268,304,384, below 2^29, so it
does not wrap, and the CIC output is at most 262,016 in magnitude. At 8 taps
(-47, -161, 370, 862, 862, 370, -161, -47) the taps' magnitudes sum to 2,880.
CIC outputs at full scale with the taps' signs would give a sum of 2,880 x
262,016 = 754,606,080. Adjacent CIC outputs share samples, so the true bound
is lower. The CIC response and the taps make one response of 158 samples,
whose magnitudes sum to 10,534,120, and the sum is at most 10,534,120 x
65,504 / 2^10 plus 2,880 for the rounding of the CIC outputs, 673,857,368
(0.628 x 2^30). The largest FIR output is then 329,031 against the limit of
524,287.

The first decimation group of a shot starts after the last group of the
samples before it. It is 16 to 31 pairs long when shots follow each other, and
longer after restarts less than 16 pairs apart. Over a stretched group the
combs no longer cancel the integrators' history, and the CIC output can take
any 20-bit value. CIC output j of a shot comes from three 16-pair groups from
j = 3 on. FIR output m takes CIC outputs 4m - 4 to 4m + 3, so every FIR output
from m = 2 on meets only such CIC outputs. The rule gives 64 x ``ACQ_BIN`` >=
32 + 16 x 8 + 48 = 208 at the least, so ``ACQ_BIN`` is at least 4 and no bin
takes FIR output 0 or 1.

.. list-table:: Bound on the FIR sum, 8 taps
   :header-rows: 1

   * - FIR output of a shot
     - CIC outputs that can be stretched
     - Largest magnitude of the sum
   * - 2 and later
     - none
     - 673,857,368 (0.628 x 2^30)
   * - 1
     - 0 to 2, on taps -47, -161 and 370
     - 578 x 2^19 + 2,302 x 262,016 = 906,199,296 (0.844 x 2^30)
   * - 0, after a shot of at least 112 pairs
     - 0 to 2, on taps 862, 370 and -161
     - 1,393 x 2^19 + 1,487 x 262,016 = 1,119,950,976 (1.043 x 2^30)
   * - 0, after a shorter shot
     - -4 to 2 (output 3 always comes from three 16-pair groups)
     - 2,833 x 2^19 + 47 x 262,016 = 1,497,622,656 (1.395 x 2^30)

FIR outputs 1 and later cannot reach the clamp. Output 0 can after a shorter
shot, as the testbench below shows, and the bound does not rule it out after a
longer one. The shot ahead of a trace's first shot is the previous trace's last
one. A core reset clears the CIC filters and keeps the FIR delay lines, so
output 0 of the first shot after it can also take CIC outputs from before the
reset, which the last row covers. A bin takes output 0 only with ``ACQ_BIN`` at
0, which is outside the rules.

The partition testbench reaches the clamp from the partition's pins with
``ACQ_BIN`` at 0. After a core reset, restarts every 12 pairs make four groups
of 48 pairs and a first shot group of 72. The samples of each 48-pair group set
its CIC output to 0.98 of full scale, with the sign of its tap on X and the
opposite sign on Y. The shot's later groups hold full-scale samples with the
sign that suits tap -47. The first shot group shares its three CIC outputs with
them and sets them as near to its taps' signs at full scale as it can, to
0.54, 0.52 and -0.70 of full scale on X for taps 862, 370 and -161. The shot's
first FIR sums are then 1,157,800,296 on XI and -1,157,628,149 on YI (1.078 x
2^30), and both lanes clamp.

Power stage and averager
~~~~~~~~~~~~~~~~~~~~~~~~

``power_stage`` forms ``P = (XI^2 + XQ^2 + YI^2 + YQ^2) >> 6`` from the four FIR
outputs, a 36-bit unsigned number of at most 2^34. One squarer serves the four
lanes in turn, as one subtractor per comb stage does in the CIC filter, because
both run at the decimated rate. The averager maps FIR output
m to bin ``k = m - ACQ_BIN`` for ``ACQ_BIN <= m < ACQ_BIN + BINS`` and ignores
the others. Bin k lies in SRAM ``k[9:8]`` at word ``k[7:0]``. On the first shot
of a trace the bin is written with P. On later shots it is read, P is added
(modulo 2^48) and the sum is written back. After the last bin of a shot is
written, ``bins_done`` pulses for one cycle.

A bin holds 2^48 / 2^34 = 16,384 shots of full-scale power without overflow,
which is the largest shot count of a trace.

Drift measurement and tracker
-----------------------------

The leak-through window of a shot covers samples ``LEAK_START`` to ``LEAK_START
+ 2 * LEAK_HALF - 1``. ``drift_meas`` sums the mixer outputs of the selected
polarization (``DRIFT_POL``) over the first half into A and over the second
half into B, in 32-bit registers (the sums never exceed 30 bits). After the
window it loads its output register with ``sat(A >>> DRIFT_SHIFT, 16)`` and
``sat(B >>> DRIFT_SHIFT, 16)`` for I and Q and pulses ``drift_valid``.
``shot_leak`` is 01 on samples of the first half and 10 on those of the second.

``drift_tracker`` serves the four partitions through one pipeline and accepts
one measurement per cycle, the lowest tone first when several wait. For a
measurement of tone t:

1. Conjugate product: ``Pr = Bi * Ai + Bq * Aq`` and ``Pi = Bq * Ai - Bi * Aq``
   (33 bits), then ``x = Pr >>> 8`` and ``y = Pi >>> 8`` (26-bit registers).
2. CORDIC vectoring: if x < 0 the vector is negated and the angle starts at
   0x8000 (pi), else at 0. Fourteen iterations i = 0 to 13 follow: if y >= 0,
   ``x += y >>> i``, ``y -= x >>> i`` and ``z += a[i]``, else ``x -= y >>> i``,
   ``y += x >>> i`` and ``z -= a[i]``, where the right-hand sides use the values
   before the iteration and ``a[i] = round(atan(2^-i) * 32768 / pi)``. The
   angle e is the final z as a 16-bit signed number, in units of pi / 32768.
   It is the phase that the tone advanced from the middle of A to the middle of
   B, so a positive e means that the tone lies above the NCO.
3. Loop filter, 32-bit and modulo 2^32: ``I_t += e <<< KI_SHIFT``, then
   ``C_t = I_t + (e <<< KP_SHIFT)``, with e sign-extended to 32 bits first.

The pipeline uses three multiplies, ``Ai * (Bi + Bq)``, ``Bq * (Ai - Aq)`` and
``Bi * (Ai + Aq)``, whose 17-bit sums are registered in a stage of their own
after the tone select. Each product then takes two cycles: the radix-4 Booth
rows of the 17-bit factor are reduced to a sum word and a carry word in the
first, and the two words are added in the second. The CORDIC runs two iterations per
stage. The second iteration is summed for both of its directions from the
first iteration's operands, and the sign of the first iteration's y selects
one; that sign is itself summed for both directions of the first iteration
and chosen by the sign of the stage's input y. A value shifted right by s is
then the sum of the operands shifted by s plus the carry out of their low s
bits. This holds exactly while the first iteration does not overflow 26
bits, and it cannot. ``|Pr|`` and ``|Pi|`` are at most 2^31, so ``|x|`` and
``|y|`` start at most 2^23, and with the CORDIC gain of 1.65 no magnitude in
any iteration reaches 2^25.

``C_t`` drives ``drift_corr`` of tone t. While ``DRIFT_EN`` is 0 measurements
are discarded and the corrections keep their values. ``DRIFT_CLEAR`` and a
core reset set every ``I_t`` and ``C_t`` to zero.

Drift loop timing
~~~~~~~~~~~~~~~~~

The loop starts in the cycle in which a partition's ``drift_`` output register
holds a measurement and ends in the first cycle in which that partition's NCO
frequency register holds the corrected word, from which cycle every pair adds
it. Both hierarchy crossings are registered on both sides.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - partition output register to top input register
     - 1
   * - arbitration and tone select
     - 1
   * - sums of the factors
     - 1
   * - conjugate product
     - 3
   * - CORDIC, 14 iterations at two per stage
     - 7
   * - loop filter
     - 2
   * - top output register, partition input register
     - 2
   * - planned word plus correction, registered
     - 1
   * - total, one tone
     - 18

Four measurements that arrive together are served in 18, 19, 20 and 21
cycles, against the limit of 23. The tracker counts, for every correction,
the cycles from its input register to its output register and adds the three
partition-side cycles. The largest total since the last reset or
``DRIFT_CLEAR`` is readable as ``DRIFT_LATENCY``.

Shot and trace timing
---------------------

Shots are timed in sample pairs, counted by ``shot_sequencer`` at the FIFO read
side. A trace is ``SHOTS`` shots. Shot j of a trace uses sweep-plan step
``(STEP_FIRST + (j mod STEP_COUNT)) mod 256``. Within a shot, with sample 0 the
pair that carries ``shot_start``:

.. list-table::
   :header-rows: 1

   * - Samples
     - Event
   * - 0
     - ``shot_start``; ``probe_trigger`` rises and ``probe_tone_index`` shows
       the step; the NCO phase and the decimation phase restart
   * - 0 to ``PULSE_LEN - 1``
     - ``probe_trigger`` high, up to the shot's last sample on the last shot
       of a trace
   * - ``LEAK_START`` to ``LEAK_START + 2 * LEAK_HALF - 1``
     - leak-through window
   * - ``LEAK_START + 2 * LEAK_HALF + 32``
     - settle sample (``shot_settle``)
   * - ``64 * ACQ_BIN`` to ``64 * (ACQ_BIN + BINS) - 1``
     - samples of the bins
   * - ``SHOT_LEN - 1``
     - last sample of the shot; the next shot starts with the next pair

Software must keep ``64 * ACQ_BIN >= LEAK_START + 2 * LEAK_HALF + 32 +
16 * FIR_TAPS + 48``, so that every bin is computed only from samples mixed
after the settle point, and ``SHOT_LEN >= 64 * (ACQ_BIN + BINS) + 64``.
``BINS`` is even, from 2 to 1,024. The timing registers are copied at the
start of each trace, so writes during a trace take effect with the next one.

The sequencer starts a trace when ``RUN`` is 1, the previous trace has been
read out completely (its final word accepted on the stream), ``probe_trigger``
is low and no void is pending. The last shot's pulse is counted on the pairs
that follow its start even after the trace has gone on to its readout, so a
pulse longer than the bins ends on time and the next trace's first shot gets
a rising edge. Before the first shot it reads the plan words of the first
step, and at the start of every shot it reads those of the next step, so a
shot's plan words are the ones in the SRAM when that read happens. When the
last shot's bins are done in all four partitions, ``trace_readout`` streams
the trace, and the next trace waits until its final word is accepted. A
partition's ``bins_done`` counts only once the sequencer has passed the last
shot's final bin sample, because the pulses of a voided attempt can arrive
after its restarted shot has begun. Clearing ``RUN`` lets
the trace in progress finish.

A void restarts the trace in progress from its first shot, which overwrites
the bins instead of adding to them, so no voided shot leaves power in any bin.
A void is caused by a lost pair and by a reset of the ADC side of the FIFO that
begins while both of its sides are out of reset, so the power-up reset raises
none.
It sets ``SHOT_VOID`` and counts in ``VOID_COUNT``. The pairs read during the
three cycles in which the sequencer restarts reach no partition, so a
leak-through window that the void cuts short ends on the restarted shot's
start and gives no drift measurement. A window gives its measurement only
when the pair after its last sample reaches the partitions before the void.
Corrections from measurements already sent are kept. A core reset ends the
trace in progress with the rest of the core domain and raises no void. A void while no shot of a
trace has started (between traces, or while a started trace still waits for
its first pair) only sets the flag.

Resets
------

Each domain has its own active-low reset pin. A domain's reset alone acts as
follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - ``core_rst_n``
     - sequencer, tracker, readout, core registers (to their defaults), FIFO
       read side, partitions, the core half of ``reg_block``
     - SRAM contents, the partitions' FIR delay lines, FIFO words, crossing
       data registers
     - 8 ``core_clk`` cycles
   * - ``adc_rst_n``
     - capture, DC estimates, FIFO write side, the adc half of ``reg_block``
       (settings to their defaults until the next transfer)
     - FIFO words
     - 4 ``adc_clk`` cycles and 4 ``core_clk`` cycles
   * - ``reg_rst_n``
     - register port, reg-domain registers (to their defaults), the reg halves
       of both crossings
     - address, write and read data of the crossings
     - 4 ``reg_clk`` cycles

``adc_rst_n`` and ``reg_rst_n`` are asserted asynchronously and released
through a two-flop ``reset_sync`` of their own domain. ``core_rst_n`` is
first synchronized to ``core_clk``. One cycle after the synchronized fall
every SRAM enable of the block is blocked, and one cycle later the core
domain's reset asserts. Every core-domain flop therefore changes only on a
clock edge, and no SRAM pin moves inside its setup and hold window. The
partitions take this reset on their ``core_rst_n`` pin and pass it through a
two-flop pipeline of their own, whose first stage blocks their SRAM enables.
At power-up ``core_clk`` must run while ``core_rst_n`` and ``reg_rst_n`` are
asserted for their minimum lengths, because the core domain and the core side
of the event crossing are reset only on a ``core_clk`` edge. Until then the
core side's acknowledge can stand high and hold off every register access, and
``IRQ_STATUS`` can show events, which software clears. ``test_mode`` bypasses
every synchronizer and pipeline, so that the tester holds the resets directly.

A reset of either side of the ADC FIFO holds both sides' pointers in reset until
both domains are out of reset. A reset of the ADC side voids the trace in
progress, and a core reset clears it with the rest of the core domain. No port
accepts a transfer while the logic behind it is in reset: ``reg_ack`` stays low
during ``reg_rst_n``, an access to a core register waits until the core domain
is out of reset, and ``trace_valid`` is low during the core reset. Registers
that hold data across a crossing (address, write and read data, FIFO words, the
FIFO read register) have no reset, so a register access is never performed with
words of two accesses. A write cut by a reg reset lands whole or not at all. One
cut by a core reset before the port has captured the core side's acknowledge is
performed again after the reset, as the interface specification gives under
Accesses cut by a reset.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Source port
     - Period
     - Setup / hold uncertainty
     - Mode
   * - ``core_clk``
     - ``core_clk``
     - 7.352 ns
     - 0.221 / 0.05 ns
     - func
   * - ``adc_clk``
     - ``adc_clk``
     - 10.0 ns
     - 0.300 / 0.05 ns
     - func
   * - ``reg_clk``
     - ``reg_clk``
     - 20.0 ns
     - 0.600 / 0.05 ns
     - func
   * - ``scan_clk``
     - ``core_clk``
     - 40.0 ns
     - 1.200 / 0.05 ns
     - shift
   * - ``scan_adc_clk``
     - ``adc_clk``
     - 40.0 ns
     - 1.200 / 0.05 ns
     - shift
   * - ``scan_reg_clk``
     - ``reg_clk``
     - 40.0 ns
     - 1.200 / 0.05 ns
     - shift

The functional clocks are asynchronous to each other, and so are the three
shift clocks. Crossings keep the same bounds in both modes. ``scan_en`` and
``test_mode`` are 0 in func and 1 in shift. Scan is full: every flop outside the
SRAMs is a scan flop. Each partition has 4 chains. The top has 4 of its own,
one on adc_clk flops, one on reg_clk flops and two on core_clk flops, and
passes the partitions' 16 chains to its ports, 20 in all. No chain crosses a
domain or ends on a synchronizer's first stage. The SRAMs' BIST inputs are
tied off and ``A_DLY`` is tied to 1.

Floorplan
---------

The die is a landscape rectangle of about 3:2, first estimated at 3,220 x
2,160 um and fixed at RTL freeze from the measured partition area at 53%
utilization. A band about 300 um tall crosses the die at mid-height from the
west edge to the east edge and holds the top's logic. The four partitions fill
the quadrants: NW in R0, NE in MY, SW in MX and SE in R180, so that every
partition's pin group faces the band next to the spine. A spine about 150 um
wide runs from the band's centre to the north edge and holds the reg_clk logic
and the output stage of ``trace_readout``. East of SE a strip about 140 um
wide runs from the southeast corner to the band and carries the core clock
trunk, the core reset synchronizer and the test control logic. SW and SE are
separated by a plain channel of at most 30 um.

.. list-table:: Regions, first estimate
   :header-rows: 1

   * - Region
     - Size
   * - partition
     - 1,520 x 920 um, 10 um halo on the sides facing the top's logic
   * - band
     - full width x 300 um
   * - spine
     - 150 um x band to north edge
   * - east strip
     - about 140 um x southeast corner to band
   * - channel between SW and SE
     - at most 30 um

Utilization is standard-cell area (fill and decap left out) plus SRAM area
over the core. At RTL freeze the partition's core is sized from the routed
standard-cell area of run backend-2 (513,624 um2) plus its SRAM area
(283,400 um2) over 0.53, in the 1,520:920 shape, rounded up to whole sites and
rows. This gives a partition core of 1,576.32 x 956.34 um and a partition die
of 1,585.92 x 963.90 um. Offsets are whole tracks across and whole rows up, so
that the mirrored partitions' pins stay on the track grid, and the plain
channel is rounded down to 29.76 um. The top's outline follows from the
partition, the halos, the band of 302.40 um and the spine of 150.24 um: the die
is 3,342.24 x 2,252.88 um (1.48:1) and the east strip 140.64 um wide.

The band's west end holds ``adc_capture``, ``dc_gain`` and the FIFO write side
against the ADC pins. Its centre holds the FIFO read side,
``sample_broadcast``, ``shot_sequencer``, ``drift_tracker`` and the core half
of ``reg_block``. Each 256x64 SRAM (784 x 119 um) lies along the band's edge
in one arm with its pins facing the band's logic. The registers that take a
register access's word from a plan SRAM, and the select cells ahead of them,
are placed in the rows under that SRAM's output pins before global placement. In each partition two 256x48
SRAMs (596 x 119 um) lie along the outer edge and two along the band-facing
edge at the far end from the pins, with their pins facing the logic between
them.

Signals route on Metal1 to Metal5 at both levels. Each partition's grid ends in
horizontal Metal5 straps, which are its supply pins and cross its SRAMs' Metal4
supply pins. The top adds vertical TopMetal1 straps over the whole die, joined
to the partitions' Metal5 by a macro grid, and these straps are the block's
supply pins. TopMetal2 carries the chip grid, and the block draws nothing on
it. Static IR drop is shared as 1.0% for the top and 2.0% for the partition.

Clocking
--------

``core_clk`` enters at the southeast corner. A buffered trunk with a
non-default rule runs north in the east strip to the band and west along the
band to the centre, about 2,600 um. From the centre a balanced split feeds the
four partition clock pins and the top's own core sinks. The top's tree is
balanced against the partitions' internal latency, measured on the routed
partition.

The trunk is built of sg13g2_buf_16 every 300 um and routed at default width
with 0.42 um spacing, up to the centre buffer's input. At the centre one more
buffer drives each partition pin from 25 um inside the band over a wire of the
default rule, and one roots the top's own tree, which the tree builder grows
below it. The mean clock latency of the partition's registers is measured on
the routed partition at the slow corner, on sign-off's extraction. Delay cells and buffers go ahead of the top's root until the mean
arrival at the top's registers is within 0.05 ns of the partitions' (pin
arrival plus that latency). Each partition SRAM's clock leaves out the last
four balancing buffers of its branch, because its read paths bind. The repair
on the routed database takes out up to three more where an SRAM's read paths
are still short of 0.05 ns. The top's plan SRAMs are clocked with their
neighbours, since their read data for a register access passes a register of
its own before it meets the register read data. A leaf of the top's tree whose
clock-pin slew is over 0.15 ns at the slow corner gets a buffer at its sinks.
The tags of the CORDIC stages, which pass through each stage without logic,
are loaded on every edge of the free-running clock, so that no branch of a
stage's gated tree has to reach them where placement leaves them.

The block's skew counts every core_clk sink, the partitions' included. The
partition's figures give the earliest and latest arrival at its sinks as well
as the mean, and the tree stage reports them beside the top's own range. The
top's gated trees are built apart from the rest of its tree, below their clock
gates, so their sinks arrive late, and the tree clocks the top's plan SRAMs
ahead of every other sink. The repair on the routed database gives each SRAM
that arrives earlier than the latest sink less 0.74 ns delay cells on its clock
pin, after its sizing and ahead of its later capture clocks, which then take
the read paths that this shortens; the skew over every sink then stays within
the 0.8 ns limit (runs/2026-12-28-top-11.rst). An SRAM input that such a
clock cell takes under the hold margin gets a hold cell in front of its pin. A
later capture clock stays within the latest arrival that the tree gives a
register of the top, and the top's registers that arrive earlier than the
latest sink less 0.74 ns get a delay cell on their clock pins, one for the
early registers of each leaf net of the tree (runs/2026-12-28-top-13.rst).

.. list-table:: Core clock insertion budget, slow corner
   :header-rows: 1

   * - Part of the path
     - Budget
   * - trunk, corner to centre
     - 1.5 ns
   * - centre to partition pins
     - 0.3 ns
   * - partition tree, corner pin to far sink (about 2,440 um)
     - 2.0 ns
   * - total, against the limit of 5.1 ns
     - 3.8 ns, about 4.0 ns with 5% derate

Skew is at most 0.6 ns inside a partition and 0.8 ns over every core_clk sink
of the block, flops and SRAMs. ``adc_clk`` feeds a local tree at the west end.
The Liberty fanout limit of 8 holds on clock nets, so the 24 capture flops hang
on one driver and three leaf buffers of 8 flops each, grouped by pin order.
Delay cells and buffers go ahead of that driver until the capture flops meet
the mean arrival of the rest of ``adc_clk`` at the slow corner, because the
port registers must lie within 0.5 ns of the domain's mean.
Each lane's data path is matched to its leaf, which puts the capture edge 5.0
ns into the valid window from 5.0 to 11.0 ns, about 4.1 ns from setup at the
slow corner and 0.8 ns from hold at the fast one. About 0.1 ns of the 0.4 ns
lane budget goes to skew between the leaves.

Port delays count from the mean clock arrival at the port registers, except
those of the ADC lanes, which count from ``adc_clk`` at the pin. Every
partition output is driven by a flop and every partition input lands on a
flop, so each side of a partition boundary gets about half the period.

Flow
----

The flow is the project's own Tcl, one script a stage under flow/, run by the
Makefile: synthesis, floorplan, power grid, placement with scan, clock tree,
repair after the tree in each mode, global route with its repair, detailed
route, the repair on the routed database, and fill and stream. flow/LEVEL holds
what is the level's own (floorplan, pins, grid, settings; at the top the clock
trunk, the balance against the partitions and the routed repair's steps). The
top is built, signed off, timed flat and handed off with the partition's
views of flow/views.tcl, bounded against flat timing; flow/views_build.tcl
writes the partition's abstract and the clock arrivals inside it, which the
top's tree is balanced against.

One Liberty release serves everything: the flow, the partition's views, flat
timing and sign-off read the kit's standard-cell Liberty, revision 0.1.4 (the
``[[corner]]`` entries of signoff/tone_channel.toml and signoff/cotdr.toml).
Before that, sign-off read the older copy under the flow's platform folder,
revision 0.1.3, whose cells are faster: the partition of run backend-4 read
setup +0.063 ns at sign-off on 0.1.3 and -0.0004 ns on 0.1.4.

Make reruns a stage when the content of its committed inputs changes, not
their dates. Each stage depends on a stamp under build/inputs, which lists the
SHA-256 of every script, constraint and RTL file that the stage names as a
prerequisite. scripts/stamp_inputs.sh writes the stamps while make reads the
Makefile and rewrites one only when a hash or the list itself has changed, so
a fresh checkout or a ``touch`` reruns nothing, and an edit reruns the stages
that read the file and every stage after them. The kit files that the flow
reads are stamped in the same way, because the installed kit has the same
date on all of its files. The results of one stage still feed the next by
date, so a build/ restored from a cache must keep its dates and its inputs
folder. A stage that has no stamp yet is judged once by the dates of its
inputs. ``make -n`` and ``make -q`` write the stamps too, so an edit that is
undone before the next build still reruns its stages once. Make variables such
as ``PERIOD_PS``, ``THREADS`` and ``TONE_VIEWS_FROM``, and the versions of the
tools, are not part of the stamps. ``THREADS`` (4 unless given) sets
OpenROAD's thread count for every stage, and ``THREADS_tone_channel`` or
``THREADS_cotdr`` one level's apart from it, since results repeat exactly only
at one thread count.

Builds go to build/, which is not committed (a link to a cache folder works).
``make LEVEL_final`` builds a level to its GDS (the top builds the partition
first, since it reads its views), and ``make place`` and ``make
signoff-early`` stop at placement.

.. list-table:: Folders
   :header-rows: 1

   * - Folder
     - Contents
   * - rtl/
     - SystemVerilog: common wrappers, the partition (tone), the top
   * - tb/, tests/cases/
     - the two testbenches, the four-state bench and the cases that model/
       generates for them
   * - model/
     - the bit-exact reference model, the case generators and the FIR taps
   * - constraints/
     - one SDC per level and mode
   * - flow/, Makefile, mk/
     - the stages above, the hand-off and the size figures
   * - signoff/
     - sign-off configurations, the locked limits and the pending list
   * - scripts/
     - the project's own checks, the landing check, ``make signoff``, the
       hand-off views and the pin table of the integration notes, the layout
       pictures
   * - tests/faults/
     - the planted faults that each own check must refuse
   * - doc/
     - this specification, the interface specification, the design review and
       the integration notes
   * - runs/
     - the run table, the flow's history and the records of runs that decided
       something

Verification
------------

The reference model (model/) writes the expected results that the top and
partition testbenches read. A run of the top testbench (tb/cotdr_tb.sv) is
named as the testbench prints it, by test and step
(``reset_sweep/fifo_resets``). Unless a run needs a longer one, every reset is
held for its minimum length from the Resets table. After it the runs check the
register defaults, the outcome of a cut access that the interface
specification gives for its reset, the next trace against the model, and after
a core reset that the pairs read match the samples written since it, with none
stale and none lost.

.. list-table:: Reset cases
   :header-rows: 1

   * - Case
     - Runs
   * - ``core_rst_n`` alone in mid-traffic
     - ``reset_core/core_mid_shot`` (in a shot), ``reset_core/core_readout_cut``
       (during the readout)
   * - ``adc_rst_n`` alone in mid-traffic
     - ``reset_adc/adc_void_in_shot``, ``reset_adc/void_states``,
       ``reset_sweep/fifo_resets``
   * - ``adc_rst_n`` as a one-shot trace's last bin completes
     - ``reset_sweep/void_last_bin`` (15 points from 14 samples before to 40
       after the last bin's final sample, five of them with ``trace_ready``
       held low for 6 us)
   * - ``reg_rst_n`` alone in mid-traffic
     - ``reset_reg/reg_mid_shot``
   * - access in the first cycle after ``core_rst_n`` ends
     - ``reset_core/core_mid_shot`` (read), ``reset_core/core_held_access``
       (writes raised during the reset and in the first cycle after it)
   * - access in the first cycle after ``adc_rst_n`` ends
     - ``reset_adc/adc_release_access`` (settings written from the first
       ``reg_clk`` cycle), and every trace start, whose first pair is the
       sample at the third ``adc_clk`` rise
   * - access in the first cycle after ``reg_rst_n`` ends
     - ``reset_reg/reg_mid_shot`` (read), ``reset_reg/reg_first_write``
       (writes to the reg and the core domain)
   * - each reset alone at its minimum length
     - ``reset_core``, ``reset_adc``, ``reset_reg`` and the cuts of
       ``reset_sweep`` below
   * - all three together at their minimum lengths
     - ``reset_sweep/fifo_resets`` (at four phases of ``adc_clk``),
       ``reset_sweep/all_together``
   * - from a random start state
     - ``reset_sweep/random_start`` (random plan words, registers, gains and
       traffic), which every reset of ``reset_sweep`` follows
   * - in each cycle of a register access, ``reg_clk`` to ``core_clk`` and
       back
     - ``reset_sweep/reg_cut`` (``reg_rst_n`` at 48 points 4.1 ns apart),
       ``reset_sweep/core_cut`` (``core_rst_n`` at 32 points 5.3 ns apart, in
       a plan write, core register writes and a core register read)
   * - in each cycle of a settings transfer, ``reg_clk`` to ``adc_clk`` and
       back
     - ``reset_sweep/adc_cut`` (``adc_rst_n``) and
       ``reset_sweep/reg_cut_settings`` (``reg_rst_n``), each at 16 points
       11.3 ns apart
   * - in each cycle of an event's crossing, ``core_clk`` to ``reg_clk``
     - ``reset_sweep/event_cut`` (``reg_rst_n`` at 16 points 10 ns apart)
   * - in each cycle of the ADC FIFO crossing
     - ``reset_sweep/fifo_resets`` (``adc_rst_n`` alone and ``core_rst_n``
       alone at eight phases of ``adc_clk``, all three together at four)

A core reset is not swept over an event's crossing, because the event toggles
do not take it.

Mutants that no run at the ports can see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off draws mutants of the RTL and runs the testbenches on each. The ones
below survived, and each is invisible at the ports for the reason given,
except the last, which a run added for it now sees.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run at the ports sees it
   * - ``comp_fir``: ``product_valid`` never reset
     - The internal reset comes from a flop, so it is low across at least one
       rising edge, at which the flop loads ``fold_valid``, held at 0. Before
       that edge its only readers are ``sum_done`` (held in reset) and the
       gate of ``sum``, and ``sum`` is cleared by ``product_first`` at the start
       of every accumulation, before any output uses it.
   * - ``power_stage``: ``split_valid`` or ``square_valid`` stuck at 1
     - The internal reset lasts at least 3 cycles (8 at the minimum length),
       during which the flops that mark the last lane flush. After that the
       last lane's mark implies the valid flag in the design, so the sum that
       is read out is the same. A bounded proof found the difference only with
       a reset of one cycle, shorter than the minimum; the full proof did not
       finish in 25 minutes.
   * - ``dc_gain``: ``offset_valid`` never reset
     - The ADC reset asserts asynchronously and takes two edges to release.
       Those edges load ``capture_valid`` with 0, and the flag's only reader
       before then, ``product_valid``, is held in reset.
   * - ``cic3``: ``comb_3`` never reset
     - It is cleared at the first edge in reset. Its early readers are
       ``out_valid`` (held in reset) and the registers of its comb stage, of
       which ``delay_3`` is held in reset and the output and tags are written
       again by the four lane steps of the next pass before ``out_valid``
       rises.
   * - ``shot_sequencer``: ``prep_count == 0`` stuck at 1 in ``prep_fetch``
     - The plan is read three times in the preparation instead of once, always
       at the same step, so the words and the step are the same. A plan access
       whose first try meets the first of these reads, with the first pair
       right after them, waits for four reads and is performed at C + 6 instead of C + 3
       (interface specification, Register port). Its
       ``reg_ack`` comes at most 160.000 ns (8 reg_clk cycles) after the port
       takes the request, inside the bound of 164.112 ns, and the design's own
       worst is 120.000 ns. ``plan_prep/prep_sweep`` sees the mutant by the
       crossing timing instead, with 36 of its 144 accesses performed after
       C + 3 (run record Plan accesses against the sequencer's preparation).
