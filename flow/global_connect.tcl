# Cells added by this stage (buffers, tree, scan flops) join the supply nets.
global_connect
