# sim targets
