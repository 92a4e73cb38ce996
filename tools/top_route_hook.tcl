# laypnr's repair on global routes also cures nets that switching
# neighbours could slow, wires over the lanes and SRAMs among them, which no
# limit of the project asks for. On the 1.2 top it counted 22,579 slew
# misses where the limits alone count 614, added 27,429 buffers in one call
# and overfilled the rows; without these cures the same call added 422.
set_signoff_parts -noise_cures 0
