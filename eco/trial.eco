# two spare inverters in series ahead of the data input of one ring register,
# which keeps the function
net eco_trial_inverted
net eco_trial_restored
gate inv A=@u_ring_node.word[0]_reg/D Y=eco_trial_inverted
gate inv A=eco_trial_inverted Y=eco_trial_restored
connect u_ring_node.word[0]_reg/D eco_trial_restored
