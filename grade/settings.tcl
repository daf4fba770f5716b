# power grid
# the M9 straps of release 1.1, which are the block's supply pins
set strap_origin 8.912
