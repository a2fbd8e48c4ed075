035 Hold cells ahead of the ECO's route (development)
=====================================================

Runs 032 and 033 left hold at fast outside the 10 ps band asked of release 1.2 (partition +0.101 ns against
1.1's +0.115 ns, top +0.064 against +0.083 ns), because the clock trunks routed again with their rule come out
heavier. A hold repair after the route needed a second detailed route, which moved the trunks again and took the
partition's setup to +0.005 ns. This run places the hold cells before the one detailed route instead.

Stage
-----

flow/eco_resources.tcl now runs twice on each level, from the same 1.1 database. The first pass (build/flow/LEVEL_1_2/first)
is the stage of run 032 and 033 and, at its end, lists every endpoint whose hold fell below the 1.1 database's
worst in the same session (hold_endpoints.tsv, with hold and setup slack; endpoints with less than 1 ns of setup
would be left off, and none was). The second pass reads that list and, after the spares are placed and before
the decaps, puts an ``sg13g2_dlygate4sd1_1`` in front of each listed pin (``insert_buffer`` at the pin, then
``detailed_placement`` with every other cell locked), and routes once as before. ``insert_buffer`` appends a
number to the given name, so the cells are ``eco_hold_<k><number>`` and their nets ``eco_hold_net_*``. The resizer
refused the edit after the spares' database edits (EST-0104) until the parasitics were estimated and the start's
SPEF read again, as in the recovery stage.

Both passes ran in the development build, four threads, beside the release run of commit c865621 (the partition's
first pass with the stage script before the list's path reading was fixed; only the second pass's part of the
script changed after it).

.. list-table:: Hold cells
   :header-rows: 1

   * - level
     - first pass: endpoints below 1.1's hold
     - cells
     - distance to the pin
   * - ``fld_part`` (1.1: 0.1152 ns)
     - 15, from +0.1006 ns: 11 scan inputs (``SCD``) of the lanes, drain, channel table and rotator, 4 memory
       address inputs (setup 5.7 to 7.7 ns)
     - 15
     - 10 to 23 um
   * - ``quorn_fld`` (1.1: 0.0830 ns)
     - 8, from +0.0635 ns: ``u_merger.mem_data[103 to 121]`` from ``g_slice[3]`` (setup 4.4 to 5.1 ns)
     - 8
     - 4.5 to 18.7 um

Results
-------

.. list-table:: Flow figures (OpenROAD extraction)
   :header-rows: 1

   * - level
     - pass
     - setup (slow)
     - hold (fast)
     - mean register arrival slow / fast
     - longest router iteration
   * - ``fld_part``
     - first
     - +0.107 ns
     - +0.101 ns
     - 1.551 / 0.692 ns
     - 2 min 10 s
   * - ``fld_part``
     - second
     - +0.107 ns
     - +0.114 ns
     - 1.550 / 0.691 ns
     - 2 min 35 s
   * - ``quorn_fld``
     - first
     - +0.170 ns
     - +0.064 ns
     - 3.067 / 1.354 ns
     - 8 min 42 s
   * - ``quorn_fld``
     - second
     - +0.171 ns
     - +0.083 ns
     - 3.067 / 1.354 ns
     - 8 min 13 s

The router's iterations ran beside the release run's stages, so they are slower than in runs 032 and 033 (top
7 min 53 s there). Both passes finished with 0 router and 0 antenna violations, every trunk routed with its rule,
and no 1.1 cell moved. The partition's ``clk`` port net stays at 166.7 fF. Three partition endpoints remain below
0.1152 ns after the second pass, the lowest at +0.1141 ns, inside the band.

Sign-off of the partition (``signoff run signoff/fld_part_1_2.toml``, development build, no ``--record``) with the
band's goals::

    figures: ... power_mw=24.169 ... setup_slack_ns=0.10653 hold_slack_ns=0.11415 ...
    FAIL  goals        5 of 6 items passed, 0 s
            fail pending/hold_slack_ns/min: nothing fails under the pending row fld_part_1_2:goals:hold_slack_ns/min: remove the row

Every other check passed, the frozen check among them with the hold cells added and nothing more excepted. The
pending rows of the band were then removed, and both levels were signed off again whole (development build,
8 cores, no ``--record``)::

    figures: ... power_mw=24.169 ... setup_slack_ns=0.10653 hold_slack_ns=0.11415 ...
    SIGNOFF PASS fld_part_1_2: 31 passed; not applicable: rebuilt, levels, faults

    figures: ... power_mw=135.61 ... setup_slack_ns=0.11935 hold_slack_ns=0.083464 ...
    SIGNOFF PASS quorn_fld_1_2: 32 passed; not applicable: rebuilt, faults

.. list-table:: Against release 1.1 (run 030) and the band
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2, run 032 / 033
     - 1.2, this run
     - band
   * - partition setup / hold
     - +0.114 / +0.115 ns
     - +0.107 / +0.101 ns
     - +0.107 / +0.114 ns
     - met
   * - top setup / hold
     - +0.112 / +0.083 ns
     - +0.119 / +0.064 ns
     - +0.119 / +0.083 ns
     - met
   * - partition power
     - 24.157 mW
     - 24.163 mW
     - 24.169 mW
     - goal 24.2 mW, met by 0.031 mW
   * - top power with the partitions
     - 135.47 mW
     - 135.59 mW
     - 135.61 mW
     - goal 137.8 mW

Not run on these databases: the own checks, the hand-off, sign-off with ``--record`` and ``--release``, and a
release run. The databases of this run are build/flow/fld_part_1_2/6_final.odb and quorn_fld_1_2/6_final.odb of the
development build, which no release run has made.
