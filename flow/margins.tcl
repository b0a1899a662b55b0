# Setup margin table

# Worst setup slack in ps, func mode at the slow corner, that each stage
# may hand to the next; repair after each stage recovers the rest
set setup_margin(4_place) -59
set setup_margin(5_cts) -40
set setup_margin(6_1_grt) -30
