008 Outline at RTL freeze
=========================

The first outline kept the partition 560 um tall and widened the die to 3,558.24 x 2,400 um, an aspect of 1.48.
The outline is now derived the other way round. The die is 4:3, its core holds the flat cell and macro area at
52%, and the four partitions share the core's height. The areas are those of the synthesized netlists after scan
replacement and without the mapping buffers, as the floorplan check counts them.

The first derivation used the netlists at 16 channel-table entries (902,419 um² a partition, 708,523 um² at the
top) and gave a 3,371.52 x 2,528.82 um die with 593.46 um partitions. With ``CHANS`` = 8 (run 007) and the top's
register file smaller to match, that outline held the flat area at only 49.86%, outside the floorplan check's 52%
within 1, so the outline was derived again in the same way:

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - partition area
     - 273,662 (cells) + 4 x 150,650 (macros)
     - 876,263 um²
   * - top area
     - 332,115 (cells) + 2 x 150,102 (macros)
     - 632,320 um²
   * - flat area
     - 4 x 876,263 + 632,320
     - 4.14 mm²
   * - core at 52%
     - 4.14 / 0.52
     - 7.96 mm²
   * - core height
     - 645 rows of 3.78 um
     - 2,438.1 um
   * - die height
     - 2,438.1 + 2 x 18.9 (edge rows)
     - 2,475.9 um
   * - die width
     - 4/3 of the height, on the 0.48 um site grid
     - 3,300.96 um
   * - core width
     - 3,300.96 − 2 x 20.16
     - 3,260.64 um
   * - flat utilization
     - 4.14 mm² / (3,260.64 x 2,438.1)
     - 52.04%
   * - partition height
     - (645 − 3 x 10 channel rows) / 4, rounded down to 153 rows
     - 578.34 um
   * - channels between partitions
     - 10 rows
     - 37.8 um
   * - accumulate band
     - 578.34 − 2 x 219.77 (macro rows) − 2 x 10 (halos)
     - 118.8 um
   * - spine width
     - 250.08 (corridor) + 784.48 (macro) + 2 x 10 (halos), on the site grid
     - 1,055.04 um
   * - partition width
     - 3,260.64 − 40.32 (channel to the spine) − 1,055.04
     - 2,165.28 um

The three rows left over lie above the north partition. The spine is at its minimum, and the partitions take
the rest. A narrower partition would only have made the spine emptier, since the spine holds its cells at about
25% and each partition holds its cells and macros at 70%.

The floorplan checks pass on the placed levels:

::

   ok   flat utilization             52.05% at the floorplan (target 52% within 1)
   ok   level utilization            72.73% placed, 70.04% at the floorplan (cells and macros of this level)
   ok   outline                      2165.28 x 578.34 um, settings 2165.28 x 578.34
   ok   partition height             578.34 um (at least 560.00)
   ok   outline                      3300.96 x 2475.90 um, settings 3300.96 x 2475.90

The partition height check now holds the height to at least 560 um rather than to exactly 560 um.

Placement on this outline
-------------------------

On the first new outline (16 entries), the narrower partition left its front end 833 um wide, and at the old
target density of 0.60 the placer spread the front end evenly over it and filled the band. The rotator's product paths missed by 0.9 ns:

::

   place: WNS -0.916 ns, TNS -10.69 ns, 24555 cells, 357059 um2
   Startpoint: u_rotator.cosine[3]$_DFF_P_
   Endpoint: u_rotator.y_imag[8]$_DFF_P_
                                 -0.92   slack (VIOLATED)

A target density of 0.70 packs the front end again, as the first floorplan did. Repair then reached +0.089 ns,
and legalization took it back to -0.027 ns, so the repair stage now runs one more round of repair and
legalization where legalization left a negative slack.

.. list-table::
   :header-rows: 1

   * - run
     - target density
     - WNS (ns)
     - TNS (ns)
     - cell area (um²)
   * - new outline
     - 0.60
     - -0.916
     - -10.69
     - 357,059
   * - new outline
     - 0.70
     - -0.027
     - -0.03
     - 335,161
   * - new outline, second repair round
     - 0.70
     - +0.100
     - 0
     - 335,181

The same target density serves the outline at 8 entries, where the partition placed at +0.293 ns and the top at
+0.629 ns.

The specification's Floorplan table has since taken the values above.
