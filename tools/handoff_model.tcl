# HAND-OFF MODELS
# laypnr times a gate's inputs that carry one signal, such as a net and its complement, as switching together
# (set_joint_inputs 1), which shortens that gate's early delay. The hand-off check's reference session and sign-off
# time each input alone, so the top's models are written that way too. Read by flow/scripts/abstract.tcl through
# ABSTRACT_MODEL_TCL for the hand-off sets only; the levels' own views are written without it.
set_joint_inputs 0
