scan_en timed in the scan mode, and no event lost by EVENT_CYCLES_MAX
=====================================================================

Two faults changed the RTL of revision 5 and the scan constraints of every revision. This record gives the
runs that found, mended and signed off each, at commits ae739fa (the monitor) and 0b576f5 (the scan mode).

EVENT_CYCLES_MAX behind a short event
-------------------------------------

Input, at LANES = 4, with the link always ready: a region entry whose four runs have length 0 (an object
without modules), then CONTROL bit 0, then that object, its end-of-event marker and an empty event's marker,
each presented at once. The object is transferred at core edge 0, its marker at edge 5 and the second marker
at edge 13, so ``obj_ready`` was high in cycle 12. The first event's figure lies between 6 (its span to its
marker, plus one) and 12.

Revisions 1 to 4 end an event at the first ``accept_idle`` after its marker, and ``obj_in`` raised
``accept_idle`` only where an object could be accepted, at cycle 15 here, since at LANES = 4 the object
holds the expander for 16 cycles. The second marker needs only an empty pipeline and was taken at edge 13;
``event_first`` restarted the timer for the empty event, and the first event was never compared.
``eco/rev5_event_close.patch`` (revision 5's copies of ``obj_in.sv`` and ``latency_monitor.sv``) raises
``accept_idle`` where an object, or a marker that waits, could be accepted, and adds the assertion
``no_beat_while_closing``.

The bench's marker hold-off run now ends with this input, and with the same input on an object of one module
(G = 1). Each case reads EVENT_CYCLES_MAX and checks it against the span from the object to its own marker
plus one and to the cycle before the second marker's transfer, from the bench's own transfer cycles.

.. list-table:: EVENT_CYCLES_MAX in the two cases (marker hold-off run, seed 8; cycles from the object's transfer)
   :header-rows: 1

   * - run
     - RTL
     - no modules: markers at 5 and 13
     - one module: markers at 12 and 21
     - run
   * - ``make lanes4-bench-fails``
     - revision 4, LANES = 4
     - 2, fails (expected 6 to 12)
     - 16
     - bench fails, as it should
   * - ``make lanes4-bench-fails``
     - revision 5 with ``obj_in.sv`` as before the patch, LANES = 4
     - assertion ``no_beat_while_closing`` fails at 51,740 ns
     -
     - bench fails, as it should
   * - ``make lanes4-bench``
     - revision 5, LANES = 4, all twelve runs
     - 12
     - 16
     - BENCH PASS in all twelve (OBJECT_LATENCY_MAX 27, the plan's bound at LANES = 4; the workload's event figure 336)
   * - ``make signoff-function``, ``rev4-function``, ``rev5-function``
     - revisions 1, 4 and 5, LANES = 8
     - 7
     - 16
     - bench, coverage and mutants pass; bench figures as recorded (event cycles 280)

With a marker waiting, ``accept_idle`` now rises at the first of the two cycles in which an object or that
marker could be accepted, so an event never ends later than before: the one-module case reads 16 with and
without the patch, as an object could have been accepted at cycle 15 before the marker at cycle 19.

scan_en in the scan mode
------------------------

The functional mode holds ``scan_en`` at 0 and the scan mode held it at 1, so no path from the port to the
scan enables was timed in any sign-off mode. The scan SDC now leaves it free, in the core-clock group of test
ports with the scan mode's budget of 0 to 8 ns.

Probes on revision 5's run C database (record revision-5-tree), each a ``signoff run
signoff/coboconk_rrg_rev5.toml --only parasitics,slack,constrained,exceptions,...`` with its own output
folder, from a scratch copy of the constraints:

.. list-table::
   :header-rows: 1

   * - scan SDC
     - scan mode, slow
     - scan mode, fast
     - cause
   * - ``scan_en`` free, synchronizer bounds on the synchronizer cells
     - setup -10.725 ns, 20 of 16,758 endpoints
     - setup -5.380 ns, 20 endpoints
     - the 6 ns bound from ``clk_core`` to the link-side synchronizers took in ``scan_en``, which is timed against ``clk_core``, at their enables
   * - ``scan_en`` free, bounds on the synchronizers' D pins (commit 0b576f5)
     - setup +5.066 ns, hold +0.018 ns
     - setup +5.634 ns, hold +0.010 ns
     - the worst paths are those of the functional mode; the functional mode's setup miss of run C (-0.070 ns) is unchanged

On the second, an OpenSTA session with the same files and ``report_checks -from [get_ports scan_en]``
gave ``scan_en`` to the 5,392 scan enables (the spares' included) a setup slack of at least 22.66 ns at slow
and a hold slack of at least 0.50 ns at fast (``u_region_expander.entry[90]``; 0.54 ns on ``clk_ctrl``, 1.72 ns
on ``clk_link``). The record's timed endpoints of both modes rose from 24,719 to 30,028 and its exceptions fell
from 15 to 14, so every revision's row of runs/signoff.csv moves.

The released revisions signed off again
---------------------------------------

The scan constraints changed for every revision, so the released revisions were signed off again from a
clean clone of 0b576f5 beside the project, with an empty build folder:
``make signoff-released-revisions NUM_CORES=8 REV3_CORES=7 REV4_CORES=6 RESPIN_CORES=4
SIGNOFF_RECORD=--record``, from 03:20 to 09:18 with exit status 0. It rebuilt revisions 1, 3 and 4 from their RTL, their timing ECOs
and both respins, and ran each sign-off with ``--record`` (so ``record`` is not applicable in these runs: the
figures were written, not compared), then the project checks, views and LEF checks. Revision 5's run D
shared the machine until 05:46.

Databases: the routed and ECO databases of revisions 1, 3 and 4 are the same files (MD5 of
``6_final.odb``) as those of release 1.2: c1dbbc05, d582dd85, c303c675, 4d362617, 44d5b969, 7384a05d.
Revision 2's database (a17b0b2f) and revision 2 with change B's (ac0e9224) are not the bytes of release 1.2's
(09edb6d9, b277e2ae); the cause was not traced in this run.

.. list-table:: Sign-off of the released revisions at 0b576f5 (slack in ns; timed endpoints and exceptions of both modes)
   :header-rows: 1

   * - revision
     - verdict
     - scan mode: setup at slow / hold at fast
     - scan mode: hold at slow
     - timed endpoints, exceptions
   * - revision 1
     - PASS, 30 passed
     - 5.1266 / 0.096923
     - 0.2978
     - 29,754, 14
   * - revision 2
     - PASS, 31 passed
     - 5.1266 / 0.096923
     - 0.2978
     - 29,754, 14
   * - revision 2 with change B
     - PASS, 31 passed
     - 5.1266 / 0.096924
     - 0.2978
     - 29,757, 14
   * - revision 3
     - PASS, 30 passed
     - 5.0808 / 0.048398
     - 0.24639
     - 29,819, 14
   * - revision 4
     - PASS, 30 passed
     - 5.1454 / 0.032699
     - 0.26916
     - 30,039, 14

runs/signoff.csv took the new rows: in each, only ``timed_endpoints`` (revisions 1
and 2: 24,476 to 29,754; revision 2 with change B: 24,479 to 29,757; revision 3: 24,545 to 29,819; revision 4: 24,727 to 30,039) and
``exceptions`` (15 to 14) moved; setup, hold, power, area and the bench's figures were written as before.

Revision 5
----------

Revision 5 takes the patch, so its flow ran again as run D, in the same clean clone at 0b576f5 beside the
released revisions (``make signoff-revision-5 REV5_CORES=6`` at a lower scheduling priority). The flow
reached its routed database and GDS in 92 minutes (03:20 to 04:52), and the timing ECO's main, antenna,
open-net and reroute stages completed (197 cells new, resized or moved). Its repair stage stopped in round 1:

- ``ODB-1200``: ``insert_buffer`` found the load pin ``spare_67_1/CLK`` not on ``clknet_6_61__leaf_clk_core_regs``.
  The round listed a buffer ahead of that clock pin for its slew (put in first, on a net of its own) and a
  skew buffer ahead of the leaf's sinks, that pin among them, named as they were before the round.
- The same round listed 823 early leaves to delay, against a latest ``clk_core`` sink of 2.689 ns at slow
  (earliest 1.835 ns). An OpenSTA session on the stage's database with its slow extraction gave that latest
  sink as one pin, ``g_bank[5].u_window_bank.merge_addr[7]``, behind a clock buffer of the ECO's main stage;
  the next is 2.490 ns, then bank 5's pipeline-clock leaves at 2.46 ns, whose pins are in the round's slew
  list; 91 sinks arrive after 2.3 ns and 5 after 2.4 ns.

.. image:: 2026-12-29-revision-5-run-d.png
   :alt: routed layout of revision 5, run D, before its ECO (make layout-picture)

Run D was not signed off, and its views were not built (``make rev5-views`` stopped: the ECO's GDS is
missing). Revision 5 stays unsigned, with run C (record revision-5-tree, before the patch) its last
layout through sign-off, and the two faults of the repair stage are open with it.
