Releases
========

Release 1.7.1
-------------

Release 1.7.1 adds a test for the value that a core reset leaves in the last dropped entry. A copy of the RTL whose core reset sets that entry to all ones, in place of zeros, passed every bench run of the locked bench, because that bench reads the drop registers only after a drop. The interface document now states that a core reset clears drop_seen and the last dropped entry with the counters, so a snapshot before the next drop reads 0 in DROPS, STATUS.drop_seen, DROP_SLOT_LO, DROP_SLOT_HI and DROP_PLACE, and that a management reset leaves them in the core. ``tb/snapshot_reset_tb.sv``, a bench of its own beside the locked one, checks every bit of these fields after power-up and after seven core resets, three of them during a chain, and checks that four management resets keep a drop. The own check snapshot_reset runs it on each revision's RTL and routed netlist, CI runs it on the RTL of the base, eco, wide and wide_eco sources, and ``make snapshot-reset-fault`` shows it failing on that copy (verification notes, Counters and the last dropped entry across resets). No RTL, constraint, flow script or layout changed.

``make signoff THREADS=8 SIGNOFF_CORES=10`` from an empty build folder at commit 4795a14, in a fresh clone beside the project's folder, built the seven revisions in 233 minutes, with a CI dry run beside it for the first 27, and gave SIGNOFF PASS (--release) for the base, the eco, the lp, the lp_eco, the fast and the wide revision. Each passed the lock comparison and its record check (21 or 22 items), and every own check passes, snapshot_reset among them on each revision's RTL and routed netlist with no failing read, but the lp revision's full-load power, which stays open and listed in ``tb/pending``. The wide_eco revision is delivered but not signed off: run without ``--release``, it gave SIGNOFF OPEN with 29 checks passing, the lock and the record check among them, and the listed sign-off equivalence open after 1,265 s on the same 60 registers. Every own check of wide_eco passes. The seven revisions' final DEF, netlist and SPEF are byte-equal to those that make built at 98c62fd, release 1.7's layout, on the same machine. The revisions are signed off at 4795a14, which holds the release's commits 86a40e5, 84f809c and 4795a14; the later commits change documents only. A CI dry run of ``.ci/run`` at 4795a14 with an empty HOME and THREADS=4, beside the release run, passed 14 of 14 steps in 1,617 s, snapshot_reset among them in 8 s.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - The core reset's clear of drop_seen and the last dropped entry, and the management reset's keeping of them, stated
     - the interface document (Resets), the specification (Management ring and registers)
   * - A third bench of horcajo_em for the snapshot's fields across core and management resets; the own check snapshot_reset on each revision's RTL and routed netlist; a planted fault with the last dropped entry reset to ones; its CI step
     - ``tb/snapshot_reset_tb.sv``, ``scripts/snapshot_reset.py``, ``tests/cases/drop_entry_reset_ones.patch``, the Makefile, ``scripts/ci.sh``, the verification notes, ``tools/README.rst``

What the release does not settle:

- The snapshot_reset bench is not among the sign-off command's bench files, so that command's mutants check neither runs it nor draws this fault. It drives no key, rebuilds no dropped key from the way matrices, and has no request open when a reset falls. That three of its core resets fall during a chain rests on a timing measured once on the base RTL.
- The items that release 1.7 leaves open are unchanged.

Release 1.7
-----------

Release 1.7 brings the fast grade's full-load power back under its bar with the learn port's mend in place. The fast layout made again for the mend in release 1.6 drew 10.78 mW against the bar of 10.75 mW, where release 1.5's drew 10.59 mW: synthesis of the mended RTL mapped the transform and hash trees otherwise, and the full setup repairs after the tree and on global routes then sized thousands of cells on paths that met, most of them to faster flavours, and removed none of the buffers that placement kept (runs/ record 18). The fast grade now repairs setup on the failing paths alone, a few cells at a time, after the tree, and on global routes only if an end misses the margin, as the lp revision does there. Its layout draws 10.69 mW at full load and 1.24 mW idle, with setup +29.4 ps at SS and hold +6.1 ps at FF at sign-off. The base, eco, lp, lp_eco, wide and wide_eco revisions take the same settings as before, and their layouts are those of release 1.6.

``make signoff THREADS=8 SIGNOFF_CORES=10`` from an empty build folder at commit ad2359b, in a fresh clone beside the project's folder, built the seven revisions in 135 minutes and gave SIGNOFF PASS (--release) for the base, the eco, the lp, the lp_eco, the fast and the wide revision. Each passed the lock comparison and its record check, and every own check passes but the lp revision's full-load power, which stays open and listed in ``tb/pending``; the fast grade's idle_power check, which failed at 8c08aca, passes. The wide_eco revision is delivered but not signed off: run without ``--release``, it gave SIGNOFF OPEN with 29 checks passing, the lock and the record check among them, and the listed sign-off equivalence open after 750 s on the same 60 registers. Every own check of wide_eco passes, layout_equivalence among them. The fast layout's final DEF, netlist and SPEF are byte-equal to those of its run with ``--record`` at 015f2b6, and the other six revisions' to those of a rebuild of 8c08aca by make from an empty build folder on the same machine. The revisions are signed off at ad2359b, which holds the release's commits 015f2b6 and ad2359b; the later commits change documents and records only.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - The fast grade's setup repairs after the tree and on global routes take the failing paths alone
     - ``flow/settings.tcl``, ``flow/tree_repair.tcl``, ``flow/global_route.tcl``, the specification (Fast grade)
   * - The fast grade's figures recorded again, its full-load row taken out of the pending list, its layout picture made again
     - ``runs/signoff.csv``, ``tb/pending``, ``runs/fast_layout.png``, runs/ record 18

What the release does not settle:

- The fast grade's full load is 0.06 mW under its bar. Its repair buffers, most of them kept by timing-driven placement, still draw 0.30 mW more than in release 1.5's layout; a trial that kept none of placement's buffers did not route.
- The items that release 1.6 leaves open are otherwise unchanged: the lp revision's full-load power, the wide_eco revision's sign-off equivalence, the eco and wide_eco changes' setup (+62.8 and +57.3 ps), the wide revisions' hold at the learn key inputs, and the learn_reset bench outside the sign-off command's bench files.

Release 1.6.1
-------------

Release 1.6.1 corrects the interface document where it was false for the RTL or left a testbench to guess, and changes no RTL, script or layout, so the revisions stay as signed off in release 1.6 at ce0176e. The SNAPSHOT and READ_GO registers take their new values up to three mgmt_clk cycles before done. A core reset in the first four mgmt_clk edges after rst_n falls can still end an open request with done, with an answer taken before the reset. The key being learned is never the one dropped at four and six ways, and at five ways only when the sixteenth move displaces it from way 0. The edges from which a change of lookup_enable and learn_enable applies are given, busy falls at the edge that sets done or error, and only a go taken at the first mgmt_clk edge after a management reset is raised a cycle later. The table of edges has a FLUSH row, a software request waits for the first free entry ahead of the learn port, and learn_ready is 0 from the third clk edge after rst_n falls. The README and the verification notes give the workload's full-rate window as the 4,200 cycles that the testbench runs. No simulation was run for these corrections in this release, and no test or layout changed. The release is commit 9386af4.

Release 1.6
-----------

Release 1.6 mends the learn port at a core reset in every revision. learn_ready is 0 from the third clk edge after rst_n falls, the edge at which the core reset first clears the queue, so no learn is transferred there and lost (runs/ record 17). The core's reset synchronizer gives the reset from its third flip-flop as well, behind its own scan bypass cell, and the learn port's ready register is cleared by it or by the core reset. learn_ready still comes straight from a register and still rises in the second cycle after the core leaves reset. The mend is in RTL that all seven revisions share, so each was built again by make: the base, lp, fast and wide layouts from synthesis, the eco and lp_eco revisions by the same ECO script on the new base and lp databases, and the wide_eco revision by the same metal-only change on the new wide database. Every ECO script and patch is still used, and the layouts of release 1.5 are rebuilt by make at 49fafe5.

``make signoff THREADS=8 SIGNOFF_CORES=10`` from an empty build folder at commit ce0176e, in a fresh clone beside the project's folder, built the seven revisions in 113 minutes and gave SIGNOFF PASS (--release) for the base, the eco, the lp, the lp_eco, the fast and the wide revision. Each passed the lock comparison and its record check (21 or 22 items against the figures of its run with ``--record``), and every own check passes but the full-load power of the lp revision and of the fast grade, which are open and listed in ``tb/pending``. The wide_eco revision is delivered but not signed off: run without ``--release``, it gave SIGNOFF OPEN with 29 checks passing, the lock and the record check among them, and the listed sign-off equivalence open after 1,065 s on the same 60 registers. Every own check of wide_eco passes, layout_equivalence among them. The seven revisions' final DEF, netlist and SPEF are byte-equal to those of the runs with ``--record`` (runs/ record 17). The revisions are signed off at ce0176e, which holds the release's commits from e7ca96d to ce0176e; the later commits change documents and records only.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - The reset synchronizer's early output, from its third flip-flop behind a scan bypass cell of its own, and the learn port's ready register cleared by it or by the core reset
     - ``rtl/reset_sync.sv``, ``rtl/horcajo_em.sv``, ``rtl/learn_queue.sv``, the specification (Resets)
   * - A second bench of horcajo_em that offers a learn in every cycle across 48 core resets and samples learn_ready from the third clk edge after rst_n falls; the own check learn_reset on each revision's RTL and routed netlist; a planted fault with the mend reverted; its CI step
     - ``tb/learn_reset_tb.sv``, ``scripts/learn_reset.py``, ``tests/cases/learn_ready_late.patch``, the Makefile, ``scripts/ci.sh``, the verification notes
   * - Global routing pads and legalizes the cells at edges left over their adjusted capacity and routes again, which the lp and fast layouts needed
     - ``flow/global_route.tcl``
   * - The spare assignment names the mapping's nets apart from the patch's, and stops on a name that two nets would share
     - ``flow/spare_assign.py``
   * - The eco and lp_eco frozen tables name the cells that the ECO removes from the new databases
     - ``signoff/horcajo_em_eco.toml``, ``signoff/horcajo_em_lp_eco.toml``
   * - The figures of every revision recorded again, the fast grade's full-load power listed as open
     - ``runs/signoff.csv``, ``tb/pending``, runs/ record 17

What the release does not settle:

- The fast grade's full-load power is 10.78 mW against its bar of 10.75 mW (10.59 mW in release 1.5). The layout made again has 273 more repair buffers, which draw 0.32 mW more, and no measure was tried. It is listed in ``tb/pending``.
- The lp revision's full-load power is 8.85 mW against 8.75 mW, listed as before.
- The wide_eco revision's sign-off equivalence leaves the same 60 transform registers undecided on the new layout, and the own check layout_equivalence stands in.
- The eco revision's worst setup path is now the ECO's own, into a slot select (+62.8 ps), and the wide_eco change's worst is +57.3 ps, against +90.4 ps on the layout of release 1.5. The wide revisions' hold is thinnest at the learn key inputs (+2.0 and +1.2 ps at FF).
- The learn_reset bench is not among the sign-off command's bench files, so its gatesim, coverage and mutants checks do not run it. Its resets fall during the sweep after the previous reset with a few requests queued, and it does not check that the learns taken at the first two edges are discarded.
- The items that release 1.5 leaves open are otherwise unchanged.

Release 1.5
-----------

Release 1.5 adds the wide_eco revision, the eco revision's victim choice made on the wide revision's routed database from its spare cells in the metal and via layers only, with every cell and filler of the wide layout kept in its master, place and orientation (the specification, section "Metal-only ECO on the wide revision"; runs/ record 16). The base, eco, lp, lp_eco, fast and wide revisions stay as released. ``make signoff THREADS=8 SIGNOFF_CORES=10`` from an empty build folder at commit 49fafe5, in a fresh clone beside the project's folder, built the seven revisions in 117 minutes and gave SIGNOFF PASS (--release) for the base, the eco, the lp, the lp_eco, the fast and the wide revision, with every own check passing but the lp revision's full-load power, which stays open and listed in ``tb/pending``. Each of the six passed the lock comparison and its record check.

The wide_eco revision is delivered but not signed off. Run without ``--release``, it gave SIGNOFF OPEN: 29 checks pass, the lock and the record check among them (22 of 22 against the figures of its run with ``--record`` at 44d76ea), and the sign-off equivalence is open after 860 s, listed in ``tb/pending`` with a reason that starts with 'tool:'. The equivalence leaves the next states of the same 60 registers of the transform cones (value_bucket and value_quotient of the update engine) undecided between the wide layout's synthesis and the resynthesis of the wide_eco RTL, as at 44d76ea. Every own check of wide_eco passes, among them layout_equivalence, which proves the routed netlist equal to that synthesized netlist with the team's equivalence checker and stands in for the open item, and the mask list, which finds M1 to M7 and V1 to V6 changed and every layer below M1 and M8, V8 and M9 the wide revision's.

The six released revisions' final DEF, netlist, chain list, SPEF, LEF, netlist view, three timing views and written constraints are byte-equal to those of a rebuild by make at 63f5d8a, release 1.4's commit, from an empty build folder on the same machine, and no layer of their GDS differs (``scripts/mask_list.py``; the files differ in the GDS header's date). The six revisions are signed off at 49fafe5, which holds the release's commits, the 22 from 23a3886 to 49fafe5. The later commit 435e397 adds ``make eco-bench-on-wide``, outside ``make signoff`` and CI, whose eco bench runs fail on the wide revision's netlists and pass on the wide_eco revision's, and the commits after it change documents and records only.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - The wide_eco sources: a copy of the RTL, bench and design file with the wide patch and the patches of ``eco/`` applied (``make wide-eco-source``), synthesized with the 256 x 256 SRAM
     - the Makefile (``REVISION=wide_eco``), ``tools/synth.tcl``, ``tools/equivalence.tcl``
   * - The wide top configuration takes its variant's design and frozen table from a file of its own: wide by default, with its name and figures unchanged, and wide_eco frozen against the wide revision's routed database (ports, pins, pin order, outline, clock tree and base layers, M8, V8 and M9), with no cell added, removed, moved or resized as a goal
     - ``signoff/horcajo_em_wide.toml``, ``signoff/horcajo_em_wide_wide.toml``, ``signoff/horcajo_em_wide_wide_eco.toml``
   * - The patch from the routed wide netlist, mapped onto the LVT spare functions that the layout holds, with barred functions, timed against the taps' arrivals on the wide layout; the mapped patch proved equal to the synthesized patch, with its repeaters
     - ``tools/spare_map.tcl``, ``flow/report_tap_times.tcl``, ``tools/tools.mk``
   * - The assignment of each mapped cell, tap buffer and repeater to a placed spare, by group and then by place over six timed passes, with a charge for wire beyond a driver's reach
     - ``flow/spare_assign.py``, ``flow/spare_passes.sh``
   * - The metal-only change on the routed wide database: used spares cut from their ties and wired, the slot selects and victim_slot rewired, the old counter's inputs tied, and only the touched nets routed again, with every cell and filler kept and no fill step; the synthesized netlist named after the spare pointers; the paths through the changed nets
     - ``flow/spare_eco.tcl``, ``flow/synth_names.py``, ``flow/report_spare_paths.tcl``, ``flow/finish.tcl``, ``flow/settings.tcl``, ``flow/gds.py``
   * - Own checks of the metal-only change, each with planted faults: spares against the change list, route_changes, layout_equivalence, grid_frozen against the wide layout, the mask list among the views, and idle_power with the counter freed; the spare picture
     - ``scripts/spares.py``, ``scripts/spares.tcl``, ``scripts/route_changes.py``, ``scripts/layout_equivalence.py``, ``scripts/mask_list.py``, ``tools/layout_equivalence.tcl``, ``tests/cases/``, ``flow/picture_spares.tcl``
   * - CI runs the locked bench with the eco patch and the handshake rules on the wide_eco RTL
     - ``scripts/ci.sh``
   * - The plan of the metal-only change and its review (R1 to R21)
     - the specification (Metal-only ECO on the wide revision), the design review
   * - Figures of the wide_eco revision: setup +90.4 ps, relocation loop +143.3 ps, hold +0.5 ps, 937.2 Mpps, SLVT 4.9%, drop 1.89%, 9.03 mW and 1.13 mW (12.6%), no cell added, removed, moved or resized, 285 nets routed again, +9,648 um of wire, 188 spares used
     - runs/ record 16

What the release does not settle:

- The wide_eco revision's sign-off equivalence is open on 60 transform registers. It stayed undecided with the pointers named as their spares, with patience 6, with a resynthesis whose operators follow the wide's, and in this release run. The rtl check passes, with 426 compare points resting on its random runs.
- The spare plan held enough of every function in total, but not where the change needs them. The victim-choice group holds a seventh of each function while 75 of the 125 gates of the change belong there, so 71 gates borrow from other groups. Nets that reach every way's group needed 22 repeaters from free x2 spares beside the 29 tap buffers, which the plan did not count, and the timed mapping needed 12 OR2x2 where the layout holds 9, so OR2x2 is barred from the mapping. The change's worst path, +90.4 ps at sign-off, crosses between groups six times.
- Six nets outside the change were ripped up and routed again, one of them a relocation loop net (the loop kept +143.3 ps).
- The old victim counter's two flip-flops and the gates that fed the old selects stay placed with their inputs tied; in capture they drive nothing that scan can observe. The eight spare delay cells are unused.
- The wide revision's hold is thinnest at the ring inputs (+0.5 ps at FF in wide_eco).
- A first whole run at 49fafe5, from a clone outside the project's folder, gave the same seven verdicts and own checks with the lock comparison not applicable, as the sign-off command found no locked files from that folder; the release run was made again from a clone beside the project's folder, where each revision passed the lock comparison.
- The items that release 1.4 leaves open are unchanged, among them the lp revision's full-load power, listed in ``tb/pending``.

Release 1.4
-----------

Release 1.4 adds the wide revision, a derivative of the base RTL of the netlist freeze with one fakeram7_256x256 for each bank in place of the pair of 256 x 128 SRAMs, laid out at 937.5 MHz as a drop-in for the base in the chip's floorplan, with the base's victim choice and spare cells from which the victim-choice change can later be made in metal only. Its limits are the base's, with each SRAM taken as 12 mW for the drop and the base's outline as a goal. The base, eco, lp, lp_eco and fast revisions stay as released. ``make signoff THREADS=8 SIGNOFF_CORES=10`` from an empty build folder at commit 63f5d8a, in a fresh clone, with a rebuild of release 1.3 at four threads beside it for its first 100 minutes, built the six revisions in 184 minutes and gave SIGNOFF PASS (--release) for the base, the eco, the lp, the lp_eco, the fast and the wide revision, with every own check passing but the lp revision's full-load power, which stays open and listed in ``tb/pending``. The wide revision's record check passed 21 of 21 against its figures of the run with ``--record`` at ee15c24 (runs/ record 15). The five released revisions' final DEF, netlist, chain list, SPEF, LEF, netlist view, three timing views and written constraints are byte-equal to those of a rebuild by make at c4fe476 from an empty build folder on the same machine, and their GDS equal by KLayout's layout comparison; the copy of ``horcajo_em_common.sdc`` among the views differs, as its SRAM constraints now match either memory. The builds of release 1.3's own run were not kept on this machine, so the comparison is with that rebuild; the base built earlier in this release was byte-equal to release 1.3's own run in the same files. The six revisions are signed off at 63f5d8a, which holds the release's commits, the 20 from d89cd27 to 63f5d8a. The later commits change documents and records only: record 15 with the pictures of the layout and of the spare cells, the integration notes, the specification's figures and the README.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - The wide revision's RTL: a wrapper and a model for fakeram7_256x256, and a patch that gives each bank one SRAM written a whole row at a time (the held row with the new slot merged in, zeros in a sweep), applied to a copy by ``make wide-source``, with the copy's design file listing its RTL. The base's sources and SRAM instance names are unchanged.
     - ``wide/design.patch``, ``rtl/sram_256x256.sv``, ``rtl/sim/fakeram7_256x256.sv``, the Makefile (``REVISION=wide``)
   * - The wide limits and the wide revision's sign-off configuration, with its [frozen] table against the base's final DEF (ports, pins, pin order, outline, M8, V8 and M9). The SRAM entries moved from the shared include to the configurations that use them, and each names its own SRAM model. The SRAM constraints match either memory.
     - ``signoff/horcajo_em_wide.limits.toml``, ``signoff/horcajo_em_wide.toml``, ``signoff/horcajo_em.toml``, ``signoff/horcajo_em_fast.toml``, ``signoff/horcajo_em_common.toml``, ``constraints/horcajo_em_common.sdc``
   * - The wide floorplan: three SRAM columns of two ways, (0, 5), (1, 4) and (2, 3), with 23.76 um channels on the pin side and the base's rows and outline; synthesis, equivalence and the GDS merge take the revision's SRAM
     - ``flow/floorplan.tcl``, ``flow/settings.tcl``, ``flow/gds.py``, ``tools/synth.tcl``, ``tools/equivalence.tcl``
   * - 366 spare cells, sized by mapping the victim-choice patches of the eco and lp_eco builds onto the spare functions and adding at least half again, placed in seven groups after global placement, tied and held by dont_touch, with 18 scan flip-flops on ungated leaves of clk in the chains; the spare mapping with its proof, the tap report and the spare picture
     - ``flow/spares.tcl``, ``flow/tree_repair.tcl``, ``flow/scan_stitch.tcl``, ``make spare-map``, ``make spare-taps``, ``make spare-picture``
   * - The own check spares, with its planted faults; idle_power passes over an output that the netlist leaves open on a known cell; the simulations take the revision's SRAM model; CI runs the locked bench and the handshake rules on the wide RTL
     - ``scripts/spares.py``, ``scripts/spares.tcl``, ``scripts/idle_power.py``, ``tests/cases/plant_spares.tcl``, ``.ci/`` and the Makefile
   * - The plan of the wide revision and its review (W1 to W9)
     - the specification (Wide-SRAM derivative), the design review (Review of the wide-SRAM derivative)
   * - Figures of the wide revision: setup +131.4 ps, relocation loop +144.5 ps, hold +0.6 ps, 937.2 Mpps, SLVT 4.9%, drop 1.89% with the SRAMs at 12 mW, 9.04 mW and 1.14 mW (12.6%), 4,929 um2 with the spares, 1,993 hold buffers
     - runs/ record 15

What the release does not settle:

- The victim-choice change has not been tried on the wide layout's spare cells. The spare count rests on the mapped patch and the tap slack (at least +179.7 ps by the flow's extraction) on the plan; a metal-only change must still pass the [frozen] keep of the wide revision's own final DEF.
- The wide revision's hold is thinnest at the ring inputs (+0.6 ps at FF, ring_in_addr[3] in both modes).
- The copy of ``horcajo_em_common.sdc`` among each revision's views now matches either SRAM (``*/fakeram*``), so in the released revisions it differs from release 1.3's copy, while the written constraints that hold the derates are equal.
- The wide revision's power figures rest on the typical-only SRAM model, as the others' do, and its GDS holds the SRAM abstracts.
- The items that release 1.3 leaves open are unchanged, among them the lp revision's full-load power, listed in ``tb/pending``.


Release 1.3
-----------

Release 1.3 adds the fast grade, a layout of the base RTL closed at 914.2 ps (1093.75 MHz) for a chip with seven 100GbE ports on each pipe, as a drop-in for the base in the chip's floorplan, with limits of its own. The base, eco, lp and lp_eco revisions stay as released. ``make signoff THREADS=8 SIGNOFF_CORES=14`` from an empty build folder at commit c4fe476, in a fresh clone, built the five revisions in 132 minutes and gave SIGNOFF PASS (--release) for the base, the eco, the lp, the lp_eco and the fast revision, with every own check passing but the lp revision's full-load power, which stays open and listed in ``tb/pending`` (runs/ record 14). The four released revisions' final DEF, netlist, SPEF, chain list, LEF, timing views and written constraints are byte-equal to those of release 1.2's run at 73345ba, and their GDS equal by KLayout's layout comparison. The five revisions are signed off at c4fe476, which holds the release's commits, the 11 from 2f10868 to c4fe476. The later commits 9ecf887 and 5798777 add the fast revision's picture with a picture target that ``make signoff`` does not use, and a line of the tools' step table, and the commits after them change documents and records only.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - The fast revision: synthesis at high effort at 914.2 ps, placement at a density of 0.50, the lp revision's delay cells for hold, clock gates kept small and out of SLVT, chains stitched again by leaf, and the threshold swap to RVT on the routed layout, each taken by revision
     - ``flow/settings.tcl``, ``flow/global_place.tcl``, ``flow/clock_tree.tcl``, ``flow/sram_hold.tcl``, ``flow/route_eco.tcl``, ``tools/synth.tcl``, the Makefile (``REVISION=fast``)
   * - The core period as a variable of the functional constraints, 1066.7 ps unless CORE_PERIOD sets it, and in each stage's digest
     - ``constraints/horcajo_em_func.sdc``, the Makefile
   * - The fast grade's design file, with the bench's clock at 0.9142 ns in every run, and its sign-off configuration with the fast limits. The settings that every revision shares moved into an include without limits, and the other revisions' configuration includes it.
     - ``design_fast.json``, ``signoff/horcajo_em_fast.toml``, ``signoff/horcajo_em_fast.limits.toml``, ``signoff/horcajo_em_common.toml``, ``signoff/horcajo_em.toml``
   * - The own checks at the revision's clock: idle_power runs the workload with the design file's arguments, with the fast grade's 10.75 mW bar on full load. The fast grade runs grid_frozen and view_dropin against the base.
     - ``scripts/idle_power.py``, the Makefile
   * - The plan of the fast grade and its review (F1 to F10)
     - the specification (Fast grade), the design review (Review of the fast grade)
   * - The paths that the core period binds and the clock arrival at the main registers, on a final database
     - ``make grade-paths``
   * - Figures of the fast grade: setup +30.9 ps, relocation loop +33.9 ps, hold +6.0 ps, 1,094.1 Mpps, SLVT 3.6%, drop 2.22%, 10.59 mW and 1.24 mW (11.7%), 4,698 um2, 1,064 hold buffers
     - runs/ record 14

What the release does not settle:

- The fast grade has no ECO revision. Its relocation loop has +33.9 ps at sign-off, where the base's ECO cost the loop 0.1 ps.
- The threshold swap that paid for the fast grade's power brings every path it touches down to 30 ps by the flow's extraction, the loop and the counters among them. The counters' increments are still a ripple of 21 AND and OR gates, mostly SLVT.
- The fast grade's hold is thinnest on ports whose registers' leaves are about 19 ps later than the mean clock arrival that the port budgets count from (+6.0 ps on ring_in_valid and learn_key).
- At 0.9142 ns the bench reaches 99.5% of the branches: no read waits for its grant. The bench is locked.
- The items that release 1.2 leaves open are unchanged, among them the lp revision's full-load power, listed in ``tb/pending``.

Release 1.2
-----------

Release 1.2 adds the lp_eco revision, the functional ECO of the eco revision applied by the same script to the lp revision's routed database, so that the lp layout has its next stepping as the base has the eco revision. The base, eco and lp revisions stay as released. ``make signoff`` from an empty build folder at commit 73345ba built the four revisions and gave SIGNOFF PASS (--release) for the base, the eco, the lp and the lp_eco revision, with every own check passing but the lp revision's full-load power, which stays open and listed in ``tb/pending`` (runs/ record 13). The base's, the eco revision's and the lp revision's DEF, netlist, SPEF, chain list and timing views equal those of release 1.1. The four revisions are signed off at 73345ba, which holds the release's commits, the 8 commits from 226acc8 to 73345ba. The later commit 8f1251c lets the planted-fault targets run on the ECO revisions and adds the picture of the ECO's cells, outside ``make signoff``, and the commits after it change documents and records only.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - The lp_eco revision: the patched RTL synthesized at the lp revision's high effort, the ECO script on the lp revision's routed database with the lp revision's hold cells, each leaf's new flip-flops stitched after that leaf's run in the lp chains, and a report of the ECO's cells by kind
     - ``flow/eco.tcl``, ``flow/settings.tcl``, ``tools/synth.tcl``, the Makefile (``REVISION=lp_eco``)
   * - The routed repair of both ECO revisions pads hold only at ends that miss the margin, so that it leaves ends of the frozen layout that meet it as they are. The eco revision's database is unchanged by it, since no repair ran there.
     - ``tools/layout_hooks.tcl``, ``flow/eco.tcl``
   * - The lp_eco revision's sign-off configuration, with the frozen table against the lp revision's routed database and the goal cells_changed
     - ``signoff/horcajo_em_lp_eco.toml``
   * - Own checks: the frozen table's exceptions against the ECO's cell report in both ECO revisions, and the scan shift check failing when the chain list does not name every scan flip-flop of the netlist once
     - ``scripts/frozen_except.py``, ``scripts/scan_shift.py``, ``make frozen-except-fault``, ``make check-faults``
   * - The eco bench's victim and high_fill runs on the lp and lp_eco netlists, and the worst paths into and out of the victim choice
     - ``make eco-bench-on-lp``, ``make victim-paths``
   * - The plan of the ECO on the lp layout and its review (P1 to P11)
     - the specification (ECO on the low-power layout), the design review (Review of the lp-eco revision)
   * - Figures of the lp_eco revision: 119 cells added and 1 moved, setup +29.2 ps, relocation loop +44.2 ps, hold +3.9 ps, 4,609 um2, 459 hold buffers, 8.98 mW and 0.95 mW (10.6%)
     - runs/ record 13

What the release does not settle:

- The patch taps an existing net of the lp layout that a weak inverter drives, which cost the write-data paths into the SRAMs 53 ps before the routed repair took them back above its margin with five cells. The ECO script does not buffer new loads off existing nets.
- The paths into and out of the victim choice were timed by the flow's extraction. The sign-off command's reports list the 20 worst ends of each group, and none of them is a victim-choice register.
- CI does not build either ECO revision, since both start from a routed database.
- The items that release 1.1 leaves open are unchanged, among them the lp revision's full-load power, listed in ``tb/pending``. The lp_eco revision has no bar of its own on power, area or hold buffers.

Release 1.1
-----------

Release 1.1 adds the lp revision, a low-power layout of the frozen base RTL that replaces the base in the chip's floorplan with the same outline, pins, pin order and M8 and M9 straps, and keeps the base and eco revisions as released. ``make signoff`` from an empty build folder at commit 315c0d9 built the three revisions and gave SIGNOFF PASS (--release) for the base, the eco and the lp revision, with every own check passing but the lp revision's full-load power, which is open and listed in ``tb/pending`` (runs/ record 12). The base's and the eco revision's DEF, netlist, SPEF, chain list and timing views equal those of release 1.0.2. The three revisions are signed off at 315c0d9, which holds the release's commits, the 30 commits from ef222c5 to 315c0d9. The later commits change documents and records only. An earlier whole run at commit 7435965 passed for the base and the eco revision but stopped the lp revision's sign-off with SIGNOFF ERROR before any check, because the open row of ``tb/pending`` was keyed by the sign-off configuration's name for a check that is the project's own; commit c46faea keys those rows by the revision's name.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - The lp revision: synthesis at high effort, placement at 0.55 with the ECO room screened, the scan chains stitched again by clock leaf after the tree, the SRAMs clocked two buffers ahead of their registers, hold padded with the kit's delay cells, clock gates kept out of SLVT and at x4 at most, setup repair on global routes limited to the failing paths, and low-threshold cells swapped to RVT on the routed layout where setup keeps 30 ps
     - the flow's stage scripts, each setting taken when the revision is lp; ``tools/synth.tcl``
   * - Hold buffers 2,532 to 459, standard-cell area 4,842 to 4,597 um2, idle power 1.22 to 0.94 mW, full-load power 9.21 to 8.97 mW
     - runs/ record 12
   * - The lp revision's sign-off configuration, with the area goal and the base's ports, pins, pin order, outline and straps frozen
     - ``signoff/horcajo_em_lp.toml``
   * - Own checks: hold buffers by class with the clock tree's buffers, bars on full-load and idle power and the leakage share in idle_power, the abstract and timing views against the base's, and the rule that counts a bar listed in ``tb/pending`` as open
     - ``scripts/hold_buffers.py``, ``scripts/idle_power.py``, ``scripts/view_dropin.py``, ``scripts/pending_check.py``
   * - Every revision's abstract blocks each layer in use over the whole die, so that it does not follow the routing
     - ``flow/views.tcl``; the integration notes
   * - Each revision's scan chain list among its views
     - ``horcajo_em_scan_chains.txt``
   * - CI builds the lp revision through scan stitching, checks its stages, floorplan, pin order and equivalence, and runs the sign-off command's early checks on it
     - ``scripts/ci.sh``
   * - The plan of the lp revision, with where the base's area and power go, and its review
     - the specification (Low-power layout), the design review (Review of the lp revision), ``make power-breakdown``

What the release does not settle:

- The lp revision's full-load power is 8.97 mW against its target of 8.75 mW, listed in ``tb/pending``. The registers' clock pins, the hash and transform trees and the nets behind the repair buffers switch as the RTL and the workload make them.
- The lp revision's setup slack is +29.8 ps at sign-off and its relocation loop +43.7 ps, against +105.3 and +130.9 ps in the base: the threshold swap gives the slack above 30 ps back as power. The functional ECO, which lengthens the loop, is not carried onto the lp revision.
- The lp revision's timing views differ from the base's by up to 150 ps on the ring's clock-to-output arcs and 132 ps on result_hit's output transition at SS, so the chip must be timed with each revision's own views.
- The items that release 1.0.2 leaves open are unchanged.

Release 1.0.2
-------------

Release 1.0.2 keeps both layouts of release 1.0 and changes the testbench, the interface document, the proofs outside CI, the documents and the records. ``make signoff`` from an empty build folder at commit c7c832a rebuilt both revisions with the RTL, constraints and flow scripts of release 1.0 and gave SIGNOFF PASS (--release) for the base and the eco revision, with every own check passing (runs/ record 11). Both revisions are signed off at c7c832a, which holds the release's commits 031fa57, 5795ae3, 196b11c and c7c832a. The later commits change documents and records only.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - The clk edge at which the core acts on SNAPSHOT, SW_GO and READ_GO is stated, counted from the mgmt_clk edge that takes the write, with the first frame after a management reset. The bench checks those edges at the ports. The snapshot, read-confirm and stale-acknowledge mutants are caught in both revisions (29 of 30 over all modules, 19 of 20 in control logic).
     - ``doc/interface.rst`` (Requests to the core), test=windows, test=mgmt_reset
   * - The step-end mutant is proved equivalent to the design at the top, in both revisions, by open tools, and a patch that moves entries differently is shown different.
     - ``make mutant-proof-open``
   * - The flush acknowledge mutant is proved equivalent within the flush handshake under the interface's clocks, and the proof ends in a trace on four bad inputs.
     - ``make handshake-proof``, ``make handshake-proof-fault``
   * - The Murphi models were run again, with each model's outcome, states and time.
     - ``doc/models.rst``

What the release does not settle:

- The sign-off mutants check still lists the two survivors, 5 (flush acknowledge) and 93 (step end), in both revisions: it cannot count a proof made outside it. The equivalence checker gave no answer on either, so the proofs come from open tools (``tools/README.rst``) and are not part of CI.
- The flush proof covers the flush handshake subsystem. That nothing outside it differs rests on the RTL's connections, read by hand. The proof's clock model places edges on half clk periods.
- A patch that parts from the design only during a chain ended undecided in the open-tool proof after 900 s, so that proof was not seen to find a difference that lies deep in a chain.
- The bench runs in zero-delay simulation, so of each pair of edges that the interface allows for a request, only the earlier was seen.
- The Murphi models are outside CI and were last run at commit ea3643d, whose models are those of c7c832a (``doc/models.rst``).
- The other items that release 1.0 leaves open are unchanged.

Release 1.0.1
-------------

Release 1.0.1 keeps both layouts of release 1.0 and changes only the testbench, the checks around it, the documents and the records. ``make signoff`` from an empty build folder at commit 5366ac8 rebuilt both revisions with the RTL, constraints and flow scripts of release 1.0 and gave SIGNOFF PASS (--release) for the base and the eco revision, with every own check passing (runs/ record 10). Both revisions are signed off at 5366ac8. The later commits of the release add the equivalence proof target for mutants, which is outside CI and gave no proof, and change documents and records only.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - A read of a way beyond the last is stated to complete without waiting for the engine, and the windows run reads ways 6 and 7 during a sweep. The mutant of the read range check (way bit 1 stuck at 0) is caught in both revisions.
     - ``doc/interface.rst``, test=windows
   * - The request handshake's rules are stated, and the own check ``handshake_rules`` runs every bench run on the RTL with them bound in. It fails on each of the four handshake faults of ``tests/cases``, which are the four surviving mutants of request_sender and request_receiver applied to every instance. Two mgmt_reset sections give those faults a stimulus.
     - ``doc/specification.rst`` (Request handshake), ``make handshake-rules``, ``make handshake-rules-fault``
   * - A chain of three moves ends in a bucket of way 3 with two free slots, in both revisions, and fails on copies whose chain end takes the highest free slot.
     - test=chains, ``make chain-end-reversed``
   * - The eco bench's failure on the base RTL is a make target.
     - ``make eco-bench-on-base``
   * - The worst setup, relocation-loop and hold paths of both layouts are quoted with their clock latencies.
     - runs/ record 09
   * - The runs table has one area definition, the standard cells without the SRAMs.
     - ``runs/README.rst``

What the release does not settle:

- The sign-off mutants check still counts five survivors in both revisions, two of the 30 mutants over all modules and three of the 20 in control logic (28 of 30 and 17 of 20 caught). Four are the handshake mutants, which break a stated rule but change no port. The check simulates a flattened copy without assertions, and its design check refuses a bind in the bench, so the rules cannot take part in it, and the own check stands in. The fifth, ``phase == STEP`` stuck at 1 at the step's end, changes no output from reset on by the reasoning in ``doc/verification.rst``, but the equivalence checker gave no answer, so it stays a survivor without a proof.
- The other items that release 1.0 leaves open, listed below, are unchanged.

Release 1.0
-----------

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
