# Sign-off's timer has no model of gate inputs that switch together. laypnr applies one by
# default, and with scan_en held at 0 it put 23 ps on a lane path of release 1.0.
set_joint_inputs 0
