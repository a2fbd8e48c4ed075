# FLOORPLAN
# A 4:3 die whose core holds the flat cell and macro area at 52%, with 645
# rows for four partitions and three channels. A strip of top rows between
# the core's west edge and the partitions holds a buffer for every sample
# port. The partitions keep only a narrow halo on that side, where the
# buffers meet their pins, and the average macros end at the core's east
# edge, so the corridor keeps its width.
set die_width 3300.96
set die_height 2475.9
set core_area {20.16 18.9 3280.8 2457.0}
set sample_strip 12.48                 ;# 10.08 um of rows and the partitions' west halo
set sample_halo 2.4
set partition_x 32.64                  ;# the core's west edge and the strip
set partition_pitch 616.14             ;# 578.34 um strips and 37.8 um channels, on the rows
set spine_channel 40.32                ;# between the partitions and the spine
set corridor_width 248.0
set merger_height 200.0                ;# between the two average macros
set macro_halo 10.0

# ROUTING
# Beside the average macros the corridor alone carries the spectrometer bus
# and the partitions' buses north and south, so the vertical layers give up
# less to the global router.
set top_routing_layer TopMetal1
set supply_pin_layer TopMetal2
set layer_adjustments {Metal2 0.2 Metal3 0.3 Metal4 0.1 Metal5 0.15 TopMetal1 0.1}
# The jumpers that global routing put on long nets did not hold through
# detailed routing: in run 014, 194 nets still took diodes in the router's
# antenna rounds, and global routing had read their ratios at 13% of the limit
# (median). The long corridor nets get diodes at global route instead.
set antenna_repair_args {-diode_only}

# PLACEMENT
set place_density 0.60
set flow_sdc constraints/quorn_fld.func.sdc
# The routed top's extraction found 114 outputs over their capacitance limit
# that the estimates before routing had passed, on the long nets of the
# spine, so repair keeps a fifth of the limit in hand.
set repair_margins {-cap_margin 20 -max_wire_length 500}
# Repair's own wire limit here was 1,471 um, so single gates drove the output
# queue's write data and its read select across the framer, 0.24 pF at a
# 3 ns edge. At 500 um setup at global route went from -0.305 to +0.036 ns
# on run 017's placement, for 1,800 more buffers.
# flow_max_slew is left unset. A 1 ns limit made the paths into the average
# memories so much faster that hold at global route fell from -1.6 to
# -2.9 ns before repair, and the delay cells that repair then put into the
# merger's lanes took setup to -2.9 ns. Tried again with the early memory
# clocks (run 016), it left -1.12 ns at global route before repair, against
# +0.02 ns without.

# CLOCK TREE
# The average memories need 0.94 ns of hold at slow and 0.35 ns at fast, and
# their inputs have over 6 ns of setup slack. Clocked 1 ns before the
# registers that write them, they need no hold cells, and their read paths
# gain the same time.
set cts_hold_repair 0                  ;# hold is repaired at global route
# With the scaled estimate the wire from clk to the tree's root, about
# 1,400 um, came over repair_clock_nets' limit (1,388 um against 1,471 um at
# nominal), and it put one buffer 67 um from the port. The 1,400 um after it
# then fed the root and the balance chain that the tree builder had timed on
# the unbuffered wire. The root buffer's delay read 1.36 ns at global route
# (0.34 ns in run 019), and hold repair added 2,815 delay cells (1,227).
set clock_root_repair 0
# The same wire hung on clk as 0.20 pF of pin capacitance in the top's
# timing views. A chip's buf_8 drove it lumped in 0.123 ns at slow, against
# 0.072 ns into the routed wire, and every clk figure of the views came out
# up to 0.063 ns late. A buffer beside the pin takes the wire ahead of both
# trees instead, which leaves 0.019 pF on clk.
set clock_port_buffers {clk}
set hold_at_endpoints 1                ;# delay cells at hold endpoints, global route

# ECO
# The routed wires of the ECO's new cells took back 56 ps of a 0.05 ns hold
# margin at fast (run 016), so the top's ECO works to 0.1 ns. In the
# partition that margin put hold buffers on memory read data, whose pins
# then went over their 64 fF limit (run 017), so it keeps 0.05 ns.
set eco_hold_margin 0.1
# Rerouting the nets of resized cells took back up to 0.14 ns of setup. From
# one routed top the ECO ended at -0.018 ns with a 0.05 ns margin and at
# +0.193 ns with 0.2 ns.
set eco_setup_margin 0.2
set macro_clock_advance 1.0            ;# ns at slow

# SCAN
# Chains 0 to 15 run inside the partitions.
set scan_chains_per_domain {clk 4 apb_clk 1}
set scan_ports {16 17 18 19 20}
set sync_first_stage {stage1}

# TIMING VIEWS
# Release 1.1 builds the top on the recovered partition (PART_BUILD).
set part_build [expr {[info exists ::env(PART_BUILD)] ? $::env(PART_BUILD) : "build/flow/fld_part"}]
set block_views [list fld_part [list lef $part_build/fld_part.lef \
  slow $part_build/fld_part_slow.lib typ $part_build/fld_part_typ.lib fast $part_build/fld_part_fast.lib]]
