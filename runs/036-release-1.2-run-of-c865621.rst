036 Release run of 1.2 candidate c865621
========================================

Run 036 is ``make -j3 release-1-2`` from a fresh clone of commit c865621 into an empty build folder, with the
project's lock beside the checkout from the start. It started at 22:17 and ended at 02:17 (4 h 0 min) without a
stop or a resume. Commit c865621 is the ECO stage of runs 032 and 033 (one pass, no hold cells) with the 10 ps
slack band as goals and its two missed hold goals on the pending list (run 034).

Databases
---------

Every database is the one built before, byte for byte:

.. list-table:: Databases (sha256, first 12 digits)
   :header-rows: 1

   * - database
     - run 036
     - earlier run
   * - build/flow/fld_part/6_final.odb (release 1.0)
     - e4d5d0f014df
     - e4d5d0f014df (runs 026 and 030)
   * - build/flow/quorn_fld/6_final.odb (release 1.0)
     - 82170c5c0864
     - 82170c5c0864 (runs 026 and 030)
   * - build/flow/fld_part_1_1/6_final.odb (release 1.1)
     - bab6ad24b496
     - bab6ad24b496 (run 030)
   * - build/flow/quorn_fld_1_1/6_final.odb (release 1.1)
     - ef934a983a93
     - ef934a983a93 (run 030)
   * - build/flow/fld_part_1_2/6_final.odb
     - 083837301040
     - 083837301040 (run 032)
   * - build/flow/quorn_fld_1_2/6_final.odb
     - d4638e1f9870
     - d4638e1f9870 (run 033)

So release 1.0 and release 1.1 were built again from an empty folder in one run without a stop, which run 030
did not do for 1.1.

Steps
-----

The summary (build/checks_1_2/signoff/summary.txt)::

   FAIL signoff-fld_part_1_2     exit 1, 1708 s
   FAIL signoff-quorn_fld_1_2    exit 1, 2462 s
   PASS check-scan               exit 0, 87 s
   PASS check-x                  exit 0, 1 s
   PASS check-collision          exit 0, 237 s
   PASS check-flat-sta           exit 0, 212 s
   PASS check-clock-levels       exit 0, 62 s
   PASS check-tm2                exit 0, 2 s
   PASS check-floorplan-part     exit 0, 4 s
   PASS check-floorplan-top      exit 0, 13 s
   PASS check-trunk-rule         exit 0, 2 s

Both ``--record`` sign-offs compared the lock and ended open on the pending hold goals, as run 034 foresaw::

   SIGNOFF OPEN fld_part_1_2 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN quorn_fld_1_2 (not signed off): 29 passed; open: levels, goals; not applicable: rebuilt, faults, record

The sign-off step counts only SIGNOFF PASS, so both steps failed, and the summary of ``make signoff-1-2`` then
exits 1. ``release-1-2-part``, ``release-1-2-top`` and the hand-off depend on that target, so make stopped there:
the release bars, the hand-off of the 1.2 levels and its checks did not run in this run. The sky130 reference ran
first (its bench runs passed, 523 s). A missed goal should not keep the rest of a release run from running; the
make rules were not changed in this run, and this stands as an open item.

Stage times under ``-j3`` (s): release 1.0 partition detailed route 1,379, ECO 2,231; top detailed route 3,145;
recovery 572 (partition) and 1,031 (top); 1.2 ECO 577 (partition) and 1,427 (top).

Release 1.2 is not made from this run. Run 035 places hold cells ahead of the ECO's route and brings hold inside
the band, so the next release run is of that stage.
