# Buffers and sized cells added by this step join the supply nets.
global_connect
