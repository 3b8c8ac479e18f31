Rebuilds by content
===================

Before this change a fresh checkout gave every source a new date, so make
wanted to rebuild both levels from synthesis even where build/ held current
results, and an edit to a settings file reran stages whose inputs had not
changed in content. Stages now depend on stamps of their inputs' SHA-256
(scripts/stamp_inputs.sh, called while make reads the Makefile), which are
rewritten only when a hash changes.

The mechanism was shown on the partition in a fresh clone with an empty
build folder, at the commit before 1821002 with the Makefile change applied.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - What make did
   * - build
     - ``make tone_channel_synth``
     - ran Yosys, 23,643 cells
   * - touch
     - ``touch rtl/tone/*.sv flow/synth.tcl``, then ``make -q tone_channel_synth``
       and ``make tone_channel_synth``
     - exit 0, then "Nothing to be done"; the old Makefile's ``make -q``
       exited 1
   * - one-line edit
     - a comment line appended to flow/synth.tcl, then ``make tone_channel_synth``
     - ran Yosys again (23,643 cells), and ``make -q`` exited 0 afterwards
   * - touch, next stage
     - ``touch flow/tone_channel/floorplan.tcl``, ``make -n tone_channel_floorplan``
     - "Nothing to be done"; the old Makefile printed the floorplan command
   * - edit, next stage
     - a comment line appended to flow/tone_channel/floorplan.tcl,
       ``make -n tone_channel_floorplan``
     - printed the floorplan command
   * - empty build
     - ``make -n`` for the final, views, phys, scan, four-state and picture
       targets
     - the same commands as the old Makefile, line for line

Stages deeper than the floorplan were judged with ``make -n`` on placeholder
files only. Not covered: make variables (``PERIOD_PS``, ``THREADS``,
``TONE_VIEWS_FROM``), tool versions and recipe edits in the Makefile itself.
flow/report.tcl is read by the global-route and final stages but listed as a
prerequisite of neither, as before, so an edit to it reruns nothing. The
top's final stage reads the partition's GDS only through the partition views'
dependency. Note that GNU make 4.4.1's ``make -n`` leaves out the stages that
depend on a grouped target (``&:``), such as the views and the top, while a
real run rebuilds them.
