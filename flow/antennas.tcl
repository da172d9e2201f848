# Antenna repair on the global routes

# Keep 30% below the allowed ratios, so that the detailed routes, which differ a little from the
# guides, still meet them.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas
