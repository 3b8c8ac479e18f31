signoff-clean-15: the new sequencer and FIR taps, stopped at the top's global route
===================================================================================

``make signoff THREADS=8 THREADS_cotdr=7`` in a clean clone of c5d0dbc, the
first commit with the sequencer of b8a6c29 (the probe pulse counted past the
bins, ``bins_done`` counted only after the last shot's final bin sample) and
the FIR taps (-47, -161, 370, 862, 862, 370, -161, -47). It started at 02:19
UTC on 2026-12-30 and was stopped at 03:33, once the top's global route had
failed.

The partition
-------------

build_tone_channel passed in 2,099 s, and the partition's sign-off, which
ran beside the top's build, ended in SIGNOFF PASS with 30 checks passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-clean-12 (old taps)
     - signoff-clean-15
   * - synthesized cells
     - 23,639
     - 23,737
   * - setup WNS, func, slow / typ / fast (ns)
     - +0.084 / +2.284 / +2.750
     - +0.041 / +2.230 / +2.718
   * - hold WNS, func, slow / typ / fast (ns)
     - +0.156 / +0.067 / +0.016
     - +0.061 / +0.055 / +0.024
   * - power on the workload (mW)
     - 27.22
     - 27.50

The partition's global route read -0.738 ns before its routed repair
(``u_cic.integ_1[91]`` to ``integ_1[119]``), and the flow ended at +0.041 ns.

The top
-------

The top synthesized to 31,204 cells (31,100 on signoff-clean-12) and read
+0.200 ns setup after its clock tree. Its first global route stopped::

    Metal2          224010         94534           42.20%             0 /  1 / 11
    Metal3          285347        144226           50.54%             1 /  0 / 40
    Metal4          306529         55234           18.02%             0 /  1 /  3
    Metal5          347049         92954           26.81%             1 /  0 / 20
    Total          1162935        386948           33.27%             2 /  2 / 74
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflow is one track. Most lie in one column of global-route cells
across the band at x 1,008 um, from the southern partitions' edge to the
west plan SRAM, where the ADC lanes, the FIFO words and the plan words cross
to the east. The clock of the core registers' read data
(``clknet_0_u_reg_block.u_core_registers.rdata_clk``) was routed round it
along the band's southern edge, about 170 um out of its way, through cells with no
capacity, which make up the rest. The steps after build_cotdr then failed
for want of the top's GDS, and the run was stopped.

Three global routes of the clock-tree database, outside the flow, with the
congestion allowed so that they finish:

.. list-table::
   :header-rows: 1

   * - Metal2 / Metal3 adjustment
     - Extra iterations
     - Overflow
   * - 0.3 / 0.25 (the flow's)
     - 50
     - 100
   * - 0.25 / 0.2
     - 50
     - 8, all in the same column
   * - 0.25 / 0.15
     - 4
     - 0, Metal2 41%, Metal3 47%

The top now keeps 0.25 and 0.15 back (commit 8f571bf), and signoff-clean-16
is the next run. A trial with 200 extra iterations at the old adjustments was
stopped at iteration 66 and not judged.
