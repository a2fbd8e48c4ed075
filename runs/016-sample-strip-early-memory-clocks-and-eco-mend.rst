016 Sample strip, early memory clocks and the ECO's mend rounds
===============================================================

These runs rebuilt the top from its netlist, on the routed partition of run 014, in build folders of their own. Each
idea was judged at global route before detailed routing, and the last variant was taken through detailed routing,
the ECO and its mend rounds. Four threads ran each stage. The partition and both netlists were those of run 014.

Causes
------

- Sample ports. The top had no rows between the die's west edge and the partitions, so its 160 sample ports ran
  straight to partition pins, and the flow held those nets untouched (sign-off's ``port_buffers``).
- Hold at the average memories. The tree builder makes one tree for the partitions, the average memories and the
  clock gates, balanced by their insertion delay, and one for the registers. The memories have no insertion delay,
  so they were clocked at 3.62 ns at slow against 2.84 ns at the registers that write them, while they want 0.94 ns
  of hold at slow (0.35 ns at fast). Hold at their inputs read -1.42 ns after the tree. The delay cells that mended
  it made the 1.47 ns edges at ``u_merger.u_avg_vu`` ``A_DIN[43]``. Their inputs have over 6 ns of setup slack.
- Capacitance. The ECO of run 014 found 114 outputs over their limit on the routed wires of the spine. Repair judges
  a net by its placement estimate once it takes it up, and some routed nets there run three times their Steiner
  length, so it left nine of them, and it left the slew of a memory input behind a hold buffer (1.31 ns on 0.15 pF
  in the first ECO below).
- Setup. The worst path runs from ``g_port[*].u_port.rvalid`` through eight levels of select logic into the output
  queue. At global route one ``a21oi_1`` drove 0.26 pF with a 3.4 ns edge.
- Antennas. In run 014 global routing put 352 jumpers on 285 nets, and detailed routing then found 167 nets over
  the limit. The 194 nets that took diodes in the router's rounds had read a median of 13% of the limit on the
  global routes after repair (``check_antennas -net`` on the global-route database of run 014).

Fixes
-----

- A strip of top rows, 10.08 um wide, between the core's west edge and the partitions, which moved 12.48 um east.
  The partitions keep a 2.4 um halo on that side and 10 um elsewhere, and the average macros now end at the core's
  east edge, so the corridor keeps 248 um. The first TopMetal1 straps of the grid come in pairs 2 um apart, so that
  a pair lies over the strip. Every port now gets a buffer (``buffer_ports``); the rule that left nets within 100 um
  of a partition pin untouched is gone.
- After the tree, each average memory's clock pin leaves its branch (whose buffers are removed at the end of the
  stage) and gets a buffer beside it, fed from the branch of the registers that write it, 1 ns ahead of their mean
  arrival at slow.
- Repair keeps 20% of every capacitance limit in hand before routing (``-cap_margin 20``).
- Global routing puts diodes, not jumpers, on long nets (``repair_antennas -diode_only``).
- The ECO repairs slew and capacitance again after its hold repair, takes hold to 0.1 ns, and then mends each pin
  that still misses on the routed wires: a driver takes the next drive strength of its cell, or a buffer beside it,
  and a load over its slew limit a buffer beside it. A second round (stage ``5_4_mend``) mends what the ECO's own
  routing left, on its own extraction.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - what it showed
   * - strip 20.16 um with the full 10 um halo, corridor 240 um
     - the corridor beside the macros at 100% at global route, and global route with its repair ran over 40 minutes
       (stopped)
   * - a 1 ns slew limit in repair, with the early memory clocks
     - -1.124 ns at global route before repair, against +0.024 ns without (stopped)
   * - layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above
     - overflow still left after 27 extra iterations of global routing (stopped)
   * - memory clock pins taken off the tree before it is built
     - the tree then clocked the gated registers 1.3 ns after the others (hold -1.04 ns at global route, 2,406
       endpoints); the pins now leave the tree after it is built
   * - memory clock fed from any clock net arriving early enough
     - at global route the chosen net, on the macro tree, arrived 0.8 ns later than estimated and hold at the memory
       fell to -1.00 ns; the feed is now taken from the writing registers' own branch
   * - destroying the memories' old branch buffers in the session that repairs next
     - the timer crashed in repair (signal 11); they are now removed just before the database is written
   * - jumpers kept at global route, with the rest of the final variant
     - global routing stopped in antenna repair on GRT-0183 (heap underflow) on a clock net; the variant with diodes
       only went on

Results of the final variant
----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold slow / fast (ns)
     - cells
     - cell area (um²)
     - time
   * - placement
     - +0.507
     - 0
     -
     - 20,126
     - 385,005
     -
   * - clock tree
     - +0.336
     - 0
     - -0.251 / -0.277
     - 21,523
     - 436,895
     - 1 min 6 s
   * - global route, before repair
     - -0.497
     - -12.20
     - -0.492 / -0.541
     - 21,813
     - 437,915
     -
   * - global route, after repair
     - +0.016
     - 0
     - +0.028 / -0.246
     - 23,932
     - 464,169
     - 7 min 10 s
   * - detailed route, extracted
     - -0.278
     - -5.20
     - +0.095 / -0.058
     - 24,084
     - 464,996
     - 41 min 44 s (run 014: 71 min 13 s)
   * - ECO, extracted
     - +0.058
     - 0
     - +0.237 / +0.056
     - 24,240
     - 467,190
     - 10 min 15 s
   * - mend round, extracted
     - +0.056
     - 0
     - +0.231 / +0.057
     - 24,240
     - 467,197
     - 5 min 56 s

The early memory clocks came out at 2.085 and 2.090 ns at slow against targets of 2.144 and 2.139 ns, fed from
``clknet_1_1_0_clk_regs`` and ``clknet_1_0_0_clk_regs``. After the tree, hold at the memory inputs was +0.72 ns at
slow on the placement estimate, and no delay cell went in front of them. Global routing put 765 diodes on long nets
in four rounds. Detailed routing then found 103 nets over the antenna limit after its first pass (run 014: 167),
and two rounds of diodes cleared them. It ended with no router violation and no antenna violation.

The first ECO, without the mend, ended at +0.020 ns setup and +0.055 ns hold at fast, with slews up to 1.31 ns at
four ``u_avg_vu`` data inputs, 2.92 ns at one ``o21ai_1`` of the output queue's path, and 0.30 to 0.35 pF on nine
outputs. The mend in the ECO upsized six registers and put five buffers in, and took the setup to +0.058 ns. Its
second round upsized four buffers and a register that the ECO's own routing had left at 0.30 to 0.35 pF. The final
reports at slow and at fast then list no slew or capacitance miss. They list one fanout of 10 against 8 at
``fanout13889/X``, whose net carries antenna diodes, which sign-off does not count as fanout.

The floorplan check of the placed top passed all its items, the new ones among them: the partitions 12.48 um east of
the core's edge and every sample port behind one buffer in the strip. Run on the placed top of run 014, it failed
five items: the four partitions at the core's edge and "0 of 160 sample ports meet one buffer in the strip".

What was not run here: sign-off of this variant, which a clean build runs (run 017). The variant differs from that
build only in comments of the top's configuration and in the memory wrapper's simulation-only reset input.
