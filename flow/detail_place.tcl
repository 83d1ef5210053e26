# SUPPLIES
# Buffers that repair added since the grid was built join the rails by the grid's connection rules
global_connect
