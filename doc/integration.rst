Uxbridge-COTDR integration notes
================================

These notes are the block's hand-off to chip integration for clocking and pin
timing. They state the clock insertion that the chip top must balance, the
timing that the block needs at its pins, and the ADC capture margins per lane.
The function, ports and timing rules are those of the Uxbridge-COTDR
specification and its interface specification. The figures are measured on the
routed top of run top-2 with the signed-off partition of run backend-4, flat
across the hierarchy, except the ADC capture figures and the generated tables
at the end, which come from run top-3 (the current RTL, with the partition of
run signoff-clean). Neither top is signed off.

Clocks and insertion
--------------------

The block takes ``core_clk`` at the southeast corner, ``adc_clk`` on the west
edge and ``reg_clk`` on the north edge. The chip drives the 25 MHz test clock
onto all three pins in scan shift. Each tree is inside the block, and the chip
top sees it as an insertion delay from the pin to the registers.

The port delays of every clocked port except the ADC lanes count from the mean
clock arrival at the block's registers (the reference), not from the pin. The
chip top must therefore deliver each clock to the block's pin early by the
block's insertion to that reference, so that the reference edge lines up with
the clock at the chip's own registers on the other side of the port. The ADC
lanes count from ``adc_clk`` at the pin, because the ADC forwards its clock
with the data.

Insertion is the late arrival (5% derate) of the rising edge at a sink's clock
pin. It is counted from the clock edge at the driving cell that the
constraints put on the pin (sg13g2_buf_4), so that cell's delay is included.
Skew is the largest minus the smallest arrival at the sinks' clock pins, each
arrival taken as the mean of its early and late arrival, which removes the
derate. The sinks are every flop and SRAM clock pin that the clock reaches,
across the hierarchy.

.. list-table:: Core clock insertion and skew (ns)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - insertion, block pin to slowest sink
     - 3.645
     - 1.692
   * - insertion, block pin to each partition's slowest sink
     - 3.354 to 3.366
     - 1.519 to 1.527
   * - skew inside each partition, 3,509 sinks with 4 SRAMs
     - 0.512
     - 0.212
   * - skew over every sink of the block, 16,760 sinks
     - 1.038
     - 0.483
   * - mean arrival at the top's own registers
     - 2.978
     - 1.350

The skew over the block misses the specification's limit of 0.8 ns at the slow
corner. Its two ends are the second plan SRAM (``u_sweep_plan``), whose clock
is advanced on purpose, and a register of the drift tracker's CORDIC, whose
gated trees are the top's latest. The insertion is within the limit of 5.1 ns
at both corners.

``adc_clk`` reaches the 24 capture flops through delay cells, one driver and
three leaf buffers. Its insertion to the capture flops is 1.440 ns at the slow
corner and 0.592 ns at the fast one, and the capture flops' clock arrivals lie
within 0.004 ns and 0.002 ns of each other. The mean arrival at the top's own
adc_clk registers is 1.213 ns (slow) and 0.516 ns (fast), and at the reg_clk
registers 1.345 ns and 0.575 ns.

Pin timing
----------

The constraints of each mode state the delays that the block assumes at its
pins. Every delay counts from the reference edge of its clock.

.. list-table:: Port delays in func (ns)
   :header-rows: 1

   * - Ports
     - Clock
     - Reference
     - Input delay, max / min
     - Output delay, max / min
   * - ``adc_x``, ``adc_y``
     - adc_clk
     - ``adc_clk`` at the pin
     - 5.000 / 1.000
     -
   * - ``probe_trigger``, ``probe_tone_index``
     - core_clk
     - mean arrival
     -
     - 3.676 / 0
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - reg_clk
     - mean arrival
     - 8.000 / 0
     -
   * - ``reg_ack``, ``reg_rdata``, ``reg_irq``
     - reg_clk
     - mean arrival
     -
     - 8.000 / 0
   * - ``trace_ready``
     - core_clk
     - mean arrival
     - 3.308 / 0
     -
   * - ``trace_valid``, ``trace_data``, ``trace_last``
     - core_clk
     - mean arrival
     -
     - 3.308 / 0
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - core_clk
     - mean arrival
     - 2.941 / 0
     - 2.941 / 0
   * - ``scan_in[18]``, ``scan_out[18]``
     - adc_clk
     - mean arrival
     - 4.000 / 0
     - 4.000 / 0
   * - ``scan_in[19]``, ``scan_out[19]``
     - reg_clk
     - mean arrival
     - 8.000 / 0
     - 8.000 / 0
   * - ``core_rst_n``, ``adc_rst_n``, ``reg_rst_n``
     - own domain
     - mean arrival
     - 40% of the period / 0
     -

In shift every port is timed against the scan clock of its domain, 16.000 ns
max and 0 min, from the mean arrival. ``scan_en`` and ``test_mode`` are static.
The resets are asynchronous. Each is bounded by its domain's period after the
input delay and has no hold check.

The statement of what the block needs at its pins comes from the routed top.
For each port group it gives the earliest and the latest change after the
reference edge, over both corners. For an input they bound the time at which
the driving device may change the signal. The latest is the input delay plus
the setup slack, and the earliest is the minimum input delay less the hold
slack. For an output they bound the time at which the block changes it. The
latest is the period less the output delay and the setup slack, and the
earliest is the hold slack less the minimum output delay. The slacks include
the clock uncertainty of the specification. The tables at the end of these
notes give it for both modes, with the clock arrivals at the reference
registers.

In the flat analysis the reference register is the one nearest the mean over
every register of the clock, partitions and SRAMs included. For core_clk that
mean lies within 0.01 ns of the mean over the top's own registers, which is
the one that sign-off uses at the top level.

ADC capture
-----------

Each of the 24 lanes (``adc_x[11:0]``, ``adc_y[11:0]``) lands on one capture
flop against the west edge, with its data path matched to its leaf of the
``adc_clk`` tree. The ADC changes the data 1.0 to 5.0 ns after each
``adc_clk`` rise at the pins, so the capture edge lies 5.0 ns into the valid
window from 5.0 to 11.0 ns. The lane offset is the data arrival at the flop's
D pin minus the clock arrival at its clock pin, each the mean of its early and
late arrival. Lane skew is the spread of the lane offsets over the 24 lanes at
one corner.

.. list-table:: ADC capture summary, run top-3 (ns)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - worst setup slack over the lanes
     - 4.674
     - 4.688
   * - worst hold slack over the lanes
     - 0.407
     - 0.746
   * - clock arrival at the capture flops
     - 1.329 to 1.349
     - 0.537 to 0.550
   * - lane skew
     - 0.169
     - 0.055

At its pins the block needs each ADC lane stable from 0.485 ns before to
0.414 ns after each ``adc_clk`` rise at the ``adc_clk`` pin (run top-3). Both
figures are the largest over the 24 lanes and the slow and fast corners, and
they contain the clock uncertainty of the constraints. The block therefore
accepts lane data that changes between 0.414 ns and 9.515 ns after a rise,
which contains the ADC's 1.0 to 5.0 ns with 0.586 ns to spare before and
4.515 ns after. The times count from the clock at the pin. The slacks in the
lane table also count the driving cell that the constraints put on
``adc_clk``, and are larger on the hold side and smaller on the setup side by
that delay. The statement table among the tables at the end gives each
corner. On run top-2 the block needed 0.307 ns before and 0.435 ns after.

Hand-off views
--------------

``make handoff`` writes the views of the top and of its hardened partition into
build/handoff, one folder for each level, from the routed databases that the
build holds. It never rebuilds a level. MANIFEST.txt lists every file with its
SHA-256 checksum, the commit, the runs and the databases that the files come
from.

.. list-table::
   :header-rows: 1

   * - File
     - Top (``cotdr``)
     - Partition (``tone_channel``)
   * - GDS
     - the top's layout with the partition's own GDS and the SRAMs merged
     - the partition's layout with its SRAMs
   * - LEF abstract
     - pins, obstructions and antenna figures
     - pins, obstructions and antenna figures
   * - Liberty, slow, typ and fast
     - timing model written from the flat design
     - the timing views that the top is timed with
   * - Verilog netlist
     - without and with supply pins
     - without and with supply pins
   * - SPEF, slow, typ and fast
     - the top's own nets
     - the partition's nets, read once for each instance
   * - SDC, func and shift
     - the constraints as the timer resolves them
     - the constraints as the timer resolves them

The top's netlists instantiate ``tone_channel`` four times, and the chip top
reads the partition's netlist with them. Fill cells have no signal pin and are
left out of both netlists.

The SPEF of each corner is the nominal extraction of the routed database with
its capacitance unit scaled by 1.12 at the slow corner, 1.0 at the typical one
and 0.88 at the fast one, as sign-off and flat timing read it. Resistance is
nominal at every corner.

The SDC of each mode is written by the timer after it has read the block's
constraints with the routed top at both corners. Each clock's port budgets name
one reference register, the top's own register nearest the mean arrival at the
slow and the fast corner together. The files need no helper script, and each
reads into OpenSTA with the hand-off netlists without a message.

The antenna figures of each signal pin come from the routed database. The gate
and diffusion areas are the sums over every cell, SRAM and partition pin on the
pin's net inside the block, as their own LEF gives them. The partial metal and
cut areas are those of the net's routed wire on each layer, with the cell pins'
own partial areas added. Wire segments are summed as drawn, so the metal at a
bend counts twice and the figure is slightly high. No cumulative area ratio is
given.

The top's layout reaches past its outline of 3,342.24 x 2,252.88 um on three
layers: NWell by 0.24 um and pSD by 0.07 um at the ends of the rows on the west
and east edges, and the TopMetal1 supply straps by 0.22 um below the south edge,
where the abstract shows them too. The chip top must keep its own shapes clear
of these.

Timing views and flat timing
----------------------------

The top's Liberty is written from the flat design, both levels' netlists with
their parasitics, one corner a session, from the functional constraints without
port drivers, so its arcs count from the clocks at the block's pins. The model
carries no on-chip variation and keeps one clock-to-output delay for each clock
edge, the latest. The chip top must therefore add its own 5% derate to the
model's arcs and keep hold margin on the block's outputs. On every port path
the model asks less than flat timing, by at most the amounts below.

.. list-table:: Top model against flat timing, largest optimism (ns)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - input setup
     - 0.251
     - 0.159
     - 0.109
   * - input hold
     - 0.250
     - 0.159
     - 0.109
   * - latest output change
     - 0.325
     - 0.203
     - 0.135
   * - earliest output change
     - 0.765
     - 0.446
     - 0.271

Without the derate and the port drivers, flat timing gives the model's checks
within 0.001 ns and its latest output changes within 0.002 ns at the slow
corner. The earliest output change is the one figure that the model cannot
give. The worst is ``reg_irq``, which flat timing changes 0.765 ns earlier than
the model at the slow corner.

The top is timed with the partition's views, as sign-off times it. The views
are written from the partition's nominal parasitics at every corner and without
derate, so they are optimistic at the slow corner. On every partition pin of the
four instances the worst slack with the views is compared with the flat slack.

.. list-table:: Partition views against flat timing, view slack less flat slack (ns)
   :header-rows: 1

   * - Check
     - Slow
     - Fast
   * - setup
     - +0.040 to +0.554
     - -0.078 to +0.214
   * - hold
     - -0.326 to +0.091
     - -0.098 to +0.110

The views are thus up to 0.56 ns optimistic for setup and up to 0.11 ns for
hold on a boundary path. The margin that covers this is the boundary paths' own
slack in flat timing, at least 0.463 ns of setup at the slow corner and
0.124 ns of hold at the fast corner, which flat timing checks at every
sign-off, so no boundary path is short. These figures are from run top-2 with
the partition rebuilt with its 0.12 ns repair margin (the combination that the
build held before the drift tracker changed), and are renewed by
``make handoff_compare`` after each run.

Source of the figures
---------------------

All figures come from flat static timing of the linked netlists in OpenSTA,
one session for each mode and corner, with the kit's Liberty (standard cells at
revision 0.1.4, the release that the flow, the views and sign-off also read) at
slow_1p08V_125C and fast_1p32V_m40C (SRAMs at fast_1p32V_m55C), propagated
clocks, 5% derate and the block's constraints. Each level's SPEF is read with
its capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Database
     - Parasitics
   * - partition
     - backend-4
     - ``tone_channel`` at 7_final (``make tone_channel_final``)
     - extracted
   * - top
     - top-2
     - ``cotdr`` at 7_final (``make cotdr_final``)
     - extracted

The scripts are scripts/flat_timing.tcl (setup and hold across the hierarchy),
scripts/clock_tree.tcl (insertion and skew) and scripts/adc_capture.tcl (lane
table, pin timing and clock arrivals). The constraints set no clock-path
transition limit, so clock-path slew is not measured by these scripts.

Supply
------

The block's supply pins are vertical TopMetal1 straps, 4 um wide at a pitch of
100 um for each net, and the block draws nothing on TopMetal2. Its static IR
drop is computed for a chip grid on TopMetal2 of horizontal VDD and VSS lines
10 um wide, one line of each net every 150 um, the VDD lines 37.5 um and the
VSS lines 112.5 um above the block's south edge. The block is fed through
TopVia2 where these lines cross its straps of the same net, about 450
crossings a net. A line pair at this pitch covers about 13% of TopMetal2, and
the chip grid must be at least this dense. Each partition is fed where the
top's TopMetal1 straps cross its Metal5 straps. The drop limits are 1.0% of
1.2 V for the top and 2.0% for each partition (scripts/ir_drop.tcl). On the
workload of sign-off the top's own drop is 0.246% on VDD and 0.252% on VSS at
121 mW (run top-2), and a partition's 0.337% and 0.158% (run backend-4).

Tables
------

.. include:: integration_tables.rst
