Release 1.0
===========

Release 1.0 of horcajo-em delivers two revisions of the block ``horcajo_em``. ``make signoff`` built both and the sign-off command, run with ``--release``, signed off the base at commit 7667b1b and the eco revision at commit 48d591d. Later commits change documents and records, and add a pin check to the ECO script that leaves the eco revision's layout the same (runs/ record 08).

.. list-table::
   :header-rows: 1

   * - Revision
     - Victim choice
     - Built from
     - Verdict
   * - base
     - one two-bit counter that advances in every cycle
     - ``rtl/`` and the flow scripts, at the netlist freeze
     - SIGNOFF PASS (--release) at 7667b1b, own checks pass (runs/ record 07)
   * - eco
     - a two-bit pointer per way, skipping the slot index that the previous step filled
     - the patches in ``eco/`` on a copy of the sources, and ``flow/eco.tcl`` on the base's routed database
     - SIGNOFF PASS (--release) at 48d591d, own checks pass (runs/ record 08)

Each revision is handed over as the views of ``doc/integration.rst`` (GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF, and constraints by mode), with the pin order file ``flow/horcajo_em.pins``, which both share, and for the eco revision the ECO script and its patch generator (``flow/eco.tcl``, ``flow/eco_diff.py``). The eco revision waits on the customer's high-fill qualification. The evidence for it is in ``doc/verification.rst`` (section "High fill") and ``doc/models.rst``: the fill at the first drop is 92.19% (base) and 91.73% (eco) in one bench run each, and 92.25% and 92.13% on average over 200 seeds of the reference model.

What the release does not settle:

- Six mutants survive in both revisions. Each is listed with its reason in ``doc/verification.rst``, and none has a better test.
- The idle-power ratio rests on the typical-only SRAM model and is an estimate.
- The GDS holds abstracts of the SRAMs, so the block's DRC and LVS rest on them (``doc/integration.rst``).
- The timing views leave out the resets' exceptions, which the chip must constrain at its own level (``doc/integration.rst``).
- The sign-off DRC deck samples the die's windows.
- Hold at the fast corner has 2.5 ps of slack in the base and 2.8 ps in the eco revision, after the routed repair's margin was cut from 5 to 2 ps (runs/ record 07).
