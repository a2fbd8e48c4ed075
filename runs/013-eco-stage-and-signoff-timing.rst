013 ECO stage and the flow's timing against sign-off's
=====================================================

Both levels now have a scripted ECO stage on the routed database (``flow/eco.tcl``, ``make part-eco``,
``make top-eco``), between detailed routing and fill. It reads the route's extracted wires for slow and fast and
then, on those wires:

- puts a buffer on each input port that meets logic directly (ports that drive only buffers, delay cells, blocks or
  antenna diodes, clock ports, ports held by case analysis and direct nets to a partition are left);
- puts a clock buffer beside each clock pin whose edge at slow is over 0.16 ns, and splits every clock net with more
  than eight sinks evenly over new buffers;
- repairs slew, capacitance and fanout with margins (held ports freed while it runs), then setup by sizing and pin
  swaps, buffering only what sizing leaves, then hold in up to three rounds to 0.05 ns, and puts a delay cell before
  any endpoint that hold repair leaves if its setup slack is 1 ns or more;
- keeps every unchanged cell locked, legalizes only new and resized cells, removes the wires of every net whose pins
  changed or moved, and routes them again with up to three antenna rounds.

The stage fails, and leaves no checkpoint, where the route leaves violations or where setup or hold ends negative
and more than 50 ps worse than at its start.

Trials on the layouts of runs 010 and 012
-----------------------------------------

These trials ran the stage on the routed partition of run 010 and the routed top of run 012, with the flow's
nominal extraction of that time. Each finding changed the script before the next trial.

.. list-table::
   :header-rows: 1

   * - trial
     - level
     - result after the ECO's route
     - finding
   * - 1
     - top
     - setup -0.861 to +0.055 ns, hold -0.110 / -0.072 to -0.051 / -0.013 ns, 0 router and antenna violations
     - setup repaired by sizing 15 gates; the hold left is ``smp_ready[3]``, a port with no buffer of the top's own
   * - 1
     - partition
     - setup +0.005 to -0.122 ns
     - nets created by repair had no wire estimate, and a memory's read data got the smallest buffer
   * - 2
     - top
     - netlist refused by sign-off's Yosys
     - ``insert_buffer`` gives a buffer and its net the same appended number, so they now take different names
   * - 3
     - partition
     - setup -1.755 ns, TNS -296.8 ns
     - the timer's own constant search, called in the stage, left scan_mode's constant stale behind a new buffer,
       and repair chased paths that sign-off holds; the stage now reads case values from a normal timing update
       and fails on such a loss
   * - 4
     - top
     - setup -0.213 ns, hold -0.048 / +0.027 ns
     - buffers placed on the placement estimate of their new nets reached +0.05 ns in repair but not once routed,
       so setup is now repaired by sizing first

A dry sign-off run of the top on trial 4's layout (with the partition of run 010) then gave these findings, each
now in the flow or the configuration:

- **Timing views and wires.** The flow read the kit's standard-cell Liberty (revision 0.1.4, November 2025) and
  nominal wires. Sign-off reads the flow platform's copy (revision 0.1.3) and scales the nominal extraction's
  capacitance by 1.12 at slow and 0.88 at fast. On the partition of run 010 the flow read +0.005 ns where sign-off
  read -0.010216 ns. With the platform's cell views and the same scaling, the flow's worst setup slack on that
  layout is -0.010216 ns, equal to sign-off's to the picosecond. Every extraction of the flow now writes one SPEF a
  corner scaled so. The memories' views stay the kit's: the platform's copy of the 512x64 memory differs only in a
  maximum capacitance that OpenROAD reads as zero.
- **scan_mode.** Held by case analysis, its net at the top was never repaired and reached 5.6 ns edges through its
  antenna diodes (electrical slew, 43 pins over). Repair now frees held ports while it runs.
- **Clock fanout.** Eight clock roots at the top drove 16 sinks, against Liberty's limit of 8. The tree stage and
  the ECO now split them.
- **Unread inputs.** ``apb_paddr[1:0]`` are unread, as the interface specification defines them, and are listed
  under ``[[allow]]``.
- **Reset into the partitions.** The reset crossing check found the raw core reset at the partitions' ``rst_n``
  pins, which are no flip-flops at the top. Each partition synchronizes it itself, and that entry is listed as a
  crossing that the partition's own run judges.
- **Output hold at smp_ready.** ``smp_ready[3]`` missed output hold by 0.05 ns at slow on a net that runs from the
  partition's pin straight to the die's edge, where the top has no rows. The partition now holds ``smp_ready`` 0.3 ns
  longer (its minimum output delay is -0.3 ns).
- **Slow edges at the top.** The top's worst path ran through a gate driving 0.19 pF with a 1.26 ns edge into a
  chain of the smallest buffers, which Liberty's 2.5 ns limit let stand. The top's flow repairs to 1 ns.

One more finding concerns the scripts themselves: OpenROAD reads its script as it runs, so a script edited under
a running stage broke that stage (``STA-0341``). Runs now start from a clone that is not edited while they run.

In the same dry run the grid, equivalence, placement, antenna (the partition's inputs aside) and corner checks
passed. LVS passed 11 of its 12 items and stopped on the partition: the top's LVS takes a partition as clean only
once the partition's own run has signed it off, and that run (run 011) was open. The dry run was stopped before
DRC, IR drop, power and the gate-level runs, once the findings above called for a new layout.
