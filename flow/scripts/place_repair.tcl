# Setup repair on placement parasitics, ahead of legalization
# The stock flow repairs setup only once the tree is built; we repair here as well, so that the
# placed database already shows the paths that the RTL must change.
estimate_parasitics -placement
repair_timing_helper -setup
global_connect
