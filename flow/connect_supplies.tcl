# Supply connections

# Connect the supplies of cells added by repair and legalization
global_connect
