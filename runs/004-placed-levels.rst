004 Both levels placed
======================

Both levels went through the flow to placement with ``make part-place part-abstract top-place``. The top was
placed on the partition's abstract: its LEF from the grid stage and its timing view from the placed partition,
each corner written in a session of its own. Timing is at the slow corner with 5% derates, 260 ps of setup
uncertainty, ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - cell area (um²)
     - WNS (ns)
     - TNS (ns)
     - worst path
   * - fld_part
     - 23,488
     - 337,065
     - +0.215
     - 0
     - u_bank1.u_lane_i.history2[11] to scan_out[2]
   * - quorn_fld
     - 26,182
     - 467,389
     - +0.144
     - 0
     - prof_ready to u_framer.u_fifo.out_data[54]

What limits each level:

- In the partition the worst path is a chain's last flop, 1.4 mm from its east pin, against the functional budget
  of ``scan_out``. The worst register paths are the macro reads into the lane flops (+0.63 ns, the macro's 6.6 ns
  clock-to-output). An earlier RTL of ``fld_phase`` had its 32-bit accumulate from ``u_front.out_chan`` at
  +0.04 ns, and the rotator's product (``u_rotator.cosine`` to ``y_real``) stood at +0.44 ns.
- At the top, ``prof_ready`` arrives 4.35 ns into the cycle and then enables the FIFO's 64-bit output register
  in ``qf_fifo``. Repair at zero margin reached +0.021 ns, and legalization left -0.012 ns:

  ::

     place: WNS -0.012 ns, TNS -0.01 ns, 26188 cells, 467250 um2

  Repair now works to a margin of 0.1 ns, which gave +0.144 ns.

The top's placed timing also gave the reset's arrival at the partition farthest from the north edge:

::

   4.35    4.35 ^ input external delay
   0.46    6.44 ^ u_part3/rst_n (fld_part)

That is 2.09 ns of the top's buffers and wire over about 2.4 mm, against the 1.65 ns that the partition's first
budget allowed. The partition's budget for ``rst_n``, ``scan_en``, ``scan_mode`` and its scan ports went from 6.0 to
6.5 ns in functional mode, and from 12.0 to 12.5 ns in shift.

Floorplan check
---------------

``make check-floorplan-part`` and ``make check-floorplan-top`` pass (23 and 24 items). Lines from the partition's:

::

   ok   flat utilization             52.04% at the floorplan (target 52% within 1)
   ok   level utilization            69.39% placed, 66.64% at the floorplan (cells and macros of this level)
   ok   macro u_bank0.u_macro0.u_macro R0 at (1029.60, 339.67); wanted N in the upper row, pins facing down at the east end
   ok   macro halos                  0 cells within 10.0 um of a macro or partition
   ok   pin sides                    0 misplaced ; east 209 west 40
   ok   scan flops                   2285 scan flops, 0 flops or latches without scan
   ok   chain 0                      571 flops clocked from clk

To show that it fails, bank 0's west macro was turned to FS in place in a copy of the placed database and the check
was run on that copy:

::

   make check-floorplan-part CHECK_PART_ODB=build/flow/faults/flipped_macro.odb
   FAIL macro u_bank0.u_macro0.u_macro MX at (1029.60, 339.67); wanted N in the upper row, pins facing down at the east end
   [ERROR FLW-0090] 1 floorplan or scan checks failed
   make: *** [mk/flow.mk:117: check-floorplan-part] Error 1

The repair stage's own checks were tried the same way on the placed partition: an SDC line naming a
port that does not exist (``FLW-0001``), an open scan input (``FLW-0002``, one unconstrained endpoint), a flop's
VDD pin disconnected (``FLW-0041``) and a macro moved onto its neighbour (``FLW-0033``, ``FLW-0034``). Each stops
the stage.

Early sign-off
--------------

``signoff run --early`` gave SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing on the partition's
placed database, and on the top's netlist and placed database, once the configurations had the partition's port
entries and the top's ``fld_part`` macro entry. Without them, the partition fails ``sdc`` (no port entry gives the
budgets) and the top stops with ``ORD-2013 instance u_part0 LEF master fld_part not found``.

Run times
---------

``make part-place`` from an empty build folder took 1 min 31 s and 1 min 43 s at 4 threads. Global placement is
most of it, and took 41 to 87 s over these runs, as the load of the machine varied. The partition's views add 10 s,
and the top's flow on them 2 to 2.5 min.

Not checked yet: hold (no clock tree), global routing and congestion (the placer fills much of the corridor with
top logic), DRC, the power grid's drop, and the timing views' clock pin, which still carries every flop's clock load
(2.5 pF) because no tree is built.
