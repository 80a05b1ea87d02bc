################################################################################
# resize.tcl : fanout limit for the placement repair
################################################################################

# The scan enable reaches every scan flip-flop and clock gate, about 8,300
# pins across the die.  Without a fanout limit the placement repair built its
# tree by slew alone, and in R08 the last buffer of the tile input's branch
# drove 72 scan enables over 85 fF: a 189 ps slew at the pins, which raised
# the flip-flops' scan-enable setup to 70 ps and made the path 27 ps late at
# sign-off.  A limit of 24 loads a net gives that tree, and the other wide
# nets (reset, pass selects, gate enables), short last stages.  The limit is
# the flow's own and is written into the stage SDCs, so the repair at the
# tree and global-route steps keeps it; the committed constraints set none.
set_max_fanout 24 [current_design]
