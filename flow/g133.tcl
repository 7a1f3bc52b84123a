# SETTINGS OF THE 133 MHz GRADE
# Read over flow/settings.tcl when the grade is built; the 118 MHz part has
# none of these.

# REGISTERS AT THE MACRO OUTPUTS
# A macro's read takes 6.84 ns of the 7.5 ns period at slow, from A_CLK to
# A_DOUT, so a register that is the only load of a macro output pin stands
# within reach_at_output (um) of it (flow/global_place.tcl). The placer,
# which times every path as failing before the tree, had put one of the
# grade's 642 such registers 1,010 um from its pin, where its read kept 0.33
# ns less setup slack than the others. The 2,048-flow part, at 8.474 ns,
# keeps its placement: moving its queue's 30 registers 45 to 71 um gave
# another layout, whose clock spread read 253 ps at slow (328 ps) but whose
# idle power rose to 16.0% of full load at typical, over the 15% limit.
set reach_at_output 40.0

# CLOCK STRUCTURE
# The macros' clocks come early by geometry, not by delay in the tree: port A
# of every macro hangs on a branch of its own off the core_clk root, ahead of
# the gates, and port B of the queue macros on one off the export root mux.
# Every branch gets a tree of its own and the branches of a root are brought
# to its latest one by buffers below their heads, where they run only while
# the branch is enabled (floorplan notes, Clock structure of release 2.1).
# The registers that capture port B's reads are held at least
# port_b_offset_aim after port B's pins, which puts the whole export root's
# registers that late.
set clock_structure split
set clock_root_muxes {u_export_clock_mux.u_cell u_ring_clock_mux.u_cell}
# The four gates of the slices' pipeline each clock over 300 registers in
# both columns; each gets one copy for the east column, at the root.
set clock_gate_copies {u_capture_gate.u_cell u_compare_gate.u_cell u_update_gate.u_cell u_write_gate.u_cell}
set macro_port_a_pins {A_CLK A_BIST_CLK}
set macro_port_b_pins {B_CLK B_BIST_CLK}
set clock_head_cell sg13g2_buf_16
# Trees built alone drove their clusters with larger cells than the one tree
# of release 2.0 and took nearly twice its cell area (84,800 against 45,400
# um2 at the tree stage); the clusters' drivers are held to the two smallest
# inverters, as most of 2.0's were (61,700 um2). The levels above them are
# held to cells of size 8 at most, and the leaves aim at 140 ps at slow:
# with sizes up to 16 and 110 ps the first routed 2.1 layout had 678 cells
# of size 16 in its trees and 9.18 mW in them at full load, against 8.09 mW
# this way (sign-off allows 150 ps of clock slew at typical).
set clock_leaf_cells {sg13g2_inv_1 sg13g2_inv_2}
set clock_tree_buffers {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_tree_slew 0.14
# The branches' registers lie among each other's, so that clusters of 60 um
# held 2.2 registers on average on the grade's layout of the tree (1,040 of
# its 3,819 cluster drivers clocked one register), and the levels above the
# clusters, 5.71 mW at the SYN flood, drove 3,819 inputs. Clusters may span
# 120 um here; the cluster drivers' slew then binds before the span does.
set clock_cluster_diameter 120
# Port A's branch runs on every edge, in idle too; buffers of 16 there took
# 0.55 mW at full load in the first 2.1 layout and came 0.65 ns early, and
# buffers of 8 only 0.30 ns. The two long wires from the root keep buffers of
# 16, the columns and the groups of pins take buffers of 8.
set macro_branch_cell sg13g2_buf_8
set macro_branch_group 6
# A head's way to a far root mux, and the groups under a head with too many
# registers.
set clock_chain_step 600
set clock_group_cell sg13g2_buf_4
set clock_pad_cell sg13g2_buf_1
set clock_pad_delay 0.1
set clock_tree_cell_pattern {^sg13g2_(buf|inv)_[0-9]+$}
# The routed layout reads port B's offset about 0.08 ns under the tree
# stage's placement estimate: an aim of 0.75 ns gave 0.689 ns there.
set port_b_offset_aim 0.85
# The clock tree check holds each macro clock pin at least this far before
# its clock's register mean at the slow corner; the tree builder reads none.
set macro_clock_offset {A_CLK 0.4 A_BIST_CLK 0.4 B_CLK 0.7 B_BIST_CLK 0.7}

# TIMING SESSIONS
# From the tree on, every stage times func, shift, capture and mbist at both
# corners together.
set timing_scenes 1

# PARASITICS
# The platform's RC script sets the via cuts to a tenth of the technology
# file's resistance; sign-off extracts with the technology file's, so the
# layout does too (flow/parasitics.tcl). The routed layout's repair reads the
# extraction with sign-off's capacitance scale at each corner.
set parasitic_cuts technology
set corner_capacitance {slow 1.12 fast 0.88}

# REPAIR
# The repairs before the routed layout time estimated wires, which are not
# the routed timing, so they repair hold misses only. The routed layout's
# repair keeps hold_floor in hand on the extraction: with the cuts and the
# corners as sign-off has them, the first routed 2.1 layout read at most
# 0.025 ns better than sign-off at any endpoint under 0.2 ns at sign-off in
# func and shift (floorplan notes, Hold margin).
set hold_margin 0.0
set eco_hold_floor 0.05
# Setup slack beyond 0.12 ns at global route goes back as smaller cells, for
# power and area, before the wires are laid; a margin of 0.3 ns left the
# repair nothing to give, and it took its round back.
set recover_power_percent 100
set recover_setup_margin 0.12
# The last repair on the routed layout repairs setup misses only, and may
# spend more area on them. With a floor of 0.2 ns it took 1,640 buffers
# (18,000 um2) to bring nine paths from +0.055 to +0.112 ns on the
# extraction; on a trial whose repair added none, sign-off read +0.19 ns,
# over the goal of 0.15 ns.
set eco_setup_floor 0.0
set eco_setup_effort 1
# Sign-off's slow extraction has about 11% more resistance and capacitance
# than the layout's nominal one, so a slew can read 23% worse there: two
# self-test address pins of the slice 2 macros read 17% under their limit
# here and 3% over it at sign-off.
set electrical_margin 25

# ANTENNAS
# The first round of diodes left the net of one metadata input of release
# 2.1's layout over the rule, so repair may run up to three rounds.
set antenna_rounds 3

# SPARE CELLS
# Legalization and the repairs moved a group of the first grade layouts far
# enough to leave a point 150.3 um from the nearest group; spots are laid
# for a reach of 135 um in place of 140.
set spare_reach 135
