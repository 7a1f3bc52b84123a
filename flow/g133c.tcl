# SETTINGS OF RELEASE 2.2
# Read by the stages that edit release 2.1's routed layout (flow/routed.tcl);
# the stages up to 2.1's routed layout read none of these, so that layout
# stays that of release 2.1.

# LEAVES
# A cluster driver takes the smaller inverter only if its registers come no
# more than this much later at slow (ns): a tenth of the trim's step of one
# padding buffer, since the trim does not balance clusters within a branch.
set leaf_delay_limit 0.012

# ROOT GATES
# A clock gate at the core_clk root whose enable path keeps less than
# trim_enable_aim of setup slack at the slow corner in any mode takes padding
# buffers from below it to above it, so that its clock pin comes later by
# their delay while its registers keep their arrival (floorplan notes,
# Release 2.2). The buffers stand beside the gate, some way from the
# branch's padding, so each moved buffer gained 0.11 to 0.33 ns at sign-off
# on the first layout that moved them (median 0.16), more than its own
# delay: the count is planned on trim_enable_gain a buffer. The aim is read
# on the extraction here, which read these paths 0.07 to 0.15 ns under
# sign-off on release 2.1's layout.
set trim_enable_aim 0.25
set trim_enable_gain 0.15

# BRANCH MEANS
# Each branch of the core_clk root is brought to one register mean by
# padding buffers taken out below its head, or put in where it is early. The
# mean is chosen within this window around the registers' present mean (ns)
# for the least register spread; within 5 ps of that, the earliest, for the
# fewest buffers.
set trim_target_window {-0.10 0.04}
# The second pass keeps the mean that the first set, within a quarter of a
# padding buffer, so that it moves only the branches that the first left
# more than half a buffer off.
set retrim_target_window {-0.025 0.025}
set trim_pad_cell sg13g2_buf_1

# LAST REPAIR
# Setup is kept at final_setup_floor on the extraction. The extraction reads
# the paths from exp_tready in mbist 0.05 to 0.08 ns under sign-off (+0.129
# against +0.211 ns and +0.134 against +0.197 ns on two layouts of the flow
# of 8d84dfd and its successor), and those paths read +0.155 to +0.211 ns at
# sign-off as the tree's draw moved their registers' clock. The port A read
# paths, which it read up to 0.024 ns over sign-off, keep about 0.45 ns more
# since their registers stand at the macro pins. With the floor at 0.17 ns
# those paths read +0.208 and +0.212 ns at sign-off on two layouts.
set final_setup_floor 0.17

# HOLD BUFFERS
# A hold buffer of these cells goes when the hold slack through it, less its
# own delay at the fast corner, keeps this much in every mode on the
# extraction: the routed hold floor of the grade and 0.02 ns for the wire
# that its input net takes on; the last stage mends what falls under the
# floor.
set recover_hold_cells {^sg13g2_(buf_[0-9]+|dlygate4sd[1-3]_1)$}
set recover_hold_keep 0.07
# Cells tried, smallest delay first, in place of a chain of kept hold
# buffers; where none alone keeps the chain's hold and setup, the chain's
# own cells go back.
set recover_chain_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# HOLD REPAIR
# Cells tried, smallest delay first, before an endpoint under the hold floor.
set final_hold_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# DOWNSIZE
# A combinational cell takes the next smaller cell of its family when every
# path through its output keeps downsize_slack of setup in every mode on the
# extraction, and keeps it while they keep downsize_keep after all the swaps:
# the keep is the last stage's setup floor, so that the last stage's repair
# does not take back what the swaps gave.
set downsize_slack 0.3
set downsize_keep 0.17
# A repair buffer goes only where its input net's driver then drives at most
# the kit's fanout limit of 8, within 60 um, so that the net that takes its
# loads keeps a short wire until it is routed.
set buffer_fanout_limit 8
set buffer_reach 60
