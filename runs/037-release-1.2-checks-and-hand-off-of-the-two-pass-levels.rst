037 Own checks and hand-off of the two-pass 1.2 levels (development)
======================================================================

Run 035 made the 1.2 databases with the two-pass ECO stage (hold cells ahead of the one detailed route) and signed
them off in the development build without ``--record``. This run is the rest of a release's work on those same
databases in the development build, at commit dfb0b24 (whose stage scripts are those of run 035):
build/flow/fld_part_1_2/6_final.odb (sha256 85ef845e7fa6) and build/flow/quorn_fld_1_2/6_final.odb (68db6b4c321b).

Commit dfb0b24 also changes the release rules: each sign-off and check writes its status and the release bars, the
hand-off and the reference now run after a failed step, and only the summary at the end fails. Run 036 had stopped
before the release bars because the summary of ``make signoff-1-2`` failed on the open sign-offs.

Own checks
----------

``make signoff-1-2-checks`` with the 1.2 settings (the flat timing reads the netlist and SPEF of run 035's
sign-offs of these databases)::

   PASS check-scan               exit 0, 79 s
   PASS check-x                  exit 0, 0 s
   PASS check-collision          exit 0, 1 s
   PASS check-flat-sta           exit 0, 215 s
   PASS check-clock-levels       exit 0, 61 s
   PASS check-tm2                exit 0, 1 s
   PASS check-floorplan-part     exit 0, 3 s
   PASS check-floorplan-top      exit 0, 8 s
   PASS check-trunk-rule         exit 0, 2 s

The four-state run and the same-word assertion run on the RTL bench and reused its compiled model, hence their
times. The summary of this target also lists the two sign-off steps, which it reads as missing because run 035's
sign-offs ran outside make, so the target itself exited with an error; the nine checks above passed. Scan shift:
21 top and 4 partition chains. TM2.bR: 0 violations. Trunk rule: the same 42 and 102 nets as in 1.0, each routed
with ``clock_trunk``.

Hand-off
--------

``make release-1-2-handoff``::

   PASS handoff                  exit 0, 516 s
   PASS check-handoff-timing     exit 0, 111 s
   PASS handoff-clock-latency    exit 0, 46 s
   PASS check-port-table         exit 0, 1 s

The hand-off holds 32 views of both levels with the spare lists (build/handoff_1_2/spares/fld_part.tsv and
quorn_fld.tsv). Its SDCs agree with sign-off's timing in all 162 port-group figures, the largest difference
0.003 ps (bound 5 ps). The timing models agree with the routed levels within 0.039 ns (partition, slow,
``cfg_data[1]`` setup); the largest differences per corner are 0.039 / 0.028 / 0.019 ns (partition, slow / typ /
fast) and 0.023 / 0.018 / 0.016 ns (top), against the own bound of 0.05 ns.

Mean clock arrival at the registers from the hand-off's latency table, against release 1.0 (run 026):

.. list-table::
   :header-rows: 1

   * - level
     - slow
     - typ
     - fast
   * - ``fld_part``
     - 1.550 ns (+0.071)
     - 1.001 ns (+0.048)
     - 0.691 ns (+0.036)
   * - ``quorn_fld``
     - 3.067 ns (+0.036)
     - 1.957 ns (+0.010)
     - 1.354 ns (−0.005)

Pictures
--------

``make part-eco-image top-eco-image`` drew runs/fld_part-1.2-spares-decaps.png, fld_part-1.2-spare-group.png,
quorn_fld-1.2-spares-decaps.png and quorn_fld-1.2-spare-group.png again from these databases (364 spare cells in
14 groups and 19,844 decaps in the partition, 743 spare cells in 33 groups and 139,873 decaps in the top).

CI
--

``env -u HOME bash .ci/run`` in a fresh clone of dfb0b24: 16 passed, 0 failed, 24 minutes.

Not run here: sign-off with ``--record`` and ``--release`` on these databases, and a release run from an empty
folder; both are the release run of dfb0b24.
