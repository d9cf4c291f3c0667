# A die limit that fmeq_c's outline breaks: 1% under its die of 3,739,150 um2.
# Read after the level's settings, the floorplan check must fail its outline
# rule.
set die_area_max 3701700
