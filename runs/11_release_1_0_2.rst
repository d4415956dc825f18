Release 1.0.2: request timing at the ports and proofs of the last two survivors
================================================================================

Release 1.0.2 changes the testbench, the interface document, the proofs outside CI and the documents, and leaves
both layouts as they were. ``make signoff THREADS=6 SIGNOFF_CORES=8`` ran from an empty build folder at commit
c7c832a in a fresh clone, with the same RTL, constraints and flow scripts as release 1.0, and took 61 minutes.

::

    revision base: SIGNOFF PASS horcajo_em, own checks pass
    revision eco: SIGNOFF PASS horcajo_em-eco, own checks pass
    CHECK handshake_rules PASS 12 of 12 runs pass with the rules

Both sign-off runs used ``--release``, and the record check passed (21 of 21 items in the base, 22 of 22 in the eco
revision), so no recorded figure moved. The layout figures (setup +105.3 ps, hold +2.5 ps in the base and +2.8 ps
in the eco revision, static drop 1.90%, 124 cells changed by the ECO, 4,842 and 4,854 um2 of standard cells) are
those of records 07 and 08.

What changed in the function checks
-----------------------------------

The interface now states at which clk edge the core acts on SNAPSHOT, SW_GO and READ_GO, counted from the
mgmt_clk edge that takes the write, and the bench checks those edges at the ports (windows: snapshot_point,
software_entry_point, read_point; mgmt_reset: software_go_after_mgmt_reset). That catches the snapshot (105),
read-confirm (108) and stale-acknowledge (8) mutants, which moved those edges without breaking an outcome.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (record 10)
     - Base
     - Eco
   * - Mutants caught, all modules
     - 28 of 30
     - 29 of 30
     - 29 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 19 of 20
     - 19 of 20
   * - Lines, branches reached
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Bench runs passing
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - Mutants check, wall time
     - 2,034 s (base)
     - 1,300 s
     - 1,521 s

The base's mutants check gave these items and notes, shortened:

::

    PASS  mutants      2 of 2 items passed, 1300 s
    all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (3 others proved equivalent)
    note: survivor 5 (all): rtl/request_receiver.sv:60: u_requests.u_flush.request stuck at 1 in 'request & !withdrawn_q'
    note: survivor 93 (control): rtl/update_engine.sv:255: 'phase == STEP' stuck at 1, in the logic of u_engine.step_end

Mutant 8 was caught by test=mgmt_reset, 105 and 108 by test=windows, in both revisions. The ECO's own mutant, bit 1
of the victim pointer's increment inverted, was caught by test=chains,then=victim as before.

Proofs of the two survivors
---------------------------

Neither survivor changes a port. The equivalence checker gave no answer on either (``make mutant-proof``), so open
tools stand in, outside CI. The proofs were run again at c7c832a, on one thread each, beside the sign-off run:

.. list-table::
   :header-rows: 1

   * - Command
     - Outcome
     - Wall time
   * - ``make mutant-proof-open`` (step-end mutant, base)
     - PROOF step_end_mutant.patch EQUIVALENT, 5,791 of 5,791 register pairs merged, ADVANCE with an entry in
       flight reached at step 309
     - 74 s
   * - ``make mutant-proof-open REVISION=eco`` after ``make eco-source``
     - EQUIVALENT, 5,801 of 5,801 pairs merged
     - 73 s
   * - ``make handshake-proof`` (flush acknowledge mutant)
     - PASS (abc pdr), exit 0
     - 15 s
   * - ``make handshake-proof-fault``
     - a trace on each of the four bad inputs (clk_free, stale_ack_ignored, withdrawn_ignored, core_ack)
     - 8 to 37 s each

What stayed open
----------------

The sign-off mutants check still lists 5 and 93 as survivors: it cannot count a proof made outside it. The flush
proof covers the flush handshake subsystem, and that nothing outside it differs rests on the RTL's connections,
read by hand. A not-equivalent patch that differs only during a chain (``step_end_grant_mutant.patch``) ended
undecided in the open-tool proof, so a deep difference may end undecided there rather than as a trace. The bench
runs in zero-delay simulation, in which each synchronizer resolves at the same edge, so the later edge of each pair
that the interface allows was never seen.
