Run top-13: the top built on the views that sign it off
=======================================================

Trial A of run top-12 built the top on the first bounded partition views and
ended at -1.839 ns of setup at the slow corner (2026-12-28-views.rst). This
record gives the cause of that result from trial A's logs and databases,
then the trials of this run, each in a build folder of its own with
signoff-clean-12's routed partition and synthesized top, built with 8 or 7
OpenROAD threads.

Cause of trial A
----------------

The views do not steer the top's tree. The tree's target is the mean arrival
at the partitions' registers: the top's own arrival at each partition clock
pin plus the mean latency inside the partition from the latency figures that
flow/views_build.tcl writes from the routed partition, not from the views'
arcs (flow/cotdr/clock_balance.tcl). The routed repair reads the same figures
for the partitions' earliest and latest sinks (flow/cotdr/eco.tcl). Neither
reads the views' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
(slow corner: 0.995 / 1.529 ns in the write_timing_model view, 1.019 /
1.564 ns in the bounded view), and the tree builder grows only the top's own
tree, below its root buffer.

On one database (signoff-clean-12 after the tree, 5_1_cts), each set of views
gives these late arrivals at the partition clock pins at the slow corner:

.. list-table::
   :header-rows: 1

   * - Pin
     - write_timing_model views (ns)
     - bounded views (ns)
   * - ``u_tone0/core_clk``
     - 1.9444
     - 1.9494
   * - ``u_tone1/core_clk``
     - 1.9072
     - 1.9125
   * - ``u_tone2/core_clk``
     - 1.9373
     - 1.9424
   * - ``u_tone3/core_clk``
     - 1.8880
     - 1.8929

The bounded views' pin capacitance is 0.1758 pF against 0.1607 pF, which
makes each arrival 0.005 ns later. The latency figures of trial A were
measured at sign-off's extraction scale (1.12 at the slow corner): mean 1.3474
ns, earliest 1.0292, latest 1.5407, against 1.3217, 1.0053 and 1.5060 ns on the
nominal extraction that signoff-clean-12 read. So the tree's target moved by
0.021 ns (3.262 ns in trial A, 3.241 ns in signoff-clean-12), and the skew
window after the tree was about the same:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - trial A
     - signoff-clean-12
   * - tree target (partitions' mean)
     - 3.262 ns
     - 3.241 ns
   * - partitions' sinks after the tree
     - 2.809 to 3.355 ns
     - 2.785 to 3.338 ns
   * - top's own sinks after the tree
     - 2.572 to 3.893 ns
     - 2.572 to 3.698 ns
   * - setup after placement / tree / global route (ns)
     - +0.058 / -0.301 / -0.061
     - +0.066 / +0.104 / -0.380
   * - setup after detailed route, before the repair
     - -0.891 ns
     - -0.748 ns
   * - setup at the end
     - -1.839 ns (69 endpoints)
     - +0.031 ns

Up to global routing trial A was as good as the released build. The loss
came in the routed repair, which then ran three rounds (6_3_eco_1,
6_3_eco_2, 6_3_eco):

.. list-table::
   :header-rows: 1

   * - Round
     - setup before (ns)
     - core clock sinks (ns)
     - latest register clock (ceiling)
     - registers clocked later
   * - 1
     - -0.891
     - 2.485 to 3.647 (skew 1.162)
     - 3.767 ns
     - 48
   * - 2
     - -0.304
     - 2.628 to 3.674 (skew 1.046)
     - 3.899 ns
     - 9
   * - 3
     - -0.567
     - 2.626 to 3.878 (skew 1.251)
     - 4.111 ns
     - 23

Each round's later capture clocks may go as late as the latest register
clock before the step, and that ceiling counted the registers that the round
before had clocked later: it rose by 0.132 and 0.212 ns, and the sinks spread
to 1.251 ns. That is the 1.25 ns of trial A; the latest sinks were CORDIC
stage 0's tags (gated trees, 3.893 ns already after the tree) and the
``plan_freq`` bits that the rounds had clocked later (4.20 ns in the final
report). Rounds 2 and 3 also buffered again nets that round 1 had buffered
(``eco_long_1518044`` behind ``eco_long_218149`` on
``u_reg_block.access_addr[15]`` to ``core_rdata[30]``), and the final worst
path drove 0.281 pF from ``access_addr[15]`` at a 1.77 ns transition; the
extracted result fell from -0.304 ns after round 1 to -1.839 ns after round 3.
Its next paths were the east plan SRAM's reads to word registers placed
beside the west one (-0.620 ns, ``A_DOUT[33]`` to ``word_q[33]``).

Fixes: the flow runs one routed repair round since commit b266a49, and the
ceiling of the later capture clocks now counts only registers that the tree
clocks, not those behind an earlier round's delay cell (flow/eco.tcl). The
latency figures are measured at sign-off's extraction scale, as the views
are, so that the tree's target and the top's timing come from one extraction
of the partition.

Trials
------

Each trial took signoff-clean-12's routed partition, its views (written again
and byte-identical to signoff-clean-12's) and its synthesized top, and built
the top in a folder of its own. Setup is at the slow corner and hold at the
fast one, func mode, from the flow's own reports (estimated parasitics up to
global route, extracted at the end).

.. list-table::
   :header-rows: 1

   * - Trial
     - Build views, placement of the plan read registers, routed repair
     - Placement
     - Tree
     - Global route
     - End
   * - 1 (7 / 8 threads)
     - bounded views; word registers, select cells and the sequencer's plan
       word registers under the SRAM pins
     - +0.077
     - -0.017
     - overflow 132 at the spine's mouth; stopped
     - not routed
   * - 2 (control, 7 threads)
     - bounded views; placer's own placement; repair of release 1.2
     - +0.060
     - +0.020
     - +0.012 / +0.051 hold
     - -0.048 (7 endpoints), ``partial_real_carry[1]`` to
       ``product_real[32]``, then ``g_sram[1]`` ``A_DOUT[50]`` to
       ``word_q[50]`` at -0.012
   * - 3, attempt 1 (7 threads)
     - bounded views; word registers and select cells under the SRAM pins;
       repair of release 1.2
     - +0.069
     - -0.277
     - -0.471 (48 endpoints)
     - -0.261 (11 endpoints)
   * - 3, attempt 2 (same routed database)
     - as attempt 1; the repair buffers nets of up to four loads over 100 fF
       from a gate or register on failing paths
     - same
     - same
     - same
     - +0.043, hold +0.036; shift +0.493 / +0.036
   * - 3, attempt 3, first form (same routed database)
     - as attempt 2; a delay cell on the clock pin of each of the top's
       registers clocked earlier than the skew window
     - same
     - same
     - same
     - +0.024, hold +0.036; core_clk skew 0.801 ns (fails)
   * - 3, attempt 3 (same routed database, commit bc3729b)
     - as attempt 2; hold cells at the plan SRAM inputs that a later SRAM
       clock needs, one delay cell per leaf of the early registers
     - same
     - same
     - same
     - +0.037, hold +0.010; shift +0.531 / +0.010; core_clk skew 0.790 ns

Trial 1 placed 128 cells under each plan SRAM (64 plan word registers of the
sequencer, 32 select cells, 32 word registers). Global routing kept an
overflow of 132 at the spine's mouth (x 1,400 to 1,800 um, y 1,200 to
1,400 um) on partition pins (``bins_rd_data``, ``drift_meas``) and clock
nets. Trial 2, without the placement, routed with 4 extra iterations and no
overflow, and trial 3, with the select cells and word registers alone (64 a
SRAM), with 5. The sequencer's plan word registers are left to the placer.

In trial 3 the word registers lie under their SRAM's pins, and the read paths
to them kept at least +1.09 ns at global route (57 of 64 through one buffer,
7 through two); in release 1.2 the east SRAM's word registers lay beside the
west SRAM, and its worst read path ran through three wire buffers (0.82 ns)
to +0.031 ns. The buffers that remain are the resizer's capacitance and wire
buffers of the repair after placement (``max_cap*``, ``wire*``). Each select
cell joins two output pins 414 um apart (bits k and k+32 of a 64-bit word,
either side of the SRAM's address pins), each output also feeds the
sequencer's plan word register, placed by the placer, and the output's
Liberty capacitance limit is 0.064 pF; the repair buffered such nets against
that limit and the wire length. This is read from the buffers' names and
places; no trial without those buffers was built. Registering all 64 bits
beside their pins, with the select after the registers, would take them away
at the cost of 64 registers; with the read paths at +1.09 ns or more, no
report asks for that RTL change, and it was not made. The routed repair added no later clock to a word
or plan word register (release 1.2: 21 ``word_q`` and 2 ``plan_freq``); it
still added 3 delay cells on the plan SRAMs' clock pins, whose read setup
went from 0.847 to 0.693 ns (west) and from 1.010 to 0.557 ns (east), against
0.277 to -0.063 ns for the east SRAM on release 1.2.

Attempt 1 ended 0.261 ns short, on paths from CORDIC stage 0's
``out_x[11]`` into stage 1. That register, an sg13g2_sdfrbpq_1, drove 200 fF
to three loads after detailed routing, at 1.26 ns of transition and 1.19 ns
of clock-to-output, and the repair buffered only single-load nets. The
trial's stages also arrive apart after the tree (mean of the gated registers,
slow corner: stage 0 3.861, 1 3.984, 2 3.979, 3 3.746, 4 3.756, 5 3.705,
6 3.369 ns), so paths from stage 2 into stage 3 start 0.23 ns late; the
routed repair gave 33 registers of stages 2 and 3 later clocks.

A first form of attempt 2 buffered every net of up to four loads over 50 fF.
Buffers went behind buffers that drove 157 fF without trouble and on nets of
50 fF, the path from stage 2's ``out_y[6]`` gained a stage, and the repair
ended at -0.294 ns by its estimate, below its start at -0.283 ns, so the flow
kept the routed database as it was. Taking only nets over 100 fF whose
driver is no buffer, the repair buffered 13 nets (three register outputs of
158 to 199 fF among them), estimated -0.176 ns, and after its reroute and
extraction the top read +0.043 ns.

The block's skew after attempt 2
--------------------------------

scripts/clock_tree.tcl on trial 3's database after attempt 2 (flat, both
levels, one corner a session) failed at the slow corner: the skew over every
core_clk sink was 0.924 ns against the specification's 0.8 ns, from
``u_trace_readout.last_bin[4]`` to CORDIC stage 2's ``out_y[25]`` (insertion
3.683 ns, one of the registers that the routed repair clocked later); 0.459 ns
at the fast corner, and 0.511 ns inside each partition. The routed repair
bounds a later clock by the latest register clock of the tree (3.671 ns,
late arrival), not by the block's skew window, and the tree's earliest
registers lie 0.92 ns below that. On release 1.2 the same check read 0.732 ns.

Attempt 3 keeps attempt 2 and adds a step to the routed repair after the
later capture clocks (flow/eco.tcl, early register clocks): the top's
registers whose clock arrives earlier than the latest sink less 0.74 ns (the
skew limit less the repair's 0.06 ns margin), by the mean of the early and late
arrival at the slow corner, get a delay cell on their clock pins up to that
floor, while the paths that they launch keep the setup margin and their inputs
the hold margin.

In its first form each such register had a cell of its own: 551 cells, setup
+0.024 ns, hold +0.036 ns, and the skew over every sink 0.801 ns at the slow
corner, now from the west plan SRAM's clock pin (``g_sram[0]``) to CORDIC
stage 0's ``in_tag[2]``. The SRAM step had stopped that SRAM at 2.585 ns, 0.13
ns short of its floor of 2.717 ns, since the next delay cell would have taken
the hold at its address input ``A_ADDR[5]`` under the margin (0.097 ns at the
fast corner before it).

In the form of commit bc3729b:

* an SRAM input that the chosen clock cell takes under the hold margin gets a
  hold cell in front of its pin, while the pin keeps the setup margin (the
  address inputs have over 5 ns of setup slack). The west plan SRAM then
  reached 2.754 ns with three hold cells on ``A_ADDR[5]`` and ``A_ADDR[3]``
  (read setup 0.847 to 0.462 ns), the east one 2.757 ns as before; 4 SRAM
  clock delay cells in all;
* the early registers of one leaf net of the tree share one cell, the first of
  buf_4, buf_2, buf_1, dlygate4sd1_1 and dlygate4sd2_1 that reaches the floor;
  a leaf that one cell cannot serve is taken register by register. A buf_1 in
  front of a whole leaf of six or eight registers took them about 0.4 ns later
  and their inputs under the hold margin; buf_4 and buf_2 took them 0.13 to
  0.18 ns later. 94 cells served the 551 registers: the output registers of
  the top's root, the register block's write groups and the trace read-out
  buffer entries, all from 2.54 to 2.72 ns;
* a first run of this form removed refused cells wrongly where a cell had
  taken every load of its net (insert_buffer then leaves the loads on the old
  net and puts the new one ahead of the cell), so that the old net was
  destroyed: fast hold fell to -0.070 ns and the run was stopped before
  routing. The cell's removal now puts each pin back on the net that it was
  on, for the SRAM and later capture clocks too.

The routed repair's 33 later capture clocks (CORDIC stages 2 and 3) are as in
attempt 2. After the reroute and extraction the flow's report read setup
+0.037 ns at the slow corner and hold +0.010 ns at the fast one (func; shift
+0.531 / +0.010 ns), the worst hold on ``plan_step[7]`` into the west plan
SRAM's ``A_ADDR[7]``, which had no hold cell (0.037 ns or more when the repair
judged it). scripts/clock_tree.tcl on this database passed at both corners:

.. list-table::
   :header-rows: 1

   * - core_clk, slow corner
     - attempt 2
     - attempt 3, first form
     - attempt 3
   * - skew over every sink
     - 0.924 ns (fails)
     - 0.801 ns (fails)
     - 0.790 ns
   * - earliest and latest sink of that skew
     - ``last_bin[4]``, ``g_cordic[2]`` ``out_y[25]``
     - ``g_sram[0]`` A_CLK, ``g_cordic[0]`` ``in_tag[2]``
     - ``u_tone0`` SRAM bank2 A_CLK, ``g_cordic[2]`` ``out_y[25]``
   * - insertion
     - 3.683 ns
     - 3.670 ns
     - 3.681 ns
   * - skew at the fast corner
     - 0.459 ns
     - 0.394 ns
     - 0.386 ns

The block's skew is now set by the partitions' earliest SRAM clock and the
latest later capture clock of the top, 0.010 ns inside the limit. The cells
that the routed repair adds to the clock pins, against release 1.2:

.. list-table::
   :header-rows: 1

   * - Clock delay cells of the routed repair
     - release 1.2
     - attempt 3
   * - on plan SRAM clock pins
     - 3
     - 4 (and 3 hold cells on the west SRAM's address)
   * - later capture clocks
     - 30 registers (21 ``word_q``, 2 ``plan_freq``, 7 CORDIC)
     - 33 registers (CORDIC stages 2 and 3)
   * - early registers up to the skew window
     - none
     - 94 cells on 551 registers
   * - core_clk sinks before the repair (FLW-0535, slow, mean)
     - 2.363 to 3.362 ns (0.999)
     - 2.324 to 3.457 ns (1.133)
   * - skew over every sink after it (scripts/clock_tree.tcl)
     - 0.732 ns
     - 0.790 ns
