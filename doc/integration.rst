Uxbridge-COTDR integration notes
================================

These notes are the block's hand-off to chip integration for clocking and pin
timing. They state the clock insertion that the chip top must balance, the
timing that the block needs at its pins, and the ADC capture margins per lane.
The function, ports and timing rules are those of the Uxbridge-COTDR
specification and its interface specification. The figures are measured on the
routed top and partition of run signoff-clean-12 (release 1.2), in which both
levels are signed off, flat across the hierarchy. That layout holds the RTL
before the sequencer's probe-pulse and ``bins_done`` changes and the present
FIR taps. On run signoff-clean-22 (commit 424a496) both levels were built on
the present RTL and flow: the partition is signed off on that build, and the
top is not (setup -0.141 ns at the slow corner on 6 endpoints, and a
core_clk skew over every sink of 1.407 ns at the slow corner), so these
figures are not measured on the present RTL.

Pins
----

Every signal pin lies on the outline's edge: on Metal2 on the north and south
edges, on Metal3 on the west edge, and ``core_clk`` on Metal4 at the south
edge's east end. No pin lies on the east edge. The table gives each port or bus with its edge and the
span of its pins along that edge, from the hand-off abstract of run
signoff-clean-12. The LEF abstract in the hand-off is the reference for every
pin's shape.

.. include:: integration_pins.rst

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
     - 3.566
     - 1.593
   * - insertion, block pin to each partition's slowest sink
     - 3.365 to 3.382
     - 1.518 to 1.536
   * - skew inside each partition, 3,509 sinks with 4 SRAMs
     - 0.511
     - 0.212
   * - skew over every sink of the block, 17,148 sinks
     - 0.732
     - 0.326
   * - mean arrival at the top's own registers
     - 3.029
     - 1.351

The skew over the block is within the specification's limit of 0.8 ns at
both corners. At the slow corner its two ends are a register of the trace
readout and a tag register of the drift tracker's first CORDIC stage, on one
of the top's latest leaves. The two plan SRAMs (``u_sweep_plan``), which the
tree clocks 0.26 and 0.16 ns before any other sink, carry delay cells on
their clock pins that the routed repair put there for the block's skew, and
21 ``word_q`` registers of their read paths and two ``plan_freq`` registers
carry delay cells of their own, for setup; so do seven registers of that
CORDIC stage. Each later clock stays
within the latest register clock that the top had before. The insertion is
within the limit of 5.1 ns at both corners.

``adc_clk`` reaches the 24 capture flops through delay cells, one driver and
three leaf buffers. Its insertion to the capture flops is 2.133 ns at the slow
corner and 0.862 ns at the fast one, and the capture flops' clock arrivals lie
within 0.024 ns and 0.009 ns of each other. The mean arrival at the top's own
adc_clk registers is 1.683 ns (slow) and 0.733 ns (fast), and at the reg_clk
registers 1.581 ns and 0.715 ns.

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

.. list-table:: ADC capture summary, run signoff-clean-12 (ns)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - worst setup slack over the lanes
     - 4.611
     - 4.665
   * - worst hold slack over the lanes
     - 0.317
     - 0.716
   * - clock arrival at the capture flops
     - 1.996 to 2.019
     - 0.806 to 0.814
   * - lane skew
     - 0.188
     - 0.063

At its pins the block needs each ADC lane stable from 0.586 ns before to
0.461 ns after each ``adc_clk`` rise at the ``adc_clk`` pin (run
signoff-clean-12). Both figures are the largest over the 24 lanes and the slow
and fast corners, and they contain the clock uncertainty of the constraints.
The block therefore accepts lane data that changes between 0.461 ns and
9.414 ns after a rise, which contains the ADC's 1.0 to 5.0 ns with 0.539 ns to
spare before and 4.414 ns after. The times count from the clock at the pin. The slacks in the
lane table also count the driving cell that the constraints put on
``adc_clk``, and are larger on the hold side and smaller on the setup side by
that delay. The statement table among the tables at the end gives each
corner.

Resets
------

Each domain has its own active-low reset pin, ``core_rst_n``, ``adc_rst_n``
and ``reg_rst_n``. Their minimum lengths are those of the Uxbridge-COTDR
specification (section Resets): 8 ``core_clk`` cycles, 4 ``adc_clk`` and 4
``core_clk`` cycles, and 4 ``reg_clk`` cycles. The specification sets no order
between them. Each one alone acts as that section states, the top testbench
runs them alone and all three together at those lengths (specification,
section Verification), and the interface specification (sections Register
port and Accesses cut by a reset) gives the outcome of an access that a reset
cuts. ``adc_rst_n`` and ``reg_rst_n`` are asserted
asynchronously and released through two flops of their own domain, and
``core_rst_n`` is synchronized to ``core_clk`` before it acts. At power-up
``core_clk`` must therefore run while ``core_rst_n`` and ``reg_rst_n`` are
asserted for their minimum lengths (specification, section Resets). The constraints bound each reset
pin by its domain's period after the input delay, with no hold check.

Scan
----

The block has 20 scan chains, ``scan_in[19:0]`` to ``scan_out[19:0]``, with
``scan_en`` selecting shift and ``test_mode`` bypassing every reset
synchronizer and pipeline, so that the tester holds the resets directly. Both
are static in each mode. Chains 4t to 4t + 3 run through partition t (876 or
877 flops each), chains 16 and 17 are the top's core_clk chains (1,556 and
1,554 flops), chain 18 its adc_clk chain (728 flops) and chain 19 its reg_clk
chain (266 flops), in run signoff-clean-12. In shift the tester drives the
25 MHz test clock onto ``core_clk``, ``adc_clk`` and ``reg_clk``, and each
chain shifts on the clock of its domain; the shift mode's constraints time
every port against its domain's scan clock. scripts/scan_shift.py shifts a
pattern through every chain of the routed netlists at each sign-off.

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
     - late and early timing models written from the flat design
     - the timing views that the top is signed off with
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

The top's Liberty is written from flat timing of both levels, their netlists
with their parasitics, one corner a session, from the functional constraints
without port drivers, so that its arcs count from the clocks at the block's
pins. For each corner there are two models: ``cotdr_<corner>_late.lib`` with
the latest output changes and the setup checks, and ``cotdr_<corner>_early.lib``
with the earliest output changes and the hold checks. Each check is a table
over the clock and data transitions at the pins, and each output change a
table over the clock transition and the load. The block's on-chip variation
(5% derate) is inside both models.

The chip top reads them as OpenSTA or any timer with separate early and late
libraries does, for example::

    read_liberty -max cotdr_slow_late.lib
    read_liberty -min cotdr_slow_early.lib

and applies no derate of its own to the block's arcs (for example
``set_timing_derate -cell_delay 1.0`` on the block's instance, or derates set
on the chip top's own cells only). Each clock pin's capacitance in the models
is the lumped load on which the constraints' driving cell (sg13g2_buf_4) gives
the transition that the pin's wire gives it, and the setup checks include the
wire's delay to the first cell on the clock pin's net, which a timer puts into
the driving cell's own delay. With a different driver the chip top's clock
transition at the pin, and with it the checks, can differ from these figures.

The top is signed off with the partition's views, one file a corner, which the
hand-off also gives. They are written the same way from the partition alone:
checks with the partition's derate over data transitions up to 2.5 ns and
clock transitions as the top's trunk buffer gives them, output changes late in
the slow and typical views and early in the fast one. The slow and typical
views add a tenth to the load dependence of each output change and 5 ps,
since the top reads an output's table at its net's effective capacitance
(runs/2026-12-28-views.rst).

``make handoff_compare`` times every port path of the top through the models
and through flat timing, both from the hand-off constraints without port
drivers, and every partition pin of the four instances with the views and with
flat timing, in each mode. It fails where a model asks less than flat timing by
more than 0.010 ns, where the top's model asks more by more than 0.100 ns
(0.050 ns on the ADC lanes), where the ADC lanes' checks with the clock
uncertainty differ from the pin statement of the same run by those amounts, or
where the views read a setup at the slow corner or a hold at the fast corner
better than flat timing by more than 0.010 ns. ``make handoff`` writes no
manifest unless it passes. The tables below are its result.

.. include:: integration_compare.rst

Hold through the views at the slow corner and setup at the fast corner are not
bounded: the views give the late output changes at the slow corner and the
early ones at the fast corner, so those two checks read better than flat
timing by up to the amounts in the last table. The least flat slack in the
same rows is larger than that optimism, so the flat margin covers it, and
flat timing checks every boundary path at each sign-off as well.

The top's build reads these views too, at every stage that times it, so its
placement, tree and repairs are steered by the views that sign it off
(runs/2026-12-28-top-13.rst).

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
     - signoff-clean-12
     - ``tone_channel`` at 7_final (``make tone_channel_final``)
     - extracted
   * - top
     - signoff-clean-12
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
workload of sign-off the top's own drop is 0.178% on VDD and 0.136% on VSS at
125.49 mW with its partitions, and a partition's 0.342% and 0.163% (run
signoff-clean-12). At 1.2 V that workload draws about 105 mA on each rail for
the whole block, of which about 23 mA is each partition's (27.22 mW).

Estimates and models
--------------------

These figures rest on a model or an estimate rather than on the routed
layout's own timing:

* The top is signed off with the partition's Liberty views, bounded against
  flat timing for setup at the slow corner and hold at the fast corner; flat
  timing checks the same paths across the hierarchy (section Timing views and
  flat timing).
* The top's hand-off models are tables measured at a grid of transitions; a
  chip top's driver other than the constraints' driving cell sees the clock
  pins as lumped loads.
* The kit's extraction rules are nominal only; the slow and fast corners take
  1.12 and 0.88 of their capacitance, and resistance is nominal everywhere.
* Power comes from a simulation without cell delays, so glitch power is left
  out, and the IR drop is static, fed at the assumed chip grid.
* The SRAMs are the kit's macros with the kit's Liberty and abstracts; the
  sign-off checks do not look inside them.

Still open
----------

* The top of the present RTL is not signed off. On run signoff-clean-22 its
  setup misses by -0.141 ns at the slow corner on 6 endpoints, from the
  drift tracker's CORDIC stage 2 into stage 3 (signoff/pending), hold is
  met, and the project's clock-tree check reads a core_clk skew over every
  sink of 1.407 ns against 0.8 ns at the slow corner; the top's sign-off
  run twice on that build passed rtl once and failed it once (66 registers
  of the drift tracker's CORDIC stage 0), a difference not yet explained;
  the hand-off views and the figures here are still those of release 1.2.
* The top testbench does not reach the FIR output clamp, which no bin takes
  within the programming rules; the partition testbench reaches it.
* Design review DR22 (a void at the cycle after a leak-through window's last
  sample) is not covered at the ports.

Tables
------

.. include:: integration_tables.rst
