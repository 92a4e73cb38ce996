# laypnr's repair on global routes also cures nets that switching
# neighbours could slow, wires over the lanes and SRAMs among them, which no
# limit of the project asks for. On the 1.2 top it counted 22,579 slew
# misses where the limits alone count 614, added 27,429 buffers in one call
# and overfilled the rows; without these cures the same call added 422.
set_signoff_parts -noise_cures 0

# Hold repair pads only the ends that miss its margin. By default laypnr also
# pads ends that meet it narrowly: on the 1.3 top the route step's repair
# gave the reference bus 718 hold cells (62 ps over its hold at the median
# where 15 were asked, 384 cells with this option), and the routed ECO's
# repair put 714 hold buffers on 23 missing ends.
set hold_repair_options {-hold_missed_only}
