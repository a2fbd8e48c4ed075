034 Release 1.2: slack band as goals, own checks and hand-off (development)
============================================================================

This run is on the development build of runs 032 and 033, with the 1.2 databases of those runs unchanged
(partition 6_final.odb sha256 083837301040, top d4638e1f987057aa). Nothing was routed again.

Slack band as sign-off goals
----------------------------

Release 1.2 asks each level's worst setup and hold slack to stay within 10 ps of release 1.1's. Three attempts
missed the hold side (runs 032 and 033), so the band now stands in both 1.2 configurations as goals on
``setup_slack_ns`` and ``hold_slack_ns``, bounded 10 ps either side of 1.1's ``--record`` figures, and the two missed
hold goals are on the pending list with their figure and cause. The top's ``levels`` check is on the list too, since
sign-off leaves a top open while its partition's run is open.

A whole run of ``signoff run signoff/fld_part_1_2.toml`` (10 cores) then ended::

    FAIL  goals        4 of 6 items passed, 0 s
            fail hold_slack_ns/min: 0.10063 (at least 0.10524) [open: +0.101 ns at fast (run 032), ...]
    SIGNOFF OPEN fld_part_1_2 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

and ``signoff run signoff/quorn_fld_1_2.toml --only levels`` on that partition run::

    OPEN  levels       0 of 1 items passed, 3 s
            fail fld_part: build/signoff/fld_part_1_2/report.json says OPEN [open: ...]

A first try with the row keyed on the figure alone (``goals:hold_slack_ns``) was rejected by sign-off, which names
the item ``hold_slack_ns/min``. A project row under the level's name that names no check is refused as well, so the
band could not stand as a note beside a passing sign-off. The top was not signed off again whole here; the release
run does that.

Own checks on the 1.2 levels
----------------------------

``make signoff-1-2-checks`` with the 1.2 settings, on the partition's run above and the top's run of run 033::

    PASS check-scan               exit 0, 72 s
    PASS check-x                  exit 0, 1 s
    PASS check-collision          exit 0, 202 s
    PASS check-flat-sta           exit 0, 186 s
    PASS check-clock-levels       exit 0, 62 s
    PASS check-tm2                exit 0, 2 s
    PASS check-floorplan-part     exit 0, 4 s
    PASS check-floorplan-top      exit 0, 11 s
    PASS check-trunk-rule         exit 0, 1 s

Flat timing of the whole block (both netlists, sign-off's SPEF files, propagated clocks):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, slow
     - +0.106 ns (inside ``u_part2``, memory read to ``u_lane_u.stored[5]``)
     - +0.179 ns
   * - func, fast
     - +2.639 ns
     - +0.064 ns (top, ``u_merger.g_slice[3].slice[13]`` to ``u_merger.mem_data[109]``)
   * - shift, slow
     - +21.936 ns
     - +0.342 ns

Hand-off
--------

The first ``make release-1-2-handoff`` refused the hand-off::

    FAIL quorn_fld shift slow: the replay differs from sta.tsv by up to 0.000011 ns

The SDC check replays sign-off's timing session and requires every endpoint slack of sta.tsv to the sixth decimal.
Five shift-mode setup endpoints with 36 ns of slack differed by 7 to 11 fs. Sign-off ran that session on one thread.
Replayed by hand on one, three and six threads, ``u_merger.mem_addr[2]`` read 36.377152 ns from
``g_port[3].u_port.rvalid`` on one and three threads, as sign-off did, and 36.377141 ns from ``g_port[1].u_port.rvalid``
on six, which is what the refused three-thread run had read. OpenSTA on several threads can thus settle on either
of two launch paths 11 fs apart, so the replay now runs on one thread, as sign-off's session did. The check of the
delivered SDCs themselves keeps three threads and its 5 ps bound.

The hand-off then passed with the spare lists::

    === handoff: exit 0 after 685 s
    === check-handoff-timing: exit 0 after 111 s
    === handoff-clock-latency: exit 0 after 53 s
    === check-port-table: exit 0 after 2 s

build/handoff_1_2/spares holds ``fld_part.tsv`` (364 cells) and ``quorn_fld.tsv`` (743 cells), each written from the
final database again and listed in the manifest with that database's sha256 and its sign-off verdict.

Power of the spares and decaps
------------------------------

scripts/power_breakdown.py now lists spare cells (with their ties) and decaps apart, on sign-off's power of the
workload at typical (partition from the run above, top from run 033):

.. list-table::
   :header-rows: 1

   * - level
     - spare cells and ties
     - decaps
     - level total
   * - ``fld_part``
     - 364 cells, 0.05 uW
     - 19,861 cells, 14.4 uW
     - 24.163 mW (goal 24.2 mW)
   * - ``quorn_fld`` (own cells)
     - 743 cells, 0.10 uW
     - 139,882 cells, 108.9 uW
     - 135.59 mW with the partitions (goal 137.8 mW)

The spares and ties draw leakage only, since their inputs are tied. The partition's total rose by 0.007 mW over
release 1.1 (24.157 mW), less than the decaps' 0.014 mW, so the other groups together fell by about 0.008 mW; that
was not broken down further. The top rose by 0.12 mW (1.1: 135.47 mW), of which the decaps are 0.11 mW.

Not run here: a whole sign-off of the top with the new goals, and the release bars.
