Frozen base: global routing with a reserve, fewer hold buffers, room for the ECO
================================================================================

The layout of record 06 routed globally only with no tracks held back. With 30% held on M2 and M3 and 15% above,
76 gcell edges of its database before global routing stayed over capacity (78 tracks, tightest area at (67.3,
152.8) um, 110% of what detailed routing can fill). The edges sat on two lines of x, at 66.7 to 73.5 um and at
115.1 um, in the middle band. The placement picture of that run showed the cells packed at the placer's density
of 0.62 into one cluster in the west half of the band, with the rest of the band nearly empty.

Cause
-----

The cells under the edges were AO32 muxes of the probe and flight compares and full adders of the hash trees, at
about 40% local density. The edges' capacity on M2 was about half that of their neighbours (12 against 25
tracks), and each lay on an M5 strap pair: the stacked vias from the rails to every strap take M2 tracks across the
strap's column, every 5.4 um. The congestion was the pin access of these dense cells where the grid had already
taken M2.

Runs
----

Each idea was judged by global routing at 30% on M2 and M3 and 10% on M4 and M5, first on the placed database and
then after the clock tree and its repairs, where the hold buffers add to the crowding.

.. list-table::
   :header-rows: 1

   * - Placement
     - Edges over, placed
     - Edges over, after the tree
     - Note
   * - density 0.62 (record 06)
     - 95 (at 15% above M3)
     - 76 (at 15% above M3)
     - one cluster in the west half of the band
   * - density 0.45
     - 0
     - 3 (M2, on strap columns)
     - cells spread over the band
   * - density 0.40
     - 0
     - 3
     - tightest area 109%
   * - density 0.45, padding of 2 sites on pin-dense cells
     - 6
     - 8
     - worse: the padded trees spread their wires
   * - density 0.45, 30% screens on the strap columns
     - 0
     - 0 (3 threads), 7 (8 threads)
     - no margin
   * - density 0.45, 20% screens 0.5 um either side of each strap pair
     - not run
     - 0
     - taken; setup at global route +86.1 ps

Padding the cells of the crowded gcells by instance and legalizing again, four rounds, left 3 or 4 edges over each
time. The screens are partial placement blockages over the strap columns during global placement only, and are
removed before legalization.

The same run also cut the hold buffers at their largest cause. The SRAMs' clock pins hung at the leaves' depth,
and their 50 ps input hold then needed padding on 1,141 of their pins at the tree stage. Their buffers now hang one
level above the leaves (``flow/clock_tree.tcl``), which gives the SRAMs their edge about one buffer earlier and
costs the relocation loop the same. Two hold misses of the first routed run were mended at their cause too: scan
inputs on the loop's nets, which the held loop nets kept from repair, get their own pad (6 of them), and the first
flop of a chain gets a pad when its hold from scan_in is within 12 ps, since sign-off read that path 6 ps below the
flow (scan_in[3], -2.1 ps at FF in the first sign-off of this layout). The routed repair's hold margin on top of
the constraints' 8 ps came down from 5 to 2 ps, because at 5 ps it inserted 1,014 buffers to raise the worst hold
from 4.2 to 5.3 ps.

Hold buffers by class
---------------------

``flow/report_hold_buffers.tcl`` counts each buffer once, by the sink that its chain of buffers reaches. The SRAM
pass pads SRAM inputs from ``flow/sram_hold.tcl``; the repairs are those of the tree, global route and routed
stages.

.. list-table::
   :header-rows: 1

   * - Class
     - Record 06
     - Frozen base
     - Why it needs them
   * - SRAM inputs (address, write data, enables)
     - 3,436
     - 1,100
     - the SRAM's 50 ps hold against flops launched at nearly the same edge
   * - Scan inputs (SI, in shift mode)
     - 807
     - 952
     - chains stitched by place cross leaves of the tree; QN to SI is one short wire
   * - Functional register inputs
     - 162
     - 68
     - short paths between leaves with skew
   * - Gates ahead of a register or SRAM (address muxes and such)
     - 314
     - 412
     - padding placed ahead of the address muxes, off the relocation loop
   * - Total
     - 4,737
     - 2,532
     -

The scan class grew because the spread placement puts chain neighbours on more leaves. It rests on the chain order,
which is stitched after global placement and before the tree, and was left as it is.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 06 (e234de9)
     - Frozen base
   * - Global route edges over, at the reserve above
     - 76
     - 0
   * - Global route wire length, tightest area
     - 611,846 um (no reserve), 114%
     - 683,336 um, 107%
   * - Setup at global route, routed (flow)
     - +45.0, +110.9 ps
     - +86.1, +96.7 ps
   * - Relocation loop slack, routed (flow)
     - +132.1 ps
     - +116.2 ps
   * - Hold, routed (flow)
     - +8.8 ps
     - +4.2 ps
   * - Detailed route wire length, router violations
     - 536,961 um, 0
     - 602,690 um, 0
   * - Cells, routed
     - 32,143
     - 30,455
   * - Setup, hold at sign-off
     - +130.0, +8.4 ps
     - +105.3, +2.5 ps
   * - Static drop, VDD
     - 1.90%
     - 1.90%
   * - Power on the workload, idle share
     - 112.9 mW, 13.1%
     - 113.0 mW, 13.2%
   * - Clock skew, latency (SS)
     - 28.9 ps, 183 ps
     - 29.9 ps, 196 ps

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_CORES=8`` ran at commit 7667b1b. Its layout stages were all up to date: they had
been built from an empty folder at commit a362e50, whose stage inputs are the same, and a second build from an
empty folder at 7667b1b gave the same final DEF, netlist, chain list, SPEF and Liberty. The sign-off command ran
with ``--release``, after a run of its own with ``--record`` had renewed runs/signoff.csv for this layout. Its
verdict and the own checks that followed, which ran once commit f2d175c had moved the outline check's floorplan
step into the layout tool (no other file that the checks read changed):

::

    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS horcajo_em: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CHECK xcheck PASS rtl 0 unknown in 4385+585 cycles, netlist 0 unknown in 4385+585 cycles
    CHECK scan_shift PASS 8 chains of 743, 743, 744, 743, 744, 743, 744, 583 flops, 933 bits compared
    CHECK slvt_share PASS 5.7% SLVT (1745 of 30443 standard cells, LVT 2283, RVT 26415; limit 28%)
    CHECK outline PASS utilization 47.4% at pdn.def, die 175.4 x 262.4 um
    CHECK idle_power PASS idle 1.22 mW over full load 9.21 mW = 13.2% (standard cells, typical corner, ...)

The worst hold, +2.5 ps, is in shift mode at FF; in functional mode it is +4.4 ps at FF. The setup slack fell
from +130.0 to +105.3 ps, since the SRAMs now see their edge one buffer early and the wider placement lengthened
the wires (602,693 um against 536,961 um).

``placement.png`` beside this record shows the detailed placement of the frozen base, with the screened strap
columns as light stripes through the cells. Not judged at global route: the effect of the wider placement on the
idle power, which the own check measured at sign-off.
