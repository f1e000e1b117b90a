# Outline shared by mdu_port_ns and mdu_port_ew
#
# Both levels are cut from one module, and the pinwheel needs the same long
# side L and short side W for both, so the outline is derived once here.
#
# The top's centre is a square of side L - W, set at 124 um by its SRAMs and
# crossbar, so the core, two rows inside the outline on every side, measures
# (W - 1.08 + 124) by (W - 1.08). Synthesis of mdu_port_ns at SS gives:
#
#   standard cells in 1_synth.v              2775.8 um2
#   scan swap, 4459 flops at +0.0729 um2      325.1 um2
#   SRAMs, 8 x 8.36 x 28 + 14.63 x 6          1960.4 um2
#   placed area                              5061.3 um2
#   core at 56% utilization                  9037.9 um2
#   core short side (sqrt(124^2 + 4 x 9037.9) - 124) / 2 = 51.50 um
#
# W = 51.50 + 1.08 = 52.58 and L = W + 124 = 176.58, each rounded down to
# the 0.27 um row height, which is also five sites, so that either level's
# rows and sites fit: W = 52.38 um, L = 176.31 um, core 175.23 x 51.30 um,
# utilization 56.3%. The floorplan report gives the same sums for the
# netlist at hand, so the outline can be derived again when it changes.
set centre_side 124.0
set partition_long 176.31
set partition_short 52.38
set core_margin 0.54
set target_utilization 0.56

# Channel between neighbouring partitions in the top's pinwheel
# An R180 copy sits W plus this channel along the long side from the R0 copy,
# which fixes where mirrored crossbar pins meet.
set channel_width 10.0

# Input buffer SRAM pairs
# The two SRAMs of a pair face each other across a channel, and the pair
# stands this far in from the outer edge, which leaves the input register a
# band along the link pins.
set pair_channel 10.8
set sram_depth 5.4

# Routing
set max_routing_layer M6

# Scan
# First stages of synchronizers (meta_q in mdu_sync), which never end a chain
set sync_first_stage {*meta_q*}
