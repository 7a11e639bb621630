# Board load far beyond any board: the I/O rails must then drop more than 3%.
set_load 20000.0 [all_outputs]
