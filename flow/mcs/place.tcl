# Miyazaki-MCS placement exceptions

# Boxes held at a share of the placement density, as a box in um and a density in percent for each
# The mouth of the EM0/EM1 pair channel, between the band table's and the extent map's pin strips: in run run16, 767
# of the detailed router's 1,052 violations lay in x 660 to 860 um, y 500 to 860 um (482 met1 shorts, 127 met1 spacing,
# 152 on met2), and 687 of run8's 1,022. The cells there stood at 31% of the box's area with 10,285 pins, against 16%
# over the core: the queue's entry_lba comparators, and repair's large drivers of the incoming address (nor4_4,
# a2111oi_4, o22ai_4, clkbuf_16, buf_12), where the wires from the pair channel and the band table's pin face also turn.
# Three sites of padding there did not lower the count (run run8), since the cells stayed in the box; the crossing
# boxes at the central channel hold the same kind of turn at 20% (floorplan), which this box takes too. The box stops
# short of the pin strips above and below, so that no two blockages overlap.
set place_thin_boxes {
  {660 579 860 786} 20
}
