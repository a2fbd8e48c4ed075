024 Release run of 332cbeb: both levels pass, the hand-off timing check fails at slow
=====================================================================================

Run 024 is ``make -j3 release`` from a fresh clone of commit 332cbeb into an empty build folder, the first clean
build with the timing views written with the edges of the SDC's driving cells (a1eb2f3). The top was therefore
built on new partition views. It ran from 06:52 to 10:28 (3 h 36 min) with a second release run (025) and two
proofs beside it for most of that time. Every step passed except ``check-handoff-timing``, so the target exited
with status 2 and release 1.0 was not made from it.

The summary of the target (build/checks/signoff/release.txt)::

   PASS signoff-fld_part         exit 0, 1208 s
   PASS signoff-quorn_fld        exit 0, 1667 s
   PASS check-scan               exit 0, 78 s
   PASS check-x                  exit 0, 0 s
   PASS check-collision          exit 0, 247 s
   PASS check-flat-sta           exit 0, 250 s
   PASS check-clock-levels       exit 0, 67 s
   PASS check-tm2                exit 0, 2 s
   PASS check-floorplan-part     exit 0, 2 s
   PASS check-floorplan-top      exit 0, 4 s
   PASS reference                exit 0, 212 s
   PASS reference-sim            exit 0, 505 s
   PASS release-fld_part         exit 0, 1101 s
   PASS release-quorn_fld        exit 0, 1343 s
   PASS top-abstract             exit 0, 233 s
   PASS handoff                  exit 0, 368 s
   FAIL check-handoff-timing     exit 2, 104 s
   PASS handoff-clock-latency    exit 0, 55 s
   PASS check-port-table         exit 0, 1 s

Sign-off's lines, first with ``--record`` and then with ``--release``::

   SIGNOFF PASS fld_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS quorn_fld: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS fld_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS quorn_fld: 31 passed; not applicable: frozen, rebuilt, faults

The partition's final database is byte for byte run 023's (sha256 e4d5d0f014df), since nothing in its flow
changed. The top's is new (af35ade60c4d).

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - run 023
     - run 024
   * - ``fld_part`` sign-off
     - PASS, setup +0.079 ns, hold +0.068 ns, 26.95 mW
     - the same database and figures
   * - ``quorn_fld`` sign-off
     - PASS, setup +0.231 ns, hold +0.026 ns, 152.87 mW
     - PASS, setup +0.087 ns, hold +0.060 ns, 153.19 mW
   * - top IR drop, VDD and VSS
     - 0.062%, 0.052%
     - 0.067%, 0.056%
   * - top cell area (sign-off, no macros or filler)
     - 519,818 um²
     - 524,051 um²
   * - top wire length
     - 2,822,540 um
     - 2,838,570 um
   * - flat timing, function mode, slow (setup, hold)
     - +0.079 ns, +0.081 ns
     - +0.079 ns (inside ``u_part2``), +0.081 ns
   * - flat timing, function mode, fast (setup, hold)
     - +2.648 ns, +0.026 ns
     - +2.561 ns, +0.061 ns (``u_thru.stage2[265]`` to ``thru_out[265]``)
   * - hand-off timing check, worst figure (model less routed)
     - not run on this build
     - top +0.063 ns at slow, +0.045 ns at typ, +0.029 ns at fast; partition −0.030 ns at slow

The top's stages (flow's own timing, slow corner; hold at slow and fast):

.. list-table::
   :header-rows: 1

   * - stage
     - run 023
     - run 024
   * - placement
     - +0.436 ns
     - +0.543 ns
   * - clock tree (hold)
     - +0.240 ns (−0.236, −0.210 ns)
     - +0.135 ns (−0.222, −0.188 ns)
   * - global route, after repair
     - −0.005 ns (+0.199, +0.010 ns), 25,749 cells
     - +0.047 ns (+0.284, +0.072 ns), 26,151 cells, no overflow
   * - detailed route
     - +0.194 ns, 52 min, antenna rounds of 83, 6 and 1 nets
     - −0.138 ns at one endpoint, 47 min, antenna rounds of 105, 3 and 2 nets, one left
   * - ECO and mend
     - +0.208 ns (+0.200, +0.087 ns), 26,143 cells
     - +0.181 ns (+0.224, +0.072 ns), 26,349 cells, 0 antenna violations

The top's ECO took 13.5 min. It resized or added 63 cells, rerouted 66 nets and mended the last antenna net. The
flow's +0.181 ns at the end and sign-off's +0.087 ns are different paths: sign-off's worst is an input port path,
below.

Worst paths
-----------

Setup at slow in function mode, from ``scan_in[12]`` at its 4.35 ns budget into partition 3 (clock path
shortened)::

                              4.3500    7.4979 ^ input external delay
     1    6.5058    0.0377    0.0089    7.5069 ^ scan_in[12] (in)
     1   12.8205    0.0571    0.1291    7.6359 ^ input3582/X (sg13g2_buf_2)
     1   43.4317    0.0531    0.1368    7.7727 ^ place11953/X (sg13g2_buf_8)
     1   65.8336    0.1267    0.2197    7.9924 ^ wire13186/X (sg13g2_buf_4)
     1  110.8489    0.1080    0.2182    8.2106 ^ wire13185/X (sg13g2_buf_8)
     1   60.5376    0.0678    0.2002    8.4108 ^ wire13184/X (sg13g2_buf_8)
     1   80.6228    0.0821    0.1776    8.5883 ^ wire15666/X (sg13g2_buf_8)
     1   30.1664    0.0449    0.1571    8.7455 ^ wire13183/X (sg13g2_buf_8)
     1  144.8451    0.1317    0.1687    8.9142 ^ wire15660/X (sg13g2_buf_8)
     1  130.7084    0.0726    0.2439    9.1580 ^ wire13182/X (sg13g2_buf_16)
                    0.0910    0.0286    9.1867 ^ u_part3/scan_in[0] (fld_part)
                                        9.1867   data arrival time
   ...
                    0.2072    0.0774    9.6805 ^ u_part3/clk (fld_part)
                             -0.2600    9.4205   clock uncertainty
                             -0.1473    9.2732   library setup time
                                        0.0865   slack (MET)

The scan input runs from the north edge down the spine to the southern partition through eight buffers. Its
budget counts from the register nearest the top's mean clock arrival, clocked at 3.148 ns here, and the partition
takes it at its ``clk`` pin, clocked at 0.985 ns, less the setup value of its view. That leaves the spine 1.78 ns.
The worst hold at fast is the spectrometer bus output ``thru_out[265]``, +0.060 ns beyond the 50 ps uncertainty.

Hand-off timing
---------------

``make check-handoff-timing`` failed at slow on the top with 14 figures over its 50 ps bound. Every one is in the
``clk`` domain and every one reads the model's clock later than the routed top: clock-to-output delays larger,
input setup requirements smaller, hold requirements larger::

   FAIL quorn_fld slow profiles clock to output, min: prof_data[3] differs by +0.063 ns
   FAIL quorn_fld slow profiles setup: prof_ready differs by -0.063 ns
   FAIL quorn_fld slow test setup: scan_in[19] differs by -0.061 ns
   FAIL quorn_fld slow thru setup: thru_in[192] differs by -0.063 ns
   FAIL quorn_fld slow thru clock to output, min: thru_out[108] differs by +0.063 ns
   14 differences over 0.05 ns or untimed views; figures in build/handoff_timing/summary.tsv

The ``apb_clk`` figures lie within 13 ps and the partition's within 30 ps. At typ the top's worst is +0.045 ns and
at fast +0.029 ns. On run 023's databases the same kind of views had read at most 0.047 ns (run 023 record), so
the new top moved the figure by about 16 ps. The model gives ``clk`` a pin capacitance of 0.2045 pF. The port net
runs from the pin on the north edge to the register tree's delay chain 90 um away and to the root of the memory and
partition tree about 1.5 mm away, at (2,554, 1,323) um. In the model session the SDC's ``sg13g2_buf_8`` drives that
capacitance lumped, and in the routed session the same cell drives the net's resistance and capacitance. The
difference is a candidate cause and was not measured in this run.

Not checked here: the ``clk`` port's driver delays in the two sessions, and any chip-level use of the views.
