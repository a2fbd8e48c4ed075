038 Release run of release 1.2, commit dfb0b24
===============================================

Run 038 is ``make -j3 release-1-2`` from a fresh clone of commit dfb0b24 into an empty build folder, with the
project's lock beside the checkout from the start. It started at 03:31 and ended at 08:14 (4 h 43 min) without a stop
or a resume. Commit dfb0b24 is the two-pass ECO stage of run 035 (hold cells ahead of the one detailed route), the
10 ps slack band as goals with nothing pending, and the release rules under which a failed step no longer stops
the rest of the run.

Databases
---------

.. list-table:: Databases (sha256, first 12 digits)
   :header-rows: 1

   * - database
     - run 038
     - earlier run
   * - build/flow/fld_part/6_final.odb (release 1.0)
     - e4d5d0f014df
     - e4d5d0f014df (runs 026, 030 and 036)
   * - build/flow/quorn_fld/6_final.odb (release 1.0)
     - 82170c5c0864
     - 82170c5c0864 (runs 026, 030 and 036)
   * - build/flow/fld_part_1_1/6_final.odb (release 1.1)
     - bab6ad24b496
     - bab6ad24b496 (runs 030 and 036)
   * - build/flow/quorn_fld_1_1/6_final.odb (release 1.1)
     - ef934a983a93
     - ef934a983a93 (runs 030 and 036)
   * - build/flow/fld_part_1_2/6_final.odb (release 1.2)
     - 85ef845e7fa6
     - 85ef845e7fa6 (runs 035 and 037, development build)
   * - build/flow/quorn_fld_1_2/6_final.odb (release 1.2)
     - 68db6b4c321b
     - 68db6b4c321b (runs 035 and 037, development build)

The first ECO pass listed 15 partition and 8 top endpoints, as in run 035, and the second placed a hold cell before
each.

Steps
-----

The summary (build/checks_1_2/signoff/release.txt)::

   PASS signoff-fld_part_1_2     exit 0, 1302 s
   PASS signoff-quorn_fld_1_2    exit 0, 2800 s
   PASS check-scan               exit 0, 85 s
   PASS check-x                  exit 0, 1 s
   PASS check-collision          exit 0, 213 s
   PASS check-flat-sta           exit 0, 182 s
   PASS check-clock-levels       exit 0, 48 s
   PASS check-tm2                exit 0, 1 s
   PASS check-floorplan-part     exit 0, 3 s
   PASS check-floorplan-top      exit 0, 10 s
   PASS check-trunk-rule         exit 0, 1 s
   PASS reference                exit 0, 188 s
   PASS reference-sim            exit 0, 458 s
   PASS release-fld_part_1_2     exit 0, 1056 s
   PASS release-quorn_fld_1_2    exit 0, 2267 s
   PASS handoff                  exit 0, 624 s
   PASS check-handoff-timing     exit 0, 97 s
   PASS handoff-clock-latency    exit 0, 44 s
   PASS check-port-table         exit 0, 1 s

Sign-off with ``--record``, each comparing the lock::

   SIGNOFF PASS fld_part_1_2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS quorn_fld_1_2: 31 passed; not applicable: rebuilt, faults, record

The ``record`` item of each reads "figures were written to runs/signoff.csv, not compared" (15 and 16 figures);
runs/signoff.csv is committed from this run. Sign-off with ``--release``::

   SIGNOFF PASS fld_part_1_2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS quorn_fld_1_2: 32 passed; not applicable: rebuilt, faults

The line
``%Error: ... Assertion failed`` in the run's log is the same-word check's copy with the loop's forwarding broken,
on which the assertion must fire.

Figures of the ``--record`` sign-offs::

   fld_part_1_2:  setup_slack_ns=0.106534 hold_slack_ns=0.114146 power_mw=24.1695 cell_area_um2=342477
   quorn_fld_1_2: setup_slack_ns=0.119353 hold_slack_ns=0.083464 power_mw=135.612 cell_area_um2=509658

The worst paths: partition setup at slow from ``u_bank1.u_macro1.u_macro/B_DOUT[5]`` to
``u_bank1.u_lane_u.stored[5]`` (+0.107 ns), hold at fast from ``u_chan_table.write_data[8]`` to
``u_chan_table.g_entry[0].value[8]`` (+0.114 ns); top setup at slow from the port ``prof_ready`` to
``u_framer.u_fifo.out_data[16]`` (+0.119 ns), hold at fast from ``u_merger.g_slice[3].slice[26]`` to
``u_merger.mem_data[122]`` (+0.083 ns). IR drop 0.034% / 0.031% (partition VSS / VDD) and 0.049% / 0.100% (top);
clock slew at typical 122.95 ps and 78.75 ps; frozen against 1.1 with 0 changes in ports, pins, pin order,
outline, logic and placement at both levels; DRC (862 rules), LVS, routing and antennas pass.

Own checks and hand-off: scan shift 4 partition and 21 top chains with 28 and 58 spare flops tied off and on no
chain; flat timing at slow and fast in both modes; cross-level clocks; TM2.bR 0 violations; both floorplan checks;
the same 42 and 102 ruled nets as in 1.0, each routed with ``clock_trunk``. The hand-off (32 views with the spare
lists) agrees with sign-off in all 162 SDC port-group figures (largest difference 0.003 ps) and its timing models
agree with the routed levels within 0.039 ns (partition, slow, ``cfg_data[1]``). Mean clock arrival at the
registers: partition 1.550 / 1.001 / 0.691 ns, top 3.067 / 1.957 / 1.354 ns at slow / typ / fast (1.0: 1.479 /
0.953 / 0.655 and 3.031 / 1.947 / 1.359 ns). The sky130 reference passed its bench runs (458 s), and the port
table check passed.

The hand-off's netlists, Liberty views and spare lists are the same files as those of the development build's
hand-off in run 037; its GDS and SPEF files differ only by their run's dates, as in earlier runs.

Router iterations of the ECO's detailed route (second pass; elapsed time per iteration under ``-j3``)::

   fld_part_1_2   0th 2:23   1st 2:05   2nd 0:44   3rd 0:32
   quorn_fld_1_2  0th 7:13   1st 7:49   2nd 1:01   3rd 0:56

No iteration took 10 minutes.

Stage times under ``-j3`` (s): release 1.0 partition detailed route 1,080, ECO 2,081, mend 226; top detailed route
2,580, ECO 700, mend 39; recovery 520 (partition) and 969 (top); 1.2 ECO first pass 531 and 1,275, second pass 544
and 1,404; sign-off ``--record`` 1,302 and 2,800; hand-off 624.

Release 1.2 is made from this run: commit dfb0b24, every step passed. This run also builds 1.1's databases again
from an empty folder without a stop with the lock beside every sign-off; it does not run the 1.1 sign-offs or the
1.1 hand-off, which stay as run 030 made them.
