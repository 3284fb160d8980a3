# Setup and hold margins of lmem_tile, the worst over every mode and corner of
# the sign-off run (Specification of the local memory tile, Margins). The ECO,
# the metal fill and scripts/check_fill_timing read them from here, so that a
# change reruns those steps and not the extraction.

[[goal]]
figure = "setup_slack_ns"
min = 0.150

[[goal]]
figure = "hold_slack_ns"
min = 0.050
