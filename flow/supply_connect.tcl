# Supply connections

# Tie the supply pins of cells that placement and repair have added
global_connect
