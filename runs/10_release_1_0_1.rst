Release 1.0.1: the bench's new cases and the handshake rules
=============================================================

Release 1.0.1 changes the testbench, adds an own check and leaves both layouts as they were. ``make signoff`` ran
from an empty build folder at commit 5366ac8 in a fresh clone, with the same RTL, constraints and flow scripts as
release 1.0, and took 87 minutes on 6 layout and 8 sign-off threads.

::

    revision base: SIGNOFF PASS horcajo_em, own checks pass
    revision eco: SIGNOFF PASS horcajo_em-eco, own checks pass
    CHECK handshake_rules PASS 12 of 12 runs pass with the rules

Both sign-off runs used ``--release``. The layout figures (setup +105.3 ps, hold +2.5 ps in the base and +2.8 ps
in the eco revision, static drop 1.90%, 124 cells changed by the ECO) are those of records 07 and 08.

What changed in the function checks
-----------------------------------

The windows run reads ways 6 and 7 while a flush sweeps the table, which the interface now fixes as a read that
does not wait for the engine. That catches the read-range mutant. The mgmt_reset run has two more sections, a
SW_GO in the first cycle after a management reset and 24 flushes that end around a management reset, which reach
the last unreached line and branch of request_sender. The chains run ends with a three-move chain into a bucket with
two free slots.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (records 07, 08)
     - Base
     - Eco
   * - Mutants caught, all modules
     - 27 of 30
     - 28 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 17 of 20
     - 17 of 20
   * - Lines, branches reached
     - 99.6%, 99.5%
     - 100%, 100%
     - 100%, 100%
   * - Bench runs on the RTL, wall time
     - 8.7 s (base)
     - 8.9 s
     - 8.9 s
   * - Handshake rules, runs passing
     -
     - 12 of 12
     - 12 of 12

The base's mutants check gave these items and notes, shortened:

::

    PASS  mutants      2 of 2 items passed, 2034 s
    all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)
    note: survivor 5 (all): rtl/request_receiver.sv:60: u_requests.u_flush.request stuck at 1 in 'request & !withdrawn_q'
    note: survivor 8 (all): rtl/request_sender.sv:33: u_ring.u_software.ack_stale_q stuck at 0 in 'ack | ack_stale_q'
    note: survivor 93 (control): rtl/update_engine.sv:255: 'phase == STEP' stuck at 1, in the logic of u_engine.step_end
    note: survivor 105 (control): rtl/request_sender.sv:49: '!core_reset_seen' stuck at 0
    note: survivor 108 (control): rtl/request_receiver.sv:24: 'confirm_count_q == 2'd2' inverted

What failed or stayed open
--------------------------

The four handshake survivors (5, 8, 105 and 108) break rules of the request handshake that the specification now
states, and the own check handshake_rules fails on each of them applied as a fault. The sign-off mutants check
cannot count them as caught. A first attempt listed the rules file among the bench files in design.json, and the
sign-off design check then failed on its two bind statements (bench/inside). The mutants check would not have seen
the rules either, since it simulates a flattened copy in which no request_sender or request_receiver is left. The
rules file therefore stays outside the sign-off bench, and the own check stands in for these four.

The step-end mutant (93) changes nothing from reset on, by the reasoning in the verification document, but
``make mutant-proof`` gave no answer in either revision (exit 2 after about 2,400 s of search). It stays a
survivor without a proof.

The gatesim check ran the bench without the rules, as every sign-off run does. The rules were run on the
synthesized netlist once, by hand in Verilator, where their binds found no target and the twelve runs passed.
