030 Release run of 1.1 (commit c67c19e)
=======================================

Run 030 is ``make -j3 release`` from a fresh clone of commit 6cd2260 into an empty build folder, started at 05:42.
At 06:47 it stopped in the partition's slow final report of release 1.0::

   [ERROR STA-1670] build/flow/fld_part/6_final_slow.spef line 301016, syntax error
   make: *** [mk/flow.mk:127: build/flow/fld_part/reports/final_slow.txt] Error 1

The slow timing view, run beside it under ``-j3``, was writing the same file at that moment, since both
flow/final_report.tcl and flow/timing_view.tcl extract the final database into 6_final_CORNER.spef. Release 1.0's
release run never built the final reports, but the recovery stage reads them, so the two rules met first here.
Commit c67c19e makes each level's slow and fast views wait for their corner's report, at both releases. It was
pulled into the same checkout, and ``make -j3 release`` was started again in the same build folder at 07:28. Make
redoes a stage only when the content of an input changes, and none had changed, so it redid nothing that had
finished and ran the rest. The partition's final database, its LEF and its slow view, all written before the stop,
are those of run 026 byte for byte (6_final.odb e4d5d0f014df, LEF 5892570aaed7, slow view beedd623615e), so the
half-written SPEF reached none of them. The sign-off's lock check needs the project's lock beside the checkout,
which was added at 08:26, after the partition's ``--record`` sign-off had run. That run reports the lock as not
applicable; every later sign-off of the run compared it.

The run ended at 10:35, 3 h 7 min after the restart and 4 h 53 min after the first start, with every step passed. The sky130
reference netlist had been built before the stop, so its step took 0 s here, and its bench runs ran again.

Release 1.1 is made from this run and commit c67c19e. A release run that goes through from an empty build folder
without a stop has not been made at that commit.

The summary of the target (build/checks_1_1/signoff/release.txt)::

   PASS signoff-fld_part_1_1     exit 0, 1803 s
   PASS signoff-quorn_fld_1_1    exit 0, 1917 s
   PASS check-scan               exit 0, 86 s
   PASS check-x                  exit 0, 1 s
   PASS check-collision          exit 0, 235 s
   PASS check-flat-sta           exit 0, 177 s
   PASS check-clock-levels       exit 0, 55 s
   PASS check-tm2                exit 0, 1 s
   PASS check-floorplan-part     exit 0, 4 s
   PASS check-floorplan-top      exit 0, 9 s
   PASS reference                exit 0, 0 s
   PASS reference-sim            exit 0, 247 s
   PASS release-fld_part_1_1     exit 0, 1045 s
   PASS release-quorn_fld_1_1    exit 0, 1338 s
   PASS handoff                  exit 0, 601 s
   PASS check-handoff-timing     exit 0, 95 s
   PASS handoff-clock-latency    exit 0, 48 s
   PASS check-port-table         exit 0, 0 s

Sign-off's lines, first with ``--record`` and then with ``--release``::

   SIGNOFF PASS fld_part_1_1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS quorn_fld_1_1: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS fld_part_1_1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS quorn_fld_1_1: 32 passed; not applicable: rebuilt, faults

Databases
---------

Release 1.0's final databases are those of run 026 byte for byte, and each recovered database is that of the
development build of runs 028 and 029, which ran the scripts of this commit's recovery stage on run 026's databases:

.. list-table:: Databases (sha256, first 12 digits)
   :header-rows: 1

   * - database
     - run 030
     - earlier run
   * - build/flow/fld_part/6_final.odb (release 1.0)
     - e4d5d0f014df
     - e4d5d0f014df (runs 023 to 026)
   * - build/flow/quorn_fld/6_final.odb (release 1.0)
     - 82170c5c0864
     - 82170c5c0864 (run 026)
   * - build/flow/fld_part_1_1/7_recover.odb
     - 9073a1c7b473
     - 9073a1c7b473 (run 028, attempt 3)
   * - build/flow/fld_part_1_1/6_final.odb
     - bab6ad24b496
     - bab6ad24b496 (run 028, attempt 3)
   * - build/flow/quorn_fld_1_1/7_recover.odb
     - 04892edb1077
     - 04892edb1077 (run 029, attempt 3)
   * - build/flow/quorn_fld_1_1/6_final.odb
     - ef934a983a93
     - ef934a983a93 (run 029, attempt 3)

The sign-off figures of runs 028 and 029 therefore stand for these databases, and this run repeated them:

.. list-table:: Sign-off figures, release 1.0 (run 026) and release 1.1 (run 030, --record)
   :header-rows: 1

   * - figure
     - partition, 1.0
     - partition, 1.1
     - top, 1.0
     - top, 1.1
   * - power on the workload at typical (mW)
     - 26.95
     - 24.16
     - 153.12
     - 135.47
   * - setup at slow (ns)
     - +0.079
     - +0.114
     - +0.073
     - +0.112
   * - hold, worst corner (ns)
     - +0.068
     - +0.115
     - +0.084
     - +0.083
   * - mean clock arrival of the registers at slow (ns)
     - 1.479
     - 1.552
     - 3.031
     - 3.065
   * - clock slew (ps)
     - 123
     - 123
     - 57
     - 79
   * - IR drop, worst rail (%)
     - 0.047
     - 0.036
     - 0.060
     - 0.053
   * - cells, cell area (um²)
     - 23,765, 347,296
     - 23,793, 337,382
     - 26,289, 522,955
     - 26,458, 499,929
   * - cells added, removed, resized, moved
     - 
     - 60, 33, 327, 0
     - 
     - 220, 61, 797, 0

Every sign-off figure of both 1.1 configurations equals that of runs 028 and 029 apart from the RTL simulation
time, and runs/signoff.csv, which this run's ``--record`` sign-offs wrote, is unchanged.

The stages ran as follows. Release 1.0's detailed routing of the top took 69 min here, against 36 min in run 026,
because the partition's 1.1 sign-off ran beside it, and gave the same database.

.. list-table:: Stage times of run 030 (s)
   :header-rows: 1

   * - stage
     - ``fld_part``
     - ``quorn_fld``
   * - release 1.0, detailed route
     - 1,077
     - 4,139
   * - release 1.0, ECO and mend
     - 2,287 and 327
     - 858 and 53
   * - recovery stage
     - 793
     - 1,244
   * - 1.1 sign-off, ``--record``
     - 1,803
     - 1,917

Hand-off
--------

``make release-1-1-handoff`` wrote build/handoff_1_1 from the recovered levels, each file from the signed-off
database::

   every port group within 5 ps of sign-off (162 figures, build/handoff_check/sdc/summary.tsv)
   30 views of fld_part, quorn_fld in build/handoff_1_1, listed in build/handoff_1_1/manifest.tsv
   every port within 0.05 ns of the routed level; figures in build/handoff_timing_1_1/summary.tsv
   every memory and clock-gate wrapper is in both; table in build/wrapper_cells.tsv

The SDC check's largest difference is 0.006 ps (the partition's spine inputs in shift at slow), and the timing
models lie within 0.040 ns of the routed levels (the partition's ``scan_in[0]`` setup at slow; the top within
0.023 ns). Every figure of both checks and the clock latency table (build/handoff_timing_1_1/clock_latency.tsv)
equal those of the development build of runs 028 and 029, and so do the netlists and Liberty views. Its SPEF files
differ only in their date lines and its GDS files only in their date records. The integration notes give the
hand-off, its clock latency and its reference pins.

Not checked
-----------

- Density rules. Sign-off's DRC notes that density was not checked, and the GDS has filler cells but no metal or
  active fill, which is left to the chip.
- The kit's extra DRC rules ran only in the ``--record`` sign-offs. A ``--release`` of over 10,000 cells leaves
  them out.
- No chip-level run used the hand-off.
- The partition's ``--record`` sign-off ran without the lock (see above).
