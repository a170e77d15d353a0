# Placement hook of laypnr (PRE_GLOBAL_PLACE_TCL, from tools/backend.mk).
# The 1.2 GHz grade met its clock with about 50 ps in hand at global route,
# and the block holds 1.1's cell goal, so the timed placement and the setup
# repairs after it give slack beyond their target back for area: the tree's
# repair then took out 1,122 buffers and put in 491 (runs/grade-1.rst, t4).
# The setting is kept in the database, so the later steps follow it.
set_opt_config -spend_slack 1
