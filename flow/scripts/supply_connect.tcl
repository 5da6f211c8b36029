# Supplies of the cells added in this step
global_connect
