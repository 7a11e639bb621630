# chip targets
