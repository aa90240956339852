# laypnr's repairs also buffer nets against crosstalk from their neighbours (resets, macro
# inputs, wires over macros), which no limit of the lane asks for. Those buffers cost area
# and routing tracks at the macros' pin faces, so the cures are off in every stage.
set_signoff_parts -noise_cures 0
