# the 1 GHz speed grade: the release's constraints at a core period of 1,000 ps
set core_period 1000
source constraints/func.sdc
