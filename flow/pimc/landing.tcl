# PIM canceller spare landing settings

# Vias tried at each point, the pad along met1's tracks first
set landing_vias {L1M1_PR L1M1_PR_M}
# Rule li.5 wants 0.08 um of li1 beyond the mcon on one of each two adjacent sides, which the technology LEF
# does not hold. A landing takes it on two opposite sides.
set landing_li1_enclosure 0.08
# Points with room for this via on the pad come first
set landing_access_via M1M2_PR
