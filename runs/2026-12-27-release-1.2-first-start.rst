Release 1.2, first start: a clean-checkout make signoff of a96bd58 that lost revision 2's sign-off
====================================================================================================

A fresh clone of commit a96bd58, with an empty build folder under /var/cache, ran ``make signoff
NUM_CORES=8 REV3_CORES=7 REV4_CORES=6 RESPIN_CORES=4`` from 21:01 to 23:48 on the 15-core machine with 47
GB of memory, with its log and, beside it, its exit status in a file of its own. It is not release 1.2:
the target failed, with exit status 2, because the kernel's out-of-memory killer ended revision 2's
sign-off. Everything else that it ran passed. The clone did not stand beside the project's locked files,
so sign-off's lock check read not applicable in every configuration; the next start is to be cloned where
it does.

That commit's ``make signoff`` ran three branches side by side: revision 1 with its ECO, then its
sign-off beside the respins of revision 2 and of revision 2 with change B and their sign-offs; revision 3
with its ECO and sign-off; and revision 4 with its ECO and sign-off.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - flows of revisions 1, 3 and 4 to their routed databases
     - 21:01
     - 21:43, 21:43, 21:38
   * - timing ECOs of revisions 1, 3 and 4, with their repair stages and GDS
     - 21:43, 21:43, 21:38
     - 22:10, 22:14, 22:11
   * - sign-offs of revisions 1, 3 and 4 (maximal deck 3,074, 3,044 and 2,928 s)
     - 22:10, 22:14, 22:11
     - 23:01, 23:03, 23:02
   * - respin of revision 2, then its sign-off
     - 22:10
     - 22:27, sign-off from 22:31 ended by the kernel at 22:45
   * - respin of revision 2 with change B, then its sign-off (maximal deck 2,309 s)
     - 22:27
     - 22:48, sign-off 22:52 to 23:30
   * - views of all five revisions, checked, and both LEF checks
     - 23:30
     - 23:48

The out-of-memory kill
----------------------

At 22:45 five sign-offs were running: revisions 1, 3 and 4 in their DRC steps, revision 2 just started,
and a ``signoff run --release`` of revision 4 on the working build's database, which had been started
beside the release run to find faults early. In its DRC step a sign-off holds about 4 to 5 GB in its own
process and about 2 to 2.5 GB in each KLayout deck that runs. The kernel ended revision 2's sign-off
process (5.4 GB resident). Had the extra run not been there, revision 2 with change B's sign-off would
have made five of the target's own from 22:52 to about 23:02. Release 1.1 ran at most four at once.

``make signoff`` now runs in three phases (commit 61217df): the three flows with their ECOs; then revision
1's sign-off, the respins with theirs, and revision 3's and then revision 4's sign-off in one branch, so
that no more than four sign-offs run at once; then the views. ``make release-runs`` runs ``signoff run
--release`` on the five configurations three at a time after ``make signoff``, in place of runs started
by hand beside it.

Databases
---------

Each database is the same file (MD5 of ``6_final.odb``) as that of the run which recorded its row of
runs/signoff.csv, except revision 2 with change B, whose DEF, final netlist and SDC are the same files as
release 1.1's but whose database and GDS differ in bytes; that was not traced.

.. list-table::
   :header-rows: 1

   * - database
     - equal to
   * - revision 1, routed and after the timing ECO
     - release 1.1's run
   * - revision 2 (the respin)
     - release 1.1's run
   * - revision 3, routed and after the timing ECO
     - release 1.1's run
   * - revision 4, routed
     - run D of record revision-4
   * - revision 4, after the timing ECO and its repair stage
     - run F of record revision-4, whose sign-off wrote revision 4's row

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS coboconk_rrg: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS coboconk_rrg_rev4: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS coboconk_rrg_rev3: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS coboconk_rrg_respin_b: 31 passed; not applicable: lock, levels, faults
   make[4]: *** [eco/respin.mk:80: respin-signoff] Killed

Each of the four compared its figures with runs/signoff.csv (``record`` passed), revision 4's for the
first time from a clean checkout. The project's checks passed on revisions 1, 3 and 4, and the respins'
XOR and gate checks on both respins, and every check's run on its bad input failed as it should: the log
has no make error line but those of the killed sign-off and of the target itself. The views
of all five revisions were built and checked, and revision 3's and revision 4's LEF each equal revision
1's in outline, all 268 signal pin shapes and all 222 supply strap shapes. ``signoff run --release`` was
not run on this run's databases; on the working build's database of revision 4 (run F) it gave
``SIGNOFF PASS coboconk_rrg_rev4: 31 passed; not applicable: frozen, levels, faults``.
