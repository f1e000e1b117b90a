# mdu_port_ew: long side along y, outer edge east, inner edge west
source [file dirname [info script]]/partition.cfg.tcl

set long_axis y
set die_width $partition_short
set die_height $partition_long

# Pins cross the east and west edges on horizontal M4 tracks
set pin_layer M4

# Input buffer SRAM pairs
# Here both SRAMs of a pair stand across the partition, so the pairs form a
# wall between the link pins and the head registers that only M6 crosses.
# With the outer band of mdu_port_ns (4.8 um free beside the halo), the hold
# buffers of the rx_flit inputs filled it to 90% and the rest were legalized
# behind the outer SRAM, so their chains crossed it twice on M6 and global
# route overflowed on 1,164 gcells there. The outer SRAM therefore stands
# 2.16 um further in, taken from the channel, and the inner one stays put.
set sram_depth 7.56
set pair_channel 8.64
