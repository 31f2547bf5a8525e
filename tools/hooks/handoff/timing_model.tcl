# Timing model of a level for the hand-off

# Time the inputs of a gate that carry one signal one by one, as the
# sign-off timer and the flat timing do, so that the view holds the delays
# that the block was signed off with. laypnr's default (1) times them as
# switching together.
set_joint_inputs 0
