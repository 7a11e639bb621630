# pnr targets
