# Top: settings of the repair after global routing

# Repair slew on the global routes with KNN_GRT_SLEW_MARGIN percent in hand,
# against SLEW_MARGIN in the stages before. The routed top of run 020 had
# six pins over the 320 ps limit at SS in sign-off (up to 380.5 ps, at
# place12711/A behind 164 um of M4 from a BUFx3, and at wire14232/A behind
# 210 um of M6 from a BUFx16f), which the repair on the global routes'
# estimate, with 25% in hand, had left under 240 ps: the extracted wires
# read up to 58% more slew than that estimate. The stock helper reads the
# margin from the environment when it runs.
set ::env(SLEW_MARGIN) $::env(KNN_GRT_SLEW_MARGIN)
puts "Global route: slew repaired with $::env(SLEW_MARGIN)% in hand"
