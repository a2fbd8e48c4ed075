Quorn-FLD interface specification
=================================

Quorn-FLD folds four channel groups of dual-polarization voltage samples into polarimetric pulse profiles. Each
group feeds one partition, which rotates every sample by its channel's inverse Faraday rotation, forms Stokes I, Q,
U and V, requantizes them to 8 bits and adds them into one of 512 phase bins of the current rotation. At each
rotation boundary the top drains the four sub-band profiles, sends them as a rotation frame on the profile port, and
folds their sum into a running average that software can request as an average frame.

This document gives everything that is seen at the ports and registers. Numbers in it are exact and binding for the
RTL, the reference model and the testbench.

Clocks and domains
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Frequency
     - Notes
   * - ``clk``
     - core
     - 115 MHz (8.695 ns)
     - samples, profiles, spectrometer bus, register file and all partitions
   * - ``apb_clk``
     - APB
     - 50 MHz (20 ns)
     - asynchronous to ``clk``, APB bridge front half only

In scan shift both clock ports run at 25 MHz. Every port is sampled or driven on the rising edge of its clock.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, active low, asynchronous assertion
   * - ``apb_clk``
     - in
     - 1
     - north
     - APB clock
   * - ``apb_rst_n``
     - in
     - 1
     - north
     - APB reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - north
     - test mode, held low in functional operation
   * - ``scan_in``
     - in
     - 21
     - north
     - scan chain inputs (bits 4p to 4p+3 partition p, 16 to 19 top core, 20 APB)
   * - ``scan_out``
     - out
     - 21
     - north
     - scan chain outputs, same order
   * - ``smp_valid``
     - in
     - 4
     - west
     - sample valid, one bit a group
   * - ``smp_ready``
     - out
     - 4
     - west
     - sample ready, driven from a flop
   * - ``smp_data``
     - in
     - 128
     - west
     - group g in bits 32g+31 to 32g
   * - ``smp_chan``
     - in
     - 20
     - west
     - channel index, group g in bits 5g+4 to 5g
   * - ``smp_last``
     - in
     - 4
     - west
     - last sample of a channel block
   * - ``prof_valid``
     - out
     - 1
     - east
     - profile beat valid
   * - ``prof_ready``
     - in
     - 1
     - east
     - profile beat ready
   * - ``prof_data``
     - out
     - 64
     - east
     - profile beat
   * - ``prof_first``
     - out
     - 1
     - east
     - high on the header beat of a frame
   * - ``prof_last``
     - out
     - 1
     - east
     - high on the last beat of a frame
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - north
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - north
     - byte address, bits 1 and 0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - north
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - north
     - read data
   * - ``apb_pready``
     - out
     - 1
     - north
     - transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - north
     - high only for an access that found the bridge in reset
   * - ``thru_in``
     - in
     - 288
     - north
     - spectrometer bus in
   * - ``thru_out``
     - out
     - 288
     - south
     - spectrometer bus out

Sample port
-----------

Each group g is a valid/ready stream. A sample is transferred on a rising edge of ``clk`` at which
``smp_valid[g]`` and ``smp_ready[g]`` are both high. Its fields are two's complement 8-bit values.

.. list-table::
   :header-rows: 1

   * - Bits of ``smp_data`` (group g at offset 32g)
     - Field
   * - 7 to 0
     - X_I
   * - 15 to 8
     - X_Q
   * - 23 to 16
     - Y_I
   * - 31 to 24
     - Y_Q

``smp_chan`` carries the channel index and ``smp_last`` marks the last sample of a channel block. A partition
accepts one sample every cycle in steady state. ``smp_ready`` is low while the core is in reset, during the
512-cycle clear that follows a reset or a start, while no seed entry is available for a time block that is about
to begin, and while a bank swap waits for the other bank to be drained and cleared.

Channel blocks and time blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel block is the run of samples from the first sample after a ``smp_last`` (or the first sample after a
reset or a start) up to and including the next sample with ``smp_last`` high. Its channel is the ``smp_chan`` of
its first sample. A time block is the channel blocks of channels 0 to ``CHANS`` − 1 in that order. ``CHANS`` is the
number of channel-table entries per partition (a parameter of the RTL, 8 to 24).

Each partition keeps the channel that it expects next, which is 0 after a reset or a start.

- A channel block whose channel is 0 begins a new time block and takes the next seed entry. This holds even when
  the partition expected another channel, so a partition that missed part of a time block falls back in step at
  the next one.
- A channel block whose channel equals the expected one is processed, and the expected channel then becomes the
  next one, modulo ``CHANS``.
- Any other channel block, including every channel index of ``CHANS`` or more, is accepted and dropped. The
  expected channel does not change.
- Inside a processed channel block, a sample whose ``smp_chan`` differs from the block's channel is dropped. The
  block still ends at the next ``smp_last``, and the expected channel advances as if the block were whole.

Every dropped sample increments the partition's ``DROP_COUNT``. A dropped sample needs no seed entry, so no stall.

Note that one missing ``smp_last`` merges two channel blocks. The second one's samples are dropped, and the next
channel blocks are dropped up to the next channel 0.

Arithmetic
----------

All operations are on two's complement integers, exact unless a step below rounds or saturates. ``>>>`` is an
arithmetic shift right, which rounds toward minus infinity.

Rotation
~~~~~~~~

The channel-table entry holds ``cos`` and ``sin`` as signed 12-bit values scaled by 2\ :sup:`−11`. With
X = X_I + jX_Q and Y = Y_I + jY_Q:

.. code-block:: text

   XR_I = (cos*X_I - sin*Y_I + 1024) >>> 11
   XR_Q = (cos*X_Q - sin*Y_Q + 1024) >>> 11
   YR_I = (sin*X_I + cos*Y_I + 1024) >>> 11
   YR_Q = (sin*X_Q + cos*Y_Q + 1024) >>> 11

Each result lies in −256 to 256 and is carried in 10 bits.

Detection
~~~~~~~~~

.. code-block:: text

   PX = XR_I*XR_I + XR_Q*XR_Q
   PY = YR_I*YR_I + YR_Q*YR_Q
   I  = PX + PY
   Q  = PX - PY
   U  = 2*(XR_I*YR_I + XR_Q*YR_Q)
   V  = 2*(XR_I*YR_Q - XR_Q*YR_I)

I lies in 0 to 262,144, Q in −131,072 to 131,072, and U and V in −262,144 to 262,144.

Requantization
~~~~~~~~~~~~~~

With ``shift`` taken from the time block's seed entry (0 to 15), each of I, Q, U and V becomes

.. code-block:: text

   r = v                              if shift = 0
   r = (v + 2**(shift-1)) >>> shift   otherwise

and is then saturated to 8 bits: I to 0 to 255, and Q, U and V to −128 to 127.

Phase and bin
~~~~~~~~~~~~~

The phase is a 32-bit unsigned fraction of a rotation, modulo 2\ :sup:`32`. For sample n (counted from 0) of a
processed channel block of channel c in a time block with seed phase ``seed`` and increment ``dphi``:

.. code-block:: text

   phase = (seed + offset[c]*65536 + n*dphi) mod 2**32
   bin   = phase >> 23

where ``offset[c]`` is the 16-bit unsigned phase offset of the channel's table entry. n counts every sample of the
channel block, dropped ones too. A block that crosses the phase wrap folds its tail into the low bins of the same
profile.

Profile accumulation
~~~~~~~~~~~~~~~~~~~~

Each partition holds a profile of 512 bins of four 16-bit sums. A processed sample adds its requantized I, Q, U and V
to its bin, each with saturation: I to 0 to 65,535, and Q, U and V to −32,768 to 32,767. Sums start at zero at
each rotation. Any sequence of bins is handled at one sample a cycle, with exactly these results, including runs of
samples into one bin.

Rotations
---------

The phase predictor in the top issues one seed entry a time block to every partition. It holds a 48-bit phase P
whose bits 47 to 32 count rotations and whose bits 31 to 0 are the fraction.

- At a start, P = START_PHASE (rotation count 0), and the active settings are loaded from the staging registers.
- Each issued entry carries P[31:0] as the seed phase, the active DPHI and SHIFT, and a mark bit. P then advances
  by the active block increment (BLOCK_INC_INT, BLOCK_INC_FRAC).
- The mark bit is set when P[47:32] of this entry differs from that of the previous entry of the same run. The first
  entry of a run is never marked.

Every partition processes the blocks in issue order. A marked block begins a new rotation: the partition swaps
its banks when that block's first sample is processed. The first rotation of a run begins with its first block and
causes no swap.

The profile that a partition accumulated between two swaps is that partition's sub-band of one rotation. Rotations
of a run are numbered from 0 in the order in which they end. A rotation that ends when a block increment steps over
more than one rotation count is still one rotation.

Profile frames
--------------

Frames leave on the profile port, a valid/ready stream of 64-bit beats. ``prof_data``, ``prof_first`` and
``prof_last`` are stable while ``prof_valid`` is high and ``prof_ready`` low, and ``prof_valid`` stays high until its
beat is taken. ``prof_first`` is high on the header and ``prof_last`` on the final beat of each frame, and on no other
beat.

Rotation frame
~~~~~~~~~~~~~~

A rotation frame has 2,049 beats. Beat 0 is the header. Beat 1 + 4b + p carries bin b of sub-band p (group p),
for b from 0 to 511 and p from 0 to 3.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits 63 to 48
     - Bits 47 to 32
     - Bits 31 to 16
     - Bits 15 to 0
   * - header
     - 0x0100
     - 0x0000
     - 0x0000
     - rotation number (modulo 2\ :sup:`16`)
   * - data
     - V
     - U
     - Q
     - I

I is unsigned and Q, U and V are signed 16-bit sums.

Average frame
~~~~~~~~~~~~~

An average frame has 1,025 beats. Beat 0 is the header. Beats 1 + 2b and 2 + 2b carry bin b.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits 63 to 32
     - Bits 31 to 0
   * - header
     - 0x0200_0000
     - AVG_COUNT when the frame starts
   * - 1 + 2b
     - Q average
     - I average
   * - 2 + 2b
     - V average
     - U average

Running average
~~~~~~~~~~~~~~~

When all four partitions have ended rotation k, the top drains their sub-bands in bin order. For each bin it forms
the sums S over the four sub-bands (I unsigned, Q, U and V signed, 18 bits each) and updates the 32-bit signed
average A of each Stokes value:

.. code-block:: text

   A = S << 13                               for the first rotation of a run
   A = A + (((S << 13) - A) >>> w)           otherwise

The difference is formed in 33 bits, so it never wraps. w is the active WEIGHT when the drain starts. AVG_COUNT
counts the rotations folded in since the start, and the average is zero before the first one.

Frame order
~~~~~~~~~~~

- A rotation frame is sent for every rotation, in order, whatever ``prof_ready`` does. Backpressure stalls the
  partitions and never loses data.
- An average request (CTRL.AVG_REQ) makes one average frame pending. Requests while one is pending are merged into
  it.
- A pending average frame starts only when no rotation frame is in progress, and only if a rotation frame has been
  sent since the last average frame of the run. The first average frame of a run needs no rotation frame before it.
- A request that is pending when a rotation's drain ends is sent right after that rotation frame, ahead of a ready
  rotation. Otherwise, when a rotation is ready to drain and an average frame is pending at the same time, the
  rotation frame goes first, and the pending average frame follows it before any further rotation frame. A stalled
  run, in which a rotation is always ready, therefore still sends its average frames.
- An average frame carries the average as it stands when the frame starts, so it includes every rotation whose
  rotation frame came before it.

Without average requests a drain and its clear take about 2,100 cycles, so rotations of 2,100 cycles or more never
stall the samples. With an average frame in every rotation the figure is about 3,150 cycles. Shorter rotations stall
the partitions, and ``STALL_COUNT`` shows it.

Registers
---------

The APB3 port addresses 32-bit registers. Each access completes on ``apb_pready``. The bridge handles one access at
a time and passes it to the core domain, so ``apb_pready`` stays low for a number of cycles that is not specified.
Reads of unmapped addresses and of unused bits return 0, writes to them are ignored, and neither gives an error.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5146_4C44
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 RUN; bit 1 COMMIT (write 1, reads 0); bit 2 AVG_REQ (write 1, reads 0)
   * - 0x008
     - STATUS
     - RO
     - 0
     - bit 0 INIT_DONE, bit 1 RUNNING, bit 2 DRAINING, bit 3 AVG_PENDING, bit 4 AVG_SENDING
   * - 0x010
     - START_PHASE
     - RW
     - 0
     - staged start phase, fraction of a rotation
   * - 0x014
     - BLOCK_INC_FRAC
     - RW
     - 0
     - staged block increment, fraction
   * - 0x018
     - BLOCK_INC_INT
     - RW
     - 0
     - bits 15 to 0, staged block increment, whole rotations
   * - 0x01C
     - DPHI
     - RW
     - 0
     - staged phase increment per sample
   * - 0x020
     - QUANT
     - RW
     - 0
     - bits 3 to 0 SHIFT, bits 11 to 8 WEIGHT (staged)
   * - 0x030
     - ROT_COUNT
     - RO
     - 0
     - rotation frames since the start, counted when a frame's last beat enters the output queue
   * - 0x034
     - AVG_COUNT
     - RO
     - 0
     - rotations folded into the average since the start
   * - 0x038
     - BLOCK_COUNT
     - RO
     - 0
     - seed entries issued since the start
   * - 0x040 + 4p
     - DROP_COUNT[p]
     - RW
     - 0
     - samples dropped by partition p; a write clears it
   * - 0x050 + 4p
     - STALL_COUNT[p]
     - RW
     - 0
     - cycles in which partition p waited for a drain to swap banks; a write clears it
   * - 0x100
     - TAB_COSSIN
     - RW
     - 0
     - bits 11 to 0 cos, bits 27 to 16 sin
   * - 0x104
     - TAB_OFFSET
     - RW
     - 0
     - bits 15 to 0 phase offset
   * - 0x108
     - TAB_WRITE
     - WO
     - 0
     - bits 4 to 0 channel, bits 11 to 8 partition mask; reads 0

Every register is in the core domain, so a core reset returns all of them to their reset values. STATUS.INIT_DONE
is set when the clear after a core reset ends and stays set until the next core reset. BLOCK_COUNT counts every
entry issued, including those still queued in the partitions. The counters
saturate at 0xFFFF_FFFF. A write that clears a counter loses an event of the same cycle.

Staged settings
~~~~~~~~~~~~~~~

START_PHASE, BLOCK_INC_FRAC, BLOCK_INC_INT, DPHI and QUANT are staging registers. Writing them changes nothing
until a start or a commit copies them into the active settings.

- Start: writing CTRL with RUN = 1 while RUN is 0. All staged values become active, START_PHASE included.
- Commit: writing CTRL with COMMIT = 1 while RUN is 1. DPHI, SHIFT, WEIGHT and the block increment become active,
  and START_PHASE is not used, so the phase continues.

RUN in these rules is its value before the write, so COMMIT = 1 with RUN = 0 written while running commits and
stops. A commit written while RUN is 0 has no effect.

After a commit, the next seed entry that the predictor issues is the first to carry the new DPHI and SHIFT. Its
phase is the previous entry's phase plus the old block increment, and the new increment first moves the entry
after it. The new WEIGHT applies from the next drain that starts.

Every partition holds up to two entries, so when the sample streams pause long enough for every queue to fill
(about 30 cycles), the predictor has issued exactly two entries beyond the blocks begun. With n time blocks begun
since the start (numbered 0 to n − 1), block n + 2 is then the first that uses a commit. Software that needs a known
block pauses the streams for the commit.

Channel table
~~~~~~~~~~~~~

A write to TAB_WRITE sends the values of TAB_COSSIN and TAB_OFFSET to the entry of the given channel in every
partition whose mask bit is set. A channel of ``CHANS`` or more is ignored. The entry is read when the first sample
of a channel block of that channel is processed, and the whole block uses those values. A write therefore takes
effect at that channel's next channel block. A first sample that does not wait is processed at the edge after its
transfer, and one held up by a wait for a seed entry or a swap once the wait is over. A write is seen by the block
when its ``cfg_valid`` is high before the edge at which that first sample is processed. The table resets to zero.

Run control
-----------

A start, written as RUN = 1 while RUN is 0, performs these steps in order.

1. A rotation or average frame in progress is finished. A pending average request is discarded, except one
   written in the same CTRL write as the start, which is kept for the new run. The frame's last beats can still
   leave the port after STATUS.RUNNING is set, ahead of the new run's frames.
2. Each partition discards its seed entries, clears both banks and restarts its channel tracking, with
   ``smp_ready`` low. Samples that it has accepted but not yet processed are discarded and not counted. The top clears the running average. This takes 512 cycles plus a few cycles of latency.
3. The counters ROT_COUNT, AVG_COUNT and BLOCK_COUNT return to zero, P is loaded, and the predictor starts issuing
   entries. STATUS.RUNNING is then set.

Rotation 0 of the run therefore holds only samples taken after the start, and the first rotation loads the average
directly.

Writing RUN = 0 stops the issue of seed entries and clears STATUS.RUNNING. A pending average request stays pending.
Entries already issued (at most two in each partition) are still used when their blocks arrive, and a rotation that
ends in them is drained and sent. The partial rotation that remains is discarded at the next start. After RUN = 0 a
stream can stop inside a time block that has no entry. The next start discards what the partition accepted of that
block, and the stream restarts at the first sample of channel 0 of one time block. RUN = 0 written during a start's
clear lets the clear finish with the counters at zero, and no entry is issued.

A start must be made while every group's stream is paused before the first sample of channel 0 of one time block, and
the dedisperser must restart all four streams at that sample. The streams stay paused until STATUS.RUNNING reads 1.
Nothing on the sample port identifies a time block, so a start made otherwise can leave the sub-bands one time block
apart.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it leaves running
   * - ``rst_n`` alone
     - every core-domain register (partitions, register file, predictor, merger, framer) and both halves of the APB
       bridge
     - the spectrometer bus
   * - ``apb_rst_n`` alone
     - both halves of the APB bridge
     - the register file, the run and all traffic

Both resets are asserted asynchronously in their own domain and released through a reset synchronizer. The bridge
half in the other domain sees each reset through a two-stage synchronizer, on both its assertion and its release,
so no bridge signal of a running domain changes between its clock edges.

Minimum length: each reset must be held low for at least 3 ``apb_clk`` cycles (60 ns) with both clocks running.
The APB half needs two of its own edges to capture a core reset, and one more allows for a reset that falls just
after an edge. The core half needs fewer, because ``clk`` is faster.

While ``rst_n`` is low, or during the clear after its release, ``smp_ready`` and ``prof_valid`` are low. A frame
that a core reset interrupts is not finished, so its receiver sees a frame without ``prof_last``, and must discard
it at the next ``prof_first``. After a core reset the dedisperser restarts every group at the first sample of
channel 0 of one time block, as after a start.

An APB access during a reset:

- While ``apb_rst_n`` is low, and for two ``apb_clk`` cycles after it rises, the port is in reset and ``apb_pready``
  is low.
- While the bridge is in reset and ``apb_rst_n`` is high, every access completes in its first access cycle with
  ``apb_pslverr`` high and has no effect. A read returns 0.
- An access in progress when the bridge enters reset completes in this way. A write that the core had already
  performed stays performed, but a core reset then returns the register to its reset value anyway.
- The bridge leaves reset at most 8 ``apb_clk`` cycles after both resets are high. An access in that window either
  completes with an error and no effect, or is performed normally.

Spectrometer bus
----------------

``thru_out`` equals ``thru_in`` delayed by exactly two rising edges of ``clk``. The bus has no reset and no enable,
and neither reset affects it.

Test
----

With ``scan_mode`` high the reset synchronizers pass their raw reset, and the memory enables are held low. With
``scan_en`` high every flop shifts along its chain. Each chain stays inside one clock domain.

Partition ports
---------------

Each partition (``fld_part``) is hardened. ``seed_``, ``cfg_``, ``drn_`` and ``sts_`` signals are registered at the
partition pins and in the top, so each crossing of the boundary adds two cycles. Pulses are one cycle long.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - not registered; the partition has its own reset synchronizer
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains
   * - ``smp_valid``, ``smp_ready``, ``smp_data``, ``smp_chan``, ``smp_last``
     - in, out, in, in, in
     - 1, 1, 32, 5, 1
     - the group's sample stream, straight from the west edge
   * - ``seed_valid``
     - in
     - 1
     - pulse, pushes one seed entry
   * - ``seed_phase``, ``seed_dphi``, ``seed_shift``, ``seed_mark``
     - in
     - 32, 32, 4, 1
     - the entry
   * - ``cfg_valid``, ``cfg_chan``, ``cfg_data``
     - in
     - 1, 5, 40
     - table write; ``cfg_data`` is offset (39 to 24), sin (23 to 12) and cos (11 to 0)
   * - ``cfg_restart``
     - in
     - 1
     - pulse, starts the clear of a start
   * - ``drn_valid``, ``drn_bin``
     - in
     - 1, 9
     - drain request for one bin of the idle bank
   * - ``drn_rvalid``, ``drn_rdata``
     - out
     - 1, 64
     - drained bin, {V, U, Q, I}, exactly 4 cycles after the cycle in which ``drn_valid`` is high
   * - ``sts_ready``
     - out
     - 1
     - level, high when the clear after a reset or a start is done; it rises one edge before ``smp_ready``
   * - ``sts_pop``
     - out
     - 1
     - pulse, a seed entry was taken (one credit back)
   * - ``sts_swap``
     - out
     - 1
     - pulse, the banks swapped and the last write of the old rotation has left the loop
   * - ``sts_drop``
     - out
     - 1
     - pulse, one sample dropped
   * - ``sts_stall``
     - out
     - 1
     - pulse, one cycle spent waiting to swap

The seed queue holds two entries. The predictor keeps two credits per partition, takes one for each entry, gets one
back for each ``sts_pop``, and issues an entry to all four partitions only when each has a credit.

The merger drains a rotation after all four partitions have sent ``sts_swap`` for it. It requests bins 0 to 511 in
order at one bin every four cycles, and only while the framer has room for the four beats of every bin in flight.
After reading bin b the partition writes zero to it, and the bank is clean once bin 511 has been cleared. A
partition never receives a drain request for a bank that it is accumulating.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - table write to the channel in use
     - the block in progress keeps the values read at its first sample; the next block of that channel uses the new
       ones
   * - table write with ``cfg_valid`` high at the edge at which the channel's first sample is processed, or later
     - the block uses the old values
   * - run of samples into one bin, or bins repeating every 2 or 3 samples
     - exact saturating sums at one sample a cycle
   * - swap while the accumulate loop holds samples of the old rotation
     - they complete into the old bank, and ``sts_swap`` follows the last of them
   * - swap while the other bank is not yet clean
     - ``smp_ready`` is low until it is, and STALL_COUNT counts the cycles
   * - time block with no seed entry
     - ``smp_ready`` is low until one arrives
   * - average request during a drain
     - pending; sent after that rotation frame and includes it
   * - average request while one is pending
     - merged
   * - average request during an average frame, or after one with no rotation frame since
     - pending until a rotation frame has been sent
   * - average request before the first rotation of a run, or before the first start after a core reset
     - average frame of zeros with AVG_COUNT 0
   * - drain ready while an average frame is pending that was requested after the last drain ended
     - rotation frame first, then the average frame, before any further rotation frame
   * - commit during a run
     - the first entry issued after it uses the new DPHI and SHIFT, and the phase continues
   * - start during a frame
     - the frame is finished before the clear
   * - counter write in the cycle of an event
     - the counter is zero afterwards
   * - APB access while the bridge is in reset
     - completes at once with an error and no effect
