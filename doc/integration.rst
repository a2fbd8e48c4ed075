Quorn-FLD integration notes
===========================

Quorn-FLD is delivered as a hardened block for IHP SG13G2. These notes list what the chip around it must provide and
what it may rely on. Ports, registers and frames are in the interface specification.

Neighbours
----------

- The dedisperser abuts the west edge and drives the four sample groups. Each group's ready comes from a flop, and
  the block allows 3.5 ns of outside delay on the sample inputs and on ``smp_ready``.
- The packetizer sits east of the block and receives the profile port. The block allows 4.35 ns of outside delay on
  ``prof_*`` in both directions.
- The spectrometer's 288-bit bus enters on the north edge and leaves on the south edge, two core cycles later. It
  allows 4.35 ns at each port.
- The APB master is on the north edge, with 9 ns of outside delay against the 20 ns APB clock.

Port delays are counted from the mean clock arrival at the block's registers, so the chip's clock tree must deliver
``clk`` to the block's pin at the latency that the block's timing view states.

Rules for software and the dedisperser
--------------------------------------

- After a core reset and at every start, every group must restart at the first sample of channel 0 of one time
  block. A start is made while every stream is paused at such a point. The sample port carries no time-block
  number, so the block cannot realign groups that are out of step.
- An access that ends with ``apb_pslverr`` found the bridge in reset and had no effect. Software repeats it. The bridge
  leaves reset within 8 APB cycles after both resets are high.
- Each reset must be held low for at least 3 APB clock cycles with both clocks running.
- A frame cut by a core reset has no ``prof_last``. The packetizer drops it at the next ``prof_first``.
- A commit that must apply at a known time block is written while the sample streams pause, because the first block
  that uses it is the next one that the predictor issues.

Power and layers
----------------

The block's grid reaches its supply pins on TopMetal2. The partitions route on Metal1 to Metal5 and the top up to
TopMetal1, so the chip may route over the block on TopMetal2 only where the block's straps leave room. The static
IR-drop limit of 3% per rail is shared as 1.5% for the partitions and 1.5% for the top, so the chip's own grid must
deliver the supply at the block's pins without further drop.

Test
----

``scan_mode`` must be low in functional operation. In scan shift both clocks run at 25 MHz, with 10 ns of outside
delay on the scan ports. The block has 21 chains: four in each partition, four in the top's core domain and one in
the APB domain. Memories are not tested by scan, and their BIST ports are tied inactive.

Hand-off views
--------------

``make layout`` builds each level to its GDS and final netlist under build/flow/, and ``make part-abstract`` and
``make top-abstract`` write each level's LEF and its Liberty view for each corner, each corner in a session of its
own. ``make handoff`` collects into build/handoff/ the GDS of both levels (the top's holds the partitions' and the
macros'), their LEF, Liberty per corner, final netlist and SPEF per corner (nominal extraction of the flow, about
11% under the sign-off extraction), and the SDC of each level and mode.
