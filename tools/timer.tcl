# In the flat link the layout tool pairs gate inputs that carry different signals as switching together, by
# instance name, so the six identical engines time 0 to 10 ps apart. Off, each arc reads its Liberty table alone,
# as the sign-off timer does.
set_joint_inputs 0
