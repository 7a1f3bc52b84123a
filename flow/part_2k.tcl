# SETTINGS OF THE 2,048-FLOW PART
# Read over flow/settings.tcl when the tree is built with FLOWS_2048; the
# floorplan and pins stages read them in scripts of their own
# (flow/part_2k_floorplan.tcl, flow/part_2k_pins.tcl), and every other stage
# runs the tree's script (floorplan notes, The 2,048-flow part).

# MACROS
# Ten table pairs and the queue pair: 20 table banks and 2 queue macros.
set macro_count 22

# FLOORPLAN
# The first synthesis with FLOWS_2048 has 580,510 um2 of cells by their LEF
# outlines, so 54% with the 3,303,348 um2 of macros asks for 7.192 mm2 of
# core, 3,284.64 x 2,188.62 um at 3:2 in whole sites and rows.
set core_width 3284.64
set core_height 2188.62
# Each slice spreads over the strips of its two bank pairs, so a strip of
# 100 um (80 um of rows) gives a slice more rows than the 120 um strip of the
# 1,024-flow part, and four table pairs fit the core height. The strips of
# slices 1 and 2, beside the compare and update logic in the spine, carry its
# traffic as well as their own: a trial route of the first placement
# overflowed 1,222 edges at their mouths with 100 um strips and 288 with
# 120 um, the strips of slices 0 and 3 giving up what these take.
set strip_height 100
set slice_strip_heights {0 90 1 120 2 120 3 90}
set queue_strip_height 80
set west_band_width 570

# Pairs of each column, from south to north, and the pairs that stand from
# the north edge down. Bank 0 of slices 0 to 3 stands in the west column and
# bank 1 beside it in the middle column, so that each bank mux joins two pins
# at one height across the spine between them, where the compare and update
# logic stands. Slice 4 stands stacked at the foot of the east column and the
# queue at its head, under the export pins. The export chain runs 0, 1, 2, 3
# down the spine, across to slice 4 and up to the queue.
set macro_columns {
  west   {south {slice3_bank0 slice2_bank0 slice1_bank0 slice0_bank0} north {}}
  middle {south {slice3_bank1 slice2_bank1 slice1_bank1 slice0_bank1} north {}}
  east   {south {slice4_bank0 slice4_bank1} north {queue}}
}
# Channels between the columns from west to east: the spine, then the channel
# that the export pins stand over.
set column_channels {220 100}

# PINS
# The export pins stand over the channel west of the queue, the ring pins
# under the west band.
set export_channel 1

# PLACEMENT
# Steps that this part adds to a stage of the tree (flow/part_2k_stage.tcl).
set stage_additions {detail_place part_2k_place_repair.tcl clock_tree part_2k_clock_balance.tcl}

# CLOCK TREE
# The balancing step after the tree (flow/part_2k_clock_balance.tcl) brings
# every core_clk register within these windows (ns) of the latest at each
# corner on global routes. They are narrower than the clock check's goals,
# since a register that would pass the latest is left where it is, and
# routing moves the figures.
set clock_balance_window {slow 0.24 fast 0.17}
# A register whose launched paths keep less setup slack than this (ns) is
# not delayed.
set clock_balance_slack 0.3
# A gate whose clock pin's fast-to-slow latency ratio exceeds the median by
# this much is taken to be delayed by wire.
set clock_balance_ratio_excess 0.02

# ROUTING
# Layout jobs of this part keep to four threads.
set route_thread_count 4

# PARASITICS
# Sign-off extracts with the technology file's via cuts and scales the
# capacitance by 1.12 at slow and 0.88 at fast. On the platform's cuts the
# first full pass read the export stream's enable in mbist and a scan link's
# hold at fast about 0.1 ns better than sign-off, and both missed there (run
# record "2,048-flow part: first full pass"). The layout extracts and repairs
# as sign-off times, as the 133 MHz grade does.
set parasitic_cuts technology
set corner_capacitance {slow 1.12 fast 0.88}
# The last repair keeps 0.2 ns of setup and 0.08 ns of hold in hand. The
# balanced tree moves the mean clock arrival that the port budgets follow,
# and in mbist, which only this repair times, the export stream's ready
# input then reaches its registers with less than 0.2 ns to spare. The
# setup repair can also take up to 0.04 ns of hold back after the hold check.
set eco_setup_floor 0.2
set eco_hold_floor 0.08
