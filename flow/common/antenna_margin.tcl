# Antenna repair with a margin
# The flow's repair after global route and detailed route holds each gate to the ratio itself, and detailed routes
# come out longer than their guides. A gate at 200.3 was found in the top's GDS, so diodes go in here down to
# 10% under the limit.
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
