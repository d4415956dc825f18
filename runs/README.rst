Runs
====

``runs.csv`` has one row for each run that decided something, and each row names its record in this folder. The
sign-off command's figures of the last recorded run of each revision are in ``signoff.csv``, which its record
check compares.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - run, commit, ways
     - Number of the record, the commit that was built, and the number of ways
   * - stage
     - The last stage that the run reached: synthesis, detail_place, signoff (a whole sign-off run on the routed
       layout) or own_checks
   * - setup_wns_ps, setup_tns_ps, hold_wns_ps
     - Worst setup slack, total negative setup slack and worst hold slack at the stage reached. Rows at signoff
       take the sign-off command's figures over both modes, on extracted parasitics.
   * - overflow
     - Global placement overflow for a placed run, and global route edges over capacity for a routed one
   * - drc
     - DRC markers of the sign-off command's DRC check
   * - cell_area_um2
     - Area of the standard cells, without the SRAMs, in square micrometres
   * - cells
     - Cells of the netlist, the SRAMs included, without fill and taps

Run 16, a change in metal only, routes the changed nets incrementally and has no overflow figure.
cell_area_um2 is the sign-off command's cell_area_um2 for the rows at signoff, as ``signoff.csv`` held it at the
run's commit. Run 01 gives the synthesis report's area less the ten SRAMs at their Liberty area (1,375.9 um2
each), and run 02 the utilization after detailed placement (49.4% of a 157.2 x 236.5 um core) less the ten SRAMs
at their abstract's size (16.72 x 84.0 um each).
