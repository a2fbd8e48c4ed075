Quorn-FLD design review
=======================

Each row is a fault found in the plan by working concrete cases through it against the requirements and by
recomputing its budgets. Rows 15 to 18 came from a second pass over the plan, and row 19 from the first synthesis.
Each row gives the failing case, its severity, the fix now in the design and the test or run that exercises it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Ten samples into bin 37: operation m reads port B at the edge at which operation m−3 writes the same word on
       port A, and the macro returns undefined data.
     - serious
     - The port B read is suppressed on any forwarding hit, and the memory wrapper asserts that no word is written
       and read at one edge.
     - bench run ``test=loop`` (one bin, period 2 and 3, assertion on), and ``make check-collision``, in which
       the same run without the read suppression must stop on the assertion
   * - 2
     - A top-side flop on the sample handshake makes ready a cycle late, and a room flag four cycles stale lets the
       predictor push five seeds into a two-entry queue.
     - serious
     - Sample ports run through one buffer each and no flop to each partition's skid buffer, and seeds use two
       credits per partition.
     - bench run ``test=backpressure``, with and without ``case=stall`` (every sample counted through stalls)
   * - 3
     - A core reset after an odd number of APB accesses leaves the toggles unequal, so the core replays the last
       write.
     - serious
     - Both bridge halves reset while either reset is low, released through a synchronizer in each domain, and
       accesses during reset complete with an error. The minimum reset length is derived in the interface
       specification.
     - bench reset runs (each reset in every cycle of a transfer, odd and even histories, access right after)
   * - 4
     - The running average is never cleared, so it starts from unwritten words, and a start phase on a rotation edge
       swaps away an untouched bank.
     - serious
     - Both average memories are cleared after reset and at a start, the first rotation loads the sum directly, and
       the first block of a run causes no swap.
     - bench run ``test=average`` (requests before and after the first rotation)
   * - 5
     - A registered scan enable at the partition boundary is itself a scan flop, so shift ends after one cycle.
     - serious
     - ``clk``, ``rst_n``, ``scan_en`` and ``scan_mode`` are not registered, and each partition has its own reset
       synchronizer with a scan bypass.
     - scan shift simulation through every chain (``make check-scan``): all four chains of the final partition in
       the clean build (run 014), and both placed levels in CI
   * - 6
     - An average request in every rotation of 2,100 cycles delays every drain, and the partitions stall.
     - serious
     - At most one average frame between two rotation frames, requests merged, and the stall-free rotation stated
       as 3,150 cycles with averages.
     - bench runs ``test=workload`` (window with an average frame) and ``test=average`` (back-to-back requests)
   * - 7
     - The spine cannot hold the macro stack, the corridor and the framer side by side.
     - serious
     - A corridor of about 240 um on the spine's west side, long control nets on TopMetal1, the framer south of
       the macros and 10 um halos.
     - top-level global route with no overflow (runs 012 and 014)
   * - 8
     - The partition height leaves at most 130 um for the band and halos, and moved with the cell estimate.
     - moderate
     - The partition height is fixed at 560 um by its macros, and a different cell area moves only the widths.
       Row 19 later moved the height to 578.34 um, above that minimum.
     - floorplan check of the partition in CI, of both levels in run 014
   * - 9
     - With 14 fraction bits an I sum of 160,000 overflows 32 bits, and an I sum read as signed 18 bits wraps.
     - moderate
     - 13 fraction bits, the I sum unsigned, and an arithmetic shift on a 33-bit difference.
     - bench run ``test=saturate`` (all four partitions at full scale into one bin)
   * - 10
     - Frozen forwarding registers carry a sum from rotation k into rotation k+2.
     - moderate
     - A bank's forwarding valid bits are cleared when it stops accumulating.
     - bench run ``test=loop`` (that bin sequence across two swaps)
   * - 11
     - A ``dphi`` write crosses at a point set by the synchronizer, so the partitions apply it at different samples.
     - moderate
     - Staging registers and a commit, with ``dphi`` and the shift carried in each seed entry and the weight latched
       at each drain.
     - bench run ``test=commit_table`` (the model predicts the first block that uses the commit)
   * - 12
     - An out-of-range channel reads a table entry that does not exist, and a missing ``smp_last`` merges blocks.
     - moderate
     - Channel and time blocks are defined, and an out-of-range or out-of-order sample is accepted, dropped and
       counted.
     - bench run ``test=errors``
   * - 13
     - SRAM input hold of up to 1 ns at slow is not budgeted.
     - moderate
     - In the partitions about 2,000 delay cells are budgeted and repaired at the macro pins. The top clocks its
       two average memories 1 ns ahead of the registers that write them, so their inputs need no delay cells.
     - hold at slow, typical and fast in the sign-off runs: the partition passes (+0.075 ns at fast, run 014), and
       the top's flow reads +0.72 ns at the average memories after the tree (run 016)
   * - 14
     - Insertion delay of 3.6 to 4.5 ns would take the 4.35 ns output budgets.
     - none
     - Port delays count from the mean clock arrival at the registers, and port registers stay within 300 ps (500 ps
       with macros) of it.
     - ``signoff`` checks ``sdc`` and ``clocks`` at the top: both pass in run 014
   * - 15
     - A second start without a reset adds the previous run's partial profile to rotation 0, and the merger loads
       it into the average.
     - serious
     - A start finishes the frame in progress, discards the seed queues, clears both banks of every partition and
       both average memories, and then issues the first seed.
     - bench run ``test=restart`` (stop and start in mid-rotation)
   * - 16
     - One domain's reset changes bridge signals that the other, running domain samples, so the register file can
       take a torn write and the APB master torn read data.
     - serious
     - Each bridge half sees the other domain's reset through a two-stage synchronizer on both edges. The hold
       registers have no reset.
     - bench reset runs (reset edge in every cycle of a transfer)
   * - 17
     - A commit during a run reloads the start phase, so the folding phase jumps.
     - moderate
     - The start phase is loaded only at a start. A commit continues the phase.
     - bench run ``test=commit_table``
   * - 18
     - A core reset in mid-traffic can leave the sub-bands one time block apart.
     - moderate
     - After a core reset or a start every group restarts at channel 0 of one time block. This is an integration
       rule, because nothing on the sample port identifies a time block.
     - bench reset run in mid-traffic, and the integration notes
   * - 19
     - The synthesized cell area is about 38% above the estimate. With the partition height held at 560 um, 52%
       flat utilization needs a 3,558 x 2,400 um die (1.48:1), which is not near 4:3.
     - moderate
     - The die is held at 4:3 and 52%, and the partition height follows the die height. It stays at least 560 um,
       so the macro rows and halos of row 8 still fit, and the accumulate band grows.
     - floorplan check: 52.05% flat utilization at the floorplan (runs 008 and 014)
