# The timer takes the inputs of a gate that carry one signal as switching together, which gives the
# outputs behind such a gate a shorter minimum delay than sign-off's timer finds. The views are
# written with each input timed on its own, as sign-off times them.
set_joint_inputs 0
