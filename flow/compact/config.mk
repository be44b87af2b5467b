# Layout settings of the compact derivative (make LAYOUT=compact)
#
# The same netlist as release 2.0, laid out in a smaller outline. These
# settings take release 2.0's (flow/config.mk) and override only the
# outline, the slice settings and the setup repair of ECO stage 2;
# doc/specification.rst (Floorplan) derives the first two.

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# Outline
# 62% starting utilization at the four-lane netlist (cells and the six SRAMs
# over the core), height 1.3 times the width, with release 1.0's margin of
# 1.08 um to the first row: 2,044 sites by 531 rows, as the flow's own sizing
# from the netlist gives it.
export DIE_AREA = 0 0 112.570 145.693
export CORE_AREA = 1.08 1.08 111.456 144.45

# Slices
# In the 110.4 um core the rows beside the SRAM band end 70.3 um from the
# core's west edge. Lanes that start 30 um east of the first sorter column,
# with 2.0 um between stages, end about 2.7 um short of the band's halo, and
# a fixed row step of 2 keeps one bit every two rows.
export SLICE_LANE_START = 30.0
export SLICE_STAGE_GAP = 2.0
export SLICE_ROW_STEP = 2

# ECO
# The routed trial at this outline (runs/release_2_1.rst) left func SS setup
# at +24.9 ps against the 30 ps target, on lane and sorter paths from
# u_mass.step_q, whose clock arrives 50 ps after the lane registers'. The
# second ECO stage repairs setup first, on the sign-off extraction, aiming
# at 36 ps, in rounds while the worst is under 34 ps.
export ECO_SETUP_MARGIN = 36
export ECO_SETUP_ENOUGH = 34
