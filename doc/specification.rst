Quorn-FLD design specification
==============================

Quorn-FLD is the single-pulse polarimetric folder of the pulsar timing back end. It sits behind the channelizer and
the coherent dedisperser, takes four channel groups of dual-polarization voltage samples, and folds them into pulse
profiles of Stokes I, Q, U and V in 512 phase bins. This is its port from sky130 to IHP SG13G2 at 115 MHz. The
function is that of the sky130 design, and the interface specification gives every port, register and frame.

The block has four identical hardened partitions (``fld_part``, instances ``u_part0`` to ``u_part3`` from north to
south) and a top level (``quorn_fld``) with the APB bridge, register file, phase predictor, merger, framer and the
spectrometer through bus. It holds 18 SRAM macros: four ``RM_IHPSG13_2P_512x32_c2_bm_bist`` in every partition and
two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` at the top.

Throughput
----------

Each partition takes one sample a cycle and makes one bin update a cycle, so the four take 460 MS/s at 115 MHz
against the 400 MS/s that the array delivers. The workload run of the testbench measures the rate over a window of
continuous traffic that contains a rotation boundary and an average frame, and the specification's goal is 455 MS/s
or more.

Partition
---------

The partition's pipeline runs from the west edge to the profile store at the east end.

- A skid buffer registers ``smp_*``, and ``smp_ready`` comes from a flop, so the dedisperser sees a registered
  ready and two samples of slack.
- The front end tracks channel blocks and time blocks, drops out-of-range and out-of-order samples, and pops the
  seed queue at each channel 0.
- The channel table holds ``CHANS`` entries in flops (12-bit cosine, 12-bit sine, 16-bit phase offset). The top
  writes it over ``cfg_*``, and an entry is read once, at the first sample of a channel block.
- The rotator forms the eight 8x12 products of the Jones rotation and rounds to 10 bits.
- The detector forms the squares and cross products, then I, Q, U and V.
- The requantizer rounds by the seed's shift and saturates to 8 bits.
- The phase accumulator loads seed plus channel offset at each channel block and adds ``dphi`` every sample. The bin
  is the top 9 bits of the 32-bit phase.
- The profile store has two banks of two ``sram_2p_512x32``. Macro 0 of a bank holds I and Q, and macro 1 holds U
  and V, as 16-bit saturating sums.

Accumulate loop
~~~~~~~~~~~~~~~

The loop from the bin-address register to the write port is limited to five clock edges, and it uses four.

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - 0
     - bin address, bank bit and Stokes values registered; forwarding compares start
   * - 1
     - macro samples the read address on port B; compares registered as the forwarding select
   * - 2
     - read data captured in flops beside the macro pins
   * - 3
     - forwarding mux and 16-bit saturating adder, sum registered
   * - 4
     - port A writes the sum

A read at edge k cannot see the writes of the three operations before it, so the adder takes the youngest of the
write register (operation k−1), two history registers (k−2 and k−3) and the read data. The compare is made a cycle
ahead, so the add cycle holds only the mux and the adder. On any hit the port B read is suppressed, because the
macro has no conflict handling and operation k−3 writes the same word at the edge at which k would read it. The
``sram_2p_512x32`` wrapper asserts that no word is written on port A and read on port B at one edge. The
assertion is checked in every cycle from the edge after the first one that sees the partition's synchronized reset
low, which the wrapper takes on its ``rst_n`` input for this alone. Before that, a simulation from a random or
all-ones start drives the ports from state that no reset has cleared.

Each operation carries its bank bit, and forwarding is only between operations of the same bank. The forwarding
valid bits of a bank are cleared when it stops accumulating, before its slices are gated, so a frozen history
register can never add an old sum into a later rotation.

The read path sets the loop's shape. At the slow corner read data leaves the macro 6.62 ns after the clock, and
8.695 − 0.26 − 1.05 x 6.62 − 0.25 leaves 1.24 ns for wire, skew and the capture flop's setup. The read data
therefore goes straight into flops placed beside the pins.

Drain, clear and swap
~~~~~~~~~~~~~~~~~~~~~

The draining bank reads bin b on port B for the top and writes zero to bin b on port A two cycles later. The top
broadcasts one drain request every four cycles, because the profile port takes four beats a bin, so a drain takes
2,048 cycles plus the pipeline latency. After ``rst_n`` is released, and at every start, each partition clears both
banks in 512 cycles with ``smp_ready`` low.

A marked seed entry makes the partition swap banks at the first sample of its time block. If the other bank is not
yet clean, the partition holds ``smp_ready`` low until it is and counts the cycles. ``sts_swap`` is sent once the
last write of the old rotation has left the loop, so the top never drains a word that is still being written.

Top
---

- The APB bridge runs its front half on ``apb_clk`` and passes each access to its back half in the core domain with
  a request toggle through ``sync_2ff``. The back half performs it and returns an acknowledge toggle. Address and
  data are held until the acknowledge, so they cross as qualified data.
- Both halves are reset while either reset is low. Each half sees its own reset directly and the other domain's
  reset through a two-stage synchronizer on both edges, so no signal of a running domain changes between its clock
  edges. The toggles therefore restart equal after any reset.
- The register file is in the core domain. Control bits, counters, the table write and the average request act at
  once. The start phase, block increment, ``dphi``, shift and weight are staged and take effect on a start or a
  commit.
- The phase predictor issues one seed entry a time block to every partition, on two credits per partition.
- The merger drains rotation k once all four partitions have swapped, sums the four sub-bands per bin, and updates
  the running average in the two ``sram_1p_512x64``. One single-port read and one write fit in the four-cycle bin
  slot.
- The framer sends rotation and average frames. A FIFO absorbs ``prof_ready`` low, and drain requests are issued on
  credit, so backpressure reaches the partitions as a stall and never as a loss.
- The spectrometer bus passes ``thru_in`` to ``thru_out`` through exactly two stages of 288 flops with no reset and
  no enable.

Clocks, resets and test
-----------------------

One core clock tree drives the top's flops, the two average macros and the four partitions' ``clk`` pins. Each
partition has its own tree, and the top balances against the insertion delay in the partitions' timing views. The
two average macros are clocked 1 ns at slow ahead of the registers that write them, from the same branch, because
they want up to 0.94 ns of input hold at slow and their inputs have over 6 ns of setup slack. Their read paths gain
the same time.

.. list-table::
   :header-rows: 1

   * - Clock
     - SDC name
     - Functional
     - Scan shift
   * - ``clk``
     - ``clk_core``
     - 115 MHz
     - 25 MHz
   * - ``apb_clk``
     - ``clk_apb``
     - 50 MHz, asynchronous to ``clk_core``
     - 25 MHz

``clk_gate`` wraps ``sg13g2_slgcp_1`` with ``scan_en`` on its test enable. The channel table, the idle bank's slices,
the merger and framer when idle, and the register file are gated.

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain, both active low. ``rst_n`` reaches every partition
raw, and each partition has its own ``rst_sync`` with the ``scan_mode`` bypass at its output. With ``scan_mode`` low a
partition leaves reset at the second rising edge of ``clk`` after ``rst_n`` rises, and its ``smp_ready`` rises 514
edges later, when its clear has ended. The boundary does not register ``clk``, ``rst_n``, ``scan_en`` or
``scan_mode``, because a registered scan enable would itself be a scan flop and would end shift after one cycle.

Every flop is a scan flop. Chains stay inside one clock domain and never end on a synchronizer's first stage. Each
partition has four chains, and the top adds four core chains and one APB chain. With ``scan_mode`` high the reset
synchronizers are bypassed and the macro enables are held low. SRAM BIST inputs are tied inactive, ``A_DLY`` and
``B_DLY`` are tied high, and ``VDDARRAY!`` is joined to ``VDD``.

Floorplan
---------

Data flows from west to east and the spectrometer bus from north to south. The four partitions are horizontal strips
stacked on the west side. Each faces the west edge for its samples and touches the spine for its seeds,
configuration, drains and status. Between the core's west edge and the partitions a strip of top rows holds one
buffer for every sample port. The spine on the east side holds all top logic, the two average macros and the spectrometer bus.

The outline follows from the synthesized netlists. The die is 4:3, its core holds the flat cell and macro area at
52%, and the four partitions share the core's height. The areas are those after scan replacement, without mapping
buffers.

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
   * - partition height
     - (645 − 3 x 10 channel rows) / 4, rounded down to 153 rows
     - 578.34 um
   * - channels between partitions
     - 10 rows
     - 37.8 um
   * - accumulate band
     - 578.34 − 2 x 219.77 (macro rows) − 2 x 10 (halos)
     - 118.8 um
   * - sample strip
     - 10.08 (rows for the sample ports' buffers) + 10 (partition halo)
     - 20.16 um
   * - spine width
     - 239.6 (corridor) + 10 (halo) + 784.48 (macro), the macros ending 0.8 um inside the core's east edge
     - 1,034.88 um
   * - partition width
     - 3,260.64 (core) − 20.16 (sample strip) − 40.32 (channel to the spine) − 1,034.88
     - 2,165.28 um

The plan's first estimate held the partition at 560 um and took 1.16 mm² of cells. The synthesized cells take about
38% more, so a 560 um partition would have needed a 1.48:1 die. The partition height therefore follows the 4:3 die,
stays above the 560 um that its macro rows and halos need, and the extra height goes to the accumulate band.
Utilization is the flat ratio of cell area plus macro area to core area at the floorplan, and the floorplan check
measures it. The outline is fixed from RTL freeze on.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 216dc6b, the last commit that changed a file under rtl/. The sign-off layouts of
both levels are built from it, and a later RTL change needs a reason from a report, a review or a failing test.
The outline is fixed with it: the die is 3,300.96 x 2,475.9 um (4:3) and the core 3,260.64 x 2,438.1 um, and the
flat utilization at the floorplan, cell and macro area of both levels over the core area, is 52.05% as the
floorplan check measured it on the clean build of run 014.

In a partition the four macros sit at the east end in two rows of two. Bank 0 is on top in N orientation with its
pins facing down, and bank 1 is below in FS orientation with its pins facing up. The 119 um band between them holds
the four accumulate slices, bit-sliced under the data pins, because each macro spreads its data pins over its 685 um
edge and keeps address and control pins in the middle. The front end fills the west part of the strip.

In the spine a corridor of about 240 um runs the full height along its west side. It carries the spectrometer bus
on vertical layers with its two stages at about one third and two thirds of the height, and the drain, seed,
configuration and status buses between the partitions and the middle of the spine. The long north-south control
nets run on TopMetal1. The two 512x64 macros sit east of the corridor at mid-height with their pins facing each
other across the merger. The framer sits south of them against the east edge, at the ``prof_*`` pins. The APB
bridge, register file and phase predictor sit at the north end below the APB pins. Macro halos are 10 um.

The framer's queue spreads over about 800 um below the lower macro, and its write data and read select reach all
16 entries. Repair at the top therefore buffers every net longer than 500 um, so that no single gate drives such a
net across the framer.

Partitions route on Metal1 to Metal5, place their grid on Metal5 and TopMetal1, and bring their supply pins out on
TopMetal1. The top routes up to TopMetal1 and owns TopMetal2 for power. Metal5 straps cross every SRAM's Metal4
supply pins. TopMetal2 lines keep 5 um apart where one is wider than 5 um and they run side by side for over 50 um
(the kit's rule TM2.bR). The 3% static IR-drop limit per rail is shared as 1.5% for the partition and 1.5% for the
top, because the drops of the two levels add.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - core clock
     - 8.695 ns, 260 ps setup and 50 ps hold uncertainty, 5% OCV; setup at slow 1.08 V 125 C, hold at slow and fast
   * - samples, west
     - 3.5 ns input delay, and 3.5 ns output delay on ``smp_ready``
   * - profiles, east
     - 4.35 ns output delay, and 4.35 ns input delay on ``prof_ready``
   * - APB, north
     - 9 ns in and out against the 20 ns ``clk_apb``
   * - spectrometer bus
     - 4.35 ns at each port, exactly two register stages inside
   * - SRAM read
     - 8.695 − 0.26 − 1.05 x 6.62 − 0.25 = 1.24 ns for wire and skew, so read data goes to flops beside the pins
   * - SRAM input hold
     - up to about 1 ns at slow (DIN 1.04, ADDR 0.85), so about 0.7 ns of delay cells on each of about 1,700 SRAM
       inputs, about 2,000 cells in the estimates
   * - scan shift
     - 40 ns, scan ports 10 ns in and out
   * - crossings
     - each APB and core crossing bounded by set_max_delay of one core period

Port delays count from the mean clock arrival at the registers, so the insertion delay of the tree is not taken
from the port budgets. The port registers must instead stay within 300 ps (500 ps with macros) of that mean, and are
not moved to short unbalanced branches.

The partition's ports have budgets of their own, which its sign-off configuration holds and its SDC applies, each
counted from the partition's mean clock arrival. The sample ports, which the top drives through one buffer each in
the strip at the die's west edge, get 4.0 ns in and out, and the top's 3.5 ns at the die edge leaves 0.5 ns for
that buffer and its wires.
At the fast corner the top clocks the partition about 0.4 ns after its own registers, so the sample inputs carry a
minimum input delay of −0.5 ns and the partition takes that hold margin. The spine ports (seed, configuration, drain
and status) get 4.35 ns, half the core period, and the reset and test ports 6.5 ns. In scan shift the spine ports
get 20 ns and the others 12.5 ns.
The top brings ``rst_n`` and the scan inputs from its north edge through its own buffers, so they reach the
partition pins well after the partition's mean clock arrival. Their minimum input delay is 0.5 ns in both modes,
and the top holds each instance's pins to it in its own hold repair, where the wire from the edge is short. With a
minimum of 0.0 the partition put two delay cells behind these pins (about 1.3 ns at slow, 0.5 ns at fast), which
the far instance's functional setup from the north edge could not afford: in run 019 the top missed setup by
0.115 ns from ``scan_in[13]`` into ``u_part3``, while at fast every path from these ports into a partition had at
least 0.5 ns of hold slack.

Size
----

The estimates are 17,500 cells per partition and 10,000 at the top, with ``CHANS`` = 16. The channel table moves the
partition count most, and ``CHANS`` may lie between 8 and 24. At synthesis the partition has 17,554 cells at
``CHANS`` = 8, 18,664 at 16 and 19,643 at 24, buffers excluded, so ``CHANS`` = 8 is the value within 8 to 24 that
comes nearest the partition estimate, and the design uses it. The top has 13,104 cells. It is over its estimate
because of the framer's output FIFO, the merger's average lanes and the register file's staging and counter
registers. The run records of the first synthesis and of the channel-table size give the counts per unit.

Verification
------------

A bit-exact reference model of the whole block follows the interface specification and writes stimulus and
expected frames to tests/cases/ with its generator. The self-checking top-level testbench replays them, checks
every profile beat and APB read, and exercises each reset alone, together, at its minimum length, in mid-traffic,
after odd and even access histories and in each cycle of a transfer between the clocks. Its workload run prints the
sample rate.

``signoff`` judges both levels, partition first. The project's own short scripts check flat timing across the
hierarchy, a scan shift simulation through every chain, a four-state Icarus run with no unknown control output after reset, flat
utilization, cross-level clock skew and insertion delay, and TopMetal2 spacing.

The sky130 reference is the same RTL with the ``sram_*`` and ``clk_gate`` wrappers on sky130 cells and macros,
synthesized at 100 MHz, with its netlist passing the top testbench. Figures that rest on its typical-only SRAM model
are estimates.
