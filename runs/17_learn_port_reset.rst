Release 1.6: the learn port's ready register at a core reset, every revision laid out again
===========================================================================================

learn_ready comes straight from the register ready_q of the learn queue, which the core reset cleared. The reset
synchronizer raises core_reset after its fourth flip-flop takes the low level, that is after the second clk edge
after rst_n falls, so the third edge, at which the core reset first clears the queue, sampled the ready value
loaded at the second. A learn offered there was transferred and lost. The synchronizer of the core now gives the
reset from its third flip-flop as well, behind its own scan bypass cell, and ready_q is cleared by that output or
by core_reset. learn_ready is then 0 from the third edge on and still rises in the second cycle after the core
leaves reset. No other port takes a transfer through a register loaded before the reset: keys and ring frames
are decoded from the inputs into registers that the reset clears at the third edge.

The change is in RTL that every revision shares, so each revision was built again by make from its scripts: the
base, lp, fast and wide layouts from synthesis, the eco and lp_eco revisions by the ECO script on the new base and
lp databases, and the wide_eco revision by the metal-only change on the new wide database.

Test
----

``tb/learn_reset_tb.sv`` offers a learn in every cycle across 48 core resets at phases spread over the clk period
and samples learn_ready at each clk edge from the third after rst_n falls (``doc/verification.rst``). The own check
learn_reset runs it on the RTL and on the routed netlist:

::

    CHECK learn_reset FAIL rtl 48 failures in 48 resets, learn_ready 1 at edge 2 in 48 (first: FAIL 97.631 ns trial 1 edge 3: learn_ready 1, expected 0)
    CHECK learn_reset PASS rtl 0 failures in 48 resets, learn_ready 1 at edge 2 in 48, netlist 0 failures in 48 resets, learn_ready 1 at edge 2 in 48

The first line is ``make learn-reset-fault`` on the RTL before the change, the second the base revision's own
check at b2a228b. The check passed on the RTL and the routed netlist of all seven revisions.

Layout
------

Each revision's layout took one to two minutes at four to eight threads. Two stages stopped on the new netlists:

- Global route of the lp and fast revisions left one to three gcell edges over the capacity that the 30% reserve
  on M2 and M3 leaves, with free tracks, at x = 49 to 54 um and y = 107 to 123 um, in the channel between way 0's
  and way 5's bank columns in the middle band. The flow now pads the cells within a gcell of such an edge by one
  site on each side, legalizes them and routes again, for at most three rounds (``flow/global_route.tcl``). lp
  needed one round with 53 cells padded, fast three with 14, 13 and 24. The base and wide layouts have no such
  edge, and the wide layout came out byte-equal before and after the change of the script.
- The wide_eco change missed setup by 1,430 ps through its nets. The patch's outputs are named after the routed
  net with the prefix eco_ (eco__19457_), and the spare mapping's own nets took the same prefix, so the mapped net
  _19457_ joined the patch output eco__19457_: two spare outputs on one net, which the timer opened as a loop.
  The mapping's nets are now named eco_map_, and two nets of the patch that would share a name stop the
  assignment. On a copy of the mapped patch with one net renamed to ``\_19457.``, the assignment stopped with
  ``nets _19457. and _19457_ of the patch would both be named eco_map__19457_``; on the real one it passed. The
  change then met setup by +34.1 ps through its nets by the flow's extraction, kept from the sixth of six passes.

The ECO of the eco revision added 130 cells and removed 30 with none moved, that of lp_eco added 117 and removed 29,
and the routed repair resized seven in their places. The frozen tables name the removed cells of the new
databases. A first sign-off of lp_eco failed its frozen check because the table also named the seven resized
cells, which the check counts as unchanged; they were taken out (013aeac).

Sign-off
--------

Each revision's whole sign-off run with ``--record``, one at a time, ``make signoff-revision`` with THREADS=8 and
SIGNOFF_CORES=12, at b2a228b (lp_eco at 013aeac), followed by the own checks. Figures against the last release's
runs (records 11 to 16):

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Setup at SS, ps
     - Hold, ps
     - Cell area, um2
     - Full load and idle, mW
     - Hold buffers
   * - base
     - PASS
     - +105.3 to +96.7
     - +2.5 to +5.4
     - 4,842 to 4,779
     - 9.21 and 1.22 to 9.07 and 1.11
     - 2,532 to 1,895
   * - eco
     - PASS
     - +105.3 to +62.8
     - +2.8 to +5.3
     - 4,854 to 4,791
     - 9.23 and 1.23 to 9.08 and 1.12
     - 2,531 to 1,895
   * - lp
     - PASS
     - +29.8 to +27.9
     - +3.8 to +4.9
     - 4,597 to 4,565
     - 8.97 and 0.94 to 8.85 and 0.99
     - 459 to 385
   * - lp_eco
     - PASS
     - +29.2 to +27.6
     - +3.9 to +5.4
     - 4,609 to 4,576
     - 8.98 and 0.95 to 8.86 and 1.00
     - 459 to 385
   * - fast
     - PASS
     - +30.9 to +28.6 (at 914.2 ps)
     - +6.0 to +4.8
     - 4,698 to 4,765
     - 10.59 and 1.24 to 10.78 and 1.25
     - 1,064 to 800
   * - wide
     - PASS
     - +131.4 to +114.0
     - +0.6 to +2.0
     - 4,929 to 4,851
     - 9.04 and 1.14 to 8.99 and 1.18
     - 1,993 to 1,376
   * - wide_eco
     - OPEN (equiv)
     - +90.4 to +57.3
     - +0.5 to +1.2
     - 4,929 to 4,851
     - 9.03 and 1.13 to 8.98 and 1.18
     - 1,993 to 1,376

The eco revision's worst path is now the ECO's own, from u_engine.phase[0] to the slot select of way 3 (+62.8 ps
at sign-off, +36.7 ps by the flow). In wide_eco it runs from u_requests.select_copy_q[12] to victim_slot[0]
(+57.3 ps). The wide revisions' hold is thinnest at the learn key inputs (learn_key[33] to the queue's input
register, +2.0 and +1.2 ps at FF). Every revision keeps 937.2 Mpps (1,094.1 at the fast clock), 29 of 30 and 19
of 20 mutants caught with the two known survivors, 100% of lines and branches (99.5% of branches for fast), no DRC
marker and no router violation, and a static drop of 1.90% (fast 2.22%, wide 1.89%).

wide_eco's sign-off equivalence left the same 60 value_bucket and value_quotient registers undecided after 767 s,
and the own check layout_equivalence passed. Its change used 196 spares, routed 286 nets again and ripped up 8
others (+11,728 um of wire), with no cell added, removed, moved or resized, and the mask list found M1 to M7 and
V1 to V6 changed only.

What failed or went unchecked
-----------------------------

- The fast grade's full-load power is 10.78 mW against its bar of 10.75 mW (10.59 mW in record 14). The power by
  class (``make power-breakdown``) puts the growth in the repair buffers, 4,313 against 4,040, which draw 2.44 mW
  against 2.12 mW; the clock tree (1.94 mW), registers (2.90 mW) and transform and hash trees (2.60 mW) draw as
  much as before or less. No measure was tried, and the item is listed in ``tb/pending``.
- The lp revision's full-load power, 8.85 mW against 8.75 mW, stays open and listed.
- A first round of sign-off runs asked for ``--release`` and ``--record`` together, which the sign-off command
  refuses. The runs above were made with ``--record`` alone.
- While the layouts were built by hand, two make calls for an ECO revision without BASE_BUILD rebuilt the base's
  build folder as the wide layout and lp_eco on the base's database. Both were found from the figures and made
  again from their own starting databases before any sign-off run.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_CORES=10`` from an empty build folder at ce0176e, in a fresh clone beside the
project's folder, took 113 minutes:

::

    revision base: SIGNOFF PASS horcajo_em, own checks pass
    revision eco: SIGNOFF PASS horcajo_em-eco, own checks pass
    revision lp: SIGNOFF PASS horcajo_em-lp, own checks pass, with open items listed in tb/pending
    revision lp_eco: SIGNOFF PASS horcajo_em-lp-eco, own checks pass
    revision fast: SIGNOFF PASS horcajo_em_fast, own checks pass, with open items listed in tb/pending
    revision wide: SIGNOFF PASS horcajo_em_wide, own checks pass
    revision wide_eco: SIGNOFF OPEN horcajo_em_wide-eco (not signed off), own checks pass

Every revision passed the lock comparison and its record check, and the six were run with ``--release``. The
final DEF, netlist and SPEF of all seven are byte-equal to those of the runs above, and the own checks printed the
same lines. wide_eco's equivalence stayed open on the same 60 registers after 1,065 s. A dry run of ``.ci/run`` on
a fresh clone of ce0176e with an empty HOME and THREADS=4, beside the release run, passed 13 of 13 steps in 759 s.
