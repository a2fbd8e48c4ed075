015 Same-word assertion after the partition's reset
===================================================

The top's gate-level runs of run 014 failed ``test=reset_random`` from the all-ones start, on both netlists. The
partitions are simulated there as RTL, and the profile memory wrapper's same-word assertion fired at the first
clock edge. The synchronized reset was still high from the all-ones start, and the wrapper's ports followed
power-up state. The bench starts this run with random inputs and asserts the first reset only later.

::

   [4000] %Error: sram_2p_512x32.v:23: Assertion failed in quorn_fld_tb.dut.u_u_part0.u_bank0.u_macro0: 'assert' failed.

Fix
---

Both ``sram_2p_512x32`` wrappers (SG13G2 and sky130) take the partition's synchronized reset on a new ``rst_n``
input, which ``fld_bank`` connects on both macros and which only the assertion uses. A flag is set at every edge
that sees the reset low, and the assertion is checked from the next edge on, in every cycle. The condition itself
is unchanged. The flag is initialized to 0 in its declaration, because a register's own reset cannot be trusted
before the reset that it waits for. Synthesis reads with assertions ignored and drops the flag.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - before (run 014)
     - after
   * - ``signoff run signoff/quorn_fld.toml --only gatesim``
     - 22 of 24 items, ``test=reset_random`` fails from ones on synth and final
     - 24 of 24 items (96 runs), PASS in 788 s
   * - ``signoff run signoff/fld_part.toml --only gatesim``
     - pass
     - 24 of 24 items
   * - ``signoff run signoff/fld_part.toml --only bench``
     - pass
     - 15 of 15 items, 296 s
   * - ``make part-synth``, ``1_synth.v``
     - sha256 c66d7c15…
     - identical ("fld_part: netlist unchanged")
   * - reference synthesis (sky130, flat), cells
     - 53,373
     - 53,111, same flip-flops and macros

The gate-level runs used the netlists, layout and views of run 014 (partition and top), which this change leaves
as they are. The top's first run after the fix failed only its pending row for these runs, because nothing failed
under it any more. The row was removed, and the run above is the one after that.

The reference netlist is not identical. Both synthesis runs reproduce byte for byte when repeated, and the
flip-flop and macro counts match. A trial with the ``rst_n`` port alone, connected but unused, also changes it
(53,382 cells), so the difference comes from how the flattened logic reaches ABC. It was not proved equivalent. The
reference still builds through buffering and timing (``make reference``), and its slow-corner figure moves with
the mapping:

.. list-table::
   :header-rows: 1

   * - reference, ss_100C_1v60
     - before (commit c67faae)
     - after
   * - setup WNS (ns)
     - -3.001
     - -3.656
   * - setup TNS (ns)
     - -285.1
     - -577.8
   * - hold WNS (ns)
     - -0.639
     - -0.639

Typical and fast still meet setup (+2.537 and +3.478 ns after).

Assertion still armed
---------------------

``make check-collision`` copies ``fld_accum.v`` into build/checks/collision, drops ``& miss`` from both read
strobes so that a read is issued on a forwarding hit too, builds the bench on that copy and runs
``+test=loop +case=loop+edges``. The lanes still select the forwarded sum, so only the same-word read remains. The
target fails unless the assertion stops the run after the power-on reset. On the copy with the break:

::

   note at 243.221 ns, core cycle 28: register reset values after power-on
   [30741000] %Error: sram_2p_512x32.v:34: Assertion failed in quorn_fld_tb.dut.u_part0.u_bank0.u_macro0: 'assert' failed.
   collision passed in 238 s

With ``--intact`` the same script runs the copy unchanged. The bench passes and the script fails, as it must:

::

   ran +test=loop +case=loop+edges +period_ns=8.695 in 2 s, exit 0
   BENCH PASS
   FAIL the same-word assertion did not fire
   FAIL the bench passed
   collision FAILED in 238 s

``make check-x``, the four-state run of the RTL, passes with the new flag (1112 edges, 0 unknown). Not run here:
coverage, mutants, equiv and rtl of either level, the top's bench, and the sky130 reference's netlist simulation.
