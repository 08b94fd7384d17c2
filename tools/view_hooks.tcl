# The router times a gate whose inputs carry one signal as if they switched
# together, which the sign-off timer and the chip's do not. On the reset's
# way to tx_beat_ready that put 5.4 ps more on the top's model than the
# sign-off timer finds, so the views are written one input at a time.
set_joint_inputs 0
