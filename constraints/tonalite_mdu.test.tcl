# Top in capture and shift, with scan_enable set by the mode's file

# Scan clocks, a fifth of the period apart
create_clock -name scan_clk_top -period 5000 -waveform {0 2500} [get_ports scan_clk_top]
create_clock -name scan_clk_xp -period 5000 -waveform {1000 3500} [get_ports scan_clk_xp]
create_clock -name scan_clk_xm -period 5000 -waveform {2000 4500} [get_ports scan_clk_xm]
create_clock -name scan_clk_yp -period 5000 -waveform {3000 5500} [get_ports scan_clk_yp]
create_clock -name scan_clk_ym -period 5000 -waveform {4000 6500} [get_ports scan_clk_ym]
set_clock_uncertainty -setup 150 [get_clocks scan_clk_*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk_*]

# Test controls
# The test clock muxes select the scan clocks, scan_clk_top for both top domains.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high in shift and low in capture.
set_case_analysis $scan_enable [get_ports scan_en]
# The muxes ignore clk and fab_clk in test. Holding them low keeps them out of
# the analysis, and the partitions' clk arcs with them.
set_case_analysis 0 [get_ports {clk fab_clk}]

source [file join [file dirname [info script]] tonalite_mdu.common.tcl]

# Paths between the top and the partitions, and between partitions through
# the crossbar, are timed between their phases as they run on silicon.

# Reset pins
constrain_resets {rst_n scan_clk_top fab_rst_n scan_clk_top}

# Link, local and AHB-Lite ports
# The test controller drives and samples every pin of the chip on the top's
# phase. A link pin on its own partition's phase would count from that
# clock's ideal edge, since no register of the top runs on it, while the
# partition's registers see the edge some 575 ps later. Every link input
# would then miss hold by about 400 ps. From the top's phase each link is a
# path between phases, one to four fifths of the scan period long.
constrain_ports {xp scan_clk_top xm scan_clk_top yp scan_clk_top ym scan_clk_top loc scan_clk_top ahb scan_clk_top}

# Scan pins
# A chain of X+ starts a fifth of the period after the top's edge, so the
# test controller takes 444 ps each way, as in function mode.
constrain_scan_pins {scan_clk_top scan_clk_top scan_clk_top scan_clk_top scan_clk_top} 444
