# check targets
