Make targets
============

Every target runs from the checkout with the installed tools, and the flow and sign-off results go to the build folder. Revision 1 is the base, revision 2 the metal-only respin with change A on its database, and revisions 3, 4 and 5 are full mask sets with their own settings, revision 5 in an outline of its own.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - what it does
   * - ``make ci``
     - the test command: bench, coverage and mutants of revisions 1, 3 and 4 (revision 4 at 8.0 ns), the check of revision 4's generated SDC, the flow through global placement with its checks, the early sign-off of the placed database, the floorplan, scan, four-state and test-mode checks of both, and their failures on bad inputs, revision 4's bench failing on a copy of its RTL whose chain-half flags are not reset (``make rev4-bench-reset-fails``), the bench at LANES = 4 on revision 5's RTL with its failures without the event-end patch (``make lanes4-bench``, ``make lanes4-bench-fails``), and revision 5's flow through global placement with its floorplan check at 60% and the early sign-off of its placed database (``make rev5-ci``)
   * - ``make ci-steps``
     - prints the steps of ``make ci`` (CI_STEPS in the Makefile), which ``.ci/run`` runs
   * - ``make place``, ``make cts``, ``make route``, ``make final``
     - the flow stage by stage (results in build/flow)
   * - ``make eco``
     - the timing ECO on the routed database, the open-net stage, and the repairs after the last route (``make eco-repair``), written as the variant ``eco``
   * - ``make signoff``
     - every revision from the sources, in phases of branches: the flows to GDS and the timing ECOs of revisions 1, 3, 4 and 5; then ``signoff run signoff/coboconk_rrg.toml`` in both modes on revision 1's ECO database with the project's checks and their failing cases, followed by revision 5's sign-off with its checks, beside the respins of revision 2 and of revision 2 with change B, each with its XOR, gate count and sign-off under its own configuration, and beside revision 3's and then revision 4's sign-off with their checks (at most four sign-offs at once); then the views of all six, the drop-in checks of revision 3's and revision 4's LEF and the outline check of revision 5's; record compares with runs/signoff.csv. Thread counts: NUM_CORES (revision 1), REV3_CORES, REV4_CORES and REV5_CORES (6 unless set), RESPIN_CORES
   * - ``make release-runs``
     - after ``make signoff``, ``signoff run --release`` on each of the six configurations with its databases, three at a time. A release runs ``make signoff NUM_CORES=8 REV3_CORES=7 REV4_CORES=6 REV5_CORES=6 RESPIN_CORES=4 > LOG 2>&1; echo $? > LOG.status`` from a clean checkout with an empty build folder, then the same for ``make release-runs``, so that each exit status stands in a file beside its log
   * - ``make signoff-record``, ``make respin-signoff-record``
     - a whole sign-off that writes its figures to runs/signoff.csv, after a change that moves them
   * - ``make signoff-released-revisions``
     - the released revisions alone (1, 2, 2 with change B, 3 and 4), arranged as in ``make signoff`` without revision 5, with their checks, views and LEF checks. With ``SIGNOFF_RECORD=--record`` each of their sign-offs writes its figures to runs/signoff.csv in place of comparing them, after a change that moves them all, such as one of the sign-off constraints
   * - ``make checks``
     - the project's own checks of the targets that sign-off does not measure
   * - ``make respin``, ``make respin-synth``, ``make respin-xor``, ``make respin-gates``, ``make respin-equiv``, ``make respin-signoff``
     - revision 2 on revision 1's database, the netlist of the patched RTL, the layer XOR through Cont, the count of spare gates used, sign-off's equivalence, and the whole sign-off
   * - ``make respin-b-rtl``, ``make respin-b-bench``, ``make respin-b``, ``make respin-b-synth``, ``make respin-b-xor``, ``make respin-b-gates``, ``make respin-b-equiv``, ``make respin-b-signoff``, ``make respin-b-views``
     - the same for revision 2 with change B, on revision 2's database
   * - ``make views``, ``make respin-views``
     - the hand-off views of revisions 1 and 2 (GDS, LEF, Liberty and SPEF at three corners, synthesized and final netlists, SDC per mode and corner, spare-cell map), checked, and the check's failure on a damaged copy
   * - ``make rev3-rtl``, ``make rev3-place``, ``make rev3-cts``, ``make rev3-route``, ``make rev3-final``, ``make rev3-eco``
     - revision 3: the RTL with change A and its clock gates (a copy in build/rev3), and its flow stage by stage with its own settings (flow/config_rev3.mk), to the timing ECO
   * - ``make rev3-signoff``, ``make rev3-signoff-record``, ``make rev3-views``
     - sign-off of revision 3 with the project's checks on its database and RTL, the recording of its figures, and its views with the drop-in check of its LEF against revision 1's and that check's failure on a moved pin
   * - ``make rev3-function``, ``make rev3-rtl-checks``
     - revision 3's bench, coverage and mutants, and its four-state and test-mode checks (83 clock gates), as CI runs them
   * - ``make rev4-rtl``, ``make rev4-place``, ``make rev4-cts``, ``make rev4-globalroute``, ``make rev4-route``, ``make rev4-eco``
     - revision 4: revision 3's RTL with the compactor patch (a copy in build/rev4, with a design.json at 8.0 and 16.0 ns), and its flow stage by stage with its own settings (flow/config_rev4.mk), at REV4_CORES threads (6 for its runs)
   * - ``make rev4-signoff``, ``make rev4-signoff-record``, ``make rev4-views``, ``make rev4-function``, ``make rev4-rtl-checks``, ``make rev4-sdc-check``, ``make rev4-bench-reset-fails``
     - sign-off of revision 4 with the project's checks, the recording of its figures, its views with the drop-in check, its bench at 8.0 ns, its four-state and test-mode checks, the check of its generated SDC, and its bench on a copy of its RTL whose chain-half flags are not reset (``tests/cases/sweeper_unreset_touched.sed``), which must fail on the marker bound after a core reset
   * - ``make rev5-rtl``, ``make rev5-place-gp``, ``make rev5-place``, ``make rev5-place-report``, ``make rev5-cts``, ``make rev5-globalroute``, ``make rev5-route``, ``make rev5-eco``
     - revision 5: revision 4's RTL with ``eco/rev5_event_close.patch`` (a copy in build/rev5) in its own outline, and its flow stage by stage with its own settings (flow/config_rev5.mk, floorplan flow/floorplan_rev5.tcl), at REV5_CORES threads (6 for its runs)
   * - ``make rev5-signoff``, ``make rev5-signoff-record``, ``make rev5-checks``, ``make rev5-views``, ``make rev5-check-lef``, ``make rev5-check-lef-fails``, ``make rev5-function``, ``make rev5-rtl-checks``, ``make rev5-power-sources``, ``make rev5-ci``
     - sign-off of revision 5 with the project's checks (floorplan at 60%), the recording of its figures, its views with the check of its LEF against its own final DEF (outline, pins on their edges, supply straps) and that check's failures on three bad copies, its bench at 8.0 ns, its four-state and test-mode checks, its IR feed points from its floorplan, and its CI steps
   * - ``make lanes4-bench``, ``make lanes4-bench-fails``
     - the bench's twelve runs at LANES = 4, the smallest accepted configuration, on revision 5's RTL, through sign-off's design and bench checks (``scripts/bench_variant.py`` writes a copy of the top with LANES = 4 and defines BENCH_LANES for the bench); and the marker hold-off run at LANES = 4 on revision 4's RTL, which must fail on EVENT_CYCLES_MAX behind a short event, and on revision 5's with ``obj_in.sv`` as before the patch, which must fail on the latency monitor's assertion
   * - ``make rev5-channels``
     - routing demand across every channel between the SRAMs of a database, routed wires or global-route guides (``scripts/channel_demand.tcl``, CHANNEL_ODB)
   * - ``make speed-paths``, ``make grt-compare``, ``make grt-compare-hold``, ``make rc-fit``, ``make hold-kinds``, ``make rev4-antenna-nets``
     - setup endpoints of a routed database at another SDC grouped by logic; the global-route estimate against extraction, endpoint by endpoint for setup and delay cell by delay cell for hold; the wire values fitted to an extraction; delay cells by the kind of their hold path; the nets that took diodes in detailed routing
   * - ``make power-breakdown``, ``make power-estimate``
     - the workload power by clock-tree level and size, clock gate, unit and SRAM port from a sign-off run's power check, and the same breakdown by estimate for an unrouted database (POWER_ODB)

Continuous integration
----------------------

CI runs ``.ci/run``, which installs the Debian packages it uses, takes the steps of ``make ci`` from ``make ci-steps`` and runs them one by one, closing with a count of passed and failed steps. At commit e55256b CI passed all seven steps in about 27 minutes with an empty HOME in a fresh clone. The earlier CI runs recorded here used the script's own list of steps, which left out ``make rev4-function``: at commit 376d17d CI passed six steps in about 13 minutes with an empty HOME in a fresh clone, and at ca7beaa, the record of release 1.2, five steps, revision 3's function and RTL checks and revision 4's RTL and SDC checks among them, in about 9 minutes (at 3cdaac1 in about 8 minutes, at a96bd58 beside a release run in about 12, at 5d13759, the commit of release 1.1's record, in about 10). ``make signoff`` runs outside CI.
