# Partition repair settings after routing

# Register clock edge limit at the slow corner for the leaf drivers (ps), 60 ps at the typical corner
# with some room
set eco_clock_slew_limit 75.0
