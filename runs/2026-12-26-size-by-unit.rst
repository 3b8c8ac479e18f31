Size by unit against the widths (backend-4, top-2)
===================================================

The partition places at 26,631 cells against the specification's estimate of
17,000, and the top's own logic at 31,005 against 14,000. To see which units are
larger than their function needs, every register, logic cell and buffer of both
levels was given to a unit at synthesis, placement and the final database, and set
beside an estimate from the unit's widths. Nothing in the design was changed.

Databases and command
---------------------

The partition is run backend-4 (commit 1af7d84) and the top is run top-2 (commit
a7ad95c). A rebuild of the partition was running in build/tone_channel while this
was done, so 1_synth.v, synth_stat.txt, 4_place.odb, 4_place.rpt and 7_final.odb
of both levels, and the partition's LEF, were first copied to build/size-snapshot.
The copies of 1_synth.v and 7_final.odb have the sha256 that the sign-off runs of
backend-4 (SIGNOFF PASS) and top-2 (SIGNOFF OPEN) recorded as their inputs. The
sign-off runs do not record 4_place.odb, whose counts were matched to the run
records instead (26,631 and 31,005 cells). The RTL was read at HEAD (0469bc0),
since the checkout's drift tracker RTL was being edited. rtl/ has not changed in
git since the RTL freeze (737f9df), so this is the RTL of both runs.

mk/size.mk was not yet included by the Makefile, so it was given to make directly::

   make -f Makefile -f mk/size.mk size SIZE_BUILD=build/size-snapshot SIZE_RTL=HEAD

.. code-block:: text

   python3 scripts/size_by_unit.py --build build/size-snapshot --openroad "openroad -python -no_init -no_splash -threads 4" \
     --rtl-revision HEAD --out runs/size_by_unit.rst tone_channel cotdr

It took 25 s and wrote the generated Size by unit table (runs/size_by_unit.rst),
which also gives the rules of attribution, the registers of each unit, the cells
that the flow added after synthesis and the formula of every estimate. The
script's own checks passed at both levels:

.. code-block:: text

   synthesis 23,643 instances, as in synth_stat.txt; placement 26,631 cells and
   444,259.5 um2, as in 4_place.rpt
   synthesis 24,820 instances, as in synth_stat.txt; placement 31,005 cells and
   495,940.8 um2, as in 4_place.rpt

The final databases have no report with a cell count. Their counted cells plus tie
cells and antenna diodes give 31,628 cells and 520,246.5 um2 for the partition and
35,953 cells and 577,559.8 um2 for the top, which are the sign-off figures
``placed_cells`` and ``cell_area_um2`` of both runs. The run table gives 577,550 um2
for top-2, 10 um2 below that figure.

Attribution
-----------

Registers go by their RTL names, which synthesis keeps. A name at a module
boundary is followed through the RTL's port connections, so a pipe register named
after a mixer input counts as the partition's own. A logic cell goes to the unit
whose register D pins, clock-gate enables and SRAM data, address and enable pins it
reaches through logic. Cells that reach only clock pins are the clock tree, and
cells that reach only reset, scan and test pins are their own row. Repair and hold
buffers follow the same rule. Tie cells, antenna diodes, fill, decap, SRAMs and
partitions are left out and listed apart. At the final stage 34 of the partition's
28,364 counted cells (0.1%) reach more than one unit and none is unattributed. In
the top 532 of 33,089 (1.6%) are shared and none is unattributed. At synthesis the
shared cells are mostly flag and field decoding that shot_sequencer, sample_broadcast,
reg_block and sweep_plan read together, and the back end adds 254 wire repair
buffers to them, which were not traced.

The estimate counts declared registers, full adders (one per adder bit, w1 x w2 / 2
for a Booth multiplier) and simple gates (one per select, compare or shift bit),
with a full adder at four cells (xor2, xnor2, a21oi, o21ai). It leaves out every
buffer, the clock tree and the scan and reset fanout. It comes to 14,839 cells for
the partition and 15,416 for the top's own logic.

Results
-------

.. list-table:: Partition (tone_channel), cells / standard-cell area in um2
   :header-rows: 1

   * - Unit
     - Estimate
     - Synthesis
     - Placement
     - Final
     - Final over estimate (cells)
   * - nco (with quarter_sine)
     - 814 / 14,399
     - 1,384 / 17,464
     - 1,463 / 18,037
     - 1,466 / 18,102
     - 1.80
   * - mixer (X and Y)
     - 1,872 / 32,833
     - 4,030 / 53,552
     - 4,331 / 55,825
     - 4,331 / 55,825
     - 2.31
   * - cic3
     - 2,943 / 88,915
     - 4,723 / 100,342
     - 4,890 / 101,572
     - 5,036 / 103,972
     - 1.71
   * - comp_fir
     - 5,412 / 129,073
     - 7,186 / 133,676
     - 7,673 / 137,323
     - 7,740 / 138,415
     - 1.43
   * - power_stage
     - 1,265 / 27,131
     - 2,075 / 33,372
     - 2,181 / 34,160
     - 2,187 / 34,278
     - 1.73
   * - averager
     - 922 / 21,989
     - 1,326 / 23,821
     - 2,037 / 35,482
     - 2,239 / 39,777
     - 2.43
   * - drift_meas
     - 1,365 / 27,697
     - 2,634 / 36,092
     - 2,940 / 38,785
     - 2,955 / 39,022
     - 2.16
   * - port registers, pipes, reset
     - 246 / 15,622
     - 248 / 15,749
     - 385 / 17,738
     - 497 / 19,568
     - 2.02
   * - shared by units
     -
     - 26 / 142
     - 34 / 207
     - 34 / 207
     -
   * - reset, scan and test fanout
     -
     - 1 / 18
     - 697 / 5,131
     - 916 / 8,715
     -
   * - clock tree
     -
     - 0 / 0
     - 0 / 0
     - 963 / 38,732
     -
   * - unattributed
     -
     - 4 / 29
     - 0 / 0
     - 0 / 0
     -
   * - total counted
     - 14,839 / 357,658
     - 23,637 / 414,257
     - 26,631 / 444,259
     - 28,364 / 496,614
     - 1.91

.. list-table:: Top's own logic (cotdr), cells / standard-cell area in um2
   :header-rows: 1

   * - Unit
     - Estimate
     - Synthesis
     - Placement
     - Final
     - Final over estimate (cells)
   * - adc_capture
     - 24 / 1,524
     - 24 / 1,524
     - 52 / 1,943
     - 76 / 2,335
     - 3.17
   * - dc_gain
     - 1,762 / 26,185
     - 3,156 / 38,184
     - 3,327 / 39,431
     - 3,329 / 39,447
     - 1.89
   * - adc_fifo
     - 1,056 / 40,349
     - 1,408 / 42,649
     - 1,585 / 43,938
     - 1,587 / 43,970
     - 1.50
   * - sample_broadcast
     - 213 / 13,494
     - 257 / 14,033
     - 300 / 14,844
     - 333 / 15,528
     - 1.56
   * - sweep_plan
     - 110 / 1,303
     - 34 / 383
     - 189 / 2,112
     - 190 / 2,136
     - 1.73
   * - shot_sequencer
     - 1,152 / 36,460
     - 1,329 / 36,174
     - 1,439 / 37,351
     - 1,531 / 38,961
     - 1.33
   * - drift_tracker, own logic
     - 3,445 / 77,355
     - 5,030 / 87,280
     - 6,278 / 99,621
     - 6,324 / 100,313
     - 1.84
   * - drift_tracker, cordic_stage x 7
     - 4,347 / 78,910
     - 8,993 / 111,128
     - 11,550 / 131,228
     - 11,707 / 135,146
     - 2.69
   * - drift_tracker, loop_filter
     - 854 / 22,277
     - 1,122 / 23,326
     - 1,225 / 24,362
     - 1,233 / 24,516
     - 1.44
   * - reg_block (reg_port, core_registers, adc_settings)
     - 1,574 / 51,600
     - 1,982 / 53,525
     - 2,260 / 56,533
     - 2,338 / 57,839
     - 1.49
   * - trace_readout
     - 868 / 26,879
     - 1,278 / 28,882
     - 1,457 / 31,099
     - 1,555 / 32,732
     - 1.79
   * - reset synchronizers
     - 11 / 699
     - 11 / 699
     - 12 / 706
     - 12 / 706
     - 1.09
   * - shared by units
     -
     - 179 / 1,715
     - 469 / 5,697
     - 532 / 6,479
     -
   * - reset, scan and test fanout
     -
     - 5 / 40
     - 862 / 7,076
     - 1,173 / 12,140
     -
   * - clock tree
     -
     - 0 / 0
     - 0 / 0
     - 1,169 / 44,805
     -
   * - unattributed
     -
     - 4 / 29
     - 0 / 0
     - 0 / 0
     -
   * - total counted
     - 15,416 / 377,034
     - 24,812 / 439,569
     - 31,005 / 495,941
     - 33,089 / 557,052
     - 2.15

The sign-off count of the partition, 31,628, adds to the final 28,364 the 3,233 tie
cells and 31 antenna diodes. By the specification's rule (placed, before the clock
tree, without fill, decap and tie cells) the partition is 26,631 cells, 1.57 times
17,000, and the top's own logic 31,005, 2.21 times 14,000.

Cause of the excess
-------------------

Synthesis makes the largest step, 8,798 cells in the partition and 9,396 in the
top, and it is spread over every unit that adds. Where adders dominate a unit, its
logic cells, less the estimate's gates, come to 7.4 to 9.2 cells per estimated
adder bit (cic3 7.96, cordic_stage 8.89, mixer 9.19, dc_gain 8.05, power_stage
7.37), against four for a ripple full adder. flow/synth.tcl gives every adder a
Han-Carlson carry tree and every multiplier Booth encoding, and ABC maps for delay
at the period less 2.35 ns, so each adder bit costs about twice the ripple cell
count. In the partition comp_fir, whose products are left in carry-save form, is
lowest at 6.09 and 1.43 times its estimate overall.

The drift tracker is the main excess of the top. Its three rows hold 19,264 of the
top's 33,089 final cells against an estimate of 8,646, and they carry 10,618 of the
top's 17,673 cells over the estimate. The CORDIC stages alone are 11,707 cells
against 4,347: 8,993 at synthesis (the 14 iterations of 26-, 26- and 16-bit
add-subtract at about 8.9 cells per bit) and 2,557 more at placement. The
synthesized stages have 50 nets over the Liberty fanout limit of 8, which need about
210 buffers, so most of the placement buffers there are not for fanout. Each
stage's registers spread over 0.8 to 1.3 mm of the band's east arm (x from 1,992 to
3,321 um, 10th to 90th percentile, in 4_place.odb), while the loop filter that they
feed sits at x 1,083 to 1,299 um. That points at the capacitance, slew and wire
repairs of the first repair_design, which found 416 fanout, 221 capacitance and 99
slew violations and inserted 2,890 buffers in 654 nets (build/cotdr/logs/4_place.log),
but the reason of each buffer was not traced.

In the partition the back end adds 4,727 cells: 2,994 at placement (2,451 repair
buffers, 261 port buffers) and 1,733 after it (963 clock tree, 644 more hold
buffers). The averager gains most among the units, 913 cells, of which 300 are
wire repair buffers and 125 hold buffers. 701 of the 913 lie on paths into or out
of its four SRAMs, which sit at the partition's edges. The reset, scan and test
fanout is 916 cells at the final stage (1,173 in the top).

Tie cells are 10% of the partition's sign-off count. Every flop without reset has
its own tiehi on RESET_B (2,594 in the partition, 2,420 in the top), and the SRAMs'
test, mask and delay pins take nearly all of the rest, because repair_tie_fanout
gives each load pin its own tie cell.

The script was seen to fail on bad inputs:

.. code-block:: text

   size_by_unit: missing database /tmp/size_bad/tone_channel/7_final.odb
   size_by_unit: /tmp/size_bad/tone_channel/synth_stat.txt:60: unparsed line: 7 5.08E+01   sg13g2_fa_1 extra
   size_by_unit: /tmp/size_bad/tone_channel/4_place.odb: 26631 cells and 444259.5 um2 against 26630 and 444259.5 in 4_place.rpt
   size_by_unit: missing database /tmp/size_missing/tone_channel/1_synth.v
   make: *** [mk/size.mk:13: size] Error 1

Each exited with status 1 (make with 2) and wrote no table, and the same folder
with the good files put back passed. A copy of the RTL with the CORDIC
instance renamed stopped the attribution of the top's final database on the first
register that it no longer explains (``u_stage is neither an instance nor a
generate block of drift_tracker``). That case was run through the script's
functions from Python, not from the command line.

Not checked
-----------

* No synthesis with other adder or multiplier mappings was run, so the cost per
  adder bit is inferred from the estimate's own counts and not measured.
* The estimate formulas are counted by hand from the RTL and the specification,
  and their gate terms (selects, shifts, the quarter-sine table at one gate per 16
  bits) are rough. Synthesis keeps fewer registers than the drift tracker declares
  (633 against 711), which was not looked into.
* The attribution was spot-checked on a few buffers of the CORDIC, shared and test
  rows, not cell by cell.
* The reason for each placement buffer (fanout, capacitance, slew, wire length) is
  not recorded in the databases and was not traced.
* The 10 um2 difference between the run table and the top-2 sign-off figure was not
  looked into, and the run table was not changed.
* The drift tracker RTL that is being changed in the checkout was not read, and the
  top's rows will change with its next run.
