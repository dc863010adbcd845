set_joint_inputs $::env(JOINT_INPUTS)
