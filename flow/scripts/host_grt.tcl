# Supplies of the cells that global-route repair added
global_connect
