signoff-clean-19 and trials x1 to x3: the routed repair in two rounds
======================================================================

What signoff-clean-18 left
--------------------------

The top's sign-off of signoff-clean-18 (2026-12-30-signoff-clean-18.rst)
failed on setup, clock-pin slew, data slew and one register's next state.
Before any change, its routed database was read once more in a trial build
folder, with the global route made afresh as the routed repair makes it, at
sign-off's capacitance scale of each corner:

* On the failing paths, the global-route estimate of each net's capacitance
  against the extraction had a median of 0.88, but the long nets of the
  band ran up to 2.5 times their estimate: net9760 (a buf_1 on the read
  path into core_rdata[22], five pins from x 715 to 1,259 um within 7 um of
  y) 73 against 169 fF, net9756 67 against 171 fF, net9632 43 against
  109 fF. Such nets ran along x for 370 to 630 um.
* core_rdata[22] read +0.088 ns on that estimate and -0.965 ns on the
  extraction; the register block's clock gate g_write[9] +0.919 ns on the
  placement estimate and -0.643 ns at sign-off. The CORDIC's paths went the
  other way (-0.149 ns on the estimate, -0.048 ns extracted).
* The routed repair read these nets on the same estimate wherever it
  resized a cell on them, so it ended at +0.165 ns by its own figure and the
  extraction after its reroute at -0.951 ns, with none of the read path's
  cells resized.
* Two hold cells, hold16029 and hold16030 (1.34 ns at the slow corner), lie
  on that read path where it meets paths from the void and trace counters.
  In the final database the hold paths through them kept +0.585 and
  +0.358 ns at the fast corner.
* The read path from the register clock domain is bounded by a path delay
  with -ignore_clock_latency, so neither a later capture clock nor a pin's
  clock uncertainty moves it (checked on the routed database: 1.0 ns of
  uncertainty on the capture pin left its slack as it was, and moved
  shot_last[23] by 0.78 ns).

What changed
------------

* rtl/top/shot_sequencer.sv: ``bins_last`` (19 bits, the six low ones always
  loaded as ones) becomes ``bins_last_hi`` (13 bits), compared as
  ``{bins_last_hi, 6'h3f}``, the same value in every case, so that the
  netlist has no register whose bits synthesis takes as constants.
* The routed repair runs in two rounds (``eco_rounds_cotdr``). The second
  estimates nothing and adds no long-net buffer: it reads the extraction of
  the first round's routes, sizes and swaps, and first takes out each hold
  cell (hold*) that lies on a path short of the setup margin on that
  extraction, putting it back unless the pins that it drove keep the hold
  margin without it (flow/cotdr/eco.tcl).
* The first round repairs slew and load again on the extraction
  (repair_design with a tenth of margin), for the ADC FIFO gate enables.
* Each register clock delay cell of the routed repair whose clock pins are
  over far_leaf_slew at the slow corner hands half of its registers, the
  furthest along x, to a second cell of its kind, until each is within that
  slew or drives one register.
* The repair after the tree took 1.2 ns of setup uncertainty on the capture
  pins of the band's long-net paths (setup_hotspots). signoff-clean-19 ran
  with it; e9acf8b takes it out again (below).

signoff-clean-19
----------------

``make signoff THREADS=8 THREADS_cotdr=7`` in a clean clone, started at
02:43 UTC on 2026-12-31 at 4594ec4. build/tone_channel and its input stamps
were copied from signoff-clean-18's build folder, whose partition inputs are
the same files, so make rebuilt nothing of the partition
(build_tone_channel passed in 1 s); the partition's sign-off ran again. The
top's routed-repair script changed twice while the top was in detailed
routing, before its repair began (a5d00d0: the split of delay cells inserts
its cell itself; 231f032: hold cells are found before the repair), and the
clone was moved to 231f032 with that stage's input stamp rewritten. No stage
before the routed repair reads that script.

* Synthesis: 31,169 cells (31,198 on signoff-clean-18).
* The repair after the tree, with the setup uncertainty above, inserted 383
  buffers and sized up 262 cells (18 and 34 on signoff-clean-18). The top
  reached global routing with 41,708 cells (40,678).
* The late-clock-gate step left CORDIC stages 1 and 2 (80 registers each at
  3.83 to 3.91 and 3.73 to 3.86 ns, no tap within the slew) and moved the
  vector gate (65 registers, 3.99 to 4.37 ns to 3.05 to 3.44 ns).
* Global route: no overflow, 29.6% of the resources used, setup -0.454 ns
  at the slow corner on 75 endpoints, from the trace_ready port through a
  0.61 ns hold cell at the port into u_trace_readout, whose registers the
  tree clocked at 2.75 ns against the port budget's reference at 3.39 ns.
* Detailed routing: 233 violations after its eight passes, 395 after the
  first antenna round and 557 after the second, against the flow's 200.
  Of the 395 markers, 317 lay in one 100 um square at x 1,540 to 1,640 um
  and y 1,200 to 1,300 um (273 of all on Metal2, most of them shorts), whose
  cells covered 70% of its area, against 53% on signoff-clean-18, with 73
  hold cells and the sequencer's logic among them. The run was stopped at
  06:00 in the last pass, before the step's own error; it has no routed
  database and no sign-off of the top. Whether the crowding came from the
  setup uncertainty's repair or from the placement of the new sequencer
  netlist was not separated. e9acf8b takes the uncertainty out.

The partition's sign-off in this run: SIGNOFF FAIL, 28 groups passed and
rtl failed, with slack and the other figures as on signoff-clean-18 (setup
+0.041 ns, hold +0.024 ns):

.. code-block:: text

    FAIL  rtl          5 of 6 items passed, 2096 s
            fail registers: 16 of 3558 registers' next states differ from the RTL: u_fir.sum[0][32], u_fir.sum[0][33], u_fir.sum[0][34], u_fir.sum[0][35], u_fir.sum[1][32] and 11 more
            note: 16 registers of the RTL have no partner: u_fir.product_sum[0][34], u_fir.product_sum[0][33], u_fir.product_sum[0][32], u_fir.product_sum[1][34], u_fir.product_sum[1][33] and 11 more

``signoff run signoff/tone_channel.toml --only rtl`` on the same build
folder, with the machine otherwise quieter, failed in the same way in
350 s. signoff-clean-18 passed the same netlist and RTL with the same
version of the command (7 of 7 items, 115 compare points resting on 20,000
random cycles, among them u_fir.product_carry[0..3][32]); its ABC step ran
at a conflict limit of 3,000 and this one at 5,000. By reading the RTL, not
proved: bits 32 to 34 of each lane's level_4[0] are constants, which
synthesis drops, while the RTL's product_sum registers, loaded only on
product_clk, hold any value until their first load, the same form as
bins_last at the top (pending row tone_channel:rtl).

Trials x1 to x3 on signoff-clean-18's routed database
-----------------------------------------------------

In trial build folders at 4 threads, from signoff-clean-18's 6_2_route
database and extraction (the RTL and netlist of 1e009a7):

* x1, round 1 of 231f032's repair (the same as 4594ec4's in that round): 809
  cells changed, 23 delay cells split for clock slew, repair_design inserted
  6 buffers and resized 4 cells; 8 routing violations left. Its extraction
  read setup -0.978 ns and hold +0.040 ns (fast).
* x2, round 2 of 4594ec4 (no hold cells taken out) on x1: the repair's own
  figure went from -0.978 to +0.169 ns after its first sizing and +0.128 ns
  after placement; 404 cells changed, 18 routing violations left. The final
  extraction read setup -0.339 ns (6 endpoints: shot_last[23] and [22],
  core_rdata[30], [22] and [27]), hold +0.143 ns (slow) and +0.041 ns (fast).
* x3, round 2 of 231f032 on x1: 26 hold cells taken out, none put back
  (hold16029 and hold16030 among them); 428 cells changed, no routing
  violation left. The final extraction read setup -0.227 ns on 3 endpoints
  (-0.435 ns in all): plan_addr[7] to core_rdata[10] and [9] (-0.227 and
  -0.183 ns) and shot_len_c[2] to shot_last[23] (-0.026 ns); hold +0.144 ns
  (slow) and +0.041 ns (fast).

Sign-off of the trials (signoff run signoff/cotdr.toml in a worktree of
1e009a7, with build/cotdr/1_synth.v and the partition from
signoff-clean-18):

* x2: slack failed at setup -0.339 ns (func, 6 of 9,154 endpoints, -0.690 ns
  in all; shift -0.096 ns, 4 endpoints), electrical failed on the slew of
  five pins of plan SRAM 0 (A_BM[54] and [55] 0.5985 ns against 0.5952 ns),
  and design, size, structure, antenna, crossings, placement, routing,
  equiv, bench, grid, parasitics and corners passed.
* x3: slack failed at setup -0.227 ns (func, 3 endpoints, -0.436 ns in all;
  shift 2 endpoints), and design, size, structure, antenna, equiv,
  placement, grid, crossings, electrical (19 of 19), parasitics, corners,
  bench and routing passed.

The clocks group (the clock-pin slew that the split of delay cells is for),
rtl, drc, lvs, power and the other groups had not ended in either run when this record was written, after 100 minutes for x2 and 60
for x3 with DRC running; they are not reported here.

What comes next
---------------

None of this has been run:

* The partition's rtl row: keep only the product-sum bits that vary as
  registers in rtl/tone/comp_fir.sv (as ``bins_last_hi`` at the top), which
  rebuilds both levels.
* The remaining read paths of x3 start at plan_addr[7], an sdfrbpq_1 that
  drives 176 fF to six loads at 0.91 ns of slew, then a nand2_1 on 105 fF
  (1.04 ns). The second round adds no long-net buffer, since it would read
  the new net as its pins alone; a buffer there with the old net's extracted
  wire as its estimate, or a third round, is the next thing to try on x3's
  database.
* The slew on the SRAM bit-mask pins of x2 (0.5985 ns against 0.5952 ns on
  A_BM[54] and [55] of plan SRAM 0) did not recur on x3.
* Then ``make signoff`` from a clean clone, with the partition rebuilt.
