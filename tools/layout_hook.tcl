# Sign-off times the inputs of a gate one by one. laypnr otherwise takes inputs that carry one signal as
# switching together, which read the engine's adders up to 1.0 ns slower than sign-off does (run r16).
set_joint_inputs 0
