# Supply connection
# Cells that repair and the clock tree add join no supply net until
# global_connect runs, and the flow itself runs it only at the final report.
# Connect them here so that every saved database is complete.
global_connect
