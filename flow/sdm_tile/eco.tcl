# ECO MARGINS
# The extracted hold margin matches the clock stage, for the few ps that flat timing at the top loses.
set eco_setup_margin 0
set eco_hold_margin 5
