# ECO
# The slices' clock is weighed against the top's registers again on the
# routed wires, and delay cells of the register tree come out to share the
# margin between the stream inputs and outputs of the slices.
set slice_clock_alignment 1
