# Antenna repair after global route
# The margin acts only on the partial ratios, which the kit leaves at 0 on the metals, so this repair holds each gate
# to the kit's cumulative ratio of 200 itself. The margin on the cumulative ratio comes with the last repair of
# detailed routing (flow/common/antenna_final.tcl).
repair_antennas -iterations 5 -ratio_margin 10
