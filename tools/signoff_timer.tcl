# laypnr's timer set as sign-off's, for figures that must equal sign-off's

# laypnr times the inputs of a gate that carry one signal as switching
# together, and charges them a delay that sign-off's timer does not (10.4 ps
# on one AO21 of base 2's worst path in the router's view), so the term is
# turned off here.
set_joint_inputs 0
