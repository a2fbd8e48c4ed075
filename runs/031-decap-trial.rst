031 Decap trial on both 1.1 levels
==================================

Release 1.0 and 1.1 fill their free sites with plain filler, because the first fill script (flow/final.tcl) states
that the kit's decap cells break M1.b beside some neighbours. No run recorded which neighbours, so ``make
decap-trial`` looks for the marker. It takes each level's signed-off 1.1 database, removes the filler, fills every
gap with ``sg13g2_decap_8`` and ``sg13g2_decap_4`` (larger first, ``sg13g2_fill_2`` and ``sg13g2_fill_1`` for the
rest of a gap) on the routed layout, streams the GDS with flow/gds.py and runs the kit's KLayout deck on it. The
partition is checked with every rule of the deck, the top with the Metal1 and Via1 tables (its partitions are the
1.1 partition's GDS). As a control, the partition's DEF is written again with every ``sg13g2_decap_4`` moved
0.10 um to the right, off its site, and checked with the Metal1 table.

Results
-------

.. list-table:: Decap trial (scripts/decap_trial/, ``make decap-trial`` at the commit of this record)
   :header-rows: 1

   * - layout
     - decaps placed
     - deck
     - markers
   * - partition 1.1, decaps in every gap
     - 16,972 ``decap_8``, 3,290 ``decap_4``
     - every table, deep mode (722 s)
     - 0
   * - top 1.1, decaps in every gap
     - 136,156 ``decap_8``, 4,490 ``decap_4``
     - Metal1 and Via1 (404 s)
     - 0
   * - partition, ``decap_4`` 0.10 um off its site
     - as above
     - Metal1
     - 534 M1.b

The marker names and places of the control, counted by the masters on either side of each marker
(scripts/decap_trial/markers.py)::

    build/decap_trial/fld_part/shifted.lyrdb: 534 markers M1.b 534
         476  M1.b beside sg13g2_decap_4 and sg13g2_tiehi
          40  M1.b beside sg13g2_decap_4 and sg13g2_o21ai_1
          14  M1.b beside sg13g2_and2_1 and sg13g2_decap_4
           4  M1.b beside sg13g2_decap_4 and sg13g2_nand2b_2

Diagnosis
---------

On its sites a decap breaks no rule beside any neighbour that the two levels have, nor against the routed wires.
The decap's Metal1 comes to 0.13 um of its left and right edges (``decap_4``; 0.175 and 0.155 um for ``decap_8``),
and no kit cell draws Metal1 closer than 0.105 um to its edge (``sg13g2_and2_1``), so two abutting cells keep at
least 0.235 um against the 0.18 um of M1.b. The marker appears only when a decap stands off the site grid: moved
0.10 um to the right, each ``decap_4`` comes 0.135 um from the Metal1 at the left edge of the cells that draw it
within 0.135 um (``sg13g2_tiehi``, ``sg13g2_o21ai_1``, ``sg13g2_nand2b_2``), and 534 of the 3,290 had such a
neighbour. The statement in flow/final.tcl is therefore not reproduced, and no neighbour rule, spacer or
orientation is needed. Release 1.2 places decaps in every gap of four sites or more (flow/eco_resources.tcl).

Not checked in this trial: the top's other tables with decaps, which sign-off's DRC of release 1.2 runs, and the
density rules, which no release runs.
